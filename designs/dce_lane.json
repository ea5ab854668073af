{
 "top": "dce_lane",
 "files": [
  "rtl/lane/dce_lane_pkg.sv",
  "rtl/lane/dce_address_sequencer.sv",
  "rtl/lane/dce_band_products.sv",
  "rtl/lane/dce_bank_transfer.sv",
  "rtl/lane/dce_butterfly.sv",
  "rtl/lane/dce_complex_multiplier.sv",
  "rtl/lane/dce_cordic.sv",
  "rtl/lane/dce_crossbar_port.sv",
  "rtl/lane/dce_lane.sv",
  "rtl/lane/dce_lane_control.sv",
  "rtl/lane/dce_phase_fit.sv",
  "rtl/lane/dce_pixel_input.sv",
  "rtl/lane/dce_pixel_sram.sv",
  "rtl/lane/dce_ramp.sv",
  "rtl/lane/dce_readout.sv",
  "rtl/lane/dce_spectrum_buffer.sv",
  "rtl/lane/dce_spectrum_sram.sv",
  "rtl/lane/dce_subtractor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "handsaw_dce_tb",
  "files": [
   "rtl/top/dce_axil_slave.sv",
   "rtl/top/dce_bank.sv",
   "rtl/top/dce_bank_manager.sv",
   "rtl/top/dce_clock_gate.sv",
   "rtl/top/dce_clock_reset.sv",
   "rtl/top/dce_crossbar.sv",
   "rtl/top/dce_difference_collect.sv",
   "rtl/top/dce_drain.sv",
   "rtl/top/dce_fill.sv",
   "rtl/top/dce_frontend_pipe.sv",
   "rtl/top/dce_pixel_dispatch.sv",
   "rtl/top/dce_register_file.sv",
   "rtl/top/dce_reset_sync.sv",
   "rtl/top/dce_revision_bit.sv",
   "rtl/top/dce_stream_fifo.sv",
   "rtl/top/handsaw_dce.sv",
   "tb/dce_axil_master.sv",
   "tb/handsaw_dce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=dr1 +seed=1",
   "+test=dr2 +seed=1",
   "+test=dr3 +seed=1",
   "+test=reset_core +seed=1",
   "+test=reset_reg +seed=1",
   "+test=reset_both +seed=1",
   "+test=dr5 +seed=1",
   "+test=dr6_dr7 +seed=1",
   "+test=malformed +seed=1",
   "+test=registers +seed=1",
   "+test=lanes +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dce_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/lane.mk",
  "sdc": [
   "constraints/dce_lane.func.sdc"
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