# AREA QUERIES
proc dbu_per_micron {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc master_area_um2 {master} {
  set dbu [dbu_per_micron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc design_areas_um2 {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area_um2 $master]}]
    } else {
      set cells [expr {$cells + [master_area_um2 $master]}]
    }
  }
  return [list $cells $macros]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc site_size_um {name} {
  set dbu [dbu_per_micron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
    }
  }
  error "no site $name"
}

# MACRO QUERIES
proc macros_by_role {roles} {
  set found {}
  foreach {role pattern} $roles {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro role $role matches [llength $matches] instances (pattern $pattern)"
    }
    dict set found $role [lindex $matches 0]
  }
  return $found
}

proc inst_size_um {inst} {
  set dbu [dbu_per_micron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# PORT QUERIES
proc ports_with_prefixes {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc require_all_ports_assigned {assigned} {
  set missing {}
  foreach name [signal_ports] {
    if {$name ni $assigned} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports with no edge: [lrange $missing 0 19]"
  }
}

# CLOCK TRACING
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it, or returns an empty string.
proc clock_root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set mterm [$input getMTerm]
      set input_net [$input getNet]
      if {$input_net eq "NULL"} {
        continue
      }
      # A clock gate passes its CLK pin; a buffer or inverter has one input.
      if {[$mterm getName] in {CLK A}} {
        set next $input_net
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# SCAN SWAP
proc scan_flop_masters {map} {
  set masters {}
  set db [ord::get_db]
  foreach {plain scan} $map {
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp "^${plain}_ASAP7_75t_(\\w+)$" $name -> vt]} {
          set twin [$db findMaster ${scan}_ASAP7_75t_$vt]
          if {$twin eq "NULL"} {
            error "no scan twin ${scan}_ASAP7_75t_$vt for $name"
          }
          dict set masters $name $twin
        }
      }
    }
  }
  return $masters
}

proc is_scan_master {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The plain and scan flops differ in pins, so each flop is rebuilt under its
# own name on the scan master, in place, with its nets moved over.
proc swap_to_scan_flops {map enable_port} {
  set block [ord::get_db_block]
  set twins [scan_flop_masters $map]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getOrigin] x y
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
    $twin setOrient $orient
    $twin setOrigin $x $y
    $twin setPlacementStatus $status
    dict for {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc unscanned_registers {} {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_scan_master $master]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      lappend left "[$inst getName] ([$master getName])"
    }
  }
  return $left
}

