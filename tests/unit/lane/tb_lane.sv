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
    // the reset cycle (0 for none), the number of procedures and a window in
    // which stream_ready is held low (first and last cycle after proc_start,
    // 0 and 0 for none) follow from word 512.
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
    // Bank: one slot every second cycle, or every cycle with one lane, data
    // three cycles after the request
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
        read_slot <= (LANES == 1) || (cycle[0] == slot_phase);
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
    int unsigned hold_from;
    int unsigned hold_until;
    logic        holding;
    int          taken_base;
    logic [31:0] seed;
    logic [31:0] random_q;
    int          taken;
    int          start_cycle;
    int          first_path;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    always_ff @(posedge clk) begin
        if (proc_start) begin
            start_cycle <= cycle;
        end
    end

    assign holding = (hold_until != 0) && (cycle - start_cycle >= int'(hold_from))
                     && (cycle - start_cycle <= int'(hold_until));

    always_ff @(posedge clk) begin
        random_q     <= rst ? seed | 32'd1 : xorshift(random_q);
        stream_ready <= !rst && !holding && ((random_q % 100) < ready_percent);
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

    // Every record names its path by the order in which the paths started,
    // because with overlapped paths the search of one path runs after the
    // next has started. The role bit of a path picks the SRAMs of its dumps.
    logic search_ready_q;
    logic search_active_q;
    int   fill_path;
    int   search_path;
    bit   swapped [int];

    always_ff @(posedge clk) begin
        search_ready_q  <= dut.search_ready;
        search_active_q <= dut.u_search.active_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_path   <= -1;
            search_path <= -1;
        end else begin
            if (dut.path_start) begin
                fill_path <= fill_path + 1;
            end
            if (dut.u_search.active_q && !search_active_q) begin
                search_path <= search_path + 1;
            end
        end
    end

    function automatic logic [31:0] sram_word(input bit from_a, input int address);
        return from_a ? dut.u_sram_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]
                      : dut.u_sram_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst && dut.path_start) begin
            $fdisplay(result_file, "path %0d", fill_path + 1);
            swapped[fill_path + 1] = (LANES < 4) && ((fill_path + 1 - first_path) % 2 == 1);
        end
        if (!rst && dut.u_fft.stage0 && (dut.u_fft.pass_q == 3'd0)) begin
            $fdisplay(result_file, "grid %0d %0d %04x %04x", fill_path, (dut.u_fft.count_q - 4) / 2, dut.grid_i, dut.grid_q);
        end
        if (!rst && dut.u_fft.done) begin
            $fdisplay(result_file, "event %0d transform %0d", fill_path, cycle - start_cycle);
        end
        if (!rst && dut.search_ready && !search_ready_q) begin
            $fdisplay(result_file, "event %0d search %0d", search_path, cycle - start_cycle);
        end
        // Pass 0 leaves bins 72 to 127 and 200 to 255 unwritten with
        // overlapped paths, and pass 1 reads them as zero.
        if (!rst && (dut.u_fft.pass_q == 3'd1) && (dut.u_fft.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                if (LANES == 4 || a % 128 < 72) begin
                    $fdisplay(result_file, "first %0d %0d %08x", fill_path, a, sram_word(!swapped[fill_path], a));
                end
            end
        end
        if (!rst && (dut.u_fft.pass_q == 3'd7) && (dut.u_fft.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                $fdisplay(result_file, "seventh %0d %0d %08x", fill_path, a, sram_word(!swapped[fill_path], a));
            end
        end
        if (!rst && dut.u_search.active_q && (dut.u_search.count_q == 9'd8)) begin
            for (int a = 0; a < 256; a++) begin
                $fdisplay(result_file, "final %0d %0d %08x", search_path, a, sram_word(swapped[search_path], a));
            end
        end
    end

    // Covers of the overlapped sequencing: a search start that waited for
    // the words of the path before, a reset during that wait, and a fill
    // decision taken while a phase or weight read was waiting for the port
    int   pending_starts;
    int   pending_resets;
    int   fill_over_waiting;
    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst;
    end

    if (LANES < 4) begin : g_covers
        always_ff @(posedge clk) begin
            if (rst && !rst_q && dut.u_search.g_overlap.start_pending_q) begin
                pending_resets <= pending_resets + 1;
            end
            if (!rst && dut.u_search.g_overlap.start_pending_q && dut.u_search.launch) begin
                pending_starts <= pending_starts + 1;
            end
            if (!rst && dut.decide && dut.fill_request && (dut.phase_waiting || dut.stream_waiting)) begin
                fill_over_waiting <= fill_over_waiting + 1;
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
        hold_from         = case_words[512 + 11];
        hold_until        = case_words[512 + 12];
        proc_start        = 1'b0;
        taken             = 0;
        bank_errors       = 0;
        first_path        = 0;
        pending_starts    = 0;
        pending_resets    = 0;
        fill_over_waiting = 0;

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
            first_path = 0;
            $fdisplay(result_file, "restart");
            taken_base = taken;
            @(negedge clk);
            proc_start = 1'b0;
        end else begin
            taken_base = 0;
        end

        for (int run = 0; run < runs; run++) begin
            if (run > 0) begin
                fork
                    wait (!dut.busy_q);
                    repeat (20000 * PATHS) @(posedge clk);
                join_any
                disable fork;
                repeat (3) @(negedge clk);
                $fdisplay(result_file, "run %0d", run);
                first_path = fill_path + 1;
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
        $fdisplay(result_file, "event pending_starts %0d", pending_starts);
        $fdisplay(result_file, "event pending_resets %0d", pending_resets);
        $fdisplay(result_file, "event fill_over_waiting %0d", fill_over_waiting);
        $fdisplay(result_file, "event depth %0d", dut.u_stream.DEPTH);
        $fclose(result_file);
        $finish;
    end

endmodule
