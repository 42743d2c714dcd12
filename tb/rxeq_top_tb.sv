// Self-checking testbench of rxeq_top
`timescale 1ns/1ps
`include "rxeq_tb_pkg.svh"

module rxeq_top_tb;
    import rxeq_tb_pkg::*;

    // pd_* shows a pair after the edge that takes it plus this many edges
    localparam int PD_DELAY = 7;
    localparam int RING = 64;
    localparam int SMP_RESET_CYCLES = 32;
    // rst_cfg_n lasts this many clk_cfg cycles and twice as many clk_smp cycles
    localparam int CFG_RESET_CYCLES = 32;
    localparam int EVENT_MARGIN = 16;
    localparam int LMS_CYCLES_LIMIT = 576;

    // Top register read timing
    localparam int READ_SMP_EDGES = 7;
    localparam int REPLY_CFG_EDGES = 3;
    localparam real SYNC_WINDOW_NS = 0.05;
    localparam int REPLY_WAIT_EDGES = 64;


    real period_ns = 1.0;
    string test_name = "workload";
    int seed = 1;

    logic        clk_smp = 0;
    logic        clk_cfg = 0;
    logic        rst_smp_n = 0;
    logic        rst_cfg_n = 0;
    logic [3:0]  adc_valid = 0;
    logic [3:0]  adc_shot = 0;
    logic [79:0] adc_data = 0;
    logic        cfg_valid = 0;
    logic [31:0] cfg_data = 0;
    logic        cfg_rsp_ready = 0;
    logic        scan_en = 0;
    logic        scan_mode = 0;
    logic [8:0]  scan_in = 0;

    wire [3:0]   pd_valid;
    wire [3:0]   pd_shot;
    wire [95:0]  pd_data;
    wire         cfg_ready;
    wire         cfg_rsp_valid;
    wire [31:0]  cfg_rsp_data;
    wire [8:0]   scan_out;

    rxeq_top dut (
        .clk_smp       (clk_smp),
        .clk_cfg       (clk_cfg),
        .rst_smp_n     (rst_smp_n),
        .rst_cfg_n     (rst_cfg_n),
        .adc_valid     (adc_valid),
        .adc_shot      (adc_shot),
        .adc_data      (adc_data),
        .pd_valid      (pd_valid),
        .pd_shot       (pd_shot),
        .pd_data       (pd_data),
        .cfg_valid     (cfg_valid),
        .cfg_ready     (cfg_ready),
        .cfg_data      (cfg_data),
        .cfg_rsp_valid (cfg_rsp_valid),
        .cfg_rsp_ready (cfg_rsp_ready),
        .cfg_rsp_data  (cfg_rsp_data),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks. clk_cfg runs 0.3% slow, so its phase drifts across clk_smp,
    // and its rising edges fall on odd picoseconds, so they never coincide
    // with a clk_smp edge or with a pin change made at one.
    int cfg_half_ps;
    int cfg_shift_ps = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_smp = ~clk_smp;
    end

    initial begin
        cfg_half_ps = int'(period_ns * 1003.0);
        #0.137;
        forever begin
            clk_cfg = 1;
            #(cfg_half_ps / 1000.0);
            clk_cfg = 0;
            #((cfg_half_ps + cfg_shift_ps) / 1000.0);
            cfg_shift_ps = 0;
        end
    end

    initial begin
        #(150000.0 * period_ns);
        $display("BENCH FAIL watchdog at %0t", $time);
        $finish;
    end

    int errors = 0;
    int lms_cycles_seen = 0;
    int lms_figure = 0;
    int replies_at_release = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("MISMATCH %s (%0t)", text, $time);
        if (errors == 20) begin
            $display("BENCH FAIL %0d mismatches", errors);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------
    // Sample side: ADC sources, channel models and the pd_* checker

    channel_model channel[4];
    link_requests requests = new;
    int taps = MAX_TAPS;

    bit [21:0] adc_queue[4][$];
    bit        stream_on[4];
    int        gap_percent[4];
    int        shot_period[4];
    bit        shot_hold[4];
    bit        valid_hold[4];
    int        pairs_since_shot[4];
    int        last_valid_edge[4];
    int        last_event_edge[4];

    bit        expect_pd[RING][4];
    pair_out_t expect_pd_value[RING][4];
    bit        expect_optional[RING];

    int edge_count = 0;
    // The synchronizer's start state is unknown, so the model takes the clear
    // at the third edge, as after a falling pin
    bit smp_sync_first = 1;
    bit smp_sync_second = 1;
    bit smp_pin_before = 1;
    bit smp_running = 0;
    bit pd_checking = 0;

    // throughput and latency
    longint pd_samples = 0;
    bit measuring = 0;
    longint window_samples = 0;
    int window_cycles = 0;
    int enable_edge[4];
    int first_valid_edge[4];
    bit recording = 0;
    bit [25:0] outputs_seen[4][$];

    function automatic bit [21:0] next_pair(int c);
        bit shot;
        if (adc_queue[c].size())
            return adc_queue[c].pop_front();
        if (!stream_on[c] || valid_hold[c])
            return 22'd0;
        if (gap_percent[c] && $urandom_range(0, 99) < gap_percent[c])
            return 22'd0;
        shot = !shot_hold[c] && shot_period[c] && pairs_since_shot[c] >= shot_period[c];
        pairs_since_shot[c] = shot ? 0 : pairs_since_shot[c] + 1;
        return {1'b1, shot, 10'($urandom), 10'($urandom)};
    endfunction

    function automatic void drive_adc();
        for (int c = 0; c < 4; c++) begin
            bit [21:0] pair;
            pair = next_pair(c);
            adc_valid[c] = pair[21];
            adc_shot[c] = (pair[21] || pair[20]) ? pair[20] : 1'($urandom_range(0, 7) == 0);
            adc_data[20 * c +: 20] = pair[21] ? pair[19:0] : 20'($urandom);
        end
    endfunction

    // Top registers and stores as the decoder sees them
    bit [255:0] coef_store[256];
    bit         coef_known[256];
    bit [63:0]  shape_store[256];
    bit         shape_known[256];
    bit         smp_reset_seen = 1;
    bit         packet_error = 0;
    bit         lms_done = 0;
    int         lms_ctrl = 0;
    bit         lms_uncertain = 0;
    bit         lms_running = 0;
    int         lms_entry;
    bit [255:0] lms_snapshot;
    bit         lms_snapshot_known;

    function automatic void top_reset();
        smp_reset_seen = 1;
        packet_error = 0;
        lms_done = 0;
        lms_ctrl = 0;
        if (lms_running) begin
            coef_store[lms_entry] = lms_snapshot;
            coef_known[lms_entry] = lms_snapshot_known;
        end
        lms_running = 0;
        lms_uncertain = 0;
    endfunction

    bit [31:0] pending_words[$];
    int        pending_lengths[$];
    bit        pending_capture[$];

    function automatic void smp_model_edge();
        int next_edge;
        bit clear_edge;
        next_edge = edge_count + 1;
        clear_edge = !smp_sync_second;

        if (!rst_smp_n && smp_pin_before) begin
            expect_optional[next_edge % RING] = 1;
            expect_optional[(next_edge + 1) % RING] = 1;
        end
        smp_pin_before = rst_smp_n;
        smp_sync_second = smp_sync_first;
        smp_sync_first = rst_smp_n;
        smp_running = !clear_edge;

        if (clear_edge) begin
            pd_checking = 1;
            for (int c = 0; c < 4; c++)
                channel[c].reset();
            top_reset();
            for (int e = next_edge; e < next_edge + RING; e++) begin
                for (int c = 0; c < 4; c++)
                    expect_pd[e % RING][c] = 0;
                if (e > next_edge + 1)
                    expect_optional[e % RING] = 0;
            end
            return;
        end

        for (int c = 0; c < 4; c++) begin
            pair_out_t result;
            bit enabled_before;
            enabled_before = channel[c].output_enabled;
            result = channel[c].pair(adc_valid[c], adc_shot[c], adc_data[20 * c +: 20]);
            if (adc_valid[c]) begin
                expect_pd[(next_edge + PD_DELAY) % RING][c] = 1;
                expect_pd_value[(next_edge + PD_DELAY) % RING][c] = result;
                last_valid_edge[c] = next_edge;
                if (adc_shot[c])
                    last_event_edge[c] = next_edge;
            end
            if (channel[c].output_enabled && !enabled_before) begin
                enable_edge[c] = next_edge;
                first_valid_edge[c] = 0;
            end
            if (channel[c].last_event)
                last_event_edge[c] = next_edge;
            channel[c].last_event = 0;
        end

        // the decoder carries out one committed packet a cycle
        if (pending_lengths.size()) begin
            bit [31:0] words[$];
            int length;
            bit capture;
            length = pending_lengths.pop_front();
            capture = pending_capture.pop_front();
            repeat (length)
                words.push_back(pending_words.pop_front());
            apply_packet(words, capture);
        end
    endfunction

    function automatic void check_pd(int edge_number);
        int slot;
        slot = edge_number % RING;
        for (int c = 0; c < 4 && pd_checking; c++) begin
            if (expect_pd[slot][c] && expect_pd_value[slot][c].valid) begin
                if (pd_valid[c] !== 1'b1) begin
                    if (!expect_optional[slot])
                        fail($sformatf("pd_valid[%0d] low, valid pair expected at edge %0d", c, edge_number));
                end
                else if (pd_shot[c] !== expect_pd_value[slot][c].shot
                         || pd_data[24 * c +: 24] !== expect_pd_value[slot][c].data)
                    fail($sformatf("pd channel %0d shot %0b data %06h, expected shot %0b data %06h at edge %0d", c,
                                   pd_shot[c], pd_data[24 * c +: 24], expect_pd_value[slot][c].shot,
                                   expect_pd_value[slot][c].data, edge_number));
            end
            else if (pd_valid[c] !== 1'b0)
                fail($sformatf("pd_valid[%0d] high, no valid output expected at edge %0d", c, edge_number));
            if (pd_valid[c] !== 1'b1 && pd_shot[c] !== 1'b0)
                fail($sformatf("pd_shot[%0d] high on an invalid slot at edge %0d", c, edge_number));

            if (pd_valid[c] === 1'b1) begin
                pd_samples += 2;
                if (measuring)
                    window_samples += 2;
                if (first_valid_edge[c] == 0)
                    first_valid_edge[c] = edge_number;
                if (recording)
                    outputs_seen[c].push_back({1'b1, pd_shot[c], pd_data[24 * c +: 24]});
            end
            expect_pd[slot][c] = 0;
        end
        expect_optional[slot] = 0;
        if (measuring)
            window_cycles++;
    endfunction

    event smp_cycle;

    // Gate-level runs fill uninitialized variables at random, so every table starts cleared
    initial begin
        for (int c = 0; c < 4; c++) begin
            channel[c] = new(MAX_TAPS);
            stream_on[c] = 0;
            gap_percent[c] = 0;
            shot_period[c] = 0;
            shot_hold[c] = 0;
            valid_hold[c] = 0;
            pairs_since_shot[c] = 0;
            last_valid_edge[c] = 0;
            last_event_edge[c] = 0;
            enable_edge[c] = 0;
            first_valid_edge[c] = 0;
        end
        for (int slot = 0; slot < RING; slot++) begin
            expect_optional[slot] = 0;
            for (int c = 0; c < 4; c++)
                expect_pd[slot][c] = 0;
        end
        for (int i = 0; i < 256; i++) begin
            coef_known[i] = 0;
            shape_known[i] = 0;
        end
        @(negedge clk_smp);
        forever begin
            #(period_ns / 8.0);
            drive_adc();
            smp_model_edge();
            @(posedge clk_smp);
            edge_count++;
            read_timing_smp_edge();
            @(negedge clk_smp);
            check_pd(edge_count);
            -> smp_cycle;
        end
    end

    // ------------------------------------------------------------------
    // Decoder model: packet rules, registers, stores and the LMS pass

    bit [31:0] expected_reply[$];
    bit [31:0] expected_mask[$];
    bit        expected_capture[$];
    bit [31:0] expected_header[$];
    bit [31:0] captured[$];
    bit [31:0] current_header;

    function automatic void expect_word(bit [31:0] value, bit [31:0] mask, bit capture);
        expected_header.push_back(current_header);
        expected_reply.push_back(value);
        expected_mask.push_back(capture ? 32'd0 : mask);
        expected_capture.push_back(capture);
    endfunction

    // 0 top, 1 store, 2 shapes, 3 + c channel c, -1 outside the map
    function automatic int target_of(int address);
        if (address < 'h100)
            return 0;
        if (address >= COEF_BASE && address < COEF_BASE + 'h800)
            return 1;
        if (address >= SHAPE_BASE && address < SHAPE_BASE + 'h200)
            return 2;
        if (address >= CHANNEL_BASE && address < CHANNEL_BASE + 'h800)
            return 3 + (address - CHANNEL_BASE) / 'h200;
        return -1;
    endfunction

    function automatic bit packet_legal(bit [31:0] header);
        int opcode;
        int length;
        int address;
        int target;
        opcode = header[31:28];
        length = header[27:24];
        address = header[15:0];
        if (header[23:16] != 0 || opcode < 1 || opcode > 3)
            return 0;
        if (opcode == OP_TAPS)
            return length == (taps + 1) / 2 && (address & ~'h13) == 0;
        target = target_of(address);
        if (length == 0 || length > 8 || target < 0 || target_of(address + length - 1) != target)
            return 0;
        if (opcode == OP_READ)
            return 1;
        if (target == 1)
            return length == 8 && address % 8 == 0;
        if (target == 2)
            return length % 2 == 0 && address % 2 == 0;
        if (target >= 3)
            return address % 2 == 0 && ((address - CHANNEL_BASE) % 'h200) / 2 >= 'h20
                   && ((address - CHANNEL_BASE) % 'h200) / 2 + length - 1 <= 'hff;
        return 1;
    endfunction

    function automatic void read_word(int address, output bit [31:0] value, output bit [31:0] mask);
        int target;
        target = target_of(address);
        value = 0;
        mask = 32'hffffffff;
        if (target == 0) begin
            case (address)
                TOP_ID: value = 32'h52510000 + taps;
                TOP_STATUS: begin
                    value = {28'd0, lms_done, 1'b0, packet_error, smp_reset_seen};
                    if (lms_uncertain)
                        mask = ~32'hc;
                end
                TOP_LMS_CTRL: value = lms_ctrl;
                TOP_LMS_CYCLES: mask = 0;
                default: value = 0;
            endcase
        end
        else if (target == 1) begin
            int entry;
            entry = (address - COEF_BASE) / 8;
            value = coef_store[entry][32 * ((address - COEF_BASE) % 8) +: 32];
            if (!coef_known[entry] || (lms_uncertain && entry == lms_entry))
                mask = 0;
        end
        else if (target == 2) begin
            int word;
            word = (address - SHAPE_BASE) / 2;
            value = shape_store[word][32 * ((address - SHAPE_BASE) % 2) +: 32];
            if (!shape_known[word])
                mask = 0;
        end
        else begin
            int offset;
            bit [63:0] register_value;
            bit known;
            offset = (address - CHANNEL_BASE) % 'h200;
            register_value = channel[target - 3].read(offset / 2, known);
            value = register_value[32 * (offset % 2) +: 32];
            if (!known)
                mask = 0;
        end
    endfunction

    function automatic void send_tap_set(int c, int values[MAX_TAPS], bit arm);
        channel[c].write(ADDR_SWAP_CTRL, 2);
        for (int j = 0; j < taps; j++)
            channel[c].write(ADDR_SHADOW_TAP + j, values[j] & 16'hfff);
        if (arm)
            channel[c].write(ADDR_SWAP_CTRL, 1);
    endfunction

    function automatic void start_pass(bit [31:0] value);
        int c;
        int entry;
        int shape;
        int mu;
        longint x[128];
        longint d[128];
        longint w[MAX_TAPS];
        int values[MAX_TAPS];
        bit [255:0] result;
        c = value[1:0];
        entry = 64 * c + value[7:2];
        shape = value[10:8];
        mu = value[16:12];
        lms_ctrl = value & 32'h1ffff;
        lms_entry = entry;
        lms_snapshot = coef_store[entry];
        lms_snapshot_known = coef_known[entry];
        lms_running = 1;
        lms_uncertain = 1;

        channel[c].write(ADDR_REF_LOCK, 1);
        if (!coef_known[entry] || !channel[c].bank_known[channel[c].readable_bank])
            $fatal(1, "testbench starts an LMS pass on unknown weights or averages");
        for (int i = 0; i < 128; i++) begin
            x[i] = sext(channel[c].average(i), 12);
            if (!shape_known[32 * shape + i / 4])
                $fatal(1, "testbench starts an LMS pass on an unwritten shape");
            d[i] = sext(shape_store[32 * shape + i / 4][16 * (i % 4) +: 16], 16);
        end
        for (int j = 0; j < MAX_TAPS; j++)
            w[j] = (j < taps) ? sext(coef_store[entry][20 * j +: 20], 20) : 0;
        lms_pass(taps, mu, x, d, w);

        result = coef_store[entry];
        for (int j = 0; j < taps; j++) begin
            result[20 * j +: 20] = w[j][19:0];
            values[j] = weight_to_tap(w[j]);
        end
        for (int j = taps; j < MAX_TAPS; j++)
            values[j] = 0;
        coef_store[entry] = result;
        send_tap_set(c, values, value[11]);
        channel[c].write(ADDR_REF_LOCK, 0);
        lms_done = 1;
    endfunction

    function automatic void write_word(int address, bit [31:0] value);
        int target;
        target = target_of(address);
        if (target == 0) begin
            if (address == TOP_STATUS) begin
                if (value[0])
                    smp_reset_seen = 0;
                if (value[1])
                    packet_error = 0;
                if (value[3])
                    lms_done = 0;
            end
            else if (address == TOP_LMS_CTRL)
                start_pass(value);
        end
        else if (target >= 3) begin
            int offset;
            offset = (address - CHANNEL_BASE) % 'h200;
            channel[target - 3].write(offset / 2, value[15:0]);
        end
    endfunction

    function automatic void apply_packet(bit [31:0] words[$], bit capture);
        int opcode;
        int length;
        int address;
        opcode = words[0][31:28];
        length = words[0][27:24];
        address = words[0][15:0];
        current_header = words[0];

        if (!packet_legal(words[0])) begin
            packet_error = 1;
            if (opcode == OP_READ)
                repeat (length)
                    expect_word(0, 32'hffffffff, capture);
            return;
        end

        if (opcode == OP_READ) begin
            for (int i = 0; i < length; i++) begin
                bit [31:0] value;
                bit [31:0] mask;
                read_word(address + i, value, mask);
                expect_word(value, mask, capture);
            end
        end
        else if (opcode == OP_TAPS) begin
            int values[MAX_TAPS];
            for (int j = 0; j < MAX_TAPS; j++)
                values[j] = (j < taps) ? int'(sext(words[1 + j / 2][16 * (j % 2) +: 12], 12)) : 0;
            send_tap_set(address & 3, values, address[4]);
        end
        else if (target_of(address) == 1) begin
            int entry;
            entry = (address - COEF_BASE) / 8;
            if (!(lms_uncertain && entry == lms_entry)) begin
                for (int w = 0; w < 8; w++)
                    coef_store[entry][32 * w +: 32] = words[1 + w];
                coef_known[entry] = 1;
            end
        end
        else if (target_of(address) == 2) begin
            for (int i = 0; i < length; i += 2) begin
                shape_store[(address - SHAPE_BASE) / 2 + i / 2] = {words[2 + i], words[1 + i]};
                shape_known[(address - SHAPE_BASE) / 2 + i / 2] = 1;
            end
        end
        else
            for (int i = 0; i < length; i++)
                write_word(target_of(address) >= 3 ? address + 2 * i : address + i, words[1 + i]);
    endfunction

    // ------------------------------------------------------------------
    // Host: request driver, reply checker and the reset edge checks

    bit [31:0] packet_words[$];
    bit        packet_capture_flag;
    int        valid_stall = 0;
    int        ready_stall = 0;
    int        replies_received = 0;
    int        cfg_edges = 0;
    int        cfg_reset_edges = 0;
    int        cfg_release_edges = 100;
    int        smp_reset_edges_cfg = 0;
    int        smp_release_edges_cfg = 100;
    bit        host_in_reset = 1;

    // Packets known to be carried out: every packet up to a read whose
    // last reply word has come back
    int        packets_accepted = 0;
    int        packets_done = 0;
    int        read_numbers[$];
    int        read_words_left[$];

    // One top register read at a time is timed, from the clk_cfg edge that
    // accepts its header to the rise of cfg_rsp_valid. Steps: 1 accepted at
    // the coming edge, 2 wait for clk_cfg edge 1, 3 wait for the first
    // clk_smp edge S after it, 4 count to S + 7 + L, 5 wait for the first
    // clk_cfg edge C after that, 6 wait for the reply by edge C + 3.
    int        timing_step = 0;
    bit [31:0] timing_header;
    int        timing_length;
    int        timing_accept_edge;
    realtime   timing_mark;
    int        timing_count;
    int        timing_limit_edge;
    int        timing_reply_edge;
    int        timed_reads = 0;
    int        timed_fastest = 0;
    int        timed_slowest = 0;

    function automatic void packet_accepted(bit [31:0] first_word);
        int opcode;
        int length;
        bit idle;
        opcode = first_word[31:28];
        length = first_word[27:24];
        idle = packets_done == packets_accepted && timing_step == 0;
        packets_accepted++;
        if (opcode != OP_READ)
            return;
        read_numbers.push_back(packets_accepted);
        read_words_left.push_back(length);
        if (idle && rst_smp_n && packet_legal(first_word) && target_of(first_word[15:0]) == 0) begin
            timing_step = 1;
            timing_header = first_word;
            timing_length = length;
            timing_reply_edge = 0;
        end
    endfunction

    function automatic void read_reply_word();
        while (read_words_left.size() && read_words_left[0] == 0) begin
            packets_done = read_numbers.pop_front();
            void'(read_words_left.pop_front());
        end
        if (!read_words_left.size())
            return;
        read_words_left[0]--;
        if (read_words_left[0] == 0) begin
            packets_done = read_numbers.pop_front();
            void'(read_words_left.pop_front());
        end
    endfunction

    // A reset ends the timing, but a reply already late still counts
    function automatic void read_timing_cancel();
        if (timing_step == 6 && timing_reply_edge == 0 && cfg_edges > timing_limit_edge)
            fail($sformatf("read %08h accepted at clk_cfg edge %0d: no reply word by the reset, %0d clk_cfg edges allowed",
                           timing_header, timing_accept_edge, timing_limit_edge - timing_accept_edge));
        timing_step = 0;
    endfunction

    // An edge of the other clock inside the window may be missed by the
    // synchronizer, so the crossing is then allowed one edge more
    function automatic void read_timing_smp_edge();
        if (timing_step < 3)
            return;
        if (!rst_smp_n || !rst_cfg_n) begin
            read_timing_cancel();
            return;
        end
        if (timing_step == 3) begin
            timing_count = READ_SMP_EDGES + timing_length;
            if ($realtime - timing_mark < SYNC_WINDOW_NS)
                timing_count++;
            timing_step = 4;
        end
        else if (timing_step == 4) begin
            timing_count--;
            if (timing_count == 0) begin
                timing_mark = $realtime;
                timing_step = 5;
            end
        end
    endfunction

    function automatic void read_timing_cfg_edge();
        if (timing_step == 0)
            return;
        if (!rst_smp_n || !rst_cfg_n) begin
            read_timing_cancel();
            return;
        end
        case (timing_step)
            1: begin
                timing_accept_edge = cfg_edges;
                timing_step = 2;
            end
            2: begin
                timing_mark = $realtime;
                timing_step = 3;
            end
            5: begin
                timing_limit_edge = cfg_edges + REPLY_CFG_EDGES;
                if ($realtime - timing_mark < SYNC_WINDOW_NS)
                    timing_limit_edge++;
                timing_step = 6;
            end
            default: ;
        endcase
    endfunction

    function automatic void read_timing_reply();
        int measured;
        int allowed;
        if (timing_step < 2)
            return;
        if (timing_reply_edge == 0 && cfg_rsp_valid === 1'b1)
            timing_reply_edge = cfg_edges;
        if (timing_step != 6)
            return;

        allowed = timing_limit_edge - timing_accept_edge;
        if (timing_reply_edge == 0) begin
            if (cfg_edges - timing_accept_edge < allowed + REPLY_WAIT_EDGES)
                return;
            fail($sformatf("read %08h accepted at clk_cfg edge %0d: no reply word after %0d clk_cfg edges, %0d allowed",
                           timing_header, timing_accept_edge, allowed + REPLY_WAIT_EDGES, allowed));
            measured = allowed + REPLY_WAIT_EDGES;
        end
        else begin
            measured = timing_reply_edge - timing_accept_edge;
            if (measured > allowed)
                fail($sformatf("read %08h accepted at clk_cfg edge %0d: first reply word after %0d clk_cfg edges, %0d allowed",
                               timing_header, timing_accept_edge, measured, allowed));
        end
        if (!timed_reads || measured < timed_fastest)
            timed_fastest = measured;
        if (measured > timed_slowest)
            timed_slowest = measured;
        timed_reads++;
        timing_step = 0;
    endfunction

    function automatic void host_flush();
        requests.queue.delete();
        packet_words.delete();
        pending_words.delete();
        pending_lengths.delete();
        pending_capture.delete();
        expected_reply.delete();
        expected_mask.delete();
        expected_capture.delete();
        expected_header.delete();
        read_numbers.delete();
        read_words_left.delete();
        packets_done = packets_accepted;
        read_timing_cancel();
    endfunction

    function automatic void receive(bit [31:0] word);
        replies_received++;
        read_reply_word();
        if (!expected_reply.size()) begin
            fail($sformatf("reply word %08h with no read outstanding", word));
            return;
        end
        if ((word & expected_mask[0]) !== (expected_reply[0] & expected_mask[0]))
            fail($sformatf("reply word %08h, expected %08h (mask %08h), read %08h", word, expected_reply[0],
                           expected_mask[0], expected_header[0]));
        if (expected_capture[0])
            captured.push_back(word);
        void'(expected_reply.pop_front());
        void'(expected_header.pop_front());
        void'(expected_mask.pop_front());
        void'(expected_capture.pop_front());
    endfunction

    function automatic void host_drive();
        host_in_reset = !rst_cfg_n;
        if (host_in_reset) begin
            host_flush();
            cfg_valid = 0;
            cfg_data = $urandom;
            cfg_rsp_ready = 0;
            return;
        end

        cfg_valid = requests.queue.size() && $urandom_range(0, 99) >= valid_stall;
        cfg_data = cfg_valid ? requests.queue[0][31:0] : $urandom;
        cfg_rsp_ready = $urandom_range(0, 99) >= ready_stall;

        // transfers at the coming edge
        if (cfg_valid && cfg_ready === 1'b1) begin
            bit [33:0] entry;
            entry = requests.queue.pop_front();
            if (!packet_words.size())
                packet_capture_flag = entry[33];
            packet_words.push_back(entry[31:0]);
            if (entry[32]) begin
                foreach (packet_words[i])
                    pending_words.push_back(packet_words[i]);
                pending_lengths.push_back(packet_words.size());
                pending_capture.push_back(packet_capture_flag);
                packet_accepted(packet_words[0]);
                packet_words.delete();
            end
        end
        if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready)
            receive(cfg_rsp_data);
    endfunction

    // Edge counts after each reset pin moves, as seen at the link ports
    function automatic void host_edge();
        cfg_edges++;
        if (!rst_cfg_n) begin
            cfg_reset_edges++;
            cfg_release_edges = 0;
        end
        else begin
            if (cfg_reset_edges)
                cfg_release_edges = 0;
            cfg_reset_edges = 0;
            cfg_release_edges++;
        end
        if (!rst_smp_n) begin
            smp_reset_edges_cfg++;
            smp_release_edges_cfg = 0;
        end
        else begin
            if (smp_reset_edges_cfg)
                smp_release_edges_cfg = 0;
            smp_reset_edges_cfg = 0;
            smp_release_edges_cfg++;
        end
    endfunction

    function automatic void host_check();
        if (cfg_reset_edges >= 3 && (cfg_ready !== 1'b0 || cfg_rsp_valid !== 1'b0))
            fail($sformatf("cfg_ready %b cfg_rsp_valid %b at clk_cfg edge %0d of rst_cfg_n", cfg_ready, cfg_rsp_valid,
                           cfg_reset_edges));
        if (cfg_release_edges >= 1 && cfg_release_edges <= 2 && cfg_ready !== 1'b0)
            fail($sformatf("cfg_ready high at clk_cfg edge %0d after rst_cfg_n rose", cfg_release_edges));
        if (smp_reset_edges_cfg >= 4 && cfg_ready !== 1'b0)
            fail($sformatf("cfg_ready high at clk_cfg edge %0d of rst_smp_n", smp_reset_edges_cfg));
        if (smp_release_edges_cfg >= 1 && smp_release_edges_cfg <= 2 && cfg_ready !== 1'b0)
            fail($sformatf("cfg_ready high at clk_cfg edge %0d after rst_smp_n rose", smp_release_edges_cfg));
    endfunction

    event cfg_cycle;

    initial begin
        @(negedge clk_cfg);
        forever begin
            #(cfg_half_ps / 4000.0);
            host_drive();
            @(posedge clk_cfg);
            host_edge();
            read_timing_cfg_edge();
            @(negedge clk_cfg);
            host_check();
            read_timing_reply();
            -> cfg_cycle;
        end
    end

    // ------------------------------------------------------------------
    // Test helpers

    task automatic run(int cycles);
        repeat (cycles)
            @(smp_cycle);
    endtask

    task automatic run_cfg(int cycles);
        repeat (cycles)
            @(cfg_cycle);
    endtask

    // Wait until every request is carried out and every reply is back
    task automatic wait_replies_body();
        while (requests.queue.size() || packet_words.size() || pending_lengths.size() || expected_reply.size())
            @(cfg_cycle);
    endtask

    task automatic sync_body();
        requests.read(TOP_ID, 1);
        wait_replies_body();
    endtask

    function automatic bit channel_quiet(int c, bit idle);
        if (channel[c].shot_open || edge_count - last_event_edge[c] <= EVENT_MARGIN)
            return 0;
        if (adc_queue[c].size())
            return 0;
        return !idle || edge_count - last_valid_edge[c] > 8;
    endfunction

    // Shots (and with idle, valid pairs) stop on a channel until release
    task automatic hold_channel_body(int c, bit idle = 0);
        shot_hold[c] = 1;
        valid_hold[c] = idle;
        while (!channel_quiet(c, idle))
            @(smp_cycle);
    endtask

    task automatic release_channel(int c);
        shot_hold[c] = 0;
        valid_hold[c] = 0;
    endtask

    task automatic hold_all_body(bit idle = 0);
        for (int c = 0; c < 4; c++)
            hold_channel_body(c, idle);
    endtask

    task automatic release_all();
        for (int c = 0; c < 4; c++)
            release_channel(c);
    endtask

    task automatic stream_all(int period, int gaps = 0);
        for (int c = 0; c < 4; c++) begin
            stream_on[c] = 1;
            shot_period[c] = period;
            gap_percent[c] = gaps;
        end
    endtask

    task automatic stop_streams();
        for (int c = 0; c < 4; c++)
            stream_on[c] = 0;
        run(20);
    endtask

    // Resets driven from the falling clk_smp edge
    task automatic reset_smp_body(int cycles = SMP_RESET_CYCLES);
        @(smp_cycle);
        rst_smp_n = 0;
        run(cycles);
        rst_smp_n = 1;
    endtask

    // The length counts rising clk_cfg edges with the pin low, and the time
    // low is also held to the same number of clk_cfg periods
    realtime cfg_fall_time = 0;

    always @(negedge rst_cfg_n)
        cfg_fall_time = $realtime;

    function automatic bit cfg_reset_done(int cycles);
        return cfg_reset_edges >= cycles && $realtime - cfg_fall_time >= 2.0 * cycles * period_ns;
    endfunction

    task automatic reset_cfg_body(int cycles = CFG_RESET_CYCLES);
        rst_cfg_n = 0;
        while (!cfg_reset_done(cycles))
            @(cfg_cycle);
        @(smp_cycle);
        rst_cfg_n = 1;
    endtask

    // Both pins rise together once each has its minimum length
    task automatic reset_both_body(int cycles = SMP_RESET_CYCLES);
        @(smp_cycle);
        rst_smp_n = 0;
        rst_cfg_n = 0;
        run(cycles);
        while (!cfg_reset_done(CFG_RESET_CYCLES))
            @(smp_cycle);
        rst_smp_n = 1;
        rst_cfg_n = 1;
    endtask

    task automatic wait_link_open_body();
        int cycles;
        cycles = 0;
        while (cfg_ready !== 1'b1) begin
            @(cfg_cycle);
            cycles++;
            if (cycles > 200) begin
                fail("cfg_ready stays low after reset");
                return;
            end
        end
    endtask

    // The tap count comes from ID
    task automatic find_taps();
        requests.read(TOP_ID, 1, 1);
        wait_replies();
        if (captured.size() != 1 || captured[0][31:16] != 16'h5251 || captured[0][15:0] < 8 || captured[0][15:0] > 12) begin
            fail($sformatf("ID reads %08h", captured.size() ? captured[0] : 0));
            taps = MAX_TAPS;
        end
        else
            taps = captured[0][15:0];
        captured.delete();
        for (int c = 0; c < 4; c++)
            channel[c].taps = taps;
        requests.taps = taps;
        $display("top T = %0d", taps);
    endtask

    task automatic power_up_body();
        rst_smp_n = 0;
        rst_cfg_n = 0;
        run(40);
        while (!cfg_reset_done(CFG_RESET_CYCLES))
            @(smp_cycle);
        rst_smp_n = 1;
        rst_cfg_n = 1;
        run(4);
        wait_link_open();
        find_taps();
    endtask

    // Channel set-up through the link while the channel has no shots
    task automatic arm_channel_body(int c, int limit = 700);
        int values[MAX_TAPS];
        requests.random_taps(values, limit);
        hold_channel(c);
        requests.send_taps(c, 1, values);
        sync();
        release_channel(c);
    endtask

    task automatic configure_channel_body(int c, int skew0, int skew1, int offset0, int offset1, int start, int control);
        hold_channel(c, 1);
        requests.write_channel(c, ADDR_DESKEW_K0, skew0 & 8'hff);
        requests.write_channel(c, ADDR_DESKEW_K1, skew1 & 8'hff);
        requests.write_channel(c, ADDR_TRIM_OFFSET0, offset0 & 12'hfff);
        requests.write_channel(c, ADDR_TRIM_OFFSET1, offset1 & 12'hfff);
        requests.write_channel(c, ADDR_REF_START, start);
        requests.write_channel(c, ADDR_REF_CTRL, control);
        sync();
        release_channel(c);
    endtask

    task automatic read_channel_registers_body(int c);
        hold_channel(c);
        for (int r = 0; r < 'h30; r += 4)
            requests.read_channel(c, r, 4);
        requests.read_channel(c, ADDR_REF_LOCK, 1);
        requests.read(channel_address(c, 'hf0), 8);
        wait_replies();
        release_channel(c);
    endtask

    task automatic read_channel_bank_body(int c, int step = 1);
        hold_channel(c);
        for (int i = 0; i < 64; i += 4 * step) begin
            requests.read_channel(c, ADDR_REF_SUM + i, 4);
            requests.read_channel(c, ADDR_REF_AVG + i, 4);
        end
        wait_replies();
        release_channel(c);
    endtask

    task automatic clear_channel_status_body(int c);
        hold_channel(c);
        requests.write_channel(c, ADDR_STATUS, 16'h1e);
        requests.read_channel(c, ADDR_STATUS);
        wait_replies();
        release_channel(c);
    endtask

    // Waits for the flip that the model expects
    task automatic wait_flip_body(int c);
        int cycles;
        cycles = 0;
        while (!channel[c].ref_ready) begin
            @(smp_cycle);
            cycles++;
            if (cycles > 60000)
                $fatal(1, "testbench waits for a flip that never comes");
        end
    endtask

    // One LMS pass, waited for by polling STATUS
    task automatic lms_run_body(int c, int set, int shape, bit arm, int mu);
        bit [31:0] status;
        hold_channel(c);
        requests.write_top(TOP_STATUS, 8);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'(mu), arm, 3'(shape), 6'(set), 2'(c)});

        // the read behind the LMS_CTRL write finds the pass running
        requests.read(TOP_STATUS, 1, 1);
        wait_replies();
        status = captured.pop_back();
        if (status[3:2] != 2'b01)
            fail($sformatf("STATUS reads %08h just after LMS_CTRL, lms_busy expected", status));
        while (status[2] || !status[3]) begin
            requests.read(TOP_STATUS, 1, 1);
            wait_replies();
            status = captured.pop_back();
        end
        lms_uncertain = 0;
        lms_running = 0;
        requests.read(TOP_LMS_CYCLES, 1, 1);
        wait_replies();
        lms_cycles_seen = captured.pop_back();
        if (lms_cycles_seen < 512 || lms_cycles_seen > LMS_CYCLES_LIMIT)
            fail($sformatf("LMS_CYCLES reads %0d", lms_cycles_seen));
        requests.read(TOP_LMS_CTRL, 1);
        requests.read(TOP_STATUS, 1);
        requests.read_entry(64 * c + set);
        requests.read_taps(c);
        requests.read_channel(c, ADDR_STATUS, 1);
        requests.read_channel(c, ADDR_REF_LOCK, 1);
        wait_replies();
        release_channel(c);
    endtask

    // Known channel and top state again after traffic whose outcome a reset left open
    task automatic settle_all_body();
        int values[MAX_TAPS];
        hold_all();
        for (int c = 0; c < 4; c++) begin
            requests.random_taps(values);
            requests.write_channel(c, ADDR_STATUS, 16'h1e);
            requests.write_channel(c, ADDR_REF_LOCK, 0);
            requests.write_channel(c, ADDR_REF_START, 0);
            requests.write_channel(c, ADDR_REF_CTRL, 0);
            requests.send_taps(c, 0, values);
        end
        requests.write_top(TOP_STATUS, 32'hb);
        sync();
        for (int c = 0; c < 4; c++)
            requests.read_channel(c, ADDR_STATUS);
        requests.read(TOP_STATUS, 1);
        wait_replies();
        release_all();
    endtask

    // Store writes that a configuration reset may have dropped are unknown
    function automatic void forget_touched();
        foreach (requests.touched_entries[i])
            coef_known[requests.touched_entries[i]] = 0;
        foreach (requests.touched_shapes[i])
            shape_known[requests.touched_shapes[i]] = 0;
        requests.touched_entries.delete();
        requests.touched_shapes.delete();
    endfunction

    // Service processes. Verilator inlines every task at every call, so the
    // tasks that wait are carried out by two server processes instead, and a
    // test only sets the arguments and waits for the server. Level 2 tasks may
    // call level 1 tasks, never the reverse.
    int level1_request = 0;
    int level2_request = 0;
    int level1_argument[8];
    int level2_argument[8];

    task automatic wait_replies();
        level1_request = 1;
        wait (level1_request == 0);
    endtask

    task automatic sync();
        level1_request = 2;
        wait (level1_request == 0);
    endtask

    task automatic hold_channel(int c, bit idle = 0);
        level1_argument[0] = c;
        level1_argument[1] = idle;
        level1_request = 3;
        wait (level1_request == 0);
    endtask

    task automatic hold_all(bit idle = 0);
        level1_argument[0] = idle;
        level1_request = 4;
        wait (level1_request == 0);
    endtask

    task automatic reset_smp(int cycles = SMP_RESET_CYCLES);
        level1_argument[0] = cycles;
        level1_request = 5;
        wait (level1_request == 0);
    endtask

    task automatic reset_cfg(int cycles = CFG_RESET_CYCLES);
        level1_argument[0] = cycles;
        level1_request = 6;
        wait (level1_request == 0);
    endtask

    task automatic reset_both(int cycles = SMP_RESET_CYCLES);
        level1_argument[0] = cycles;
        level1_request = 7;
        wait (level1_request == 0);
    endtask

    task automatic wait_link_open();
        level1_request = 8;
        wait (level1_request == 0);
    endtask

    task automatic wait_flip(int c);
        level1_argument[0] = c;
        level1_request = 9;
        wait (level1_request == 0);
    endtask

    initial forever begin
        wait (level1_request != 0);
        case (level1_request)
            1: wait_replies_body();
            2: sync_body();
            3: hold_channel_body(level1_argument[0], level1_argument[1]);
            4: hold_all_body(level1_argument[0]);
            5: reset_smp_body(level1_argument[0]);
            6: reset_cfg_body(level1_argument[0]);
            7: reset_both_body(level1_argument[0]);
            8: wait_link_open_body();
            9: wait_flip_body(level1_argument[0]);
            default: ;
        endcase
        level1_request = 0;
    end

    task automatic power_up();
        level2_request = 10;
        wait (level2_request == 0);
    endtask

    task automatic arm_channel(int c, int limit = 700);
        level2_argument[0] = c;
        level2_argument[1] = limit;
        level2_request = 11;
        wait (level2_request == 0);
    endtask

    task automatic configure_channel(int c, int skew0, int skew1, int offset0, int offset1, int start, int control);
        level2_argument[0] = c;
        level2_argument[1] = skew0;
        level2_argument[2] = skew1;
        level2_argument[3] = offset0;
        level2_argument[4] = offset1;
        level2_argument[5] = start;
        level2_argument[6] = control;
        level2_request = 12;
        wait (level2_request == 0);
    endtask

    task automatic read_channel_registers(int c);
        level2_argument[0] = c;
        level2_request = 13;
        wait (level2_request == 0);
    endtask

    task automatic read_channel_bank(int c, int step = 1);
        level2_argument[0] = c;
        level2_argument[1] = step;
        level2_request = 14;
        wait (level2_request == 0);
    endtask

    task automatic clear_channel_status(int c);
        level2_argument[0] = c;
        level2_request = 15;
        wait (level2_request == 0);
    endtask

    task automatic lms_run(int c, int set, int shape, bit arm, int mu);
        level2_argument[0] = c;
        level2_argument[1] = set;
        level2_argument[2] = shape;
        level2_argument[3] = arm;
        level2_argument[4] = mu;
        level2_request = 16;
        wait (level2_request == 0);
    endtask

    task automatic lms_wait();
        level2_request = 17;
        wait (level2_request == 0);
    endtask

    task automatic settle_all();
        level2_request = 18;
        wait (level2_request == 0);
    endtask

    initial forever begin
        wait (level2_request != 0);
        case (level2_request)
            10: power_up_body();
            11: arm_channel_body(level2_argument[0], level2_argument[1]);
            12: configure_channel_body(level2_argument[0], level2_argument[1], level2_argument[2], level2_argument[3], level2_argument[4], level2_argument[5], level2_argument[6]);
            13: read_channel_registers_body(level2_argument[0]);
            14: read_channel_bank_body(level2_argument[0], level2_argument[1]);
            15: clear_channel_status_body(level2_argument[0]);
            16: lms_run_body(level2_argument[0], level2_argument[1], level2_argument[2], level2_argument[3], level2_argument[4]);
            17: lms_wait_body();
            18: settle_all_body();
            default: ;
        endcase
        level2_request = 0;
    end

    // ------------------------------------------------------------------
    // Tests

    task automatic test_workload();
        int values[MAX_TAPS];
        int lms_channel;
        power_up();
        lms_channel = 1;

        // stores and channels before the stream starts
        requests.write_random_shape(3);
        requests.write_entry(64 * lms_channel + 9, requests.random_entry(200000));
        for (int c = 0; c < 4; c++)
            configure_channel(c, $urandom_range(0, 40) - 20, $urandom_range(0, 40) - 20, $urandom_range(0, 20) - 10,
                              $urandom_range(0, 20) - 10, 20 + 10 * c, 16 | 1);
        for (int c = 0; c < 4; c++)
            arm_channel(c);
        sync();
        stream_all(180);
        valid_stall = 20;
        ready_stall = 20;
        while (first_valid_edge[0] == 0 || first_valid_edge[1] == 0 || first_valid_edge[2] == 0
               || first_valid_edge[3] == 0 || enable_edge[0] == 0)
            @(smp_cycle);
        measuring = 1;

        // configuration traffic, swaps, averaging and two LMS passes, every channel streaming
        for (int round = 0; round < 16; round++) begin
            arm_channel(round % 4);
            requests.random_traffic(6, 4'b0000, 1);
            read_channel_registers((round + 1) % 4);
            if (round == 2 || round == 9) begin
                wait_flip(lms_channel);
                lms_run(lms_channel, 9, 3, 1, 13);
                if (lms_cycles_seen > lms_figure)
                    lms_figure = lms_cycles_seen;
                lms_channel = 2;
                requests.write_entry(64 * lms_channel + 9, requests.random_entry(200000));
            end
            if (round % 2 == 1)
                read_channel_bank((round + 2) % 4, 4);
            sync();
        end

        measuring = 0;
        $display("FIGURE output_samples_per_cycle %0.3f", 1.0 * window_samples / window_cycles);
        $display("FIGURE latency_cycles %0d", first_valid_edge[0] - enable_edge[0] + 1);
        $display("FIGURE lms_pass_cycles %0d", lms_figure);
        stop_streams();
    endtask

    // Stream case files on every channel, then gaps and skew extremes
    int case_words[0:8191];

    task automatic test_stream();
        string names[4] = '{"tests/cases/stream_basic.hex", "tests/cases/stream_saturate.hex",
                            "tests/cases/stream_saturate.hex", "tests/cases/stream_basic.hex"};
        bit [25:0] expected[4][$];
        bit [21:0] pairs[4][$];
        power_up();
        valid_stall = 30;
        ready_stall = 30;

        for (int c = 0; c < 4; c++) begin
            int pair_count;
            int file;
            file = $fopen(names[c], "r");
            if (file == 0) begin
                fail($sformatf("case file %s missing", names[c]));
                continue;
            end
            $fclose(file);
            foreach (case_words[i])
                case_words[i] = 0;
            $readmemh(names[c], case_words);
            if (case_words[0] != taps) begin
                fail($sformatf("%s is made for T = %0d, the design has T = %0d", names[c], case_words[0], taps));
                continue;
            end
            pair_count = case_words[1];
            configure_channel(c, case_words[2], case_words[3], case_words[4], case_words[5], 0, 0);
            begin
                int values[MAX_TAPS];
                for (int j = 0; j < MAX_TAPS; j++)
                    values[j] = case_words[8 + j];
                hold_channel(c, 1);
                requests.send_taps(c, 1, values);
                sync();
            end
            for (int p = 0; p < pair_count; p++) begin
                bit [31:0] word;
                bit [31:0] result;
                word = case_words[32 + p];
                result = case_words[32 + pair_count + p];
                pairs[c].push_back({word[31], word[30], word[19:0]});
                if (word[31])
                    expected[c].push_back({result[31], result[30], result[23:0]});
            end
        end

        // all four channels at once, with reads on the link meanwhile
        for (int c = 0; c < 4; c++) begin
            outputs_seen[c].delete();
            adc_queue[c] = pairs[c];
        end
        recording = 1;
        while (adc_queue[0].size() || adc_queue[1].size() || adc_queue[2].size() || adc_queue[3].size()) begin
            requests.read_channel($urandom_range(0, 3), ADDR_DESKEW_K0, 2);
            requests.read_entry($urandom_range(0, 255));
            wait_replies();
        end
        run(20);
        recording = 0;
        for (int c = 0; c < 4; c++) begin
            if (outputs_seen[c].size() != expected[c].size())
                fail($sformatf("channel %0d: %0d valid outputs, the file has %0d", c, outputs_seen[c].size(),
                               expected[c].size()));
            foreach (expected[c][i])
                if (i < outputs_seen[c].size() && outputs_seen[c][i] !== expected[c][i])
                    fail($sformatf("channel %0d valid pair %0d: %07h, the file has %07h", c, i, outputs_seen[c][i],
                                   expected[c][i]));
            $display("channel %0d: %0d outputs compared with %s", c, expected[c].size(), names[c]);
        end
        release_all();

        // skew at both extremes with gaps of 1, 2 and 20 cycles, then a round
        // with small offsets where full-range taps meet unclamped samples
        for (int round = 0; round < 4; round++) begin
            for (int c = 0; c < 4; c++) begin
                int skew;
                int offset_limit;
                skew = (round + c) % 2 ? 127 : -128;
                offset_limit = round < 3 ? 2048 : 64;
                if (round == 3)
                    skew = $urandom_range(0, 255) - 128;
                configure_channel(c, skew, -1 - skew, $urandom_range(0, 2 * offset_limit - 1) - offset_limit,
                                  $urandom_range(0, 2 * offset_limit - 1) - offset_limit, 0, 0);
                arm_channel(c, 2047);
            end
            for (int c = 0; c < 4; c++) begin
                adc_queue[c].push_back({2'b11, 10'($urandom), 10'($urandom)});
                for (int p = 0; p < 300; p++) begin
                    case ($urandom_range(0, 9))
                        0: repeat (1) adc_queue[c].push_back(22'd0);
                        1: repeat (2) adc_queue[c].push_back(22'd0);
                        2: if ($urandom_range(0, 3) == 0)
                            repeat (20) adc_queue[c].push_back(22'd0);
                        default: ;
                    endcase
                    adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
                end
            end
            while (adc_queue[0].size() || adc_queue[1].size() || adc_queue[2].size() || adc_queue[3].size())
                @(smp_cycle);
            run(20);
        end

        // A shot flag on an invalid slot is not a shot. Here one stands
        // beside every valid pair of two windows, so any that were taken
        // would set ref_overrun and leave the run without its flip.
        for (int c = 0; c < 4; c++) begin
            configure_channel(c, 0, 0, 0, 0, 3, 16 | 1);
            clear_channel_status(c);
        end
        for (int shot = 0; shot < 2; shot++)
            for (int c = 0; c < 4; c++) begin
                adc_queue[c].push_back({2'b11, 10'($urandom), 10'($urandom)});
                for (int p = 1; p < 3 + 64; p++) begin
                    adc_queue[c].push_back({2'b01, 20'($urandom)});
                    adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
                end
                adc_queue[c].push_back({2'b01, 20'($urandom)});
                repeat (4)
                    adc_queue[c].push_back(22'd0);
            end
        while (adc_queue[0].size() || adc_queue[1].size() || adc_queue[2].size() || adc_queue[3].size())
            @(smp_cycle);
        run(20);
        for (int c = 0; c < 4; c++) begin
            requests.read_channel(c, ADDR_STATUS, 1, 1);
            wait_replies();
            if (captured.size() != 2 || captured[0][4:3] != 2'b10)
                fail($sformatf("channel %0d STATUS %08h after shot flags on invalid slots, ref_ready without ref_overrun expected",
                               c, captured.size() ? captured[0] : 0));
            captured.delete();
            read_channel_bank(c);
        end
    endtask

    task automatic test_link();
        bit [31:0] words[$];
        power_up();

        // every store word once, so reads can be checked
        for (int e = 0; e < 256; e++)
            requests.write_entry(e, requests.random_entry(524287));
        for (int a = 0; a < 256; a += 4) begin
            bit [63:0] values[$];
            for (int k = 0; k < 4; k++)
                values.push_back({$urandom, $urandom});
            requests.write_shape(a, 4, values);
        end
        sync();

        // no stalls, phase swept in 100 ps steps over a clk_cfg period
        for (int phase = 0; phase < 20; phase++) begin
            cfg_shift_ps = 100;
            run_cfg(2);
            requests.link_burst();
            wait_replies();
        end

        // random stalls on both sides, and a reply side that stops for a while
        valid_stall = 40;
        ready_stall = 40;
        for (int round = 0; round < 10; round++) begin
            cfg_shift_ps = 2 * $urandom_range(0, 500);
            requests.link_burst();
        end
        ready_stall = 100;
        for (int i = 0; i < 10; i++)
            requests.read(COEF_BASE + 8 * i, 8);
        run_cfg(300);
        ready_stall = 0;
        wait_replies();
        valid_stall = 0;

        // packets that break a rule are dropped whole
        requests.read(TOP_STATUS, 1);
        requests.write_top(TOP_STATUS, 1);
        requests.read(TOP_STATUS, 1);
        requests.send('{header(OP_READ, 2, COEF_BASE) | 32'h0001_0000});
        requests.read(TOP_STATUS, 1);
        requests.write_top(TOP_STATUS, 2);
        requests.send('{header(OP_WRITE, 1, channel_address(1, ADDR_REF_START)) | 32'h0080_0000, 32'h3});
        requests.read_channel(1, ADDR_REF_START);
        requests.read(TOP_STATUS, 1);
        requests.write_top(TOP_STATUS, 2);
        requests.read(TOP_STATUS, 1);
        requests.send('{header(0, 2, COEF_BASE), 32'h1, 32'h2});
        requests.send('{header(7, 1, TOP_STATUS), 32'hf});
        requests.send('{header(OP_READ, 0, TOP_ID)});
        requests.send('{header(OP_READ, 9, COEF_BASE)});
        requests.send('{header(OP_READ, 15, TOP_ID)});
        requests.send('{header(OP_READ, 2, 'h0800)});
        requests.send('{header(OP_READ, 4, COEF_BASE - 2)});
        requests.send('{header(OP_READ, 4, 'h00fe)});
        requests.send('{header(OP_READ, 4, SHAPE_BASE + 'h1fe)});
        requests.send('{header(OP_READ, 2, channel_address(1, 255) + 1)});
        requests.send('{header(OP_READ, 3, channel_address(3, 255))});
        requests.send('{header(OP_WRITE, 0, TOP_STATUS)});
        words = '{header(OP_WRITE, 7, COEF_BASE + 16)};
        repeat (7) words.push_back($urandom);
        requests.send(words);
        words = '{header(OP_WRITE, 8, COEF_BASE + 17)};
        repeat (8) words.push_back($urandom);
        requests.send(words);
        requests.send('{header(OP_WRITE, 3, SHAPE_BASE + 4), $urandom, $urandom, $urandom});
        requests.send('{header(OP_WRITE, 2, SHAPE_BASE + 5), $urandom, $urandom});
        requests.send('{header(OP_WRITE, 1, channel_address(2, ADDR_REF_START) + 1), 32'h5});
        requests.send('{header(OP_WRITE, 2, channel_address(2, 'h1f)), 32'h5, 32'h6});
        requests.send('{header(OP_WRITE, 1, channel_address(0, 3)), 32'h5});
        requests.send('{header(OP_WRITE, 2, channel_address(0, 255)), 32'h5, 32'h6});
        requests.send('{header(OP_WRITE, 2, 'hfffe), 32'h5, 32'h6});
        words = '{header(OP_TAPS, (taps + 1) / 2 + 1, 0)};
        repeat ((taps + 1) / 2 + 1) words.push_back($urandom);
        requests.send(words);
        words = '{header(OP_TAPS, (taps + 1) / 2, 'h21)};
        repeat ((taps + 1) / 2) words.push_back($urandom);
        requests.send(words);
        requests.read(TOP_STATUS, 1);
        for (int c = 0; c < 4; c++)
            requests.read_taps(c);
        requests.read(COEF_BASE + 16, 8);
        requests.read(SHAPE_BASE, 8);
        requests.write_top(TOP_STATUS, 2);
        requests.read(TOP_STATUS, 1);

        // top registers: read-only and unlisted ones ignore writes and read 0
        requests.send('{header(OP_WRITE, 2, TOP_LMS_CYCLES), 32'h1234, 32'h5678});
        requests.send('{header(OP_WRITE, 1, TOP_ID), 32'h1234});
        requests.read(TOP_ID, 8);
        requests.read('h80, 8);
        requests.read('hf8, 8);
        requests.read(TOP_LMS_CTRL, 1);
        requests.write_top(TOP_STATUS, 32'hffff_fff4);
        requests.read(TOP_STATUS, 1);

        // channel registers over every chain hop, both halves
        for (int c = 0; c < 4; c++) begin
            requests.send('{header(OP_WRITE, 4, channel_address(c, ADDR_DESKEW_K0)), $urandom, $urandom, $urandom, $urandom});
            requests.send('{header(OP_WRITE, 2, channel_address(c, ADDR_REF_START)), $urandom, $urandom & 32'hffef});
            requests.read(channel_address(c, ADDR_DESKEW_K0) + 1, 8);
            requests.read(channel_address(c, ADDR_REF_START), 5);
        end
        wait_replies();
        for (int c = 0; c < 4; c++)
            configure_channel(c, 0, 0, 0, 0, 0, 0);
    endtask

    task automatic test_taps();
        int values[MAX_TAPS];
        int later[MAX_TAPS];
        power_up();
        stream_all(120, 10);

        // every channel: registers, taps with and without arm, swaps on shots
        for (int c = 0; c < 4; c++) begin
            configure_channel(c, $urandom_range(0, 255) - 128, $urandom_range(0, 255) - 128,
                              $urandom_range(0, 300) - 150, $urandom_range(0, 300) - 150, $urandom_range(0, 50), 0);
            read_channel_registers(c);
            hold_channel(c);
            requests.random_taps(values);
            requests.send_taps(c, 0, values);
            requests.write_channel(c, ADDR_SWAP_CTRL, 1);
            requests.read_channel(c, ADDR_STATUS);
            requests.read_taps(c);
            requests.write_channel(c, ADDR_SWAP_CTRL, 3);
            requests.read_channel(c, ADDR_STATUS);
            wait_replies();
            release_channel(c);
            run(400);
            arm_channel(c, 2047);
            run(300);
            read_channel_registers(c);
        end

        // an armed channel without shots holds nothing (C4)
        hold_all();
        requests.random_taps(values);
        requests.send_taps(2, 1, values);
        for (int round = 0; round < 3; round++) begin
            requests.random_taps(values);
            requests.send_taps(2, 1, values);
            for (int c = 0; c < 4; c++)
                requests.read_channel(c, ADDR_STATUS);
            requests.random_taps(values);
            requests.send_taps((round + 3) % 4, 0, values);
        end
        wait_replies();
        if (!channel[2].swap_pending)
            fail("model lost the pending swap");
        release_all();
        run(400);
        read_channel_registers(2);

        // host tap set and LMS broadcast to one channel, in both orders (C3).
        // The host set is armed and the pass's disarm must cancel the swap.
        requests.write_random_shape(5);
        requests.write_entry(12, requests.random_entry(300000));
        configure_channel(0, 0, 0, 0, 0, 3, 16 | 0);
        wait_flip(0);
        requests.random_taps(values);
        hold_channel(0);
        requests.send_taps(0, 1, values);
        lms_run(0, 12, 5, 0, 12);
        requests.random_taps(later);
        hold_channel(0);
        requests.write_top(TOP_STATUS, 8);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd12, 1'b1, 3'd5, 6'd12, 2'd0});
        requests.send_taps(0, 0, later);
        lms_wait();
        requests.read_taps(0);
        requests.read_channel(0, ADDR_STATUS);
        wait_replies();
        release_channel(0);
        run(400);

        // a host lock holds the flip back while shots are counted
        hold_channel(3);
        requests.write_channel(3, ADDR_REF_START, 2);
        requests.write_channel(3, ADDR_REF_CTRL, 16 | 1);
        requests.write_channel(3, ADDR_REF_LOCK, 1);
        requests.write_channel(3, ADDR_STATUS, 16'h1e);
        sync();
        release_channel(3);
        run(1200);
        read_channel_bank(3, 8);
        hold_channel(3);
        requests.read_channel(3, ADDR_STATUS);
        requests.write_channel(3, ADDR_REF_LOCK, 0);
        requests.read_channel(3, ADDR_STATUS);
        wait_replies();
        release_channel(3);
        read_channel_bank(3, 8);

        // averagers and bank flips on every channel
        for (int c = 0; c < 4; c++) begin
            check_averager(c);
            race_flip(c, 24);
        end
        stop_streams();
    endtask

    // Runs of two or four shots between valid gaps, with both banks read back
    // in full, and the lock read twice while it is set
    task automatic check_averager(int c);
        hold_channel(c);
        requests.write_channel(c, ADDR_REF_START, $urandom_range(0, 40));
        requests.write_channel(c, ADDR_REF_CTRL, 16 | $urandom_range(1, 2));
        requests.write_channel(c, ADDR_REF_LOCK, 1);
        requests.read_channel(c, ADDR_REF_LOCK);
        requests.read_channel(c, ADDR_REF_LOCK);
        requests.read_channel(c, ADDR_STATUS);
        requests.write_channel(c, ADDR_REF_LOCK, 0);
        requests.read_channel(c, ADDR_REF_LOCK);
        requests.write_channel(c, ADDR_STATUS, 16'h10);
        sync();
        release_channel(c);

        for (int flip = 0; flip < 2; flip++) begin
            wait_flip(c);
            hold_channel(c);
            for (int i = 0; i < 64; i += 8) begin
                requests.read_channel(c, ADDR_REF_SUM + i, 4);
                requests.read_channel(c, ADDR_REF_AVG + i + 4, 4);
            end
            requests.write_channel(c, ADDR_STATUS, 16'h10);
            wait_replies();
            release_channel(c);
        end
    endtask

    // One-shot runs with reads of the last sum word around each flip. A read
    // may return the old bank or the new one, but never the new bank before
    // its last word is written. The reads run in a short burst whose start
    // steps through the read spacing, because only one cycle is exposed.
    task automatic race_flip(int c, int rounds);
        hold_channel(c, 1);
        requests.write_channel(c, ADDR_REF_START, 0);
        requests.write_channel(c, ADDR_REF_CTRL, 0);
        requests.write_channel(c, ADDR_REF_CTRL, 16);
        sync();

        for (int round = -2; round < rounds; round++) begin
            bit old_known;
            bit new_known;
            bit [63:0] old_word;
            bit [63:0] new_word;
            old_word = channel[c].read(ADDR_REF_SUM + 63, old_known);
            adc_queue[c].push_back({2'b11, 10'($urandom), 10'($urandom)});
            repeat (63)
                adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
            run(44 + round % 12);
            if (round >= 0)
                repeat (4)
                    requests.read_channel(c, ADDR_REF_SUM + 63, 1, 1);
            while (adc_queue[c].size())
                @(smp_cycle);
            wait_replies();
            run(EVENT_MARGIN);
            new_word = channel[c].read(ADDR_REF_SUM + 63, new_known);

            for (int i = 0; i + 1 < captured.size(); i += 2) begin
                bit [63:0] word;
                word = {captured[i + 1], captured[i]};
                if (!old_known || !new_known)
                    continue;
                if (word[31:0] != old_word[31:0] && word[31:0] != new_word[31:0])
                    fail($sformatf("channel %0d REF_SUM[63] low half %08h at a flip, old %08h new %08h", c,
                                   word[31:0], old_word[31:0], new_word[31:0]));
                if (word[63:32] != old_word[63:32] && word[63:32] != new_word[63:32])
                    fail($sformatf("channel %0d REF_SUM[63] high half %08h at a flip, old %08h new %08h", c,
                                   word[63:32], old_word[63:32], new_word[63:32]));
            end
            captured.delete();
        end
        release_channel(c);
    endtask

    task automatic lms_wait_body();
        bit [31:0] status;
        do begin
            requests.read(TOP_STATUS, 1, 1);
            wait_replies();
            status = captured.pop_back();
        end while (status[2] || !status[3]);
        lms_uncertain = 0;
        lms_running = 0;
    endtask

    // LMS cases from the model, then the requests that meet a pass
    task automatic lms_case(string name);
        int file;
        int c;
        int set;
        int shape;
        int n;
        int start;
        bit [255:0] entry;
        bit [255:0] expected_entry;
        file = $fopen(name, "r");
        if (file == 0) begin
            fail($sformatf("case file %s missing", name));
            return;
        end
        $fclose(file);
        foreach (case_words[i])
            case_words[i] = 0;
        $readmemh(name, case_words);
        if (case_words[0] != taps) begin
            fail($sformatf("%s is made for T = %0d, ID gives T = %0d", name, case_words[0], taps));
            return;
        end
        if (case_words[308] != 128 + LMS_DELAY)
            fail($sformatf("%s counts %0d steps", name, case_words[308]));
        c = case_words[1];
        set = case_words[2];
        shape = case_words[3];
        n = case_words[6];
        start = case_words[7];

        // shape, entry with its tag, and the averager with zero skew and trim
        for (int k = 0; k < 32; k += 4) begin
            bit [63:0] values[$];
            for (int q = 0; q < 4; q++) begin
                bit [63:0] word;
                for (int s = 0; s < 4; s++)
                    word[16 * s +: 16] = case_words[144 + 4 * (k + q) + s][15:0];
                values.push_back(word);
            end
            requests.write_shape(32 * shape + k, 4, values);
        end
        entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        entry[255:240] = case_words[8][15:0];
        for (int j = 0; j < taps; j++)
            entry[20 * j +: 20] = case_words[272 + j][19:0];
        requests.write_entry(64 * c + set, entry);
        configure_channel(c, 0, 0, 0, 0, start, 16 | n);
        hold_channel(c);
        clear_channel_status(c);
        hold_channel(c);
        for (int shot = 0; shot < (1 << n); shot++) begin
            if (start > 0)
                adc_queue[c].push_back({2'b11, 10'($urandom), 10'($urandom)});
            for (int p = 1; p < start; p++)
                adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
            for (int i = 0; i < 64; i++)
                adc_queue[c].push_back({1'b1, start == 0 && i == 0, case_words[16 + 2 * i + 1][9:0],
                                        case_words[16 + 2 * i][9:0]});
            for (int p = 0; p < 10; p++)
                adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
        end
        while (adc_queue[c].size())
            @(smp_cycle);
        wait_flip(c);

        lms_run(c, set, shape, case_words[5], case_words[4]);

        // the pass against the file: weights, tag, taps and swap
        expected_entry = entry;
        for (int j = 0; j < taps; j++)
            expected_entry[20 * j +: 20] = case_words[284 + j][19:0];
        if (coef_store[64 * c + set] !== expected_entry)
            fail($sformatf("%s: model weights differ from the file", name));
        for (int j = 0; j < taps; j++)
            if (channel[c].shadow[j] != int'(sext(case_words[296 + j], 12)))
                fail($sformatf("%s: model tap %0d is %0d, the file has %0d", name, j, channel[c].shadow[j],
                               int'(sext(case_words[296 + j], 12))));
        if (channel[c].swap_pending != case_words[5][0])
            fail($sformatf("%s: arm flag not followed", name));
        $display("%s: channel %0d set %0d shape %0d, %0d cycles", name, c, set, shape, lms_cycles_seen);
    endtask

    // Averages at +2047 against weights at +524,287 and a target at -32,768,
    // with mu = 0. The estimate, the error and the update all saturate.
    task automatic lms_full_scale(int c);
        bit [255:0] entry;
        entry = requests.random_entry(0);
        for (int j = 0; j < taps; j++)
            entry[20 * j +: 20] = 20'h7ffff;
        requests.write_entry(64 * c + 5, entry);
        for (int k = 0; k < 32; k += 4) begin
            bit [63:0] values[$];
            for (int q = 0; q < 4; q++)
                values.push_back({4{16'h8000}});
            requests.write_shape(32 * 6 + k, 4, values);
        end
        hold_channel(c);
        requests.write_channel(c, ADDR_REF_CTRL, 0);
        configure_channel(c, 0, 0, -2048, -2048, 0, 16);
        hold_channel(c);
        clear_channel_status(c);
        hold_channel(c);
        adc_queue[c].push_back({2'b11, 10'd511, 10'd511});
        repeat (63)
            adc_queue[c].push_back({2'b10, 10'd511, 10'd511});
        while (adc_queue[c].size())
            @(smp_cycle);
        wait_flip(c);
        lms_run(c, 5, 6, 0, 0);
    endtask

    task automatic test_lms();
        power_up();
        stream_all(150, 5);
        for (int c = 0; c < 4; c++)
            hold_channel(c);
        lms_case("tests/cases/lms_basic.hex");
        lms_case("tests/cases/lms_saturate_high.hex");
        lms_case("tests/cases/lms_zero.hex");
        lms_case("tests/cases/lms_saturate_low.hex");
        lms_full_scale(1);

        // shots on the adapted channel, so the armed set goes live
        release_all();
        run(600);

        // a host write to the entry in adaptation is overwritten by the writeback
        hold_channel(3);
        requests.write_top(TOP_STATUS, 8);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd9, 1'b0, 3'd7, 6'd63, 2'd3});
        requests.read(TOP_STATUS, 1);
        wait_replies();
        requests.write_entry(64 * 3 + 63, requests.random_entry(1000));
        requests.write_entry(64 * 3 + 62, requests.random_entry(1000));
        requests.read_entry(64 * 3 + 62);

        // a second LMS_CTRL waits for the first pass, and a host lock is cleared by the pass
        requests.write_channel(3, ADDR_REF_LOCK, 1);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd11, 1'b1, 3'd7, 6'd62, 2'd3});
        lms_wait();
        requests.read_entry(64 * 3 + 63);
        requests.read_entry(64 * 3 + 62);
        requests.read_taps(3);
        requests.read_channel(3, ADDR_STATUS);
        requests.read_channel(3, ADDR_REF_LOCK);
        requests.read(TOP_LMS_CTRL, 1);
        wait_replies();
        release_channel(3);
        run(500);

        // Two LMS_CTRL writes back to back. The decoder holds the second until
        // the first pass ends, and the shape writes behind it meet the second
        // pass at the shape store.
        hold_channel(3);
        requests.write_top(TOP_STATUS, 8);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd10, 1'b0, 3'd7, 6'd63, 2'd3});
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd12, 1'b1, 3'd7, 6'd62, 2'd3});
        requests.write_random_shape(2);
        lms_wait();
        requests.read_entry(64 * 3 + 63);
        requests.read_entry(64 * 3 + 62);
        requests.read_taps(3);
        requests.read_channel(3, ADDR_STATUS);
        for (int k = 0; k < 32; k += 4)
            requests.read(SHAPE_BASE + 2 * (64 + k), 8);
        wait_replies();
        release_channel(3);
        run(200);
        stop_streams();
    endtask

    // Sample reset in mid-packet of each type, in mid-traffic, with an arm queued and a pass running
    task automatic test_reset_smp();
        int values[MAX_TAPS];
        bit [31:0] words[$];
        power_up();
        for (int c = 0; c < 4; c++)
            configure_channel(c, 0, 0, 0, 0, 5, 16);
        for (int c = 0; c < 4; c++)
            arm_channel(c);
        stream_all(100);
        run(300);

        // the sample domain resets while the host is in the middle of a packet (R3)
        for (int kind = 0; kind < 5; kind++) begin
            sync();
            valid_stall = 0;
            words.delete();
            case (kind)
                0: begin
                    words.push_back(header(OP_WRITE, 8, COEF_BASE + 8 * 77));
                    repeat (8) words.push_back($urandom);
                end
                1: begin
                    words.push_back(header(OP_WRITE, 6, SHAPE_BASE + 40));
                    repeat (6) words.push_back($urandom);
                end
                2: begin
                    words.push_back(header(OP_WRITE, 3, channel_address(1, ADDR_REF_START)));
                    words.push_back(77);
                    words.push_back(16 | 2);
                    words.push_back(16'h1e);
                end
                3: begin
                    requests.random_taps(values);
                    words.push_back(header(OP_TAPS, (taps + 1) / 2, 2));
                    for (int i = 0; i < (taps + 1) / 2; i++)
                        words.push_back(requests.taps_word(values, i));
                end
                default: words.push_back(header(OP_READ, 8, COEF_BASE + 8 * 77));
            endcase

            // all but the last word go in before the reset, and a read goes in whole
            hold_all();
            for (int i = 0; i < words.size(); i++)
                requests.queue.push_back({1'b0, i == words.size() - 1, words[i]});
            while (requests.queue.size() > (kind < 4))
                @(cfg_cycle);
            valid_stall = 100;
            @(smp_cycle);
            rst_smp_n = 0;
            run(4);
            valid_stall = 0;
            run(SMP_RESET_CYCLES - 4);
            rst_smp_n = 1;
            wait_replies();

            // shots before the first swap leave pd_valid low (R4)
            release_all();
            run(250);
            hold_all();
            requests.read(TOP_STATUS, 1);
            for (int c = 0; c < 4; c++)
                requests.read_channel(c, ADDR_STATUS);
            requests.read_entry(77);
            requests.read(SHAPE_BASE + 40, 6);
            requests.read_channel(1, ADDR_REF_START, 3);
            requests.read_taps(2);
            wait_replies();
            settle_all();
            for (int c = 0; c < 4; c++)
                arm_channel(c);
            run(200);
        end

        // taps in one packet, then an arm queued behind a pass on the same side (C2)
        requests.write_random_shape(1);
        requests.write_entry(64 * 1 + 4, requests.random_entry(100000));
        for (int c = 0; c < 2; c++) begin
            hold_channel(c);
            requests.write_channel(c, ADDR_REF_CTRL, 16);
            sync();
            release_channel(c);
        end
        wait_flip(1);
        hold_all();
        requests.random_taps(values);
        requests.send_taps(0, 0, values);
        requests.read_channel(0, ADDR_STATUS);
        requests.write_top(TOP_STATUS, 8);
        requests.write_top(TOP_LMS_CTRL, {15'd0, 5'd10, 1'b1, 3'd1, 6'd4, 2'd1});
        requests.read(TOP_STATUS, 1);
        wait_replies();
        requests.write_channel(0, ADDR_SWAP_CTRL, 1);
        run(100);
        reset_smp();
        run(3);
        lms_running = 0;
        lms_uncertain = 0;
        wait_replies();

        // the queued arm ran on cleared flags, and the pass left its entry alone
        channel[0].arm_rejected = 1;
        requests.read_channel(0, ADDR_STATUS);
        requests.read_entry(64 * 1 + 4);
        requests.read(TOP_STATUS, 1);
        wait_replies();
        release_all();
        run(500);
        settle_all();

        // reads in flight at random points of the reset (C6)
        for (int round = 0; round < 6; round++) begin
            for (int c = 0; c < 4; c++)
                arm_channel(c);
            hold_channel(0);
            hold_channel(1);
            valid_stall = 30;
            ready_stall = 30;
            requests.random_traffic(20, 4'b0011, 0);
            for (int i = 0; i < 4; i++)
                requests.read(COEF_BASE + 8 * $urandom_range(0, 255), 8);
            run_cfg($urandom_range(5, 60));
            reset_smp(SMP_RESET_CYCLES + (round % 2) * $urandom_range(0, 40));
            valid_stall = 0;
            ready_stall = 0;
            wait_replies();
            settle_all();
        end

        // a packet waits at the link through the reset, and ADC pairs arrive at edges 1 to 3
        stop_streams();
        hold_all(1);
        @(smp_cycle);
        rst_smp_n = 0;
        run(8);
        requests.random_taps(values);
        requests.send_taps(3, 0, values);
        run(SMP_RESET_CYCLES - 8);
        rst_smp_n = 1;
        for (int c = 0; c < 4; c++) begin
            adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
            adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
            adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
        end
        requests.write_channel(2, ADDR_REF_START, 9);
        wait_replies();
        for (int c = 0; c < 4; c++) begin
            requests.random_taps(values, 2047);
            requests.send_taps(c, 1, values);
        end
        requests.read_taps(3);
        requests.read_channel(2, ADDR_REF_START);
        sync();
        for (int c = 0; c < 4; c++) begin
            adc_queue[c].push_back({2'b11, 10'($urandom), 10'($urandom)});
            repeat (10)
                adc_queue[c].push_back({2'b10, 10'($urandom), 10'($urandom)});
        end
        run(40);
        release_all();
    endtask

    // Configuration reset in mid-packet and mid-traffic, and the first access after it
    task automatic test_reset_cfg();
        bit [31:0] words[$];
        int values[MAX_TAPS];
        power_up();
        for (int c = 0; c < 4; c++)
            arm_channel(c);
        stream_all(90, 10);

        for (int kind = 0; kind < 7; kind++) begin
            sync();
            hold_all();
            words.delete();
            case (kind)
                0: begin
                    words.push_back(header(OP_WRITE, 8, COEF_BASE + 8 * 33));
                    repeat (8) words.push_back($urandom);
                end
                1: begin
                    words.push_back(header(OP_WRITE, 4, SHAPE_BASE + 8));
                    repeat (4) words.push_back($urandom);
                end
                2: words = '{header(OP_WRITE, 2, channel_address(3, ADDR_REF_START)), 32'd5, 32'd16};
                3: begin
                    requests.random_taps(values);
                    words.push_back(header(OP_TAPS, (taps + 1) / 2, 'h13));
                    for (int i = 0; i < (taps + 1) / 2; i++)
                        words.push_back(requests.taps_word(values, i));
                end
                4: words.push_back(header(OP_READ, 8, COEF_BASE));
                default: ;
            endcase
            for (int i = 0; i < words.size(); i++)
                requests.queue.push_back({1'b0, i == words.size() - 1, words[i]});
            if (kind < 4)
                while (requests.queue.size() > 1)
                    @(cfg_cycle);
            else if (kind == 4)
                requests.read(COEF_BASE, 8);
            else begin
                // Bank reads at hop 1 are the longest on a chain. The reset
                // falls while they are under way, so replies are still coming
                // back when the decoder drops the packet.
                requests.read(channel_address(kind == 5 ? 3 : 0, ADDR_REF_SUM), 8);
                while (requests.queue.size())
                    @(cfg_cycle);
                run(kind == 5 ? 6 : 30);
            end

            // the half packet is dropped with the host's own state
            reset_cfg(CFG_RESET_CYCLES + kind * 3);
            wait_link_open();
            requests.read_channel(kind == 6 ? 0 : 3, ADDR_REF_START, 2);
            requests.read_entry(33);
            requests.read(SHAPE_BASE + 8, 4);
            requests.read_channel(3, ADDR_STATUS);
            requests.read(TOP_STATUS, 1);
            wait_replies();
            release_all();
            run(200);
        end

        // mid-traffic at random points, then the state is set up again
        for (int round = 0; round < 8; round++) begin
            hold_all();
            valid_stall = 20;
            ready_stall = 40;
            requests.random_traffic(25, 4'b1111, 1);
            run_cfg($urandom_range(1, 80));
            reset_cfg(CFG_RESET_CYCLES + (round % 2) * $urandom_range(0, 30));
            valid_stall = 0;
            ready_stall = 0;
            forget_touched();

            // the next header waits at the port as the link opens
            for (int e = 0; e < 256; e += 51)
                requests.write_entry(e, requests.random_entry(1000));
            requests.read(COEF_BASE, 16 / 2);
            wait_link_open();
            wait_replies();
            settle_all();
            for (int e = 0; e < 256; e += 51)
                requests.read_entry(e);
            wait_replies();
            for (int c = 0; c < 4; c++)
                arm_channel(c);
            run(100);
        end
        stop_streams();
    endtask

    // Both resets together at minimum length from random traffic
    task automatic test_reset_both();
        power_up();
        for (int c = 0; c < 4; c++)
            arm_channel(c);
        stream_all(80, 20);
        for (int round = 0; round < 10; round++) begin
            bit [255:0] value;
            hold_all();
            valid_stall = 25;
            ready_stall = 25;
            requests.random_traffic(20, 4'b1111, 0);
            requests.write_entry(200, requests.random_entry(5000));
            requests.touched_entries.push_back(200);
            requests.read_entry(200);
            run_cfg($urandom_range(1, 50));
            reset_both(round == 0 ? SMP_RESET_CYCLES : $urandom_range(SMP_RESET_CYCLES, 50));
            valid_stall = 0;
            ready_stall = 0;
            forget_touched();
            if (expected_reply.size() || requests.queue.size())
                fail("host kept traffic over the configuration reset");

            // a write waits at the port as the link opens, and nothing appears
            // that was not sent after release
            value = requests.random_entry(5000);
            requests.write_entry(200, value);
            run_cfg(100);
            if (replies_received_since_reset())
                fail("reply word from before the reset");
            requests.read_entry(200);
            wait_replies();
            settle_all();
            requests.read_entry(200);
            wait_replies();
            for (int c = 0; c < 4; c++)
                arm_channel(c);
            run(150);
        end
        stop_streams();
    endtask

    function automatic bit replies_received_since_reset();
        return replies_received != replies_at_release;
    endfunction

    always @(posedge rst_cfg_n)
        replies_at_release = replies_received;

    // Each reset at every cycle offset of a transfer between the clocks (R2)
    task automatic test_reset_sweep();
        power_up();
        for (int e = 0; e < 8; e++)
            requests.write_entry(e, requests.random_entry(524287));
        sync();
        for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset < 24; offset++) begin
                bit [255:0] value;
                value = requests.random_entry(524287);
                requests.write_entry(offset % 8, value);
                requests.read_entry(offset % 8);
                requests.read(TOP_ID, 1);

                // the offset counts clk_smp cycles from the last request word taken
                while (requests.queue.size())
                    @(cfg_cycle);
                run(offset);
                case (kind)
                    0: reset_smp();
                    1: reset_cfg();
                    default: reset_both();
                endcase
                wait_link_open();
                if (kind > 0 && expected_reply.size())
                    fail("host kept traffic over the configuration reset");
                wait_replies();
                if (kind > 0)
                    coef_known[offset % 8] = 0;

                // a fresh value must read back, with no stale word or reply after it
                value = requests.random_entry(524287);
                requests.write_entry(offset % 8, value);
                requests.read_entry(offset % 8);
                requests.read(TOP_STATUS, 1);
                requests.write_top(TOP_STATUS, 1);
                for (int e = 0; e < 8; e++)
                    requests.read_entry(e);
                wait_replies();
                run(40);
            end
    endtask

    int replies_at_smp_fall = 0;

    always @(negedge rst_smp_n)
        replies_at_smp_fall = replies_received;

    // Sample reset at every clk_smp cycle of an 8-word READ, up to the first
    // reply word at the host. The reply must come back whole and only once.
    task automatic test_reset_read();
        string names[3] = '{"coefficient store READ", "shape store READ", "channel READ"};
        bit [31:0] registers[4];
        power_up();

        // known stores and channel 0 registers, no shots
        for (int e = 0; e < 2; e++)
            requests.write_entry(100 + e, requests.random_entry(524287));
        for (int word = 'h90; word < 'h98; word += 4) begin
            bit [63:0] values[$];
            for (int i = 0; i < 4; i++)
                values.push_back({$urandom, $urandom});
            requests.write_shape(word, 4, values);
        end
        for (int i = 0; i < 4; i++) begin
            registers[i] = $urandom_range(1, i < 2 ? 'hff : 'hfff);
            requests.write_channel(0, ADDR_DESKEW_K0 + i, 16'(registers[i]));
        end
        sync();

        for (int target = 0; target < 3; target++) begin
            int offset;
            int old_replies;
            int cleared_replies;
            bit answered;
            offset = 0;
            old_replies = 0;
            cleared_replies = 0;
            answered = 0;
            while (!answered && offset < 300) begin
                int replies_before;
                int errors_before;
                replies_before = replies_received;
                errors_before = errors;
                case (target)
                    0: requests.read_entry(100 + offset % 2);
                    1: requests.read(SHAPE_BASE + 2 * ('h90 + 4 * (offset % 2)), 8);
                    default: requests.read(channel_address(0, ADDR_DESKEW_K0), 8, 1);
                endcase

                // the offset counts clk_smp cycles from the header taken
                while (requests.queue.size())
                    @(cfg_cycle);
                run(offset);
                reset_smp();
                answered = replies_at_smp_fall != replies_before;
                wait_link_open();
                wait_replies();

                // A sample reset clears these registers, so the reply holds
                // all old values or all cleared ones. The model has them
                // cleared by now.
                if (target == 2) begin
                    int old_words;
                    int cleared_words;
                    old_words = 0;
                    cleared_words = 0;
                    for (int i = 0; i < 8; i++) begin
                        bit [31:0] value;
                        value = captured.size() == 8 ? captured[i] : 32'hffffffff;
                        old_words += value == (i % 2 ? 0 : registers[i / 2]);
                        cleared_words += value == 0;
                    end
                    if (old_words == 8)
                        old_replies++;
                    else if (cleared_words == 8)
                        cleared_replies++;
                    else
                        fail($sformatf("channel 0 READ of %0d words: %0d old, %0d cleared, rst_smp_n %0d clk_smp cycles behind its header",
                                       captured.size(), old_words, cleared_words, offset));
                    captured.delete();
                    for (int i = 0; i < 4; i++)
                        requests.write_channel(0, ADDR_DESKEW_K0 + i, 16'(registers[i]));
                end

                // a stale or repeated reply word shows up against this read
                requests.read(TOP_ID, 1);
                wait_replies();
                if (errors != errors_before)
                    $display("%s: mismatch with rst_smp_n %0d clk_smp cycles behind its header", names[target], offset);
                offset++;
            end

            if (!answered)
                fail($sformatf("%s: no reply word before rst_smp_n in %0d reset times", names[target], offset));
            if (target == 2)
                $display("%s: %0d reset times, %0d old replies, %0d cleared", names[target], offset, old_replies,
                         cleared_replies);
            else
                $display("%s: %0d reset times", names[target], offset);
        end
    endtask

    // A tap set that the decoder has started when the configuration reset
    // arrives must be sent whole. The shadow bank then holds the old set or
    // the new one, never a mix.
    task automatic test_reset_taps();
        power_up();
        for (int c = 0; c < 4; c++) begin
            int values[MAX_TAPS];
            requests.random_taps(values, 2047);
            requests.send_taps(c, 0, values);
        end
        sync();
        for (int offset = 0; offset < 32; offset++) begin
            int c;
            int old_taps[MAX_TAPS];
            int values[MAX_TAPS];
            bit old_set;
            int new_taps;
            c = offset % 4;
            old_taps = channel[c].shadow;
            requests.random_taps(values, 2047);
            requests.send_taps(c, 0, values);
            while (requests.queue.size())
                @(cfg_cycle);
            run(offset);
            reset_cfg();
            wait_link_open();
            wait_replies();

            for (int r = 0; r < MAX_TAPS; r += 4)
                requests.read_channel(c, ADDR_SHADOW_TAP + r, 4, 1);
            wait_replies();
            new_taps = 0;
            old_set = 1;
            for (int j = 0; j < taps; j++) begin
                if (captured[2 * j][11:0] != 12'(old_taps[j]))
                    old_set = 0;
                if (captured[2 * j][11:0] == 12'(values[j]))
                    new_taps++;
            end
            if (!old_set && new_taps != taps)
                fail($sformatf("channel %0d holds %0d of %0d new taps after a configuration reset %0d cycles behind the set",
                               c, new_taps, taps, offset));
            for (int j = 0; j < taps; j++)
                channel[c].shadow[j] = int'(sext(captured[2 * j][11:0], 12));
            captured.delete();
        end
    endtask

    // ------------------------------------------------------------------
    // Configuration reset against packets, link open time, decoder rules

    // Model state that an LMS_CTRL write changes, kept so that a dropped write can be undone
    bit [255:0] saved_entry;
    bit         saved_entry_known;
    int         saved_shadow[MAX_TAPS];
    bit         saved_written[MAX_TAPS];
    bit         saved_swap_pending;
    int         saved_lms_ctrl;
    bit         saved_lms_done;
    bit         saved_lms_running;
    bit         saved_lms_uncertain;
    int         saved_lms_entry;
    bit [255:0] saved_lms_snapshot;
    bit         saved_lms_snapshot_known;

    function automatic void lms_model_save(int c, int entry);
        saved_entry = coef_store[entry];
        saved_entry_known = coef_known[entry];
        saved_shadow = channel[c].shadow;
        saved_written = channel[c].written;
        saved_swap_pending = channel[c].swap_pending;
        saved_lms_ctrl = lms_ctrl;
        saved_lms_done = lms_done;
        saved_lms_running = lms_running;
        saved_lms_uncertain = lms_uncertain;
        saved_lms_entry = lms_entry;
        saved_lms_snapshot = lms_snapshot;
        saved_lms_snapshot_known = lms_snapshot_known;
    endfunction

    function automatic void lms_model_restore(int c, int entry);
        coef_store[entry] = saved_entry;
        coef_known[entry] = saved_entry_known;
        channel[c].shadow = saved_shadow;
        channel[c].written = saved_written;
        channel[c].swap_pending = saved_swap_pending;
        lms_ctrl = saved_lms_ctrl;
        lms_done = saved_lms_done;
        lms_running = saved_lms_running;
        lms_uncertain = saved_lms_uncertain;
        lms_entry = saved_lms_entry;
        lms_snapshot = saved_lms_snapshot;
        lms_snapshot_known = saved_lms_snapshot_known;
    endfunction

    // LMS_CTRL for channel 1, shape 2, no arm
    localparam int PASS_CHANNEL = 1;
    localparam int PASS_SHAPE = 2;

    function automatic bit [31:0] pass_control(int set, int mu);
        return {15'd0, 5'(mu), 1'b0, 3'(PASS_SHAPE), 6'(set), 2'(PASS_CHANNEL)};
    endfunction

    // Written taps, a readable bank, a shape and entries 50 to 53 for passes on channel 1
    task automatic prepare_passes();
        int values[MAX_TAPS];
        requests.random_taps(values);
        requests.send_taps(PASS_CHANNEL, 0, values);
        requests.write_random_shape(PASS_SHAPE);
        for (int set = 50; set < 54; set++)
            requests.write_entry(64 * PASS_CHANNEL + set, requests.random_entry(200000));
        configure_channel(PASS_CHANNEL, 0, 0, 0, 0, 0, 16);
        adc_queue[PASS_CHANNEL].push_back({2'b11, 10'($urandom), 10'($urandom)});
        repeat (63)
            adc_queue[PASS_CHANNEL].push_back({2'b10, 10'($urandom), 10'($urandom)});
        wait_flip(PASS_CHANNEL);
        requests.write_channel(PASS_CHANNEL, ADDR_REF_CTRL, 0);
        sync();
    endtask

    // STATUS and LMS_CTRL as the host reads them
    task automatic read_status_control(output bit [31:0] status, output bit [31:0] control);
        requests.read(TOP_STATUS, 1, 1);
        requests.read(TOP_LMS_CTRL, 1, 1);
        wait_replies();
        status = captured.size() > 0 ? captured[0] : 32'hffffffff;
        control = captured.size() > 1 ? captured[1] : 32'hffffffff;
        captured.delete();
    endtask

    // Sends a packet, then drops rst_cfg_n delay_ns after the clk_cfg edge
    // that takes its last word and holds it for the minimum length. The
    // delay must be above half a clk_cfg period.
    task automatic send_and_reset(bit [31:0] words[$], real delay_ns);
        for (int i = 0; i < words.size(); i++)
            requests.queue.push_back({1'b0, i == words.size() - 1, words[i]});
        while (requests.queue.size())
            @(cfg_cycle);

        // cfg_cycle comes at the falling edge after the edge that took the word
        #(delay_ns - cfg_half_ps / 1000.0);
        rst_cfg_n = 0;
        reset_cfg();
        wait_link_open();
    endtask

    // Reset times run from just after the last word to past the end of the
    // packet in steps of half a clk_smp period. That covers every clk_smp
    // cycle of the packet and four phases of clk_cfg.
    function automatic real sweep_delay(int step);
        return 1.25 + 0.5 * step;
    endfunction

    function automatic int sweep_steps(int words);
        return 2 * (2 * words + 16);
    endfunction

    // Only the first torn cases of a sweep are printed, so that every part runs
    function automatic void torn_packet(int torn, string text);
        errors++;
        if (torn <= 4)
            $display("MISMATCH %s (%0t)", text, $time);
    endfunction

    task automatic test_reset_packet();
        int torn;
        int passes;
        power_up();
        prepare_passes();

        // top WRITE of STATUS (clear packet_error) and LMS_CTRL
        torn = 0;
        passes = 0;
        for (int step = 0; step < sweep_steps(3); step++) begin
            bit [31:0] control;
            bit [31:0] status;
            bit [31:0] control_read;
            bit cleared;
            bit started;
            control = pass_control(51 - step % 2, 10 + step % 6);
            requests.send('{header(OP_WRITE, 1, TOP_STATUS) | 32'h0001_0000, 32'h0});
            requests.write_top(TOP_STATUS, 8);
            sync();
            lms_model_save(PASS_CHANNEL, 64 * PASS_CHANNEL + control[7:2]);
            send_and_reset('{header(OP_WRITE, 2, TOP_STATUS), 32'h2, control}, sweep_delay(step));

            read_status_control(status, control_read);
            cleared = !status[1];
            started = control_read == control;
            if (cleared != started) begin
                torn++;
                torn_packet(torn, $sformatf("top WRITE: packet_error %s, pass %s (STATUS %08h, LMS_CTRL %08h) after rst_cfg_n %0.2f ns behind its last word",
                               cleared ? "cleared" : "kept", started ? "started" : "not started", status, control_read,
                               sweep_delay(step)));
            end
            if (!started)
                lms_model_restore(PASS_CHANNEL, 64 * PASS_CHANNEL + control[7:2]);
            packet_error = status[1];
            passes += started;
            if (started)
                lms_wait();
            else if (lms_uncertain)
                fail("testbench lost track of the pass");
        end
        $display("top WRITE: %0d reset times, %0d torn, %0d passes started", sweep_steps(3), torn, passes);

        // A WRITE that reaches LMS_CTRL while a pass runs waits whole, so its
        // STATUS word clears the done of the pass before
        for (int round = 0; round < 4; round++) begin
            bit [31:0] status;
            requests.write_top(TOP_STATUS, 8);
            requests.write_top(TOP_LMS_CTRL, pass_control(52, 9));
            run_cfg(round * 40);
            requests.send('{header(OP_WRITE, 2, TOP_STATUS), 32'h8, pass_control(53, 10 + round)});
            requests.read(TOP_STATUS, 1, 1);
            wait_replies();
            status = captured.pop_back();
            if (status[3:2] != 2'b01)
                fail($sformatf("STATUS %08h right after a WRITE of STATUS 8 and LMS_CTRL sent during a pass, busy without done expected",
                               status));
            lms_wait();
        end

        // rst_cfg_n while that WRITE waits for the pass drops it whole
        torn = 0;
        for (int round = 0; round < 8; round++) begin
            bit [31:0] status;
            bit [31:0] control;
            bit [31:0] control_read;
            bit cleared;
            bit started;
            requests.send('{header(OP_WRITE, 1, TOP_STATUS) | 32'h0001_0000, 32'h0});
            requests.write_top(TOP_STATUS, 8);
            requests.write_top(TOP_LMS_CTRL, pass_control(52, 9));
            sync();
            control = pass_control(53, 8 + round);
            lms_model_save(PASS_CHANNEL, 64 * PASS_CHANNEL + 53);
            send_and_reset('{header(OP_WRITE, 2, TOP_STATUS), 32'h2, control}, 1.25 + 75.5 * round);

            read_status_control(status, control_read);
            cleared = !status[1];
            started = control_read == control;
            if (cleared != started) begin
                torn++;
                torn_packet(torn, $sformatf("top WRITE held by a pass: packet_error %s, second pass %s (STATUS %08h, LMS_CTRL %08h) after rst_cfg_n %0.2f ns behind its last word",
                               cleared ? "cleared" : "kept", started ? "started" : "not started", status, control_read,
                               1.25 + 75.5 * round));
            end
            if (!started)
                lms_model_restore(PASS_CHANNEL, 64 * PASS_CHANNEL + 53);
            packet_error = status[1];
            lms_wait();
        end
        $display("top WRITE held by a pass: 8 reset times, %0d torn", torn);

        // channel WRITE of DESKEW_K0 to TRIM_OFFSET1, read back whole
        torn = 0;
        for (int step = 0; step < sweep_steps(5); step++) begin
            bit [15:0] old_value[4];
            bit [15:0] new_value[4];
            bit [15:0] mask[4];
            int new_count;
            int old_count;
            old_value[0] = 16'(channel[0].deskew_k[0] & 'hff);
            old_value[1] = 16'(channel[0].deskew_k[1] & 'hff);
            old_value[2] = 16'(channel[0].trim_offset[0] & 'hfff);
            old_value[3] = 16'(channel[0].trim_offset[1] & 'hfff);
            for (int i = 0; i < 4; i++) begin
                mask[i] = i < 2 ? 16'hff : 16'hfff;
                do
                    new_value[i] = 16'($urandom) & mask[i];
                while (new_value[i] == old_value[i]);
            end
            send_and_reset('{header(OP_WRITE, 4, channel_address(0, ADDR_DESKEW_K0)), {16'($urandom), new_value[0]},
                             {16'($urandom), new_value[1]}, {16'($urandom), new_value[2]}, {16'($urandom), new_value[3]}},
                           sweep_delay(step));

            requests.read(channel_address(0, ADDR_DESKEW_K0), 8, 1);
            wait_replies();
            new_count = 0;
            old_count = 0;
            for (int i = 0; i < 4; i++) begin
                bit [15:0] value;
                value = captured.size() == 8 ? captured[2 * i][15:0] : 16'hffff;
                if (value == new_value[i])
                    new_count++;
                else if (value == old_value[i])
                    old_count++;
                else
                    fail($sformatf("channel 0 register %02h reads %04h, old %04h new %04h", ADDR_DESKEW_K0 + i, value,
                                   old_value[i], new_value[i]));
                if (i < 2)
                    channel[0].deskew_k[i] = int'(sext(value & 'hff, 8));
                else
                    channel[0].trim_offset[i - 2] = int'(sext(value & 'hfff, 12));
            end
            if (new_count != 4 && old_count != 4) begin
                torn++;
                torn_packet(torn, $sformatf("channel WRITE %0d of 4 registers new after rst_cfg_n %0.2f ns behind its last word",
                               new_count, sweep_delay(step)));
            end
            captured.delete();
        end
        $display("channel WRITE: %0d reset times, %0d torn", sweep_steps(5), torn);

        // shape store WRITE of words 0x20 to 0x23, eight halves
        begin
            bit [63:0] values[$];
            for (int i = 0; i < 4; i++)
                values.push_back({$urandom, $urandom});
            requests.write_shape('h20, 4, values);
            sync();
        end
        torn = 0;
        for (int step = 0; step < sweep_steps(9); step++) begin
            bit [31:0] old_half[8];
            bit [31:0] new_half[8];
            bit [31:0] words[$];
            int new_count;
            int old_count;
            for (int i = 0; i < 8; i++) begin
                old_half[i] = shape_store['h20 + i / 2][32 * (i % 2) +: 32];
                do
                    new_half[i] = $urandom;
                while (new_half[i] == old_half[i]);
            end
            words = '{header(OP_WRITE, 8, SHAPE_BASE + 'h40)};
            for (int i = 0; i < 8; i++)
                words.push_back(new_half[i]);
            send_and_reset(words, sweep_delay(step));

            requests.read(SHAPE_BASE + 'h40, 8, 1);
            wait_replies();
            new_count = 0;
            old_count = 0;
            for (int i = 0; i < 8; i++) begin
                bit [31:0] value;
                value = captured.size() == 8 ? captured[i] : ~new_half[i];
                if (value == new_half[i])
                    new_count++;
                else if (value == old_half[i])
                    old_count++;
                else
                    fail($sformatf("shape word %02h half %0d reads %08h, old %08h new %08h", 'h20 + i / 2, i % 2, value,
                                   old_half[i], new_half[i]));
                shape_store['h20 + i / 2][32 * (i % 2) +: 32] = value;
            end
            if (new_count != 8 && old_count != 8) begin
                torn++;
                torn_packet(torn, $sformatf("shape store WRITE %0d of 8 halves new after rst_cfg_n %0.2f ns behind its last word",
                               new_count, sweep_delay(step)));
            end
            captured.delete();
        end
        $display("shape store WRITE: %0d reset times, %0d torn", sweep_steps(9), torn);
    endtask

    // cfg_ready after each reset on an idle link rises at edge 3 after the
    // pin rises. The pin moves just after a falling clk_cfg edge, clear of
    // the synchronizer's window.
    task automatic check_open_edge(bit sample_reset, int length);
        int opened;
        opened = 0;
        while (cfg_ready !== 1'b1 && opened < 200) begin
            @(cfg_cycle);
            opened = sample_reset ? smp_release_edges_cfg : cfg_release_edges;
        end
        if (opened != 3)
            fail($sformatf("cfg_ready rises at clk_cfg edge %0d after %s rose (low for %0d %s cycles), edge 3 expected",
                           opened, sample_reset ? "rst_smp_n" : "rst_cfg_n", length, sample_reset ? "clk_smp" : "clk_cfg"));
    endtask

    // Packets swept against a minimum-length rst_cfg_n: a TAPS set to
    // channel 2 without and with arm (kinds 0 and 1), a WRITE of DESKEW_K0 to
    // REF_LOCK on channel 1 (kind 2) and a shape store WRITE of words 0x60 to
    // 0x63 (kind 3). A packet carries up to 12 fields, and a field with mask
    // 0 is not compared. The channel WRITE sends STATUS a 0, which clears
    // nothing, and keeps bit 4 of REF_CTRL clear so that the averager stays off.
    localparam int SWEEP_TAPS_CHANNEL = 2;
    localparam int SWEEP_WRITE_CHANNEL = 1;
    localparam int SWEEP_SHAPE_WORD = 'h60;

    int    shortest_open = 3;
    string worst_packet = "";
    real   worst_delay = 0.0;

    function automatic string sweep_name(int kind);
        case (kind)
            0: return "TAPS";
            1: return "armed TAPS";
            2: return "channel WRITE";
            default: return "shape store WRITE";
        endcase
    endfunction

    function automatic int sweep_fields(int kind);
        return kind < 2 ? taps : 8;
    endfunction

    function automatic bit [31:0] sweep_mask(int kind, int i);
        bit [31:0] masks[8] = '{'hff, 'hff, 'hfff, 'hfff, 'h3ff, 'hf, 0, 1};
        if (i >= sweep_fields(kind))
            return 0;
        case (kind)
            0, 1: return 'hfff;
            2: return masks[i];
            default: return 32'hffffffff;
        endcase
    endfunction

    // The fields as the model holds them
    function automatic void sweep_state(int kind, output bit [31:0] fields[MAX_TAPS]);
        channel_model target;
        target = channel[kind < 2 ? SWEEP_TAPS_CHANNEL : SWEEP_WRITE_CHANNEL];
        for (int i = 0; i < MAX_TAPS; i++)
            fields[i] = 0;
        for (int i = 0; i < sweep_fields(kind); i++)
            case (kind)
                0, 1: fields[i] = target.shadow[i];
                2: case (i)
                    0, 1: fields[i] = target.deskew_k[i];
                    2, 3: fields[i] = target.trim_offset[i - 2];
                    4: fields[i] = target.ref_start;
                    5: fields[i] = target.ref_ctrl;
                    7: fields[i] = target.ref_lock;
                    default: ;
                endcase
                default: fields[i] = shape_store[SWEEP_SHAPE_WORD + i / 2][32 * (i % 2) +: 32];
            endcase
        for (int i = 0; i < MAX_TAPS; i++)
            fields[i] &= sweep_mask(kind, i);
    endfunction

    function automatic void sweep_store(int kind, bit [31:0] fields[MAX_TAPS]);
        channel_model target;
        target = channel[kind < 2 ? SWEEP_TAPS_CHANNEL : SWEEP_WRITE_CHANNEL];
        for (int i = 0; i < sweep_fields(kind); i++)
            case (kind)
                0, 1: target.shadow[i] = int'(sext(fields[i], 12));
                2: case (i)
                    0, 1: target.deskew_k[i] = int'(sext(fields[i], 8));
                    2, 3: target.trim_offset[i - 2] = int'(sext(fields[i], 12));
                    4: target.ref_start = fields[i];
                    5: target.ref_ctrl = fields[i];
                    7: target.ref_lock = fields[i][0];
                    default: ;
                endcase
                default: begin
                    shape_store[SWEEP_SHAPE_WORD + i / 2][32 * (i % 2) +: 32] = fields[i];
                    shape_known[SWEEP_SHAPE_WORD + i / 2] = 1;
                end
            endcase
    endfunction

    // Unused payload bits carry noise
    function automatic void sweep_words(int kind, bit [31:0] fields[MAX_TAPS], output bit [31:0] words[$]);
        words.delete();
        case (kind)
            0, 1: begin
                int values[MAX_TAPS];
                for (int j = 0; j < MAX_TAPS; j++)
                    values[j] = fields[j];
                words.push_back(header(OP_TAPS, (taps + 1) / 2, SWEEP_TAPS_CHANNEL | kind << 4));
                for (int i = 0; i < (taps + 1) / 2; i++)
                    words.push_back(requests.taps_word(values, i));
            end
            2: begin
                words.push_back(header(OP_WRITE, 8, channel_address(SWEEP_WRITE_CHANNEL, ADDR_DESKEW_K0)));
                for (int i = 0; i < 8; i++)
                    words.push_back({16'($urandom), 16'(fields[i])});
            end
            default: begin
                words.push_back(header(OP_WRITE, 8, SHAPE_BASE + 2 * SWEEP_SHAPE_WORD));
                for (int i = 0; i < 8; i++)
                    words.push_back(fields[i]);
            end
        endcase
    endfunction

    function automatic void sweep_read(int kind);
        case (kind)
            0, 1: for (int r = 0; r < MAX_TAPS; r += 4)
                requests.read_channel(SWEEP_TAPS_CHANNEL, ADDR_SHADOW_TAP + r, 4, 1);
            2: begin
                requests.read_channel(SWEEP_WRITE_CHANNEL, ADDR_DESKEW_K0, 4, 1);
                requests.read_channel(SWEEP_WRITE_CHANNEL, ADDR_DESKEW_K0 + 4, 4, 1);
            end
            default: requests.read(SHAPE_BASE + 2 * SWEEP_SHAPE_WORD, 8, 1);
        endcase
    endfunction

    // Channel registers come back as two words each, the field in the low one
    function automatic bit sweep_captured(int kind, output bit [31:0] fields[MAX_TAPS]);
        int stride;
        stride = kind == 3 ? 1 : 2;
        for (int i = 0; i < MAX_TAPS; i++)
            fields[i] = 0;
        if (captured.size() != (kind < 2 ? 2 * MAX_TAPS : 8 * stride))
            return 0;
        for (int i = 0; i < sweep_fields(kind); i++)
            fields[i] = captured[stride * i] & sweep_mask(kind, i);
        return 1;
    endfunction

    // Sends a packet and drops rst_cfg_n delay_ns after the clk_cfg edge
    // that takes its last word. The pin rises at the first falling clk_cfg
    // edge after the given length, and opened counts the rising edges from
    // there to cfg_ready.
    task automatic reset_behind(bit [31:0] words[$], real delay_ns, int length, output int opened);
        for (int i = 0; i < words.size(); i++)
            requests.queue.push_back({1'b0, i == words.size() - 1, words[i]});
        while (requests.queue.size())
            @(cfg_cycle);

        #(delay_ns - cfg_half_ps / 1000.0);
        rst_cfg_n = 0;
        while (!cfg_reset_done(length))
            @(cfg_cycle);
        rst_cfg_n = 1;

        opened = 0;
        while (cfg_ready !== 1'b1 && opened < 200) begin
            @(cfg_cycle);
            opened = cfg_release_edges;
        end
    endtask

    function automatic void late_open(int late, string text);
        errors++;
        if (late <= 4)
            $display("MISMATCH %s (%0t)", text, $time);
    endfunction

    // Every point first runs a minimum-length reset behind new values and
    // reads them back. It then sends the values read back again behind a
    // reset of the shortest length that has opened at edge 3 so far, and
    // lengthens that reset until it does. The repeated packet leaves the
    // state as it was whether it acts or not, so it needs no read back.
    task automatic sweep_open(int kind, real step_ns);
        int points;
        int torn;
        int late;
        int carried;
        // A tap set is shorter than 9 words but runs longer than a WRITE, so
        // every kind gets the reset times of the longest packet
        points = sweep_steps(9);
        if (step_ns >= 1.0)
            points /= 2;
        torn = 0;
        late = 0;
        carried = 0;
        for (int step = 0; step < points; step++) begin
            bit [31:0] old_fields[MAX_TAPS];
            bit [31:0] new_fields[MAX_TAPS];
            bit [31:0] fields[MAX_TAPS];
            bit [31:0] words[$];
            real delay;
            int opened;
            int new_count;
            int old_count;
            int compared;
            delay = sweep_delay(0) + step_ns * step;
            sweep_state(kind, old_fields);
            for (int i = 0; i < MAX_TAPS; i++) begin
                new_fields[i] = 0;
                if (i < sweep_fields(kind) && sweep_mask(kind, i))
                    do
                        new_fields[i] = $urandom & sweep_mask(kind, i);
                    while (new_fields[i] == old_fields[i]);
            end

            // minimum length
            sweep_words(kind, new_fields, words);
            reset_behind(words, delay, CFG_RESET_CYCLES, opened);
            if (opened != 3) begin
                late++;
                late_open(late, $sformatf("%s: cfg_ready rises at clk_cfg edge %0d after rst_cfg_n rose, edge 3 expected, reset %0.2f ns behind its last word",
                                          sweep_name(kind), opened, delay));
            end

            sweep_read(kind);
            wait_replies();
            if (!sweep_captured(kind, fields)) begin
                fail($sformatf("%s: %0d read back words after rst_cfg_n %0.2f ns behind its last word", sweep_name(kind),
                               captured.size(), delay));
                fields = old_fields;
            end
            captured.delete();
            new_count = 0;
            old_count = 0;
            compared = 0;
            for (int i = 0; i < sweep_fields(kind); i++)
                if (sweep_mask(kind, i)) begin
                    compared++;
                    if (fields[i] == new_fields[i])
                        new_count++;
                    else if (fields[i] == old_fields[i])
                        old_count++;
                    else
                        fail($sformatf("%s field %0d reads %0h, old %0h new %0h", sweep_name(kind), i, fields[i],
                                       old_fields[i], new_fields[i]));
                end
            carried += new_count == compared;
            if (new_count != compared && old_count != compared) begin
                torn++;
                torn_packet(torn, $sformatf("%s: %0d of %0d fields new after rst_cfg_n %0.2f ns behind its last word",
                                            sweep_name(kind), new_count, compared, delay));
            end
            sweep_store(kind, fields);

            // shortest length that still opens at edge 3
            sweep_words(kind, fields, words);
            if (worst_packet == "") begin
                worst_packet = sweep_name(kind);
                worst_delay = delay;
            end
            forever begin
                reset_behind(words, delay, shortest_open, opened);
                if (opened == 3 || shortest_open >= CFG_RESET_CYCLES)
                    break;
                shortest_open++;
                worst_packet = sweep_name(kind);
                worst_delay = delay;
            end
        end
        $display("%s: %0d reset times %0.1f ns apart, %0d carried out, %0d torn, %0d late openings", sweep_name(kind),
                 points, step_ns, carried, torn, late);
        if (carried == 0 || carried == points)
            fail($sformatf("%s: the reset times miss the packet's execution", sweep_name(kind)));
    endtask

    task automatic test_cfg_open();
        int lengths[6] = '{0, 1, 4, 8, 16, 48};
        power_up();

        // rst_smp_n alone for comparison
        for (int round = 0; round < 2; round++) begin
            sync();
            @(cfg_cycle);
            rst_smp_n = 0;
            run(SMP_RESET_CYCLES + round);
            @(cfg_cycle);
            rst_smp_n = 1;
            check_open_edge(1, SMP_RESET_CYCLES + round);
            requests.write_top(TOP_STATUS, 1);
            requests.read(TOP_STATUS, 1);
            wait_replies();
        end

        // idle link, rst_cfg_n alone at and above the minimum length
        for (int round = 0; round < 12; round++) begin
            int length;
            length = CFG_RESET_CYCLES + lengths[round % 6];
            sync();
            cfg_shift_ps = 2 * $urandom_range(0, 500);
            @(cfg_cycle);
            rst_cfg_n = 0;
            while (cfg_reset_edges < length)
                @(cfg_cycle);
            rst_cfg_n = 1;
            check_open_edge(0, length);

            // the link works straight away
            requests.write_channel(3, ADDR_REF_START, $urandom_range(0, 1023));
            requests.read_channel(3, ADDR_REF_START);
            requests.read(TOP_ID, 1);
            wait_replies();
        end

        // rst_cfg_n at the minimum length in mid-traffic, with no pass running
        for (int round = 0; round < 8; round++) begin
            hold_all();
            valid_stall = 20;
            ready_stall = 30;
            requests.random_traffic(20, 4'b1111, 1);
            run_cfg($urandom_range(5, 60));
            @(cfg_cycle);
            rst_cfg_n = 0;
            while (cfg_reset_edges < CFG_RESET_CYCLES)
                @(cfg_cycle);
            rst_cfg_n = 1;
            valid_stall = 0;
            ready_stall = 0;
            forget_touched();
            check_open_edge(0, CFG_RESET_CYCLES);
            settle_all();
        end

        // rst_cfg_n swept over packets that the decoder finishes
        begin
            bit [63:0] values[$];
            for (int i = 0; i < 4; i++)
                values.push_back({$urandom, $urandom});
            requests.write_shape(SWEEP_SHAPE_WORD, 4, values);
            sync();
        end
        for (int kind = 0; kind < 4; kind++)
            sweep_open(kind, kind == 0 ? 0.5 : 1.0);
        requests.send_taps(SWEEP_TAPS_CHANNEL, 0, channel[SWEEP_TAPS_CHANNEL].shadow);
        sync();
        $display("rst_cfg_n margin: cfg_ready opens at edge 3 after resets down to %0d clk_cfg cycles (worst %s, %0.2f ns behind its last word), %0d cycles under the minimum of %0d",
                 shortest_open, worst_packet, worst_delay, CFG_RESET_CYCLES - shortest_open, CFG_RESET_CYCLES);
    endtask

    // A READ whose last word lies in the next channel returns zeros and sets packet_error
    task automatic test_read_cross();
        int lengths[3] = '{2, 3, 8};
        power_up();
        for (int c = 0; c < 4; c++) begin
            int values[MAX_TAPS];
            requests.random_taps(values, 2047);
            for (int j = 0; j < MAX_TAPS; j++)
                if (values[j] == 0)
                    values[j] = 1 + j;
            requests.send_taps(c, 0, values);
        end
        sync();

        for (int c = 0; c < 3; c++) begin
            requests.read(channel_address(c, 'hfc), 8);
            requests.read(channel_address(c + 1, ADDR_SHADOW_TAP), 8);
            requests.read(TOP_STATUS, 1);
            foreach (lengths[n]) begin
                int length;
                length = lengths[n];
                for (int back = 1; back < length; back++) begin
                    requests.read(channel_address(c + 1, 0) - back, length);
                    requests.read(TOP_STATUS, 1);
                    requests.write_top(TOP_STATUS, 2);
                end
            end
            wait_replies();
        end
        requests.read(TOP_STATUS, 1);
    endtask

    // STATUS read back to back over the end of a pass: busy, then done, never neither
    task automatic test_status_poll();
        int gaps;
        int reads;
        power_up();
        prepare_passes();
        gaps = 0;
        reads = 0;

        for (int pass = 0; pass < 32; pass++) begin
            bit busy_seen;
            bit done_seen;
            bit reported;
            int count;
            busy_seen = 0;
            done_seen = 0;
            reported = 0;
            count = 0;
            cfg_shift_ps = 2 * $urandom_range(0, 500);
            run(pass % 7);
            requests.write_top(TOP_STATUS, 8);
            requests.write_top(TOP_LMS_CTRL, pass_control(50 + pass % 4, 8 + pass % 8));

            // Reads that follow each other closely keep their phase to the
            // LMS_CTRL write, so a read of 1 to 8 words shifts it by a cycle a pass
            requests.read(TOP_ID, 1 + pass % 8);
            while (!done_seen || requests.queue.size() || expected_reply.size()) begin
                if (!done_seen)
                    while (requests.queue.size() < 4)
                        requests.read(TOP_STATUS, 1, 1);
                @(cfg_cycle);
                while (captured.size()) begin
                    bit [31:0] status;
                    status = captured.pop_front();
                    count++;
                    if (!reported && !(status[3:2] == 2'b01 && !done_seen) && !(status[3:2] == 2'b10 && busy_seen)) begin
                        if (status[3:2] == 2'b00)
                            gaps++;
                        reported = 1;
                        fail($sformatf("pass %0d: STATUS %08h at read %0d, busy %0b before, done %0b before", pass, status,
                                       count, busy_seen, done_seen));
                    end
                    busy_seen |= status[2];
                    done_seen |= status[3] && !status[2];
                end
                if (count > 2000) begin
                    fail($sformatf("pass %0d: no done after %0d STATUS reads", pass, count));
                    break;
                end
            end
            reads += count;
            lms_uncertain = 0;
            lms_running = 0;
        end
        $display("STATUS polled over 32 passes: %0d reads, %0d passes with a read of neither busy nor done", reads, gaps);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("top test %s, seed %0d", test_name, seed);

        // A comma list runs several tests one after another
        begin
            int start;
            start = 0;
            for (int i = 0; i <= test_name.len(); i++)
                if (i == test_name.len() || test_name[i] == ",") begin
                    case (test_name.substr(start, i - 1))
                        "workload": test_workload();
                        "stream": test_stream();
                        "link": test_link();
                        "taps": test_taps();
                        "lms": test_lms();
                        "reset_smp": test_reset_smp();
                        "reset_cfg": test_reset_cfg();
                        "reset_both": test_reset_both();
                        "reset_sweep": test_reset_sweep();
                        "reset_read": test_reset_read();
                        "reset_taps": test_reset_taps();
                        "reset_packet": test_reset_packet();
                        "cfg_open": test_cfg_open();
                        "read_cross": test_read_cross();
                        "status_poll": test_status_poll();
                        default: fail($sformatf("unknown test %s", test_name.substr(start, i - 1)));
                    endcase
                    start = i + 1;
                end
        end
        sync();
        run(20);
        if (expected_reply.size() || requests.queue.size())
            fail("requests or replies left over");

        $display("edges %0d, reply words %0d, output samples %0d", edge_count, replies_received, pd_samples);
        $display("read start latency: %0d top register reads checked, %0d to %0d clk_cfg edges", timed_reads,
                 timed_fastest, timed_slowest);
        if (!timed_reads)
            fail("no top register read was timed");
        if (errors)
            $display("BENCH FAIL %0d mismatches", errors);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
