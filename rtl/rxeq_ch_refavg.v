// Reference averager. A shot's window of 64 trimmed pairs is summed word by
// word into the accumulating register file: the first shot of a run writes,
// later shots read, add and write back one word per pair. After 2^n shots
// the banks flip, unless the readable bank is locked, and the readable bank
// answers REF_SUM and REF_AVG reads from the command chain.
module rxeq_ch_refavg (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        pair_valid,
    input  wire        pair_shot,
    input  wire [11:0] sample0,
    input  wire [11:0] sample1,
    input  wire [9:0]  ref_start,
    input  wire [3:0]  ref_n,
    input  wire        ref_enable,
    input  wire        lock_next,
    input  wire        clear_overrun,
    input  wire        clear_ready,
    input  wire        bank_read,
    input  wire [5:0]  bank_address,
    input  wire        bank_average,
    output reg         bank_reply_valid,
    output wire [63:0] bank_reply_data,
    output reg         ref_ready,
    output reg         ref_overrun,
    output reg         readable_bank,
    output reg  [7:0]  held_shots
);

    localparam [1:0] WINDOW_IDLE    = 2'd0;
    localparam [1:0] WINDOW_PENDING = 2'd1;
    localparam [1:0] WINDOW_OPEN    = 2'd2;

    reg  [1:0]  window_state;
    wire [9:0]  skip_count;
    wire [5:0]  word_index;
    wire [15:0] run_shots;
    wire        run_clear;
    reg  [3:0]  run_n;
    reg  [3:0]  pending_n;
    reg  [3:0]  average_n;
    reg         accumulate_bank;
    reg         waiting;
    reg         b_valid;
    reg         c_valid;

    // Shot and window events of the incoming pair
    wire        shot_arrives;
    wire        release_flip;
    wire        run_active;
    wire        window_open;
    wire        overrun;
    wire        start_shot;
    wire        pending_ends;
    wire        word_valid;
    wire [5:0]  word_address;
    wire        close_window;
    wire [15:0] run_mask;
    wire        run_complete;
    wire        first_shot;
    wire        average_read;

    assign shot_arrives = ref_enable & pair_valid & pair_shot;
    assign release_flip = waiting & ~lock_next;
    assign run_active   = ref_enable & ~waiting;
    assign window_open  = (window_state == WINDOW_OPEN);
    // A shot is open from its shot pair, so a shot pair during the
    // REF_START wait is an overrun too
    assign overrun      = run_active & shot_arrives & (window_state != WINDOW_IDLE);
    assign start_shot   = run_active & shot_arrives;
    assign pending_ends = (window_state == WINDOW_PENDING) & (skip_count == 10'd0);

    assign word_valid   = (start_shot & (ref_start == 10'd0))
                        | (run_active & pair_valid & ~shot_arrives & (pending_ends | window_open));
    assign word_address = (window_open & ~shot_arrives) ? word_index : 6'd0;
    assign close_window = run_active & pair_valid & ~shot_arrives & window_open & (word_index == 6'd63);

    assign run_mask     = (16'd1 << run_n) - 16'd1;
    assign run_complete = close_window & (run_shots == run_mask);
    assign first_shot   = overrun | (run_shots == 16'd0);
    assign average_read = word_valid & ~first_shot;

    // Window and run counters. Each sits behind its own gate, so that the
    // shot and window decisions reach only the gate enable and not the
    // count logic.
    assign run_clear = ~ref_enable | overrun | run_complete;

    rxeq_ch_gated_reg #(
        .WIDTH(10)
    ) u_skip (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (start_shot | (run_active & pair_valid & (window_state == WINDOW_PENDING))),
        .test_enable(test_enable),
        .d          (start_shot ? ref_start - 10'd1 : skip_count - 10'd1),
        .q          (skip_count)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(6)
    ) u_word (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (word_valid),
        .test_enable(test_enable),
        .d          (word_address + 6'd1),
        .q          (word_index)
    );

    rxeq_ch_gated_reg #(
        .WIDTH(16)
    ) u_run_shots (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (run_clear | close_window),
        .test_enable(test_enable),
        .d          (run_clear ? 16'd0 : run_shots + 16'd1),
        .q          (run_shots)
    );

    // Window and run state
    always @(posedge clk)
        if (!rst_n) begin
            window_state <= WINDOW_IDLE;
            run_n        <= 4'd0;
            pending_n    <= 4'd0;
        end else begin
            if (!ref_enable)
                window_state <= WINDOW_IDLE;
            else if (start_shot)
                window_state <= (ref_start == 10'd0) ? WINDOW_OPEN : WINDOW_PENDING;
            else if (run_active & pair_valid) begin
                if (pending_ends)
                    window_state <= WINDOW_OPEN;
                else if (close_window)
                    window_state <= WINDOW_IDLE;
            end

            if (start_shot & first_shot)
                run_n <= ref_n;

            if (run_complete)
                pending_n <= run_n;
        end

    // Bank flip. The accumulating side turns over at once. The readable side
    // follows when the last word of the run has left the add stage, so a
    // chain read never sees a half-written word.
    wire flip_now;
    wire show_flip;
    wire b_bank;

    assign flip_now  = (run_complete & ~lock_next) | release_flip;
    assign show_flip = (readable_bank == accumulate_bank) & ~(b_valid & (b_bank != accumulate_bank));

    always @(posedge clk)
        if (!rst_n) begin
            accumulate_bank <= 1'b1;
            readable_bank   <= 1'b0;
            waiting         <= 1'b0;
            average_n       <= 4'd0;
            held_shots      <= 8'd0;
            ref_ready       <= 1'b0;
            ref_overrun     <= 1'b0;
        end else begin
            if (flip_now)
                accumulate_bank <= ~accumulate_bank;

            if (run_complete & lock_next)
                waiting <= 1'b1;
            else if (release_flip)
                waiting <= 1'b0;

            if (show_flip) begin
                readable_bank <= ~accumulate_bank;
                average_n     <= pending_n;
            end

            if (show_flip)
                held_shots <= 8'd0;
            else if (waiting & shot_arrives & (held_shots != 8'hFF))
                held_shots <= held_shots + 8'd1;

            if (show_flip)
                ref_ready <= 1'b1;
            else if (clear_ready)
                ref_ready <= 1'b0;

            if (overrun)
                ref_overrun <= 1'b1;
            else if (clear_overrun)
                ref_overrun <= 1'b0;
        end

    // Add stage. The bank choice travels as two one-hot selects, so the
    // read data needs a single AND-OR before the adder.
    wire        b_select0;
    wire        b_select1;
    wire [5:0]  b_address;
    wire [11:0] b_sample0;
    wire [11:0] b_sample1;
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] b_base;

    rxeq_ch_gated_reg #(
        .WIDTH(33)
    ) u_add_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (word_valid),
        .test_enable(test_enable),
        .d          ({~first_shot & ~accumulate_bank, ~first_shot & accumulate_bank, accumulate_bank,
                      word_address, sample1, sample0}),
        .q          ({b_select0, b_select1, b_bank, b_address, b_sample1, b_sample0})
    );

    assign b_base = (read_data0 & {64{b_select0}}) | (read_data1 & {64{b_select1}});

    // The sample only reaches the low 12 bits directly. Its sign and the
    // carry out of those bits become a +1, 0 or -1 for the upper 20 bits,
    // applied in the write stage to keep the adder short here.
    wire [12:0] b_low0;
    wire [12:0] b_low1;

    rxeq_ch_adder #(
        .WIDTH(13)
    ) u_low0 (
        .a       ({1'b0, b_base[11:0]}),
        .b       ({1'b0, b_sample0}),
        .carry_in(1'b0),
        .sum     (b_low0)
    );

    rxeq_ch_adder #(
        .WIDTH(13)
    ) u_low1 (
        .a       ({1'b0, b_base[43:32]}),
        .b       ({1'b0, b_sample1}),
        .carry_in(1'b0),
        .sum     (b_low1)
    );

    // Write stage
    wire        c_bank;
    wire [5:0]  c_address;
    wire [19:0] c_high0;
    wire [19:0] c_high1;
    wire [11:0] c_low0;
    wire [11:0] c_low1;
    wire        c_carry0;
    wire        c_carry1;
    wire        c_sign0;
    wire        c_sign1;
    wire [19:0] c_sum_high0;
    wire [19:0] c_sum_high1;

    rxeq_ch_gated_reg #(
        .WIDTH(75)
    ) u_write_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (b_valid),
        .test_enable(test_enable),
        .d          ({b_bank, b_address,
                      b_base[63:44], b_low1[12], b_sample1[11], b_low1[11:0],
                      b_base[31:12], b_low0[12], b_sample0[11], b_low0[11:0]}),
        .q          ({c_bank, c_address,
                      c_high1, c_carry1, c_sign1, c_low1,
                      c_high0, c_carry0, c_sign0, c_low0})
    );

    rxeq_ch_adder #(
        .WIDTH(20)
    ) u_high0 (
        .a       (c_high0),
        .b       ({20{c_sign0 & ~c_carry0}}),
        .carry_in(c_carry0 & ~c_sign0),
        .sum     (c_sum_high0)
    );

    rxeq_ch_adder #(
        .WIDTH(20)
    ) u_high1 (
        .a       (c_high1),
        .b       ({20{c_sign1 & ~c_carry1}}),
        .carry_in(c_carry1 & ~c_sign1),
        .sum     (c_sum_high1)
    );

    always @(posedge clk)
        if (!rst_n) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            b_valid <= word_valid;
            c_valid <= b_valid;
        end

    // Register file ports. The averager reads only the accumulating bank and
    // the chain only the readable one. While a flip settles both name the
    // same bank, but the first shot of the new run never reads.
    wire       chain_read0;
    wire       chain_read1;
    wire       sum_read0;
    wire       sum_read1;

    assign chain_read0 = bank_read & ~readable_bank;
    assign chain_read1 = bank_read & readable_bank;
    assign sum_read0   = average_read & ~accumulate_bank;
    assign sum_read1   = average_read & accumulate_bank;

    rxeq_regfile u_bank0 (
        .clk          (clk),
        .read_enable  (chain_read0 | sum_read0),
        .read_address (chain_read0 ? bank_address : word_address),
        .read_data    (read_data0),
        .write_enable (c_valid & ~c_bank),
        .write_address(c_address),
        .write_data   ({c_sum_high1, c_low1, c_sum_high0, c_low0})
    );

    rxeq_regfile u_bank1 (
        .clk          (clk),
        .read_enable  (chain_read1 | sum_read1),
        .read_address (chain_read1 ? bank_address : word_address),
        .read_data    (read_data1),
        .write_enable (c_valid & c_bank),
        .write_address(c_address),
        .write_data   ({c_sum_high1, c_low1, c_sum_high0, c_low0})
    );

    // Chain reply, with the bank and the format as one-hot selects
    wire        reply_select0;
    wire        reply_select1;
    wire        reply_sum;
    wire        reply_average;
    wire [3:0]  reply_shift;
    wire [63:0] reply_word;
    wire [31:0] shifted0;
    wire [31:0] shifted1;

    rxeq_ch_gated_reg #(
        .WIDTH(8)
    ) u_reply (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (bank_read),
        .test_enable(test_enable),
        .d          ({~readable_bank, readable_bank, ~bank_average, bank_average, average_n}),
        .q          ({reply_select0, reply_select1, reply_sum, reply_average, reply_shift})
    );

    always @(posedge clk)
        if (!rst_n)
            bank_reply_valid <= 1'b0;
        else
            bank_reply_valid <= bank_read;

    assign reply_word = (read_data0 & {64{reply_select0}}) | (read_data1 & {64{reply_select1}});
    assign shifted0   = reply_word[31:0] >> reply_shift;
    assign shifted1   = reply_word[63:32] >> reply_shift;

    assign bank_reply_data = (reply_word & {64{reply_sum}})
                           | ({{20{shifted1[11]}}, shifted1[11:0], {20{shifted0[11]}}, shifted0[11:0]} & {64{reply_average}});

endmodule
