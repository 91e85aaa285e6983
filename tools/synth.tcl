lassign $argv level out
set sources [lrange $argv 2 end]
set vts {LVT RVT SLVT}
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
    set vts $::env(SYNTH_VT)
}
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units, so the standard cells (ps, fF) come before the SRAM macros (ns, pF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# The top times the bank's pins by a view of the partition budgets, in place of the tool's guesses for a black box.
if {[info exists ::env(SYNTH_BOX_LIBS)]} {
    foreach lib $::env(SYNTH_BOX_LIBS) {
        read_liberty $lib
    }
}

# PHYSICAL VIEWS
# Wires are estimated from the kit's layers and the layout's own RC values.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x32.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and scan replaces every flop with SDFH after the floorplan.
# The design has no latch or asynchronous reset, so those cells are barred as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL*}

# Flops come from the first threshold only (LVT by default), for the shortest clock-to-output on the row-length stages.
set flop_vt [string map {VT ""} [lindex $vts 0]]
foreach vt [lrange $vts 1 end] {
    set_dont_use DFF*_ASAP7_75t_[string map {VT ""} $vt]
}
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$flop_vt H] -low [list TIELOx1_ASAP7_75t_$flop_vt L]

# REGISTERS
# Registers keep their names and polarity, so that sign-off's RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Modules stay only to group the cells in the reports, and logic is still optimised across their borders.
set_keep_hierarchy -all -across

# SOURCES
if {$level eq "careen_l1d"} {
    # The return gating above each bank keeps its borders, so that the AND-OR
    # stays a chain of one stage a bank towards the centre, as the floorplan
    # plans it. Flattened, it became one wide AND-OR at the centre, which drew
    # every bank's response there and crowded the north strip.
    set_keep_hierarchy -in_place l1d_top_return
    set_reset_inputs {rst_n axi_rst_n}
    read_rtl -top careen_l1d -blackbox l1d_bank {*}$sources
} else {
    set_reset_inputs rst_n
    read_rtl -top $level {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# SYNTHESIS
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
}
# Paths get 5% beyond the sign-off derate, as room for what placement loses. It cost no area in the bank.
set_layout_estimate -figures {derate 0.05}
file delete -force $out/stages
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/limits.txt
write_register_record $out/registers.tsv

# CELL COUNTS
set counts [dict create all 0 logic 0 buffers 0 ties 0 macros 0 boxes 0 slvt 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts boxes
        continue
    }
    dict incr counts all
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "thresholds $vts"
dict for {name value} $counts {
    puts $summary "cells_$name $value"
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / max(1, [dict get $counts all])}]]
puts $summary [format "ideal_clock_worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "ideal_clock_total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
report_design_area >> $out/summary.txt

write_netlist -flat -paths $out/$level.v
