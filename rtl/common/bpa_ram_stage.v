// ----------------------------------------------------------------------
// bpa_ram_stage.v
// Staging buffer SRAM, 64 words of 256 bits, single port
// ----------------------------------------------------------------------

module bpa_ram_stage (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   addr,
    input  wire [255:0] wr_data,
    output wire [255:0] rd_data
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
