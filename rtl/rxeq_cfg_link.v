// Configuration link: request and response FIFOs between clk_cfg and clk_smp
module rxeq_cfg_link (
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        rst_smp_pin_n,
    input  wire        scan_en,

    input  wire        cfg_valid,
    output wire        cfg_ready,
    input  wire [31:0] cfg_data,
    output wire        cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output wire [31:0] cfg_rsp_data,

    output wire        link_open,
    input  wire        finishing,
    output wire [4:0]  request_count,
    output wire [31:0] request_word,
    input  wire        request_take,
    input  wire        request_commit,
    output wire [4:0]  response_free,
    input  wire        response_write,
    input  wire [31:0] response_data,
    input  wire        response_commit
);

    wire       request_write;
    wire [3:0] request_write_index;
    wire [3:0] request_read_index;
    wire [4:0] request_write_gray;
    wire [4:0] request_read_gray;

    wire [3:0]  response_write_index;
    wire [3:0]  response_read_index;
    wire [31:0] response_read_data;
    wire [4:0]  response_write_gray;
    wire [4:0]  response_read_gray;

    wire clear_request;
    wire clear_acknowledge;

    rxeq_link_cfg_side u_cfg_side (
        .clk                (clk_cfg),
        .rst_n              (rst_cfg_n),
        .rst_smp_pin_n      (rst_smp_pin_n),
        .scan_en            (scan_en),
        .cfg_valid          (cfg_valid),
        .cfg_ready          (cfg_ready),
        .cfg_data           (cfg_data),
        .cfg_rsp_valid      (cfg_rsp_valid),
        .cfg_rsp_ready      (cfg_rsp_ready),
        .cfg_rsp_data       (cfg_rsp_data),
        .request_write      (request_write),
        .request_write_index(request_write_index),
        .request_write_gray (request_write_gray),
        .request_read_gray  (request_read_gray),
        .response_read_index(response_read_index),
        .response_read_data (response_read_data),
        .response_read_gray (response_read_gray),
        .response_write_gray(response_write_gray),
        .clear_request      (clear_request),
        .clear_acknowledge  (clear_acknowledge)
    );

    rxeq_link_smp_side u_smp_side (
        .clk                 (clk_smp),
        .rst_n               (rst_smp_n),
        .clear_request       (clear_request),
        .finishing           (finishing),
        .clear_acknowledge   (clear_acknowledge),
        .link_open           (link_open),
        .request_write_gray  (request_write_gray),
        .request_read_gray   (request_read_gray),
        .request_read_index  (request_read_index),
        .request_count       (request_count),
        .request_take        (request_take),
        .request_commit      (request_commit),
        .response_read_gray  (response_read_gray),
        .response_write_gray (response_write_gray),
        .response_write_index(response_write_index),
        .response_free       (response_free),
        .response_write      (response_write),
        .response_commit     (response_commit)
    );

    // Request words: written on clk_cfg, read on clk_smp
    rxeq_link_storage u_request_storage (
        .clk        (clk_cfg),
        .scan_en    (scan_en),
        .write      (request_write),
        .write_index(request_write_index),
        .write_data (cfg_data),
        .read_index (request_read_index),
        .read_data  (request_word)
    );

    // Reply words: written on clk_smp, read on clk_cfg
    rxeq_link_storage u_response_storage (
        .clk        (clk_smp),
        .scan_en    (scan_en),
        .write      (response_write && link_open),
        .write_index(response_write_index),
        .write_data (response_data),
        .read_index (response_read_index),
        .read_data  (response_read_data)
    );

endmodule
