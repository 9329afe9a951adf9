// ============================================================================
// stub_lane.sv  Lane stand-in that reads its paths and sends checksums
// ============================================================================

module pde_lane #(
    parameter int LANES = 4,
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        proc_start,
    input  logic [71:0] proc_gate,
    input  logic [7:0]  proc_peak_factor,
    input  logic [7:0]  proc_noise_factor,
    input  logic [9:0]  proc_min_weight,

    output logic        read_enable,
    output logic [1:0]  read_path,
    output logic [6:0]  read_channel,
    input  logic        read_slot,
    input  logic [31:0] read_word,
    input  logic        read_present,

    output logic        stream_valid,
    output logic [31:0] stream_word,
    input  logic        stream_ready
);

    localparam int PATHS_PER_LANE = 4 / LANES;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    logic       active;
    logic       settle;
    logic [1:0] path_count;
    logic [6:0] next_channel;

    assign read_enable  = active & ~settle & read_slot;
    assign read_channel = next_channel;

    always_ff @(posedge clk) begin
        if (rst) begin
            active       <= 1'b0;
            settle       <= 1'b0;
            path_count   <= '0;
            next_channel <= '0;
            read_path    <= 2'(INDEX);
        end else if (proc_start) begin
            active       <= 1'b1;
            settle       <= 1'b1;
            path_count   <= '0;
            next_channel <= '0;
            read_path    <= 2'(INDEX);
        end else if (active) begin
            settle <= 1'b0;
            if (read_enable) begin
                if (next_channel == 7'd71) begin
                    next_channel <= '0;
                    if (path_count == 2'(PATHS_PER_LANE - 1)) begin
                        active <= 1'b0;
                    end else begin
                        path_count <= path_count + 1'b1;
                        read_path  <= read_path + 2'(LANES);
                        settle     <= 1'b1;
                    end
                end else begin
                    next_channel <= next_channel + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Returns, three cycles after each request
    // ------------------------------------------------------------------------
    logic [2:0] pending_valid;
    logic [2:0] pending_last;
    logic [31:0] checksum;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= '0;
            pending_last  <= '0;
        end else begin
            pending_valid <= {pending_valid[1:0], read_enable};
            pending_last  <= {pending_last[1:0], read_enable && next_channel == 7'd71};
        end
    end

    // The last entry of the stream queue is a checksum for each path
    logic [31:0] queue [0:3];
    logic [2:0]  queue_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            checksum    <= '0;
            queue_count <= '0;
        end else begin
            if (pending_valid[2]) begin
                if (pending_last[2]) begin
                    checksum <= '0;
                end else begin
                    checksum <= checksum * 31 + (read_present ? read_word : 32'hffff_ffff);
                end
            end
            if (stream_valid && stream_ready) begin
                queue[0] <= queue[1];
                queue[1] <= queue[2];
                queue[2] <= queue[3];
            end
            if (pending_valid[2] && pending_last[2]) begin
                queue[queue_count - 3'(stream_valid && stream_ready)] <=
                    checksum * 31 + (read_present ? read_word : 32'hffff_ffff);
            end
            queue_count <= queue_count + 3'(pending_valid[2] && pending_last[2])
                                       - 3'(stream_valid && stream_ready);
        end
    end

    assign stream_valid = (queue_count != 0);
    assign stream_word  = queue[0];

endmodule
