# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top_dir [setting CLOCK_TOP_DIR]
set bank_dir [setting CLOCK_BANK_DIR]
set corners [setting CLOCK_CORNERS]
set sdc [setting CLOCK_SDC]
set out_path [setting CLOCK_OUT]
set run [setting CLOCK_RUN]
set top_module careen_l1d
set bank_module l1d_bank
set sram_masters {fakeram_256x64 fakeram7_256x32}

# INPUTS
set missing {}
set inputs [list $sdc $top_dir/layout/final.v $bank_dir/layout/final.v]
foreach corner $corners {
  lappend inputs $top_dir/parasitics/$corner.spef $bank_dir/parasitics/$corner.spef
  set libs($corner) [setting CLOCK_LIBS_$corner]
  lappend inputs {*}$libs($corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "clock_report: missing inputs:"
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
read_verilog $top_dir/layout/final.v
read_verilog $bank_dir/layout/final.v
link_design $top_module

set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_module"] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  puts "clock_report: [llength $banks] instances of $bank_module linked, 8 expected"
  exit 1
}
foreach corner $corners {
  read_spef -corner $corner $top_dir/parasitics/$corner.spef
  foreach bank $banks {
    read_spef -corner $corner -path $bank $bank_dir/parasitics/$corner.spef
  }
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Early and late arrival of the rising edge at a pin, in ps.
proc arrivals {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    puts "clock_report: no rising clock arrival at [get_full_name $pin] at $corner"
    exit 1
  }
  return [list $early $late]
}

proc pin_or_fail {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "clock_report: no pin $name"
    exit 1
  }
  return $pin
}

set report [open $out_path w]
puts $report "Clock report of $top_module, layout run $run, written by scripts/clock_report.tcl (make handoff-timing)"
puts $report "Flat timing of both levels with the sign-off netlists and parasitics ($top_dir, $bank_dir) and $sdc."
puts $report "Times in ps. Arrivals are of the rising edge, early-late, with 5% OCV as signed off."
puts $report ""

# TAPS
# Each leaf of the H-tree ends at its bank's clock pin, at the north tap
# driver of its column and at the south tap driver under the bank. The
# clock gates of a strip hang from a gate tap driver beside its tap. A tap
# with no registers was taken out in the layout.
puts $report "TAPS"
puts $report [format "%-8s %-6s %-16s %-16s %-16s %-16s %-16s" leaf corner bank_pin north_tap south_tap north_gates south_gates]
foreach corner $corners {
  foreach bank $banks {
    regexp {(\d+)$} $bank -> leaf
    set columns [list $bank $corner]
    lassign [arrivals $corner [pin_or_fail $bank/clk]] early late
    lappend columns [format "%.1f-%.1f" $early $late]
    foreach name [list clk_tap_north${leaf}_buffer/A clk_tap_south${leaf}_buffer/A \
      clk_gates_north${leaf}_buffer/A clk_gates_south${leaf}_buffer/A] {
      if {[llength [get_pins -quiet $name]] == 0} {
        lappend columns none
        continue
      }
      lassign [arrivals $corner [pin_or_fail $name]] early late
      lappend columns [format "%.1f-%.1f" $early $late]
    }
    puts $report [format "%-8s %-6s %-16s %-16s %-16s %-16s %-16s" {*}$columns]
  }
}
puts $report ""

# REGISTER GROUPS
# Insertion is the latest late arrival in a group and skew the spread of the
# late arrivals, as flat timing counts them.
set groups {}
foreach bank $banks {
  dict set groups "$bank clk" {}
  dict set groups "$bank SRAM" {}
}
dict set groups "top clk" {}
dict set groups "top axi_clk" {}
set top_registers {}
foreach bank $banks {
  set bank_registers($bank) {}
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  set sram [expr {[get_property $cell ref_name] in $sram_masters}]
  if {$owner in $banks} {
    lappend bank_registers($owner) $cell
    dict lappend groups [expr {$sram ? "$owner SRAM" : "$owner clk"}] $pin
  } elseif {[string first / $name] < 0} {
    lappend top_registers $cell
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    dict lappend groups "top [lindex $clocks 0]" $pin
  }
}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    puts "clock_report: no clock pins in group $group"
    exit 1
  }
}

