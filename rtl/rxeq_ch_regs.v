// Channel registers: decode of the local command, configuration, status
// and the register read reply
module rxeq_ch_regs #(
    parameter FIR_TAPS = 12
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_enable,
    input  wire                   take_valid,
    input  wire                   take_write,
    input  wire [7:0]             take_addr,
    input  wire [15:0]            take_data,
    input  wire [FIR_TAPS*12-1:0] shadow_taps,
    input  wire [FIR_TAPS*12-1:0] active_taps,
    input  wire                   swap_pending,
    input  wire                   arm_rejected,
    input  wire                   ref_overrun,
    input  wire                   ref_ready,
    input  wire                   readable_bank,
    input  wire                   all_written,
    input  wire                   output_enabled,
    input  wire [7:0]             held_shots,
    output wire [7:0]             deskew_k0,
    output wire [7:0]             deskew_k1,
    output wire [11:0]            trim_offset0,
    output wire [11:0]            trim_offset1,
    output wire [9:0]             ref_start,
    output wire [3:0]             ref_n,
    output wire                   ref_enable,
    output wire                   lock_next,
    output wire                   tap_write,
    output wire [3:0]             tap_index,
    output wire [11:0]            tap_data,
    output wire                   arm,
    output wire                   disarm,
    output wire                   clear_arm_rejected,
    output wire                   clear_overrun,
    output wire                   clear_ready,
    output reg                    register_reply_valid,
    output wire [15:0]            register_reply_data,
    output reg                    bank_read,
    output wire [5:0]             bank_address,
    output wire                   bank_average
);

    localparam [7:0] ADDR_SWAP_CTRL    = 8'h20;
    localparam [7:0] ADDR_DESKEW_K0    = 8'h21;
    localparam [7:0] ADDR_DESKEW_K1    = 8'h22;
    localparam [7:0] ADDR_TRIM_OFFSET0 = 8'h23;
    localparam [7:0] ADDR_TRIM_OFFSET1 = 8'h24;
    localparam [7:0] ADDR_REF_START    = 8'h25;
    localparam [7:0] ADDR_REF_CTRL     = 8'h26;
    localparam [7:0] ADDR_STATUS       = 8'h27;
    localparam [7:0] ADDR_REF_LOCK     = 8'h28;

    wire write;
    wire read;
    wire bank_access;

    assign write       = take_valid & take_write;
    assign read        = take_valid & ~take_write;
    assign bank_access = (take_addr[7:6] == 2'b01) | (take_addr[7:6] == 2'b10);

    // Write strobes
    wire status_write;
    wire lock_write;
    reg  ref_lock;

    assign tap_write    = write & (take_addr[7:4] == 4'h0) & (take_addr[3:0] < FIR_TAPS);
    assign tap_index    = take_addr[3:0];
    assign tap_data     = take_data[11:0];
    assign arm          = write & (take_addr == ADDR_SWAP_CTRL) & take_data[0];
    assign disarm       = write & (take_addr == ADDR_SWAP_CTRL) & take_data[1];
    assign status_write = write & (take_addr == ADDR_STATUS);
    assign lock_write   = write & (take_addr == ADDR_REF_LOCK);
    assign lock_next    = lock_write ? take_data[0] : ref_lock;

    assign clear_arm_rejected = status_write & take_data[2];
    assign clear_overrun      = status_write & take_data[3];
    assign clear_ready        = status_write & take_data[4];

    // Configuration registers
    rxeq_ch_gated_reg #(
        .WIDTH(8)
    ) u_deskew_k0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_DESKEW_K0)),
        .test_enable(test_enable),
        .d          (take_data[7:0]),
        .q          (deskew_k0)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(8)
    ) u_deskew_k1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_DESKEW_K1)),
        .test_enable(test_enable),
        .d          (take_data[7:0]),
        .q          (deskew_k1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(12)
    ) u_trim_offset0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_TRIM_OFFSET0)),
        .test_enable(test_enable),
        .d          (take_data[11:0]),
        .q          (trim_offset0)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(12)
    ) u_trim_offset1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_TRIM_OFFSET1)),
        .test_enable(test_enable),
        .d          (take_data[11:0]),
        .q          (trim_offset1)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(10)
    ) u_ref_start (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_REF_START)),
        .test_enable(test_enable),
        .d          (take_data[9:0]),
        .q          (ref_start)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(5)
    ) u_ref_ctrl (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (write & (take_addr == ADDR_REF_CTRL)),
        .test_enable(test_enable),
        .d          (take_data[4:0]),
        .q          ({ref_enable, ref_n})
    );

    // Lock and reset flag
    reg reset_seen;

    always @(posedge clk)
        if (!rst_n) begin
            reset_seen <= 1'b1;
            ref_lock   <= 1'b0;
        end else begin
            if (status_write & take_data[1])
                reset_seen <= 1'b0;

            ref_lock <= lock_next;
        end

    // Register read
    wire [15:0] status;
    reg  [11:0] shadow_value;
    reg  [11:0] active_value;
    reg  [15:0] read_value;
    integer     tap;

    assign status = {held_shots, output_enabled, all_written, readable_bank, ref_ready,
                     ref_overrun, arm_rejected, reset_seen, swap_pending};

    always @* begin
        shadow_value = 12'd0;
        active_value = 12'd0;
        for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin
            shadow_value = shadow_value | (shadow_taps[tap*12 +: 12] & {12{take_addr[3:0] == tap}});
            active_value = active_value | (active_taps[tap*12 +: 12] & {12{take_addr[3:0] == tap}});
        end
    end

    always @*
        case (take_addr)
            ADDR_DESKEW_K0:    read_value = {8'd0, deskew_k0};
            ADDR_DESKEW_K1:    read_value = {8'd0, deskew_k1};
            ADDR_TRIM_OFFSET0: read_value = {4'd0, trim_offset0};
            ADDR_TRIM_OFFSET1: read_value = {4'd0, trim_offset1};
            ADDR_REF_START:    read_value = {6'd0, ref_start};
            ADDR_REF_CTRL:     read_value = {11'd0, ref_enable, ref_n};
            ADDR_STATUS:       read_value = status;
            ADDR_REF_LOCK:     read_value = {15'd0, ref_lock};
            default:
                if (take_addr[7:4] == 4'h0)
                    read_value = {4'd0, shadow_value};
                else if (take_addr[7:4] == 4'h1)
                    read_value = {4'd0, active_value};
                else
                    read_value = 16'd0;
        endcase

    rxeq_ch_gated_reg #(
        .WIDTH(16)
    ) u_register_reply (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (read & ~bank_access),
        .test_enable(test_enable),
        .d          (read_value),
        .q          (register_reply_data)
    );

    // Bank read request, one cycle after the command is taken
    rxeq_ch_gated_reg #(
        .WIDTH(7)
    ) u_bank_request (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (read & bank_access),
        .test_enable(test_enable),
        .d          ({take_addr[7], take_addr[5:0]}),
        .q          ({bank_average, bank_address})
    );

    always @(posedge clk)
        if (!rst_n) begin
            register_reply_valid <= 1'b0;
            bank_read            <= 1'b0;
        end else begin
            register_reply_valid <= read & ~bank_access;
            bank_read            <= read & bank_access;
        end

endmodule
