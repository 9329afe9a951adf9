// ============================================================================
// test_microcode_rom.sv  Microcode ROM loaded from a test program file
// ============================================================================

module pde_microcode_rom #(
    parameter int LANES = 4
) (
    input  logic [9:0]   address,
    output logic [158:0] microword
);

    logic [158:0] program_words [1024];

    initial begin
        string path;
        for (int i = 0; i < 1024; i++) begin
            program_words[i] = '0;
        end
        if ($value$plusargs("program=%s", path)) begin
            $readmemh(path, program_words);
        end
    end

    assign microword = program_words[address];

endmodule
