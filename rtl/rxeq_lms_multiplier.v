// Booth partial products of a signed multiplicand, reduced to carry-save form
module rxeq_lms_multiplier #(
    parameter MULTIPLICAND_WIDTH = 20,
    parameter DIGITS             = 6,
    parameter WIDTH              = 32,
    parameter CORRECTED          = 1
) (
    input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  wire [DIGITS-1:0]             digit_negative,
    input  wire [DIGITS-1:0]             digit_one,
    input  wire [DIGITS-1:0]             digit_two,
    output wire [WIDTH-1:0]              sum,
    output wire [WIDTH-1:0]              carry
);

    localparam A = MULTIPLICAND_WIDTH;

    // Each partial product carries an inverted sign bit in place of its sign
    // extension, which leaves an offset of sum(2^(2k+A)). With CORRECTED = 0
    // the offset stays in sum + carry and the user removes it.
    function [WIDTH-1:0] sign_offset;
        input integer digits;
        integer digit;
        begin
            sign_offset = {WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1)
                sign_offset = sign_offset + ({{(WIDTH-1){1'b0}}, 1'b1} << (2*digit + A));
        end
    endfunction

    localparam [WIDTH-1:0] CORRECTION = CORRECTED ? (~sign_offset(DIGITS) + 1'b1) : {WIDTH{1'b0}};
    localparam ROWS = DIGITS + 1;

    wire [A:0] single = {multiplicand[A-1], multiplicand};
    wire [A:0] double = {multiplicand, 1'b0};
    wire [ROWS*WIDTH-1:0] rows;

    // The +1 of a negative digit k rides in row k+1, below that row's own bits.
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
            wire [A:0] selected = ({(A+1){digit_one[digit]}} & single) | ({(A+1){digit_two[digit]}} & double);
            wire [A:0] partial = selected ^ {(A+1){digit_negative[digit]}};
            wire [WIDTH-1:0] placed = {{(WIDTH-A-1){1'b0}}, !partial[A], partial[A-1:0]} << (2*digit);

            if (digit == 0) begin : g_first
                assign rows[0 +: WIDTH] = placed;
            end else begin : g_next
                assign rows[digit*WIDTH +: WIDTH] = placed | ({{(WIDTH-1){1'b0}}, digit_negative[digit-1]} << (2*digit - 2));
            end
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = CORRECTION + ({{(WIDTH-1){1'b0}}, digit_negative[DIGITS-1]} << (2*DIGITS - 2));

    rxeq_lms_csa_tree #(
        .ROWS (ROWS),
        .WIDTH(WIDTH)
    ) u_tree (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
    );

endmodule
