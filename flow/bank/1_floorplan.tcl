source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries {}
read_slow_liberty {}
read_verilog $netlist
link_design $design

# OUTLINE
set dbu [dbu_per_micron]
lassign [site_size_um $site] site_width row_height

lassign [design_areas_um2] cell_area macro_area
set macros [macros_by_role $macro_roles]

# The die is bank_count pitches of (bank width + channel) wide and aspect
# times its height, and its height is the bank's core plus the strips and
# both levels' edge rows. With the bank's core area fixed by the utilization
# this is a quadratic in the die height.
set bank_area [expr {($cell_area + $macro_area) / $target_utilization}]
set edge_margin [expr {$bank_edge_rows * $row_height}]
set strips [expr {$north_strip + $south_strip + 2.0 * ($bank_edge_rows + $top_edge_rows) * $row_height}]
set linear_term [expr {$die_aspect * $strips + $bank_count * $channel_width}]
set constant_term [expr {$bank_count * ($channel_width * $strips - $bank_area)}]
set top_height [expr {($linear_term + sqrt($linear_term ** 2 - 4.0 * $die_aspect * $constant_term)) / (2.0 * $die_aspect)}]
set core_height [snap_up [expr {$top_height - $strips}] $row_height]
set core_width [expr {round($bank_area / $core_height / $x_grid) * $x_grid}]

set column_height 0.0
foreach column [list $west_column $east_column] {
  set height [expr {([llength $column] - 1) * $macro_gap}]
  foreach role $column {
    set height [expr {$height + [lindex [inst_size_um [dict get $macros $role]] 1]}]
  }
  set column_height [expr {max($column_height, $height)}]
}
set end_band [expr {($core_height - $column_height) / 2.0}]
if {$end_band < $min_end_band} {
  error [format "bands of %.2f um over the macro columns are under %.2f um" $end_band $min_end_band]
}

set bank_height [expr {$core_height + 2.0 * $edge_margin}]
puts [format "bank outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die height %.3f um, bands %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $bank_height $end_band \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $core_width $bank_height] \
  -core_area [list 0 $edge_margin $core_width [expr {$core_height + $edge_margin}]] -site $site
source $tracks_script

# MACROS
# West column is mirrored so that its M4 pins face the logic column, and both
# columns keep their outer edges on the die edge.
foreach {column side} [list $west_column west $east_column east] {
  set top [expr {$edge_margin + [snap_down [expr {$end_band + $column_height}] $row_height]}]
  foreach role $column {
    set inst [dict get $macros $role]
    lassign [inst_size_um $inst] width height
    set y [expr {$top - $height}]
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_width - $width}] $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set top [expr {$y - $macro_gap}]
  }
}

# PINS
set west_edge 0.0
foreach role $west_column {
  set west_edge [expr {max($west_edge, [lindex [inst_size_um [dict get $macros $role]] 0])}]
}
set east_edge $core_width
foreach role $east_column {
  set east_edge [expr {min($east_edge, $core_width - [lindex [inst_size_um [dict get $macros $role]] 0])}]
}

# The clock pin lies on the track nearest the centre.
set clock_layer [[ord::get_db_tech] findLayer $clock_pin_layer]
lassign [[[ord::get_db_block] findTrackGrid $clock_layer] getGridPatternY 0] track_origin track_count track_step
set clock_y [expr {($track_origin + round(($bank_height * $dbu / 2.0 - $track_origin) / $track_step) * $track_step) / double($dbu)}]
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list [expr {$core_width / 2.0}] $clock_y] -pin_size $clock_pin_size

set north_ports [ports_with_prefixes $north_prefixes]
set south_ports [ports_with_prefixes $south_prefixes]
require_all_ports_assigned [concat $north_ports $south_ports [list $clock_port]]
set logic_span [format "%.3f-%.3f" $west_edge $east_edge]
set_io_pin_constraint -pin_names $north_ports -region top:$logic_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$logic_span
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

save_stage $out_dir 1_floorplan
