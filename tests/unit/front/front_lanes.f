-DFUNCTIONAL
rtl/pde_pkg.sv
rtl/pde_reset.sv
rtl/pde_ingress.sv
rtl/pde_phasor.sv
rtl/pde_forward.sv
rtl/pde_tone_bank.sv
rtl/pde_egress.sv
rtl/pde_sram.sv
rtl/pde_clock_gate.sv
rtl/pde_twiddle_rom.sv
rtl/pde_recip_rom.sv
rtl/pde_cordic.sv
rtl/pde_fft.sv
rtl/pde_search.sv
rtl/pde_lane_fill.sv
rtl/pde_lane_phase.sv
rtl/pde_lane_stream.sv
rtl/pde_lane.sv
rtl/pde.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/front/sink_engine.sv
tests/unit/front/tb_front.sv
