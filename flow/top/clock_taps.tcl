# BANK INSERTION
# Early and late clock tree arcs of the bank's clock pin, read from its
# Liberty at the given input slew, in ps. Zeros where the view has no tree.
proc liberty_insertion_ps {path slew_ps} {
  set file [open $path]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text]
    if {$at < 0} {
      return {0.0 0.0}
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set index_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $index_pattern $text -> index]} {
      set index 0
    }
    lappend found [expr {$scale * [interpolate [split $index ,] [split $values ,] [expr {$slew_ps / $scale}]]}]
  }
  return $found
}

proc interpolate {xs ys x} {
  if {[llength $ys] == 1} {
    return [lindex $ys 0]
  }
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Returns the early and late insertion and where they came from.
proc bank_insertion_ps {corner slew_ps} {
  set path [dict get [list SS $::bank_lib FF $::bank_lib_fast] $corner]
  lassign [liberty_insertion_ps $path $slew_ps] early late
  if {$late > 0.0} {
    return [list $early $late liberty]
  }
  set estimate [dict get $::bank_insertion_estimate $corner]
  return [list $estimate $estimate estimate]
}

# ARRIVALS
# Rising clock edge at a pin, midway between early and late, in ps.
proc clock_arrival_ps {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_sink_pins {net_name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# Register clock pins under a net, through the buffers of its tree and the
# clock gates.
proc tree_register_pins {net_name} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_clock_gate $master]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
        continue
      }
      if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
        lappend found [get_pins [$iterm getName]]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# TAP REPORT
# One row a leaf: arrival at the bank pin, the bank's registers by its
# internal insertion, and the mean arrival of the top's registers hung from
# that leaf, at each corner. The summary counts every register of clk at
# both levels.
proc report_taps {leaf_count file_name} {
  set report [open $file_name w]
  set summary {}
  foreach corner {SS FF} {
    puts $report "Corner $corner (ps)"
    puts $report [format "%-6s %9s %15s %15s %14s %14s %9s" leaf bank_pin internal bank_regs north_regs south_regs source]
    set all {}
    set top {}
    for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
      set pin [get_pins u_bank$leaf/$::bank_clock_pin]
      set at_pin [clock_arrival_ps $pin $corner]
      lassign [bank_insertion_ps $corner [get_property $pin slew_max_rise]] early late source
      set columns [list $leaf [format %.1f $at_pin] [format "%.1f-%.1f" $early $late] \
        [format "%.1f-%.1f" [expr {$at_pin + $early}] [expr {$at_pin + $late}]]]
      lappend all [expr {$at_pin + $early}] [expr {$at_pin + $late}]
      foreach side {north south} {
        set times {}
        foreach root [list clk_tap_${side}$leaf clk_gates_${side}$leaf] {
          if {[[ord::get_db_block] findNet $root] ne "NULL"} {
            lappend times {*}[lmap sink [tree_register_pins $root] {clock_arrival_ps $sink $corner}]
          }
        }
        if {[llength $times] == 0} {
          lappend columns none
          continue
        }
        lappend top {*}$times
        lappend columns [format "%.1f (%d)" [mean $times] [llength $times]]
      }
      lappend columns $source
      puts $report [format "%-6s %9s %15s %15s %14s %14s %9s" {*}$columns]
    }
    set axi [lmap sink [tree_register_pins axi_clk] {clock_arrival_ps $sink $corner}]
    set low [tcl::mathfunc::min {*}$all {*}$top]
    set high [tcl::mathfunc::max {*}$all {*}$top]
    puts $report [format "axi_clk registers: mean %.1f, %.1f to %.1f (%d)" [mean $axi] \
      [tcl::mathfunc::min {*}$axi] [tcl::mathfunc::max {*}$axi] [llength $axi]]
    puts $report [format "clk registers at both levels: %.1f to %.1f, skew %.1f" $low $high [expr {$high - $low}]]
    puts $report [format "top registers of clk: mean %.1f, %.1f to %.1f" [mean $top] \
      [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    puts $report ""
    dict set summary $corner [list $high [expr {$high - $low}]]
  }
  close $report
  return $summary
}

# MATCHING
proc bank_register_target {} {
  set times {}
  for {set leaf 0} {$leaf < $::bank_count} {incr leaf} {
    set pin [get_pins u_bank$leaf/$::bank_clock_pin]
    lassign [bank_insertion_ps SS [get_property $pin slew_max_rise]] early late
    lappend times [expr {[clock_arrival_ps $pin SS] + ($early + $late) / 2.0}]
  }
  return [mean $times]
}

proc group_arrival {root_net} {
  return [mean [lmap pin [tree_register_pins $root_net] {clock_arrival_ps $pin SS}]]
}

# Adds delay buffers right after the driver of each root net until the
# registers' mean arrival at SS is within half a buffer of the banks' less
# the reserve. The root net keeps its name and ends at the tree. Groups that
# come late are reported and left. Returns the new buffers.
proc match_taps {roots estimate reserve} {
  set block [ord::get_db_block]
  set banks [bank_register_target]
  set target [expr {$banks - $reserve}]
  puts [format "bank registers at SS: mean arrival %.1f ps, target %.1f ps" $banks $target]
  set pads {}
  foreach root $roots {
    set count 0
    set step 0.0
    set arrival [group_arrival $root]
    while {$count < $::pad_limit} {
      set gap [expr {$target - $arrival}]
      if {$gap < max($step / 2.0, 1.0)} {
        break
      }
      set driver [[$block findNet $root] getFirstOutput]
      if {$driver eq "NULL"} {
        set location [port_center_um $root]
      } else {
        set location [inst_center_um [$driver getInst]]
        unset_dont_touch [get_cells [[$driver getInst] getName]]
      }
      set pad [insert_buffer -net $root -buffer_cell $::pad_buffer -location $location \
        -buffer_name ${root}_pad -net_name ${root}_pad]
      if {$driver ne "NULL"} {
        set_dont_touch [get_cells [[$driver getInst] getName]]
      }
      [[$pad findITerm A] getNet] setSigType CLOCK
      set_dont_touch [get_cells [$pad getName]]
      lappend pads [$pad getName]
      eval $estimate
      set later [group_arrival $root]
      set step [expr {$later - $arrival}]
      set arrival $later
      incr count
    }
    puts [format "%-14s %2d new delay buffers, mean arrival %.1f ps, %+.1f from the banks" \
      $root $count $arrival [expr {$arrival - $banks}]]
  }
  return $pads
}
