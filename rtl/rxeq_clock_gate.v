// Clock gate wrapper; the flow maps it to the kit's ICG cell
module rxeq_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    reg enable_latched;

    always @*
        if (!clk_in)
            enable_latched = enable | test_enable;

    assign clk_out = clk_in & enable_latched;

endmodule
