// LMS lane pair: one filter MAC and one update MAC over four taps held in a rotating ring
module rxeq_lms_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        weight_load,
    input  wire [79:0] weight_load_data,
    input  wire        ring_enable,
    output wire [79:0] ring,

    input  wire [83:0] samples,
    input  wire [1:0]  slot,

    input  wire        filter_issue,
    input  wire        filter_partial_enable,
    output wire [31:0] filter_sum,
    output wire [31:0] filter_carry,

    input  wire        update_issue,
    input  wire [7:0]  update_digit_negative,
    input  wire [7:0]  update_digit_one,
    input  wire [7:0]  update_digit_two,
    input  wire [4:0]  update_shift,
    input  wire        update_partial_enable,
    input  wire        update_term_enable,
    input  wire        update_write
);

    wire reset_active = !rst_n;

    // The ring turns once a cycle, so position k holds tap (phase + k) mod 4.
    // The filter takes tap c from position 3 one cycle after slot c, and the
    // update of tap c meets it at position 1 three cycles after slot c.
    wire        ring_clock;
    reg  [19:0] position0;
    reg  [19:0] position1;
    reg  [19:0] position2;
    reg  [19:0] position3;
    wire [19:0] write_value;

    rxeq_clock_gate u_gate_ring (
        .clk_in     (clk),
        .enable     (weight_load | ring_enable | reset_active),
        .test_enable(scan_en),
        .clk_out    (ring_clock)
    );

    always @(posedge ring_clock)
        if (!rst_n) begin
            position0 <= 20'd0;
            position1 <= 20'd0;
            position2 <= 20'd0;
            position3 <= 20'd0;
        end else if (weight_load) begin
            position0 <= weight_load_data[19:0];
            position1 <= weight_load_data[39:20];
            position2 <= weight_load_data[59:40];
            position3 <= weight_load_data[79:60];
        end else begin
            position0 <= update_write ? write_value : position1;
            position1 <= position2;
            position2 <= position3;
            position3 <= position0;
        end

    assign ring = {position3, position2, position1, position0};

    // filter sample x[i-j]
    wire        filter_sample_clock;
    reg  [11:0] filter_sample;

    rxeq_clock_gate u_gate_filter_sample (
        .clk_in     (clk),
        .enable     (filter_issue | reset_active),
        .test_enable(scan_en),
        .clk_out    (filter_sample_clock)
    );

    always @(posedge filter_sample_clock)
        if (!rst_n)
            filter_sample <= 12'd0;
        else
            filter_sample <= samples[12*slot +: 12];

    // filter product w[j] * x[i-j], carry-save
    wire [5:0]  filter_digit_negative;
    wire [5:0]  filter_digit_one;
    wire [5:0]  filter_digit_two;
    wire [31:0] filter_partial_sum;
    wire [31:0] filter_partial_carry;

    rxeq_lms_booth_encoder #(
        .WIDTH(12)
    ) u_filter_encoder (
        .multiplier    (filter_sample),
        .digit_negative(filter_digit_negative),
        .digit_one     (filter_digit_one),
        .digit_two     (filter_digit_two)
    );

    rxeq_lms_multiplier #(
        .MULTIPLICAND_WIDTH(20),
        .DIGITS            (6),
        .WIDTH             (32),
        .CORRECTED         (0)
    ) u_filter_multiplier (
        .multiplicand  (position3),
        .digit_negative(filter_digit_negative),
        .digit_one     (filter_digit_one),
        .digit_two     (filter_digit_two),
        .sum           (filter_partial_sum),
        .carry         (filter_partial_carry)
    );

    wire       filter_partial_clock;
    reg [31:0] filter_sum_row;
    reg [31:0] filter_carry_row;

    rxeq_clock_gate u_gate_filter_partial (
        .clk_in     (clk),
        .enable     (filter_partial_enable | reset_active),
        .test_enable(scan_en),
        .clk_out    (filter_partial_clock)
    );

    always @(posedge filter_partial_clock)
        if (!rst_n) begin
            filter_sum_row   <= 32'd0;
            filter_carry_row <= 32'd0;
        end else begin
            filter_sum_row   <= filter_partial_sum;
            filter_carry_row <= filter_partial_carry;
        end

    assign filter_sum = filter_sum_row;
    assign filter_carry = filter_carry_row;

    // update sample x[i-3-j]
    wire        update_sample_clock;
    reg  [11:0] update_sample;

    rxeq_clock_gate u_gate_update_sample (
        .clk_in     (clk),
        .enable     (update_issue | reset_active),
        .test_enable(scan_en),
        .clk_out    (update_sample_clock)
    );

    always @(posedge update_sample_clock)
        if (!rst_n)
            update_sample <= 12'd0;
        else
            update_sample <= samples[12*slot+36 +: 12];

    // update product e[i-3] * x[i-3-j], carry-save
    wire [27:0] update_partial_sum;
    wire [27:0] update_partial_carry;

    rxeq_lms_multiplier #(
        .MULTIPLICAND_WIDTH(12),
        .DIGITS            (8),
        .WIDTH             (28),
        .CORRECTED         (1)
    ) u_update_multiplier (
        .multiplicand  (update_sample),
        .digit_negative(update_digit_negative),
        .digit_one     (update_digit_one),
        .digit_two     (update_digit_two),
        .sum           (update_partial_sum),
        .carry         (update_partial_carry)
    );

    wire       update_partial_clock;
    reg [27:0] update_sum_row;
    reg [27:0] update_carry_row;

    rxeq_clock_gate u_gate_update_partial (
        .clk_in     (clk),
        .enable     (update_partial_enable | reset_active),
        .test_enable(scan_en),
        .clk_out    (update_partial_clock)
    );

    always @(posedge update_partial_clock)
        if (!rst_n) begin
            update_sum_row   <= 28'd0;
            update_carry_row <= 28'd0;
        end else begin
            update_sum_row   <= update_partial_sum;
            update_carry_row <= update_partial_carry;
        end

    // resolve and shift by mu
    wire [27:0] update_product = update_sum_row + update_carry_row;

    wire       update_term_clock;
    reg [27:0] update_term;

    rxeq_clock_gate u_gate_update_term (
        .clk_in     (clk),
        .enable     (update_term_enable | reset_active),
        .test_enable(scan_en),
        .clk_out    (update_term_clock)
    );

    always @(posedge update_term_clock)
        if (!rst_n)
            update_term <= 28'd0;
        else
            update_term <= $signed(update_product) >>> update_shift;

    // Weight write-back with 20-bit saturation. A term beyond 21 bits saturates
    // the weight by its own sign, so the adder only needs the low 21 bits.
    wire        term_large = (update_term[27:20] != 8'h00) & (update_term[27:20] != 8'hFF);
    wire [21:0] write_sum = {{2{position1[19]}}, position1} + {update_term[20], update_term[20:0]};
    wire        write_in_range = (write_sum[21:19] == 3'b000) | (write_sum[21:19] == 3'b111);
    wire        write_negative = term_large ? update_term[27] : write_sum[21];

    assign write_value = (write_in_range & !term_large) ? write_sum[19:0] : {write_negative, {19{!write_negative}}};

endmodule
