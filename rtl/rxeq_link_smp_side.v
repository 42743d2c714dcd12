// Sample side of the link. The decoder reads a packet's words ahead and
// commits the read pointer when the packet has been carried out, together
// with the packet's reply words. A sample reset rewinds to the committed
// pointers. A clear request from the configuration side is answered in any
// reset state, because the handshake flops take no reset.
module rxeq_link_smp_side (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       clear_request,
    input  wire       finishing,
    output reg        clear_acknowledge,
    output wire       link_open,

    input  wire [4:0] request_write_gray,
    output wire [4:0] request_read_gray,
    output wire [3:0] request_read_index,
    output wire [4:0] request_count,
    input  wire       request_take,
    input  wire       request_commit,

    input  wire [4:0] response_read_gray,
    output wire [4:0] response_write_gray,
    output wire [3:0] response_write_index,
    output wire [4:0] response_free,
    input  wire       response_write,
    input  wire       response_commit
);

    // Crossings in
    wire       clear_seen;
    wire [4:0] request_write_position;
    wire [4:0] response_read_position;

    rxeq_sync u_clear_sync (
        .clk     (clk),
        .data_in (clear_request),
        .data_out(clear_seen)
    );

    rxeq_link_gray_import u_request_write_import (
        .clk     (clk),
        .gray    (request_write_gray),
        .position(request_write_position)
    );

    rxeq_link_gray_import u_response_read_import (
        .clk     (clk),
        .gray    (response_read_gray),
        .position(response_read_position)
    );

    // Clear handshake
    reg [3:0] settle_shift;
    wire      clearing;

    assign clearing = clear_seen && !finishing;

    // A shift register rather than a counter, so that it fills with known
    // values from any power-up state without a reset of its own.
    always @(posedge clk) begin
        if (clearing)
            settle_shift <= {settle_shift[2:0], 1'b1};
        else
            settle_shift <= 4'd0;
        clear_acknowledge <= clearing && settle_shift[3];
    end

    assign link_open = !clear_seen && !clear_acknowledge;

    // FIFO pointers
    reg  [4:0] read_position;
    reg  [4:0] read_committed;
    reg  [4:0] write_position;
    reg  [4:0] write_committed;
    wire [4:0] read_position_next;
    wire [4:0] write_position_next;
    wire [4:0] response_used;

    assign read_position_next = read_position + {4'd0, request_take};
    assign write_position_next = write_position + {4'd0, response_write};

    always @(posedge clk)
        if (clearing) begin
            read_position <= 5'd0;
            read_committed <= 5'd0;
            write_position <= 5'd0;
            write_committed <= 5'd0;
        end else if (!rst_n) begin
            read_position <= read_committed;
            write_position <= write_committed;
        end else begin
            read_position <= read_position_next;
            write_position <= write_position_next;
            if (request_commit)
                read_committed <= read_position_next;
            if (response_commit)
                write_committed <= write_position_next;
        end

    assign request_read_index = read_position[3:0];
    assign request_count = request_write_position - read_position;
    assign response_write_index = write_position[3:0];
    assign response_used = write_position - response_read_position;
    assign response_free = 5'd16 - response_used;

    rxeq_link_gray_export u_request_read_export (
        .clk      (clk),
        .clear    (clearing),
        .committed(read_committed),
        .gray     (request_read_gray)
    );

    rxeq_link_gray_export u_response_write_export (
        .clk      (clk),
        .clear    (clearing),
        .committed(write_committed),
        .gray     (response_write_gray)
    );

endmodule
