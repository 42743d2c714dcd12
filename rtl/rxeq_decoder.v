// Packet decoder. It takes a packet from the request FIFO only once all its
// words are visible, checks it against the address map, and carries it out on
// the top registers, the two stores or a channel chain. A read's reply words
// go into the response FIFO as they arrive and are committed with the packet,
// so a sample reset part-way through replays the packet from its header.
`include "rxeq_defines.vh"

module rxeq_decoder #(
    parameter FIR_TAPS = `RXEQ_FIR_TAPS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         link_open,
    output wire         finishing,
    input  wire [4:0]   request_count,
    input  wire [31:0]  request_word,
    output wire         request_take,
    output wire         request_commit,
    input  wire [4:0]   response_free,
    output wire         response_write,
    output wire [31:0]  response_data,
    output wire         response_commit,

    output reg          lms_start,
    output wire [1:0]   lms_channel,
    output wire [5:0]   lms_set,
    output wire [2:0]   lms_shape,
    output wire         lms_arm,
    output wire [4:0]   lms_shift,
    input  wire         lms_busy,
    input  wire         lms_done,
    input  wire [15:0]  lms_cycles,

    output wire         coef_request,
    output wire         coef_write,
    output wire [7:0]   coef_address,
    output wire [255:0] coef_write_data,
    input  wire         coef_grant,
    input  wire [255:0] coef_read_data,

    output wire         shape_request,
    output wire         shape_write,
    output wire [7:0]   shape_address,
    output wire [63:0]  shape_write_data,
    input  wire         shape_grant,
    input  wire [63:0]  shape_read_data,

    output wire         chain_request,
    output wire         chain_side,
    output wire         chain_valid,
    input  wire         chain_grant,
    input  wire         chain_ready,
    output wire [1:0]   chain_hop,
    output wire         chain_write,
    output wire [7:0]   chain_address,
    output wire [15:0]  chain_data,
    input  wire         chain_read_valid,
    input  wire [63:0]  chain_read_data
);

    localparam OPCODE_WRITE = 4'h1;
    localparam OPCODE_READ  = 4'h2;
    localparam OPCODE_TAPS  = 4'h3;

    localparam [3:0] TAP_WORDS = (FIR_TAPS + 1) / 2;
    localparam [3:0] LAST_TAP  = FIR_TAPS;
    localparam [3:0] ARM_STEP  = FIR_TAPS + 1;

    localparam [7:0] CHANNEL_SWAP_CTRL = 8'h20;

    localparam STATE_IDLE          = 4'd0;
    localparam STATE_CHECK         = 4'd1;
    localparam STATE_SKIP          = 4'd2;
    localparam STATE_TOP_WRITE     = 4'd3;
    localparam STATE_COEF_GATHER   = 4'd4;
    localparam STATE_COEF_STORE    = 4'd5;
    localparam STATE_SHAPE_GATHER  = 4'd6;
    localparam STATE_SHAPE_STORE   = 4'd7;
    localparam STATE_CHANNEL_WRITE = 4'd8;
    localparam STATE_TAPS          = 4'd9;
    localparam STATE_READ_WAIT     = 4'd10;
    localparam STATE_READ          = 4'd11;
    localparam STATE_COMMIT        = 4'd12;

    reg  [3:0]  state;
    reg  [3:0]  opcode;
    reg  [3:0]  length;
    reg  [15:0] address;
    reg         dropped;
    reg  [3:0]  word_count;
    reg  [3:0]  sent_count;
    reg  [15:0] send_address;
    reg  [2:0]  reply_address;
    reg  [3:0]  tap_step;
    reg         store_reply_pending;
    reg  [1:0]  reads_outstanding;
    reg         acted;

    reg         smp_reset_seen;
    reg         packet_error;
    reg         lms_done_seen;
    reg  [16:0] lms_control;
    reg         lms_start_delay;

    // Header acceptance
    wire [3:0] header_payload;
    wire       header_load;
    wire       header_clk;
    reg        reserved_set;

    assign header_payload = request_word[31:28] == OPCODE_READ ? 4'd0 : request_word[27:24];
    assign header_load = state == STATE_IDLE && link_open && reads_outstanding == 2'd0 && request_count != 5'd0 && request_count > {1'b0, header_payload};

    rxeq_clock_gate u_header_gate (
        .clk_in     (clk),
        .enable     (header_load || !rst_n),
        .test_enable(scan_en),
        .clk_out    (header_clk)
    );

    always @(posedge header_clk)
        if (!rst_n) begin
            opcode <= 4'd0;
            length <= 4'd0;
            reserved_set <= 1'b0;
            address <= 16'd0;
        end else begin
            opcode <= request_word[31:28];
            length <= request_word[27:24];
            reserved_set <= |request_word[23:16];
            address <= request_word[15:0];
        end

    // Address map checks
    wire        target_top;
    wire        target_coef;
    wire        target_shape;
    wire        target_channel;
    wire [16:0] last_address;
    wire        last_in_target;
    wire [8:0]  last_register;
    wire        length_legal;
    wire        write_legal;
    wire        read_legal;
    wire        taps_legal;
    wire        packet_legal;

    assign target_top = address[15:8] == 8'h00;
    assign target_coef = address[15:11] == 5'b00010;
    assign target_shape = address[15:9] == 7'b0010000;
    assign target_channel = address[15:11] == 5'b01000;

    assign last_address = {1'b0, address} + {13'd0, length} - 17'd1;
    assign last_in_target = target_top ? last_address[16:8] == 9'h000 :
                            target_coef ? last_address[16:11] == 6'b000010 :
                            target_shape ? last_address[16:9] == 8'b00010000 :
                            target_channel ? last_address[16:9] == {1'b0, address[15:9]} :
                            1'b0;
    assign last_register = {1'b0, address[8:1]} + {5'd0, length} - 9'd1;

    assign length_legal = length != 4'd0 && length <= 4'd8;

    // Channel registers below 0x20 are the shadow taps, which only TAPS writes
    assign write_legal = length_legal && (target_top ? last_in_target :
                                          target_coef ? length == 4'd8 && address[2:0] == 3'd0 :
                                          target_shape ? !length[0] && !address[0] && last_in_target :
                                          target_channel ? !address[0] && address[8:6] != 3'd0 && !last_register[8] :
                                          1'b0);
    assign read_legal = length_legal && last_in_target;
    assign taps_legal = length == TAP_WORDS && address[15:5] == 11'd0 && address[3:2] == 2'd0;

    assign packet_legal = reserved_set ? 1'b0 :
                          opcode == OPCODE_WRITE ? write_legal :
                          opcode == OPCODE_READ ? read_legal :
                          opcode == OPCODE_TAPS ? taps_legal :
                          1'b0;

    // Word positions
    wire [7:0] top_register;
    wire [7:0] channel_register;
    wire       last_word;
    wire [1:0] tap_channel;
    wire [1:0] write_channel;
    wire [1:0] read_channel;
    wire [3:0] tap_index;
    wire       tap_command;
    wire       tap_word_done;

    assign top_register = address[7:0] + {4'd0, word_count};
    assign channel_register = address[8:1] + {4'd0, word_count};
    assign last_word = word_count == length - 4'd1;
    assign tap_channel = address[1:0];
    assign write_channel = address[10:9];
    assign read_channel = send_address[10:9];
    assign tap_index = tap_step - 4'd1;
    assign tap_command = tap_step != 4'd0 && tap_step <= LAST_TAP;
    assign tap_word_done = tap_command && (tap_index[0] || tap_step == LAST_TAP);

    // A packet acts only while the link is open, and once it has acted it is
    // carried out to its end, even through a link clear
    wire may_act;

    assign may_act = link_open || acted;

    // Top register writes. A write that reaches LMS_CTRL while a pass runs
    // waits whole, before its first word, so that the link clear is never
    // held for a pass. It also waits out the cycle of the done pulse, so that
    // a STATUS word in front of LMS_CTRL clears the ended pass's done.
    wire lms_start_blocked;
    wire reaches_lms_control;
    wire top_write_stall;
    wire top_write_take;
    wire lms_control_write;
    wire status_write;

    assign lms_start_blocked = lms_busy || lms_start || lms_start_delay;
    assign reaches_lms_control = address[7:0] <= 8'h02 && last_address[7:0] >= 8'h02;
    assign top_write_stall = !acted && reaches_lms_control && (lms_start_blocked || lms_done);
    assign top_write_take = state == STATE_TOP_WRITE && may_act && !top_write_stall;
    assign lms_control_write = top_write_take && top_register == 8'h02;
    assign status_write = top_write_take && top_register == 8'h01;

    // Chain commands
    wire chain_accept;
    wire chain_read_sent;
    wire [1:0] chain_channel;

    assign chain_channel = state == STATE_TAPS ? tap_channel :
                           state == STATE_CHANNEL_WRITE ? write_channel :
                           read_channel;

    assign chain_request = state == STATE_CHANNEL_WRITE ||
                           state == STATE_TAPS ||
                           (state == STATE_READ && target_channel && !dropped && sent_count != length);
    assign chain_side = chain_channel[1];
    assign chain_hop = {1'b0, ~(chain_channel[1] ^ chain_channel[0])};

    // Only one of our reads is in flight at a time, so replies stay in
    // order even when a packet crosses from one channel or side to the next.
    assign chain_valid = chain_grant && ((may_act && (state == STATE_CHANNEL_WRITE || state == STATE_TAPS)) ||
                                         (state == STATE_READ && target_channel && !dropped &&
                                          sent_count != length && sent_count == word_count));

    assign chain_write = state != STATE_READ;
    assign chain_address = state == STATE_CHANNEL_WRITE ? channel_register :
                           state == STATE_READ ? send_address[8:1] :
                           tap_command ? {4'd0, tap_index} :
                           CHANNEL_SWAP_CTRL;
    assign chain_data = state == STATE_CHANNEL_WRITE ? request_word[15:0] :
                        tap_command ? {4'd0, tap_index[0] ? request_word[27:16] : request_word[11:0]} :
                        tap_step == 4'd0 ? 16'h0002 :
                        16'h0001;

    assign chain_accept = chain_valid && chain_ready;
    assign chain_read_sent = chain_accept && state == STATE_READ;

    // Store accesses
    assign coef_request = (state == STATE_COEF_STORE && may_act) ||
                          (state == STATE_READ && target_coef && !dropped && sent_count != length);
    assign coef_write = state == STATE_COEF_STORE;
    assign coef_address = state == STATE_COEF_STORE ? address[10:3] : send_address[10:3];

    assign shape_request = (state == STATE_SHAPE_STORE && may_act) ||
                           (state == STATE_READ && target_shape && !dropped && sent_count != length);
    assign shape_write = state == STATE_SHAPE_STORE;
    assign shape_address = send_address[8:1];

    // Write gathering for the stores
    wire [255:0] gather;
    wire         gather_load;
    wire [2:0]   gather_slot;

    assign gather_load = state == STATE_COEF_GATHER || state == STATE_SHAPE_GATHER;
    assign gather_slot = state == STATE_SHAPE_GATHER ? {2'd0, word_count[0]} : word_count[2:0];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : gather_word
            wire gated_clk;
            reg  [31:0] value;

            rxeq_clock_gate u_gate (
                .clk_in     (clk),
                .enable     ((gather_load && gather_slot == slot) || !rst_n),
                .test_enable(scan_en),
                .clk_out    (gated_clk)
            );

            always @(posedge gated_clk)
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= request_word;

            assign gather[32*slot+31:32*slot] = value;
        end
    endgenerate

    assign coef_write_data = gather;
    assign shape_write_data = gather[63:0];

    // Request FIFO
    wire store_granted;

    assign store_granted = (coef_request && coef_grant) || (shape_request && shape_grant);

    assign request_take = header_load ||
                          state == STATE_SKIP ||
                          top_write_take ||
                          gather_load ||
                          (state == STATE_CHANNEL_WRITE && chain_accept) ||
                          (state == STATE_TAPS && chain_accept && tap_word_done);
    assign request_commit = state == STATE_COMMIT;

    // A link clear waits for a packet that has acted
    wire act;

    assign act = top_write_take ||
                 ((state == STATE_CHANNEL_WRITE || state == STATE_TAPS) && chain_accept) ||
                 (coef_write && coef_grant) ||
                 (shape_write && shape_grant);

    always @(posedge clk)
        if (!rst_n)
            acted <= 1'b0;
        else if (state == STATE_COMMIT)
            acted <= 1'b0;
        else if (act)
            acted <= 1'b1;

    assign finishing = acted;

    // Replies
    wire [31:0] top_read_data;
    wire [31:0] reply_word;
    wire        reply_ready;

    assign top_read_data = top_register == 8'h00 ? 32'h5251_0000 + FIR_TAPS :
                           top_register == 8'h01 ? {28'd0, lms_done_seen || lms_done, lms_busy, packet_error, smp_reset_seen} :
                           top_register == 8'h02 ? {15'd0, lms_control} :
                           top_register == 8'h03 ? {16'd0, lms_cycles} :
                           32'd0;

    assign reply_word = dropped ? 32'd0 :
                        target_top ? top_read_data :
                        target_coef ? coef_read_data[32*reply_address +: 32] :
                        target_shape ? (reply_address[0] ? shape_read_data[63:32] : shape_read_data[31:0]) :
                        (reply_address[0] ? chain_read_data[63:32] : chain_read_data[31:0]);

    assign reply_ready = (dropped || target_top) ? 1'b1 :
                         target_channel ? chain_read_valid :
                         store_reply_pending;

    assign response_write = state == STATE_READ && reply_ready;
    assign response_data = reply_word;
    assign response_commit = state == STATE_COMMIT;

    // Sequencing
    always @(posedge clk)
        if (!rst_n) begin
            state <= STATE_IDLE;
            dropped <= 1'b0;
            word_count <= 4'd0;
            sent_count <= 4'd0;
            send_address <= 16'd0;
            reply_address <= 3'd0;
            tap_step <= 4'd0;
        end else if (!link_open && !finishing) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (header_load)
                        state <= STATE_CHECK;
                end

                STATE_CHECK: begin
                    dropped <= !packet_legal;
                    word_count <= 4'd0;
                    sent_count <= 4'd0;
                    send_address <= address;
                    reply_address <= address[2:0];
                    tap_step <= 4'd0;
                    if (opcode == OPCODE_READ)
                        state <= STATE_READ_WAIT;
                    else if (!packet_legal)
                        state <= length == 4'd0 ? STATE_COMMIT : STATE_SKIP;
                    else if (opcode == OPCODE_TAPS)
                        state <= STATE_TAPS;
                    else if (target_top)
                        state <= STATE_TOP_WRITE;
                    else if (target_coef)
                        state <= STATE_COEF_GATHER;
                    else if (target_shape)
                        state <= STATE_SHAPE_GATHER;
                    else
                        state <= STATE_CHANNEL_WRITE;
                end

                STATE_SKIP: begin
                    word_count <= word_count + 4'd1;
                    if (last_word)
                        state <= STATE_COMMIT;
                end

                STATE_TOP_WRITE: begin
                    if (top_write_take) begin
                        word_count <= word_count + 4'd1;
                        if (last_word)
                            state <= STATE_COMMIT;
                    end
                end

                STATE_COEF_GATHER: begin
                    word_count <= word_count + 4'd1;
                    if (last_word)
                        state <= STATE_COEF_STORE;
                end

                STATE_COEF_STORE: begin
                    if (coef_grant)
                        state <= STATE_COMMIT;
                end

                STATE_SHAPE_GATHER: begin
                    word_count <= word_count + 4'd1;
                    if (word_count[0])
                        state <= STATE_SHAPE_STORE;
                end

                STATE_SHAPE_STORE: begin
                    if (shape_grant) begin
                        send_address <= send_address + 16'd2;
                        state <= word_count == length ? STATE_COMMIT : STATE_SHAPE_GATHER;
                    end
                end

                STATE_CHANNEL_WRITE: begin
                    if (chain_accept) begin
                        word_count <= word_count + 4'd1;
                        if (last_word)
                            state <= STATE_COMMIT;
                    end
                end

                STATE_TAPS: begin
                    if (chain_accept) begin
                        tap_step <= tap_step + 4'd1;
                        if (tap_step == ARM_STEP || (tap_step == LAST_TAP && !address[4]))
                            state <= STATE_COMMIT;
                    end
                end

                STATE_READ_WAIT: begin
                    if (response_free >= {1'b0, length})
                        state <= length == 4'd0 ? STATE_COMMIT : STATE_READ;
                end

                STATE_READ: begin
                    if (store_granted || chain_read_sent) begin
                        sent_count <= sent_count + 4'd1;
                        send_address <= send_address + 16'd1;
                    end
                    if (response_write) begin
                        word_count <= word_count + 4'd1;
                        reply_address <= reply_address + 3'd1;
                        if (last_word)
                            state <= STATE_COMMIT;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end

    // Store replies arrive the cycle after the access
    always @(posedge clk)
        if (!rst_n)
            store_reply_pending <= 1'b0;
        else
            store_reply_pending <= state == STATE_READ && store_granted && !coef_write && !shape_write;

    // Chain reads in flight, kept across an aborted packet
    always @(posedge clk)
        if (!rst_n)
            reads_outstanding <= 2'd0;
        else if (chain_read_sent && !chain_read_valid)
            reads_outstanding <= reads_outstanding + 2'd1;
        else if (chain_read_valid && !chain_read_sent)
            reads_outstanding <= reads_outstanding - 2'd1;

    // Top registers
    always @(posedge clk)
        if (!rst_n) begin
            smp_reset_seen <= 1'b1;
            packet_error <= 1'b0;
            lms_done_seen <= 1'b0;
        end else begin
            if (status_write && request_word[0])
                smp_reset_seen <= 1'b0;
            if (state == STATE_CHECK && link_open && !packet_legal)
                packet_error <= 1'b1;
            else if (status_write && request_word[1])
                packet_error <= 1'b0;
            if (lms_done)
                lms_done_seen <= 1'b1;
            else if (status_write && request_word[3])
                lms_done_seen <= 1'b0;
        end

    wire lms_control_clk;

    rxeq_clock_gate u_lms_control_gate (
        .clk_in     (clk),
        .enable     (lms_control_write || !rst_n),
        .test_enable(scan_en),
        .clk_out    (lms_control_clk)
    );

    always @(posedge lms_control_clk)
        if (!rst_n)
            lms_control <= 17'd0;
        else
            lms_control <= request_word[16:0];

    // The pass starts in the cycle after the LMS_CTRL write, from the
    // register, and the next start waits until the engine shows busy.
    always @(posedge clk)
        if (!rst_n) begin
            lms_start <= 1'b0;
            lms_start_delay <= 1'b0;
        end else begin
            lms_start <= lms_control_write;
            lms_start_delay <= lms_start;
        end

    assign lms_channel = lms_control[1:0];
    assign lms_set = lms_control[7:2];
    assign lms_shape = lms_control[10:8];
    assign lms_arm = lms_control[11];
    assign lms_shift = lms_control[16:12];

endmodule
