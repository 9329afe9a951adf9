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
rtl/pde.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/front/stub_lane.sv
tests/unit/front/stub_engine.sv
tests/unit/front/tb_front.sv
