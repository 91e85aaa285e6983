set root_dir [file normalize [file join [file dirname [info script]] ..]]

# TARGETS
# From the specification: partitions start at 53% utilization and route on
# M1 to M6, the top routes to M7 with M8 and M9 for power, the die is 4:1 and
# channels are at most 12 um wide.
set spec(bank,utilization) 0.53
set spec(bank,utilization_tolerance) 0.01
set spec(bank,top_layer) M6
set spec(bank,supply_layer) M6
set spec(top,top_layer) M7
set spec(top,supply_layer) M9
set spec(top,aspect) 4.0
set spec(top,aspect_tolerance) 0.01
set spec(top,channel_limit) 12.0
set spec(top,banks) 8

# RESULTS
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
  return $ok
}

proc finish {} {
  puts "check_floorplan $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0 ? 1 : 0}]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# CHECK_LEVEL is bank or top, and the other CHECK_* variables replace the
# default paths.
set level [env_or CHECK_LEVEL ""]
if {$level ni {bank top}} {
  puts "FAIL inputs: CHECK_LEVEL must be bank or top, not '$level'"
  set failed 1
  finish
}
set check_dir [env_or CHECK_DIR $root_dir/build/pnr/$level]
set floorplan_def [env_or CHECK_FLOORPLAN_DEF $check_dir/1_floorplan.def]
set placed_def [env_or CHECK_PLACED_DEF $check_dir/7_detail_place.def]
set settings_file $root_dir/flow/$level/settings.tcl
set bank_lef [env_or CHECK_BANK_LEF $root_dir/build/pnr/bank/l1d_bank_placed.lef]

set inputs [list $floorplan_def $placed_def $settings_file]
if {$level eq "top"} {
  lappend inputs $bank_lef
}
if {![info exists ::env(FLOW_HOME)]} {
  check inputs 0 "FLOW_HOME is not set"
  finish
}
foreach input $inputs {
  if {![file readable $input]} {
    check inputs 0 "missing $input"
    finish
  }
}

# FLOW SETTINGS
# The settings are read in their own interpreter, without the tool, so that
# only their values come across.
set settings [interp create]
$settings eval {
  rename file _file
  proc file {args} {
    if {[lindex $args 0] eq "mkdir"} {
      return
    }
    return [_file {*}$args]
  }
  proc suppress_message {args} {}
}
$settings eval [list source $settings_file]
proc setting {name} {
  return [$::settings eval [list set $name]]
}
check inputs 1

# LIBRARIES AND DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat [setting cell_lefs] [setting sram_lefs]] {
  read_lef $lef
}
if {$level eq "top"} {
  read_lef $bank_lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_index {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# STARTING UTILIZATION
# Read from the floorplan DEF as text, since the database holds one design.
proc floorplan_utilization {def_file} {
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  set db [ord::get_db]
  set used 0.0
  foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "unknown master $master"
    }
    set used [expr {$used + double([$cell getWidth]) * [$cell getHeight]}]
  }
  # Utilization is taken over the core, the box of the rows, which stops
  # short of the die's north and south edges.
  set rows [regexp -all -inline {ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $text]
  if {[llength $rows] == 0} {
    error "no ROW statements in $def_file"
  }
  set core {}
  foreach {- site_name x y count_x count_y step_x step_y} $rows {
    set site NULL
    foreach lib [$db getLibs] {
      set site [$lib findSite $site_name]
      if {$site ne "NULL"} {
        break
      }
    }
    if {$site eq "NULL"} {
      error "unknown site $site_name"
    }
    set x1 [expr {$x + ($count_x - 1) * $step_x + [$site getWidth]}]
    set y1 [expr {$y + ($count_y - 1) * $step_y + [$site getHeight]}]
    if {$core eq ""} {
      set core [list $x $y $x1 $y1]
    } else {
      lassign $core cx0 cy0 cx1 cy1
      set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    }
  }
  lassign $core x0 y0 x1 y1
  return [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
}

if {$level eq "bank"} {
  set target [setting target_utilization]
  check "utilization setting" [expr {abs($target - $spec(bank,utilization)) < 1e-6}] \
    "flow aims at $target, the specification at $spec(bank,utilization)"
  if {[catch {floorplan_utilization $floorplan_def} utilization]} {
    check "starting utilization" 0 $utilization
  } else {
    check "starting utilization" \
      [expr {abs($utilization - $spec(bank,utilization)) <= $spec(bank,utilization_tolerance)}] \
      [format "%.2f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $spec(bank,utilization)}]]
  }
}

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.001}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
check "all placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced, such as [lrange $unplaced 0 4]"

# MACROS
proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_pin_center_x {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$count ? [um [expr {$sum / $count}]] : 0.0}]
}

