// ============================================================================
// pde_xcheck_tb.sv  Unknown control outputs after reset
// ============================================================================

module pde_xcheck_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real PERIOD_NS     = 6.451;
    localparam int  RESET_CYCLES  = 16;

    // rst_n is low from the start and first sampled at edge 1. Two register
    // levels of the reset tree lie between rst_n and the unit control
    // registers, so the outputs are checked from edge 3 on.
    localparam int  CHECK_FROM    = 3;

    // tone_ready rises within this many edges after rst_n is sampled high
    localparam int  READY_LIMIT   = 4;

    int          cycles;
    int          seed;
    int          reset_cycles;
    string       fault;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        tone_valid;
    logic        tone_ready;
    logic [63:0] tone_data;
    logic        fwd_valid;
    logic [40:0] fwd_data;
    logic        result_valid;
    logic        result_ready;
    logic [63:0] result_data;

    pde dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .tone_valid   (tone_valid),
        .tone_ready   (tone_ready),
        .tone_data    (tone_data),
        .fwd_valid    (fwd_valid),
        .fwd_data     (fwd_data),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic [63:0] records[$];
    int          edge_count;
    int          release_edge;
    int          ready_edge;
    int          accepted;
    int          forwarded;
    int          packets;
    int          end_edge;
    int          packet_edge;
    bit          accepted_at_last_edge;
    bit          failed;
    string       first_unknown;

    function automatic logic [63:0] config_record(input logic [3:0] index, input logic [47:0] value);
        return {2'd2, index, 10'd0, value};
    endfunction

    function automatic logic [63:0] tone_record(input int channel, input int path);
        logic [63:0] record;
        record          = {$urandom, $urandom};
        record[63:62]   = 2'd0;
        record[61:55]   = 7'(channel);
        record[54:53]   = 2'(path);
        return record;
    endfunction

    // Two configuration records, tones on two paths and an end record
    task automatic build_traffic();
        records.push_back(config_record(4'd2, 48'h0000_0000_4030));
        records.push_back(config_record(4'd3, 48'd12));
        for (int channel = 0; channel < 6; channel++) begin
            records.push_back(tone_record(channel * 11, channel % 2));
        end
        records.push_back(64'h4000_0000_0000_0000);
    endtask

    // Inputs change at the falling edge, so every rising edge sees settled values
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 24000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = RESET_CYCLES;
        if (!$value$plusargs("fault=%s", fault)) fault = "";
        void'($urandom(seed));
        build_traffic();

        rst_n        = 1'b0;
        scan_en      = 1'b0;
        scan_in      = 8'd0;
        tone_valid   = 1'b0;
        tone_data    = 64'd0;
        result_ready = 1'b1;

        // A unit whose reset never arrives, for the check's own failing case
        if (fault == "phasor_reset") begin
            force dut.rst_phasor = 1'b0;
        end else if (fault != "") begin
            $fatal(1, "XCHECK FAIL unknown fault %s", fault);
        end

        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;

        forever begin
            @(negedge clk);
            if (tone_valid === 1'b1 && accepted_at_last_edge) begin
                void'(records.pop_front());
            end
            tone_valid = records.size() > 0;
            tone_data  = records.size() > 0 ? records[0] : 64'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    initial begin
        edge_count     = 0;
        release_edge   = 0;
        ready_edge     = 0;
        accepted       = 0;
        forwarded      = 0;
        packets        = 0;
        end_edge       = 0;
        packet_edge    = 0;
        failed         = 1'b0;
        first_unknown  = "";
    end

    always @(posedge clk) begin
        edge_count++;
        accepted_at_last_edge = tone_valid === 1'b1 && tone_ready === 1'b1;
        if (accepted_at_last_edge) accepted++;
        if (accepted_at_last_edge && tone_data[63:62] == 2'd1) end_edge = edge_count;
        if (fwd_valid === 1'b1) forwarded++;
        if (result_valid === 1'b1 && result_ready === 1'b1) packets++;
        if (result_valid === 1'b1 && packet_edge == 0) packet_edge = edge_count;
        if (rst_n === 1'b1 && release_edge == 0) release_edge = edge_count;
    end

    function automatic void unknown(input string name, input logic [63:0] value, input int width);
        if (first_unknown == "") begin
            first_unknown = $sformatf("%s = %0d'b%0b in the cycle after edge %0d", name, width, value, edge_count);
        end
        failed = 1'b1;
    endfunction

    // Outputs are sampled at the falling edge, as the next rising edge sees them
    always @(negedge clk) begin
        if (edge_count >= CHECK_FROM) begin
            if ($isunknown(tone_ready))   unknown("tone_ready", 64'(tone_ready), 1);
            if ($isunknown(fwd_valid))    unknown("fwd_valid", 64'(fwd_valid), 1);
            if ($isunknown(result_valid)) unknown("result_valid", 64'(result_valid), 1);
            if ($isunknown(scan_out))     unknown("scan_out", 64'(scan_out), 8);
            if (fwd_valid === 1'b1 && $isunknown(fwd_data)) unknown("fwd_data", 64'(fwd_data), 41);
            if (result_valid === 1'b1 && $isunknown(result_data)) unknown("result_data", result_data, 64);
        end
        if (release_edge > 0 && ready_edge == 0 && tone_ready === 1'b1) begin
            ready_edge = edge_count;
        end
        if (release_edge > 0 && ready_edge == 0 && edge_count >= release_edge + READY_LIMIT) begin
            if (first_unknown == "") begin
                first_unknown = $sformatf("tone_ready is %b in the cycle after edge %0d, %0d edges after rst_n was sampled high",
                                          tone_ready, edge_count, edge_count - release_edge);
            end
            failed = 1'b1;
        end
        if (edge_count >= cycles || (failed && edge_count >= CHECK_FROM + 4)) begin
            finish_run();
        end
    end

    function automatic void finish_run();
        $display("edges %0d, rst_n low for %0d cycles", edge_count, reset_cycles);
        if (release_edge > 0) begin
            $display("rst_n high from edge %0d", release_edge);
        end
        if (ready_edge > 0) begin
            $display("tone_ready high from edge %0d", ready_edge);
        end
        $display("records accepted %0d, products forwarded %0d, packets %0d", accepted, forwarded, packets);
        if (packet_edge > 0) begin
            $display("result_valid first high at edge %0d, %0d after the end record", packet_edge, packet_edge - end_edge);
        end
        if (!failed && records.size() > 0) begin
            first_unknown = $sformatf("%0d records not accepted", records.size());
            failed = 1'b1;
        end
        if (failed) begin
            $display("XCHECK FAIL %s", first_unknown);
            $error("unknown control output");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    endfunction

endmodule
