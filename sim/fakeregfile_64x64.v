// Behavioural model of the kit's 64x64 register file macro (1R1W), with the
// pins of its LEF and Liberty. Writes honour the bit mask; a read of the
// word being written returns the old word.
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    always @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];

    always @(posedge wclk)
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

endmodule
