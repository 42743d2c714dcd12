// Synthesis view of the clock gate wrapper
module rxeq_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk_in),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(clk_out)
    );

endmodule
