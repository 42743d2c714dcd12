// Shadow and active coefficient banks with the shot-aligned swap. Commands
// write the shadow bank tap by tap and arm the swap. When a pending swap
// meets a pair with a shot, the active bank takes the shadow taps on the
// edge where that pair reaches the multiplier inputs, so the whole pair and
// every later one is computed with them.
module rxeq_ch_coef #(
    parameter FIR_TAPS = 12
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_enable,
    input  wire                   tap_write,
    input  wire [3:0]             tap_index,
    input  wire [11:0]            tap_data,
    input  wire                   arm,
    input  wire                   disarm,
    input  wire                   clear_arm_rejected,
    input  wire                   early_valid,
    input  wire                   early_shot,
    input  wire                   pair_valid,
    output wire [FIR_TAPS*12-1:0] shadow_taps,
    output wire [FIR_TAPS*12-1:0] active_taps,
    output wire [FIR_TAPS*6-1:0]  active_one,
    output wire [FIR_TAPS*6-1:0]  active_two,
    output wire [FIR_TAPS*6-1:0]  active_negate,
    output reg                    swap_pending,
    output reg                    arm_rejected,
    output reg                    output_enabled,
    output wire                   all_written,
    output wire                   pair_enabled
);

    wire [FIR_TAPS-1:0]    written;
    wire [FIR_TAPS*12-1:0] shadow_next;
    reg                    pending_next;
    wire                   swap_load;
    reg                    swap_now;

    // Shadow bank, one gate per tap
    genvar tap;
    generate
        for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin : shadow_gen
            wire load;

            assign load = tap_write & (tap_index == tap);
            assign shadow_next[tap*12 +: 12] = load ? tap_data : shadow_taps[tap*12 +: 12];

            rxeq_ch_gated_reg #(
                .WIDTH(13)
            ) u_shadow (
                .clk        (clk),
                .rst_n      (rst_n),
                .enable     (load),
                .test_enable(test_enable),
                .d          ({1'b1, tap_data}),
                .q          ({written[tap], shadow_taps[tap*12 +: 12]})
            );
        end
    endgenerate

    assign all_written = &written;

    // Active bank. The load is decided one stage ahead from the next values
    // of the pending flag and the shadow bank, which keeps the swap mux out
    // of the multiplier path.
    always @*
        if (disarm)
            pending_next = 1'b0;
        else if (arm & all_written)
            pending_next = 1'b1;
        else if (swap_now)
            pending_next = 1'b0;
        else
            pending_next = swap_pending;

    assign swap_load = pending_next & early_valid & early_shot;

    rxeq_ch_gated_reg #(
        .WIDTH(FIR_TAPS*12)
    ) u_active (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (swap_load),
        .test_enable(test_enable),
        .d          (shadow_next),
        .q          (active_taps)
    );

    // Booth digit selects of the active bank, loaded with it, so that the
    // encoding stays out of the multiplier path. The negate selects are
    // the odd tap bits themselves.
    wire [FIR_TAPS*6-1:0] one_next;
    wire [FIR_TAPS*6-1:0] two_next;

    generate
        for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin : encode_gen
            rxeq_ch_booth_encode #(
                .COEF_WIDTH(12)
            ) u_encode (
                .coef  (shadow_next[tap*12 +: 12]),
                .one   (one_next[tap*6 +: 6]),
                .two   (two_next[tap*6 +: 6]),
                .negate()
            );

            assign active_negate[tap*6 +: 6] = {active_taps[tap*12+11], active_taps[tap*12+9], active_taps[tap*12+7],
                                                active_taps[tap*12+5], active_taps[tap*12+3], active_taps[tap*12+1]};
        end
    endgenerate

    rxeq_ch_gated_reg #(
        .WIDTH(FIR_TAPS*12)
    ) u_active_digits (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (swap_load),
        .test_enable(test_enable),
        .d          ({two_next, one_next}),
        .q          ({active_two, active_one})
    );

    assign pair_enabled = pair_valid & (output_enabled | swap_now);

    // Swap state and flags
    always @(posedge clk)
        if (!rst_n) begin
            swap_pending   <= 1'b0;
            swap_now       <= 1'b0;
            arm_rejected   <= 1'b0;
            output_enabled <= 1'b0;
        end else begin
            swap_pending <= pending_next;
            swap_now     <= swap_load;

            if (arm & ~disarm & ~all_written)
                arm_rejected <= 1'b1;
            else if (clear_arm_rejected)
                arm_rejected <= 1'b0;

            if (swap_now)
                output_enabled <= 1'b1;
        end

endmodule
