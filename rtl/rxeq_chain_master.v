// Chain master for one side. It grants the side's command chain to the
// decoder or the LMS for a whole burst and registers commands and read data
// at the top's end of the chain. A new read waits until the previous reply
// has returned, so replies never meet on the read chain.
module rxeq_chain_master (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        decoder_request,
    output wire        decoder_grant,
    input  wire        decoder_valid,
    output wire        decoder_ready,
    input  wire [1:0]  decoder_hop,
    input  wire        decoder_write,
    input  wire [7:0]  decoder_address,
    input  wire [15:0] decoder_data,
    output wire        decoder_read_valid,

    input  wire        lms_request,
    output wire        lms_grant,
    input  wire        lms_valid,
    output wire        lms_ready,
    input  wire [1:0]  lms_hop,
    input  wire        lms_write,
    input  wire [7:0]  lms_address,
    input  wire [15:0] lms_data,
    output wire        lms_read_valid,

    output reg  [63:0] read_data,

    output reg         cmd_valid,
    output reg  [1:0]  cmd_hop,
    output reg         cmd_write,
    output reg  [7:0]  cmd_address,
    output reg  [15:0] cmd_data,
    input  wire        read_in_valid,
    input  wire [63:0] read_in_data
);

    localparam OWNER_NONE    = 2'd0;
    localparam OWNER_DECODER = 2'd1;
    localparam OWNER_LMS     = 2'd2;

    reg  [1:0] owner;
    reg        read_pending;
    reg        read_valid;

    wire owner_decoder;
    wire owner_lms;
    wire command_ready;
    wire command_accept;
    wire command_write;

    assign owner_decoder = owner == OWNER_DECODER;
    assign owner_lms = owner == OWNER_LMS;

    // Ownership, LMS first when both ask at once
    always @(posedge clk)
        if (!rst_n)
            owner <= OWNER_NONE;
        else if (owner == OWNER_NONE)
            owner <= lms_request ? OWNER_LMS : decoder_request ? OWNER_DECODER : OWNER_NONE;
        else if (!read_pending && ((owner_decoder && !decoder_request) || (owner_lms && !lms_request)))
            owner <= OWNER_NONE;

    assign decoder_grant = owner_decoder;
    assign lms_grant = owner_lms;

    // Command register
    assign command_ready = !read_pending || read_valid;
    assign decoder_ready = owner_decoder && command_ready;
    assign lms_ready = owner_lms && command_ready;
    assign command_accept = (decoder_valid && decoder_ready) || (lms_valid && lms_ready);
    assign command_write = owner_lms ? lms_write : decoder_write;

    always @(posedge clk)
        if (!rst_n)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= command_accept;

    wire command_clk;

    rxeq_clock_gate u_command_gate (
        .clk_in     (clk),
        .enable     (command_accept || !rst_n),
        .test_enable(scan_en),
        .clk_out    (command_clk)
    );

    always @(posedge command_clk)
        if (!rst_n) begin
            cmd_hop <= 2'd0;
            cmd_write <= 1'b0;
            cmd_address <= 8'd0;
            cmd_data <= 16'd0;
        end else if (owner_lms) begin
            cmd_hop <= lms_hop;
            cmd_write <= lms_write;
            cmd_address <= lms_address;
            cmd_data <= lms_data;
        end else begin
            cmd_hop <= decoder_hop;
            cmd_write <= decoder_write;
            cmd_address <= decoder_address;
            cmd_data <= decoder_data;
        end

    // Read replies
    always @(posedge clk)
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_in_valid;
            if (command_accept && !command_write)
                read_pending <= 1'b1;
            else if (read_valid)
                read_pending <= 1'b0;
        end

    wire read_clk;

    rxeq_clock_gate u_read_gate (
        .clk_in     (clk),
        .enable     (read_in_valid || !rst_n),
        .test_enable(scan_en),
        .clk_out    (read_clk)
    );

    always @(posedge read_clk)
        if (!rst_n)
            read_data <= 64'd0;
        else
            read_data <= read_in_data;

    assign decoder_read_valid = read_valid && owner_decoder;
    assign lms_read_valid = read_valid && owner_lms;

endmodule
