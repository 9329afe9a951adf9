// ============================================================================
// pde_lockstep_tb.sv  Current RTL against release 1.1, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module pde_lockstep_tb #(
    parameter int LANES = 4
);

    // ========================================================================
    // Settings
    // ========================================================================

    localparam real PERIOD_NS      = 6.451;
    localparam int  RESET_MINIMUM  = 16;
    localparam int  STALL_LIMIT    = 60000;

    // ========================================================================
    // Designs
    // ========================================================================

    logic        clk          = 1'b0;
    logic        rst_n        = 1'b0;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = 8'd0;
    logic        tone_valid   = 1'b0;
    logic [63:0] tone_data    = 64'd0;
    logic        result_ready = 1'b0;

    wire  [7:0]  scan_out;
    wire         tone_ready;
    wire         fwd_valid;
    wire  [40:0] fwd_data;
    wire         result_valid;
    wire  [63:0] result_data;

    wire  [7:0]  old_scan_out;
    wire         old_tone_ready;
    wire         old_fwd_valid;
    wire  [40:0] old_fwd_data;
    wire         old_result_valid;
    wire  [63:0] old_result_data;

    pde #(
        .LANES (LANES)
    ) dut (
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

    r11_pde #(
        .LANES (LANES)
    ) release_11 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (old_scan_out),
        .tone_valid   (tone_valid),
        .tone_ready   (old_tone_ready),
        .tone_data    (tone_data),
        .fwd_valid    (old_fwd_valid),
        .fwd_data     (old_fwd_data),
        .result_valid (old_result_valid),
        .result_ready (result_ready),
        .result_data  (old_result_data)
    );

    initial begin
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ========================================================================
    // Run options
    // ========================================================================

    string list_path    = "";
    int    seed         = 1;
    int    reset_gap    = 40000;
    int    drain        = 0;
    int    cycle_limit  = 2000000;
    bit    idle_random  = 1'b0;
    bit    random_start = 1'b0;

    // ========================================================================
    // Random source
    // ========================================================================

    logic [31:0] random_state = 32'h1;

    function automatic logic [31:0] random_next();
        logic [31:0] x;
        x = random_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state = x;
        return x;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    function automatic bit random_percent(input int percent);
        return int'(random_next() % 100) < percent;
    endfunction

    // ========================================================================
    // Record files
    // ========================================================================

    typedef struct {
        bit          is_reset;
        int          wait_cycles;
        logic [63:0] data;
    } entry_t;

    entry_t entries[$];
    int     file_count = 0;

    function automatic bit hex_word(input string text);
        if (text.len() != 16) begin
            return 1'b0;
        end
        for (int i = 0; i < text.len(); i++) begin
            byte c;
            c = text[i];
            if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // One record of 16 hex digits per line, '#' comments, and reset markers
    // written as "R WAIT_CYCLES"
    task automatic read_records(input string path);
        int          fd;
        int          line_number;
        int          wait_cycles;
        string       line;
        string       token;
        logic [63:0] value;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            stop_run($sformatf("cannot open %s", path));
        end
        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            token = "";
            if ($sscanf(line, "%s", token) != 1 || token.len() == 0 || token[0] == "#") begin
                continue;
            end
            if (token == "R") begin
                if ($sscanf(line, "%s %d", token, wait_cycles) != 2 || wait_cycles < 0) begin
                    stop_run($sformatf("%s line %0d: bad reset marker", path, line_number));
                end
                entries.push_back('{is_reset: 1'b1, wait_cycles: wait_cycles, data: 64'd0});
                continue;
            end
            if (!hex_word(token) || $sscanf(token, "%h", value) != 1) begin
                stop_run($sformatf("%s line %0d: expected 16 hex digits, read '%s'", path, line_number, token));
            end
            entries.push_back('{is_reset: 1'b0, wait_cycles: 0, data: value});
        end
        $fclose(fd);
    endtask

    // The list names one record file per line. The run starts at a random
    // file and wraps around, so that seeds differ in the order of the cases.
    task automatic read_list();
        int    fd;
        int    first;
        string line;
        string path;
        string paths[$];

        fd = $fopen(list_path, "r");
        if (fd == 0) begin
            stop_run($sformatf("cannot open the record list %s", list_path));
        end
        while ($fgets(line, fd) > 0) begin
            if ($sscanf(line, "%s", path) == 1) begin
                paths.push_back(path);
            end
        end
        $fclose(fd);
        if (paths.size() == 0) begin
            stop_run($sformatf("%s names no record file", list_path));
        end

        first = random_range(0, paths.size() - 1);
        for (int i = 0; i < paths.size(); i++) begin
            path = paths[(first + i) % paths.size()];
            read_records(path);
            $display("records from %s", path);
        end
        file_count = paths.size();
    endtask

    // ========================================================================
    // Comparison
    // ========================================================================

    int     cycle         = 0;
    bit     armed         = 1'b0;
    bit     packet_seen   = 1'b0;
    longint compared      = 0;
    int     procedures    = 0;
    int     tones         = 0;
    int     products      = 0;
    int     results       = 0;
    int     resets        = 0;
    int     mid_procedure = 0;
    int     with_pending  = 0;

    function automatic void stop_run(input string message);
        $display("LOCKSTEP FAIL %s", message);
        $display("LOCKSTEP FAIL cycles %0d, procedures %0d, results %0d", compared, procedures, results);
        $fatal(1, "lockstep check failed");
    endfunction

    function automatic void compare_port(input string name, input logic [63:0] current, input logic [63:0] previous,
                                         input int width);
        if (current !== previous) begin
            $display("LOCKSTEP MISMATCH cycle %0d port %s: pde %0d'h%0h, r11_pde %0d'h%0h",
                     cycle, name, width, current, width, previous);
            $display("inputs: rst_n %b, tone_valid %b, tone_data %016h, result_ready %b",
                     rst_n, tone_valid, tone_data, result_ready);
            stop_run($sformatf("first mismatch at cycle %0d on %s", cycle, name));
        end
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    int  reset_left         = 0;
    int  next_reset         = 0;
    int  marker_wait        = 0;
    int  segment_left       = 0;
    int  valid_drop         = 0;
    int  ready_low          = 0;
    int  drain_left         = 0;
    int  last_progress      = 0;
    int  procedures_pending = 0;
    bit  ready_at_edge      = 1'b0;
    bit  result_at_edge     = 1'b0;
    bit  fwd_at_edge        = 1'b0;
    bit  released           = 1'b0;
    bit  procedure_open     = 1'b0;
    bit  reset_waits        = 1'b0;

    // Traffic pattern for a stretch of cycles
    function automatic void new_segment();
        int choice;
        segment_left = random_range(50, 6000);
        choice       = random_range(0, 5);
        valid_drop   = (choice < 3) ? 0 : (choice == 3) ? 10 : (choice == 4) ? 50 : 90;
        choice       = random_range(0, 6);
        ready_low    = (choice < 3) ? 0 : (choice == 3) ? 20 : (choice == 4) ? 60 : (choice == 5) ? 95 : 100;
    endfunction

    // A quarter of the resets at the minimum length, a few long ones. Half
    // of the random resets wait for a procedure with records still to come,
    // because the block spends most cycles with tone_ready low and a reset at
    // a random cycle seldom falls between the records of one procedure.
    function automatic void start_reset();
        int choice;
        choice      = random_range(0, 19);
        reset_left  = (choice < 5) ? RESET_MINIMUM :
                      (choice < 17) ? random_range(RESET_MINIMUM, 40) : random_range(RESET_MINIMUM, 600);
        next_reset  = cycle + reset_left + random_range(reset_gap / 8, reset_gap);
        reset_waits = random_percent(50);
        resets++;
        if (procedure_open) mid_procedure++;
        if (procedures_pending > 0) with_pending++;
        procedure_open     = 1'b0;
        procedures_pending = 0;
    endfunction

    initial begin
        void'($value$plusargs("list=%s", list_path));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_gap=%d", reset_gap));
        void'($value$plusargs("idle_random=%d", idle_random));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        void'($value$plusargs("random_start=%d", random_start));
        if (!$value$plusargs("drain=%d", drain)) drain = 6000 * 4 / LANES;
        random_state = 32'h9e37_79b9 ^ 32'(seed);
        if (random_state == 0) random_state = 32'h1;
        repeat (8) void'(random_next());

        // The reset tree's registers may start at any value, so the
        // designs' assertions are judged from edge 3, after two register
        // levels of that tree have loaded.
        $assertoff;
        read_list();
        $display("seed %0d, lanes %0d, %0d files, %0d entries, idle tone_data %s, resets every %0d to %0d cycles, %s start",
                 seed, LANES, file_count, entries.size(), idle_random ? "random" : "held", reset_gap / 8, reset_gap,
                 random_start ? "random" : "zero");
        new_segment();
        reset_left = random_range(RESET_MINIMUM, 64);
        next_reset = reset_left + random_range(reset_gap / 8, reset_gap);
    end

    // Outputs are registered, so their values at a falling edge are those
    // that the next rising edge sees. Inputs change at the falling edge.
    always @(negedge clk) begin
        bit accepted;

        // compare
        if (armed && (!random_start || result_valid || old_result_valid)) packet_seen = 1'b1;
        if (armed) begin
            compare_port("tone_ready",   64'(tone_ready),   64'(old_tone_ready),   1);
            compare_port("fwd_valid",    64'(fwd_valid),    64'(old_fwd_valid),    1);
            compare_port("fwd_data",     64'(fwd_data),     64'(old_fwd_data),     41);
            compare_port("result_valid", 64'(result_valid), 64'(old_result_valid), 1);
            if (packet_seen) begin
                compare_port("result_data",  result_data,   old_result_data,       64);
            end
            compare_port("scan_out",     64'(scan_out),     64'(old_scan_out),     8);
            compared++;
        end

        // transfers at the last rising edge
        accepted = tone_valid && ready_at_edge;
        if (accepted) begin
            if (entries[0].data[63:62] == 2'd0) begin
                tones++;
                procedure_open = 1'b1;
            end
            if (entries[0].data[63:62] == 2'd1) begin
                procedures++;
                procedures_pending++;
                procedure_open = 1'b0;
            end
            void'(entries.pop_front());
            last_progress = cycle;
        end
        if (result_at_edge && result_ready) begin
            results++;
            if (procedures_pending > 0) procedures_pending--;
            last_progress = cycle;
        end
        if (fwd_at_edge) products++;

        // reset
        if (reset_left == 0 && marker_wait == 0 && entries.size() > 0 && entries[0].is_reset) begin
            marker_wait = entries[0].wait_cycles + 1;
        end
        if (marker_wait > 0) begin
            marker_wait--;
            if (marker_wait == 0) begin
                void'(entries.pop_front());
                start_reset();
            end
        end else if (reset_left == 0 && cycle >= next_reset && entries.size() > 0) begin
            if (!reset_waits || (procedure_open && random_percent(2))) start_reset();
        end
        if (reset_left > 0) begin
            rst_n = 1'b0;
            reset_left--;
            last_progress = cycle;
        end else begin
            if (!rst_n) released = 1'b1;
            rst_n = 1'b1;
        end

        // traffic
        if (segment_left == 0) new_segment();
        segment_left--;
        if (entries.size() > 0 && !entries[0].is_reset && marker_wait == 0 && !random_percent(valid_drop)) begin
            tone_valid = 1'b1;
            tone_data  = entries[0].data;
        end else begin
            tone_valid = 1'b0;
            if (idle_random) tone_data = {random_next(), random_next()};
        end
        if (entries.size() == 0) begin
            result_ready = 1'b1;
        end else begin
            result_ready = !random_percent(ready_low);
        end

        // values seen at the next rising edge
        ready_at_edge  = tone_ready;
        result_at_edge = result_valid;
        fwd_at_edge    = fwd_valid;

        // end of run
        if (entries.size() == 0) begin
            drain_left++;
            if (drain_left > drain) finish_run();
        end
        if (cycle - last_progress > STALL_LIMIT) begin
            stop_run($sformatf("no record or packet moved for %0d cycles, %0d entries left", STALL_LIMIT, entries.size()));
        end
        if (cycle >= cycle_limit) begin
            stop_run($sformatf("cycle limit %0d reached with %0d entries left", cycle_limit, entries.size()));
        end
    end

    // Comparison starts at the first rising edge after the first reset ends.
    // The packet registers have no reset and load while result_valid is low,
    // so from a random start result_data shows each copy's own start state
    // until the first packet. It is compared from that packet on in such a
    // run, and from the first reset in the others.
    always @(posedge clk) begin
        cycle++;
        if (cycle == 3) $asserton;
        if (released) armed = 1'b1;
    end

    function automatic void finish_run();
        $display("resets %0d, %0d of them between the records of a procedure, %0d with a packet due",
                 resets, mid_procedure, with_pending);
        $display("tones accepted %0d, products forwarded %0d", tones, products);
        if (procedures == 0 || results == 0 || products == 0) begin
            stop_run("the run moved no procedure, packet or product");
        end
        $display("LOCKSTEP PASS cycles %0d, procedures %0d, results %0d", compared, procedures, results);
        $finish;
    endfunction

endmodule
