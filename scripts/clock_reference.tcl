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
# The reference is the register that the constraints' own port budgets count
# from, so that the fixed delays give the signed-off slacks. The timer reads
# constraints apart from this session, so the sign-off command's SDC helper
# is sourced here again and asked for the same choice on the same timing
# graph. A clock's mean arrival is the helper's too, and the sink count is
# of its rising-edge registers, SRAMs aside.
source /opt/signoff/sdc.tcl
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set rise [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "clock_reference: the helper gives $clock no reference register"
    exit 1
  }
  set pin [lindex $words [expr {$at + 1}]]
  set reference [get_full_name $pin]

  set sinks 0
  foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $sink] ref_name] ni $sram_masters} {
      incr sinks
    }
  }

  foreach corner $corners {
    set found [rise_arrivals $corner $pin $clock $rise]
    if {$found eq ""} {
      puts "clock_reference: no rising arrival of $clock at $reference at $corner"
      exit 1
    }
    lassign $found early late
    set mean [mean_clock_arrival $clock $corner]
    lappend lines [format "%-8s %-6s %-8s %-4s %8d %10.3f %10.3f %10.3f %s" $level $mode $clock $corner \
      $sinks $mean $early $late $reference]
  }
}

set out [open $out_path w]
puts $out "# Written by scripts/clock_reference.tcl from $sdc"
puts $out [format "# %-6s %-6s %-8s %-4s %8s %10s %10s %10s %s" level mode clock corner sinks mean_ps early_ps late_ps register]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
