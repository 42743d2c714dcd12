// Reset synchronizer: the domain leaves and enters reset on the third edge
// after the pin moves. In scan mode the tester drives the reset directly.
module rxeq_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    assign rst_n = scan_mode ? rst_pin_n : stage2;

endmodule
