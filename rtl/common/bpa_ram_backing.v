// ----------------------------------------------------------------------
// bpa_ram_backing.v
// Backing stack SRAM, 256 words of 64 bits, single port
// ----------------------------------------------------------------------

module bpa_ram_backing (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
