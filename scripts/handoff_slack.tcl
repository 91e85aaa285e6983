# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_slack: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top_dir [setting CHECK_TOP_DIR]
set bank_dir [setting CHECK_BANK_DIR]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set sdc [setting CHECK_SDC]
set libs [setting CHECK_LIBS]
set out_path [setting CHECK_OUT]
set top_module careen_l1d
set bank_module l1d_bank

# INPUTS
set inputs [concat [list $sdc $top_dir/layout/final.v $bank_dir/layout/final.v \
  $top_dir/parasitics/$corner.spef $bank_dir/parasitics/$corner.spef] $libs]
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "handoff_slack: missing inputs:"
  foreach path $missing {
    puts "  $path"
  }
  exit 1
}

# DESIGN
# A plain session with one corner: the hand-off netlists, parasitics and
# constraints alone.
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_verilog $top_dir/layout/final.v
read_verilog $bank_dir/layout/final.v
link_design $top_module

set banks [lsort [lmap cell [get_cells -filter "ref_name == $bank_module"] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  puts "handoff_slack: [llength $banks] instances of $bank_module linked, 8 expected"
  exit 1
}
read_spef -corner $corner $top_dir/parasitics/$corner.spef
foreach bank $banks {
  read_spef -corner $corner -path $bank $bank_dir/parasitics/$corner.spef
}
read_sdc $sdc
if {[llength [info commands at_mean_arrival]] > 0} {
  puts "handoff_slack: the session has the mean-arrival helper loaded"
  exit 1
}

# SLACK
set figures {}
file delete [file rootname $out_path].paths
foreach side {setup hold} path_delay {max min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "handoff_slack: no constrained path for $side at $corner"
    exit 1
  }
  lappend figures [format "FIGURE handoff_%s_%s_%s_ps %.2f" $mode $side $corner [get_property [lindex $paths 0] slack]]
  report_checks -path_delay $path_delay -group_path_count 1 -digits 1 >> [file rootname $out_path].paths
}
set out [open $out_path w]
puts $out [join $figures \n]
close $out
puts [join $figures \n]
