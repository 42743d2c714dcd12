// Four-state power-up check of rxeq_top: no control output is unknown once reset has acted
`timescale 1ns/1ps

module rxeq_xcheck_tb;

    reg         clk_smp = 1'b0;
    reg         clk_cfg = 1'b0;
    reg         rst_smp_n;
    reg         rst_cfg_n;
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

    integer errors = 0;
    integer checks = 0;
    reg     checking = 1'b0;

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

    always #0.5 clk_smp = ~clk_smp;

    // clk_cfg starts at an offset, since the two clocks are asynchronous
    initial begin
        #0.3;
        forever #1.0 clk_cfg = ~clk_cfg;
    end

    always @(negedge clk_smp)
        if (checking) begin
            checks = checks + 1;
            if (^{pd_valid, pd_shot} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("unknown at %0t: pd_valid %b pd_shot %b", $time, pd_valid, pd_shot);
            end
        end

    always @(negedge clk_cfg)
        if (checking) begin
            checks = checks + 1;
            if (^{cfg_ready, cfg_rsp_valid} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("unknown at %0t: cfg_ready %b cfg_rsp_valid %b", $time, cfg_ready, cfg_rsp_valid);
            end
        end

    initial begin
`ifdef XCHECK_SKIP_RESET
        // shows that the check fails when nothing clears the flops
        rst_smp_n = 1'b1;
        rst_cfg_n = 1'b1;
`else
        // both resets held for their minimum length of 32 clk_smp and 16 clk_cfg cycles
        rst_smp_n = 1'b0;
        rst_cfg_n = 1'b0;
`endif

        // from the fourth edge of each clock the synchronous clear has acted
        #8.5;
        checking = 1'b1;
        #23.5;
        rst_smp_n = 1'b1;
        rst_cfg_n = 1'b1;

        // idle after reset, adc_valid still low
        #200;
        checking = 1'b0;
        if (errors == 0 && checks > 0) begin
            $display("XCHECK PASS: %0d samples, no control output unknown", checks);
            $finish;
        end
        $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", errors, checks);
        $fatal(1);
    end

endmodule
