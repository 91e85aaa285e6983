source [file join [file dirname [info script]] settings.tcl]

read_liberty_corners $timing_corners
read_db $out_dir/13_fill.odb

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [get_lib_cells $filler_masters] $out_dir/final.v
write_abstract_lef -bloat_occupied_layers $out_dir/${design}.lef

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
file mkdir $out_dir/reports
foreach corner $timing_corners {
  report_clock_latency -corner $corner > $out_dir/reports/14_latency_$corner.rpt
  report_clock_skew -corner $corner > $out_dir/reports/14_skew_$corner.rpt
  report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/reports/14_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/reports/14_hold_$corner.rpt
  puts "corner $corner: setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]"
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