# Keep-outs: no standard cell may lie within a margin of a macro.
proc keepout_violations {macros margin_x margin_y} {
  set boxes {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin_x + 0.001}] [expr {$y0 - $margin_y + 0.001}] \
      [expr {$x1 + $margin_x - 0.001}] [expr {$y1 + $margin_y - 0.001}]]
  }
  set hits {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        lappend hits [$inst getName]
        break
      }
    }
  }
  return $hits
}

if {$level eq "bank"} {
  set roles {}
  foreach {role pattern} [setting macro_roles] {
    set found [macros_matching $pattern]
    if {[check "macro $role" [expr {[llength $found] == 1}] "[llength $found] instances match $pattern"]} {
      dict set roles $role [lindex $found 0]
    }
  }
  foreach {column side} [list [setting west_column] west [setting east_column] east] {
    set previous_top ""
    foreach role $column {
      if {![dict exists $roles $role]} {
        continue
      }
      set inst [dict get $roles $role]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2.0}]
      set pins [signal_pin_center_x $inst]
      if {$side eq "west"} {
        check "macro $role on west edge" [near $x0 $die_x0] "left edge at $x0"
        check "macro $role pins face east" [expr {$pins > $center}] "[$inst getOrient], pins at x $pins"
      } else {
        check "macro $role on east edge" [near $x1 $die_x1] "right edge at $x1"
        check "macro $role pins face west" [expr {$pins < $center}] "[$inst getOrient], pins at x $pins"
      }
      if {$previous_top ne ""} {
        check "macro $role below the one before" [expr {$y1 <= $previous_top + 0.001}] "top at $y1"
      }
      set previous_top $y0
    }
  }
  set macros [dict values $roles]
  set hits [keepout_violations $macros [setting pin_side_keepout] [setting end_keepout]]
  check "macro keep-outs" [expr {[llength $hits] == 0}] "[llength $hits] cells, such as [lrange $hits 0 4]"
}

if {$level eq "top"} {
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  check "die aspect" [expr {abs($aspect / $spec(top,aspect) - 1.0) <= $spec(top,aspect_tolerance)}] \
    [format "%.3f:1" $aspect]

  set banks {}
  foreach inst [macros_matching [setting bank_pattern]] {
    regexp [setting bank_pattern] [$inst getName] -> index
    dict set banks $index $inst
  }
  check "bank count" [expr {[dict size $banks] == $spec(top,banks)}] "[dict size $banks] banks"
  set pitch [expr {($die_x1 - $die_x0) / $spec(top,banks)}]
  set previous_right ""
  set row_y ""
  foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check "bank $index orientation" [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
    set center [expr {($x0 + $x1) / 2.0}]
    check "bank $index on the pitch" [near $center [expr {$die_x0 + ($index + 0.5) * $pitch}] 0.5] \
      [format "centre at %.3f um" $center]
    if {$row_y eq ""} {
      set row_y $y0
    }
    check "bank $index in the row" [near $y0 $row_y] "bottom at $y0"
    if {$previous_right ne ""} {
      set channel [expr {$x0 - $previous_right}]
      check "channel west of bank $index" [expr {$channel > 0 && $channel <= $spec(top,channel_limit)}] \
        [format "%.3f um" $channel]
    }
    set previous_right $x1
  }
  if {$row_y ne ""} {
    set bank_top [expr {$row_y + [um [[[dict get $banks 0] getMaster] getHeight]]}]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    check "south strip" [expr {$row_y - $die_y0 >= [setting south_strip] - $row_height}] \
      [format "%.3f um" [expr {$row_y - $die_y0}]]
    check "north strip" [expr {$die_y1 - $bank_top >= [setting north_strip] - $row_height}] \
      [format "%.3f um" [expr {$die_y1 - $bank_top}]]
  }
  set hits [keepout_violations [dict values $banks] [setting bank_side_keepout] [setting bank_end_keepout]]
  check "plain channels and bank keep-outs" [expr {[llength $hits] == 0}] "[llength $hits] cells, such as [lrange $hits 0 4]"
}

