// Link FIFO words: written in one clock domain, read in the other
module rxeq_link_storage (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [3:0]  write_index,
    input  wire [31:0] write_data,
    input  wire [3:0]  read_index,
    output wire [31:0] read_data
);

    wire [511:0] words;

    // The gates open on a write only, without the usual reset term, because
    // the words hold committed replies across a sample-domain reset.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : slot
            wire gated_clk;
            reg  [31:0] value;

            rxeq_clock_gate u_gate (
                .clk_in     (clk),
                .enable     (write && write_index == index),
                .test_enable(scan_en),
                .clk_out    (gated_clk)
            );

            always @(posedge gated_clk)
                value <= write_data;

            assign words[32*index+31:32*index] = value;
        end
    endgenerate

    assign read_data = words[32*read_index +: 32];

endmodule
