// rxeq top level: four equalizer channels, the LMS engine, the stores, the
// configuration link and the output stage
`include "rxeq_defines.vh"

module rxeq_top #(
    parameter FIR_TAPS = `RXEQ_FIR_TAPS
) (
    input  wire        clk_smp,
    input  wire        clk_cfg,
    input  wire        rst_smp_n,
    input  wire        rst_cfg_n,

    input  wire [3:0]  adc_valid,
    input  wire [3:0]  adc_shot,
    input  wire [79:0] adc_data,

    output wire [3:0]  pd_valid,
    output wire [3:0]  pd_shot,
    output wire [95:0] pd_data,

    input  wire        cfg_valid,
    output wire        cfg_ready,
    input  wire [31:0] cfg_data,
    output wire        cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output wire [31:0] cfg_rsp_data,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Resets
    wire smp_rst_n;
    wire cfg_rst_n;

    rxeq_reset_sync u_smp_reset_sync (
        .clk      (clk_smp),
        .rst_pin_n(rst_smp_n),
        .scan_mode(scan_mode),
        .rst_n    (smp_rst_n)
    );

    rxeq_reset_sync u_cfg_reset_sync (
        .clk      (clk_cfg),
        .rst_pin_n(rst_cfg_n),
        .scan_mode(scan_mode),
        .rst_n    (cfg_rst_n)
    );

    // Configuration link
    wire        link_open;
    wire        decoder_finishing;
    wire [4:0]  request_count;
    wire [31:0] request_word;
    wire        request_take;
    wire        request_commit;
    wire [4:0]  response_free;
    wire        response_write;
    wire [31:0] response_data;
    wire        response_commit;

    rxeq_cfg_link u_cfg_link (
        .clk_cfg        (clk_cfg),
        .rst_cfg_n      (cfg_rst_n),
        .clk_smp        (clk_smp),
        .rst_smp_n      (smp_rst_n),
        .rst_smp_pin_n  (rst_smp_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_ready      (cfg_ready),
        .cfg_data       (cfg_data),
        .cfg_rsp_valid  (cfg_rsp_valid),
        .cfg_rsp_ready  (cfg_rsp_ready),
        .cfg_rsp_data   (cfg_rsp_data),
        .link_open      (link_open),
        .finishing      (decoder_finishing),
        .request_count  (request_count),
        .request_word   (request_word),
        .request_take   (request_take),
        .request_commit (request_commit),
        .response_free  (response_free),
        .response_write (response_write),
        .response_data  (response_data),
        .response_commit(response_commit)
    );

    // Decoder
    wire         lms_start;
    wire [1:0]   lms_start_channel;
    wire [5:0]   lms_start_set;
    wire [2:0]   lms_start_shape;
    wire         lms_start_arm;
    wire [4:0]   lms_start_shift;
    wire         lms_busy;
    wire         lms_done;
    wire [15:0]  lms_pass_cycles;

    wire         decoder_coef_request;
    wire         decoder_coef_write;
    wire [7:0]   decoder_coef_address;
    wire [255:0] decoder_coef_write_data;
    wire         decoder_coef_grant;
    wire         decoder_shape_request;
    wire         decoder_shape_write;
    wire [7:0]   decoder_shape_address;
    wire [63:0]  decoder_shape_write_data;
    wire         decoder_shape_grant;
    wire [255:0] coef_read_data;
    wire [63:0]  shape_read_data;

    wire         decoder_chain_request;
    wire         decoder_chain_side;
    wire         decoder_chain_valid;
    wire         decoder_chain_grant;
    wire         decoder_chain_ready;
    wire [1:0]   decoder_chain_hop;
    wire         decoder_chain_write;
    wire [7:0]   decoder_chain_address;
    wire [15:0]  decoder_chain_data;
    wire         decoder_chain_read_valid;
    wire [63:0]  decoder_chain_read_data;

    rxeq_decoder #(
        .FIR_TAPS(FIR_TAPS)
    ) u_decoder (
        .clk             (clk_smp),
        .rst_n           (smp_rst_n),
        .scan_en         (scan_en),
        .link_open       (link_open),
        .finishing       (decoder_finishing),
        .request_count   (request_count),
        .request_word    (request_word),
        .request_take    (request_take),
        .request_commit  (request_commit),
        .response_free   (response_free),
        .response_write  (response_write),
        .response_data   (response_data),
        .response_commit (response_commit),
        .lms_start       (lms_start),
        .lms_channel     (lms_start_channel),
        .lms_set         (lms_start_set),
        .lms_shape       (lms_start_shape),
        .lms_arm         (lms_start_arm),
        .lms_shift       (lms_start_shift),
        .lms_busy        (lms_busy),
        .lms_done        (lms_done),
        .lms_cycles      (lms_pass_cycles),
        .coef_request    (decoder_coef_request),
        .coef_write      (decoder_coef_write),
        .coef_address    (decoder_coef_address),
        .coef_write_data (decoder_coef_write_data),
        .coef_grant      (decoder_coef_grant),
        .coef_read_data  (coef_read_data),
        .shape_request   (decoder_shape_request),
        .shape_write     (decoder_shape_write),
        .shape_address   (decoder_shape_address),
        .shape_write_data(decoder_shape_write_data),
        .shape_grant     (decoder_shape_grant),
        .shape_read_data (shape_read_data),
        .chain_request   (decoder_chain_request),
        .chain_side      (decoder_chain_side),
        .chain_valid     (decoder_chain_valid),
        .chain_grant     (decoder_chain_grant),
        .chain_ready     (decoder_chain_ready),
        .chain_hop       (decoder_chain_hop),
        .chain_write     (decoder_chain_write),
        .chain_address   (decoder_chain_address),
        .chain_data      (decoder_chain_data),
        .chain_read_valid(decoder_chain_read_valid),
        .chain_read_data (decoder_chain_read_data)
    );

    // LMS engine
    wire         lms_coef_enable;
    wire         lms_coef_write;
    wire [7:0]   lms_coef_address;
    wire [255:0] lms_coef_write_data;
    wire         lms_shape_enable;
    wire [7:0]   lms_shape_address;

    wire         lms_chain_request;
    wire         lms_chain_grant;
    wire         lms_chain_valid;
    wire         lms_chain_ready;
    wire [1:0]   lms_chain_channel;
    wire         lms_chain_write;
    wire [7:0]   lms_chain_address;
    wire [15:0]  lms_chain_data;
    wire         lms_chain_read_valid;
    wire [63:0]  lms_chain_read_data;

    rxeq_lms #(
        .FIR_TAPS(FIR_TAPS)
    ) u_lms (
        .clk             (clk_smp),
        .rst_n           (smp_rst_n),
        .scan_en         (scan_en),
        .start           (lms_start),
        .start_channel   (lms_start_channel),
        .start_set       (lms_start_set),
        .start_shape     (lms_start_shape),
        .start_arm       (lms_start_arm),
        .start_shift     (lms_start_shift),
        .busy            (lms_busy),
        .done            (lms_done),
        .pass_cycles     (lms_pass_cycles),
        .coef_enable     (lms_coef_enable),
        .coef_write      (lms_coef_write),
        .coef_address    (lms_coef_address),
        .coef_write_data (lms_coef_write_data),
        .coef_read_data  (coef_read_data),
        .shape_enable    (lms_shape_enable),
        .shape_address   (lms_shape_address),
        .shape_read_data (shape_read_data),
        .chain_request   (lms_chain_request),
        .chain_grant     (lms_chain_grant),
        .chain_valid     (lms_chain_valid),
        .chain_ready     (lms_chain_ready),
        .chain_channel   (lms_chain_channel),
        .chain_write     (lms_chain_write),
        .chain_address   (lms_chain_address),
        .chain_data      (lms_chain_data),
        .chain_read_valid(lms_chain_read_valid),
        .chain_read_data (lms_chain_read_data)
    );

    // Stores, the LMS first
    assign decoder_coef_grant = decoder_coef_request && !lms_coef_enable;
    assign decoder_shape_grant = decoder_shape_request && !lms_shape_enable;

    rxeq_coef_ram u_coef_ram (
        .clk       (clk_smp),
        .enable    (lms_coef_enable || decoder_coef_grant),
        .write     (lms_coef_enable ? lms_coef_write : decoder_coef_write),
        .address   (lms_coef_enable ? lms_coef_address : decoder_coef_address),
        .write_data(lms_coef_enable ? lms_coef_write_data : decoder_coef_write_data),
        .read_data (coef_read_data)
    );

    rxeq_shape_ram u_shape_ram (
        .clk       (clk_smp),
        .enable    (lms_shape_enable || decoder_shape_grant),
        .write     (!lms_shape_enable && decoder_shape_write),
        .address   (lms_shape_enable ? lms_shape_address : decoder_shape_address),
        .write_data(decoder_shape_write_data),
        .read_data (shape_read_data)
    );

    // Chain requests by side: channel1 and channel0 west, channel2 and
    // channel3 east, the inner channel at hop 0
    wire       lms_side;
    wire [1:0] lms_hop;

    assign lms_side = lms_chain_channel[1];
    assign lms_hop = {1'b0, ~(lms_chain_channel[1] ^ lms_chain_channel[0])};

    wire        west_decoder_grant;
    wire        west_decoder_ready;
    wire        west_decoder_read_valid;
    wire        west_lms_grant;
    wire        west_lms_ready;
    wire        west_lms_read_valid;
    wire [63:0] west_read_data;
    wire        west_cmd_valid;
    wire [1:0]  west_cmd_hop;
    wire        west_cmd_write;
    wire [7:0]  west_cmd_address;
    wire [15:0] west_cmd_data;

    wire        east_decoder_grant;
    wire        east_decoder_ready;
    wire        east_decoder_read_valid;
    wire        east_lms_grant;
    wire        east_lms_ready;
    wire        east_lms_read_valid;
    wire [63:0] east_read_data;
    wire        east_cmd_valid;
    wire [1:0]  east_cmd_hop;
    wire        east_cmd_write;
    wire [7:0]  east_cmd_address;
    wire [15:0] east_cmd_data;

    wire        channel0_read_valid;
    wire [63:0] channel0_read_data;
    wire        channel1_read_valid;
    wire [63:0] channel1_read_data;
    wire        channel2_read_valid;
    wire [63:0] channel2_read_data;
    wire        channel3_read_valid;
    wire [63:0] channel3_read_data;

    rxeq_chain_master u_west_master (
        .clk               (clk_smp),
        .rst_n             (smp_rst_n),
        .scan_en           (scan_en),
        .decoder_request   (decoder_chain_request && !decoder_chain_side),
        .decoder_grant     (west_decoder_grant),
        .decoder_valid     (decoder_chain_valid && !decoder_chain_side),
        .decoder_ready     (west_decoder_ready),
        .decoder_hop       (decoder_chain_hop),
        .decoder_write     (decoder_chain_write),
        .decoder_address   (decoder_chain_address),
        .decoder_data      (decoder_chain_data),
        .decoder_read_valid(west_decoder_read_valid),
        .lms_request       (lms_chain_request && !lms_side),
        .lms_grant         (west_lms_grant),
        .lms_valid         (lms_chain_valid && !lms_side),
        .lms_ready         (west_lms_ready),
        .lms_hop           (lms_hop),
        .lms_write         (lms_chain_write),
        .lms_address       (lms_chain_address),
        .lms_data          (lms_chain_data),
        .lms_read_valid    (west_lms_read_valid),
        .read_data         (west_read_data),
        .cmd_valid         (west_cmd_valid),
        .cmd_hop           (west_cmd_hop),
        .cmd_write         (west_cmd_write),
        .cmd_address       (west_cmd_address),
        .cmd_data          (west_cmd_data),
        .read_in_valid     (channel1_read_valid),
        .read_in_data      (channel1_read_data)
    );

    rxeq_chain_master u_east_master (
        .clk               (clk_smp),
        .rst_n             (smp_rst_n),
        .scan_en           (scan_en),
        .decoder_request   (decoder_chain_request && decoder_chain_side),
        .decoder_grant     (east_decoder_grant),
        .decoder_valid     (decoder_chain_valid && decoder_chain_side),
        .decoder_ready     (east_decoder_ready),
        .decoder_hop       (decoder_chain_hop),
        .decoder_write     (decoder_chain_write),
        .decoder_address   (decoder_chain_address),
        .decoder_data      (decoder_chain_data),
        .decoder_read_valid(east_decoder_read_valid),
        .lms_request       (lms_chain_request && lms_side),
        .lms_grant         (east_lms_grant),
        .lms_valid         (lms_chain_valid && lms_side),
        .lms_ready         (east_lms_ready),
        .lms_hop           (lms_hop),
        .lms_write         (lms_chain_write),
        .lms_address       (lms_chain_address),
        .lms_data          (lms_chain_data),
        .lms_read_valid    (east_lms_read_valid),
        .read_data         (east_read_data),
        .cmd_valid         (east_cmd_valid),
        .cmd_hop           (east_cmd_hop),
        .cmd_write         (east_cmd_write),
        .cmd_address       (east_cmd_address),
        .cmd_data          (east_cmd_data),
        .read_in_valid     (channel2_read_valid),
        .read_in_data      (channel2_read_data)
    );

    assign decoder_chain_grant = decoder_chain_side ? east_decoder_grant : west_decoder_grant;
    assign decoder_chain_ready = decoder_chain_side ? east_decoder_ready : west_decoder_ready;
    assign decoder_chain_read_valid = west_decoder_read_valid || east_decoder_read_valid;
    assign decoder_chain_read_data = west_decoder_read_valid ? west_read_data : east_read_data;

    assign lms_chain_grant = lms_side ? east_lms_grant : west_lms_grant;
    assign lms_chain_ready = lms_side ? east_lms_ready : west_lms_ready;
    assign lms_chain_read_valid = west_lms_read_valid || east_lms_read_valid;
    assign lms_chain_read_data = west_lms_read_valid ? west_read_data : east_read_data;

    // Channels
    wire [3:0]  eq_valid;
    wire [3:0]  eq_shot;
    wire [95:0] eq_data;

    wire        channel1_cmd_valid;
    wire [1:0]  channel1_cmd_hop;
    wire        channel1_cmd_write;
    wire [7:0]  channel1_cmd_address;
    wire [15:0] channel1_cmd_data;
    wire        channel2_cmd_valid;
    wire [1:0]  channel2_cmd_hop;
    wire        channel2_cmd_write;
    wire [7:0]  channel2_cmd_address;
    wire [15:0] channel2_cmd_data;

    // The outer channels' chain inputs are tied off and their cmd_out is unread
    rxeq_channel channel0 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_valid    (adc_valid[0]),
        .adc_shot     (adc_shot[0]),
        .adc_data     (adc_data[19:0]),
        .eq_valid     (eq_valid[0]),
        .eq_shot      (eq_shot[0]),
        .eq_data      (eq_data[23:0]),
        .cmd_in_valid (channel1_cmd_valid),
        .cmd_in_hop   (channel1_cmd_hop),
        .cmd_in_write (channel1_cmd_write),
        .cmd_in_addr  (channel1_cmd_address),
        .cmd_in_data  (channel1_cmd_data),
        .cmd_out_valid(),
        .cmd_out_hop  (),
        .cmd_out_write(),
        .cmd_out_addr (),
        .cmd_out_data (),
        .read_in_valid(1'b0),
        .read_in_data (64'd0),
        .read_out_valid(channel0_read_valid),
        .read_out_data(channel0_read_data),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (2'b00),
        .scan_out     ()
    );

    rxeq_channel channel1 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_valid    (adc_valid[1]),
        .adc_shot     (adc_shot[1]),
        .adc_data     (adc_data[39:20]),
        .eq_valid     (eq_valid[1]),
        .eq_shot      (eq_shot[1]),
        .eq_data      (eq_data[47:24]),
        .cmd_in_valid (west_cmd_valid),
        .cmd_in_hop   (west_cmd_hop),
        .cmd_in_write (west_cmd_write),
        .cmd_in_addr  (west_cmd_address),
        .cmd_in_data  (west_cmd_data),
        .cmd_out_valid(channel1_cmd_valid),
        .cmd_out_hop  (channel1_cmd_hop),
        .cmd_out_write(channel1_cmd_write),
        .cmd_out_addr (channel1_cmd_address),
        .cmd_out_data (channel1_cmd_data),
        .read_in_valid(channel0_read_valid),
        .read_in_data (channel0_read_data),
        .read_out_valid(channel1_read_valid),
        .read_out_data(channel1_read_data),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (2'b00),
        .scan_out     ()
    );

    rxeq_channel channel2 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_valid    (adc_valid[2]),
        .adc_shot     (adc_shot[2]),
        .adc_data     (adc_data[59:40]),
        .eq_valid     (eq_valid[2]),
        .eq_shot      (eq_shot[2]),
        .eq_data      (eq_data[71:48]),
        .cmd_in_valid (east_cmd_valid),
        .cmd_in_hop   (east_cmd_hop),
        .cmd_in_write (east_cmd_write),
        .cmd_in_addr  (east_cmd_address),
        .cmd_in_data  (east_cmd_data),
        .cmd_out_valid(channel2_cmd_valid),
        .cmd_out_hop  (channel2_cmd_hop),
        .cmd_out_write(channel2_cmd_write),
        .cmd_out_addr (channel2_cmd_address),
        .cmd_out_data (channel2_cmd_data),
        .read_in_valid(channel3_read_valid),
        .read_in_data (channel3_read_data),
        .read_out_valid(channel2_read_valid),
        .read_out_data(channel2_read_data),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (2'b00),
        .scan_out     ()
    );

    rxeq_channel channel3 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_valid    (adc_valid[3]),
        .adc_shot     (adc_shot[3]),
        .adc_data     (adc_data[79:60]),
        .eq_valid     (eq_valid[3]),
        .eq_shot      (eq_shot[3]),
        .eq_data      (eq_data[95:72]),
        .cmd_in_valid (channel2_cmd_valid),
        .cmd_in_hop   (channel2_cmd_hop),
        .cmd_in_write (channel2_cmd_write),
        .cmd_in_addr  (channel2_cmd_address),
        .cmd_in_data  (channel2_cmd_data),
        .cmd_out_valid(),
        .cmd_out_hop  (),
        .cmd_out_write(),
        .cmd_out_addr (),
        .cmd_out_data (),
        .read_in_valid(1'b0),
        .read_in_data (64'd0),
        .read_out_valid(channel3_read_valid),
        .read_out_data(channel3_read_data),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (2'b00),
        .scan_out     ()
    );

    // Output stage, one register per channel in the north band
    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : output_stage
            rxeq_output_stage u_stage (
                .clk     (clk_smp),
                .rst_n   (smp_rst_n),
                .scan_en (scan_en),
                .eq_valid(eq_valid[channel]),
                .eq_shot (eq_shot[channel]),
                .eq_data (eq_data[24*channel+23:24*channel]),
                .pd_valid(pd_valid[channel]),
                .pd_shot (pd_shot[channel]),
                .pd_data (pd_data[24*channel+23:24*channel])
            );
        end
    endgenerate

    // Scan chains are stitched by the flow
    assign scan_out = 9'd0;

endmodule
