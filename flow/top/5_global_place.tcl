source [file join [file dirname [info script]] settings.tcl]

read_slow_liberty [list $bank_lib]
read_db $out_dir/4_scan_swap.odb
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $routing_layers

# DENSITY
# The target is the cells' share of the free rows plus a margin, so the logic
# gathers near the macro pins and keeps room for repair buffers.
set dbu [dbu_per_micron]
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
lassign [design_areas_um2] cell_area macro_area
set density [expr {min(0.95, $cell_area / $row_area + $placement_density_margin)}]
puts [format "placement: cells %.1f um2 in %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

# NORTH STRIP BAND
# Each row of the band is blocked between its fixed tap and end cells.
set block [ord::get_db_block]
set band_low 0
foreach inst [$block getInsts] {
  if {[regexp $bank_pattern [$inst getName]]} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
set band_high [expr {$band_low + round($strip_clear_band * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set band_blockages 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
    continue
  }
  set spans {}
  foreach cell $fixed_boxes {
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      odb::dbBlockage_create $block $x [$box yMin] $low [$box yMax]
      incr band_blockages
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
    incr band_blockages
  }
}
if {$band_blockages == 0} {
  error "north strip band: no row lies within [expr {$band_low / $dbu}] to [expr {$band_high / $dbu}] um"
}
puts [format "placement: %d blockages in the north strip band, y %.3f to %.3f um" $band_blockages [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]

# PLACEMENT
global_placement -skip_io -density $density
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $density

# STAGE CHECKS
# Scan inputs float until the chains are stitched, so the constraints are
# checked after that.
require_legal_macros
require_supplies_connected

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $out_dir 5_global_place
