--- a/rtl/pde.sv
+++ b/rtl/pde.sv
@@ -134,6 +134,7 @@
     logic [LANES-1:0]       read_slot;
     logic [LANES-1:0][31:0] read_word;
     logic [LANES-1:0]       read_present;
+    logic [7:0]             missing_count;
 
     pde_tone_bank #(
         .LANES (LANES)
@@ -147,12 +148,14 @@
         .bank_switch        (bank_switch),
         .proc_start         (proc_start),
         .proc_bank          (proc_bank),
+        .proc_present       (proc_present),
         .read_enable        (read_enable),
         .read_path          (read_path),
         .read_channel       (read_channel),
         .read_slot          (read_slot),
         .read_word          (read_word),
-        .read_present       (read_present)
+        .read_present       (read_present),
+        .missing_count      (missing_count)
     );
 
     // ------------------------------------------------------------------------
@@ -216,16 +219,18 @@
     // Egress
     // ------------------------------------------------------------------------
     pde_egress u_egress (
-        .clk          (clk),
-        .rst          (rst_egress),
-        .rst_port     (rst_port),
-        .emit_valid   (emit_valid),
-        .emit_slot    (emit_slot),
-        .emit_word    (emit_word),
-        .result_valid (result_valid),
-        .result_ready (result_ready),
-        .result_data  (result_data),
-        .result_taken (result_taken)
+        .clk           (clk),
+        .rst           (rst_egress),
+        .rst_port      (rst_port),
+        .emit_valid    (emit_valid),
+        .emit_slot     (emit_slot),
+        .emit_word     (emit_word),
+        .engine_start  (engine_start),
+        .missing_count (missing_count),
+        .result_valid  (result_valid),
+        .result_ready  (result_ready),
+        .result_data   (result_data),
+        .result_taken  (result_taken)
     );
 
 endmodule
--- a/rtl/pde_egress.sv
+++ b/rtl/pde_egress.sv
@@ -12,6 +12,10 @@
     input  logic [1:0]  emit_slot,
     input  logic [15:0] emit_word,
 
+    // Missing-tone count of the procedure that the engine starts
+    input  logic        engine_start,
+    input  logic [7:0]  missing_count,
+
     // East edge
     output logic        result_valid,
     input  logic        result_ready,
@@ -54,9 +58,19 @@
         end
     end
 
-    // Slot 0 holds bits 63:48, and slot 3 completes the packet
+    // The count is taken when the engine starts the procedure, and the next
+    // start comes only after that procedure's packet is assembled.
+    logic [7:0] held_missing;
+
+    always_ff @(posedge clk) begin
+        if (engine_start) begin
+            held_missing <= missing_count;
+        end
+    end
+
+    // Slot 0 holds bits 63:48, and slot 3 completes the packet with the count
     assign push      = slot_valid & (slot_index == 2'd3);
-    assign push_data = {packet_slots[0], packet_slots[1], packet_slots[2], slot_word};
+    assign push_data = {packet_slots[0], packet_slots[1], packet_slots[2], slot_word[15:8], held_missing};
 
     // ------------------------------------------------------------------------
     // Output queue
--- a/rtl/pde_tone_bank.sv
+++ b/rtl/pde_tone_bank.sv
@@ -20,6 +20,7 @@
     input  logic                   bank_switch,
     input  logic                   proc_start,
     input  logic                   proc_bank,
+    input  logic [PATHS-1:0]       proc_present,
 
     // Read ports, one for each lane
     input  logic [LANES-1:0]       read_enable,
@@ -27,7 +28,10 @@
     input  logic [LANES-1:0][6:0]  read_channel,
     output logic [LANES-1:0]       read_slot,
     output logic [LANES-1:0][31:0] read_word,
-    output logic [LANES-1:0]       read_present
+    output logic [LANES-1:0]       read_present,
+
+    // Positions that the procedure in the read bank left empty
+    output logic [7:0]             missing_count
 );
 
     // Lane l reads paths l, l + LANES and so on, so the path bits that are
@@ -274,6 +278,82 @@
     end
 
     // ------------------------------------------------------------------------
+    // Missing-tone count
+    // ------------------------------------------------------------------------
+    // Each bank counts the positions that its presence map marks. A pop counts
+    // only when it sets a clear bit, so a repeated tone counts once. The
+    // lookup takes two cycles, the channel's bit of every row and then the
+    // row of the head's bank and path, and the count follows a cycle later.
+    // A pop in the next cycle to the same position sees the bit already set.
+    logic [7:0]          row_bits;
+    logic                lookup_pop;
+    logic                lookup_bank;
+    logic [1:0]          lookup_path;
+    logic                count_pending;
+    logic                count_bank;
+    logic [1:0][8:0]     distinct_count;
+    logic [PATHS-1:0]    present_snapshot;
+    logic [2:0]          present_paths;
+    logic [8:0]          expected_count;
+    logic [8:0]          shortfall;
+
+    always_ff @(posedge clk) begin
+        for (int b = 0; b < 2; b++) begin
+            for (int p = 0; p < PATHS; p++) begin
+                row_bits[b * PATHS + p] <= present_map[b][p][queue_channel[0]];
+            end
+        end
+        lookup_bank <= queue_bank[0];
+        lookup_path <= queue_path[0];
+        count_bank  <= lookup_bank;
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            lookup_pop    <= 1'b0;
+            count_pending <= 1'b0;
+        end else begin
+            lookup_pop    <= pop;
+            count_pending <= lookup_pop & ~row_bits[{lookup_bank, lookup_path}];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            distinct_count <= '0;
+        end else begin
+            if (bank_switch) begin
+                distinct_count[~filling_bank] <= 9'd0;
+            end
+            if (count_pending) begin
+                distinct_count[count_bank] <= distinct_count[count_bank] + 9'd1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            present_snapshot <= '0;
+        end else if (proc_start) begin
+            present_snapshot <= proc_present;
+        end
+    end
+
+    always_comb begin
+        present_paths = '0;
+        for (int p = 0; p < PATHS; p++) begin
+            present_paths = present_paths + 3'(present_snapshot[p]);
+        end
+    end
+
+    assign expected_count = 9'(present_paths) * 9'(CHANNELS);
+    assign shortfall      = expected_count - distinct_count[read_bank];
+
+    always_ff @(posedge clk) begin
+        missing_count <= (shortfall > 9'd255) ? 8'd255 : shortfall[7:0];
+    end
+
+    // ------------------------------------------------------------------------
     // Read return, three cycles after the request
     // ------------------------------------------------------------------------
     // Both maps are looked up and the bank is chosen last, to keep read_bank