puts $report "REGISTER GROUPS"
puts $report [format "%-16s %-6s %6s %12s %12s %12s %10s" group corner pins earliest mean latest skew]
foreach corner $corners {
  set all_late {}
  dict for {group pins} $groups {
    set lates {}
    set earliest ""
    foreach pin $pins {
      lassign [arrivals $corner $pin] early late
      lappend lates $late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    if {[string match *clk $group] && ![string match *axi_clk $group]} {
      lappend all_late $low $high
    }
    puts $report [format "%-16s %-6s %6d %12.1f %12.1f %12.1f %10.1f" $group $corner [llength $pins] \
      $earliest $mean $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$all_late]
  set high [tcl::mathfunc::max {*}$all_late]
  puts $report [format "%-16s %-6s %6s %12s %12s %12.1f %10.1f" "clk, both levels" $corner "" "" "" $high [expr {$high - $low}]]
}
puts $report "earliest is the earliest early arrival, mean, latest and skew are of the late arrivals"
puts $report ""

# GATED GROUPS
# A register belongs to the clock gate that its clock passes, through the
# buffers of the tree. Gates of the eight banks are taken together by their
# name within the bank, with indexes folded, as one kind.
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

proc clock_gate_of {pin} {
  set cell [driver_cell $pin]
  while {$cell ne ""} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

set gate_kinds {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set gate [clock_gate_of $pin]
  set register [get_full_name [get_cells -of_objects $pin]]
  set level [expr {[lindex [split $register /] 0] in $banks ? "bank" : "top"}]
  if {$gate eq ""} {
    dict lappend gate_kinds [list $level "ungated"] $pin
    continue
  }
  set name [get_full_name $gate]
  if {$level eq "bank"} {
    set name [join [lrange [split $name /] 1 end] /]
  }
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} kind
  dict lappend gate_kinds [list $level $kind] $pin
  dict set gate_cells [list $level $kind] $name 1
  lappend gate_clock_pins([list $level $kind]) [get_pins [get_full_name $gate]/CLK]
}
if {![info exists gate_cells]} {
  puts "clock_report: no clock gate found"
  exit 1
}

puts $report "GATED GROUPS"
puts $report [format "%-5s %-52s %-6s %5s %6s %10s %10s %10s %10s" level gate corner gates pins gate_clk earliest mean latest]
foreach corner $corners {
  foreach key [lsort [dict keys $gate_kinds]] {
    lassign $key level kind
    set pins [dict get $gate_kinds $key]
    set lates {}
    set earliest ""
    foreach pin $pins {
      lassign [arrivals $corner $pin] early late
      lappend lates $late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    set gate_column "-"
    set gate_count "-"
    if {$kind ne "ungated"} {
      set gate_lates [lmap gate_pin $gate_clock_pins($key) {lindex [arrivals $corner $gate_pin] 1}]
      set gate_column [format %.1f [expr {[tcl::mathop::+ {*}$gate_lates] / [llength $gate_lates]}]]
      set gate_count [dict size [dict get $gate_cells $key]]
    }
    puts $report [format "%-5s %-52s %-6s %5s %6d %10s %10.1f %10.1f %10.1f" $level $kind $corner $gate_count \
      [llength $pins] $gate_column $earliest [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
      [tcl::mathfunc::max {*}$lates]]
  }
}
puts $report "gate_clk is the mean late arrival at the gates' clock pins, earliest the earliest early arrival of their registers and macros, mean and latest of the late arrivals"
puts $report ""

# HOLD ACROSS THE BOUNDARY
proc worst_hold {corner from to} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack -from $from -to $to]
  if {[llength $paths] == 0} {
    puts "clock_report: no register path across the boundary at $corner"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

puts $report "HOLD ACROSS THE BOUNDARY"
puts $report [format "%-8s %-6s %-12s %8s  %s" bank corner direction slack "startpoint -> endpoint"]
foreach corner $corners {
  foreach bank $banks {
    foreach direction {top_to_bank bank_to_top} from [list $top_registers $bank_registers($bank)] \
      to [list $bank_registers($bank) $top_registers] {
      lassign [worst_hold $corner $from $to] slack start end
      puts $report [format "%-8s %-6s %-12s %8.1f  %s -> %s" $bank $corner $direction $slack $start $end]
    }
  }
}
close $report
puts "clock_report: wrote $out_path"
