// Pipeline stage 1: ADC pair capture
module rxeq_ch_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        adc_valid,
    input  wire        adc_shot,
    input  wire [19:0] adc_data,
    output reg         pair_valid,
    output reg         pair_shot,
    output wire [9:0]  sample0,
    output wire [9:0]  sample1,
    output wire [9:0]  previous
);

    wire       primed;
    wire [9:0] previous_next;

    // Lane 0 looks back to lane 1 of the last valid pair, or to itself
    // for the first pair after reset
    assign previous_next = primed ? sample1 : adc_data[9:0];

    rxeq_ch_gated_reg #(
        .WIDTH(31)
    ) u_pair (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (adc_valid),
        .test_enable(test_enable),
        .d          ({1'b1, previous_next, adc_data}),
        .q          ({primed, previous, sample1, sample0})
    );

    always @(posedge clk)
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_shot  <= 1'b0;
        end else begin
            pair_valid <= adc_valid;
            pair_shot  <= adc_valid & adc_shot;
        end

endmodule
