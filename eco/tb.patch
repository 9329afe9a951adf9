--- a/tb/pde_tb.sv
+++ b/tb/pde_tb.sv
@@ -74,6 +74,7 @@
 
     string test_name     = "smoke";
     string case_name     = "";
+    string cases_dir     = "tests/cases/";
     int    seed          = 0;
     int    lanes         = 4;
     int    jitter_max    = 0;
@@ -344,7 +345,7 @@
         int          tone_index;
         string       base;
 
-        base = {"tests/cases/", case_name};
+        base = {cases_dir, case_name};
         read_words({base, ".rec"}, 16, 1'b1, records);
         read_words({base, ".res"}, 16, 1'b0, results);
         read_words({base, ".fwd"}, 11, 1'b0, forwards);
@@ -1065,6 +1066,10 @@
             default:         case_name = test_name;
         endcase
         void'($value$plusargs("case=%s", case_name));
+        void'($value$plusargs("cases=%s", cases_dir));
+        if (cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/") begin
+            cases_dir = {cases_dir, "/"};
+        end
 
         // Any other test runs its case at the full record rate
         if (test_name == "stalls") begin
--- a/tests/unit/front/sink_engine.sv
+++ b/tests/unit/front/sink_engine.sv
@@ -91,14 +91,16 @@
                 present         <= engine_params[1][3:0];
             end
 
+            // The egress fills bits 7:0 of the packet with its own count, so a
+            // copy error is reported in bit 31 instead.
             if (busy && paths_done == 3'd4 && word_index == '0) begin
                 emit_valid <= 1'b1;
                 emit_slot  <= emit_count[1:0];
                 case (emit_count[1:0])
                     2'd0: emit_word <= folded[31:16];
                     2'd1: emit_word <= folded[15:0];
-                    2'd2: emit_word <= {8'd0, sequence_number};
-                    default: emit_word <= {4'd0, present, 7'd0, copy_error};
+                    2'd2: emit_word <= {copy_error, 7'd0, sequence_number};
+                    default: emit_word <= {4'd0, present, 8'd0};
                 endcase
                 emit_count <= emit_count + 1'b1;
                 if (emit_count == 3'd3) begin
--- a/tests/unit/front/tb_front.sv
+++ b/tests/unit/front/tb_front.sv
@@ -81,6 +81,7 @@
         logic [3:0]  present;
         logic [7:0]  sequence_number;
         logic [31:0] folded;
+        logic [7:0]  missing;
     } procedure_t;
 
     config_t     config_now;
@@ -183,6 +184,19 @@
         return folded;
     endfunction
 
+    function automatic logic [7:0] missing_count(input logic [3:0] present);
+        int missing;
+        missing = 0;
+        for (int p = 0; p < 4; p++) begin
+            for (int k = 0; k < 72; k++) begin
+                if (present[p] && !image_present[p][k]) begin
+                    missing++;
+                end
+            end
+        end
+        return (missing > 255) ? 8'd255 : 8'(missing);
+    endfunction
+
     function automatic void model_accept(input logic [63:0] r, input int e);
         logic [31:0] word;
         procedure_t  proc;
@@ -212,6 +226,7 @@
                 proc.sequence_number = sequence_now;
                 proc.folded          = folded_checksum({config_snapshot.gate_high,
                                                         config_snapshot.gate_low});
+                proc.missing         = missing_count(present_now);
                 started.push_back(proc);
                 engine_due.push_back(proc);
                 packets_due.push_back(proc);
@@ -337,7 +352,7 @@
                 check(packets_due.size() > 0, "packet without a procedure");
                 if (packets_due.size() > 0) begin
                     check(result_data == {packets_due[0].folded, 8'd0, packets_due[0].sequence_number,
-                                          4'd0, packets_due[0].present, 8'd0},
+                                          4'd0, packets_due[0].present, packets_due[0].missing},
                           $sformatf("packet %h for sequence %0d", result_data, packets_due[0].sequence_number));
                     void'(packets_due.pop_front());
                     places--;
@@ -450,6 +465,20 @@
         send_procedure(4'b0011, 100);
         wait_idle();
 
+        // One tone on each path, then 34 positions, one repeated, with an end
+        // record alone at the shortest period between them
+        for (int p = 0; p < 4; p++) begin
+            send_queue.push_back(random_tone(3 * p, p));
+        end
+        send_queue.push_back(end_record());
+        send_queue.push_back(end_record());
+        for (int n = 0; n < 34; n++) begin
+            send_queue.push_back(random_tone(n / 4, n % 4));
+        end
+        send_queue.push_back(random_tone(0, 0));
+        send_queue.push_back(end_record());
+        wait_idle();
+
         // Random stalls on both ports
         idle_percent = 20;
         result_stall_percent = 50;
