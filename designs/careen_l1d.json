{
 "top": "careen_l1d",
 "files": [
  "rtl/l1d_ecc_pkg.sv",
  "rtl/careen_l1d.sv",
  "rtl/l1d_clock_gate.sv",
  "rtl/l1d_bank.sv",
  "rtl/l1d_bank_align.sv",
  "rtl/l1d_bank_drain.sv",
  "rtl/l1d_bank_merge_buffer.sv",
  "rtl/l1d_ecc_correct.sv",
  "rtl/l1d_ecc_encode.sv",
  "rtl/l1d_ecc_status.sv",
  "rtl/l1d_sram_256x32.sv",
  "rtl/l1d_sram_256x64.sv",
  "rtl/l1d_top_address.sv",
  "rtl/l1d_top_command.sv",
  "rtl/l1d_top_config.sv",
  "rtl/l1d_top_error_log.sv",
  "rtl/l1d_top_error_stage.sv",
  "rtl/l1d_top_flow.sv",
  "rtl/l1d_top_line.sv",
  "rtl/l1d_top_request.sv",
  "rtl/l1d_top_response.sv",
  "rtl/l1d_top_return.sv",
  "rtl/l1d_top_valid.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "axi_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "careen_l1d_tb",
  "files": [
   "tb/l1d_model_pkg.sv",
   "tb/careen_l1d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=reset_clk +seed=3",
   "+test=reset_axi +seed=4",
   "+test=ecc +seed=5",
   "+test=ecc_sweep +seed=9",
   "+test=way_disable +seed=6",
   "+test=directed_order +seed=7",
   "+test=directed_ecc +seed=8",
   "+test=merge_buffer +seed=10",
   "+test=buffer_entries +seed=11"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/l1d_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "l1d_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/careen_l1d.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
