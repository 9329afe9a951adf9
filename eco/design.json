{
 "top": "pde",
 "files": [
  "build/eco/src/rtl/pde_pkg.sv",
  "build/eco/src/rtl/pde_microword_pkg.sv",
  "build/eco/src/rtl/pde.sv",
  "build/eco/src/rtl/pde_arith_unit.sv",
  "build/eco/src/rtl/pde_clock_gate.sv",
  "build/eco/src/rtl/pde_cordic.sv",
  "build/eco/src/rtl/pde_egress.sv",
  "build/eco/src/rtl/pde_engine.sv",
  "build/eco/src/rtl/pde_fft.sv",
  "build/eco/src/rtl/pde_forward.sv",
  "build/eco/src/rtl/pde_ingress.sv",
  "build/eco/src/rtl/pde_issue_decode.sv",
  "build/eco/src/rtl/pde_lane.sv",
  "build/eco/src/rtl/pde_lane_fill.sv",
  "build/eco/src/rtl/pde_lane_phase.sv",
  "build/eco/src/rtl/pde_lane_stream.sv",
  "build/eco/src/rtl/pde_microcode_rom.sv",
  "build/eco/src/rtl/pde_phasor.sv",
  "build/eco/src/rtl/pde_recip_rom.sv",
  "build/eco/src/rtl/pde_regfile.sv",
  "build/eco/src/rtl/pde_reset.sv",
  "build/eco/src/rtl/pde_search.sv",
  "build/eco/src/rtl/pde_sequencer.sv",
  "build/eco/src/rtl/pde_sram.sv",
  "build/eco/src/rtl/pde_stream_buffer.sv",
  "build/eco/src/rtl/pde_tone_bank.sv",
  "build/eco/src/rtl/pde_twiddle_rom.sv"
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
   "build/eco/src/tb/pde_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=smoke +cases=build/eco/src/tests/cases/",
   "+test=workload +cases=build/eco/src/tests/cases/",
   "+test=config +cases=build/eco/src/tests/cases/",
   "+test=gaps +cases=build/eco/src/tests/cases/",
   "+test=fewpaths +cases=build/eco/src/tests/cases/",
   "+test=saturation +cases=build/eco/src/tests/cases/",
   "+test=stalls +seed=1 +cases=build/eco/src/tests/cases/",
   "+test=stalls +seed=2 +cases=build/eco/src/tests/cases/",
   "+test=reset +cases=build/eco/src/tests/cases/",
   "+test=reset +seed=5 +verilator+rand+reset+2 +cases=build/eco/src/tests/cases/",
   "+test=reset_traffic +cases=build/eco/src/tests/cases/",
   "+test=reset_start +verilator+rand+reset+2 +cases=build/eco/src/tests/cases/"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/pde_model.py",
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
