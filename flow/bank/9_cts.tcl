source [file join [file dirname [info script]] settings.tcl]

read_liberty_corners $timing_corners
read_db $out_dir/7_detail_place.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers

# PORT BUFFERS
# Each port that switches gets a buffer of its own, so that no inside load
# hangs on the outside wire.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Timing repair can move loads back onto a port's net, ahead of its buffer,
# as it did with rst_n on one placement, so the port nets are left as they
# are. The clock's net is the tree builder's.
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port} {
    $net setDoNotTouch 1
    incr kept_port_nets
  }
}
puts "port nets kept from repair: $kept_port_nets"

# CLOCK TREE
# Each macro's clock comes from its own clock gate, which is a sink of the
# register tree like any other cell, so the macros no longer hang on it
# by hand. The builder balances the branches behind the gates against the
# rest. Options that only the installed tree builder takes, such as its
# skew bound, come from the tool layer in PNR_CTS_ARGS.
require_gated_macro_clocks $macro_clock_pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}[setting_from_env PNR_CTS_ARGS {}]
global_connect

# PORT BUDGETS
# The port delays follow the mean arrival of the built tree, which is taken
# with the wires estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
file mkdir $out_dir/reports
report_clock_latency > $out_dir/reports/9_latency_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# STAGE CHECKS
require_constrained
require_legal_macros
require_supplies_connected

# CLOCK TREE TIMING
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -corner $corner > $out_dir/reports/9_latency_$corner.rpt
  report_clock_skew -corner $corner > $out_dir/reports/9_skew_$corner.rpt
  report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/reports/9_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/reports/9_hold_$corner.rpt
  puts "corner $corner: setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]"
}
report_tns
report_design_area

save_stage $out_dir 9_cts
