// Carry-save adder tree, ROWS addends to a sum and a carry row, modulo 2^WIDTH
module rxeq_lms_csa_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    function integer rows_after;
        input integer count;
        input integer levels;
        integer level;
        begin
            rows_after = count;
            for (level = 0; level < levels; level = level + 1)
                if (rows_after > 2)
                    rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
    endfunction

    function integer level_count;
        input integer count;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 16; level = level + 1)
                if (rows_after(count, level) > 2)
                    level_count = level + 1;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    wire [(LEVELS+1)*ROWS*WIDTH-1:0] stage;

    assign stage[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam INPUTS = rows_after(ROWS, level);
            localparam GROUPS = INPUTS / 3;
            localparam PASSED = INPUTS % 3;
            localparam OUTPUTS = 2 * GROUPS + PASSED;
            localparam IN_BASE = level * ROWS * WIDTH;
            localparam OUT_BASE = (level + 1) * ROWS * WIDTH;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = stage[IN_BASE + 3*group*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = stage[IN_BASE + (3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = stage[IN_BASE + (3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign stage[OUT_BASE + 2*group*WIDTH +: WIDTH] = a ^ b ^ c;
                assign stage[OUT_BASE + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (group = 0; group < PASSED; group = group + 1) begin : g_passed
                assign stage[OUT_BASE + (2*GROUPS+group)*WIDTH +: WIDTH] = stage[IN_BASE + (3*GROUPS+group)*WIDTH +: WIDTH];
            end

            if (OUTPUTS < ROWS) begin : g_unused
                assign stage[OUT_BASE + OUTPUTS*WIDTH +: (ROWS-OUTPUTS)*WIDTH] = {(ROWS-OUTPUTS)*WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum = stage[LEVELS*ROWS*WIDTH +: WIDTH];
    assign carry = stage[LEVELS*ROWS*WIDTH + WIDTH +: WIDTH];

endmodule
