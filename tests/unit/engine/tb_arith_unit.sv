// ============================================================================
// tb_arith_unit.sv  Arithmetic unit against a vector file
// ============================================================================

module tb_arith_unit;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             capture;
    logic             issue;
    logic [4:0]       dst;
    logic [5:0]       shift;
    logic [3:0][23:0] file_operand;
    logic [3:0][2:0]  bypass_select;
    logic [2:0][23:0] bypass_result;
    logic             early_valid;
    logic [4:0]       early_dst;
    logic             result_valid;
    logic [4:0]       result_dst;
    logic [31:0]      result;

    pde_arith_unit u_dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .capture       (capture),
        .issue         (issue),
        .dst           (dst),
        .shift         (shift),
        .file_operand  (file_operand),
        .bypass_select (bypass_select),
        .bypass_result (bypass_result),
        .early_valid   (early_valid),
        .early_dst     (early_dst),
        .result_valid  (result_valid),
        .result_dst    (result_dst),
        .result        (result)
    );

    always #5 clk = ~clk;

    // Vector: a, b, c, d, k in hex, one per line
    logic [23:0] vector_a [262144];
    logic [23:0] vector_b [262144];
    logic [23:0] vector_c [262144];
    logic [23:0] vector_d [262144];
    logic [5:0]  vector_k [262144];
    int          issue_times [$];
    int          vector_count;
    int          received;
    int          cycle;
    int          out_file;

    initial begin
        string in_path;
        string out_path;
        int    in_file;
        int    fields;
        if (!$value$plusargs("vectors=%s", in_path) || !$value$plusargs("results=%s", out_path)) begin
            $fatal(1, "vectors and results paths are required");
        end
        in_file      = $fopen(in_path, "r");
        vector_count = 0;
        while (!$feof(in_file)) begin
            fields = $fscanf(in_file, "%h %h %h %h %h\n", vector_a[vector_count], vector_b[vector_count],
                             vector_c[vector_count], vector_d[vector_count], vector_k[vector_count]);
            if (fields == 5) begin
                vector_count++;
            end
        end
        $fclose(in_file);
        out_file = $fopen(out_path, "w");
    end

    // Issue one vector per cycle with gaps, and a held capture before some issues
    initial begin
        int index;
        capture       = 1'b0;
        issue         = 1'b0;
        dst           = '0;
        shift         = '0;
        file_operand  = '0;
        bypass_select = '0;
        bypass_result = '0;
        repeat (4) @(negedge clk);
        rst   = 1'b0;
        index = 0;
        while (index < vector_count) begin
            @(negedge clk);
            capture         = 1'b1;
            file_operand[0] = vector_a[index];
            file_operand[1] = vector_b[index];
            file_operand[2] = vector_c[index];
            file_operand[3] = vector_d[index];
            shift           = vector_k[index];
            dst             = 5'(index);
            if (index % 7 == 3 && issue == 1'b1) begin
                issue = 1'b0;
            end else begin
                issue = 1'b1;
                index++;
            end
        end
        @(negedge clk);
        issue   = 1'b0;
        capture = 1'b0;
        repeat (10) @(posedge clk);
        $fclose(out_file);
        if (received != vector_count) begin
            $fatal(1, "received %0d results of %0d", received, vector_count);
        end
        $finish;
    end

    // Latency from the issue cycle to the cycle in which the result can be bypassed
    initial cycle = 0;

    always @(posedge clk) begin
        int issued;
        cycle <= cycle + 1;
        if (!rst && issue) begin
            issue_times.push_back(cycle);
        end
        if (!rst && result_valid) begin
            issued = issue_times.pop_front();
            if (cycle - issued != 5) begin
                $fatal(1, "result %0d after %0d cycles", received, cycle - issued);
            end
            if (result_dst != 5'(received)) begin
                $fatal(1, "result %0d carries dst %0d", received, result_dst);
            end
            $fdisplay(out_file, "%08h", result);
            received++;
        end
    end

endmodule