# PINS
proc port_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [box_um $shape] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc ports_with_prefixes {prefixes} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach prefix $prefixes {
      if {[string first $prefix [$bterm getName]] == 0} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc check_edge {label names edge low high} {
  set wrong {}
  foreach name $names {
    set found [port_box $name]
    if {$found eq ""} {
      lappend wrong "$name (unplaced)"
      continue
    }
    lassign [lindex $found 0] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    switch $edge {
      north {set ok [expr {[near $y1 $::die_y1] && $cx >= $low - 0.001 && $cx <= $high + 0.001}]}
      south {set ok [expr {[near $y0 $::die_y0] && $cx >= $low - 0.001 && $cx <= $high + 0.001}]}
      west {set ok [expr {[near $x0 $::die_x0] && $cy >= $low - 0.001 && $cy <= $high + 0.001}]}
    }
    if {!$ok} {
      lappend wrong [format "%s at (%.3f %.3f)" $name $cx $cy]
    }
  }
  check "$label pins" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    [expr {[llength $names] == 0 ? "no ports" : "[llength $wrong] off their place, such as [lrange $wrong 0 3]"}]
}

set clock_port [setting clock_port]
set assigned [list $clock_port]
set north [ports_with_prefixes [setting north_prefixes]]
set south [ports_with_prefixes [setting south_prefixes]]
lappend assigned {*}$north {*}$south
if {$level eq "bank"} {
  set west_edge $die_x0
  set east_edge $die_x1
  foreach role [setting west_column] {
    if {[dict exists $roles $role]} {
      set west_edge [expr {max($west_edge, [lindex [box_um [[dict get $roles $role] getBBox]] 2])}]
    }
  }
  foreach role [setting east_column] {
    if {[dict exists $roles $role]} {
      set east_edge [expr {min($east_edge, [lindex [box_um [[dict get $roles $role] getBBox]] 0])}]
    }
  }
  check_edge north $north north $west_edge $east_edge
  check_edge south $south south $west_edge $east_edge

  set found [port_box $clock_port]
  if {[check "clock pin placed" [expr {$found ne ""}] "no shape for $clock_port"]} {
    lassign $found box layer
    lassign $box x0 y0 x1 y1
    check "clock pin layer" [expr {$layer eq [setting clock_pin_layer]}] $layer
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    check "clock pin at the centre" [expr {abs($cx - ($die_x0 + $die_x1) / 2.0) <= 1.0 && abs($cy - ($die_y0 + $die_y1) / 2.0) <= 1.0}] \
      [format "at (%.3f %.3f)" $cx $cy]
  }
} else {
  set width [expr {$die_x1 - $die_x0}]
  set lsu [ports_with_prefixes {lsu_}]
  check_edge "north (lsu_* over the middle third)" $lsu north [expr {$die_x0 + $width / 3.0}] [expr {$die_x0 + 2.0 * $width / 3.0}]
  check_edge north $north north $die_x0 $die_x1
  check_edge south $south south $die_x0 $die_x1
  set west [ports_with_prefixes [setting west_prefixes]]
  lappend assigned {*}$west
  check_edge west $west west $die_y0 $die_y1
  foreach index [lsort -integer [dict keys $banks]] {
    lassign [box_um [[dict get $banks $index] getBBox]] x0 y0 x1 y1
    set bits {}
    foreach bus [setting bank_buses] {
      for {set bit 0} {$bit < [setting bank_bus_width]} {incr bit} {
        lappend bits "$bus\[[expr {$index * [setting bank_bus_width] + $bit}]\]"
      }
    }
    check_edge "bank $index line bits" $bits south $x0 $x1
  }
  check_edge "clock" [list $clock_port] north [expr {($die_x0 + $die_x1) / 2.0 - 1.0}] [expr {($die_x0 + $die_x1) / 2.0 + 1.0}]
}

set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    lappend stray [$bterm getName]
  }
}
check "every port has an edge" [expr {[llength $stray] == 0}] "[llength $stray] without, such as [lrange $stray 0 4]"

