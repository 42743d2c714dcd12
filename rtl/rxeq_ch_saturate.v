// Clamp a signed value to a narrower signed range
module rxeq_ch_saturate #(
    parameter IN_WIDTH  = 14,
    parameter OUT_WIDTH = 12
) (
    input  wire [IN_WIDTH-1:0]  value_in,
    output wire [OUT_WIDTH-1:0] value_out
);

    wire sign;
    wire in_range;

    assign sign     = value_in[IN_WIDTH-1];
    assign in_range = (value_in[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){1'b0}})
                    | (value_in[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){1'b1}});

    assign value_out = in_range ? value_in[OUT_WIDTH-1:0] : {sign, {(OUT_WIDTH-1){~sign}}};

endmodule
