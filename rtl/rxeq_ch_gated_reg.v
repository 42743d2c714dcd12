// Register group behind one clock gate, with a synchronous reset
module rxeq_ch_gated_reg #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             enable,
    input  wire             test_enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // The gate also opens during reset so that the group still clears
    rxeq_clock_gate u_gate (
        .clk_in     (clk),
        .enable     (enable | ~rst_n),
        .test_enable(test_enable),
        .clk_out    (gated_clk)
    );

    always @(posedge gated_clk)
        if (!rst_n)
            q <= RESET_VALUE;
        else
            q <= d;

endmodule