# ROUTING LAYERS
set top_layer $spec($level,top_layer)
set supply_layer $spec($level,supply_layer)
lassign [split [setting routing_layers] -] low_layer high_layer
check "routing layer setting" [expr {$high_layer eq $top_layer && $low_layer in {M1 M2}}] \
  "flow routes [setting routing_layers], the specification M1-$top_layer"
check "supply pin setting" [expr {[setting supply_pin_layer] eq $supply_layer}] [setting supply_pin_layer]

set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $layer
      } elseif {[layer_index $layer] > [layer_index $top_layer]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
check "signal pins up to $top_layer" [expr {[llength $high_pins] == 0}] [lrange $high_pins 0 4]
set supply_pins [lsort -unique $supply_pins]
check "supply pins on $supply_layer" [expr {$supply_pins eq [list $supply_layer]}] "on $supply_pins"

set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set high_grid [lmap layer $grid_layers {expr {[layer_index $layer] > [layer_index $supply_layer] ? $layer : [continue]}}]
check "power grid up to $supply_layer" [expr {[llength $grid_layers] > 0 && [llength $high_grid] == 0}] "grid on $grid_layers"

# SCAN
proc is_scan {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The source of a net through buffers and inverters: a port name or a
# driving pin.
proc source_of {iterm} {
  return [source_of_net [$iterm getNet]]
}

proc source_of_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      return $driver
    }
    set pin [lindex $driver 1]
    set inst [$pin getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set inst [[lindex $driver 1] getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[is_scan $master]} {
    lappend scan_flops $inst
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
check "every register scanned" [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain, such as [lrange $plain 0 4]"

set enable_port [setting scan_enable_port]
set bad_enable {}
foreach inst $scan_flops {
  if {[source_of [$inst findITerm SE]] ne [list port $enable_port]} {
    lappend bad_enable [$inst getName]
  }
}
check "scan enables from $enable_port" [expr {[llength $bad_enable] == 0}] "[llength $bad_enable] not, such as [lrange $bad_enable 0 4]"

# Each flop's scan input names its predecessor, so the chain is walked back
# from its scan output.
set chained {}
foreach chain [setting scan_chains] {
  lassign $chain clock scan_in scan_out
  set label "chain $scan_in to $scan_out"
  set out_bterm [$block findBTerm $scan_out]
  if {![check "$label ports" [expr {$out_bterm ne "NULL" && [$block findBTerm $scan_in] ne "NULL"}] "missing port"]} {
    continue
  }
  set current [source_of_net [$out_bterm getNet]]
  set length 0
  set mixed {}
  set broken ""
  while {1} {
    if {$current eq ""} {
      set broken "undriven link after $length flops"
      break
    }
    if {[lindex $current 0] eq "port"} {
      if {[lindex $current 1] ne $scan_in} {
        set broken "starts at [lindex $current 1]"
      }
      break
    }
    set inst [[lindex $current 1] getInst]
    if {![is_scan [$inst getMaster]]} {
      set broken "passes [$inst getName]"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      set broken "[$inst getName] on two chains or a loop"
      break
    }
    dict set chained [$inst getName] 1
    incr length
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend mixed "[$inst getName] on $root"
    }
    set current [source_of [$inst findITerm SI]]
  }
  check "$label stitched" [expr {$broken eq "" && $length > 0}] "$broken ($length flops)"
  check "$label on $clock alone" [expr {[llength $mixed] == 0}] "[llength $mixed] flops, such as [lrange $mixed 0 3]"
}
set loose [lmap inst $scan_flops {expr {[dict exists $chained [$inst getName]] ? [continue] : [$inst getName]}}]
check "every scan flop on a chain" [expr {[llength $loose] == 0}] "[llength $loose] off, such as [lrange $loose 0 4]"

if {$level eq "top"} {
  foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    set source [source_of [$inst findITerm scan_in]]
    check "bank $index chain input" [expr {$source eq [list port "scan_in\[$index\]"]}] "driven from $source"
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set ok 0
    if {$out_bterm ne "NULL"} {
      set driver [source_of_net [$out_bterm getNet]]
      set ok [expr {[lindex $driver 0] eq "pin" && [[lindex $driver 1] getInst] eq $inst}]
    }
    check "bank $index chain output" $ok "scan_out\[$index\] is not driven by [$inst getName]"
  }
}

finish
