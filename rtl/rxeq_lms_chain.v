// LMS command issue on the chain and buffer for the REF_AVG replies
module rxeq_lms_chain #(
    parameter FIR_TAPS = 12,
    parameter LANES    = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  pass_start,
    input  wire [1:0]            pass_channel,
    input  wire                  pass_arm,
    output wire                  pass_end,

    input  wire                  taps_ready,
    input  wire [1:0]            ring_phase,
    input  wire [80*LANES-1:0]   rings,

    output wire                  sample_valid,
    output wire [11:0]           sample,
    input  wire                  sample_pop,

    output wire                  chain_request,
    input  wire                  chain_grant,
    output wire                  chain_valid,
    input  wire                  chain_ready,
    output wire [1:0]            chain_channel,
    output wire                  chain_write,
    output wire [7:0]            chain_address,
    output wire [15:0]           chain_data,
    input  wire                  chain_read_valid,
    input  wire [63:0]           chain_read_data
);

    localparam STAGE_IDLE   = 3'd0;
    localparam STAGE_LOCK   = 3'd1;
    localparam STAGE_READ   = 3'd2;
    localparam STAGE_DISARM = 3'd3;
    localparam STAGE_TAP    = 3'd4;
    localparam STAGE_ARM    = 3'd5;
    localparam STAGE_UNLOCK = 3'd6;

    localparam [5:0] LAST_READ     = 6'd63;
    localparam [3:0] LAST_TAP      = FIR_TAPS[3:0] - 4'd1;
    localparam [2:0] READ_WAIT     = 3'd7;
    localparam       BUFFER_WORDS  = 4;

    localparam [7:0] ADDRESS_SWAP_CTRL = 8'h20;
    localparam [7:0] ADDRESS_REF_LOCK  = 8'h28;
    localparam [7:0] ADDRESS_REF_AVG   = 8'h80;

    wire reset_active = !rst_n;

    reg [2:0] stage;
    reg [5:0] read_count;
    reg [3:0] tap_count;
    reg [2:0] read_timer;
    reg [2:0] words_reserved;
    reg       request;

    reg        command_valid;
    reg        command_final;
    reg        command_write;
    reg [7:0]  command_address;
    reg [15:0] command_data;

    // Rounded broadcast value of the current tap. Tap 4k+c sits at position
    // c - ring_phase of ring k while the rings turn.
    wire [3:0]  tap_position = {tap_count[3:2], tap_count[1:0] - ring_phase};
    wire [19:0] tap_weight = rings[20*tap_position +: 20];
    wire [20:0] tap_rounded = {tap_weight[19], tap_weight} + 21'd128;
    wire [12:0] tap_scaled = tap_rounded[20:8];
    wire [11:0] tap_value = (tap_scaled[12] == tap_scaled[11]) ? tap_scaled[11:0] : {tap_scaled[12], {11{!tap_scaled[12]}}};

    // next command
    reg        next_allowed;
    reg        next_write;
    reg [7:0]  next_address;
    reg [15:0] next_data;

    always @* begin
        next_allowed = 1'b0;
        next_write   = 1'b1;
        next_address = ADDRESS_REF_LOCK;
        next_data    = 16'd0;
        case (stage)
            STAGE_LOCK: begin
                next_allowed = chain_grant;
                next_data    = 16'd1;
            end
            STAGE_READ: begin
                next_allowed = (read_timer == 3'd0) & (words_reserved < BUFFER_WORDS);
                next_write   = 1'b0;
                next_address = ADDRESS_REF_AVG | {2'b00, read_count};
            end
            STAGE_DISARM: begin
                next_allowed = 1'b1;
                next_address = ADDRESS_SWAP_CTRL;
                next_data    = 16'd2;
            end
            STAGE_TAP: begin
                next_allowed = taps_ready;
                next_address = {4'd0, tap_count};
                next_data    = {4'd0, tap_value};
            end
            STAGE_ARM: begin
                next_allowed = 1'b1;
                next_address = ADDRESS_SWAP_CTRL;
                next_data    = 16'd1;
            end
            STAGE_UNLOCK: begin
                next_allowed = 1'b1;
            end
            default: begin
                next_allowed = 1'b0;
            end
        endcase
    end

    wire command_accept = command_valid & chain_ready;
    wire command_load = next_allowed & (!command_valid | chain_ready);
    wire read_load = command_load & (stage == STAGE_READ);
    wire final_accept = command_accept & command_final;

    // command order: lock, 64 reads, disarm, taps, arm, unlock
    always @(posedge clk)
        if (!rst_n) begin
            stage      <= STAGE_IDLE;
            read_count <= 6'd0;
            tap_count  <= 4'd0;
            request    <= 1'b0;
        end else if (pass_start) begin
            stage      <= STAGE_LOCK;
            read_count <= 6'd0;
            tap_count  <= 4'd0;
            request    <= 1'b1;
        end else begin
            if (final_accept)
                request <= 1'b0;
            if (command_load) begin
                case (stage)
                    STAGE_LOCK:
                        stage <= STAGE_READ;
                    STAGE_READ: begin
                        read_count <= read_count + 6'd1;
                        if (read_count == LAST_READ)
                            stage <= STAGE_DISARM;
                    end
                    STAGE_DISARM:
                        stage <= STAGE_TAP;
                    STAGE_TAP: begin
                        tap_count <= tap_count + 4'd1;
                        if (tap_count == LAST_TAP)
                            stage <= pass_arm ? STAGE_ARM : STAGE_UNLOCK;
                    end
                    STAGE_ARM:
                        stage <= STAGE_UNLOCK;
                    default:
                        stage <= STAGE_IDLE;
                endcase
            end
        end

    // command register
    always @(posedge clk)
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_final <= 1'b0;
        end else if (command_load) begin
            command_valid <= 1'b1;
            command_final <= stage == STAGE_UNLOCK;
        end else if (command_accept) begin
            command_valid <= 1'b0;
            command_final <= 1'b0;
        end

    wire command_clock;

    rxeq_clock_gate u_gate_command (
        .clk_in     (clk),
        .enable     (command_load | reset_active),
        .test_enable(scan_en),
        .clk_out    (command_clock)
    );

    always @(posedge command_clock)
        if (!rst_n) begin
            command_write   <= 1'b0;
            command_address <= 8'd0;
            command_data    <= 16'd0;
        end else begin
            command_write   <= next_write;
            command_address <= next_address;
            command_data    <= next_data;
        end

    // one read every 8 cycles at most, and never more than the buffer can take
    wire word_pop;

    always @(posedge clk)
        if (!rst_n)
            read_timer <= 3'd0;
        else if (read_load)
            read_timer <= READ_WAIT;
        else if (read_timer != 3'd0)
            read_timer <= read_timer - 3'd1;

    always @(posedge clk)
        if (!rst_n)
            words_reserved <= 3'd0;
        else if (read_load & !word_pop)
            words_reserved <= words_reserved + 3'd1;
        else if (word_pop & !read_load)
            words_reserved <= words_reserved - 3'd1;

    // reply buffer, two samples a word
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg       read_half;
    wire      word_push = chain_read_valid & request;
    wire [23:0] word_in = {chain_read_data[43:32], chain_read_data[11:0]};
    wire [24*BUFFER_WORDS-1:0] buffer_words;
    wire [23:0] word_out = buffer_words[24*read_pointer[1:0] +: 24];

    assign word_pop = sample_pop & read_half;

    always @(posedge clk)
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            read_half     <= 1'b0;
        end else begin
            if (word_push)
                write_pointer <= write_pointer + 3'd1;
            if (word_pop)
                read_pointer <= read_pointer + 3'd1;
            if (sample_pop)
                read_half <= !read_half;
        end

    genvar entry;
    generate
        for (entry = 0; entry < BUFFER_WORDS; entry = entry + 1) begin : g_entry
            wire entry_clock;
            reg [23:0] word;

            rxeq_clock_gate u_gate_entry (
                .clk_in     (clk),
                .enable     ((word_push & (write_pointer[1:0] == entry)) | reset_active),
                .test_enable(scan_en),
                .clk_out    (entry_clock)
            );

            always @(posedge entry_clock)
                if (!rst_n)
                    word <= 24'd0;
                else
                    word <= word_in;

            assign buffer_words[24*entry +: 24] = word;
        end
    endgenerate

    assign sample_valid = write_pointer != read_pointer;
    assign sample = read_half ? word_out[23:12] : word_out[11:0];

    // outputs
    assign pass_end = final_accept;
    assign chain_request = request;
    assign chain_valid = command_valid;
    assign chain_channel = pass_channel;
    assign chain_write = command_write;
    assign chain_address = command_address;
    assign chain_data = command_data;

endmodule
