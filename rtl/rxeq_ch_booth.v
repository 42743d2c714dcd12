// Radix-4 Booth partial products of one coefficient times one sample. Each
// row is made non-negative by inverting its sign bit, and the caller adds
// the constant that this leaves behind. The last row carries the negate bit
// of the top digit.
module rxeq_ch_booth #(
    parameter COEF_WIDTH   = 12,
    parameter SAMPLE_WIDTH = 12,
    parameter WIDTH        = 27
) (
    input  wire [COEF_WIDTH-1:0]                coef,
    input  wire [SAMPLE_WIDTH-1:0]              sample,
    output wire [(COEF_WIDTH/2+1)*WIDTH-1:0]    rows
);

    localparam DIGITS = COEF_WIDTH / 2;

    wire [COEF_WIDTH:0]     coef_padded;
    wire [SAMPLE_WIDTH+1:0] sample_padded;
    wire [DIGITS-1:0]       negate;

    assign coef_padded   = {coef, 1'b0};
    assign sample_padded = {sample[SAMPLE_WIDTH-1], sample, 1'b0};

    genvar digit;
    genvar bit_index;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digit_gen
            wire                  high;
            wire                  middle;
            wire                  low;
            wire                  one;
            wire                  two;
            wire [SAMPLE_WIDTH:0] partial;
            wire [WIDTH-1:0]      placed;

            // Digit encode
            assign low    = coef_padded[2*digit];
            assign middle = coef_padded[2*digit+1];
            assign high   = coef_padded[2*digit+2];
            assign one    = middle ^ low;
            assign two    = (high & ~middle & ~low) | (~high & middle & low);

            assign negate[digit] = high;

            // Select, shift and negate the sample
            for (bit_index = 0; bit_index <= SAMPLE_WIDTH; bit_index = bit_index + 1) begin : bit_gen
                assign partial[bit_index] = ((one & sample_padded[bit_index+1])
                                           | (two & sample_padded[bit_index])) ^ high;
            end

            // Row placement, with the previous digit's negate bit below
            assign placed = {{(WIDTH-SAMPLE_WIDTH-1){1'b0}}, ~partial[SAMPLE_WIDTH], partial[SAMPLE_WIDTH-1:0]}
                            << (2*digit);

            if (digit == 0) begin : first_gen
                assign rows[digit*WIDTH +: WIDTH] = placed;
            end else begin : next_gen
                wire [WIDTH-1:0] carry_in;

                assign carry_in = {{(WIDTH-1){1'b0}}, negate[digit-1]} << (2*digit-2);
                assign rows[digit*WIDTH +: WIDTH] = placed | carry_in;
            end
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = {{(WIDTH-1){1'b0}}, negate[DIGITS-1]} << (2*DIGITS-2);

endmodule
