source [file join [file dirname [info script]] settings.tcl]

# GDS MERGE
# The cells' and the banks' layouts replace their abstracts. The banks' GDS
# carries their own cells, and the SRAMs inside stay empty cells, which
# sign-off takes as black boxes by their LEF.
if {![file readable $bank_gds]} {
  error "missing bank layout $bank_gds"
}
set merge_command [list [setting_from_env PYTHON_EXE python3] $flow_dir/common/gds_merge.py \
  --def $out_dir/final.def --tech $layer_map_tech --out $out_dir/final.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $bank_lef]] {
  lappend merge_command --lef $lef
}
foreach gds [concat $cell_gds [list $bank_gds]] {
  lappend merge_command --gds $gds
}
foreach master $sram_masters {
  lappend merge_command --allow-empty $master
}
puts [exec {*}$merge_command 2>@1]
