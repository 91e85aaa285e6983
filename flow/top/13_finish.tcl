source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

read_corner_liberty
read_db $out_dir/12_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script

# FILL
# The placement blockages of the north strip band are lifted, so that every
# row is filled.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect

# STAGE CHECKS
check_placement
require_supplies_connected
require_legal_macros

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $out_dir final
write_verilog $out_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final.spef
}
foreach corner {SS FF} {
  report_checks -scene $corner -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/reports/13_setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/reports/13_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set summary [report_taps $bank_count $out_dir/reports/13_taps.rpt]
dict for {corner figures} $summary {
  lassign $figures insertion skew
  puts [format "clk at both levels, %s: insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
}
