// Pipeline stages 2 and 3: lane skew correction, offset trim, saturation.
// Stage 2 forms k * (x[i] - x[i-1]) as Booth partial products, kept in
// carry-save form, and x - offset beside it. Stage 3 adds the product to
// (x - offset) * 128, so one carry-propagate add gives y - offset scaled by
// 128, and dropping the low seven bits rounds toward minus infinity.
module rxeq_ch_deskew (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire        in_shot,
    input  wire [9:0]  sample0,
    input  wire [9:0]  sample1,
    input  wire [9:0]  previous,
    input  wire [7:0]  deskew_k0,
    input  wire [7:0]  deskew_k1,
    input  wire [11:0] trim_offset0,
    input  wire [11:0] trim_offset1,
    output reg         early_valid,
    output reg         early_shot,
    output reg         out_valid,
    output reg         out_shot,
    output wire [11:0] trimmed0,
    output wire [11:0] trimmed1
);

    localparam WIDTH = 21;

    // Each Booth row gave up 2^(11+2k) when its sign bit was inverted. The
    // sum of those is 1360 * 128, which is paid back through x - offset.
    localparam [13:0] BOOTH_CONSTANT = 14'd1360;

    // Stage 2 differences
    wire [10:0] difference0;
    wire [10:0] difference1;

    rxeq_ch_adder #(
        .WIDTH(11)
    ) u_difference0 (
        .a       ({sample0[9], sample0}),
        .b       (~{previous[9], previous}),
        .carry_in(1'b1),
        .sum     (difference0)
    );

    rxeq_ch_adder #(
        .WIDTH(11)
    ) u_difference1 (
        .a       ({sample1[9], sample1}),
        .b       (~{sample0[9], sample0}),
        .carry_in(1'b1),
        .sum     (difference1)
    );

    // Stage 2 products in carry-save form
    wire [3:0]         k0_one;
    wire [3:0]         k0_two;
    wire [3:0]         k0_negate;
    wire [3:0]         k1_one;
    wire [3:0]         k1_two;
    wire [3:0]         k1_negate;
    wire [5*WIDTH-1:0] booth0;
    wire [5*WIDTH-1:0] booth1;
    wire [3*WIDTH-1:0] product0;
    wire [3*WIDTH-1:0] product1;

    rxeq_ch_booth_encode #(
        .COEF_WIDTH(8)
    ) u_encode0 (
        .coef  (deskew_k0),
        .one   (k0_one),
        .two   (k0_two),
        .negate(k0_negate)
    );

    rxeq_ch_booth #(
        .DIGITS      (4),
        .SAMPLE_WIDTH(11),
        .WIDTH       (WIDTH)
    ) u_booth0 (
        .one   (k0_one),
        .two   (k0_two),
        .negate(k0_negate),
        .sample(difference0),
        .rows  (booth0)
    );

    rxeq_ch_booth_encode #(
        .COEF_WIDTH(8)
    ) u_encode1 (
        .coef  (deskew_k1),
        .one   (k1_one),
        .two   (k1_two),
        .negate(k1_negate)
    );

    rxeq_ch_booth #(
        .DIGITS      (4),
        .SAMPLE_WIDTH(11),
        .WIDTH       (WIDTH)
    ) u_booth1 (
        .one   (k1_one),
        .two   (k1_two),
        .negate(k1_negate),
        .sample(difference1),
        .rows  (booth1)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (5),
        .ROWS_OUT(3)
    ) u_product0 (
        .rows_in (booth0),
        .rows_out(product0)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (5),
        .ROWS_OUT(3)
    ) u_product1 (
        .rows_in (booth1),
        .rows_out(product1)
    );

    // Stage 2 base, off the product path
    wire [13:0] base0;
    wire [13:0] base1;

    assign base0 = {{4{sample0[9]}}, sample0} - {{2{trim_offset0[11]}}, trim_offset0} - BOOTH_CONSTANT;
    assign base1 = {{4{sample1[9]}}, sample1} - {{2{trim_offset1[11]}}, trim_offset1} - BOOTH_CONSTANT;

    wire [3*WIDTH-1:0] product0_stage2;
    wire [3*WIDTH-1:0] product1_stage2;
    wire [13:0]        base0_stage2;
    wire [13:0]        base1_stage2;

    rxeq_ch_gated_reg #(
        .WIDTH(6*WIDTH+28)
    ) u_stage2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (in_valid),
        .test_enable(test_enable),
        .d          ({product1, product0, base1, base0}),
        .q          ({product1_stage2, product0_stage2, base1_stage2, base0_stage2})
    );

    // Stage 3 sum, trim and saturation
    wire [2*WIDTH-1:0] reduced0;
    wire [2*WIDTH-1:0] reduced1;
    wire [WIDTH-1:0]   scaled0;
    wire [WIDTH-1:0]   scaled1;
    wire [11:0]        saturated0;
    wire [11:0]        saturated1;

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (4),
        .ROWS_OUT(2)
    ) u_terms0 (
        .rows_in ({{base0_stage2, 7'd0}, product0_stage2}),
        .rows_out(reduced0)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (4),
        .ROWS_OUT(2)
    ) u_terms1 (
        .rows_in ({{base1_stage2, 7'd0}, product1_stage2}),
        .rows_out(reduced1)
    );

    rxeq_ch_adder #(
        .WIDTH(WIDTH)
    ) u_sum0 (
        .a       (reduced0[WIDTH-1:0]),
        .b       (reduced0[2*WIDTH-1:WIDTH]),
        .carry_in(1'b0),
        .sum     (scaled0)
    );

    rxeq_ch_adder #(
        .WIDTH(WIDTH)
    ) u_sum1 (
        .a       (reduced1[WIDTH-1:0]),
        .b       (reduced1[2*WIDTH-1:WIDTH]),
        .carry_in(1'b0),
        .sum     (scaled1)
    );

    rxeq_ch_saturate #(
        .IN_WIDTH (WIDTH-7),
        .OUT_WIDTH(12)
    ) u_saturate0 (
        .value_in (scaled0[WIDTH-1:7]),
        .value_out(saturated0)
    );

    rxeq_ch_saturate #(
        .IN_WIDTH (WIDTH-7),
        .OUT_WIDTH(12)
    ) u_saturate1 (
        .value_in (scaled1[WIDTH-1:7]),
        .value_out(saturated1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(24)
    ) u_stage3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (early_valid),
        .test_enable(test_enable),
        .d          ({saturated1, saturated0}),
        .q          ({trimmed1, trimmed0})
    );

    // Valid and shot
    always @(posedge clk)
        if (!rst_n) begin
            early_valid <= 1'b0;
            early_shot  <= 1'b0;
            out_valid   <= 1'b0;
            out_shot    <= 1'b0;
        end else begin
            early_valid <= in_valid;
            early_shot  <= in_shot;
            out_valid   <= early_valid;
            out_shot    <= early_shot;
        end

endmodule
