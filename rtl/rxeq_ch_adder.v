// Kogge-Stone adder, sum modulo 2^WIDTH. Written out so that the carry
// depth does not depend on how synthesis maps its adders.
module rxeq_ch_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer log2_ceiling;
        input integer value;
        integer remaining;
        begin
            log2_ceiling = 0;
            for (remaining = value - 1; remaining > 0; remaining = remaining >> 1)
                log2_ceiling = log2_ceiling + 1;
        end
    endfunction

    localparam LEVELS = log2_ceiling(WIDTH);

    // Generate and propagate of each prefix level, level 0 first
    wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
    wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;
    wire [WIDTH-1:0]            half_sum;

    assign half_sum = a ^ b;

    // The carry input enters as the generate of bit 0
    assign generate_bits[WIDTH-1:0]  = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
    assign propagate_bits[WIDTH-1:0] = half_sum;

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : level_gen
            for (position = 0; position < WIDTH; position = position + 1) begin : bit_gen
                if (position >= (1 << level)) begin : combine_gen
                    assign generate_bits[(level+1)*WIDTH + position] =
                        generate_bits[level*WIDTH + position]
                        | (propagate_bits[level*WIDTH + position] & generate_bits[level*WIDTH + position - (1 << level)]);
                    assign propagate_bits[(level+1)*WIDTH + position] =
                        propagate_bits[level*WIDTH + position] & propagate_bits[level*WIDTH + position - (1 << level)];
                end else begin : pass_gen
                    assign generate_bits[(level+1)*WIDTH + position]  = generate_bits[level*WIDTH + position];
                    assign propagate_bits[(level+1)*WIDTH + position] = propagate_bits[level*WIDTH + position];
                end
            end
        end
    endgenerate

    assign sum = half_sum ^ {generate_bits[LEVELS*WIDTH +: WIDTH-1], carry_in};

endmodule
