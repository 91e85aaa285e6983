source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

read_corner_liberty
read_db $out_dir/7_detail_place.odb
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu [dbu_per_micron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
lassign [site_size_um $site] site_width row_height

# CLOCK SINKS
set clock_net [[$block findBTerm $clock_port] getNet]
set bank_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
set leaf_count [llength $bank_pins]
if {$leaf_count != $bank_count} {
  error "clk reaches $leaf_count banks, expected $bank_count"
}
set levels [expr {int(round(log($leaf_count) / log(2)))}]
if {1 << $levels != $leaf_count} {
  error "$leaf_count banks do not make a binary tree"
}

# The strips lie north and south of the bank row.
set north_edge 0.0
set south_edge $core_top
set leaves {}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend leaves [list $x $y $iterm]
  set bank_box [[$iterm getInst] getBBox]
  set north_edge [expr {max($north_edge, double([$bank_box yMax]) / $dbu)}]
  set south_edge [expr {min($south_edge, double([$bank_box yMin]) / $dbu)}]
}
set leaves [lsort -real -index 0 $leaves]

# TREE GEOMETRY
# Level 0 is the root and level $levels the leaves. Each node sits midway
# between its two children, and every node of level k must lie on
# W / 2^(k+1) times an odd number, which makes the tree symmetric.
set node_x($levels) [lmap leaf $leaves {lindex $leaf 0}]
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
  set node_x($level) {}
  foreach {left right} $node_x([expr {$level + 1}]) {
    lappend node_x($level) [expr {($left + $right) / 2.0}]
  }
}
for {set level 0} {$level <= $levels} {incr level} {
  set step [expr {$die_width / (1 << ($level + 1))}]
  set index 0
  foreach x $node_x($level) {
    set ideal [expr {$step * (2 * $index + 1)}]
    if {abs($x - $ideal) > $htree_tolerance} {
      error [format "H-tree node %d of level %d at x %.3f, off its place %.3f" $index $level $x $ideal]
    }
    incr index
  }
}
lassign [port_center_um $clock_port] clock_x clock_y
if {abs($clock_x - [lindex $node_x(0) 0]) > $htree_tolerance} {
  error [format "clk pin at x %.3f is off the tree's root at %.3f" $clock_x [lindex $node_x(0) 0]]
}

# The trunk row runs through the north strip.
set trunk_y [expr {$north_edge + $htree_trunk_fraction * ($core_top - $north_edge)}]
set south_y [expr {($core_bottom + $south_edge) / 2.0}]

