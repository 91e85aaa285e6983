include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[files]
synth = "build/synth/l1d_bank/l1d_bank.v"
def = "build/pnr/bank/final.def"
gds = "build/pnr/bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"


# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ld0_sel", "ld0_set", "ld0_utag", "ld0_byte", "ld0_size", "ld0_signed", "ld1_sel", "ld1_set", "ld1_utag", "ld1_byte", "ld1_size", "ld1_signed", "st_*"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = ["rsp_conflict", "rsp_hit", "rsp_way", "rsp_data"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ld0_way_valid", "ld1_way_valid", "way_disable", "inject_req", "inject_bit_a", "inject_bit_b", "inject_double", "fill_*", "evict_req", "evict_set", "evict_way", "evict_go", "rst_n", "scan_in"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rsp_ecc_error", "rsp_ecc_fatal", "inject_ack", "mb_high", "err_*", "evict_clear", "evict_data", "evict_error", "scan_out"]
output_ns = [0.0, 0.700]

# EXTRA BENCHES
# The second bench runs the whole block, as the main bench does, and tests every bank where it stands.
[[extra_bench]]
top = "l1d_bank_evict_tb"
files = ["tb/l1d_model_pkg.sv", "tb/l1d_bank_evict_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=evict_clear +seed=1", "+test=evict_clear +seed=2", "+test=idle_error +seed=3"]

[[extra_bench]]
top = "careen_l1d_gating_tb"
files = ["rtl/careen_l1d.sv", "rtl/l1d_top_address.sv", "rtl/l1d_top_command.sv", "rtl/l1d_top_config.sv",
         "rtl/l1d_top_error_log.sv", "rtl/l1d_top_error_stage.sv", "rtl/l1d_top_flow.sv", "rtl/l1d_top_line.sv",
         "rtl/l1d_top_request.sv", "rtl/l1d_top_response.sv", "rtl/l1d_top_return.sv", "rtl/l1d_top_valid.sv",
         "tb/l1d_model_pkg.sv", "tb/careen_l1d_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_clk +seed=1", "+test=reset_axi +seed=2", "+test=valid_reset +seed=3", "+test=idle_error +seed=4"]
