// Power-up check of the configuration link: no stale request FIFO word is carried out
`timescale 1ns/1ps

`define CFG_SIDE dut.u_cfg_link.u_cfg_side
`define SMP_SIDE dut.u_cfg_link.u_smp_side

module rxeq_powerup_tb;

    localparam SMP_PERIOD_PS = 1000;
    localparam LINK_HELD = 3'd3;
    localparam READ_STATUS = 32'h2100_0001;

    reg         clk_smp = 1'b0;
    reg         clk_cfg = 1'b0;
    reg         rst_smp_n = 1'b0;
    reg         rst_cfg_n = 1'b0;
    reg  [3:0]  adc_valid = 4'd0;
    reg  [3:0]  adc_shot = 4'd0;
    reg  [79:0] adc_data = 80'd0;
    reg         cfg_valid = 1'b0;
    reg  [31:0] cfg_data = 32'd0;
    reg         cfg_rsp_ready = 1'b1;
    wire [3:0]  pd_valid;
    wire [3:0]  pd_shot;
    wire [95:0] pd_data;
    wire        cfg_ready;
    wire        cfg_rsp_valid;
    wire [31:0] cfg_rsp_data;
    wire [8:0]  scan_out;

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
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    // Clocks and reset lengths
    integer cfg_period_ps;
    integer smp_reset_ps;
    integer cfg_reset_ps;

    initial begin
        if (!$value$plusargs("cfg_period_ps=%d", cfg_period_ps))
            cfg_period_ps = 2000;
        smp_reset_ps = 32 * SMP_PERIOD_PS;
        if (16 * cfg_period_ps > smp_reset_ps)
            smp_reset_ps = 16 * cfg_period_ps;
        cfg_reset_ps = 64 * SMP_PERIOD_PS;
        if (32 * cfg_period_ps > cfg_reset_ps)
            cfg_reset_ps = 32 * cfg_period_ps;
    end

    always #0.5 clk_smp = ~clk_smp;

    // clk_cfg edges fall 200 ps before clk_smp edges, clear of the 50 ps
    // window in which the interface lets a crossing slip by one edge
    initial begin
        #0.3;
        forever #(cfg_period_ps / 2000.0) clk_cfg = ~clk_cfg;
    end

    // Stale FIFO words
    function [31:0] stale_word;
        input integer index;
        reg [31:0] state;
        integer step;
        begin
            state = 32'h2545_f491;
            for (step = 0; step <= index; step = step + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
            end
            // Slots 0, 5 and 9 start legal packets: a top WRITE of STATUS
            // and LMS_CTRL that would start a pass, a WRITE of channel 2's
            // swap control, and a READ of ID.
            case (index)
                0:  stale_word = 32'h1200_0001;
                1:  stale_word = 32'h0000_0000;
                2:  stale_word = 32'h0000_020d;
                5:  stale_word = 32'h1100_4440;
                6:  stale_word = 32'h0000_0001;
                9:  stale_word = 32'h2100_0000;
                default: stale_word = state;
            endcase
        end
    endfunction

    // Power-up state at time 0
    //
    // The storage gate latches take no reset. An unknown latch gives the
    // slot an edge from 0 to x at the first clock, which would overwrite the
    // stale words, so they start closed.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : fill
            initial begin
                dut.u_cfg_link.u_request_storage.slot[index].value = stale_word(index);
                dut.u_cfg_link.u_request_storage.slot[index].u_gate.enable_latched = 1'b0;
                dut.u_cfg_link.u_response_storage.slot[index].value = stale_word(16 + index);
                dut.u_cfg_link.u_response_storage.slot[index].u_gate.enable_latched = 1'b0;
            end
        end
    endgenerate

    initial begin
        // The reset synchronizers start at 0, as after pins that were low
        // before time 0. An unknown reset would make the held state unknown
        // at the first edge.
        dut.u_smp_reset_sync.stage1 = 1'b0;
        dut.u_smp_reset_sync.stage2 = 1'b0;
        dut.u_cfg_reset_sync.stage1 = 1'b0;
        dut.u_cfg_reset_sync.stage2 = 1'b0;

        // configuration half: held as after a handshake, pointers clear
        `CFG_SIDE.link_state = LINK_HELD;
        `CFG_SIDE.settle_count = 2'd0;
        `CFG_SIDE.clear_request = 1'b0;
        `CFG_SIDE.write_position = 5'd0;
        `CFG_SIDE.write_committed = 5'd0;
        `CFG_SIDE.read_position = 5'd0;
        `CFG_SIDE.u_acknowledge_sync.stage1 = 1'b0;
        `CFG_SIDE.u_acknowledge_sync.stage2 = 1'b0;
        `CFG_SIDE.u_smp_reset_sync.stage1 = 1'b0;
        `CFG_SIDE.u_smp_reset_sync.stage2 = 1'b0;
        `CFG_SIDE.u_request_read_import.u_sync.stage1 = 5'd0;
        `CFG_SIDE.u_request_read_import.u_sync.stage2 = 5'd0;
        `CFG_SIDE.u_request_read_import.position = 5'd0;
        `CFG_SIDE.u_response_write_import.u_sync.stage1 = 5'd0;
        `CFG_SIDE.u_response_write_import.u_sync.stage2 = 5'd0;
        `CFG_SIDE.u_response_write_import.position = 5'd0;
        `CFG_SIDE.u_response_read_export.gray = 5'd0;

        // The one pointer that is not clear: the exported request write
        // pointer at position 1 against a committed pointer of 0. It walks
        // on through 31 positions unless a clear stops it.
        `CFG_SIDE.u_request_write_export.gray = 5'b00001;

        // sample half: every pointer and crossing clear
        `SMP_SIDE.read_position = 5'd0;
        `SMP_SIDE.read_committed = 5'd0;
        `SMP_SIDE.write_position = 5'd0;
        `SMP_SIDE.write_committed = 5'd0;
        `SMP_SIDE.u_request_read_export.gray = 5'd0;
        `SMP_SIDE.u_response_write_export.gray = 5'd0;
        `SMP_SIDE.u_clear_sync.stage1 = 1'b0;
        `SMP_SIDE.u_clear_sync.stage2 = 1'b0;
        `SMP_SIDE.u_request_write_import.u_sync.stage1 = 5'd0;
        `SMP_SIDE.u_request_write_import.u_sync.stage2 = 5'd0;
        `SMP_SIDE.u_request_write_import.position = 5'd0;
        `SMP_SIDE.u_response_read_import.u_sync.stage1 = 5'd0;
        `SMP_SIDE.u_response_read_import.u_sync.stage2 = 5'd0;
        `SMP_SIDE.u_response_read_import.position = 5'd0;
        `SMP_SIDE.clear_acknowledge = 1'b0;
        `SMP_SIDE.settle_shift = 4'd0;

        // The decoder starts idle. An unknown state opens the response
        // storage gates at the first clk_smp edge, before the reset has
        // acted, and writes x over the stale reply words.
        dut.u_decoder.state = 4'd0;
    end

    // Error reporting
    integer errors = 0;

    task report;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("error at %0t ps: %0s", $time, message);
        end
    endtask

    // Decoder quiet until the host's first packet
    reg quiet = 1'b1;
    integer quiet_samples = 0;

    always @(negedge clk_smp)
        if (quiet && $time > 0) begin
            quiet_samples = quiet_samples + 1;
            if (dut.u_decoder.state !== 4'd0)
                report("decoder left idle");
            if (dut.u_decoder.act !== 1'b0)
                report("decoder acted (chain command, register or store write)");
            if (`SMP_SIDE.read_position !== 5'd0)
                report("request read pointer moved");
            if (dut.u_decoder.request_commit !== 1'b0)
                report("request read pointer committed");
            if (`SMP_SIDE.read_committed !== 5'd0)
                report("committed request read pointer moved");
            if (dut.u_decoder.packet_error !== 1'b0)
                report("packet_error set");
            if (dut.u_decoder.response_write !== 1'b0)
                report("reply word written");
            if (dut.u_lms.start !== 1'b0)
                report("LMS pass started");
        end

    // Ports closed until the link opens
    reg link_expected_open = 1'b0;

    integer port_samples = 0;

    always @(negedge clk_cfg)
        if ($realtime * 1000 > cfg_period_ps) begin
            port_samples = port_samples + 1;
            if (!link_expected_open && cfg_ready !== 1'b0)
                report("cfg_ready not 0 before the link opens");
            if (quiet && cfg_rsp_valid !== 1'b0)
                report("reply before any request");
        end

    // Host
    integer cfg_edges = 0;

    always @(posedge clk_cfg)
        cfg_edges = cfg_edges + 1;

    task automatic wait_cfg_edges;
        input integer count;
        integer target;
        begin
            target = cfg_edges + count;
            wait (cfg_edges >= target);
        end
    endtask

    // The bound of a READ of L top registers, from the edge that accepts its
    // header: S is the first clk_smp edge after clk_cfg edge W, C the first
    // clk_cfg edge after clk_smp edge S + 7 + L, and the reply shows at C + 3.
    // Either crossing takes one edge more when the two edges lie within 50 ps.
    event header_accepted;
    integer reply_deadline = 0;

    task automatic read_deadline;
        input integer words;
        input integer length;
        realtime cfg_time;
        realtime smp_time;
        integer edges;
        begin
            wait_cfg_edges(words);
            cfg_time = $realtime;
            @(posedge clk_smp);
            smp_time = $realtime;
            if (smp_time - cfg_time < 0.05)
                @(posedge clk_smp);
            repeat (7 + length)
                @(posedge clk_smp);
            smp_time = $realtime;
            edges = cfg_edges;
            wait (cfg_edges > edges);
            cfg_time = $realtime;
            if (cfg_time - smp_time < 0.05)
                wait_cfg_edges(1);
            reply_deadline = cfg_edges + 3;
        end
    endtask

    always @(header_accepted)
        read_deadline(1, 1);

    integer release_edge;
    integer open_edge = 0;
    integer accept_edge;
    integer reply_edge = 0;
    reg [31:0] reply = 32'd0;

    initial begin
        #0.1;
        $display("clk_cfg period %0d ps, rst_smp_n %0d ps, rst_cfg_n %0d ps",
                 cfg_period_ps, smp_reset_ps, cfg_reset_ps);

        // Resets at their minimum length
        fork
            #(smp_reset_ps / 1000.0 - 0.1) rst_smp_n = 1'b1;
            #(cfg_reset_ps / 1000.0 - 0.1) rst_cfg_n = 1'b1;
        join
        release_edge = cfg_edges;

        // cfg_ready at edge 3 after the pin rises
        wait_cfg_edges(2);
        #0.1;
        if (cfg_ready !== 1'b0)
            report("cfg_ready before edge 3 after rst_cfg_n");
        link_expected_open = 1'b1;
        fork : open_wait
            begin
                wait (cfg_ready === 1'b1);
                open_edge = cfg_edges - release_edge;
                disable open_wait;
            end
            begin
                wait_cfg_edges(1000);
                disable open_wait;
            end
        join
        if (open_edge == 0)
            report("cfg_ready not up within 1000 clk_cfg edges of rst_cfg_n");
        else
            $display("cfg_ready rose at clk_cfg edge %0d after rst_cfg_n", open_edge);
        if (open_edge != 0 && open_edge != 3)
            report("cfg_ready rose at another edge than 3 after rst_cfg_n");

        // READ of STATUS, driven and sampled at the falling edge
        if (open_edge != 0) begin
            @(negedge clk_cfg);
            cfg_valid = 1'b1;
            cfg_data = READ_STATUS;
            while (cfg_ready !== 1'b1)
                @(negedge clk_cfg);
            wait_cfg_edges(1);
            accept_edge = cfg_edges;
            quiet = 1'b0;
            -> header_accepted;
            @(negedge clk_cfg);
            cfg_valid = 1'b0;
            cfg_data = 32'd0;

            fork : reply_wait
                begin
                    while (cfg_rsp_valid !== 1'b1)
                        @(negedge clk_cfg);
                    reply = cfg_rsp_data;
                    reply_edge = cfg_edges;
                    disable reply_wait;
                end
                begin
                    wait_cfg_edges(1000);
                    disable reply_wait;
                end
            join
            if (reply_edge == 0) begin
                report("no reply to READ of STATUS within 1000 clk_cfg edges");
            end else begin
                $display("STATUS read 0x%08h at clk_cfg edge %0d after the header",
                         reply, reply_edge - accept_edge);
                if (reply !== 32'h0000_0001)
                    report("STATUS is not 0x00000001");
                wait (reply_deadline != 0);
                if (reply_edge > reply_deadline)
                    report("reply later than the interface bound");
            end

            // One reply word only, taken at the next edge
            @(negedge clk_cfg);
            repeat (64) begin
                if (cfg_rsp_valid !== 1'b0)
                    report("reply word beyond the read's length");
                @(negedge clk_cfg);
            end
        end

        if (errors == 0 && quiet_samples > 0 && port_samples > 0) begin
            $display("POWERUP PASS: decoder quiet for %0d clk_smp cycles before the first packet, STATUS 0x%08h",
                     quiet_samples, reply);
            $finish;
        end
        $display("POWERUP FAIL: %0d errors", errors);
        $fatal(1);
    end

endmodule
