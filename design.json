{
 "top": "pde",
 "files": [
  "rtl/pde_pkg.sv",
  "rtl/pde_microword_pkg.sv",
  "rtl/pde.sv",
  "rtl/pde_arith_unit.sv",
  "rtl/pde_clock_gate.sv",
  "rtl/pde_cordic.sv",
  "rtl/pde_egress.sv",
  "rtl/pde_engine.sv",
  "rtl/pde_fft.sv",
  "rtl/pde_forward.sv",
  "rtl/pde_ingress.sv",
  "rtl/pde_issue_decode.sv",
  "rtl/pde_lane.sv",
  "rtl/pde_lane_fill.sv",
  "rtl/pde_lane_phase.sv",
  "rtl/pde_lane_stream.sv",
  "rtl/pde_microcode_rom.sv",
  "rtl/pde_phasor.sv",
  "rtl/pde_recip_rom.sv",
  "rtl/pde_regfile.sv",
  "rtl/pde_reset.sv",
  "rtl/pde_search.sv",
  "rtl/pde_sequencer.sv",
  "rtl/pde_sram.sv",
  "rtl/pde_stream_buffer.sv",
  "rtl/pde_tone_bank.sv",
  "rtl/pde_twiddle_rom.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.451,
   "target_ns": 6.451
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pde_tb",
  "files": [
   "tb/pde_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=smoke",
   "+test=workload",
   "+test=config",
   "+test=gaps",
   "+test=fewpaths",
   "+test=saturation",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=reset",
   "+test=reset +seed=5 +verilator+rand+reset+2",
   "+test=reset_traffic",
   "+test=reset_start +verilator+rand+reset+2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pde_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/pde_func.sdc"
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
