// ----------------------------------------------------------------------
// bpa_top.v
// Buffer pool allocator top: crossbar, CHI node, four slices
// ----------------------------------------------------------------------

module bpa_top (
    input  wire          clk,
    input  wire          scan_clk,
    input  wire          rst_n,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [35:0]   scan_in,
    output wire [35:0]   scan_out,

    // Receive-queue clients, packed by client
    input  wire [3:0]    rxq_pop_valid,
    output wire [3:0]    rxq_pop_ready,
    input  wire [31:0]   rxq_pop_pool,
    input  wire [31:0]   rxq_pop_tag,
    input  wire [3:0]    rxq_push_valid,
    output wire [3:0]    rxq_push_ready,
    input  wire [31:0]   rxq_push_pool,
    input  wire [127:0]  rxq_push_handle,
    input  wire [31:0]   rxq_push_tag,
    output wire [3:0]    rxq_poprsp_valid,
    input  wire [3:0]    rxq_poprsp_ready,
    output wire [31:0]   rxq_poprsp_tag,
    output wire [127:0]  rxq_poprsp_handle,
    output wire [7:0]    rxq_poprsp_status,
    output wire [3:0]    rxq_pushrsp_valid,
    input  wire [3:0]    rxq_pushrsp_ready,
    output wire [31:0]   rxq_pushrsp_tag,
    output wire [7:0]    rxq_pushrsp_status,

    // Recycle port
    input  wire          rcy_valid,
    output wire          rcy_ready,
    input  wire [7:0]    rcy_pool,
    input  wire [31:0]   rcy_handle,
    input  wire [7:0]    rcy_tag,
    input  wire          rcy_last,
    output wire          rcy_rsp_valid,
    input  wire          rcy_rsp_ready,
    output wire [7:0]    rcy_rsp_tag,
    output wire [1:0]    rcy_rsp_status,

    // DMA refill requests
    output wire          dma_req_valid,
    input  wire          dma_req_ready,
    output wire [7:0]    dma_req_pool,
    output wire [15:0]   dma_req_source,
    output wire [11:0]   dma_req_count,

    // Configuration stream
    input  wire          cfg_in_valid,
    output wire          cfg_in_ready,
    input  wire [63:0]   cfg_in_data,
    input  wire          cfg_in_last,
    output wire          cfg_out_valid,
    input  wire          cfg_out_ready,
    output wire [63:0]   cfg_out_data,
    output wire          cfg_out_last,

    // CHI request node
    output wire          chi_txreq_flitv,
    output wire [62:0]   chi_txreq_flit,
    input  wire          chi_txreq_lcrdv,
    output wire          chi_txrsp_flitv,
    output wire [23:0]   chi_txrsp_flit,
    input  wire          chi_txrsp_lcrdv,
    output wire          chi_txdat_flitv,
    output wire [280:0]  chi_txdat_flit,
    input  wire          chi_txdat_lcrdv,
    input  wire          chi_rxrsp_flitv,
    input  wire [23:0]   chi_rxrsp_flit,
    output wire          chi_rxrsp_lcrdv,
    input  wire          chi_rxdat_flitv,
    input  wire [280:0]  chi_rxdat_flit,
    output wire          chi_rxdat_lcrdv,
    input  wire          chi_rxsnp_flitv,
    input  wire [54:0]   chi_rxsnp_flit,
    output wire          chi_rxsnp_lcrdv,
    output wire          chi_txlinkactivereq,
    input  wire          chi_txlinkactiveack,
    input  wire          chi_rxlinkactivereq,
    output wire          chi_rxlinkactiveack,
    output wire          chi_txsactive,
    input  wire          chi_rxsactive
);

endmodule
