// Two-parallel FIR, pipeline stages 4 to 7. Every pair of trimmed samples
// is multiplied by all taps at once, as radix-4 Booth partial products
// that are compressed in carry-save form over stages 4, 5 and 6. Stage 6
// also resolves the carry out of the ten fraction bits, so stage 7 only
// adds the upper bits, saturates and registers the output pair.
module rxeq_ch_fir #(
    parameter FIR_TAPS = 12
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_enable,
    input  wire                   in_valid,
    input  wire                   in_enabled,
    input  wire                   in_shot,
    input  wire [11:0]            sample0,
    input  wire [11:0]            sample1,
    input  wire [FIR_TAPS*6-1:0]  tap_one,
    input  wire [FIR_TAPS*6-1:0]  tap_two,
    input  wire [FIR_TAPS*6-1:0]  tap_negate,
    output reg                    eq_valid,
    output reg                    eq_shot,
    output wire [23:0]            eq_data
);

    localparam WIDTH       = 27;
    localparam HISTORY     = FIR_TAPS - 1;
    localparam ROWS        = 7 * FIR_TAPS + 1;
    localparam STAGE4_ROWS = 22;
    localparam STAGE5_ROWS = 4;
    localparam UPPER       = WIDTH - 10;

    // Each Booth row gave up 2^(12+2k) when its sign bit was inverted. The
    // constant row pays that back for every digit and tap, and also holds
    // the rounding half (512).
    localparam [WIDTH-1:0] ROW_CONSTANT = 512 - FIR_TAPS * 5591040;

    // Delay line
    wire [HISTORY*12-1:0]      history;
    wire [(HISTORY-1)*12-1:0]  history_inverted;
    wire [(FIR_TAPS+1)*12-1:0] window;
    wire [FIR_TAPS*12-1:0]     window_copy;

    assign window      = {history, sample0, sample1};
    assign window_copy = {~history_inverted, sample0, sample1};

    rxeq_ch_gated_reg #(
        .WIDTH(HISTORY*12)
    ) u_history (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (in_valid),
        .test_enable(test_enable),
        .d          (window[HISTORY*12-1:0]),
        .q          (history)
    );

    // Lane 1 reads its own copy of the delay line, which halves the fanout
    // of every sample bit. The copy is stored inverted so that synthesis
    // cannot merge it with the first one, and it resets to all ones, which
    // reads as zero samples.
    rxeq_ch_gated_reg #(
        .WIDTH      ((HISTORY-1)*12),
        .RESET_VALUE({((HISTORY-1)*12){1'b1}})
    ) u_history_copy (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (in_valid),
        .test_enable(test_enable),
        .d          (~window[(HISTORY-1)*12-1:0]),
        .q          (history_inverted)
    );

    // Partial products
    wire [ROWS*WIDTH-1:0] rows0;
    wire [ROWS*WIDTH-1:0] rows1;

    genvar tap;
    genvar row;
    generate
        for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin : product_gen
            wire [7*WIDTH-1:0] booth0;
            wire [7*WIDTH-1:0] booth1;

            rxeq_ch_booth #(
                .DIGITS      (6),
                .SAMPLE_WIDTH(12),
                .WIDTH       (WIDTH)
            ) u_booth0 (
                .one   (tap_one[tap*6 +: 6]),
                .two   (tap_two[tap*6 +: 6]),
                .negate(tap_negate[tap*6 +: 6]),
                .sample(window[(tap+1)*12 +: 12]),
                .rows  (booth0)
            );

            rxeq_ch_booth #(
                .DIGITS      (6),
                .SAMPLE_WIDTH(12),
                .WIDTH       (WIDTH)
            ) u_booth1 (
                .one   (tap_one[tap*6 +: 6]),
                .two   (tap_two[tap*6 +: 6]),
                .negate(tap_negate[tap*6 +: 6]),
                .sample(window_copy[tap*12 +: 12]),
                .rows  (booth1)
            );

            // Rows of equal weight from different taps sit side by side
            for (row = 0; row < 7; row = row + 1) begin : row_gen
                assign rows0[(row*FIR_TAPS+tap)*WIDTH +: WIDTH] = booth0[row*WIDTH +: WIDTH];
                assign rows1[(row*FIR_TAPS+tap)*WIDTH +: WIDTH] = booth1[row*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows0[7*FIR_TAPS*WIDTH +: WIDTH] = ROW_CONSTANT;
    assign rows1[7*FIR_TAPS*WIDTH +: WIDTH] = ROW_CONSTANT;

    // Stage 4 compression
    wire [STAGE4_ROWS*WIDTH-1:0] reduced4_lane0;
    wire [STAGE4_ROWS*WIDTH-1:0] reduced4_lane1;
    wire [STAGE4_ROWS*WIDTH-1:0] stage4_lane0;
    wire [STAGE4_ROWS*WIDTH-1:0] stage4_lane1;
    reg                          valid4;
    reg                          shot4;

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (ROWS),
        .ROWS_OUT(STAGE4_ROWS)
    ) u_csa4_lane0 (
        .rows_in (rows0),
        .rows_out(reduced4_lane0)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (ROWS),
        .ROWS_OUT(STAGE4_ROWS)
    ) u_csa4_lane1 (
        .rows_in (rows1),
        .rows_out(reduced4_lane1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(2*STAGE4_ROWS*WIDTH)
    ) u_stage4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (in_enabled),
        .test_enable(test_enable),
        .d          ({reduced4_lane1, reduced4_lane0}),
        .q          ({stage4_lane1, stage4_lane0})
    );

    // Stage 5 compression
    wire [STAGE5_ROWS*WIDTH-1:0] reduced5_lane0;
    wire [STAGE5_ROWS*WIDTH-1:0] reduced5_lane1;
    wire [STAGE5_ROWS*WIDTH-1:0] stage5_lane0;
    wire [STAGE5_ROWS*WIDTH-1:0] stage5_lane1;
    reg                          valid5;
    reg                          shot5;

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (STAGE4_ROWS),
        .ROWS_OUT(STAGE5_ROWS)
    ) u_csa5_lane0 (
        .rows_in (stage4_lane0),
        .rows_out(reduced5_lane0)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (STAGE4_ROWS),
        .ROWS_OUT(STAGE5_ROWS)
    ) u_csa5_lane1 (
        .rows_in (stage4_lane1),
        .rows_out(reduced5_lane1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(2*STAGE5_ROWS*WIDTH)
    ) u_stage5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (valid4),
        .test_enable(test_enable),
        .d          ({reduced5_lane1, reduced5_lane0}),
        .q          ({stage5_lane1, stage5_lane0})
    );

    // Stage 6 compression to two rows. Only the carry out of the fraction
    // bits is kept, because rounding drops them.
    wire [2*WIDTH-1:0] reduced6_lane0;
    wire [2*WIDTH-1:0] reduced6_lane1;
    wire [10:0]        fraction0;
    wire [10:0]        fraction1;
    wire [UPPER-1:0]   upper0_a;
    wire [UPPER-1:0]   upper0_b;
    wire [UPPER-1:0]   upper1_a;
    wire [UPPER-1:0]   upper1_b;
    wire               fraction_carry0;
    wire               fraction_carry1;
    reg                valid6;
    reg                shot6;

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (STAGE5_ROWS),
        .ROWS_OUT(2)
    ) u_csa6_lane0 (
        .rows_in (stage5_lane0),
        .rows_out(reduced6_lane0)
    );

    rxeq_ch_csa #(
        .WIDTH   (WIDTH),
        .ROWS_IN (STAGE5_ROWS),
        .ROWS_OUT(2)
    ) u_csa6_lane1 (
        .rows_in (stage5_lane1),
        .rows_out(reduced6_lane1)
    );

    rxeq_ch_adder #(
        .WIDTH(11)
    ) u_fraction0 (
        .a       ({1'b0, reduced6_lane0[9:0]}),
        .b       ({1'b0, reduced6_lane0[WIDTH +: 10]}),
        .carry_in(1'b0),
        .sum     (fraction0)
    );

    rxeq_ch_adder #(
        .WIDTH(11)
    ) u_fraction1 (
        .a       ({1'b0, reduced6_lane1[9:0]}),
        .b       ({1'b0, reduced6_lane1[WIDTH +: 10]}),
        .carry_in(1'b0),
        .sum     (fraction1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(4*UPPER+2)
    ) u_stage6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (valid5),
        .test_enable(test_enable),
        .d          ({fraction1[10], reduced6_lane1[WIDTH+10 +: UPPER], reduced6_lane1[10 +: UPPER],
                      fraction0[10], reduced6_lane0[WIDTH+10 +: UPPER], reduced6_lane0[10 +: UPPER]}),
        .q          ({fraction_carry1, upper1_b, upper1_a,
                      fraction_carry0, upper0_b, upper0_a})
    );

    // Stage 7 final add and saturation
    wire [UPPER-1:0] total0;
    wire [UPPER-1:0] total1;
    wire [11:0]      output0;
    wire [11:0]      output1;

    rxeq_ch_adder #(
        .WIDTH(UPPER)
    ) u_total0 (
        .a       (upper0_a),
        .b       (upper0_b),
        .carry_in(fraction_carry0),
        .sum     (total0)
    );

    rxeq_ch_adder #(
        .WIDTH(UPPER)
    ) u_total1 (
        .a       (upper1_a),
        .b       (upper1_b),
        .carry_in(fraction_carry1),
        .sum     (total1)
    );

    rxeq_ch_saturate #(
        .IN_WIDTH (UPPER),
        .OUT_WIDTH(12)
    ) u_saturate0 (
        .value_in (total0),
        .value_out(output0)
    );

    rxeq_ch_saturate #(
        .IN_WIDTH (UPPER),
        .OUT_WIDTH(12)
    ) u_saturate1 (
        .value_in (total1),
        .value_out(output1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(24)
    ) u_stage7 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (valid6),
        .test_enable(test_enable),
        .d          ({output1, output0}),
        .q          (eq_data)
    );

    // Valid and shot
    always @(posedge clk)
        if (!rst_n) begin
            valid4   <= 1'b0;
            shot4    <= 1'b0;
            valid5   <= 1'b0;
            shot5    <= 1'b0;
            valid6   <= 1'b0;
            shot6    <= 1'b0;
            eq_valid <= 1'b0;
            eq_shot  <= 1'b0;
        end else begin
            valid4   <= in_enabled;
            shot4    <= in_enabled & in_shot;
            valid5   <= valid4;
            shot5    <= shot4;
            valid6   <= valid5;
            shot6    <= shot5;
            eq_valid <= valid6;
            eq_shot  <= shot6;
        end

endmodule