# PLACES
proc inst_center_um {inst} {
  set dbu [dbu_per_micron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_center_um {name} {
  set dbu [dbu_per_micron]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SCAN STITCH
# Orders the flops of one chain as a U: out along the long side of their
# spread in the half nearer the scan input, and back in the other half, so
# that the chain ends near its scan output. Each half is a serpentine in
# bands about one flop spacing wide.
proc chain_order {flops start_pin} {
  set points {}
  foreach inst $flops {
    lappend points [concat [list $inst] [inst_center_um $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # point index 1 is x, 2 is y
  if {$y_span >= $x_span} {
    set walk 2
    set across 1
  } else {
    set walk 1
    set across 2
  }
  set band [expr {max(0.5, sqrt(($x_span + 1.0) * ($y_span + 1.0) / [llength $flops]))}]
  set start_point [concat [list {}] $start_pin]
  set start [lindex $start_point $walk]
  set start_across [lindex $start_point $across]
  set walk_values [lmap point $points {lindex $point $walk}]
  set walk_min [tcl::mathfunc::min {*}$walk_values]
  set walk_max [tcl::mathfunc::max {*}$walk_values]
  set outward [expr {abs($start - $walk_min) <= abs($start - $walk_max) ? 1 : -1}]

  set sorted [lsort -real -index $across $points]
  set middle [expr {[llength $sorted] / 2}]
  set low_half [lrange $sorted 0 [expr {$middle - 1}]]
  set high_half [lrange $sorted $middle end]
  set mid_value [lindex $sorted $middle $across]
  if {$start_across < $mid_value} {
    set halves [list $low_half $high_half]
  } else {
    set halves [list $high_half $low_half]
  }

  set order {}
  foreach half $halves direction [list $outward [expr {-$outward}]] {
    set keyed {}
    foreach point $half {
      set step [expr {int(floor($direction * ([lindex $point $walk] - $walk_min) / $band))}]
      set key [expr {$step % 2 == 0 ? [lindex $point $across] : -[lindex $point $across]}]
      lappend keyed [list $step $key [lindex $point 0]]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name [string map {[ _ ] _ / _ . _} [$inst getName]]_scan_q
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie is cut off and a buffer from the
# chain's last flop drives the port.
proc drive_scan_out {port source_net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set base [string map {[ _ ] _} $port]
  set net [odb::dbNet_create $block ${base}_scan]
  $bterm connect $net
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master ${base}_scan_buffer]
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } else {
      $iterm connect $net
    }
  }
  set dbu [dbu_per_micron]
  lassign [port_center_um $port] x y
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch_scan_chains {chains buffer_master report_file} {
  set by_clock {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_master [$inst getMaster]]} {
      continue
    }
    set root [clock_root_port [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend by_clock $root $inst
  }
  set chained_clocks [lmap chain $chains {lindex $chain 0}]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $chained_clocks} {
      error "[llength [dict get $by_clock $clock]] scan flops on clock $clock have no chain"
    }
  }

  set report [open $report_file w]
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    if {![dict exists $by_clock $clock]} {
      error "chain $scan_in to $scan_out has no flops on clock $clock"
    }
    set order [chain_order [dict get $by_clock $clock] [port_center_um $scan_in]]
    set previous [port_net $scan_in]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net [$inst findITerm QN]]
    }
    drive_scan_out $scan_out $previous $buffer_master
    puts $report "chain $scan_in $scan_out clock $clock length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $scan_in to $scan_out: [llength $order] flops on $clock"
  }
  close $report
}

# SUPPLY PINS
# The rails run to the die edge, and the grid generator makes pins of their
# ends too. Only the named layer keeps supply pins.
proc keep_supply_pins_on {layer_name} {
  set removed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend kept [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          incr removed
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept] > 0} {
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
      }
    }
  }
  return $removed
}

# STAGE CHECKS
proc require_supplies_connected {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] leaves the die"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      set b [$second getBBox]
      if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# check_setup returns 0 when it finds a gap in the constraints.
proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "constraints leave endpoints or clocks open"
  }
}

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them far
# from the registers. Their clock pins are cut off before the tree is built
# and each is then joined to the register leaf net whose driver is nearest.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ECO TRACKING
# Each instance with its master, place and the nets on its pins, so that a
# repair's changes can be found by comparing two snapshots.
proc instance_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $pins]
  }
  return $snapshot
}

# Signal nets on instances that are new, gone, moved, resized or rewired.
proc changed_nets {before after} {
  set nets {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      foreach {pin net} [lindex $signature 3] {
        dict set nets $net 1
      }
      if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 3] {
          dict set nets $net 1
        }
      }
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $signature 3] {
        dict set nets $net 1
      }
    }
  }
  set block [ord::get_db_block]
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend found $net
    }
  }
  return $found
}

# GATED CLOCKS
# Clock gate cells by their gated clock output.
proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# Every macro's clock pin must be driven by a clock gate alone.
proc require_gated_macro_clocks {pin_name} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no clock"
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![is_clock_gate [[$driver getInst] getMaster]]} {
      error "macro [$inst getName] is clocked without its clock gate"
    }
    incr count
  }
  puts "macros clocked through their own gates: $count"
  return $count
}

# Gated clock nets of every clock gate.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate [$inst getMaster]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] drives nothing"
    }
    lappend nets [$net getName]
  }
  return $nets
}

# Middle of the sinks of a net, in microns.
proc sink_center_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center_um [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "net [$net getName] has no sinks"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
