// ============================================================================
// sink_engine.sv  Engine stand-in that checks the lane weight words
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

    localparam int PATH_WORDS = 221;

    // Each path's weights are folded into one sum, the sums of all paths by
    // exclusive or. The second copy of each weight, in the phase part, must
    // equal the first.
    logic [LANES-1:0][31:0] path_sum;
    logic [LANES-1:0][7:0]  word_index;
    logic [LANES-1:0][71:0][31:0] first_weights;
    logic [31:0]            folded;
    logic [2:0]             paths_done;
    logic                   copy_error;
    logic [7:0]             sequence_number;
    logic [3:0]             present;
    logic [2:0]             emit_count;

    assign stream_ready = '1;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_index <= '0;
            path_sum   <= '0;
            folded     <= '0;
            paths_done <= '0;
            copy_error <= 1'b0;
            busy       <= 1'b0;
            emit_valid <= 1'b0;
            emit_count <= '0;
        end else begin
            emit_valid <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
                if (stream_valid[l]) begin
                    if (word_index[l] < 72) begin
                        path_sum[l] <= path_sum[l] * 31 + stream_word[l];
                        first_weights[l][word_index[l]] <= stream_word[l];
                    end
                    if (word_index[l] >= 77 && word_index[l][0] == 1'b0
                        && stream_word[l] != first_weights[l][(word_index[l] - 78) / 2]) begin
                        copy_error <= 1'b1;
                    end
                    if (word_index[l] == PATH_WORDS - 1) begin
                        word_index[l] <= '0;
                        path_sum[l]   <= '0;
                    end else begin
                        word_index[l] <= word_index[l] + 1'b1;
                    end
                end
            end
            // Paths that end in the same cycle on several lanes
            begin
                logic [31:0] fold_next;
                logic [2:0]  done_next;
                fold_next = folded;
                done_next = paths_done;
                for (int l = 0; l < LANES; l++) begin
                    if (stream_valid[l] && word_index[l] == 72) begin
                        fold_next = fold_next ^ path_sum[l];
                        done_next = done_next + 1'b1;
                    end
                end
                folded     <= fold_next;
                paths_done <= done_next;
            end

            if (engine_start) begin
                busy            <= 1'b1;
                sequence_number <= engine_params[0][7:0];
                present         <= engine_params[1][3:0];
            end

            // The egress fills bits 7:0 of the packet with its own count, so a
            // copy error is reported in bit 31 instead.
            if (busy && paths_done == 3'd4 && word_index == '0) begin
                emit_valid <= 1'b1;
                emit_slot  <= emit_count[1:0];
                case (emit_count[1:0])
                    2'd0: emit_word <= folded[31:16];
                    2'd1: emit_word <= folded[15:0];
                    2'd2: emit_word <= {copy_error, 7'd0, sequence_number};
                    default: emit_word <= {4'd0, present, 8'd0};
                endcase
                emit_count <= emit_count + 1'b1;
                if (emit_count == 3'd3) begin
                    busy       <= 1'b0;
                    paths_done <= '0;
                    folded     <= '0;
                    copy_error <= 1'b0;
                    emit_count <= '0;
                end
            end
        end
    end

endmodule
