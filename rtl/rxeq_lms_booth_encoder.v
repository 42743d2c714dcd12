// Radix-4 Booth digits of a signed multiplier
module rxeq_lms_booth_encoder #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0]   multiplier,
    output wire [WIDTH/2-1:0] digit_negative,
    output wire [WIDTH/2-1:0] digit_one,
    output wire [WIDTH/2-1:0] digit_two
);

    wire [WIDTH:0] bits = {multiplier, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin : g_digit
            wire high = bits[2*digit+2];
            wire middle = bits[2*digit+1];
            wire low = bits[2*digit];

            assign digit_negative[digit] = high;
            assign digit_one[digit] = middle ^ low;
            assign digit_two[digit] = (high & !middle & !low) | (!high & middle & low);
        end
    endgenerate

endmodule
