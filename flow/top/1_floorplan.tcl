source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries [list $bank_lef]
read_slow_liberty [list $bank_lib]
read_verilog $netlist
link_design $design

# BANKS
set dbu [dbu_per_micron]
lassign [site_size_um $site] site_width row_height

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $bank_pattern [$inst getName] -> index]} {
    if {[[$inst getMaster] getName] ne $bank_master} {
      error "[$inst getName] is a [[$inst getMaster] getName], not a $bank_master"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != $bank_count} {
  error "found [dict size $banks] banks, expected $bank_count"
}
lassign [inst_size_um [dict get $banks 0]] bank_width bank_height

# OUTLINE
set bank_pitch [snap_up [expr {$bank_width + $channel_width}] $x_grid]
set channel [expr {$bank_pitch - $bank_width}]
if {$channel > $channel_limit + 1e-6} {
  error [format "channels of %.3f um exceed %.1f um" $channel $channel_limit]
}
set die_width [expr {$bank_count * $bank_pitch}]
set south_height [snap_up $south_strip $row_height]
set north_height [snap_up $north_strip $row_height]
set edge_margin [expr {$top_edge_rows * $row_height}]
set die_height [expr {$south_height + $bank_height + $north_height + 2.0 * $edge_margin}]
puts [format "top outline: die %.3f x %.3f um (%.3f:1), bank pitch %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $bank_pitch $channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]] -site $site
source $tracks_script

# BANK ROW
set margin [snap_down [expr {$channel / 2.0}] $site_width]
dict for {index inst} $banks {
  set x [expr {$index * $bank_pitch + $margin}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$edge_margin + $south_height}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# PINS
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

set north_ports [ports_with_prefixes $north_prefixes]
set south_ports [ports_with_prefixes $south_prefixes]
set west_ports [ports_with_prefixes $west_prefixes]
require_all_ports_assigned [concat $north_ports $south_ports $west_ports [list $clock_port]]

set middle_third [format "%.3f-%.3f" [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}]]
set_io_pin_constraint -pin_names $north_ports -region top:$middle_third

set bank_bits {}
dict for {index inst} $banks {
  set low [expr {double([lindex [$inst getOrigin] 0]) / $dbu}]
  set pins {}
  foreach bus $bank_buses {
    for {set bit 0} {$bit < $bank_bus_width} {incr bit} {
      lappend pins "$bus\[[expr {$index * $bank_bus_width + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $pins \
    -region bottom:[format "%.3f-%.3f" $low [expr {$low + $bank_width}]]
  lappend bank_bits {*}$pins
}
set south_control [lmap name $south_ports {expr {$name in $bank_bits ? [continue] : $name}}]
set_io_pin_constraint -pin_names $south_control -region bottom:$middle_third
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

save_stage $out_dir 1_floorplan
