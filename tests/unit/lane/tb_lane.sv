// ============================================================================
// tb_lane.sv  Lane testbench with bank and engine models
// ============================================================================

module tb_lane;

    parameter int INDEX = 0;
    parameter int LANES = 4;

    localparam int PATHS = 4 / LANES;
    localparam int WORDS = 221;

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    // Path p takes 128 words from 128 * p: bank words, then presence at 72.
    // The gate, both factors, min_weight, slot phase, ready percentage, seed,
    // the reset cycle (0 for none) and the number of procedures follow from
    // word 512.
    logic [31:0] case_words [0:1023];
    string       case_path;
    string       result_path;
    int          result_file;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic        proc_start;
    logic [71:0] proc_gate;
    logic [7:0]  proc_peak_factor;
    logic [7:0]  proc_noise_factor;
    logic [9:0]  proc_min_weight;
    logic        read_enable;
    logic [1:0]  read_path;
    logic [6:0]  read_channel;
    logic        read_slot;
    logic [31:0] read_word;
    logic        read_present;
    logic        stream_valid;
    logic [31:0] stream_word;
    logic        stream_ready;

    pde_lane #(
        .INDEX (INDEX),
        .LANES (LANES)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .proc_start        (proc_start),
        .proc_gate         (proc_gate),
        .proc_peak_factor  (proc_peak_factor),
        .proc_noise_factor (proc_noise_factor),
        .proc_min_weight   (proc_min_weight),
        .read_enable       (read_enable),
        .read_path         (read_path),
        .read_channel      (read_channel),
        .read_slot         (read_slot),
        .read_word         (read_word),
        .read_present      (read_present),
        .stream_valid      (stream_valid),
        .stream_word       (stream_word),
        .stream_ready      (stream_ready)
    );

    // ------------------------------------------------------------------------
    // Bank: one slot every second cycle, data three cycles after the request
    // ------------------------------------------------------------------------

    logic [32:0] bank_pipe [3];
    logic        slot_phase;
    int          cycle;
    int          bank_errors;

    function automatic logic [32:0] bank_lookup(input int path, input int channel);
        logic [95:0] present;
        present = {case_words[128 * path + 74], case_words[128 * path + 73], case_words[128 * path + 72]};
        return {present[channel], case_words[128 * path + channel]};
    endfunction

    always_ff @(posedge clk) begin
        cycle <= rst ? 0 : cycle + 1;
        read_slot <= (cycle[0] == slot_phase);
        bank_pipe[0] <= read_enable ? bank_lookup(int'(read_path), int'(read_channel)) : 33'hx;
        bank_pipe[1] <= bank_pipe[0];
        bank_pipe[2] <= bank_pipe[1];
        if (read_enable && !read_slot) begin
            bank_errors <= bank_errors + 1;
        end
    end

    assign {read_present, read_word} = bank_pipe[2];

    // ------------------------------------------------------------------------
    // Engine: takes words at a random rate
    // ------------------------------------------------------------------------

    int unsigned ready_percent;
    int unsigned reset_at;
    int unsigned runs;
    int          taken_base;
    logic [31:0] seed;
    logic [31:0] random_q;
    int          taken;
    int          start_cycle;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    always_ff @(posedge clk) begin
        random_q     <= rst ? seed | 32'd1 : xorshift(random_q);
        stream_ready <= !rst && ((random_q % 100) < ready_percent);
    end

    always_ff @(posedge clk) begin
        if (proc_start) begin
            start_cycle <= cycle;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && stream_valid && stream_ready) begin
            $fdisplay(result_file, "stream %0d %08x %0d", taken, stream_word, cycle - start_cycle);
            taken <= taken + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    logic search_ready_q;

    always_ff @(posedge clk) begin
        search_ready_q <= dut.search_ready;
    end

    always_ff @(posedge clk) begin
        if (!rst && dut.path_start) begin
            $fdisplay(result_file, "path %0d", dut.proc_start ? 0 : int'(dut.path_q) + 1);
        end
        if (!rst && dut.u_fft.stage0 && (dut.u_fft.pass_q == 3'd0)) begin
            $fdisplay(result_file, "grid %0d %04x %04x", (dut.u_fft.count_q - 4) / 2, dut.grid_i, dut.grid_q);
        end
        if (!rst && dut.u_fft.done) begin
            $fdisplay(result_file, "event transform %0d", cycle - start_cycle);
        end
        if (!rst && dut.search_ready && !search_ready_q) begin
            $fdisplay(result_file, "event search %0d", cycle - start_cycle);
        end
        if (!rst && (dut.u_fft.pass_q == 3'd1) && (dut.u_fft.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                $fdisplay(result_file, "first %0d %08x", a, dut.u_sram_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
            end
        end
        if (!rst && (dut.u_fft.pass_q == 3'd7) && (dut.u_fft.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                $fdisplay(result_file, "seventh %0d %08x", a, dut.u_sram_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
            end
        end
        if (!rst && dut.u_search.active_q && (dut.u_search.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                $fdisplay(result_file, "final %0d %08x", a, dut.u_sram_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("result=%s", result_path)) begin
            $fatal(1, "usage: +case=FILE +result=FILE");
        end
        $readmemh(case_path, case_words);
        result_file = $fopen(result_path, "w");

        proc_gate         = {case_words[512 + 2][7:0], case_words[512 + 1], case_words[512 + 0]};
        proc_peak_factor  = case_words[512 + 3][7:0];
        proc_noise_factor = case_words[512 + 4][7:0];
        proc_min_weight   = case_words[512 + 5][9:0];
        slot_phase        = case_words[512 + 6][0];
        ready_percent     = case_words[512 + 7];
        seed              = case_words[512 + 8];
        reset_at          = case_words[512 + 9];
        runs              = case_words[512 + 10];
        proc_start        = 1'b0;
        taken             = 0;
        bank_errors       = 0;

        // Stimulus changes on the falling edge to stay clear of the sampling edge
        repeat (20) @(negedge clk);
        rst = 1'b0;
        repeat (5 + seed % 7) @(negedge clk);
        proc_start = 1'b1;
        @(negedge clk);
        proc_start = 1'b0;

        // Reset of the minimum length, then a start in the first cycle after it
        if (reset_at != 0) begin
            repeat (reset_at) @(negedge clk);
            rst = 1'b1;
            repeat (16) @(negedge clk);
            rst        = 1'b0;
            proc_start = 1'b1;
            $fdisplay(result_file, "restart");
            taken_base = taken;
            @(negedge clk);
            proc_start = 1'b0;
        end else begin
            taken_base = 0;
        end

        for (int run = 0; run < runs; run++) begin
            if (run > 0) begin
                wait (!dut.busy_q);
                repeat (3) @(negedge clk);
                $fdisplay(result_file, "run %0d", run);
                proc_start = 1'b1;
                @(negedge clk);
                proc_start = 1'b0;
            end
            fork
                wait (taken - taken_base == WORDS * PATHS * (run + 1));
                repeat (20000 * PATHS) @(posedge clk);
            join_any
            disable fork;
        end
        repeat (20) @(posedge clk);

        $fdisplay(result_file, "event idle %0d", dut.busy_q ? 0 : 1);
        $fdisplay(result_file, "event bank_errors %0d", bank_errors);
        $fclose(result_file);
        $finish;
    end

endmodule
