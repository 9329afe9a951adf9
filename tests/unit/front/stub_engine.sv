// ============================================================================
// stub_engine.sv  Engine stand-in that packs lane checksums into packets
// ============================================================================

module pde_engine #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   engine_start,
    input  logic [3:0][23:0]       engine_params,

    input  logic [LANES-1:0]       stream_valid,
    input  logic [LANES-1:0][31:0] stream_word,
    output logic [LANES-1:0]       stream_ready,

    output logic                   emit_valid,
    output logic [1:0]             emit_slot,
    output logic [15:0]            emit_word,
    output logic                   busy
);

    // Every checksum that arrives is folded into one word
    logic [31:0] folded;
    logic [2:0]  received;
    logic [23:0] sequence_number;
    logic [3:0]  present;
    logic [2:0]  emit_count;

    logic [31:0] folded_next;
    logic [2:0]  received_next;

    assign stream_ready = '1;

    always_comb begin
        folded_next   = folded;
        received_next = received;
        for (int l = 0; l < LANES; l++) begin
            if (stream_valid[l]) begin
                folded_next   = folded_next ^ stream_word[l];
                received_next = received_next + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            folded     <= '0;
            received   <= '0;
            busy       <= 1'b0;
            emit_count <= '0;
            emit_valid <= 1'b0;
        end else begin
            emit_valid <= 1'b0;
            folded     <= folded_next;
            received   <= received_next;
            if (engine_start) begin
                busy            <= 1'b1;
                sequence_number <= engine_params[0];
                present         <= engine_params[1][3:0];
            end
            if (busy && received == 3'd4) begin
                emit_valid <= 1'b1;
                emit_slot  <= emit_count[1:0];
                case (emit_count[1:0])
                    2'd0: emit_word <= folded[31:16];
                    2'd1: emit_word <= folded[15:0];
                    2'd2: emit_word <= {8'd0, sequence_number[7:0]};
                    default: emit_word <= {4'd0, present, 8'd0};
                endcase
                emit_count <= emit_count + 1'b1;
                if (emit_count == 3'd3) begin
                    busy       <= 1'b0;
                    received   <= '0;
                    folded     <= '0;
                    emit_count <= '0;
                end
            end
        end
    end

endmodule
