lassign $argv netlist lef sdc out

foreach path [list $netlist $lef $sdc] {
  if {![file readable $path]} {
    puts "bank_budgets: missing input $path"
    exit 1
  }
}

# NETLIST PORTS
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices {module\s+l1d_bank\s*\(} $text module_at]} {
  puts "bank_budgets: $netlist holds no module l1d_bank"
  exit 1
}
set body [string range $text [lindex $module_at 1] [string first endmodule $text [lindex $module_at 1]]]
set ports [dict create]
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $body] {
  set width 1
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    set width [expr {abs($msb - $lsb) + 1}]
  }
  dict set ports $name [dict create direction $direction width $width]
}
if {[dict size $ports] == 0} {
  puts "bank_budgets: no ports found in $netlist"
  exit 1
}

# ABSTRACT PORTS
# Every netlist port must stand in the abstract with the same direction and
# width. Layer and edge come from its first shape.
set file [open $lef]
set text [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width_um height_um]} {
  puts "bank_budgets: $lef gives no SIZE"
  exit 1
}
set pins [dict create]
set pin ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$pin eq ""} {
    if {$keyword eq "PIN"} {
      set pin [lindex $words 1]
      set direction ""
      set use SIGNAL
      set shape ""
    }
    continue
  }
  switch -- $keyword {
    DIRECTION { set direction [string tolower [lindex $words 1]] }
    USE { set use [lindex $words 1] }
    LAYER {
      if {$shape eq ""} {
        set layer [lindex $words 1]
      }
    }
    RECT {
      if {$shape eq ""} {
        set shape [lrange $words 1 4]
      }
    }
    END {
      if {[lindex $words 1] ne $pin} {
        continue
      }
      if {$use ni {POWER GROUND}} {
        if {$direction eq "" || $shape eq ""} {
          puts "bank_budgets: unparsed pin $pin in $lef"
          exit 1
        }
        set y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]
        if {$y > $height_um - 1.0} {
          set edge north
        } elseif {$y < 1.0} {
          set edge south
        } else {
          set edge centre
        }
        dict lappend pins [regsub {\[\d+\]$} $pin {}] [list $direction $layer $edge]
      }
      set pin ""
    }
  }
}
set mismatches {}
dict for {name port} $ports {
  if {![dict exists $pins $name]} {
    lappend mismatches "$name is not in the abstract"
    continue
  }
  set shapes [dict get $pins $name]
  if {[llength $shapes] != [dict get $port width]} {
    lappend mismatches "$name has [llength $shapes] pins in the abstract, width [dict get $port width] in the netlist"
  }
  if {[lsort -unique [lmap shape $shapes {lindex $shape 0}]] ne [dict get $port direction]} {
    lappend mismatches "$name has another direction in the abstract"
  }
  dict set ports $name layer [join [lsort -unique [lmap shape $shapes {lindex $shape 1}]] /]
  dict set ports $name edge [join [lsort -unique [lmap shape $shapes {lindex $shape 2}]] /]
}
dict for {name shapes} $pins {
  if {![dict exists $ports $name]} {
    lappend mismatches "$name is in the abstract but not in the netlist"
  }
}
if {[llength $mismatches] > 0} {
  puts "bank_budgets: $netlist and $lef disagree: [join $mismatches {; }]"
  exit 1
}

# CONSTRAINT READER
# The bank's own SDC runs against stand-ins for the timer's commands, which
# record what each port gets.
set clock_ports {}
set held {}

proc matching {patterns direction} {
  set found {}
  foreach pattern $patterns {
    dict for {name port} $::ports {
      if {[string match $pattern $name] && ($direction eq "" || [dict get $port direction] eq $direction)} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

proc option {arguments name} {
  set at [lsearch -exact $arguments $name]
  if {$at < 0} {
    return ""
  }
  return [lindex $arguments [expr {$at + 1}]]
}

proc get_ports {args} {
  set direction ""
  if {[lindex $args 0] eq "-filter"} {
    regexp {direction\s*==\s*(\w+)} [lindex $args 1] -> direction
    set args [lrange $args 2 end]
  }
  return [matching [concat {*}$args] $direction]
}

proc all_inputs {} { matching * input }
proc all_outputs {} { matching * output }
proc all_clocks {} { return $::clock_names }
proc get_clocks {args} { return $args }
proc get_lib_cells {args} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc set_timing_derate {args} {}
proc set_clock_uncertainty {args} {}

set clock_names {}
proc create_clock {args} {
  set name [option $args -name]
  lappend ::clock_names $name
  foreach port [lindex $args end] {
    dict set ::ports $port clock_of $name
    dict set ::ports $port period [option $args -period]
  }
}

proc set_case_analysis {value ports} {
  foreach port $ports {
    dict set ::ports $port held $value
  }
}

proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    dict set ::ports $port driver [option $args -lib_cell]
  }
}

proc set_load {value ports} {
  foreach port $ports {
    dict set ::ports $port load $value
  }
}

proc record_delay {args} {
  set clock [option $args -clock]
  foreach side {max min} {
    set value [option $args -$side]
    if {$value eq ""} {
      continue
    }
    foreach port [lindex $args end] {
      dict set ::ports $port clock $clock
      dict set ::ports $port $side $value
    }
  }
}
proc set_input_delay {args} { record_delay {*}$args }
proc set_output_delay {args} { record_delay {*}$args }

rename source tcl_source
proc source {path} {
  if {[string match */signoff/sdc.tcl $path]} {
    return
  }
  uplevel #0 [list tcl_source $path]
}
if {[catch {source $sdc} message]} {
  puts "bank_budgets: $sdc did not run against the stand-ins: $message"
  exit 1
}

# TABLE
# Delays count from the mean arrival of the clock at the bank's registers.
set out_file [open $out w]
puts $out_file "# Written by scripts/bank_budgets.tcl from $sdc with the ports of $netlist and $lef"
puts $out_file "# Delays count in ps from the mean arrival of the clock at the bank's registers and loads are in fF"
puts $out_file "port,width,direction,layer,edge,clock,max_delay_ps,min_delay_ps,driving_cell,load_ff,note"
set unbudgeted {}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  set note ""
  set fields [dict create clock "" max "" min "" driver "" load ""]
  foreach key {clock max min driver load} {
    if {[dict exists $port $key]} {
      dict set fields $key [dict get $port $key]
    }
  }
  if {[dict exists $port clock_of]} {
    dict set fields clock [dict get $port clock_of]
    set note "clock, period [dict get $port period] ps"
  } elseif {[dict exists $port held]} {
    set note "held at [dict get $port held] by case analysis"
  } elseif {[dict get $fields max] eq "" || [dict get $fields min] eq ""} {
    lappend unbudgeted $name
  }
  if {[dict get $port direction] eq "input"} {
    dict set fields load ""
  } else {
    dict set fields driver ""
  }
  puts $out_file [join [list $name [dict get $port width] [dict get $port direction] [dict get $port layer] \
    [dict get $port edge] [dict get $fields clock] [dict get $fields max] [dict get $fields min] \
    [dict get $fields driver] [dict get $fields load] $note] ,]
}
close $out_file

if {[llength $unbudgeted] > 0} {
  puts "bank_budgets: no maximum and minimum delay in $sdc for [join $unbudgeted {, }]"
  exit 1
}
puts "bank_budgets: [dict size $ports] ports written to $out"
