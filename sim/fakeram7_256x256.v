// Behavioural model of the kit's single-port fakeram7_256x256 macro, with the pins
// of its LEF and Liberty. A write replaces the word; every enabled cycle reads
// the old word, and the output holds while the macro is idle.
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:255];

    always @(posedge clk)
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end

endmodule
