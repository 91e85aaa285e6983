source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

read_corner_liberty
read_db $out_dir/9_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# ROUTE
file mkdir $out_dir/reports
global_route -critical_nets_percentage $critical_nets_percentage -congestion_iterations 100 -congestion_report_file $out_dir/reports/10_congestion.rpt -verbose

# REPAIR
# The changed nets are routed again at the end of the edit session.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# TAP TRIM
# Each group of the top's registers is matched again on the routes.
set tap_roots {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(clk_(tap|gates)_(north|south)[0-9]+|axi_clk_(registers|gates))$} [$net getName]]} {
    lappend tap_roots [$net getName]
  }
}
match_taps [lsort $tap_roots] {estimate_parasitics -global_routing} 0

# Routed nets came out up to 10% slower than their global-route estimate, and
# long strip nets broke the 320 ps slew limit at SS, so slew keeps a margin.
# scan_en is lifted from its case analysis here too, or its tree is left as
# placed while the routes around it grow.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin
read_sdc $sdc_func
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/10_congestion_incremental.rpt

# STAGE CHECKS
check_placement
require_constrained
require_supplies_connected

# ROUTED ESTIMATE
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -scene $corner -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/reports/10_setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/reports/10_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_taps $bank_count $out_dir/reports/10_taps.rpt

save_stage $out_dir 10_global_route
