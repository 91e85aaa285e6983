include = "signoff/careen_l1d.limits.toml"
design = "designs/careen_l1d.json"
# axi_clk is clk divided by two from the same source, in phase, so paths between them are timed.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/careen_l1d/careen_l1d.v"
def = "build/pnr/top/final.def"
gds = "build/pnr/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/careen_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/careen_l1d.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "l1d_bank"
lef = "build/pnr/bank/l1d_bank.lef"
gds = "build/pnr/bank/final.gds"
lib = { slow = "build/pnr/bank/l1d_bank_SS.lib", typical = "build/pnr/bank/l1d_bank_TT.lib", fast = "build/pnr/bank/l1d_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"


# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_*", "evict_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 1.000]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb",
         "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word-aligned and written whole, and no register has bits above 18"

# EXTRA BENCHES
[[extra_bench]]
top = "careen_l1d_gating_tb"
files = ["tb/l1d_model_pkg.sv", "tb/careen_l1d_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_clk +seed=1", "+test=reset_axi +seed=2", "+test=valid_reset +seed=3", "+test=idle_error +seed=4"]

[[extra_bench]]
top = "careen_l1d_reset_tb"
files = ["tb/l1d_model_pkg.sv", "tb/careen_l1d_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=inject_rst +seed=1", "+test=inject_axi_rst +seed=2", "+test=evict_rst +seed=3", "+test=load_rst +seed=4",
            "+test=clear_rst +seed=5"]
