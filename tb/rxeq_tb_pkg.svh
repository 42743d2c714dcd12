// Reference model shared by the channel and top testbenches
`ifndef RXEQ_TB_PKG_SVH
`define RXEQ_TB_PKG_SVH

package rxeq_tb_pkg;

    localparam int MAX_TAPS = 12;
    localparam int LMS_DELAY = 3;

    // Channel register addresses
    localparam int ADDR_SHADOW_TAP = 8'h00;
    localparam int ADDR_ACTIVE_TAP = 8'h10;
    localparam int ADDR_SWAP_CTRL = 8'h20;
    localparam int ADDR_DESKEW_K0 = 8'h21;
    localparam int ADDR_DESKEW_K1 = 8'h22;
    localparam int ADDR_TRIM_OFFSET0 = 8'h23;
    localparam int ADDR_TRIM_OFFSET1 = 8'h24;
    localparam int ADDR_REF_START = 8'h25;
    localparam int ADDR_REF_CTRL = 8'h26;
    localparam int ADDR_STATUS = 8'h27;
    localparam int ADDR_REF_LOCK = 8'h28;
    localparam int ADDR_REF_SUM = 8'h40;
    localparam int ADDR_REF_AVG = 8'h80;

    // Arithmetic helpers
    function automatic longint sat(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic longint sext(input longint value, input int bits);
        longint shifted;
        shifted = value <<< (64 - bits);
        return shifted >>> (64 - bits);
    endfunction

    function automatic int weight_to_tap(input longint weight);
        return int'(sat((weight + 128) >>> 8, 12));
    endfunction

    // Delayed LMS pass, every weight read once per step before its update
    function automatic void lms_pass(input int taps, input int mu, input longint x[128],
                                     input longint d[128], inout longint w[MAX_TAPS]);
        longint error[128 + LMS_DELAY];
        for (int i = 0; i <= 127 + LMS_DELAY; i++) begin
            if (i <= 127) begin
                longint y;
                y = 0;
                for (int j = 0; j < taps; j++)
                    if (i - j >= 0)
                        y += w[j] * x[i - j];
                error[i] = sat(d[i] - sat(y >>> 18, 16), 16);
            end
            if (i >= LMS_DELAY) begin
                for (int j = 0; j < taps; j++) begin
                    longint sample;
                    sample = (i - LMS_DELAY - j >= 0) ? x[i - LMS_DELAY - j] : 0;
                    w[j] = sat(w[j] + ((error[i - LMS_DELAY] * sample) >>> mu), 20);
                end
            end
        end
    endfunction

    typedef struct packed {
        bit        valid;
        bit        shot;
        bit [23:0] data;
    } pair_out_t;

    // One channel: registers, sample path, swap and reference averager
    class channel_model;
        int taps;

        int shadow[MAX_TAPS];
        int active[MAX_TAPS];
        bit written[MAX_TAPS];
        int deskew_k[2];
        int trim_offset[2];
        int ref_start;
        int ref_ctrl;
        bit ref_lock;

        bit swap_pending;
        bit reset_seen;
        bit arm_rejected;
        bit ref_overrun;
        bit ref_ready;
        bit readable_bank;
        bit output_enabled;
        int held_shots;

        // sample path
        bit first_pair;
        longint last_sample;
        longint history[MAX_TAPS];

        // averager, banks indexed by their STATUS bank number
        longint bank_sum[2][64][2];
        bit bank_known[2];
        bit shot_open;
        int shot_pairs;
        int window_start;
        int run_shots;
        int run_n;
        bit flip_pending;
        int latched_n;

        // window close, flip or swap, for the timing margins
        bit last_event;

        function new(int taps_value);
            taps = taps_value;
            bank_known[0] = 0;
            bank_known[1] = 0;
            readable_bank = 0;
            last_event = 0;
            reset();
        endfunction

        function void reset();
            for (int j = 0; j < MAX_TAPS; j++) begin
                shadow[j] = 0;
                active[j] = 0;
                written[j] = 0;
                history[j] = 0;
            end
            deskew_k[0] = 0;
            deskew_k[1] = 0;
            trim_offset[0] = 0;
            trim_offset[1] = 0;
            ref_start = 0;
            ref_ctrl = 0;
            ref_lock = 0;
            swap_pending = 0;
            reset_seen = 1;
            arm_rejected = 0;
            ref_overrun = 0;
            ref_ready = 0;
            output_enabled = 0;
            held_shots = 0;
            first_pair = 1;
            last_sample = 0;

            // The accumulating bank may be part written, the readable one keeps its contents.
            bank_known[!readable_bank] = 0;
            readable_bank = 0;
            shot_open = 0;
            shot_pairs = 0;
            window_start = 0;
            run_shots = 0;
            run_n = 0;
            flip_pending = 0;
            latched_n = 0;
        endfunction

        function bit all_written();
            for (int j = 0; j < taps; j++)
                if (!written[j])
                    return 0;
            return 1;
        endfunction

        function int status();
            int value;
            value = {16'd0, 8'(held_shots), output_enabled, all_written(), readable_bank, ref_ready,
                     ref_overrun, arm_rejected, reset_seen, swap_pending};
            return value;
        endfunction

        function void flip();
            readable_bank = !readable_bank;
            bank_known[readable_bank] = 1;
            latched_n = run_n;
            last_event = 1;
            ref_ready = 1;
            held_shots = 0;
            run_shots = 0;
            flip_pending = 0;
        endfunction

        // Register write as taken from the command chain
        function void write(int address, int data);
            if (address < MAX_TAPS) begin
                if (address < taps) begin
                    shadow[address] = int'(sext(data & 12'hfff, 12));
                    written[address] = 1;
                end
            end
            else if (address == ADDR_SWAP_CTRL) begin
                if (data & 2)
                    swap_pending = 0;
                else if (data & 1) begin
                    if (all_written())
                        swap_pending = 1;
                    else
                        arm_rejected = 1;
                end
            end
            else if (address == ADDR_DESKEW_K0 || address == ADDR_DESKEW_K1)
                deskew_k[address - ADDR_DESKEW_K0] = int'(sext(data & 8'hff, 8));
            else if (address == ADDR_TRIM_OFFSET0 || address == ADDR_TRIM_OFFSET1)
                trim_offset[address - ADDR_TRIM_OFFSET0] = int'(sext(data & 12'hfff, 12));
            else if (address == ADDR_REF_START)
                ref_start = data & 10'h3ff;
            else if (address == ADDR_REF_CTRL) begin
                ref_ctrl = data & 5'h1f;
                if (!(ref_ctrl & 16)) begin
                    shot_open = 0;
                    run_shots = 0;
                end
            end
            else if (address == ADDR_STATUS) begin
                if (data & 2)
                    reset_seen = 0;
                if (data & 4)
                    arm_rejected = 0;
                if (data & 8)
                    ref_overrun = 0;
                if (data & 16)
                    ref_ready = 0;
            end
            else if (address == ADDR_REF_LOCK) begin
                ref_lock = data & 1;
                if (!ref_lock && flip_pending)
                    flip();
            end
        endfunction

        // Register read; known is cleared where the contents are undefined
        function bit [63:0] read(int address, output bit known);
            bit [63:0] value;
            known = 1;
            value = 0;
            if (address < MAX_TAPS) begin
                if (address < taps)
                    value = 64'(shadow[address] & 12'hfff);
            end
            else if (address >= ADDR_ACTIVE_TAP && address < ADDR_ACTIVE_TAP + MAX_TAPS) begin
                if (address - ADDR_ACTIVE_TAP < taps)
                    value = 64'(active[address - ADDR_ACTIVE_TAP] & 12'hfff);
            end
            else if (address == ADDR_SWAP_CTRL)
                known = 0;
            else if (address == ADDR_DESKEW_K0 || address == ADDR_DESKEW_K1)
                value = 64'(deskew_k[address - ADDR_DESKEW_K0] & 8'hff);
            else if (address == ADDR_TRIM_OFFSET0 || address == ADDR_TRIM_OFFSET1)
                value = 64'(trim_offset[address - ADDR_TRIM_OFFSET0] & 12'hfff);
            else if (address == ADDR_REF_START)
                value = 64'(ref_start);
            else if (address == ADDR_REF_CTRL)
                value = 64'(ref_ctrl);
            else if (address == ADDR_STATUS)
                value = 64'(status());
            else if (address == ADDR_REF_LOCK)
                value = 64'(ref_lock);
            else if (address >= ADDR_REF_SUM && address < ADDR_REF_SUM + 64) begin
                known = bank_known[readable_bank];
                value = {bank_sum[readable_bank][address - ADDR_REF_SUM][1][31:0],
                         bank_sum[readable_bank][address - ADDR_REF_SUM][0][31:0]};
            end
            else if (address >= ADDR_REF_AVG && address < ADDR_REF_AVG + 64) begin
                longint average[2];
                known = bank_known[readable_bank];
                for (int h = 0; h < 2; h++) begin
                    average[h] = bank_sum[readable_bank][address - ADDR_REF_AVG][h] >>> latched_n;
                    if (average[h] != sat(average[h], 12))
                        known = 0;
                end
                value = {average[1][31:0], average[0][31:0]};
            end
            return value;
        endfunction

        function longint average(int index);
            return bank_sum[readable_bank][index / 2][index % 2] >>> latched_n;
        endfunction

        function longint fir_step(longint sample);
            longint accumulator;
            for (int j = MAX_TAPS - 1; j > 0; j--)
                history[j] = history[j - 1];
            history[0] = sample;
            accumulator = 0;
            for (int j = 0; j < taps; j++)
                accumulator += longint'(active[j]) * history[j];
            return sat((accumulator + 512) >>> 10, 12);
        endfunction

        function void average_pair(bit shot, longint sample0, longint sample1);
            int word;

            // shot bookkeeping
            if (shot) begin
                if (flip_pending) begin
                    if (held_shots < 255)
                        held_shots++;
                end
                else if (ref_ctrl & 16) begin
                    if (shot_open) begin
                        ref_overrun = 1;
                        run_shots = 0;
                    end
                    if (run_shots == 0)
                        run_n = ref_ctrl & 15;
                    shot_open = 1;
                    shot_pairs = 0;
                    window_start = ref_start;
                end
            end
            if (!shot_open)
                return;

            // window
            word = shot_pairs - window_start;
            shot_pairs++;
            if (word < 0)
                return;
            if (run_shots == 0) begin
                bank_sum[!readable_bank][word][0] = sample0;
                bank_sum[!readable_bank][word][1] = sample1;
            end
            else begin
                bank_sum[!readable_bank][word][0] += sample0;
                bank_sum[!readable_bank][word][1] += sample1;
            end
            if (word == 63) begin
                shot_open = 0;
                run_shots++;
                last_event = 1;
                if (run_shots == (1 << run_n)) begin
                    run_shots = 0;
                    flip_pending = 1;
                    if (!ref_lock)
                        flip();
                end
            end
        endfunction

        // One pair as it enters the channel; returns what eq_* carries for it
        function pair_out_t pair(bit valid, bit shot, bit [19:0] data);
            pair_out_t result;
            longint x0;
            longint x1;
            longint previous;
            longint y0;
            longint y1;
            longint s0;
            longint s1;
            longint out0;
            longint out1;
            result = '0;
            if (!valid)
                return result;

            // deskew
            x0 = sext(data[9:0], 10);
            x1 = sext(data[19:10], 10);
            previous = first_pair ? x0 : last_sample;
            y0 = x0 + ((deskew_k[0] * (x0 - previous)) >>> 7);
            y1 = x1 + ((deskew_k[1] * (x1 - x0)) >>> 7);
            first_pair = 0;
            last_sample = x1;

            // trim
            s0 = sat(y0 - trim_offset[0], 12);
            s1 = sat(y1 - trim_offset[1], 12);

            // swap at the shot pair
            if (shot && swap_pending) begin
                for (int j = 0; j < MAX_TAPS; j++)
                    active[j] = shadow[j];
                swap_pending = 0;
                output_enabled = 1;
                last_event = 1;
            end

            // FIR
            out0 = fir_step(s0);
            out1 = fir_step(s1);

            average_pair(shot, s0, s1);

            result.valid = output_enabled;
            result.shot = shot;
            result.data = {out1[11:0], out0[11:0]};
            return result;
        endfunction

        // Valid pairs until the open window closes, 0 with none open
        function int pairs_to_close();
            if (!shot_open)
                return 0;
            return window_start + 64 - shot_pairs;
        endfunction
    endclass


    // Top register and host address map
    localparam int OP_WRITE = 1;
    localparam int OP_READ = 2;
    localparam int OP_TAPS = 3;
    localparam int TOP_ID = 0;
    localparam int TOP_STATUS = 1;
    localparam int TOP_LMS_CTRL = 2;
    localparam int TOP_LMS_CYCLES = 3;
    localparam int COEF_BASE = 'h1000;
    localparam int SHAPE_BASE = 'h2000;
    localparam int CHANNEL_BASE = 'h4000;

    function automatic bit [31:0] header(int opcode, int length, int address);
        return {4'(opcode), 4'(length), 8'd0, 16'(address)};
    endfunction

    function automatic int channel_address(int c, int register);
        return CHANNEL_BASE + 'h200 * c + 2 * register;
    endfunction

    // Host request words. The builders sit in a class because Verilator
    // compiles a class method once, where it would inline a module task into
    // every test. A queue entry holds the word in bits 31 to 0, the last-word
    // flag in bit 32 and the capture flag in bit 33.
    class link_requests;
        int taps = MAX_TAPS;
        bit [33:0] queue[$];
        int touched_entries[$];
        int touched_shapes[$];

        function void send(bit [31:0] words[$], bit capture = 0);
            foreach (words[i])
                queue.push_back({capture && i == 0, i == words.size() - 1, words[i]});
        endfunction

        function void write_top(int address, bit [31:0] value);
            bit [31:0] words[$];
            words.push_back(header(OP_WRITE, 1, address));
            words.push_back(value);
            send(words);
        endfunction

        function void read(int address, int length, bit capture = 0);
            bit [31:0] words[$];
            words.push_back(header(OP_READ, length, address));
            send(words, capture);
        endfunction

        function void write_entry(int entry, bit [255:0] value);
            bit [31:0] words[$];
            words.push_back(header(OP_WRITE, 8, COEF_BASE + 8 * entry));
            for (int w = 0; w < 8; w++)
                words.push_back(value[32 * w +: 32]);
            send(words);
        endfunction

        function void read_entry(int entry);
            read(COEF_BASE + 8 * entry, 8);
        endfunction

        function void write_shape(int word, int count, bit [63:0] values[$]);
            bit [31:0] words[$];
            words.push_back(header(OP_WRITE, 2 * count, SHAPE_BASE + 2 * word));
            for (int i = 0; i < count; i++) begin
                words.push_back(values[i][31:0]);
                words.push_back(values[i][63:32]);
            end
            send(words);
        endfunction

        // Bits 31 to 16 of a channel write are ignored, so they carry noise
        function void write_channel(int c, int register, bit [15:0] value);
            write_channel_words(c, register, 1, {16'($urandom), value}, 0);
        endfunction

        function void write_channel_words(int c, int register, int length, bit [31:0] first, bit random_rest);
            bit [31:0] words[$];
            words.push_back(header(OP_WRITE, length, channel_address(c, register)));
            words.push_back(first);
            for (int i = 1; i < length; i++)
                words.push_back(random_rest ? $urandom : 0);
            send(words);
        endfunction

        function void read_channel(int c, int register, int count = 1, bit capture = 0);
            read(channel_address(c, register), 2 * count, capture);
        endfunction

        // Tap 2i in bits 11 to 0, tap 2i+1 in bits 27 to 16, the rest random
        function bit [31:0] taps_word(int values[MAX_TAPS], int i);
            return {4'($urandom), 12'(2 * i + 1 < MAX_TAPS ? values[2 * i + 1] : 0), 4'($urandom), 12'(values[2 * i])};
        endfunction

        function void send_taps(int c, bit arm, int values[MAX_TAPS], bit capture = 0);
            bit [31:0] words[$];
            words.push_back(header(OP_TAPS, (taps + 1) / 2, c | (arm << 4)));
            for (int i = 0; i < (taps + 1) / 2; i++)
                words.push_back(taps_word(values, i));
            send(words, capture);
        endfunction

        function void read_taps(int c);
            for (int r = 0; r < 16; r += 4)
                read_channel(c, ADDR_SHADOW_TAP + r, 4);
        endfunction

        function void random_taps(output int values[MAX_TAPS], input int limit = 700);
            for (int j = 0; j < MAX_TAPS; j++)
                values[j] = (j < taps) ? $urandom_range(0, 2 * limit) - limit : 0;
        endfunction

        function bit [255:0] random_entry(int limit);
            bit [255:0] value;
            value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            for (int j = 0; j < taps; j++)
                value[20 * j +: 20] = 20'($urandom_range(0, 2 * limit) - limit);
            return value;
        endfunction

        function void write_random_shape(int shape);
            for (int k = 0; k < 32; k += 4) begin
                bit [63:0] values[$];
                for (int i = 0; i < 4; i++)
                    values.push_back({$urandom, $urandom});
                write_shape(32 * shape + k, 4, values);
            end
        endfunction

        // Random packets, none of which changes a channel's output timing.
        // Channel writes go only to the channels in the mask, and channel reads
        // only go out when a reset cannot land between them and the host.
        function void random_traffic(int packets, bit [3:0] channel_mask, bit channel_reads);
            for (int i = 0; i < packets; i++) begin
                int c;
                int values[MAX_TAPS];
                c = $urandom_range(0, 3);
                case ($urandom_range(0, 9))
                    0: begin
                        int entry;
                        entry = $urandom_range(0, 255);
                        touched_entries.push_back(entry);
                        write_entry(entry, random_entry(300000));
                    end
                    1: read_entry($urandom_range(0, 255));
                    2: begin
                        bit [63:0] values_shape[$];
                        int count;
                        int word;
                        count = $urandom_range(1, 4);
                        word = $urandom_range(0, 255 - count);
                        for (int k = 0; k < count; k++) begin
                            values_shape.push_back({$urandom, $urandom});
                            touched_shapes.push_back(word + k);
                        end
                        write_shape(word, count, values_shape);
                    end
                    3: read(SHAPE_BASE + $urandom_range(0, 500), $urandom_range(1, 8));
                    4: read(TOP_ID, 1);
                    5: if (channel_mask[c]) begin
                        random_taps(values);
                        send_taps(c, $urandom_range(0, 1), values);
                    end
                    6: if (channel_mask[c])
                        write_channel(c, ADDR_REF_START, $urandom_range(0, 1023));
                    7: if (channel_reads)
                        read_channel(c, ADDR_SHADOW_TAP + $urandom_range(0, 8), $urandom_range(1, 4));
                    8: if (channel_reads)
                        read_channel(c, ADDR_DESKEW_K0, 4);
                    default: read(COEF_BASE + $urandom_range(0, 2040), $urandom_range(1, 8));
                endcase
            end
        endfunction

        // Packets of 1 to 9 words whose replies the model can check
        function void link_burst();
            for (int i = 0; i < 12; i++) begin
                int length;
                length = $urandom_range(0, 8);
                case ($urandom_range(0, 3))
                    0: read(COEF_BASE + $urandom_range(0, 2040), length ? length : 1);
                    1: if (length >= 2) begin
                        bit [63:0] values[$];
                        for (int k = 0; k < length / 2; k++)
                            values.push_back({$urandom, $urandom});
                        write_shape($urandom_range(0, 251), length / 2, values);
                    end
                    else
                        read(SHAPE_BASE + $urandom_range(0, 500), 1);
                    // REF_START, REF_CTRL, STATUS, REF_LOCK, then unlisted registers
                    2: if (length)
                        write_channel_words($urandom_range(0, 3), ADDR_REF_START, length, $urandom, 1);
                    else
                        read(TOP_ID, 1);
                    default: write_entry($urandom_range(0, 255), random_entry(500000));
                endcase
                if ($urandom_range(0, 2) == 0)
                    read(SHAPE_BASE + $urandom_range(0, 505), $urandom_range(1, 6));
            end
        endfunction
    endclass

endpackage

`endif
