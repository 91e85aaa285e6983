source [file join [file dirname [info script]] settings.tcl]

read_liberty_corners $timing_corners
read_db $out_dir/11_detail_route.odb
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/12_route_repair.spef
read_spef $out_dir/12_route_repair.spef
set ::clock_tree_built 1
read_sdc $sdc_func
file mkdir $out_dir/reports
foreach corner $timing_corners {
  puts "before repair, corner $corner: setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]"
}

# REPAIR
# Repairs run on the extracted wires. Setup is repaired only where it lacks
# its margin, because a full pass resizes thousands of routed cells.
# Hold buffers can land far from the driver of a long net, so slew is
# repaired after them.
set before [instance_snapshot]
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $routed_hold_margin
# Both modes hold scan_en constant, so the timer gives its buffer tree no
# slew, while sign-off checks the tree's slew all the same. The case is
# lifted for the slew repair.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
set changed [changed_nets $before [instance_snapshot]]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [llength $changed]"
foreach corner $timing_corners {
  puts "after repair, corner $corner: setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]"
}
global_route

# ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/reports/12_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# STAGE CHECKS
check_placement
require_constrained
require_supplies_connected

save_stage $out_dir 12_route_repair
