source [file join [file dirname [info script]] settings.tcl]

read_corner_liberty
read_db $out_dir/11_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

proc report_modes {label} {
  foreach {mode sdc} [list func $::sdc_func shift $::sdc_shift] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner {SS FF} {
      puts [format "eco %s, %s %s: setup %.1f ps, hold %.1f ps" $label $mode $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
  }
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/12_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/12_eco.spef
}
report_modes before

# REPAIR
# Each mode is repaired with its own case analysis, as sign-off times them.
# Setup is repaired only below its margin, since a full pass resizes routed
# cells across the die.
set before [instance_snapshot]
foreach sdc [list $sdc_func $sdc_shift] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
}
set changed [changed_nets $before [instance_snapshot]]
puts "eco: [llength $changed] nets changed"

# ROUTE
# An ECO with nothing to mend leaves the routed database as it was.
if {[llength $changed] > 0} {
  detailed_placement
  set changed [changed_nets $before [instance_snapshot]]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] nets routed again"
  global_route
  lassign [split $routing_layers -] bottom_layer top_layer
  file mkdir $out_dir/reports
  detailed_route -output_drc $out_dir/reports/12_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/12_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/12_eco.spef
  }
}
report_modes after
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# STAGE CHECKS
check_placement
require_supplies_connected

save_stage $out_dir 12_eco
