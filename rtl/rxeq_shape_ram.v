// Shape store wrapper: 256 words of 64 bits, single port
module rxeq_shape_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
