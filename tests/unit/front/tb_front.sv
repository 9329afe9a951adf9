// ============================================================================
// tb_front.sv  Directed test of ingress, phasor, forward, banks and egress
// ============================================================================

`timescale 1ns / 1ps

module tb_front;

    import pde_pkg::*;

    parameter int LANES = 4;

    // With the real lanes, the packet carries a checksum of their weights
    parameter bit REAL_LANES = 1'b0;

    localparam int GAP = gap_cycles(LANES);

    // ------------------------------------------------------------------------
    // Clock, ports and the block
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        tone_valid = 1'b0;
    logic        tone_ready;
    logic [63:0] tone_data = '0;
    logic        fwd_valid;
    logic [40:0] fwd_data;
    logic        result_valid;
    logic        result_ready = 1'b1;
    logic [63:0] result_data;
    logic [7:0]  scan_out;

    always #3.2255 clk = ~clk;

    pde #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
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

    int errors = 0;
    int checks = 0;
    int edge_count = 0;

    function automatic void check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL edge %0d: %s", edge_count, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    typedef struct {
        logic [47:0] gate_low;
        logic [23:0] gate_high;
        logic [7:0]  peak_factor;
        logic [7:0]  noise_factor;
        logic [9:0]  min_weight;
        logic [23:0] distance_scale;
        logic [23:0] distance_offset;
    } config_t;

    typedef struct {
        int          end_edge;
        config_t     snapshot;
        logic [3:0]  present;
        logic [7:0]  sequence_number;
        logic [31:0] folded;
        logic [7:0]  missing;
    } procedure_t;

    config_t     config_now;
    config_t     config_snapshot;
    bit          open_procedure;
    logic [3:0]  present_now;
    logic [7:0]  sequence_now;
    logic [31:0] image [4][72];
    bit          image_present [4][72];

    procedure_t  started [$];
    procedure_t  engine_due [$];
    procedure_t  packets_due [$];
    int          fwd_due_edge [$];
    logic [40:0] fwd_due_data [$];
    int          last_end_edge = -100000;
    int          places = 0;
    int          packets_seen = 0;

    function automatic config_t reset_config();
        config_t c;
        c.gate_low        = 48'd0;
        c.gate_high       = 24'd0;
        c.peak_factor     = 8'd64;
        c.noise_factor    = 8'd64;
        c.min_weight      = 10'd16;
        c.distance_scale  = 24'd15000;
        c.distance_offset = 24'd0;
        return c;
    endfunction

    function automatic void clear_image();
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 72; k++) begin
                image[p][k]         = 32'hdead_beef;
                image_present[p][k] = 1'b0;
            end
        end
    endfunction

    function automatic void model_reset();
        config_now     = reset_config();
        open_procedure = 1'b0;
        present_now    = 4'd0;
        sequence_now   = 8'd0;
        clear_image();
        started.delete();
        engine_due.delete();
        packets_due.delete();
        fwd_due_edge.delete();
        fwd_due_data.delete();
        places         = 0;
        last_end_edge  = -100000;
    endfunction

    // Rounded, saturated product, written out independently of the RTL
    function automatic logic [14:0] round_saturate(input longint x);
        longint y;
        y = (x + 256) >>> 9;
        if (y > 16383) begin
            y = 16383;
        end
        if (y < -16384) begin
            y = -16384;
        end
        return y[14:0];
    endfunction

    function automatic logic [31:0] product_word(input logic [63:0] r);
        longint ii;
        longint iq;
        longint ri;
        longint rq;
        logic [1:0] quality;
        ii = longint'($signed(r[52:41]));
        iq = longint'($signed(r[40:29]));
        ri = longint'($signed(r[28:17]));
        rq = longint'($signed(r[16:5]));
        quality = (r[4:3] < r[2:1]) ? r[4:3] : r[2:1];
        return {quality, round_saturate(ii * ri - iq * rq), round_saturate(ii * rq + iq * ri)};
    endfunction

    function automatic logic [31:0] folded_checksum(input logic [71:0] gate);
        logic [31:0] folded;
        logic [31:0] sum;
        logic [31:0] weight;
        folded = '0;
        for (int p = 0; p < 4; p++) begin
            sum = '0;
            for (int k = 0; k < 72; k++) begin
                if (REAL_LANES) begin
                    weight = (image_present[p][k] && !gate[k]) ? 32'(image[p][k][31:30]) + 1 : 0;
                    sum    = sum * 31 + weight;
                end else begin
                    sum = sum * 31 + (image_present[p][k] ? image[p][k] : 32'hffff_ffff);
                end
            end
            folded ^= sum;
        end
        return folded;
    endfunction

    function automatic logic [7:0] missing_count(input logic [3:0] present);
        int missing;
        missing = 0;
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 72; k++) begin
                if (present[p] && !image_present[p][k]) begin
                    missing++;
                end
            end
        end
        return (missing > 255) ? 8'd255 : 8'(missing);
    endfunction

    function automatic void model_accept(input logic [63:0] r, input int e);
        logic [31:0] word;
        procedure_t  proc;
        case (r[63:62])
            2'd0: begin
                if (!open_procedure) begin
                    config_snapshot = config_now;
                    open_procedure  = 1'b1;
                end
                word = product_word(r);
                present_now[r[54:53]] = 1'b1;
                if (r[61:55] < 72) begin
                    image[r[54:53]][r[61:55]]         = word;
                    image_present[r[54:53]][r[61:55]] = 1'b1;
                end
                fwd_due_edge.push_back(e + FORWARD_LATENCY + 1);
                fwd_due_data.push_back({word[29:0], word[31:30], r[61:55], r[54:53]});
            end
            2'd1: begin
                if (!open_procedure) begin
                    config_snapshot = config_now;
                end
                check(e - last_end_edge > GAP, "end records closer than the gap");
                proc.end_edge        = e;
                proc.snapshot        = config_snapshot;
                proc.present         = present_now;
                proc.sequence_number = sequence_now;
                proc.folded          = folded_checksum({config_snapshot.gate_high,
                                                        config_snapshot.gate_low});
                proc.missing         = missing_count(present_now);
                started.push_back(proc);
                engine_due.push_back(proc);
                packets_due.push_back(proc);
                places++;
                last_end_edge  = e;
                sequence_now   = sequence_now + 1;
                present_now    = 4'd0;
                open_procedure = 1'b0;
                clear_image();
            end
            2'd2: begin
                case (r[61:58])
                    4'd0: config_now.gate_low = r[47:0];
                    4'd1: config_now.gate_high = r[23:0];
                    4'd2: begin
                        config_now.peak_factor  = r[7:0];
                        config_now.noise_factor = r[15:8];
                    end
                    4'd3: config_now.min_weight = r[9:0];
                    4'd4: config_now.distance_scale = r[23:0];
                    4'd5: config_now.distance_offset = r[23:0];
                    default: begin
                    end
                endcase
            end
            default: begin
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Record driver
    // ------------------------------------------------------------------------
    logic [63:0] send_queue [$];
    int          idle_percent = 0;
    bit          in_reset = 1'b1;

    always @(negedge clk) begin
        if (send_queue.size() > 0 && !in_reset && $urandom_range(99) >= idle_percent) begin
            tone_valid <= 1'b1;
            tone_data  <= send_queue[0];
        end else begin
            tone_valid <= 1'b0;
            tone_data  <= {$urandom, $urandom};
        end
    end

    // ------------------------------------------------------------------------
    // Monitors, sampled at each rising edge
    // ------------------------------------------------------------------------
    int          ready_low_since = 0;
    int          result_stall_percent = 0;
    logic [63:0] last_packet;
    bit          result_hold = 1'b0;

    always @(negedge clk) begin
        result_ready <= ($urandom_range(99) >= result_stall_percent) && !result_hold;
    end

    always @(posedge clk) begin
        edge_count++;

        if (!in_reset) begin
            // Record transfers
            if (tone_valid && tone_ready) begin
                check(send_queue.size() > 0, "record accepted with nothing sent");
                model_accept(send_queue.pop_front(), edge_count);
            end

            // Admission gap
            if (edge_count - last_end_edge >= 1 && edge_count - last_end_edge <= GAP) begin
                check(!tone_ready, "tone_ready high inside the gap");
            end
            if (edge_count - last_end_edge == GAP + 1 && places <= 1 && dut.u_ingress.place_count <= 1) begin
                check(tone_ready, "tone_ready not back after the gap");
            end

            // Forwarded products
            if (fwd_due_edge.size() > 0 && fwd_due_edge[0] == edge_count) begin
                check(fwd_valid, "forwarded product missing");
                check(fwd_data == fwd_due_data[0], $sformatf("forwarded product %h, expected %h",
                                                              fwd_data, fwd_due_data[0]));
                void'(fwd_due_edge.pop_front());
                void'(fwd_due_data.pop_front());
            end else begin
                check(!fwd_valid, "unexpected forwarded product");
            end

            // Lane start and snapshot
            if (dut.proc_start) begin
                check(started.size() > 0, "proc_start without a procedure");
                if (started.size() > 0) begin
                    check(edge_count == started[0].end_edge + START + 1, "proc_start off schedule");
                    check(dut.proc_gate == {started[0].snapshot.gate_high, started[0].snapshot.gate_low},
                          "snapshot gate map");
                    check(dut.proc_peak_factor == started[0].snapshot.peak_factor, "snapshot peak factor");
                    check(dut.proc_noise_factor == started[0].snapshot.noise_factor, "snapshot noise factor");
                    check(dut.proc_min_weight == started[0].snapshot.min_weight, "snapshot min weight");
                    check(dut.proc_present == started[0].present, "proc_present");
                    void'(started.pop_front());
                end
            end

            if (dut.bank_switch) begin
                check(edge_count == last_end_edge + PHASOR_LATENCY + 1, "bank_switch off schedule");
            end

            // Engine start and parameters
            if (dut.engine_start) begin
                check(engine_due.size() > 0, "engine_start without a procedure");
                if (engine_due.size() > 0) begin
                    check(edge_count == engine_due[0].end_edge + ENGINE_START + 1, "engine_start off schedule");
                    check(dut.engine_params[0] == {16'd0, engine_due[0].sequence_number}, "engine sequence");
                    check(dut.engine_params[1] == {20'd0, engine_due[0].present}, "engine path_present");
                    check(dut.engine_params[2] == engine_due[0].snapshot.distance_scale, "engine distance_scale");
                    check(dut.engine_params[3] == engine_due[0].snapshot.distance_offset, "engine distance_offset");
                    void'(engine_due.pop_front());
                end
            end

            // Result packets
            if (result_valid && result_ready) begin
                check(packets_due.size() > 0, "packet without a procedure");
                if (packets_due.size() > 0) begin
                    check(result_data == {packets_due[0].folded, 8'd0, packets_due[0].sequence_number,
                                          4'd0, packets_due[0].present, packets_due[0].missing},
                          $sformatf("packet %h for sequence %0d", result_data, packets_due[0].sequence_number));
                    void'(packets_due.pop_front());
                    places--;
                end
                packets_seen++;
            end
        end else begin
            check(!tone_ready || edge_count < 3, "tone_ready high in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Record builders
    // ------------------------------------------------------------------------
    function automatic logic [63:0] tone(input int channel, input int path,
                                         input logic [11:0] ii, input logic [11:0] iq,
                                         input logic [11:0] ri, input logic [11:0] rq,
                                         input logic [1:0] iqi, input logic [1:0] rqi);
        return {2'd0, 7'(channel), 2'(path), ii, iq, ri, rq, iqi, rqi, 1'b0};
    endfunction

    function automatic logic [63:0] random_tone(input int channel, input int path);
        return tone(channel, path, 12'($urandom), 12'($urandom), 12'($urandom), 12'($urandom),
                    2'($urandom), 2'($urandom));
    endfunction

    function automatic logic [63:0] end_record();
        return {2'd1, 62'($urandom)};
    endfunction

    function automatic logic [63:0] config_record(input int index, input logic [47:0] value);
        return {2'd2, 4'(index), 10'($urandom), value};
    endfunction

    task automatic send_procedure(input logic [3:0] paths, input int percent);
        for (int p = 0; p < 4; p++) begin
            if (paths[p]) begin
                for (int k = 0; k < 72; k++) begin
                    if ($urandom_range(99) < percent) begin
                        send_queue.push_back(random_tone(k, p));
                    end
                end
            end
        end
        send_queue.push_back(end_record());
    endtask

    task automatic wait_idle();
        while (send_queue.size() > 0 || packets_due.size() > 0) begin
            @(posedge clk);
        end
        repeat (10) @(posedge clk);
    endtask

    task automatic apply_reset(input int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        in_reset = 1'b1;
        send_queue.delete();
        repeat (length - 2) @(posedge clk);
        check(!tone_ready && !fwd_valid && !result_valid, "outputs high in reset");
        @(negedge clk);
        rst_n = 1'b1;
        model_reset();
        // rst_n is sampled at the next edge, and tone_ready rises one edge later
        @(posedge clk);
        in_reset = 1'b0;
        @(posedge clk);
        #0.1;
        check(tone_ready, "tone_ready not up two edges after reset");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        model_reset();
        repeat (20) @(posedge clk);
        apply_reset(16);

        // End record in the first cycle after reset: empty procedure
        send_queue.push_back(end_record());

        // Configuration of every field, one index without a field
        send_queue.push_back(config_record(0, 48'h8000_0000_0001));
        send_queue.push_back(config_record(1, 48'h0000_0080_0001));
        send_queue.push_back(config_record(2, 48'h0000_0000_2040));
        send_queue.push_back(config_record(3, 48'h0000_0000_0123));
        send_queue.push_back(config_record(4, 48'h0000_0012_3456));
        send_queue.push_back(config_record(5, 48'h0000_00ff_fff0));
        send_queue.push_back(config_record(9, 48'hffff_ffff_ffff));
        send_queue.push_back({2'd3, 62'($urandom)});

        // Four paths with saturation, ties, repeats and out-of-range channels
        send_queue.push_back(tone(0, 0, 12'h800, 12'h800, 12'h800, 12'h800, 2'd3, 2'd1));
        send_queue.push_back(tone(1, 0, 12'h7ff, 12'h800, 12'h7ff, 12'h800, 2'd0, 2'd2));
        send_queue.push_back(tone(2, 0, 12'h001, 12'h000, 12'h100, 12'h000, 2'd2, 2'd3));
        send_queue.push_back(tone(3, 0, 12'hfff, 12'h000, 12'h100, 12'h000, 2'd2, 2'd3));
        send_queue.push_back(tone(3, 0, 12'hfff, 12'h000, 12'h300, 12'h000, 2'd2, 2'd3));
        send_queue.push_back(random_tone(72, 1));
        send_queue.push_back(random_tone(127, 2));
        send_queue.push_back(config_record(3, 48'h0000_0000_0077));
        send_procedure(4'b1111, 90);

        // Two procedures behind one end record each, with a second end record
        // queued right behind the first
        send_procedure(4'b0010, 50);
        send_queue.push_back(end_record());
        send_procedure(4'b0011, 100);
        wait_idle();

        // One tone on each path, then 34 positions, one repeated, with an end
        // record alone at the shortest period between them
        for (int p = 0; p < 4; p++) begin
            send_queue.push_back(random_tone(3 * p, p));
        end
        send_queue.push_back(end_record());
        send_queue.push_back(end_record());
        for (int n = 0; n < 34; n++) begin
            send_queue.push_back(random_tone(n / 4, n % 4));
        end
        send_queue.push_back(random_tone(0, 0));
        send_queue.push_back(end_record());
        wait_idle();

        // Random stalls on both ports
        idle_percent = 20;
        result_stall_percent = 50;
        repeat (3) begin
            send_procedure(4'($urandom), 70);
        end
        wait_idle();

        // Full result queue: three procedures with result_ready held low
        idle_percent = 0;
        result_stall_percent = 0;
        result_hold = 1'b1;
        send_procedure(4'b1001, 80);
        send_procedure(4'b0110, 80);
        send_procedure(4'b1111, 30);
        while (packets_due.size() < 2) begin
            @(posedge clk);
        end
        repeat (GAP + 200) @(posedge clk);
        check(!tone_ready, "tone_ready up with two places held");
        check(dut.u_egress.tail_valid && result_valid, "result queue not full");
        result_hold = 1'b0;
        wait_idle();

        // Long procedure of random tones for the product and the forward path
        for (int n = 0; n < 20000; n++) begin
            send_queue.push_back(random_tone($urandom_range(127), $urandom_range(3)));
        end
        send_queue.push_back(end_record());
        wait_idle();

        // Reset in mid-procedure, then a procedure with reset configuration
        send_queue.push_back(config_record(4, 48'h0000_0000_0777));
        send_procedure(4'b1111, 100);
        repeat (150) @(posedge clk);
        apply_reset(16);
        send_procedure(4'b0100, 100);
        wait_idle();

        $display("%0d checks, %0d errors, %0d packets", checks, errors, packets_seen);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(6.451 * 300000);
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
