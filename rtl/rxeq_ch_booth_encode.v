// Radix-4 Booth digit selects of a signed coefficient
module rxeq_ch_booth_encode #(
    parameter COEF_WIDTH = 12
) (
    input  wire [COEF_WIDTH-1:0]   coef,
    output wire [COEF_WIDTH/2-1:0] one,
    output wire [COEF_WIDTH/2-1:0] two,
    output wire [COEF_WIDTH/2-1:0] negate
);

    wire [COEF_WIDTH:0] coef_padded;

    assign coef_padded = {coef, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < COEF_WIDTH / 2; digit = digit + 1) begin : digit_gen
            wire high;
            wire middle;
            wire low;

            assign low    = coef_padded[2*digit];
            assign middle = coef_padded[2*digit+1];
            assign high   = coef_padded[2*digit+2];

            assign one[digit]    = middle ^ low;
            assign two[digit]    = (high & ~middle & ~low) | (~high & middle & low);
            assign negate[digit] = high;
        end
    endgenerate

endmodule
