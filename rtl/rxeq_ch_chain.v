// Command and read chain node of one channel
module rxeq_ch_chain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        cmd_in_valid,
    input  wire [1:0]  cmd_in_hop,
    input  wire        cmd_in_write,
    input  wire [7:0]  cmd_in_addr,
    input  wire [15:0] cmd_in_data,
    output reg         cmd_out_valid,
    output wire [1:0]  cmd_out_hop,
    output wire        cmd_out_write,
    output wire [7:0]  cmd_out_addr,
    output wire [15:0] cmd_out_data,
    input  wire        read_in_valid,
    input  wire [63:0] read_in_data,
    output reg         read_out_valid,
    output wire [63:0] read_out_data,
    output reg         take_valid,
    input  wire        register_reply_valid,
    input  wire [15:0] register_reply_data,
    input  wire        bank_reply_valid,
    input  wire [63:0] bank_reply_data
);

    // Command register, shared by the outward hop and the local command
    rxeq_ch_gated_reg #(
        .WIDTH(27)
    ) u_command (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (cmd_in_valid),
        .test_enable(test_enable),
        .d          ({cmd_in_hop - 2'd1, cmd_in_write, cmd_in_addr, cmd_in_data}),
        .q          ({cmd_out_hop, cmd_out_write, cmd_out_addr, cmd_out_data})
    );

    always @(posedge clk)
        if (!rst_n) begin
            cmd_out_valid <= 1'b0;
            take_valid    <= 1'b0;
        end else begin
            cmd_out_valid <= cmd_in_valid & (cmd_in_hop != 2'd0);
            take_valid    <= cmd_in_valid & (cmd_in_hop == 2'd0);
        end

    // Read data toward the center. The top keeps one read in flight per
    // side, so an outer reply and our own never meet.
    wire        read_load;
    wire [63:0] read_next;

    assign read_load = read_in_valid | register_reply_valid | bank_reply_valid;
    assign read_next = (read_in_data & {64{read_in_valid}})
                     | (bank_reply_data & {64{bank_reply_valid}})
                     | ({48'd0, register_reply_data} & {64{register_reply_valid}});

    rxeq_ch_gated_reg #(
        .WIDTH(64)
    ) u_read (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (read_load),
        .test_enable(test_enable),
        .d          (read_next),
        .q          (read_out_data)
    );

    always @(posedge clk)
        if (!rst_n)
            read_out_valid <= 1'b0;
        else
            read_out_valid <= read_load;

endmodule
