// Radix-4 Booth partial products of one coefficient, given as digit
// selects, times one sample. Each row is made non-negative by inverting its
// sign bit, and the caller adds the constant that this leaves behind. The
// last row carries the negate bit of the top digit.
module rxeq_ch_booth #(
    parameter DIGITS       = 6,
    parameter SAMPLE_WIDTH = 12,
    parameter WIDTH        = 27
) (
    input  wire [DIGITS-1:0]           one,
    input  wire [DIGITS-1:0]           two,
    input  wire [DIGITS-1:0]           negate,
    input  wire [SAMPLE_WIDTH-1:0]     sample,
    output wire [(DIGITS+1)*WIDTH-1:0] rows
);

    wire [SAMPLE_WIDTH+1:0] sample_padded;

    assign sample_padded = {sample[SAMPLE_WIDTH-1], sample, 1'b0};

    genvar digit;
    genvar bit_index;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digit_gen
            wire [SAMPLE_WIDTH:0] partial;
            wire [WIDTH-1:0]      placed;

            // Select, shift and negate the sample
            for (bit_index = 0; bit_index <= SAMPLE_WIDTH; bit_index = bit_index + 1) begin : bit_gen
                assign partial[bit_index] = ((one[digit] & sample_padded[bit_index+1])
                                           | (two[digit] & sample_padded[bit_index])) ^ negate[digit];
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
