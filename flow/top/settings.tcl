set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root_dir [file dirname $flow_dir]
source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/outline.tcl

# DESIGN
set design careen_l1d
set netlist [setting_from_env TOP_NETLIST $root_dir/build/synth/careen_l1d/careen_l1d.v]
set sdc_func [setting_from_env TOP_SDC $root_dir/constraints/careen_l1d.func.sdc]
set sdc_shift [setting_from_env TOP_SDC_SHIFT $root_dir/constraints/careen_l1d.shift.sdc]
set out_dir [setting_from_env TOP_OUT $root_dir/build/pnr/top]
file mkdir $out_dir

# BANK VIEWS
# The top takes the routed bank's abstract and timing models once they exist,
# and the placed bank's until then. BANK_VIEW names the views' stem.
set bank_dir [setting_from_env BANK_OUT $root_dir/build/pnr/bank]
set bank_master l1d_bank
if {[file exists $bank_dir/l1d_bank.lef]} {
  set bank_view [setting_from_env BANK_VIEW l1d_bank]
} else {
  set bank_view [setting_from_env BANK_VIEW l1d_bank_placed]
}
set bank_lef [setting_from_env BANK_LEF $bank_dir/$bank_view.lef]
set bank_lib [setting_from_env BANK_LIB_SS $bank_dir/${bank_view}_SS.lib]
set bank_lib_fast [setting_from_env BANK_LIB_FF $bank_dir/${bank_view}_FF.lib]
set bank_gds [setting_from_env BANK_GDS $bank_dir/final.gds]
set bank_pattern {^u_bank([0-7])$}
set bank_clock_pin clk

# FLOORPLAN
# Rows stop this far from a bank's side edges, which leaves the channels and
# the short-edge margins plain. At its north and south edges they stop two
# rows short, as the top's rows do at the die's edges, because the rails,
# rail vias and end cells of a row reach up to 23 nm past it and would
# otherwise lie over the bank's outline.
set bank_side_keepout [expr {$channel_limit / 2.0}]
set bank_end_keepout 0.54

# PINS
set pin_layer_ver M5
set pin_layer_hor M4
set clock_port clk
set clock_pin_layer M7
# lsu_* take the middle third of the north edge.
set north_prefixes {lsu_ rst_n}
set south_prefixes {fill_ evict_}
set west_prefixes {cfg_ axi_clk axi_rst_n scan_}
# Bit 64*b+i of these buses lies under bank b.
set bank_buses {fill_data evict_data}
set bank_bus_width 64

# TAPS
set tap_rule 30.0
set tap_distance [expr {0.8 * $tap_rule}]

# POWER GRID
set supply_pin_layer M9
# The strips draw little current, so their M5 straps are half as dense as
# the bank's and leave tracks to the north pins.
set m5_strap_width 0.120
set m5_strap_pitch 7.776
set m6_strap_width 0.288
set bank_grid_halo {0.5 0.5 0.5 0.5}
set m6_strap_pitch 8.640
# The mesh is fed from bumps on M9, and every bank is crossed by at least
# four M9 straps of each net.
set m8_strap_width 1.600
set m8_strap_pitch 21.600
set m9_strap_width 1.600
set m9_strap_pitch 17.280
# M7 straps lie under the M9 straps and carry the stacks between M6 and M8,
# since a via stack from M6 to M9 left M7 pads wider than M7's 0.64 um limit
# on horizontal width. V6 cuts need 0.078 um of pitch to keep their spacing.
set m7_strap_width 0.544
# Room on M7 for a bank's clock drop beside the straps.
set clock_pin_strap_clearance 0.5
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# Rail vias to the M5 straps keep two cuts, so that their M2 pads end 5 nm
# or more beyond the cuts and the routed V1s beside them may come closer.
set rail_via_columns 2

# PLACEMENT
# M8 and M9 carry the supply mesh alone.
set routing_layers M2-M7
set placement_density_margin 0.25
# The banks' pin nets and the request buses to all eight banks run along the
# lowest rows of the north strip, where global route overflowed with cells
# and buffers packed beside the banks' pins. Rows in this band (um) above the
# banks take no cells until fill. The placer swells cells wherever the routes
# fill past the target share of the reserved capacity. At 0.65 its rounds
# never brought the hottest edges at the centre of the strip under the
# target and spread the strip's cells on every round, which cost the top's
# own workload power 0.3 to 0.9 mW in repair buffers and wire over its 8.2 mW
# share. At 0.8 it stops early, and the few edges left over the reserve keep
# free tracks.
set strip_clear_band 3.240
set routability_target 0.8

# SCAN
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
# Chains 0 to 7 pass through the banks and are joined in the RTL.
set scan_chains {
  {clk {scan_in[8]} {scan_out[8]}}
  {axi_clk {scan_in[9]} {scan_out[9]}}
}
set scan_out_buffer BUFx2_ASAP7_75t_R

# CORNERS
# Stages from the clock tree on time the slow and fast corners together,
# with the bank's own view of each.
proc read_corner_liberty {} {
  set bank_views [dict create SS $::bank_lib FF $::bank_lib_fast]
  define_corners SS FF
  dict for {corner bank_view} $bank_views {
    if {![file readable $bank_view]} {
      error "missing bank view $bank_view"
    }
    foreach lib [concat [corner_libs $corner] [list $bank_view]] {
      read_liberty -corner $corner $lib
    }
  }
}

# CLOCK TREE
# Every node of the H-tree and every tap driver is the same cell, so each
# branch from the clk pin to a leaf has the same cells and wire lengths.
set htree_buffer BUFx16f_ASAP7_75t_L
# Clock nets above the registers and banks, the trunks and drops among
# them, route on M6 and M7 alone: M6 runs along the north strip and M7 over
# the banks.
set clock_routing_layers M6-M7
# The trunk row lies low in the north strip, to keep the drops short.
set htree_trunk_fraction 0.15
# Leaves must lie within this distance of the W/16 grid.
set htree_tolerance 0.1
set tap_buffer BUFx12f_ASAP7_75t_L
# The axi_clk root buffers stand this far in from the west edge, clear of
# the pins' escapes.
set axi_root_offset 3.0
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer M5
# Delay buffers put the top's registers behind the bank's own tree. They stop
# once the gap is under half a buffer.
set pad_buffer BUFx4_ASAP7_75t_L
set pad_limit 16
set tap_match_reserve 20
# The bank's internal insertion comes from the clock tree arcs of its
# Liberty. A placed bank has none, and these estimates (ps, from a trial
# tree on the placed bank) stand in until the routed views arrive.
set bank_insertion_estimate {SS 142 FF 84}

# REPAIR
set port_buffer BUFx2_ASAP7_75t_R
set repair_setup_margin 10
set repair_slew_margin 20
# Detailed routing took up to 12 ps of hold from what global route foretold.
set repair_hold_margin 15

# ECO
# Hold keeps this margin (ps) on the extracted routes, so that the thinnest
# port paths keep room over the sign-off extraction.
set eco_setup_margin 10
set eco_hold_margin 10

# DETAILED ROUTE
set rail_via_keepout 0.030
# Routing is blocked in a band this wide outside each bank edge on the
# layers the bank draws on, but for the bank's pins on that layer and this
# margin round them.
set bank_edge_band 0.040
set bank_edge_band_layers {M2 M3 M4 M5 M6}
set bank_edge_pin_margin 0.100

# GLOBAL ROUTE
set routing_adjustment 0.25
# Nets are routed by congestion alone, because slack weights held the strip's
# long nets to their shortest rows.
set critical_nets_percentage 0

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
