// Scan shift testbench for a netlist, with chain lengths from scripts/scan_shift.sh
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_shift_chains.svh"

    localparam int DEPTH = MAX_LENGTH + 1;
    localparam int CYCLES = 2 * MAX_LENGTH + 64;

    // Shift clock of 100 MHz on every clock port
    logic clock = 1'b0;
    always #5 clock = ~clock;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "scan_shift_dut.svh"

    bit history [CHAINS][DEPTH];
    int unsigned pattern [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    // Scan inputs change and outputs are sampled on the falling edge, away
    // from the capturing edge, so the zero-delay netlist has no race there.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = 32'h2545f491 + 32'h9e3779b9 * chain;
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (history[chain][(cycle - LENGTH[chain]) % DEPTH] ^ INVERT[chain])) begin
                        if (mismatches[chain] == 0)
                            first_mismatch[chain] = cycle;
                        mismatches[chain]++;
                    end
                end

                // xorshift32
                pattern[chain] ^= pattern[chain] << 13;
                pattern[chain] ^= pattern[chain] >> 17;
                pattern[chain] ^= pattern[chain] << 5;
                history[chain][cycle % DEPTH] = pattern[chain][0];
                scan_in[chain] = pattern[chain][0];
            end
            @(negedge clock);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] == 0)
                $display("FAIL chain %0d length 0", chain);
            else if (mismatches[chain] != 0)
                $display("FAIL chain %0d length %0d: %0d of %0d bits wrong, first at shift cycle %0d",
                         chain, LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
            else
                $display("PASS chain %0d length %0d", chain, LENGTH[chain]);
        end
        $display("DONE %0d shift cycles", CYCLES);
        $finish;
    end

endmodule
