// ============================================================================
// engine_hold_check.sv  Held engine registers against their ungated loads
// ============================================================================

// Each gate below is checked at every edge after the first reset. In a cycle
// in which the gate is closed, the register would have loaded its ungated D
// input. A group counts such an edge as changed when that input differs from
// the held value. Groups that every later use reads only behind a valid keep
// a shadow copy that loads the ungated input at every edge, and every use
// must see the shadow's value. All other groups must not change at all.
// Each line of the report reads: gate, open, closed, changed, uses, errors.

// ----------------------------------------------------------------------------
// Counters of one gate
// ----------------------------------------------------------------------------

module hold_counter (
    input logic clk,
    input logic armed,
    input logic open,
    input logic changed,
    input logic used,
    input logic mismatch
);

    longint open_count     = 0;
    longint closed_count   = 0;
    longint changed_count  = 0;
    longint used_count     = 0;
    longint error_count    = 0;

    always @(posedge clk) begin
        if (armed) begin
            if (open) begin
                open_count++;
            end else begin
                closed_count++;
                if (changed) begin
                    changed_count++;
                end
            end
            if (used) begin
                used_count++;
            end
            if (mismatch) begin
                error_count++;
                if (error_count <= 10) begin
                    $display("HOLD ERROR %m at %0t", $time);
                end
            end
        end
    end

    final begin
        $display("HOLD %m open %0d closed %0d changed %0d uses %0d errors %0d",
                 open_count, closed_count, changed_count, used_count, error_count);
    end

endmodule

// ----------------------------------------------------------------------------
// Arithmetic unit: operand capture and the four stages
// ----------------------------------------------------------------------------

module arith_hold_check (
    input logic             clk,
    input logic             rst,
    input logic             scan_en,

    input logic             capture,
    input logic             operand_valid,
    input logic             row_valid,
    input logic             half_valid,
    input logic             quotient_valid,
    input logic             result_valid,

    input logic             operand_enable,
    input logic             row_enable,
    input logic             half_enable,
    input logic             quotient_enable,
    input logic             result_enable,

    input logic [3:0][23:0] operand_value,
    input logic [5:0]       shift,
    input logic [4:0]       dst,
    input logic [3:0][23:0] operand,
    input logic [5:0]       operand_shift,
    input logic [4:0]       operand_dst,

    input logic [11:0][25:0] row_next,
    input logic [11:0]       digit_negative,
    input logic [11:0][25:0] row,
    input logic [11:0]       row_negative,
    input logic [23:0]       row_c,
    input logic [5:0]        row_shift,
    input logic [4:0]        row_dst,

    input logic [47:0]       tree_sum,
    input logic [47:0]       tree_carry,
    input logic [47:0]       half_sum,
    input logic [47:0]       half_carry,
    input logic [23:0]       half_c,
    input logic [5:0]        half_shift,
    input logic [4:0]        half_dst,

    input logic [48:0]       product_shifted,
    input logic [47:0]       quotient,
    input logic              quotient_round,
    input logic [23:0]       quotient_c,
    input logic [4:0]        quotient_dst,

    input logic [31:0]       saturated,
    input logic [31:0]       result,
    input logic [4:0]        result_dst
);

    logic armed = 1'b0;
    logic rst_seen = 1'b0;

    // Armed by a reset of two edges or more, so that a random start state
    // that shows rst for one edge is not taken for a reset
    always @(posedge clk) begin
        rst_seen <= rst;
        if (rst && rst_seen) begin
            armed <= 1'b1;
        end
    end

    // Present values and ungated D inputs of each group
    logic [106:0] operand_now;
    logic [106:0] operand_load;
    logic [358:0] row_now;
    logic [358:0] row_load;
    logic [130:0] half_now;
    logic [130:0] half_load;
    logic [77:0]  quotient_now;
    logic [77:0]  quotient_load;
    logic [36:0]  result_now;
    logic [36:0]  result_load;

    assign operand_now   = {operand, operand_shift, operand_dst};
    assign operand_load  = capture ? {operand_value, shift, dst} : operand_now;
    assign row_now       = {row, row_negative, row_c, row_shift, row_dst};
    assign row_load      = {row_next, digit_negative, operand[2], operand_shift, operand_dst};
    assign half_now      = {half_sum, half_carry, half_c, half_shift, half_dst};
    assign half_load     = {tree_sum, tree_carry, row_c, row_shift, row_dst};
    assign quotient_now  = {quotient, quotient_round, quotient_c, quotient_dst};
    assign quotient_load = {product_shifted, half_c, half_dst};
    assign result_now    = {result, result_dst};
    assign result_load   = {saturated, quotient_dst};

    logic [106:0] operand_shadow;
    logic [358:0] row_shadow;
    logic [130:0] half_shadow;
    logic [77:0]  quotient_shadow;
    logic [36:0]  result_shadow;

    always @(posedge clk) begin
        operand_shadow  <= operand_load;
        row_shadow      <= row_load;
        half_shadow     <= half_load;
        quotient_shadow <= quotient_load;
        result_shadow   <= result_load;
    end

    // A stage register is read by the next stage only under its own valid,
    // and the result also by the file write and the bypasses, which the
    // sequencer check holds to result_valid.
    hold_counter u_operand (
        .clk      (clk),
        .armed    (armed),
        .open     (operand_enable | scan_en),
        .changed  (operand_load != operand_now),
        .used     (operand_valid),
        .mismatch (operand_valid & (operand_now != operand_shadow))
    );

    hold_counter u_row (
        .clk      (clk),
        .armed    (armed),
        .open     (row_enable | scan_en),
        .changed  (row_load != row_now),
        .used     (row_valid),
        .mismatch (row_valid & (row_now != row_shadow))
    );

    hold_counter u_half (
        .clk      (clk),
        .armed    (armed),
        .open     (half_enable | scan_en),
        .changed  (half_load != half_now),
        .used     (half_valid),
        .mismatch (half_valid & (half_now != half_shadow))
    );

    hold_counter u_quotient (
        .clk      (clk),
        .armed    (armed),
        .open     (quotient_enable | scan_en),
        .changed  (quotient_load != quotient_now),
        .used     (quotient_valid),
        .mismatch (quotient_valid & (quotient_now != quotient_shadow))
    );

    hold_counter u_result (
        .clk      (clk),
        .armed    (armed),
        .open     (result_enable | scan_en),
        .changed  (result_load != result_now),
        .used     (result_valid),
        .mismatch (result_valid & (result_now != result_shadow))
    );

