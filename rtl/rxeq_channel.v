// One equalizer channel. Sample pairs from the ADC are captured, deskewed,
// trimmed and filtered by the two-parallel FIR, and leave on eq_* seven
// cycles after capture. The trimmed pairs also feed the reference averager.
// Commands and read data pass through the channel on the chain, and the
// command addressed to this hop reaches the local registers.
`include "rxeq_defines.vh"

module rxeq_channel #(
    parameter FIR_TAPS = `RXEQ_FIR_TAPS
) (
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        adc_valid,
    input  wire        adc_shot,
    input  wire [19:0] adc_data,
    output wire        eq_valid,
    output wire        eq_shot,
    output wire [23:0] eq_data,
    input  wire        cmd_in_valid,
    input  wire [1:0]  cmd_in_hop,
    input  wire        cmd_in_write,
    input  wire [7:0]  cmd_in_addr,
    input  wire [15:0] cmd_in_data,
    output wire        cmd_out_valid,
    output wire [1:0]  cmd_out_hop,
    output wire        cmd_out_write,
    output wire [7:0]  cmd_out_addr,
    output wire [15:0] cmd_out_data,
    input  wire        read_in_valid,
    input  wire [63:0] read_in_data,
    output wire        read_out_valid,
    output wire [63:0] read_out_data,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    wire rst_n;

    // The flow stitches the scan chains
    assign scan_out = 2'b00;

    rxeq_reset_sync u_reset_sync (
        .clk      (clk_smp),
        .rst_pin_n(rst_smp_n),
        .scan_mode(scan_mode),
        .rst_n    (rst_n)
    );

    // Stage 1 capture
    wire       valid1;
    wire       shot1;
    wire [9:0] sample0;
    wire [9:0] sample1;
    wire [9:0] previous;

    rxeq_ch_capture u_capture (
        .clk        (clk_smp),
        .rst_n      (rst_n),
        .test_enable(scan_en),
        .adc_valid  (adc_valid),
        .adc_shot   (adc_shot),
        .adc_data   (adc_data),
        .pair_valid (valid1),
        .pair_shot  (shot1),
        .sample0    (sample0),
        .sample1    (sample1),
        .previous   (previous)
    );

    // Stages 2 and 3 deskew and trim
    wire [7:0]  deskew_k0;
    wire [7:0]  deskew_k1;
    wire [11:0] trim_offset0;
    wire [11:0] trim_offset1;
    wire        valid2;
    wire        shot2;
    wire        valid3;
    wire        shot3;
    wire [11:0] trimmed0;
    wire [11:0] trimmed1;

    rxeq_ch_deskew u_deskew (
        .clk         (clk_smp),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (valid1),
        .in_shot     (shot1),
        .sample0     (sample0),
        .sample1     (sample1),
        .previous    (previous),
        .deskew_k0   (deskew_k0),
        .deskew_k1   (deskew_k1),
        .trim_offset0(trim_offset0),
        .trim_offset1(trim_offset1),
        .early_valid (valid2),
        .early_shot  (shot2),
        .out_valid   (valid3),
        .out_shot    (shot3),
        .trimmed0    (trimmed0),
        .trimmed1    (trimmed1)
    );

    // Coefficient banks
    wire                   tap_write;
    wire [3:0]             tap_index;
    wire [11:0]            tap_data;
    wire                   arm;
    wire                   disarm;
    wire                   clear_arm_rejected;
    wire [FIR_TAPS*12-1:0] shadow_taps;
    wire [FIR_TAPS*12-1:0] active_taps;
    wire [FIR_TAPS*6-1:0]  active_one;
    wire [FIR_TAPS*6-1:0]  active_two;
    wire [FIR_TAPS*6-1:0]  active_negate;
    wire                   swap_pending;
    wire                   arm_rejected;
    wire                   output_enabled;
    wire                   all_written;
    wire                   pair_enabled;

    rxeq_ch_coef #(
        .FIR_TAPS(FIR_TAPS)
    ) u_coef (
        .clk               (clk_smp),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .tap_write         (tap_write),
        .tap_index         (tap_index),
        .tap_data          (tap_data),
        .arm               (arm),
        .disarm            (disarm),
        .clear_arm_rejected(clear_arm_rejected),
        .early_valid       (valid2),
        .early_shot        (shot2),
        .pair_valid        (valid3),
        .shadow_taps       (shadow_taps),
        .active_taps       (active_taps),
        .active_one        (active_one),
        .active_two        (active_two),
        .active_negate     (active_negate),
        .swap_pending      (swap_pending),
        .arm_rejected      (arm_rejected),
        .output_enabled    (output_enabled),
        .all_written       (all_written),
        .pair_enabled      (pair_enabled)
    );

    // Stages 4 to 7 FIR
    rxeq_ch_fir #(
        .FIR_TAPS(FIR_TAPS)
    ) u_fir (
        .clk        (clk_smp),
        .rst_n      (rst_n),
        .test_enable(scan_en),
        .in_valid   (valid3),
        .in_enabled (pair_enabled),
        .in_shot    (shot3),
        .sample0    (trimmed0),
        .sample1    (trimmed1),
        .tap_one    (active_one),
        .tap_two    (active_two),
        .tap_negate (active_negate),
        .eq_valid   (eq_valid),
        .eq_shot    (eq_shot),
        .eq_data    (eq_data)
    );

    // Reference averager
    wire [9:0]  ref_start;
    wire [3:0]  ref_n;
    wire        ref_enable;
    wire        lock_next;
    wire        clear_overrun;
    wire        clear_ready;
    wire        bank_read;
    wire [5:0]  bank_address;
    wire        bank_average;
    wire        bank_reply_valid;
    wire [63:0] bank_reply_data;
    wire        ref_ready;
    wire        ref_overrun;
    wire        readable_bank;
    wire [7:0]  held_shots;

    rxeq_ch_refavg u_refavg (
        .clk             (clk_smp),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .pair_valid      (valid3),
        .pair_shot       (shot3),
        .sample0         (trimmed0),
        .sample1         (trimmed1),
        .ref_start       (ref_start),
        .ref_n           (ref_n),
        .ref_enable      (ref_enable),
        .lock_next       (lock_next),
        .clear_overrun   (clear_overrun),
        .clear_ready     (clear_ready),
        .bank_read       (bank_read),
        .bank_address    (bank_address),
        .bank_average    (bank_average),
        .bank_reply_valid(bank_reply_valid),
        .bank_reply_data (bank_reply_data),
        .ref_ready       (ref_ready),
        .ref_overrun     (ref_overrun),
        .readable_bank   (readable_bank),
        .held_shots      (held_shots)
    );

    // Chain node
    wire        take_valid;
    wire        register_reply_valid;
    wire [15:0] register_reply_data;

    rxeq_ch_chain u_chain (
        .clk                 (clk_smp),
        .rst_n               (rst_n),
        .test_enable         (scan_en),
        .cmd_in_valid        (cmd_in_valid),
        .cmd_in_hop          (cmd_in_hop),
        .cmd_in_write        (cmd_in_write),
        .cmd_in_addr         (cmd_in_addr),
        .cmd_in_data         (cmd_in_data),
        .cmd_out_valid       (cmd_out_valid),
        .cmd_out_hop         (cmd_out_hop),
        .cmd_out_write       (cmd_out_write),
        .cmd_out_addr        (cmd_out_addr),
        .cmd_out_data        (cmd_out_data),
        .read_in_valid       (read_in_valid),
        .read_in_data        (read_in_data),
        .read_out_valid      (read_out_valid),
        .read_out_data       (read_out_data),
        .take_valid          (take_valid),
        .register_reply_valid(register_reply_valid),
        .register_reply_data (register_reply_data),
        .bank_reply_valid    (bank_reply_valid),
        .bank_reply_data     (bank_reply_data)
    );

    // Registers. The taken command shares the outward command register.
    rxeq_ch_regs #(
        .FIR_TAPS(FIR_TAPS)
    ) u_regs (
        .clk                 (clk_smp),
        .rst_n               (rst_n),
        .test_enable         (scan_en),
        .take_valid          (take_valid),
        .take_write          (cmd_out_write),
        .take_addr           (cmd_out_addr),
        .take_data           (cmd_out_data),
        .shadow_taps         (shadow_taps),
        .active_taps         (active_taps),
        .swap_pending        (swap_pending),
        .arm_rejected        (arm_rejected),
        .ref_overrun         (ref_overrun),
        .ref_ready           (ref_ready),
        .readable_bank       (readable_bank),
        .all_written         (all_written),
        .output_enabled      (output_enabled),
        .held_shots          (held_shots),
        .deskew_k0           (deskew_k0),
        .deskew_k1           (deskew_k1),
        .trim_offset0        (trim_offset0),
        .trim_offset1        (trim_offset1),
        .ref_start           (ref_start),
        .ref_n               (ref_n),
        .ref_enable          (ref_enable),
        .lock_next           (lock_next),
        .tap_write           (tap_write),
        .tap_index           (tap_index),
        .tap_data            (tap_data),
        .arm                 (arm),
        .disarm              (disarm),
        .clear_arm_rejected  (clear_arm_rejected),
        .clear_overrun       (clear_overrun),
        .clear_ready         (clear_ready),
        .register_reply_valid(register_reply_valid),
        .register_reply_data (register_reply_data),
        .bank_read           (bank_read),
        .bank_address        (bank_address),
        .bank_average        (bank_average)
    );

endmodule