proc row_at {y} {
  set dbu [dbu_per_micron]
  set best ""
  set best_gap 1e9
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set gap [expr {abs(double([$box yMin]) / $dbu - $y)}]
    if {$gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# Places a buffer centred on x, in the row nearest y or a given number of
# rows below it.
proc place_clock_buffer {name master x y {rows_down 0}} {
  set dbu [dbu_per_micron]
  lassign [site_size_um $::site] site_width row_height
  set row [row_at [expr {$y - $rows_down * $row_height}]]
  set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  set left [snap_down [expr {$x - $width / 2.0}] $site_width]
  set bottom [expr {double([[$row getBBox] yMin]) / $dbu}]
  place_inst -name $name -cell $master -location [list $left $bottom] \
    -orientation [$row getOrient] -status PLACED
  return [[ord::get_db_block] findInst $name]
}

proc connect_buffer {inst input_net output_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
}

# H-TREE
# Every sink leaves the clk net, which then feeds the root alone. Cells are
# named after the net they drive with a suffix, since a cell and a net of
# one name make the nodes of that net ambiguous in SPEF.
foreach iterm [concat $bank_pins $top_sinks] {
  $iterm disconnect
}
set htree_cells {}
set htree_nets {}
set trunk_nets {}
for {set level 0} {$level <= $levels} {incr level} {
  set index 0
  foreach x $node_x($level) {
    set name clk_htree_${level}_$index
    if {$level == 0} {
      set input $clock_net
    } else {
      set input [$block findNet clk_htree_[expr {$level - 1}]_[expr {$index / 2}]]
    }
    if {$level < $levels} {
      set output [odb::dbNet_create $block $name]
      lappend trunk_nets $name
    } else {
      set output [odb::dbNet_create $block clk_tap_bank$index]
    }
    set inst [place_clock_buffer ${name}_buffer $htree_buffer $x $trunk_y]
    connect_buffer $inst $input $output
    lappend htree_cells [$inst getName]
    lappend htree_nets [$output getName]
    incr index
  }
}
$clock_net setSigType CLOCK

# TAPS
# Each leaf drives its bank's drop on M7 to the bank's clock pin, and a north
# tap driver at the drop's head feeds the top's registers of that column. A
# second leaf buffer drives a drop of the same kind on to the south strip,
# where a south tap driver feeds the registers under the bank.
set drop_nets {}
set tap_nets {}
set index 0
foreach leaf $leaves {
  lassign $leaf x y bank_pin
  set drop [$block findNet clk_tap_bank$index]
  $bank_pin connect $drop
  lappend drop_nets [$drop getName]

  set leaf_input [[[$block findInst clk_htree_${levels}_${index}_buffer] findITerm A] getNet]
  set south_drop [odb::dbNet_create $block clk_drop_south$index]
  set inst [place_clock_buffer clk_drop_south${index}_buffer $htree_buffer $x $trunk_y 1]
  connect_buffer $inst $leaf_input $south_drop
  lappend htree_cells [$inst getName]
  lappend htree_nets [$south_drop getName]
  lappend drop_nets [$south_drop getName]

  foreach side {north south} input [list $drop $south_drop] tap_y [list $trunk_y $south_y] rows_down {2 0} {
    set output [odb::dbNet_create $block clk_tap_${side}$index]
    set inst [place_clock_buffer clk_tap_${side}${index}_buffer $tap_buffer $x $tap_y $rows_down]
    connect_buffer $inst $input $output
    lappend htree_cells [$inst getName]
    lappend tap_nets [$output getName]
  }
  incr index
}

# GATE PLACES
# Each clock gate stands at the middle of the registers behind it, where
# its tree starts, and is assigned to a tap by that place.
foreach inst [$block getInsts] {
  if {[is_clock_gate [$inst getMaster]]} {
    lassign [sink_center_um [[$inst findITerm GCLK] getNet]] x y
    lassign [site_size_um $site] site_width row_height
    set row [row_at $y]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round([snap_down [expr {$x - $width / 2.0}] $site_width] * $dbu)}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
}

# The top's registers go to the tap of the nearest leaf in their strip.
set leaf_xs $node_x($levels)
foreach iterm $top_sinks {
  lassign [inst_center_um [$iterm getInst]] x y
  if {$y >= $north_edge} {
    set side north
  } elseif {$y <= $south_edge} {
    set side south
  } else {
    error "clock sink [[$iterm getInst] getName] lies beside a bank"
  }
  set nearest 0
  for {set leaf 1} {$leaf < $leaf_count} {incr leaf} {
    if {abs([lindex $leaf_xs $leaf] - $x) < abs([lindex $leaf_xs $nearest] - $x)} {
      set nearest $leaf
    }
  }
  $iterm connect [$block findNet clk_tap_${side}$nearest]
}
# GATE TAPS
# A gate's registers come later than the ungated ones of its tap by the
# gate's delay and its own tree. So the gates of a tap hang from a gate tap
# of their own, a buffer beside the tap driver on the same input, and each
# of the two is matched to the banks by itself. The gate's clock pin then
# gets the earlier arrival that its registers need.
set gate_taps {}
foreach name $tap_nets {
  set gates {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [[$iterm getInst] getMaster]]} {
      lappend gates $iterm
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  regsub {^clk_tap_} $name clk_gates_ gate_name
  set tap_inst [$block findInst ${name}_buffer]
  lassign [inst_center_um $tap_inst] x y
  set input [[$tap_inst findITerm A] getNet]
  set output [odb::dbNet_create $block $gate_name]
  set rows_down [expr {[string match *north* $name] ? 1 : -1}]
  set inst [place_clock_buffer ${gate_name}_buffer $tap_buffer $x $y $rows_down]
  connect_buffer $inst $input $output
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $output
  }
  lappend htree_cells [$inst getName]
  lappend gate_taps $gate_name
}

# The ungated and the gated registers of axi_clk get a root buffer each
# beside the port, for the same reason.
set axi_roots {}
lassign [port_center_um axi_clk] axi_x axi_y
set axi_net [$block findNet axi_clk]
set axi_sinks [lmap iterm [$axi_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach group {registers gates} rows_down {0 1} {
  set output [odb::dbNet_create $block axi_clk_$group]
  set inst [place_clock_buffer axi_clk_${group}_buffer $tap_buffer [expr {$axi_x + $axi_root_offset}] $axi_y $rows_down]
  foreach iterm $axi_sinks {
    if {[is_clock_gate [[$iterm getInst] getMaster]] == ($group eq "gates")} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  connect_buffer $inst $axi_net $output
  lappend htree_cells [$inst getName]
  lappend axi_roots axi_clk_$group
}

# A tap with no registers is taken out again.
foreach name [concat $tap_nets $gate_taps] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $name]
    set gate_taps [lsearch -all -inline -not -exact $gate_taps $name]
    set htree_cells [lsearch -all -inline -not -exact $htree_cells ${name}_buffer]
    puts "$name has no registers and is removed"
  }
}
set tap_nets [concat $tap_nets $gate_taps $axi_roots]
foreach name [concat $htree_nets $tap_nets] {
  [$block findNet $name] setSigType CLOCK
}
global_connect

# The tree's cells move at most a few sites to legal places, and are then
# fixed so that later legalization moves the cells around them.
detailed_placement
foreach name $htree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

set node_cells [lsearch -all -inline -glob $htree_cells clk_htree_*]
set_dont_touch [get_cells $node_cells]
set_dont_touch [get_nets [concat $htree_nets $clock_port]]

# TAP TREES
# Trees are built on the tap nets, the axi_clk roots and the nets behind the
# clock gates alone, so the H-tree stays as it is. A gated net gets a tree only
# if it is listed.
set gated_nets [gated_clock_nets]
puts "nets behind clock gates: [llength $gated_nets]"
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -buf_list $cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MATCHING
# The top's registers of each tap, and those of axi_clk, are delayed until
# their mean arrival at SS meets the mean arrival at the banks' registers.
# Placement estimates make the trunks faster than their routes, so the
# groups stop short of the banks here and are matched in full at global
# route.
set pads [match_taps $tap_nets {estimate_parasitics -placement} $tap_match_reserve]
set_dont_touch [get_cells [concat $htree_cells $pads]]

# LEGALIZE
detailed_placement
global_connect
check_placement
require_supplies_connected
estimate_parasitics -placement

# REPORTS
file mkdir $out_dir/reports
set summary [report_taps $leaf_count $out_dir/reports/8_taps.rpt]
dict for {corner figures} $summary {
  lassign $figures insertion skew
  puts [format "clk at both levels, %s: insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
}
report_clock_latency -include_internal_latency > $out_dir/reports/8_latency.rpt
report_clock_skew > $out_dir/reports/8_skew.rpt

save_stage $out_dir 8_clock_tree
