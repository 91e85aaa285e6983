source [file join [file dirname [info script]] settings.tcl]

# One corner is loaded in each session, or the fast view takes the slow
# clock-to-output. The banks are timed by their own view of that corner.
set bank_view_lib $bank_dir/${bank_view}_$view_corner.lib
foreach lib [concat [corner_libs $view_corner] [list $bank_view_lib]] {
  read_liberty $lib
}
read_db $out_dir/final.odb
read_spef $out_dir/final.spef

# The timing model would count the inputs' driving cell into every arc.
set ::clock_tree_built 1
read_sdc [copy_constraints_without $sdc_func $out_dir/views_sdc {set_driving_cell*}]
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${design}_$view_corner $out_dir/${design}_$view_corner.lib

# WORST PATHS
file mkdir $out_dir/reports
set report $out_dir/reports/15_lib_$view_corner.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay min_max -digits 1 > $report
set summary [format "view %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $view_corner $setup $hold]
set out [open $report a]
puts $out $summary
close $out
puts $summary
