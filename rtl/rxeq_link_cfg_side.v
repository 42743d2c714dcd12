// Configuration side of the link. It frames host words into whole packets,
// commits each packet to the request FIFO when its last word arrives, and
// drains committed replies onto cfg_rsp. In its own reset it asks the sample
// side to clear, clears its own half once answered, and completes the whole
// handshake inside the reset, so that cfg_ready opens as soon as it ends.
module rxeq_link_cfg_side (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_smp_pin_n,
    input  wire        scan_en,

    input  wire        cfg_valid,
    output reg         cfg_ready,
    input  wire [31:0] cfg_data,
    output reg         cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output reg  [31:0] cfg_rsp_data,

    output wire        request_write,
    output wire [3:0]  request_write_index,
    output wire [4:0]  request_write_gray,
    input  wire [4:0]  request_read_gray,

    output wire [3:0]  response_read_index,
    input  wire [31:0] response_read_data,
    output wire [4:0]  response_read_gray,
    input  wire [4:0]  response_write_gray,

    output reg         clear_request,
    input  wire        clear_acknowledge
);

    localparam LINK_REQUEST = 3'd0;
    localparam LINK_SETTLE  = 3'd1;
    localparam LINK_RELEASE = 3'd2;
    localparam LINK_HELD    = 3'd3;
    localparam LINK_OPEN    = 3'd4;

    localparam OPCODE_READ = 4'h2;

    // Crossings in
    wire       acknowledge_seen;
    wire       smp_running;
    wire [4:0] request_read_position;
    wire [4:0] response_write_position;

    rxeq_sync u_acknowledge_sync (
        .clk     (clk),
        .data_in (clear_acknowledge),
        .data_out(acknowledge_seen)
    );

    rxeq_sync u_smp_reset_sync (
        .clk     (clk),
        .data_in (rst_smp_pin_n),
        .data_out(smp_running)
    );

    rxeq_link_gray_import u_request_read_import (
        .clk     (clk),
        .gray    (request_read_gray),
        .position(request_read_position)
    );

    rxeq_link_gray_import u_response_write_import (
        .clk     (clk),
        .gray    (response_write_gray),
        .position(response_write_position)
    );

    // FIFO pointers of this half
    reg  [4:0] write_position;
    reg  [4:0] write_committed;
    reg  [4:0] read_position;

    // Clear handshake
    reg  [2:0] link_state;
    reg  [2:0] link_state_next;
    reg  [1:0] settle_count;
    wire       link_clear;
    wire       link_open;
    wire       pointers_clear;

    assign link_clear = link_state == LINK_SETTLE;
    assign link_open = link_state == LINK_OPEN || (link_state == LINK_HELD && rst_n);

    // A handshake that ends inside the reset waits in LINK_HELD. Power-up can
    // also leave the state there without a clear, so while the reset lasts
    // any pointer of either half that is not zero starts the handshake again:
    // this half's own pointers, the two that it exports (their registers take
    // no reset and walk toward the committed value), and the two that it
    // imports, which carry the sample half's exported pointers.
    assign pointers_clear = write_position == 5'd0 && write_committed == 5'd0 && read_position == 5'd0 &&
                            request_write_gray == 5'd0 && response_read_gray == 5'd0 &&
                            request_read_position == 5'd0 && response_write_position == 5'd0;

    always @(*) begin
        link_state_next = link_state;
        case (link_state)
            LINK_REQUEST: begin
                if (acknowledge_seen)
                    link_state_next = LINK_SETTLE;
            end
            LINK_SETTLE: begin
                // Hold the cleared pointers for four clocks before the
                // request drops, so the sample side's synchronizers have
                // settled on zero before it reopens.
                if (settle_count == 2'd3)
                    link_state_next = LINK_RELEASE;
            end
            LINK_RELEASE: begin
                if (!acknowledge_seen)
                    link_state_next = rst_n ? LINK_OPEN : LINK_HELD;
            end
            LINK_HELD: begin
                if (!rst_n && !pointers_clear)
                    link_state_next = LINK_REQUEST;
                else if (rst_n)
                    link_state_next = LINK_OPEN;
            end
            LINK_OPEN: begin
                if (!rst_n)
                    link_state_next = LINK_REQUEST;
            end
            default: begin
                link_state_next = LINK_REQUEST;
            end
        endcase
    end

    // The request is a flop of its own for the crossing, and follows the
    // next state, so that it is consistent one edge after power-up
    always @(posedge clk) begin
        link_state <= link_state_next;
        clear_request <= link_state_next == LINK_REQUEST || link_state_next == LINK_SETTLE;
        if (link_state == LINK_SETTLE)
            settle_count <= settle_count + 2'd1;
        else
            settle_count <= 2'd0;
    end

    // Request framing
    reg        in_packet;
    reg  [3:0] words_left;
    wire       word_accepted;
    wire [3:0] header_payload;
    wire       packet_complete;
    wire [4:0] write_position_next;
    wire [4:0] words_used_next;

    assign word_accepted = cfg_valid && cfg_ready;
    assign header_payload = cfg_data[31:28] == OPCODE_READ ? 4'd0 : cfg_data[27:24];
    assign packet_complete = word_accepted && (in_packet ? words_left == 4'd1 : header_payload == 4'd0);
    assign write_position_next = write_position + {4'd0, word_accepted};
    assign words_used_next = write_position_next - request_read_position;

    assign request_write = word_accepted;
    assign request_write_index = write_position[3:0];

    always @(posedge clk)
        if (link_clear) begin
            write_position <= 5'd0;
            write_committed <= 5'd0;
        end else if (!rst_n) begin
            write_position <= write_committed;
        end else begin
            write_position <= write_position_next;
            if (packet_complete)
                write_committed <= write_position_next;
        end

    always @(posedge clk)
        if (!rst_n) begin
            in_packet <= 1'b0;
            words_left <= 4'd0;
        end else if (word_accepted) begin
            if (in_packet) begin
                words_left <= words_left - 4'd1;
                in_packet <= words_left != 4'd1;
            end else begin
                words_left <= header_payload;
                in_packet <= header_payload != 4'd0;
            end
        end

    always @(posedge clk)
        if (!rst_n)
            cfg_ready <= 1'b0;
        else
            cfg_ready <= link_open && smp_running && !words_used_next[4];

    rxeq_link_gray_export u_request_write_export (
        .clk      (clk),
        .clear    (link_clear),
        .committed(write_committed),
        .gray     (request_write_gray)
    );

    // Reply output
    wire       response_load;
    wire       response_data_clk;

    assign response_load = link_open && response_write_position != read_position && (!cfg_rsp_valid || cfg_rsp_ready);
    assign response_read_index = read_position[3:0];

    always @(posedge clk)
        if (link_clear)
            read_position <= 5'd0;
        else
            read_position <= read_position + {4'd0, response_load};

    always @(posedge clk)
        if (!rst_n)
            cfg_rsp_valid <= 1'b0;
        else if (response_load)
            cfg_rsp_valid <= 1'b1;
        else if (cfg_rsp_ready)
            cfg_rsp_valid <= 1'b0;

    rxeq_clock_gate u_response_data_gate (
        .clk_in     (clk),
        .enable     (response_load || !rst_n),
        .test_enable(scan_en),
        .clk_out    (response_data_clk)
    );

    always @(posedge response_data_clk)
        if (!rst_n)
            cfg_rsp_data <= 32'd0;
        else
            cfg_rsp_data <= response_read_data;

    rxeq_link_gray_export u_response_read_export (
        .clk      (clk),
        .clear    (link_clear),
        .committed(read_position),
        .gray     (response_read_gray)
    );

endmodule