endmodule

// ----------------------------------------------------------------------------
// Sequencer: fetch, word, selects, scoreboard and egress slot
// ----------------------------------------------------------------------------

module sequencer_hold_check (
    input logic              clk,
    input logic              rst,
    input logic              scan_en,
    input logic              engine_start,
    input logic              running,

    input logic              fetch,
    input logic              advance,
    input logic              issue,
    input logic              emit_enable,
    input logic [2:0]        unit_capture,

    input logic              fetch_enable,
    input logic              word_enable,
    input logic              select_enable,
    input logic              scoreboard_enable,
    input logic              slot_enable,

    input logic [11:0][31:1] fetched_select,
    input logic [11:0][2:0]  fetched_bypass,
    input logic [31:1]       fetched_egress_select,
    input logic [2:0]        fetched_egress_bypass,
    input logic [11:0][31:1] held_select,
    input logic [11:0][2:0]  held_bypass,
    input logic [31:1]       held_egress_select,
    input logic [2:0]        held_egress_bypass,
    input logic [11:0][31:1] read_select,
    input logic [11:0][2:0]  bypass_select,
    input logic [31:1]       egress_select,
    input logic [2:0]        egress_bypass,

    input logic [2:0]        early_valid,
    input logic [2:0][4:0]   early_dst,
    input logic [2:0]        next_valid,
    input logic [2:0][4:0]   next_dst,
    input logic [2:0][31:1]  result_mask,
    input logic [2:0]        result_valid
);

    logic armed = 1'b0;
    logic rst_seen = 1'b0;

    // Armed by a reset of two edges or more, so that a random start state
    // that shows rst for one edge is not taken for a reset
    always @(posedge clk) begin
        rst_seen <= rst;
        if (rst && rst_seen) begin
            armed <= 1'b1;
        end
    end

    // Selects: the ungated load is the advance mux of the two decodes
    logic [418:0] select_now;
    logic [418:0] select_load;

    assign select_now  = {read_select, bypass_select, egress_select, egress_bypass};
    assign select_load = advance ? {fetched_select, fetched_bypass, fetched_egress_select, fetched_egress_bypass}
                                 : {held_select, held_bypass, held_egress_select, held_egress_bypass};

    // Scoreboard: next_dst is read only where next_valid is set
    logic [95:0]     mask_load;
    logic [2:0][4:0] dst_shadow;
    logic            dst_changed;
    logic            dst_used;
    logic            dst_mismatch;

    always_comb begin
        for (int u = 0; u < 3; u++) begin
            for (int r = 1; r < 32; r++) begin
                mask_load[32 * u + r] = ~rst & early_valid[u] & (early_dst[u] == 5'(r));
            end
            mask_load[32 * u] = 1'b0;
        end
        dst_used     = |next_valid;
        dst_mismatch = 1'b0;
        for (int u = 0; u < 3; u++) begin
            dst_mismatch = dst_mismatch | (next_valid[u] & (next_dst[u] != dst_shadow[u]));
        end
        dst_changed = (early_dst != next_dst) | (mask_load != {result_mask[2], 1'b0, result_mask[1], 1'b0, result_mask[0], 1'b0})
                    | ((rst ? 3'b000 : early_valid) != next_valid);
    end

    always @(posedge clk) begin
        dst_shadow <= early_dst;
    end

    // A bypass select must come with its unit's result_valid wherever it is read
    logic bypass_used;
    logic bypass_mismatch;

    always_comb begin
        bypass_used     = 1'b0;
        bypass_mismatch = 1'b0;
        for (int p = 0; p < 12; p++) begin
            for (int v = 0; v < 3; v++) begin
                if (unit_capture[p / 4] && bypass_select[p][v]) begin
                    bypass_used     = 1'b1;
                    bypass_mismatch = bypass_mismatch | ~result_valid[v];
                end
            end
        end
        for (int v = 0; v < 3; v++) begin
            if (issue && emit_enable && egress_bypass[v]) begin
                bypass_used     = 1'b1;
                bypass_mismatch = bypass_mismatch | ~result_valid[v];
            end
        end
    end

    logic fetch_open;
    logic word_open;
    logic select_open;
    logic scoreboard_open;
    logic slot_open;

    assign fetch_open      = fetch_enable | scan_en;
    assign word_open       = word_enable | scan_en;
    assign select_open     = select_enable | scan_en;
    assign scoreboard_open = scoreboard_enable | scan_en;
    assign slot_open       = slot_enable | scan_en;

    hold_counter u_fetch (
        .clk      (clk),
        .armed    (armed),
        .open     (fetch_open),
        .changed  (fetch),
        .used     (1'b0),
        .mismatch (~fetch_open & fetch)
    );

    hold_counter u_word (
        .clk      (clk),
        .armed    (armed),
        .open     (word_open),
        .changed  (advance),
        .used     (1'b0),
        .mismatch (~word_open & advance)
    );

    hold_counter u_select (
        .clk      (clk),
        .armed    (armed),
        .open     (select_open),
        .changed  (select_load != select_now),
        .used     (1'b0),
        .mismatch (~select_open & (select_load != select_now))
    );

    // Only next_dst may differ from its ungated load while the gate is closed
    hold_counter u_scoreboard (
        .clk      (clk),
        .armed    (armed),
        .open     (scoreboard_open),
        .changed  (dst_changed),
        .used     (dst_used),
        .mismatch (dst_mismatch | (~scoreboard_open & ((mask_load != {result_mask[2], 1'b0, result_mask[1], 1'b0, result_mask[0], 1'b0})
                                                       | ((rst ? 3'b000 : early_valid) != next_valid))))
    );

    hold_counter u_slot (
        .clk      (clk),
        .armed    (armed),
        .open     (slot_open),
        .changed  (issue & emit_enable),
        .used     (1'b0),
        .mismatch (~slot_open & issue & emit_enable)
    );

    hold_counter u_bypass (
        .clk      (clk),
        .armed    (armed & ~rst),
        .open     (1'b1),
        .changed  (1'b0),
        .used     (bypass_used),
        .mismatch (bypass_mismatch)
    );

    // Procedures and issues, for open counts per procedure
    longint start_count = 0;
    longint issue_count = 0;
    longint capture_count [3] = '{0, 0, 0};

    always @(posedge clk) begin
        if (armed && !rst) begin
            if (engine_start) begin
                start_count++;
            end
            if (issue) begin
                issue_count++;
            end
            for (int u = 0; u < 3; u++) begin
                if (unit_capture[u]) begin
                    capture_count[u]++;
                end
            end
        end
    end

    final begin
        $display("HOLD %m starts %0d issues %0d captures %0d %0d %0d",
                 start_count, issue_count, capture_count[0], capture_count[1], capture_count[2]);
    end

endmodule

// ----------------------------------------------------------------------------
// Lane stream queue
// ----------------------------------------------------------------------------

module buffer_hold_check (
    input logic        clk,
    input logic        rst,
    input logic        scan_en,
    input logic        push,
    input logic        pop,
    input logic [1:0]  count,
    input logic [31:0] stream_word,
    input logic [31:0] head,
    input logic [31:0] tail,
    input logic        queue_enable
);

    logic armed = 1'b0;
    logic rst_seen = 1'b0;

    // Armed by a reset of two edges or more, so that a random start state
    // that shows rst for one edge is not taken for a reset
    always @(posedge clk) begin
        rst_seen <= rst;
        if (rst && rst_seen) begin
            armed <= 1'b1;
        end
    end

    logic [31:0] head_load;
    logic [31:0] tail_load;

    always_comb begin
        head_load = head;
        tail_load = tail;
        if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
            head_load = stream_word;
        end else if (pop && count == 2'd2) begin
            head_load = tail;
        end
        if (push && count == 2'd1 && !pop) begin
            tail_load = stream_word;
        end
    end

    hold_counter u_queue (
        .clk      (clk),
        .armed    (armed),
        .open     (queue_enable | scan_en),
        .changed  ({head_load, tail_load} != {head, tail}),
        .used     (1'b0),
        .mismatch (~(queue_enable | scan_en) & ({head_load, tail_load} != {head, tail}))
    );

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind pde_arith_unit arith_hold_check u_hold_check (.*);
bind pde_sequencer sequencer_hold_check u_hold_check (.*);
bind pde_stream_buffer buffer_hold_check u_hold_check (.*);
