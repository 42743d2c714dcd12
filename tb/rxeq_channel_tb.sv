// Self-checking testbench of one rxeq_channel partition
`timescale 1ns/1ps
`include "rxeq_tb_pkg.svh"

module rxeq_channel_tb;
    import rxeq_tb_pkg::*;

    // Output edges after the edge that takes the input
    localparam int EQ_DELAY = 6;
    localparam int REGISTER_READ_DELAY = 2;
    localparam int BANK_READ_DELAY = 3;

    localparam int RING = 64;
    localparam int RESET_CYCLES = 32;
    localparam int LOOKAHEAD = 8;
    localparam int EVENT_MARGIN = 16;

    real period_ns = 1.0;
    string test_name = "stream";
    int seed = 1;

    logic        clk_smp = 0;
    logic        rst_smp_n = 0;
    logic        adc_valid = 0;
    logic        adc_shot = 0;
    logic [19:0] adc_data = 0;
    logic        cmd_in_valid = 0;
    logic [1:0]  cmd_in_hop = 0;
    logic        cmd_in_write = 0;
    logic [7:0]  cmd_in_addr = 0;
    logic [15:0] cmd_in_data = 0;
    logic        read_in_valid = 0;
    logic [63:0] read_in_data = 0;
    logic        scan_en = 0;
    logic        scan_mode = 0;
    logic [1:0]  scan_in = 0;

    wire         eq_valid;
    wire         eq_shot;
    wire [23:0]  eq_data;
    wire         cmd_out_valid;
    wire [1:0]   cmd_out_hop;
    wire         cmd_out_write;
    wire [7:0]   cmd_out_addr;
    wire [15:0]  cmd_out_data;
    wire         read_out_valid;
    wire [63:0]  read_out_data;
    wire [1:0]   scan_out;

    rxeq_channel dut (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .adc_valid      (adc_valid),
        .adc_shot       (adc_shot),
        .adc_data       (adc_data),
        .eq_valid       (eq_valid),
        .eq_shot        (eq_shot),
        .eq_data        (eq_data),
        .cmd_in_valid   (cmd_in_valid),
        .cmd_in_hop     (cmd_in_hop),
        .cmd_in_write   (cmd_in_write),
        .cmd_in_addr    (cmd_in_addr),
        .cmd_in_data    (cmd_in_data),
        .cmd_out_valid  (cmd_out_valid),
        .cmd_out_hop    (cmd_out_hop),
        .cmd_out_write  (cmd_out_write),
        .cmd_out_addr   (cmd_out_addr),
        .cmd_out_data   (cmd_out_data),
        .read_in_valid  (read_in_valid),
        .read_in_data   (read_in_data),
        .read_out_valid (read_out_valid),
        .read_out_data  (read_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clock and watchdog
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_smp = ~clk_smp;
    end

    initial begin
        #(100000.0 * period_ns);
        $display("BENCH FAIL watchdog at %0t", $time);
        $finish;
    end

    // Expected outputs, one slot per clock edge
    bit        expect_eq[RING];
    pair_out_t expect_eq_value[RING];
    bit        expect_cmd[RING];
    bit [26:0] expect_cmd_value[RING];
    bit        expect_read[RING];
    bit        expect_read_known[RING];
    bit [63:0] expect_read_value[RING];
    int        expect_read_address[RING];
    bit        expect_optional[RING];

    channel_model model;
    int taps = MAX_TAPS;
    int edge_count = 0;
    int errors = 0;
    bit sync_first = 0;
    bit sync_second = 0;
    bit pin_before = 0;
    bit checking = 1;
    int last_event_edge = -1000;
    int last_valid_edge = -1000;

    // Observed traffic
    bit [63:0] replies[$];
    bit [25:0] outputs_seen[$];
    bit        recording = 0;
    int        eq_pairs = 0;

    // Stimulus queues, one entry per cycle
    bit [21:0] adc_queue[$];
    bit [27:0] cmd_queue[$];
    bit [64:0] read_in_queue[$];

    function automatic bit [21:0] adc_entry(bit valid, bit shot, int earlier, int later);
        return {valid, shot, later[9:0], earlier[9:0]};
    endfunction

    function automatic bit [27:0] cmd_entry(int hop, bit write, int address, int data);
        return {1'b1, hop[1:0], write, address[7:0], data[15:0]};
    endfunction

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("MISMATCH %s at edge %0d (%0t)", text, edge_count, $time);
        if (errors == 20) begin
            $display("BENCH FAIL %0d mismatches", errors);
            $finish;
        end
    endfunction

    // Outputs after one edge against what was expected for it
    task automatic check_outputs(int edge_number);
        int slot;
        slot = edge_number % RING;

        if (checking) begin
            if (expect_eq[slot] && expect_eq_value[slot].valid) begin
                if (eq_valid !== 1'b1) begin
                    if (!expect_optional[slot])
                        fail("eq_valid low, valid pair expected");
                end
                else if (eq_shot !== expect_eq_value[slot].shot || eq_data !== expect_eq_value[slot].data)
                    fail($sformatf("eq shot %0b data %06h, expected shot %0b data %06h", eq_shot, eq_data,
                                   expect_eq_value[slot].shot, expect_eq_value[slot].data));
            end
            else if (eq_valid !== 1'b0)
                fail("eq_valid high, no valid output expected");
            if (eq_valid !== 1'b1 && eq_shot !== 1'b0)
                fail("eq_shot high on an invalid slot");

            if (expect_cmd[slot]) begin
                if (cmd_out_valid !== 1'b1) begin
                    if (!expect_optional[slot])
                        fail("cmd_out_valid low, pass-through expected");
                end
                else if ({cmd_out_hop, cmd_out_write, cmd_out_addr, cmd_out_data} !== expect_cmd_value[slot])
                    fail($sformatf("cmd_out %07h, expected %07h",
                                   {cmd_out_hop, cmd_out_write, cmd_out_addr, cmd_out_data}, expect_cmd_value[slot]));
            end
            else if (cmd_out_valid !== 1'b0)
                fail("cmd_out_valid high, nothing to pass on");

            if (expect_read[slot]) begin
                if (read_out_valid !== 1'b1) begin
                    if (!expect_optional[slot])
                        fail("read_out_valid low, reply expected");
                end
                else if (expect_read_known[slot] && read_out_data !== expect_read_value[slot])
                    fail($sformatf("read_out %016h, expected %016h (address %02h)", read_out_data,
                                   expect_read_value[slot], expect_read_address[slot]));
            end
            else if (read_out_valid !== 1'b0)
                fail($sformatf("read_out_valid high, no reply expected (next expected address %02h)",
                               expect_read_address[(slot + 1) % RING]));
        end

        if (read_out_valid === 1'b1)
            replies.push_back(read_out_data);
        if (eq_valid === 1'b1) begin
            eq_pairs++;
            if (recording)
                outputs_seen.push_back({1'b1, eq_shot, eq_data});
        end

        expect_eq[slot] = 0;
        expect_cmd[slot] = 0;
        expect_read[slot] = 0;
        expect_optional[slot] = 0;
    endtask

    function automatic void expect_reply(int edge_number, bit [63:0] value, bit known, int address);
        int slot;
        slot = edge_number % RING;
        expect_read_address[slot] = address;
        if (expect_read[slot])
            $fatal(1, "testbench put two replies on edge %0d", edge_number);
        expect_read[slot] = 1;
        expect_read_value[slot] = value;
        expect_read_known[slot] = known;
    endfunction

    // The model takes the inputs driven for the coming edge
    function automatic void model_edge();
        int next_edge;
        bit clear_edge;
        next_edge = edge_count + 1;
        clear_edge = scan_mode ? !rst_smp_n : !sync_second;

        // edges 1 and 2 after the pin falls may still carry traffic
        if (!rst_smp_n && pin_before) begin
            expect_optional[next_edge % RING] = 1;
            expect_optional[(next_edge + 1) % RING] = 1;
        end
        pin_before = rst_smp_n;
        sync_second = sync_first;
        sync_first = rst_smp_n;

        if (clear_edge) begin
            if (model != null)
                model.reset();
            for (int e = next_edge; e < next_edge + RING; e++) begin
                expect_eq[e % RING] = 0;
                expect_cmd[e % RING] = 0;
                expect_read[e % RING] = 0;
                if (e > next_edge + 1)
                    expect_optional[e % RING] = 0;
            end
        end
        else if (model != null) begin
            pair_out_t result;
            result = model.pair(adc_valid, adc_shot, adc_data);
            if (adc_valid) begin
                expect_eq[(next_edge + EQ_DELAY) % RING] = 1;
                expect_eq_value[(next_edge + EQ_DELAY) % RING] = result;
                last_valid_edge = next_edge;
                if (adc_shot)
                    last_event_edge = next_edge;
            end

            if (cmd_in_valid) begin
                if (cmd_in_hop != 0) begin
                    expect_cmd[next_edge % RING] = 1;
                    expect_cmd_value[next_edge % RING] = {cmd_in_hop - 2'd1, cmd_in_write, cmd_in_addr, cmd_in_data};
                end
                else if (cmd_in_write)
                    model.write(cmd_in_addr, cmd_in_data);
                else begin
                    bit [63:0] value;
                    bit known;
                    value = model.read(cmd_in_addr, known);
                    if (cmd_in_addr >= ADDR_REF_SUM && cmd_in_addr < ADDR_REF_AVG + 64)
                        expect_reply(next_edge + BANK_READ_DELAY, value, known, cmd_in_addr);
                    else
                        expect_reply(next_edge + REGISTER_READ_DELAY, value, known, cmd_in_addr);
                end
            end

            if (read_in_valid)
                expect_reply(next_edge, read_in_data, 1, -1);

            if (model.last_event)
                last_event_edge = next_edge;
            model.last_event = 0;
        end
    endfunction

    // Timing margins around events whose exact cycle is not specified
    function automatic bit calm();
        int valid_ahead;
        if (edge_count - last_event_edge <= EVENT_MARGIN)
            return 0;
        valid_ahead = 0;
        for (int i = 0; i < LOOKAHEAD && i < adc_queue.size(); i++)
            if (adc_queue[i][21]) begin
                valid_ahead++;
                if (adc_queue[i][20])
                    return 0;
            end
        if (model.shot_open && model.pairs_to_close() <= valid_ahead + 2)
            return 0;
        return 1;
    endfunction

    function automatic bit path_idle();
        if (edge_count - last_valid_edge <= LOOKAHEAD)
            return 0;
        for (int i = 0; i < LOOKAHEAD && i < adc_queue.size(); i++)
            if (adc_queue[i][21])
                return 0;
        return 1;
    endfunction

    function automatic bit command_ready(bit [27:0] command);
        bit [7:0] address;
        address = command[23:16];
        if (model == null || command[26:25] != 0)
            return 1;
        if (!command[24])
            return (address == ADDR_STATUS || (address >= ADDR_ACTIVE_TAP && address < ADDR_ACTIVE_TAP + 16)
                    || address >= ADDR_REF_SUM) ? calm() : 1;
        if (address >= ADDR_DESKEW_K0 && address <= ADDR_TRIM_OFFSET1)
            return path_idle() && calm();
        if (address == ADDR_REF_CTRL)
            return calm() && (!model.shot_open || path_idle());
        if (address < ADDR_ACTIVE_TAP)
            return model.swap_pending ? calm() : 1;
        return calm();
    endfunction

    // Drive the next queued entries
    function automatic void drive_next();
        bit [21:0] pair;
        bit [27:0] command;
        bit [64:0] beat;
        command = 0;
        if (cmd_queue.size() && command_ready(cmd_queue[0]))
            command = cmd_queue.pop_front();
        pair = adc_queue.size() ? adc_queue.pop_front() : 22'd0;
        beat = 0;
        if (read_in_queue.size() && !expect_read[(edge_count + 1) % RING])
            beat = read_in_queue.pop_front();

        // invalid slots carry random data, which must be ignored
        adc_valid = pair[21];
        adc_shot = pair[21] ? pair[20] : 1'($urandom_range(0, 7) == 0);
        adc_data = pair[21] ? pair[19:0] : 20'($urandom);
        cmd_in_valid = command[27];
        {cmd_in_hop, cmd_in_write, cmd_in_addr, cmd_in_data} = command[27] ? command[26:0] : 27'($urandom);
        read_in_valid = beat[64];
        read_in_data = beat[64] ? beat[63:0] : {$urandom, $urandom};
    endfunction

    // One driver loop serves every test, and the tests only fill the queues
    // and wait. Tests wake at the falling edge and the driver drives an eighth
    // of a period later, so queue and pin changes always count for the next
    // edge.
    event cycle_done;

    // Gate-level runs fill uninitialized variables at random, so every table starts cleared
    initial begin
        for (int slot = 0; slot < RING; slot++) begin
            expect_eq[slot] = 0;
            expect_cmd[slot] = 0;
            expect_read[slot] = 0;
            expect_optional[slot] = 0;
        end
        @(negedge clk_smp);
        forever begin
            #(period_ns / 8.0);
            drive_next();
            model_edge();
            @(posedge clk_smp);
            edge_count++;
            @(negedge clk_smp);
            check_outputs(edge_count);
            -> cycle_done;
        end
    end

    task automatic run(int cycles);
        repeat (cycles)
            @(cycle_done);
    endtask

    task automatic drain();
        while (adc_queue.size() || cmd_queue.size() || read_in_queue.size())
            @(cycle_done);
        run(12);
    endtask

    // Stimulus helpers
    function automatic int random_sample(int low = -512, int high = 511);
        return $urandom_range(0, high - low) + low;
    endfunction

    task automatic pairs_random(int count, int low = -512, int high = 511);
        repeat (count)
            adc_queue.push_back(adc_entry(1, 0, random_sample(low, high), random_sample(low, high)));
    endtask

    task automatic pair_push(bit shot, int earlier, int later);
        adc_queue.push_back(adc_entry(1, shot, earlier, later));
    endtask

    task automatic gap(int count);
        repeat (count)
            adc_queue.push_back(22'd0);
    endtask

    // A shot pair, then valid pairs with gaps of 1, 2 or 20 cycles in between
    task automatic shot_random(int pairs, int gap_chance = 0);
        pair_push(1, random_sample(), random_sample());
        for (int p = 1; p < pairs; p++) begin
            if (gap_chance && $urandom_range(0, 99) < gap_chance) begin
                case ($urandom_range(0, 2))
                    0: gap(1);
                    1: gap(2);
                    default: gap(20);
                endcase
            end
            pair_push(0, random_sample(), random_sample());
        end
    endtask

    task automatic command(int hop, bit write, int address, int data);
        cmd_queue.push_back(cmd_entry(hop, write, address, data));
    endtask

    task automatic write_register(int address, int data);
        command(0, 1, address, data);
    endtask

    // Reads go one at a time, as the top sends them
    task automatic read_register(int address);
        command(0, 0, address, 0);
        repeat (4)
            cmd_queue.push_back(28'd0);
    endtask

    task automatic commands_done();
        while (cmd_queue.size())
            @(cycle_done);
        run(6);
    endtask

    task automatic reset_channel(int cycles = RESET_CYCLES);
        rst_smp_n = 0;
        run(cycles);
        rst_smp_n = 1;
        run(2);
    endtask

    task automatic random_taps(output int values[MAX_TAPS], input int limit = 2047);
        for (int j = 0; j < MAX_TAPS; j++)
            values[j] = (j < taps) ? random_sample(-limit, limit) : 0;
    endtask

    task automatic load_taps(int values[MAX_TAPS]);
        for (int j = 0; j < taps; j++)
            write_register(ADDR_SHADOW_TAP + j, values[j] & 16'hfff);
    endtask

    task automatic load_random_taps(int limit = 700);
        int values[MAX_TAPS];
        random_taps(values, limit);
        load_taps(values);
    endtask

    task automatic read_status();
        read_register(ADDR_STATUS);
    endtask

    task automatic read_registers();
        for (int address = 0; address < 16; address++)
            read_register(ADDR_SHADOW_TAP + address);
        for (int address = 0; address < 16; address++)
            read_register(ADDR_ACTIVE_TAP + address);
        for (int address = ADDR_DESKEW_K0; address < 'h30; address++)
            read_register(address);
        read_register(random_sample('h30, 'h3f));
        read_register(random_sample('hc0, 'hff));
    endtask

    task automatic read_bank();
        for (int word = 0; word < 64; word++) begin
            read_register(ADDR_REF_SUM + word);
            read_register(ADDR_REF_AVG + word);
        end
    endtask

    task automatic clear_status();
        write_register(ADDR_STATUS, 16'hffff);
    endtask

    // Tap count from the shadow bank, where taps at and above T read 0
    task automatic find_taps();
        checking = 0;
        reset_channel();
        for (int address = 0; address < 16; address++)
            write_register(address, 12'h5a0 + address);
        commands_done();
        replies.delete();
        for (int address = 0; address < 16; address++)
            read_register(address);
        commands_done();
        taps = 0;
        while (taps < replies.size() && replies[taps] == 64'(12'h5a0 + taps))
            taps++;
        if (replies.size() != 16 || taps < 8 || taps > MAX_TAPS) begin
            $display("MISMATCH tap count probe: %0d replies, T = %0d", replies.size(), taps);
            errors++;
            taps = MAX_TAPS;
        end
        for (int address = taps; address < replies.size(); address++)
            if (replies[address] != 0) begin
                $display("MISMATCH SHADOW_TAP[%0d] above T reads %0h", address, replies[address]);
                errors++;
            end
        checking = 1;
        model = new(taps);
        $display("channel T = %0d", taps);
    endtask

    // Stream case files, with the design and the model both held to the file
    int case_words[0:8191];

    task automatic play_stream_case(string name);
        int pair_count;
        int file;
        bit [25:0] expected[$];
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("MISMATCH case file %s missing", name);
            errors++;
            return;
        end
        $fclose(file);
        foreach (case_words[i])
            case_words[i] = 0;
        $readmemh(name, case_words);
        if (case_words[0] != taps) begin
            $display("MISMATCH %s is made for T = %0d, the channel has T = %0d", name, case_words[0], taps);
            errors++;
            return;
        end
        pair_count = case_words[1];

        reset_channel();
        write_register(ADDR_DESKEW_K0, case_words[2] & 8'hff);
        write_register(ADDR_DESKEW_K1, case_words[3] & 8'hff);
        write_register(ADDR_TRIM_OFFSET0, case_words[4] & 12'hfff);
        write_register(ADDR_TRIM_OFFSET1, case_words[5] & 12'hfff);
        for (int j = 0; j < taps; j++)
            write_register(ADDR_SHADOW_TAP + j, case_words[8 + j] & 12'hfff);
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();

        for (int p = 0; p < pair_count; p++) begin
            bit [31:0] word;
            bit [31:0] result;
            word = case_words[32 + p];
            result = case_words[32 + pair_count + p];
            adc_queue.push_back({word[31], word[30], word[19:0]});
            if (word[31])
                expected.push_back({result[31], result[30], result[23:0]});
            if (result[31] != word[31])
                fail($sformatf("%s pair %0d: output valid differs from input valid", name, p));
        end
        outputs_seen.delete();
        recording = 1;
        drain();
        recording = 0;

        if (outputs_seen.size() != expected.size())
            fail($sformatf("%s: %0d valid outputs, the file has %0d", name, outputs_seen.size(), expected.size()));
        foreach (expected[i])
            if (i < outputs_seen.size() && outputs_seen[i] !== expected[i])
                fail($sformatf("%s valid pair %0d: %07h, the file has %07h", name, i, outputs_seen[i], expected[i]));
        $display("%s: %0d pairs, %0d valid outputs compared", name, pair_count, expected.size());
    endtask

    // Tests

    task automatic test_stream();
        int start_edge;
        int start_pairs;
        int segment_pairs;
        play_stream_case("tests/cases/stream_basic.hex");
        play_stream_case("tests/cases/stream_saturate.hex");

        // sustained stream with averaging, reads and swaps between shots
        reset_channel();
        write_register(ADDR_DESKEW_K0, 8'h19);
        write_register(ADDR_DESKEW_K1, 8'he2);
        write_register(ADDR_TRIM_OFFSET0, 12'h00c);
        write_register(ADDR_TRIM_OFFSET1, 12'hff3);
        write_register(ADDR_REF_START, 40);
        write_register(ADDR_REF_CTRL, 16 | 1);
        load_random_taps();
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();
        segment_pairs = 200;
        for (int segment = 0; segment < 16; segment++) begin
            shot_random(segment_pairs);
            if (segment % 4 == 3) begin
                load_random_taps();
                write_register(ADDR_SWAP_CTRL, 1);
            end
            read_status();
            read_register(ADDR_REF_AVG + segment);
            read_register(ADDR_ACTIVE_TAP + segment % taps);
            run(segment_pairs);
            if (segment == 2) begin
                start_edge = edge_count;
                start_pairs = eq_pairs;
            end
        end
        $display("FIGURE channel_samples_per_cycle %0.3f",
                 2.0 * (eq_pairs - start_pairs) / (edge_count - start_edge));
        drain();
    endtask

    task automatic test_gaps();
        // Between them, 102 and -103 put a +2 or -2 in every radix-4 Booth digit of k
        int skew[6][2] = '{'{127, -128}, '{-128, 127}, '{0, 0}, '{-77, 53}, '{102, -103}, '{-103, 102}};
        int offset[6][2] = '{'{0, 0}, '{2047, -2048}, '{-2048, 2047}, '{300, -5}, '{17, -17}, '{0, 0}};
        reset_channel();
        write_register(ADDR_DESKEW_K0, 127);
        write_register(ADDR_DESKEW_K1, 8'h80);
        load_random_taps(2047);
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();
        for (int round = 0; round < 6; round++) begin
            write_register(ADDR_DESKEW_K0, skew[round][0] & 8'hff);
            write_register(ADDR_DESKEW_K1, skew[round][1] & 8'hff);
            write_register(ADDR_TRIM_OFFSET0, offset[round][0] & 12'hfff);
            write_register(ADDR_TRIM_OFFSET1, offset[round][1] & 12'hfff);
            commands_done();
            shot_random(3);
            foreach (offset[i]) begin
                pairs_random($urandom_range(1, 30));
                gap(1);
                pairs_random($urandom_range(1, 30), -512, -400);
                gap(2);
                pair_push(0, 511, -512);
                pair_push(0, -512, 511);
                gap(20);
                pairs_random($urandom_range(1, 30), 400, 511);
                gap(1);
                gap(1);
                pair_push(0, 511, 511);
                gap(2);
                pair_push(0, -512, -512);
            end
            shot_random(120, 30);
            drain();
        end
    endtask

    task automatic test_swap();
        int values[MAX_TAPS];
        reset_channel();
        read_registers();

        // arm with no tap written, then with one tap missing
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        clear_status();
        read_status();
        random_taps(values);
        for (int j = 1; j < taps; j++)
            write_register(ADDR_SHADOW_TAP + j, values[j]);
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        write_register(ADDR_SWAP_CTRL, 3);
        read_status();
        write_register(ADDR_SHADOW_TAP, values[0]);
        read_status();
        write_register(ADDR_SHADOW_TAP + taps, 12'h7ff);
        commands_done();

        // shots without a pending swap leave the output off
        shot_random(30);
        shot_random(30, 20);
        drain();
        read_registers();

        // arm and disarm in one command disarms
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        write_register(ADDR_SWAP_CTRL, 3);
        read_status();
        shot_random(20);
        drain();
        read_status();

        // arm, then the next shot swaps and enables the output
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        commands_done();
        pairs_random(25);
        gap(3);
        pairs_random(5);
        shot_random(40, 20);
        drain();
        read_registers();

        // flags stay set after a swap, so a bare arm is taken
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        write_register(ADDR_SWAP_CTRL, 2);
        read_status();
        shot_random(30);
        drain();
        load_random_taps(2047);
        write_register(ADDR_SWAP_CTRL, 1);
        read_status();
        commands_done();

        // a shot on an invalid slot is no shot
        pairs_random(10);
        adc_queue.push_back({1'b0, 1'b1, 20'h0});
        pairs_random(10);
        drain();
        read_status();
        shot_random(30);
        drain();
        read_registers();

        // an arm is rejected whichever single tap is missing
        for (int missing = 0; missing < taps; missing++) begin
            reset_channel();
            random_taps(values);
            for (int j = 0; j < taps; j++)
                if (j != missing)
                    write_register(ADDR_SHADOW_TAP + j, values[j]);
            write_register(ADDR_SWAP_CTRL, 1);
            read_status();
            commands_done();
        end
        load_random_taps();
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();

        // many swaps in a row, every one checked on the output
        for (int round = 0; round < 6; round++) begin
            load_random_taps(round < 3 ? 900 : 2047);
            write_register(ADDR_SWAP_CTRL, 1);
            commands_done();
            shot_random(40, 10);
            drain();
            read_status();
        end
        read_registers();
        commands_done();
    endtask

    task automatic test_chain();
        reset_channel();

        // pass-through in every cycle, mixed with own commands
        for (int i = 0; i < 200; i++)
            command($urandom_range(1, 3), $urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(0, 65535));
        for (int i = 0; i < 60; i++) begin
            command($urandom_range(1, 3), $urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(0, 65535));
            write_register($urandom_range(ADDR_DESKEW_K0, ADDR_REF_START), $urandom_range(0, 65535));
            command($urandom_range(1, 3), 0, ADDR_STATUS, $urandom_range(0, 65535));
            read_register($urandom_range(0, 'h3f));
        end
        for (int i = 0; i < 300; i++)
            read_in_queue.push_back({1'b1, $urandom, $urandom});
        commands_done();
        drain();

        // every address, with all data bits set
        for (int address = ADDR_DESKEW_K0; address <= ADDR_REF_LOCK; address++)
            if (address != ADDR_STATUS)
                write_register(address, 16'hffff);
        for (int address = 0; address < 16; address++)
            write_register(ADDR_SHADOW_TAP + address, 16'hffff);
        for (int address = 'h29; address < 256; address++)
            if (address < ADDR_REF_SUM || address % 7 == 0)
                write_register(address, 16'hffff);
        for (int address = ADDR_ACTIVE_TAP; address < ADDR_SWAP_CTRL; address++)
            write_register(address, 16'h0555);
        for (int address = 0; address < 256; address++)
            if (address != ADDR_SWAP_CTRL)
                read_register(address);
        write_register(ADDR_REF_LOCK, 0);
        write_register(ADDR_REF_CTRL, 0);
        commands_done();

        // register and bank reads interleaved with replies from further out
        for (int i = 0; i < 100; i++) begin
            read_register($urandom_range(0, 255));
            read_in_queue.push_back({1'b1, $urandom, $urandom});
            read_in_queue.push_back({1'b1, $urandom, $urandom});
            read_in_queue.push_back({1'b1, $urandom, $urandom});
        end
        drain();
        read_registers();
        commands_done();
    endtask

    // One reference run: shots spaced past their windows, with valid gaps inside
    task automatic reference_run(int shots, int start, int gap_chance = 10);
        for (int shot = 0; shot < shots; shot++) begin
            shot_random(start + 64 + $urandom_range(1, 20), gap_chance);
            gap($urandom_range(0, 5));
        end
    endtask

    task automatic test_average();
        int starts[5] = '{0, 1, 37, 5, 90};
        int overrun_at[6] = '{30, 5, 1, 10, 73, 74};
        reset_channel();

        // nothing is summed while the averager is off
        write_register(ADDR_REF_START, 3);
        commands_done();
        reference_run(2, 3);
        drain();
        read_status();

        // runs of 2^n shots
        for (int n = 0; n <= 4; n++) begin
            write_register(ADDR_REF_START, starts[n]);
            write_register(ADDR_REF_CTRL, 16 | n);
            commands_done();
            reference_run(1 << n, starts[n]);
            drain();
            read_status();
            read_bank();
            clear_status();
            read_status();
            commands_done();
        end

        // the lock makes the flip wait, and held shots count and saturate
        write_register(ADDR_REF_START, 2);
        write_register(ADDR_REF_CTRL, 16 | 1);
        write_register(ADDR_REF_LOCK, 1);
        commands_done();
        reference_run(2, 2);
        drain();
        read_status();
        read_register(ADDR_REF_SUM + 5);
        commands_done();
        for (int shot = 0; shot < 20; shot++)
            pair_push(1, random_sample(), random_sample());
        drain();
        read_status();
        commands_done();
        for (int shot = 0; shot < 250; shot++)
            pair_push(1, random_sample(), random_sample());
        drain();
        read_status();
        read_register(ADDR_REF_LOCK);
        write_register(ADDR_REF_LOCK, 0);
        read_status();
        read_bank();
        commands_done();

        // a shot inside the window, before it, on its first and last pair and
        // just after it, with the sticky flag cleared and read back each time
        write_register(ADDR_REF_START, 10);
        write_register(ADDR_REF_CTRL, 16 | 2);
        commands_done();
        foreach (overrun_at[i]) begin
            clear_status();
            commands_done();
            shot_random(overrun_at[i]);
            reference_run(1, 10, 0);
            drain();
            read_status();
            commands_done();
        end
        reference_run(4, 10);
        drain();
        read_status();
        read_bank();
        commands_done();

        // clearing the enable drops the open shot
        clear_status();
        commands_done();
        shot_random(30);
        drain();
        write_register(ADDR_REF_CTRL, 2);
        write_register(ADDR_REF_CTRL, 16 | 0);
        commands_done();
        reference_run(1, 10);
        drain();
        read_status();
        read_bank();

        // a completed run that waits for the lock still flips after the enable clears
        write_register(ADDR_REF_LOCK, 1);
        commands_done();
        reference_run(1, 10);
        drain();
        read_status();
        write_register(ADDR_REF_CTRL, 0);
        write_register(ADDR_REF_LOCK, 0);
        read_status();
        read_bank();
        commands_done();

        // the longest start
        write_register(ADDR_REF_START, 1023);
        write_register(ADDR_REF_CTRL, 16);
        commands_done();
        reference_run(1, 1023, 0);
        drain();
        read_status();
        read_bank();
        commands_done();
    endtask

    task automatic test_reset();
        int values[MAX_TAPS];

        // edge 2 after the release is still in reset and edge 3 runs
        for (int round = 0; round < 2; round++) begin
            random_taps(values);
            rst_smp_n = 0;
            run(RESET_CYCLES + round * 7);
            rst_smp_n = 1;
            write_register(ADDR_SHADOW_TAP + 2, values[2]);
            write_register(ADDR_SHADOW_TAP + 1, values[1]);
            write_register(ADDR_SHADOW_TAP + 0, values[0]);
            pair_push(0, 511, -512);
            pair_push(0, -300, 200);
            pair_push(0, 17, -5);
            gap(30);
            run(3);
            for (int j = 2; j < taps; j++)
                write_register(ADDR_SHADOW_TAP + j, values[j]);
            write_register(ADDR_SWAP_CTRL, 1);
            read_status();
            write_register(ADDR_SHADOW_TAP + 1, values[1]);
            write_register(ADDR_SWAP_CTRL, 1);
            read_registers();
            commands_done();
            shot_random(40);
            drain();
        end

        // reset in mid-traffic at random points and lengths
        for (int round = 0; round < 8; round++) begin
            write_register(ADDR_DESKEW_K0, random_sample(-128, 127) & 8'hff);
            write_register(ADDR_TRIM_OFFSET1, random_sample(-100, 100) & 12'hfff);
            write_register(ADDR_REF_START, 4);
            write_register(ADDR_REF_CTRL, 16 | round % 3);
            load_random_taps();
            write_register(ADDR_SWAP_CTRL, 1);
            commands_done();
            reference_run(4, 4, 5);
            run($urandom_range(60, 400));
            for (int i = 0; i < 10; i++) begin
                command($urandom_range(1, 3), 1, i, i);
                read_in_queue.push_back({1'b1, $urandom, $urandom});
            end
            rst_smp_n = 0;
            run(round == 0 ? RESET_CYCLES : $urandom_range(RESET_CYCLES, 60));
            for (int i = 0; i < 4; i++) begin
                command($urandom_range(1, 3), 0, i, i);
                read_in_queue.push_back({1'b1, $urandom, $urandom});
            end
            rst_smp_n = 1;
            run(2);

            // output stays off through shots until the first swap
            adc_queue.delete();
            cmd_queue.delete();
            read_in_queue.delete();
            reference_run(2, 4);
            drain();
            read_registers();
            read_bank();
            load_random_taps();
            write_register(ADDR_SWAP_CTRL, 1);
            commands_done();
            shot_random(50, 10);
            drain();
        end

        // a pending swap does not survive reset
        load_random_taps();
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();
        reset_channel();
        shot_random(40);
        drain();
        read_registers();
        commands_done();

        // scan_mode bypasses the synchronizer and the pin acts at the next edge
        scan_mode = 1;
        load_random_taps();
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();
        shot_random(40);
        reset_channel();
        read_registers();
        load_random_taps();
        write_register(ADDR_SWAP_CTRL, 1);
        commands_done();
        shot_random(40);
        drain();
        scan_mode = 0;
        run(4);
        read_registers();
        commands_done();
    endtask

    // Random mixture of everything above
    task automatic test_random();
        int start;
        reset_channel();
        start = 0;
        for (int round = 0; round < 40; round++) begin
            case ($urandom_range(0, 9))
                0: begin
                    load_random_taps($urandom_range(100, 2047));
                    write_register(ADDR_SWAP_CTRL, $urandom_range(1, 3));
                end
                1: begin
                    write_register($urandom_range(ADDR_DESKEW_K0, ADDR_TRIM_OFFSET1), $urandom);
                    write_register($urandom_range(ADDR_DESKEW_K0, ADDR_TRIM_OFFSET1), $urandom);
                end
                2: begin
                    start = $urandom_range(0, 60);
                    write_register(ADDR_REF_START, start);
                    write_register(ADDR_REF_CTRL, $urandom_range(16, 19));
                end
                3: write_register(ADDR_REF_LOCK, $urandom_range(0, 1));
                4: write_register(ADDR_STATUS, $urandom);
                5: read_registers();
                6: read_bank();
                7: if ($urandom_range(0, 3) == 0) begin
                    drain();
                    reset_channel($urandom_range(RESET_CYCLES, 40));
                    start = 0;
                end
                default: read_status();
            endcase
            if ($urandom_range(0, 1))
                commands_done();
            repeat ($urandom_range(1, 4))
                shot_random(start + 64 + $urandom_range(1, 40), $urandom_range(0, 20));
            if ($urandom_range(0, 3) == 0)
                shot_random($urandom_range(2, start + 60));
            if ($urandom_range(0, 1))
                gap($urandom_range(1, 30));
            if ($urandom_range(0, 4) == 0)
                repeat (30)
                    read_in_queue.push_back({1'b1, $urandom, $urandom});
            run($urandom_range(50, 300));
        end
        drain();
        read_registers();
        commands_done();
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("channel test %s, seed %0d", test_name, seed);
        find_taps();

        case (test_name)
            "stream": test_stream();
            "gaps": test_gaps();
            "swap": test_swap();
            "chain": test_chain();
            "average": test_average();
            "reset": test_reset();
            "random": test_random();
            default: begin
                $display("MISMATCH unknown test %s", test_name);
                errors++;
            end
        endcase
        drain();

        $display("edges %0d, valid output pairs %0d", edge_count, eq_pairs);
        if (errors)
            $display("BENCH FAIL %0d mismatches", errors);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
