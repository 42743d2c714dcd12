// The averager never sees a shot flag without its valid flag
module shot_valid_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_valid,
    input  wire        adc_shot,
    input  wire [19:0] adc_data,
    input  wire [7:0]  deskew_k0,
    input  wire [7:0]  deskew_k1,
    input  wire [11:0] trim_offset0,
    input  wire [11:0] trim_offset1
);
    wire valid1, shot1, valid2, shot2, valid3, shot3;
    wire [9:0] sample0, sample1, previous;
    wire [11:0] trimmed0, trimmed1;

    rxeq_ch_capture u_capture (
        .clk(clk), .rst_n(rst_n), .test_enable(scan_en),
        .adc_valid(adc_valid), .adc_shot(adc_shot), .adc_data(adc_data),
        .pair_valid(valid1), .pair_shot(shot1),
        .sample0(sample0), .sample1(sample1), .previous(previous));

    rxeq_ch_deskew u_deskew (
        .clk(clk), .rst_n(rst_n), .test_enable(scan_en),
        .in_valid(valid1), .in_shot(shot1),
        .sample0(sample0), .sample1(sample1), .previous(previous),
        .deskew_k0(deskew_k0), .deskew_k1(deskew_k1),
        .trim_offset0(trim_offset0), .trim_offset1(trim_offset1),
        .early_valid(valid2), .early_shot(shot2),
        .out_valid(valid3), .out_shot(shot3),
        .trimmed0(trimmed0), .trimmed1(trimmed1));

    // from any start state, once three edges have passed
    reg [1:0] edges = 2'd0;
    always @(posedge clk)
        if (edges != 2'd3)
            edges <= edges + 2'd1;

    // each stage holds once its input has passed through
    always @* begin
        if (edges >= 2'd1)
            assert (!shot1 || valid1);
        if (edges >= 2'd2)
            assert (!shot2 || valid2);
        if (edges == 2'd3)
            assert (!shot3 || valid3);
    end
endmodule
