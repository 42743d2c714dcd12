// Output register of one channel toward the peak detector
module rxeq_output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        eq_valid,
    input  wire        eq_shot,
    input  wire [23:0] eq_data,
    output reg         pd_valid,
    output reg         pd_shot,
    output reg  [23:0] pd_data
);

    wire data_clk;

    always @(posedge clk)
        if (!rst_n) begin
            pd_valid <= 1'b0;
            pd_shot <= 1'b0;
        end else begin
            pd_valid <= eq_valid;
            pd_shot <= eq_shot && eq_valid;
        end

    rxeq_clock_gate u_data_gate (
        .clk_in     (clk),
        .enable     (eq_valid || !rst_n),
        .test_enable(scan_en),
        .clk_out    (data_clk)
    );

    always @(posedge data_clk)
        if (!rst_n)
            pd_data <= 24'd0;
        else
            pd_data <= eq_data;

endmodule
