// ----------------------------------------------------------------------
// bpa_slice.v
// Slice of 64 pools: header, CAS unit, line and backing SRAMs
// ----------------------------------------------------------------------

module bpa_slice #(
    parameter POOLS_PER_SLICE = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // Pop lane
    input  wire         pop_valid,
    output wire         pop_ready,
    input  wire [5:0]   pop_pool,
    input  wire [9:0]   pop_tag,

    // Push lane
    input  wire         push_valid,
    output wire         push_ready,
    input  wire [5:0]   push_pool,
    input  wire [31:0]  push_handle,
    input  wire [10:0]  push_tag,
    input  wire         push_last,

    // Responses
    output wire         pop_rsp_valid,
    output wire [9:0]   pop_rsp_tag,
    output wire [31:0]  pop_rsp_handle,
    output wire [1:0]   pop_rsp_status,
    input  wire         pop_rsp_credit,
    output wire         push_rsp_valid,
    output wire [10:0]  push_rsp_tag,
    output wire [1:0]   push_rsp_status,
    input  wire         push_rsp_credit,

    // Line requests
    output wire         acq_valid,
    input  wire         acq_ready,
    output wire [5:0]   acq_pool,
    output wire         acq_wb,

    // Fills and writeback completion
    input  wire         fill_valid,
    input  wire [5:0]   fill_pool,
    input  wire [127:0] fill_data,
    input  wire         fill_last,
    input  wire         fill_dirty,
    input  wire         fill_wbdone_valid,
    input  wire [5:0]   fill_wbdone_pool,

    // Snoops and line data out
    input  wire         snp_valid,
    output wire         snp_ready,
    input  wire [5:0]   snp_pool,
    output wire         snp_rsp_valid,
    output wire [5:0]   snp_rsp_pool,
    output wire [1:0]   snp_rsp_state,
    output wire         snp_dat_valid,
    output wire [5:0]   snp_dat_pool,
    output wire         snp_dat_wb,
    output wire [127:0] snp_dat_data,
    output wire         snp_dat_last,

    // DMA refill requests
    output wire         refill_valid,
    input  wire         refill_ready,
    output wire [5:0]   refill_pool,

    // Configuration
    input  wire         cfg_valid,
    output wire         cfg_ready,
    input  wire         cfg_write,
    input  wire [5:0]   cfg_pool,
    input  wire [20:0]  cfg_data,
    output wire         cfg_rsp_valid,
    output wire [17:0]  cfg_rsp_data
);

endmodule
