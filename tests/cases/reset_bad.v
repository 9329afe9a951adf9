// ============================================================================
// reset_bad.v  Flops with asynchronous pins tied well and badly
// ============================================================================

// Expected: 9 flops checked, 5 faults (u_port, u_logic, u_set, u_open and
// u_pair_bad.u_flop). The other flops are tied inactive.
module reset_pair (clk, d, hold_b, q);
  input clk;
  input d;
  input hold_b;
  output q;

  sg13g2_dfrbpq_1 u_flop (
    .CLK(clk),
    .D(d),
    .RESET_B(hold_b),
    .Q(q)
  );
endmodule

module reset_bad (clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] d;
  output [7:0] q;
  wire high;
  wire low;
  wire high_buffered;
  wire high_inverted;
  wire clear_b;
  wire \tie.alias ;

  sg13g2_tiehi u_tiehi (
    .L_HI(high)
  );
  sg13g2_tielo u_tielo (
    .L_LO(low)
  );
  sg13g2_buf_4 u_buffer (
    .A(high),
    .X(high_buffered)
  );
  sg13g2_inv_1 u_inverter (
    .A(low),
    .Y(high_inverted)
  );
  sg13g2_nand2_1 u_clear (
    .A(rst_n),
    .B(scan_en),
    .Y(clear_b)
  );
  assign \tie.alias  = high;

  // Tied inactive
  sg13g2_dfrbpq_1 u_tie (
    .CLK(clk),
    .D(d[0]),
    .RESET_B(\tie.alias ),
    .Q(q[0])
  );
  sg13g2_dfrbp_1 u_constant (
    .CLK(clk),
    .D(d[1]),
    .RESET_B(1'b1),
    .Q(q[1]),
    .Q_N()
  );
  sg13g2_sdfrbpq_1 u_buffered (
    .CLK(clk),
    .D(d[2]),
    .SCD(d[3]),
    .SCE(scan_en),
    .RESET_B(high_buffered),
    .Q(q[2])
  );
  reset_pair u_pair_good (
    .clk(clk),
    .d(d[4]),
    .hold_b(high_inverted),
    .q(q[3])
  );

  // Not tied inactive
  sg13g2_dfrbpq_1 u_port (
    .CLK(clk),
    .D(d[5]),
    .RESET_B(rst_n),
    .Q(q[4])
  );
  sg13g2_dfrbpq_1 u_logic (
    .CLK(clk),
    .D(d[6]),
    .RESET_B(clear_b),
    .Q(q[5])
  );
  sg13g2_sdfbbp_1 u_set (
    .CLK(clk),
    .D(d[7]),
    .SCD(d[0]),
    .SCE(scan_en),
    .RESET_B(high),
    .SET_B(low),
    .Q(q[6]),
    .Q_N()
  );
  sg13g2_dfrbpq_1 u_open (
    .CLK(clk),
    .D(d[1]),
    .Q(q[7])
  );
  reset_pair u_pair_bad (
    .clk(clk),
    .d(d[2]),
    .hold_b(rst_n),
    .q()
  );
endmodule
