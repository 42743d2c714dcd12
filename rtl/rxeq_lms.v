// The LMS engine adapts one coefficient store entry against a target shape per pass.
// It locks the channel's reference bank, streams the 128 averages over the read chain
// and runs one step a sample, each step four slots long on ceil(T/4) lane pairs, with
// the update three steps behind the filter. The entry is then written back and the
// rounded taps go to the channel's shadow bank.
`include "rxeq_defines.vh"

module rxeq_lms #(
    parameter FIR_TAPS = `RXEQ_FIR_TAPS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [1:0]   start_channel,
    input  wire [5:0]   start_set,
    input  wire [2:0]   start_shape,
    input  wire         start_arm,
    input  wire [4:0]   start_shift,
    output wire         busy,
    output wire         done,
    output wire [15:0]  pass_cycles,
    output wire         coef_enable,
    output wire         coef_write,
    output wire [7:0]   coef_address,
    output wire [255:0] coef_write_data,
    input  wire [255:0] coef_read_data,
    output wire         shape_enable,
    output wire [7:0]   shape_address,
    input  wire [63:0]  shape_read_data,
    output wire         chain_request,
    input  wire         chain_grant,
    output wire         chain_valid,
    input  wire         chain_ready,
    output wire [1:0]   chain_channel,
    output wire         chain_write,
    output wire [7:0]   chain_address,
    output wire [15:0]  chain_data,
    input  wire         chain_read_valid,
    input  wire [63:0]  chain_read_data
);

    localparam LANES      = (FIR_TAPS + 3) / 4;
    localparam HISTORY    = FIR_TAPS + 3;
    localparam WEIGHT_BITS = 20 * FIR_TAPS;
    localparam UPPER_BITS = 256 - WEIGHT_BITS;
    localparam LAST_STEP  = 130;
    localparam DELAY      = 3;

    wire reset_active = !rst_n;

    // pass settings
    reg         busy_state;
    wire        start_accept = start & !busy_state;
    wire        settings_clock;
    reg  [1:0]  pass_channel;
    reg  [5:0]  pass_set;
    reg  [2:0]  pass_shape;
    reg         pass_arm;
    reg  [4:0]  pass_shift;

    rxeq_clock_gate u_gate_settings (
        .clk_in     (clk),
        .enable     (start_accept | reset_active),
        .test_enable(scan_en),
        .clk_out    (settings_clock)
    );

    always @(posedge settings_clock)
        if (!rst_n) begin
            pass_channel <= 2'd0;
            pass_set     <= 6'd0;
            pass_shape   <= 3'd0;
            pass_arm     <= 1'b0;
            pass_shift   <= 5'd0;
        end else begin
            pass_channel <= start_channel;
            pass_set     <= start_set;
            pass_shape   <= start_shape;
            pass_arm     <= start_arm;
            pass_shift   <= start_shift;
        end

    // pass state and cycle count
    wire        pass_end;
    reg         done_pulse;
    wire        count_clock;
    reg  [15:0] cycle_count;
    wire        result_clock;
    reg  [15:0] pass_cycles_value;

    always @(posedge clk)
        if (!rst_n) begin
            busy_state <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            busy_state <= start_accept | (busy_state & !pass_end);
            done_pulse <= pass_end;
        end

    rxeq_clock_gate u_gate_count (
        .clk_in     (clk),
        .enable     (start_accept | busy_state | reset_active),
        .test_enable(scan_en),
        .clk_out    (count_clock)
    );

    always @(posedge count_clock)
        if (!rst_n | start_accept)
            cycle_count <= 16'd0;
        else
            cycle_count <= cycle_count + 16'd1;

    rxeq_clock_gate u_gate_result (
        .clk_in     (clk),
        .enable     (pass_end | reset_active),
        .test_enable(scan_en),
        .clk_out    (result_clock)
    );

    always @(posedge result_clock)
        if (!rst_n)
            pass_cycles_value <= 16'd0;
        else
            pass_cycles_value <= cycle_count + 16'd1;

    // coefficient store access
    reg  coef_enable_state;
    reg  coef_write_state;
    reg  weight_load;
    wire writeback_request;

    always @(posedge clk)
        if (!rst_n) begin
            coef_enable_state <= 1'b0;
            coef_write_state  <= 1'b0;
            weight_load       <= 1'b0;
        end else begin
            coef_enable_state <= start_accept | writeback_request;
            coef_write_state  <= writeback_request;
            weight_load       <= coef_enable_state & !coef_write_state;
        end

    // store entry bits above the weights are carried through the pass
    wire [WEIGHT_BITS-1:0] weights;
    wire [255:0]           entry_value;

    generate
        if (UPPER_BITS > 0) begin : g_upper
            wire upper_clock;
            reg [UPPER_BITS-1:0] upper;

            rxeq_clock_gate u_gate_upper (
                .clk_in     (clk),
                .enable     (weight_load | reset_active),
                .test_enable(scan_en),
                .clk_out    (upper_clock)
            );

            always @(posedge upper_clock)
                if (!rst_n)
                    upper <= {UPPER_BITS{1'b0}};
                else
                    upper <= coef_read_data[255:WEIGHT_BITS];

            assign entry_value = {upper, weights};
        end else begin : g_no_upper
            assign entry_value = weights;
        end
    endgenerate

    // Slot phase and step sequencer. The weight rings turn with the phase, so a
    // step starts only at phase 0 and slot c of every step falls on phase c.
    reg        ring_active;
    reg  [1:0] phase;
    reg        issue;
    reg  [7:0] step;
    reg        updates_done;
    wire [7:0] step_next = step + 8'd1;
    wire       next_needs_sample = !step_next[7];
    wire       sample_valid;
    wire [11:0] sample;
    wire       frame_end = ring_active & (phase == 2'd3);
    wire       step_start = frame_end & (step_next <= LAST_STEP) & (!next_needs_sample | sample_valid);
    wire       sample_pop = step_start & next_needs_sample;
    wire       step_filter = !step[7];
    wire       step_update = step >= DELAY;
    wire       step_last = step == LAST_STEP;
    wire       ring_stop = frame_end & updates_done;

    always @(posedge clk)
        if (!rst_n | start_accept) begin
            ring_active <= 1'b0;
            phase       <= 2'd0;
            issue       <= 1'b0;
            step        <= 8'hFF;
        end else begin
            if (weight_load)
                ring_active <= 1'b1;
            else if (ring_stop)
                ring_active <= 1'b0;
            if (ring_active)
                phase <= phase + 2'd1;
            if (frame_end)
                issue <= step_start;
            if (step_start)
                step <= step_next;
        end

    // sample history x[i] .. x[i-T-2], cleared at the start of a pass
    wire history_clock;
    reg  [12*HISTORY-1:0] history;
    wire [12*(4*LANES+3)-1:0] history_padded;

    rxeq_clock_gate u_gate_history (
        .clk_in     (clk),
        .enable     (start_accept | step_start | reset_active),
        .test_enable(scan_en),
        .clk_out    (history_clock)
    );

    always @(posedge history_clock)
        if (!rst_n | start_accept)
            history <= {12*HISTORY{1'b0}};
        else
            history <= {history[12*HISTORY-13:0], next_needs_sample ? sample : 12'd0};

    generate
        if (4*LANES > FIR_TAPS) begin : g_pad
            assign history_padded = {{12*(4*LANES-FIR_TAPS){1'b0}}, history};
        end else begin : g_no_pad
            assign history_padded = history;
        end
    endgenerate

    // slot pipeline control
    wire filter_issue = issue & step_filter;
    wire update_issue = issue & step_update;
    wire error_pop = update_issue & (phase == 2'd0);
    reg  filter_sample_valid;
    reg  filter_sample_first;
    reg  filter_sample_last;
    reg  filter_partial_valid;
    reg  filter_partial_first;
    reg  filter_partial_last;
    reg  filter_sum_done;
    reg  output_valid;
    reg  update_sample_valid;
    reg  update_sample_last;
    reg  update_partial_valid;
    reg  update_partial_last;
    reg  update_term_valid;
    reg  update_term_last;
    reg  taps_ready;

    always @(posedge clk)
        if (!rst_n) begin
            filter_sample_valid  <= 1'b0;
            filter_sample_first  <= 1'b0;
            filter_sample_last   <= 1'b0;
            filter_partial_valid <= 1'b0;
            filter_partial_first <= 1'b0;
            filter_partial_last  <= 1'b0;
            filter_sum_done      <= 1'b0;
            output_valid         <= 1'b0;
            update_sample_valid  <= 1'b0;
            update_sample_last   <= 1'b0;
            update_partial_valid <= 1'b0;
            update_partial_last  <= 1'b0;
            update_term_valid    <= 1'b0;
            update_term_last     <= 1'b0;
        end else begin
            filter_sample_valid  <= filter_issue;
            filter_sample_first  <= phase == 2'd0;
            filter_sample_last   <= phase == 2'd3;
            filter_partial_valid <= filter_sample_valid;
            filter_partial_first <= filter_sample_first;
            filter_partial_last  <= filter_sample_last;
            filter_sum_done      <= filter_partial_valid & filter_partial_last;
            output_valid         <= filter_sum_done;
            update_sample_valid  <= update_issue;
            update_sample_last   <= step_last;
            update_partial_valid <= update_sample_valid;
            update_partial_last  <= update_sample_last;
            update_term_valid    <= update_partial_valid;
            update_term_last     <= update_partial_last;
        end

    // The write of slot c lands on phase c+3. Taps may be broadcast once slot 0
    // of the last step is written, because the broadcast sends one tap a cycle
    // and tap 4k+c is final c cycles later. The rings stop in tap order after
    // the last write, long before the broadcast ends.
    wire last_write = update_term_valid & update_term_last;

    always @(posedge clk)
        if (!rst_n | start_accept) begin
            taps_ready   <= 1'b0;
            updates_done <= 1'b0;
        end else begin
            if (last_write & (phase == 2'd3))
                taps_ready <= 1'b1;
            if (last_write & (phase == 2'd2))
                updates_done <= 1'b1;
        end

    // The entry is written in the cycle after the last command is accepted, so
    // that a reset at any earlier point leaves it untouched.
    assign writeback_request = pass_end;

    // lanes
    reg  [7:0] error_negative;
    reg  [7:0] error_one;
    reg  [7:0] error_two;
    wire [80*LANES-1:0] rings;
    wire [32*LANES-1:0] lane_sums;
    wire [32*LANES-1:0] lane_carries;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [79:0] lane_load_data;

            if (4*lane + 4 <= FIR_TAPS) begin : g_full
                assign lane_load_data = coef_read_data[80*lane +: 80];
            end else begin : g_partial
                assign lane_load_data = {{(80*lane+80-WEIGHT_BITS){1'b0}}, coef_read_data[WEIGHT_BITS-1:80*lane]};
            end

            rxeq_lms_lane u_lane (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .weight_load          (weight_load),
                .weight_load_data     (lane_load_data),
                .ring_enable          (ring_active),
                .ring                 (rings[80*lane +: 80]),
                .samples              (history_padded[48*lane +: 84]),
                .slot                 (phase),
                .filter_issue         (filter_issue),
                .filter_partial_enable(filter_sample_valid),
                .filter_sum           (lane_sums[32*lane +: 32]),
                .filter_carry         (lane_carries[32*lane +: 32]),
                .update_issue         (update_issue),
                .update_digit_negative(error_negative),
                .update_digit_one     (error_one),
                .update_digit_two     (error_two),
                .update_shift         (pass_shift),
                .update_partial_enable(update_sample_valid),
                .update_term_enable   (update_partial_valid),
                .update_write         (update_term_valid)
            );
        end
    endgenerate

    assign weights = rings[WEIGHT_BITS-1:0];

    // Filter sum over the four slots of a step, kept in carry-save form. Each lane
    // product carries the Booth sign offset, the sum of 2^(2k+20) over its six
    // digits, so the accumulator starts from minus 4 * LANES offsets.
    localparam [35:0] LANE_OFFSET = 36'h055500000;
    localparam [35:0] SUM_START = ~(4 * LANES * LANE_OFFSET) + 36'd1;
    localparam ACCUMULATE_ROWS = 2 * LANES + 2;

    wire       accumulate_clock;
    reg [35:0] accumulate_sum;
    reg [35:0] accumulate_carry;
    wire [35:0] accumulate_next_sum;
    wire [35:0] accumulate_next_carry;
    wire [36*ACCUMULATE_ROWS-1:0] accumulate_rows;

    assign accumulate_rows[35:0] = filter_partial_first ? SUM_START : accumulate_sum;
    assign accumulate_rows[71:36] = filter_partial_first ? 36'd0 : accumulate_carry;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_row
            assign accumulate_rows[72*lane+72 +: 36] = {4'd0, lane_sums[32*lane +: 32]};
            assign accumulate_rows[72*lane+108 +: 36] = {4'd0, lane_carries[32*lane +: 32]};
        end
    endgenerate

    rxeq_lms_csa_tree #(
        .ROWS (ACCUMULATE_ROWS),
        .WIDTH(36)
    ) u_accumulate_tree (
        .rows (accumulate_rows),
        .sum  (accumulate_next_sum),
        .carry(accumulate_next_carry)
    );

    rxeq_clock_gate u_gate_accumulate (
        .clk_in     (clk),
        .enable     (filter_partial_valid | reset_active),
        .test_enable(scan_en),
        .clk_out    (accumulate_clock)
    );

    always @(posedge accumulate_clock)
        if (!rst_n) begin
            accumulate_sum   <= 36'd0;
            accumulate_carry <= 36'd0;
        end else begin
            accumulate_sum   <= accumulate_next_sum;
            accumulate_carry <= accumulate_next_carry;
        end

    // filter output y >>> 18
    wire [35:0] output_total = accumulate_sum + accumulate_carry;
    wire       output_clock;
    reg [17:0] filter_output;

    rxeq_clock_gate u_gate_output (
        .clk_in     (clk),
        .enable     (filter_sum_done | reset_active),
        .test_enable(scan_en),
        .clk_out    (output_clock)
    );

    always @(posedge output_clock)
        if (!rst_n)
            filter_output <= 18'd0;
        else
            filter_output <= output_total[35:18];

    // target sample d[i], read from the shape store during the step
    reg        shape_enable_state;
    reg  [4:0] shape_word;
    reg  [1:0] shape_select;
    reg        target_capture;
    wire       target_clock;
    reg [15:0] target;

    always @(posedge clk)
        if (!rst_n) begin
            shape_enable_state <= 1'b0;
            shape_word         <= 5'd0;
            shape_select       <= 2'd0;
            target_capture     <= 1'b0;
        end else begin
            shape_enable_state <= filter_issue & (phase == 2'd3);
            target_capture     <= shape_enable_state;
            if (filter_issue & (phase == 2'd3)) begin
                shape_word   <= step[6:2];
                shape_select <= step[1:0];
            end
        end

    rxeq_clock_gate u_gate_target (
        .clk_in     (clk),
        .enable     (target_capture | reset_active),
        .test_enable(scan_en),
        .clk_out    (target_clock)
    );

    always @(posedge target_clock)
        if (!rst_n)
            target <= 16'd0;
        else
            target <= shape_read_data[16*shape_select +: 16];

    // error e[i] = sat16(d[i] - sat16(y[i] >>> 18))
    wire        output_in_range = (filter_output[17:15] == 3'b000) | (filter_output[17:15] == 3'b111);
    wire [15:0] output_clamped = output_in_range ? filter_output[15:0] : {filter_output[17], {15{!filter_output[17]}}};
    wire [16:0] error_difference = {target[15], target} - {output_clamped[15], output_clamped};
    wire [15:0] error_value = (error_difference[16] == error_difference[15]) ? error_difference[15:0] : {error_difference[16], {15{!error_difference[16]}}};

    // Errors wait for step i+3. When the steps are back to back, e[i] arrives
    // 8 cycles after step i starts, in time for step i+3 at 12. After a gap in
    // the samples e[i-2] and e[i-1] may already be queued, so the queue holds three.
    wire       queue_clock;
    reg [47:0] error_queue;
    reg  [1:0] error_count;
    wire       error_push = output_valid;
    wire [15:0] error_head = (error_count == 2'd1) ? error_queue[15:0] :
                             (error_count == 2'd2) ? error_queue[31:16] :
                                                     error_queue[47:32];

    rxeq_clock_gate u_gate_queue (
        .clk_in     (clk),
        .enable     (error_push | reset_active),
        .test_enable(scan_en),
        .clk_out    (queue_clock)
    );

    always @(posedge queue_clock)
        if (!rst_n)
            error_queue <= 48'd0;
        else
            error_queue <= {error_queue[31:0], error_value};

    always @(posedge clk)
        if (!rst_n)
            error_count <= 2'd0;
        else if (error_push & !error_pop)
            error_count <= error_count + 2'd1;
        else if (error_pop & !error_push)
            error_count <= error_count - 2'd1;

    wire [7:0] head_negative;
    wire [7:0] head_one;
    wire [7:0] head_two;
    wire       step_error_clock;

    rxeq_lms_booth_encoder #(
        .WIDTH(16)
    ) u_error_encoder (
        .multiplier    (error_head),
        .digit_negative(head_negative),
        .digit_one     (head_one),
        .digit_two     (head_two)
    );

    rxeq_clock_gate u_gate_step_error (
        .clk_in     (clk),
        .enable     (error_pop | reset_active),
        .test_enable(scan_en),
        .clk_out    (step_error_clock)
    );

    always @(posedge step_error_clock)
        if (!rst_n) begin
            error_negative <= 8'd0;
            error_one      <= 8'd0;
            error_two      <= 8'd0;
        end else begin
            error_negative <= head_negative;
            error_one      <= head_one;
            error_two      <= head_two;
        end

    // chain commands and reference samples
    rxeq_lms_chain #(
        .FIR_TAPS(FIR_TAPS),
        .LANES   (LANES)
    ) u_chain (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .pass_start      (start_accept),
        .pass_channel    (pass_channel),
        .pass_arm        (pass_arm),
        .pass_end        (pass_end),
        .taps_ready      (taps_ready),
        .ring_phase      (phase),
        .rings           (rings),
        .sample_valid    (sample_valid),
        .sample          (sample),
        .sample_pop      (sample_pop),
        .chain_request   (chain_request),
        .chain_grant     (chain_grant),
        .chain_valid     (chain_valid),
        .chain_ready     (chain_ready),
        .chain_channel   (chain_channel),
        .chain_write     (chain_write),
        .chain_address   (chain_address),
        .chain_data      (chain_data),
        .chain_read_valid(chain_read_valid),
        .chain_read_data (chain_read_data)
    );

    // outputs
    assign busy = busy_state;
    assign done = done_pulse;
    assign pass_cycles = pass_cycles_value;
    assign coef_enable = coef_enable_state;
    assign coef_write = coef_write_state;
    assign coef_address = {pass_channel, pass_set};
    assign coef_write_data = entry_value;
    assign shape_enable = shape_enable_state;
    assign shape_address = {pass_shape, shape_word};

endmodule
