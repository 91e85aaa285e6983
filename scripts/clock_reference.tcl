# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_reference: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting REFERENCE_LEVEL]
set mode [setting REFERENCE_MODE]
set corners [setting REFERENCE_CORNERS]
set out_path [setting REFERENCE_OUT]
set bank_dir [setting REFERENCE_BANK_DIR]
set top_module careen_l1d
set bank_module l1d_bank
set sram_masters {fakeram_256x64 fakeram7_256x32}
set sdc [setting REFERENCE_SDC]

# INPUTS
set netlists [list $bank_dir/layout/final.v]
set spefs {}
if {$level eq $top_module} {
  set top_dir [setting REFERENCE_TOP_DIR]
  set netlists [linsert $netlists 0 $top_dir/layout/final.v]
} elseif {$level ne $bank_module} {
  puts "clock_reference: unknown level $level"
  exit 1
}
set missing {}
set inputs [concat [list $sdc] $netlists]
foreach corner $corners {
  if {$level eq $top_module} {
    lappend inputs $top_dir/parasitics/$corner.spef
  }
  lappend inputs $bank_dir/parasitics/$corner.spef
  set libs($corner) [setting REFERENCE_LIBS_$corner]
  lappend inputs {*}$libs($corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "clock_reference: missing inputs:"
  foreach path $missing {
    puts "  $path"
  }
  exit 1
}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

if {$level eq $top_module} {
  set banks [lsort [lmap cell [get_cells -filter "ref_name == $bank_module"] {get_full_name $cell}]]
  if {[llength $banks] != 8} {
    puts "clock_reference: [llength $banks] instances of $bank_module linked, 8 expected"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $top_dir/parasitics/$corner.spef
    foreach bank $banks {
      read_spef -corner $corner -path $bank $bank_dir/parasitics/$corner.spef
    }
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $bank_dir/parasitics/$corner.spef
  }
}

# CONSTRAINTS
# The mode's own constraints, as sign-off and flat timing read them, with the
# built tree's clocks propagated.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Early and late arrival of the rising edge at a pin, in ps from the edge.
proc rise_arrivals {corner pin clock rise} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    return {}
  }
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# REFERENCE REGISTER
# A clock's mean arrival is the mean, over its rising-edge registers, of the
# midpoint between early and late arrival at each corner. The reference is
# the register whose midpoint lies nearest that mean at its worst corner,
# and the port delays count from its early and late arrival. SRAMs and
# registers that drive a clock are no sinks of the tree and are left out.
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set rise [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_reference: $clock reaches no register"
    exit 1
  }

  foreach corner $corners {
    set sum($corner) 0.0
  }
  set times {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    foreach corner $corners {
      set found [rise_arrivals $corner $pin $clock $rise]
      if {$found eq ""} {
        puts "clock_reference: no rising arrival of $clock at $name at $corner"
        exit 1
      }
      lassign $found early late
      dict set times $name $corner [list $early $late]
      set sum($corner) [expr {$sum($corner) + ($early + $late) / 2.0}]
    }
  }
  foreach corner $corners {
    set mean($corner) [expr {$sum($corner) / [dict size $times]}]
  }

  set ranked {}
  dict for {name by_corner} $times {
    set off 0.0
    dict for {corner pair} $by_corner {
      lassign $pair early late
      set off [expr {max($off, abs(($early + $late) / 2.0 - $mean($corner)))}]
    }
    lappend ranked [list $off $name]
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  foreach corner $corners {
    lassign [dict get $times $reference $corner] early late
    lappend lines [format "%-8s %-6s %-8s %-4s %8d %10.3f %10.3f %10.3f %s" $level $mode $clock $corner \
      [dict size $times] $mean($corner) $early $late $reference]
  }
}

set out [open $out_path w]
puts $out "# Written by scripts/clock_reference.tcl from $sdc"
puts $out [format "# %-6s %-6s %-8s %-4s %8s %10s %10s %10s %s" level mode clock corner sinks mean_ps early_ps late_ps register]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
