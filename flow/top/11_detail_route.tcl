source [file join [file dirname [info script]] settings.tcl]

read_corner_liberty
read_db $out_dir/10_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# RAIL VIA KEEP-OUTS
# The rail vias to the M5 straps end their M2 pads 5 nm past their cuts, and
# the deck then wants 30 nm corner to corner from any routed V1 (V1.S.3),
# which the router does not know. V1 is blocked around each rail via.
set block [ord::get_db_block]
set v1_layer [[ord::get_db_tech] findLayer V1]
set keepout [expr {round($rail_via_keepout * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      odb::dbObstruction_create $block $v1_layer \
        [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
      incr keepouts
    }
  }
}
if {$keepouts == 0} {
  error "no rail via found for the V1 keep-outs"
}
puts "V1 keep-outs around $keepouts rail vias"

# ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
file mkdir $out_dir/reports
detailed_route -output_drc $out_dir/reports/11_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# STAGE CHECKS
check_placement
require_supplies_connected

save_stage $out_dir 11_detail_route
