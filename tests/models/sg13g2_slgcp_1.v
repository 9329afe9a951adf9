// ============================================================================
// sg13g2_slgcp_1.v  Simulation model of the kit's clock gate
// ============================================================================

// Used only by the project's own simulations; the sign-off bench brings its own.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_latch;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
