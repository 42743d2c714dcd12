// Carry-save reduction of ROWS_IN rows to ROWS_OUT rows, modulo 2^WIDTH.
// Each level takes rows four at a time into 4:2 compressors (three XOR
// delays) and a leftover group of three into a 3:2 adder. Rows may hold
// constant zero bits, and synthesis folds the adders that see them.
module rxeq_ch_csa #(
    parameter WIDTH    = 27,
    parameter ROWS_IN  = 85,
    parameter ROWS_OUT = 2
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    // 4:2 groups of a level, never going below ROWS_OUT
    function integer quad_groups;
        input integer rows;
        begin
            quad_groups = rows / 4;
            if (quad_groups > (rows - ROWS_OUT) / 2)
                quad_groups = (rows - ROWS_OUT) / 2;
        end
    endfunction

    // 3:2 groups of a level, from the rows the 4:2 groups left over
    function integer triple_groups;
        input integer rows;
        begin
            triple_groups = (rows - 4 * quad_groups(rows)) / 3;
            if (triple_groups > rows - ROWS_OUT - 2 * quad_groups(rows))
                triple_groups = rows - ROWS_OUT - 2 * quad_groups(rows);
        end
    endfunction

    function integer next_rows;
        input integer rows;
        begin
            next_rows = rows - 2 * quad_groups(rows) - triple_groups(rows);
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
            localparam ROWS    = rows_at(level);
            localparam QUADS   = quad_groups(ROWS);
            localparam TRIPLES = triple_groups(ROWS);
            localparam USED    = 4 * QUADS + 3 * TRIPLES;
            localparam BASE    = offset_at(level);
            localparam NEXT    = offset_at(level + 1);

            // 4:2 compressors. The lateral carry depends only on a, b and c,
            // so it does not ripple along the row.
            for (group = 0; group < QUADS; group = group + 1) begin : quad_gen
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;
                wire [WIDTH-1:0] d;
                wire [WIDTH-1:0] parity;
                wire [WIDTH-1:0] lateral;
                wire [WIDTH-1:0] lateral_in;
                wire [WIDTH-1:0] carry;

                assign a          = heap[BASE + (4*group)*WIDTH +: WIDTH];
                assign b          = heap[BASE + (4*group+1)*WIDTH +: WIDTH];
                assign c          = heap[BASE + (4*group+2)*WIDTH +: WIDTH];
                assign d          = heap[BASE + (4*group+3)*WIDTH +: WIDTH];
                assign parity     = a ^ b ^ c ^ d;
                assign lateral    = (a & b) | (a & c) | (b & c);
                assign lateral_in = {lateral[WIDTH-2:0], 1'b0};
                assign carry      = (parity & lateral_in) | (~parity & d);

                assign heap[NEXT + (2*group)*WIDTH +: WIDTH]   = parity ^ lateral_in;
                assign heap[NEXT + (2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
            end

            // 3:2 adders
            for (group = 0; group < TRIPLES; group = group + 1) begin : triple_gen
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;
                wire [WIDTH-1:0] majority;

                assign a        = heap[BASE + (4*QUADS+3*group)*WIDTH +: WIDTH];
                assign b        = heap[BASE + (4*QUADS+3*group+1)*WIDTH +: WIDTH];
                assign c        = heap[BASE + (4*QUADS+3*group+2)*WIDTH +: WIDTH];
                assign majority = (a & b) | (a & c) | (b & c);

                assign heap[NEXT + (2*QUADS+2*group)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign heap[NEXT + (2*QUADS+2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // Rows that wait for the next level
            for (row = USED; row < ROWS; row = row + 1) begin : pass_gen
                assign heap[NEXT + (row-USED+2*QUADS+2*TRIPLES)*WIDTH +: WIDTH] = heap[BASE + row*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows_out = heap[LAST_BASE +: ROWS_OUT*WIDTH];

endmodule
