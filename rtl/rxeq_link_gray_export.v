// Gray pointer exported to the far clock domain, one word per clock
module rxeq_link_gray_export (
    input  wire       clk,
    input  wire       clear,
    input  wire [4:0] committed,
    output reg  [4:0] gray
);

    wire [4:0] position;
    wire [4:0] position_next;
    wire [4:0] gray_next;
    wire [4:0] gray_change;

    // The Gray register is the only state, so even a random power-up value
    // steps by one bit at a time.
    assign position[4] = gray[4];
    assign position[3] = ^gray[4:3];
    assign position[2] = ^gray[4:2];
    assign position[1] = ^gray[4:1];
    assign position[0] = ^gray[4:0];

    // A packet commit can move the committed pointer by several words. We walk
    // toward it one word per clock so that the far synchronizer never samples
    // more than one changing bit.
    assign position_next = clear ? 5'd0 : (position == committed) ? position : position + 5'd1;
    assign gray_next = position_next ^ (position_next >> 1);
    assign gray_change = gray_next ^ gray;

    always @(posedge clk) begin
        // Case equality keeps the unknown pointers of power-up, before the
        // first clear, from firing the check in a four-state simulation.
        assert (clear !== 1'b0 || ^gray_change === 1'bx || (gray_change & (gray_change - 5'd1)) == 5'd0);
        gray <= gray_next;
    end

endmodule
