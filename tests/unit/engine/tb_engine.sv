// ============================================================================
// tb_engine.sv  Engine with a test program and scripted lane streams
// ============================================================================

module tb_engine #(
    parameter int LANES = 4
);

    logic                   clk = 1'b0;
    logic                   rst = 1'b1;
    logic                   engine_start;
    logic [3:0][23:0]       engine_params;
    logic [LANES-1:0]       stream_valid;
    logic [LANES-1:0][31:0] stream_word;
    logic [LANES-1:0]       stream_ready;
    logic                   emit_valid;
    logic [1:0]             emit_slot;
    logic [15:0]            emit_word;
    logic                   busy;

    pde_engine #(
        .LANES (LANES)
    ) u_dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .engine_start  (engine_start),
        .engine_params (engine_params),
        .stream_valid  (stream_valid),
        .stream_word   (stream_word),
        .stream_ready  (stream_ready),
        .emit_valid    (emit_valid),
        .emit_slot     (emit_slot),
        .emit_word     (emit_word),
        .busy          (busy)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Register file view
    // ------------------------------------------------------------------------

    logic [31:0] registers [32];

    assign registers[0] = '0;

    genvar r;
    generate
        for (r = 1; r < 32; r++) begin : gen_view
            assign registers[r] = u_dut.u_regfile.gen_group[r / 4].gen_register[r].value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane streams
    // ------------------------------------------------------------------------

    // Stream file lines: lane and word in hex
    logic [31:0] lane_words [LANES][16384];
    int          lane_count [LANES];
    int          lane_next [LANES];
    int          valid_percent;
    int          cycle;
    int          start_cycle;
    int          out_file;
    logic        trace = $test$plusargs("trace");

    initial begin
        string path;
        int    in_file;
        int    fields;
        int    lane;
        logic [31:0] value;
        if (!$value$plusargs("valid=%d", valid_percent)) begin
            valid_percent = 100;
        end
        for (int l = 0; l < LANES; l++) begin
            lane_count[l] = 0;
            lane_next[l]  = 0;
        end
        if ($value$plusargs("streams=%s", path)) begin
            in_file = $fopen(path, "r");
            while (!$feof(in_file)) begin
                fields = $fscanf(in_file, "%h %h\n", lane, value);
                if (fields == 2) begin
                    lane_words[lane][lane_count[lane]] = value;
                    lane_count[lane]++;
                end
            end
            $fclose(in_file);
        end
    end

    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (stream_valid[l] && stream_ready[l]) begin
                lane_next[l]++;
            end
        end
    end

    always @(negedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (stream_valid[l] && !stream_ready[l]) begin
                stream_valid[l] = 1'b1;
            end else begin
                stream_valid[l] = (lane_next[l] < lane_count[l]) && ($urandom_range(99) < valid_percent);
            end
            stream_word[l] = (lane_next[l] < lane_count[l]) ? lane_words[l][lane_next[l]] : 32'hdead_beef;
        end
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (trace && u_dut.u_sequencer.issue) begin
            $fdisplay(out_file, "issue %0d %040h", cycle - start_cycle, u_dut.u_sequencer.word);
        end
        if (emit_valid) begin
            $fdisplay(out_file, "emit %0d %0d %04h", cycle - start_cycle, emit_slot, emit_word);
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    initial begin
        string path;
        int    runs;
        int    limit;
        int    parameter_value [4];
        int    reset_at;
        if (!$value$plusargs("out=%s", path)) begin
            $fatal(1, "out path is required");
        end
        out_file = $fopen(path, "w");
        if (!$value$plusargs("runs=%d", runs)) begin
            runs = 1;
        end
        if (!$value$plusargs("sequence=%h", parameter_value[0])) parameter_value[0] = 1;
        if (!$value$plusargs("present=%h", parameter_value[1])) parameter_value[1] = 'hf;
        if (!$value$plusargs("scale=%h", parameter_value[2])) parameter_value[2] = 15000;
        if (!$value$plusargs("offset=%h", parameter_value[3])) parameter_value[3] = 'hfff000;
        for (int i = 0; i < 4; i++) begin
            engine_params[i] = parameter_value[i][23:0];
        end
        cycle        = 0;
        start_cycle  = 0;
        engine_start = 1'b0;
        stream_valid = '0;
        stream_word  = '0;
        repeat (16) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        // Aborted run: reset of the minimum length in mid-program, lanes
        // restarted, and the next start in the first cycle out of reset
        if ($value$plusargs("reset_at=%d", reset_at)) begin
            engine_start = 1'b1;
            @(negedge clk);
            engine_start = 1'b0;
            repeat (reset_at) @(negedge clk);
            rst = 1'b1;
            repeat (16) @(negedge clk);
            for (int l = 0; l < LANES; l++) begin
                lane_next[l] = 0;
            end
            rst = 1'b0;
        end

        for (int run = 0; run < runs; run++) begin
            engine_params[0] = 24'(parameter_value[0] + run);
            engine_start     = 1'b1;
            start_cycle  = cycle;
            $fdisplay(out_file, "start %0d", run);
            @(negedge clk);
            engine_start = 1'b0;
            limit        = 0;
            while (busy || limit < 2) begin
                @(negedge clk);
                limit++;
                if (limit > 200000) begin
                    $fatal(1, "engine still busy after %0d cycles", limit);
                end
            end
            $fdisplay(out_file, "end %0d", cycle - start_cycle);
            repeat (8) @(negedge clk);
            for (int q = 1; q < 32; q++) begin
                $fdisplay(out_file, "reg %0d %08h", q, registers[q]);
            end
        end
        $fclose(out_file);
        $finish;
    end

endmodule
