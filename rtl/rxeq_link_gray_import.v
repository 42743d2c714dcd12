// Far-side Gray pointer, synchronized and converted to binary
module rxeq_link_gray_import (
    input  wire       clk,
    input  wire [4:0] gray,
    output reg  [4:0] position
);

    wire [4:0] gray_synced;

    rxeq_sync #(
        .WIDTH(5)
    ) u_sync (
        .clk     (clk),
        .data_in (gray),
        .data_out(gray_synced)
    );

    always @(posedge clk) begin
        position[4] <= gray_synced[4];
        position[3] <= ^gray_synced[4:3];
        position[2] <= ^gray_synced[4:2];
        position[1] <= ^gray_synced[4:1];
        position[0] <= ^gray_synced[4:0];
    end

endmodule
