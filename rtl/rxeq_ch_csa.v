// Carry-save reduction of ROWS_IN rows to ROWS_OUT rows with levels of 3:2
// adders. The sum is kept modulo 2^WIDTH. Constant zero bits in the rows
// are expected, and synthesis folds the adders that see them.
module rxeq_ch_csa #(
    parameter WIDTH    = 27,
    parameter ROWS_IN  = 85,
    parameter ROWS_OUT = 2
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    // Rows after one level, never fewer than ROWS_OUT
    function integer next_rows;
        input integer rows;
        integer groups;
        begin
            groups = rows / 3;
            if (groups > rows - ROWS_OUT)
                groups = rows - ROWS_OUT;
            next_rows = rows - groups;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer step;
        begin
            rows_at = ROWS_IN;
            for (step = 0; step < level; step = step + 1)
                rows_at = next_rows(rows_at);
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer step;
        begin
            level_count = 0;
            for (step = 0; step < 64; step = step + 1)
                if (rows > ROWS_OUT) begin
                    rows        = next_rows(rows);
                    level_count = level_count + 1;
                end
        end
    endfunction

    // First bit of each level in the heap
    function integer offset_at;
        input integer level;
        integer step;
        begin
            offset_at = 0;
            for (step = 0; step < level; step = step + 1)
                offset_at = offset_at + rows_at(step) * WIDTH;
        end
    endfunction

    localparam LEVELS    = level_count(ROWS_IN);
    localparam HEAP_BITS = offset_at(LEVELS + 1);
    localparam LAST_BASE = offset_at(LEVELS);

    wire [HEAP_BITS-1:0] heap;

    assign heap[ROWS_IN*WIDTH-1:0] = rows_in;

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : level_gen
            localparam ROWS   = rows_at(level);
            localparam GROUPS = ROWS - rows_at(level + 1);
            localparam BASE   = offset_at(level);
            localparam NEXT   = offset_at(level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : adder_gen
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;
                wire [WIDTH-1:0] majority;

                assign a        = heap[BASE + (3*group)*WIDTH +: WIDTH];
                assign b        = heap[BASE + (3*group+1)*WIDTH +: WIDTH];
                assign c        = heap[BASE + (3*group+2)*WIDTH +: WIDTH];
                assign majority = (a & b) | (a & c) | (b & c);

                assign heap[NEXT + (2*group)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign heap[NEXT + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (row = 3*GROUPS; row < ROWS; row = row + 1) begin : pass_gen
                assign heap[NEXT + (row-GROUPS)*WIDTH +: WIDTH] = heap[BASE + row*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows_out = heap[LAST_BASE +: ROWS_OUT*WIDTH];

endmodule
