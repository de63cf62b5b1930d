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


    // ==================================================================
    // Clock and reset
    // ==================================================================

    wire core_clk;
    wire sync_rst_n;

    bpa_clock_mux u_clock_mux (
        .clk       (clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    bpa_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (sync_rst_n)
    );

    // One more stage for the top logic and each slice, released together
    reg       core_rst_n;
    reg [3:0] slice_rst_n;

    always @(posedge core_clk) begin
        core_rst_n  <= sync_rst_n;
        slice_rst_n <= {4{sync_rst_n}};
    end

    // Port handshakes are held low from the moment reset asserts
    wire port_enable = sync_rst_n;

    // ==================================================================
    // Slice connections, packed by slice
    // ==================================================================

    wire [3:0]   pop_valid;
    wire [3:0]   pop_ready;
    wire [23:0]  pop_pool;
    wire [39:0]  pop_tag;
    wire [3:0]   push_valid;
    wire [3:0]   push_ready;
    wire [23:0]  push_pool;
    wire [127:0] push_handle;
    wire [43:0]  push_tag;
    wire [3:0]   push_last;
    wire [3:0]   pop_rsp_valid;
    wire [39:0]  pop_rsp_tag;
    wire [127:0] pop_rsp_handle;
    wire [7:0]   pop_rsp_status;
    wire [3:0]   pop_rsp_credit;
    wire [3:0]   push_rsp_valid;
    wire [43:0]  push_rsp_tag;
    wire [7:0]   push_rsp_status;
    wire [3:0]   push_rsp_credit;
    wire [3:0]   acq_valid;
    wire [3:0]   acq_ready;
    wire [23:0]  acq_pool;
    wire [3:0]   acq_wb;
    wire [3:0]   fill_valid;
    wire [5:0]   fill_pool;
    wire [127:0] fill_data;
    wire         fill_last;
    wire         fill_dirty;
    wire [3:0]   fill_wbdone_valid;
    wire [5:0]   fill_wbdone_pool;
    wire [3:0]   snp_valid;
    wire [3:0]   snp_ready;
    wire [5:0]   snp_pool;
    wire [3:0]   snp_rsp_valid;
    wire [23:0]  snp_rsp_pool;
    wire [7:0]   snp_rsp_state;
    wire [3:0]   snp_dat_valid;
    wire [23:0]  snp_dat_pool;
    wire [3:0]   snp_dat_wb;
    wire [511:0] snp_dat_data;
    wire [3:0]   snp_dat_last;
    wire [3:0]   refill_valid;
    wire [3:0]   refill_ready;
    wire [23:0]  refill_pool;
    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_ready;
    wire         cfg_write;
    wire [5:0]   cfg_pool;
    wire [20:0]  cfg_data;
    wire [3:0]   cfg_rsp_valid;
    wire [71:0]  cfg_rsp_data;

    // ==================================================================
    // Request crossbar
    // ==================================================================

    // Stray rcy_last
    // An rcy_last transfer of a pool whose request the DMA engine has not
    // taken keeps its handle but loses the flag, so that it cannot end a
    // request still waiting in the top. A handle 0 transfer would then be
    // INVALID, so it keeps the flag and goes to an unimplemented local index
    // of the slice, which answers it OK and clears nothing.
    localparam [5:0] UNUSED_LOCAL = 6'd63;

    wire       rcy_pool_open;
    wire       rcy_handle_zero = ~|rcy_handle;
    wire       rcy_last_stray  = rcy_last & ~rcy_pool_open;
    wire [7:0] recycle_pool    = (rcy_last_stray & rcy_handle_zero) ? {rcy_pool[7:6], UNUSED_LOCAL} : rcy_pool;
    wire       recycle_last    = rcy_last & ~(rcy_last_stray & ~rcy_handle_zero);

    wire [3:0] xbar_pop_ready;
    wire [3:0] xbar_push_ready;
    wire [3:0] xbar_poprsp_valid;
    wire [3:0] xbar_pushrsp_valid;
    wire       xbar_rcy_ready;
    wire       xbar_rcy_rsp_valid;

    bpa_req_xbar u_xbar (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .rxq_pop_valid      (rxq_pop_valid),
        .rxq_pop_ready      (xbar_pop_ready),
        .rxq_pop_pool       (rxq_pop_pool),
        .rxq_pop_tag        (rxq_pop_tag),
        .rxq_push_valid     (rxq_push_valid),
        .rxq_push_ready     (xbar_push_ready),
        .rxq_push_pool      (rxq_push_pool),
        .rxq_push_handle    (rxq_push_handle),
        .rxq_push_tag       (rxq_push_tag),
        .rxq_poprsp_valid   (xbar_poprsp_valid),
        .rxq_poprsp_ready   (rxq_poprsp_ready),
        .rxq_poprsp_tag     (rxq_poprsp_tag),
        .rxq_poprsp_handle  (rxq_poprsp_handle),
        .rxq_poprsp_status  (rxq_poprsp_status),
        .rxq_pushrsp_valid  (xbar_pushrsp_valid),
        .rxq_pushrsp_ready  (rxq_pushrsp_ready),
        .rxq_pushrsp_tag    (rxq_pushrsp_tag),
        .rxq_pushrsp_status (rxq_pushrsp_status),
        .rcy_valid          (rcy_valid),
        .rcy_ready          (xbar_rcy_ready),
        .rcy_pool           (recycle_pool),
        .rcy_handle         (rcy_handle),
        .rcy_tag            (rcy_tag),
        .rcy_last           (recycle_last),
        .rcy_rsp_valid      (xbar_rcy_rsp_valid),
        .rcy_rsp_ready      (rcy_rsp_ready),
        .rcy_rsp_tag        (rcy_rsp_tag),
        .rcy_rsp_status     (rcy_rsp_status),
        .pop_valid          (pop_valid),
        .pop_ready          (pop_ready),
        .pop_pool           (pop_pool),
        .pop_tag            (pop_tag),
        .push_valid         (push_valid),
        .push_ready         (push_ready),
        .push_pool          (push_pool),
        .push_handle        (push_handle),
        .push_tag           (push_tag),
        .push_last          (push_last),
        .pop_rsp_valid      (pop_rsp_valid),
        .pop_rsp_tag        (pop_rsp_tag),
        .pop_rsp_handle     (pop_rsp_handle),
        .pop_rsp_status     (pop_rsp_status),
        .pop_rsp_credit     (pop_rsp_credit),
        .push_rsp_valid     (push_rsp_valid),
        .push_rsp_tag       (push_rsp_tag),
        .push_rsp_status    (push_rsp_status),
        .push_rsp_credit    (push_rsp_credit)
    );

    assign rxq_pop_ready     = xbar_pop_ready & {4{port_enable}};
    assign rxq_push_ready    = xbar_push_ready & {4{port_enable}};
    assign rxq_poprsp_valid  = xbar_poprsp_valid & {4{port_enable}};
    assign rxq_pushrsp_valid = xbar_pushrsp_valid & {4{port_enable}};
    assign rcy_ready         = xbar_rcy_ready & port_enable;
    assign rcy_rsp_valid     = xbar_rcy_rsp_valid & port_enable;

    // ==================================================================
    // Configuration, descriptors and refills
    // ==================================================================

    wire        link_enable;
    wire [33:0] window_base;
    wire        tx_run;
    wire        rx_run;
    wire        node_idle;
    wire        cfg_desc_req;
    wire        cfg_desc_write;
    wire [7:0]  cfg_desc_addr;
    wire [63:0] cfg_desc_wr_data;
    wire        cfg_desc_grant;
    wire        cfg_desc_rsp_valid;
    wire        dma_desc_req;
    wire [7:0]  dma_desc_addr;
    wire        dma_desc_grant;
    wire        dma_desc_rsp_valid;
    wire [63:0] desc_rd_data;
    wire        decoder_in_ready;
    wire        decoder_out_valid;
    wire        refill_req_valid;

    bpa_cfg_decoder u_cfg_decoder (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_ready    (decoder_in_ready),
        .cfg_in_data     (cfg_in_data),
        .cfg_in_last     (cfg_in_last),
        .cfg_out_valid   (decoder_out_valid),
        .cfg_out_ready   (cfg_out_ready),
        .cfg_out_data    (cfg_out_data),
        .cfg_out_last    (cfg_out_last),
        .link_enable     (link_enable),
        .window_base     (window_base),
        .tx_run          (tx_run),
        .rx_run          (rx_run),
        .idle            (node_idle),
        .desc_req        (cfg_desc_req),
        .desc_write      (cfg_desc_write),
        .desc_addr       (cfg_desc_addr),
        .desc_wr_data    (cfg_desc_wr_data),
        .desc_grant      (cfg_desc_grant),
        .desc_rsp_valid  (cfg_desc_rsp_valid),
        .desc_rd_data    (desc_rd_data[48:0]),
        .slice_valid     (cfg_valid),
        .slice_ready     (cfg_ready),
        .slice_write     (cfg_write),
        .slice_pool      (cfg_pool),
        .slice_data      (cfg_data),
        .slice_rsp_valid (cfg_rsp_valid),
        .slice_rsp_data  (cfg_rsp_data)
    );

    assign cfg_in_ready  = decoder_in_ready & port_enable;
    assign cfg_out_valid = decoder_out_valid & port_enable;

    bpa_desc_table u_desc_table (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_req       (cfg_desc_req),
        .cfg_write     (cfg_desc_write),
        .cfg_addr      (cfg_desc_addr),
        .cfg_wr_data   (cfg_desc_wr_data),
        .cfg_grant     (cfg_desc_grant),
        .cfg_rsp_valid (cfg_desc_rsp_valid),
        .dma_req       (dma_desc_req),
        .dma_addr      (dma_desc_addr),
        .dma_grant     (dma_desc_grant),
        .dma_rsp_valid (dma_desc_rsp_valid),
        .rd_data       (desc_rd_data)
    );

    bpa_dma_refill u_dma_refill (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .refill_valid   (refill_valid),
        .refill_ready   (refill_ready),
        .refill_pool    (refill_pool),
        .desc_req       (dma_desc_req),
        .desc_addr      (dma_desc_addr),
        .desc_grant     (dma_desc_grant),
        .desc_rsp_valid (dma_desc_rsp_valid),
        .desc_rd_data   (desc_rd_data[48:21]),
        .dma_req_valid  (refill_req_valid),
        .dma_req_ready  (dma_req_ready),
        .dma_req_pool   (dma_req_pool),
        .dma_req_source (dma_req_source),
        .dma_req_count  (dma_req_count),
        // The crossbar's own ready: the port's is gated by the reset
        // synchronizer, which rst_n clears asynchronously
        .rcy_take       (rcy_valid & xbar_rcy_ready),
        .rcy_pool       (rcy_pool),
        .rcy_last       (rcy_last),
        .rcy_pool_open  (rcy_pool_open)
    );

    assign dma_req_valid = refill_req_valid & port_enable;

    // ==================================================================
    // CHI request node and staging buffer
    // ==================================================================

    wire         stage_expect;
    wire [1:0]   stage_slice;
    wire         stage_wb;
    wire [4:0]   stage_line;
    wire         stage_line_done;
    wire         stage_read;
    wire [5:0]   stage_read_addr;
    wire         stage_read_grant;
    wire [255:0] stage_read_data;
    wire         node_txreq_flitv;
    wire         node_txrsp_flitv;
    wire         node_txdat_flitv;
    wire         node_rxrsp_lcrdv;
    wire         node_rxdat_lcrdv;
    wire         node_rxsnp_lcrdv;
    wire         node_txlinkactivereq;
    wire         node_rxlinkactiveack;

    bpa_chi_rn u_chi_rn (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .link_enable         (link_enable),
        .window_base         (window_base),
        .tx_run              (tx_run),
        .rx_run              (rx_run),
        .idle                (node_idle),
        .chi_txreq_flitv     (node_txreq_flitv),
        .chi_txreq_flit      (chi_txreq_flit),
        .chi_txreq_lcrdv     (chi_txreq_lcrdv),
        .chi_txrsp_flitv     (node_txrsp_flitv),
        .chi_txrsp_flit      (chi_txrsp_flit),
        .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
        .chi_txdat_flitv     (node_txdat_flitv),
        .chi_txdat_flit      (chi_txdat_flit),
        .chi_txdat_lcrdv     (chi_txdat_lcrdv),
        .chi_rxrsp_flitv     (chi_rxrsp_flitv),
        .chi_rxrsp_flit      (chi_rxrsp_flit),
        .chi_rxrsp_lcrdv     (node_rxrsp_lcrdv),
        .chi_rxdat_flitv     (chi_rxdat_flitv),
        .chi_rxdat_flit      (chi_rxdat_flit),
        .chi_rxdat_lcrdv     (node_rxdat_lcrdv),
        .chi_rxsnp_flitv     (chi_rxsnp_flitv),
        .chi_rxsnp_flit      (chi_rxsnp_flit),
        .chi_rxsnp_lcrdv     (node_rxsnp_lcrdv),
        .chi_txlinkactivereq (node_txlinkactivereq),
        .chi_txlinkactiveack (chi_txlinkactiveack),
        .chi_rxlinkactivereq (chi_rxlinkactivereq),
        .chi_rxlinkactiveack (node_rxlinkactiveack),
        .chi_txsactive       (chi_txsactive),
        .acq_valid           (acq_valid),
        .acq_ready           (acq_ready),
        .acq_pool            (acq_pool),
        .acq_wb              (acq_wb),
        .fill_valid          (fill_valid),
        .fill_pool           (fill_pool),
        .fill_data           (fill_data),
        .fill_last           (fill_last),
        .fill_dirty          (fill_dirty),
        .fill_wbdone_valid   (fill_wbdone_valid),
        .fill_wbdone_pool    (fill_wbdone_pool),
        .snp_valid           (snp_valid),
        .snp_ready           (snp_ready),
        .snp_pool            (snp_pool),
        .snp_rsp_valid       (snp_rsp_valid),
        .snp_rsp_state       (snp_rsp_state),
        .stage_expect        (stage_expect),
        .stage_slice         (stage_slice),
        .stage_wb            (stage_wb),
        .stage_line          (stage_line),
        .stage_line_done     (stage_line_done),
        .stage_read          (stage_read),
        .stage_read_addr     (stage_read_addr),
        .stage_read_grant    (stage_read_grant),
        .stage_read_data     (stage_read_data)
    );

    assign chi_txreq_flitv     = node_txreq_flitv & port_enable;
    assign chi_txrsp_flitv     = node_txrsp_flitv & port_enable;
    assign chi_txdat_flitv     = node_txdat_flitv & port_enable;
    assign chi_rxrsp_lcrdv     = node_rxrsp_lcrdv & port_enable;
    assign chi_rxdat_lcrdv     = node_rxdat_lcrdv & port_enable;
    assign chi_rxsnp_lcrdv     = node_rxsnp_lcrdv & port_enable;
    assign chi_txlinkactivereq = node_txlinkactivereq & port_enable;
    assign chi_rxlinkactiveack = node_rxlinkactiveack & port_enable;

    bpa_stage_buf u_stage_buf (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .snp_dat_valid (snp_dat_valid),
        .snp_dat_wb    (snp_dat_wb),
        .snp_dat_last  (snp_dat_last),
        .snp_dat_data  (snp_dat_data),
        .expect_valid  (stage_expect),
        .expect_slice  (stage_slice),
        .expect_wb     (stage_wb),
        .expect_line   (stage_line),
        .line_done     (stage_line_done),
        .read_valid    (stage_read),
        .read_addr     (stage_read_addr),
        .read_grant    (stage_read_grant),
        .read_data     (stage_read_data)
    );

    // ==================================================================
    // Slices
    // ==================================================================

    bpa_slice u_slice0 (
        .clk               (core_clk),
        .rst_n             (slice_rst_n[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:0]),
        .scan_out          (scan_out[7:0]),
        .pop_valid         (pop_valid[0]),
        .pop_ready         (pop_ready[0]),
        .pop_pool          (pop_pool[5:0]),
        .pop_tag           (pop_tag[9:0]),
        .push_valid        (push_valid[0]),
        .push_ready        (push_ready[0]),
        .push_pool         (push_pool[5:0]),
        .push_handle       (push_handle[31:0]),
        .push_tag          (push_tag[10:0]),
        .push_last         (push_last[0]),
        .pop_rsp_valid     (pop_rsp_valid[0]),
        .pop_rsp_tag       (pop_rsp_tag[9:0]),
        .pop_rsp_handle    (pop_rsp_handle[31:0]),
        .pop_rsp_status    (pop_rsp_status[1:0]),
        .pop_rsp_credit    (pop_rsp_credit[0]),
        .push_rsp_valid    (push_rsp_valid[0]),
        .push_rsp_tag      (push_rsp_tag[10:0]),
        .push_rsp_status   (push_rsp_status[1:0]),
        .push_rsp_credit   (push_rsp_credit[0]),
        .acq_valid         (acq_valid[0]),
        .acq_ready         (acq_ready[0]),
        .acq_pool          (acq_pool[5:0]),
        .acq_wb            (acq_wb[0]),
        .fill_valid        (fill_valid[0]),
        .fill_pool         (fill_pool),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_dirty        (fill_dirty),
        .fill_wbdone_valid (fill_wbdone_valid[0]),
        .fill_wbdone_pool  (fill_wbdone_pool),
        .snp_valid         (snp_valid[0]),
        .snp_ready         (snp_ready[0]),
        .snp_pool          (snp_pool),
        .snp_rsp_valid     (snp_rsp_valid[0]),
        .snp_rsp_pool      (snp_rsp_pool[5:0]),
        .snp_rsp_state     (snp_rsp_state[1:0]),
        .snp_dat_valid     (snp_dat_valid[0]),
        .snp_dat_pool      (snp_dat_pool[5:0]),
        .snp_dat_wb        (snp_dat_wb[0]),
        .snp_dat_data      (snp_dat_data[127:0]),
        .snp_dat_last      (snp_dat_last[0]),
        .refill_valid      (refill_valid[0]),
        .refill_ready      (refill_ready[0]),
        .refill_pool       (refill_pool[5:0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_ready         (cfg_ready[0]),
        .cfg_write         (cfg_write),
        .cfg_pool          (cfg_pool),
        .cfg_data          (cfg_data),
        .cfg_rsp_valid     (cfg_rsp_valid[0]),
        .cfg_rsp_data      (cfg_rsp_data[17:0])
    );

    bpa_slice u_slice1 (
        .clk               (core_clk),
        .rst_n             (slice_rst_n[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:8]),
        .scan_out          (scan_out[15:8]),
        .pop_valid         (pop_valid[1]),
        .pop_ready         (pop_ready[1]),
        .pop_pool          (pop_pool[11:6]),
        .pop_tag           (pop_tag[19:10]),
        .push_valid        (push_valid[1]),
        .push_ready        (push_ready[1]),
        .push_pool         (push_pool[11:6]),
        .push_handle       (push_handle[63:32]),
        .push_tag          (push_tag[21:11]),
        .push_last         (push_last[1]),
        .pop_rsp_valid     (pop_rsp_valid[1]),
        .pop_rsp_tag       (pop_rsp_tag[19:10]),
        .pop_rsp_handle    (pop_rsp_handle[63:32]),
        .pop_rsp_status    (pop_rsp_status[3:2]),
        .pop_rsp_credit    (pop_rsp_credit[1]),
        .push_rsp_valid    (push_rsp_valid[1]),
        .push_rsp_tag      (push_rsp_tag[21:11]),
        .push_rsp_status   (push_rsp_status[3:2]),
        .push_rsp_credit   (push_rsp_credit[1]),
        .acq_valid         (acq_valid[1]),
        .acq_ready         (acq_ready[1]),
        .acq_pool          (acq_pool[11:6]),
        .acq_wb            (acq_wb[1]),
        .fill_valid        (fill_valid[1]),
        .fill_pool         (fill_pool),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_dirty        (fill_dirty),
        .fill_wbdone_valid (fill_wbdone_valid[1]),
        .fill_wbdone_pool  (fill_wbdone_pool),
        .snp_valid         (snp_valid[1]),
        .snp_ready         (snp_ready[1]),
        .snp_pool          (snp_pool),
        .snp_rsp_valid     (snp_rsp_valid[1]),
        .snp_rsp_pool      (snp_rsp_pool[11:6]),
        .snp_rsp_state     (snp_rsp_state[3:2]),
        .snp_dat_valid     (snp_dat_valid[1]),
        .snp_dat_pool      (snp_dat_pool[11:6]),
        .snp_dat_wb        (snp_dat_wb[1]),
        .snp_dat_data      (snp_dat_data[255:128]),
        .snp_dat_last      (snp_dat_last[1]),
        .refill_valid      (refill_valid[1]),
        .refill_ready      (refill_ready[1]),
        .refill_pool       (refill_pool[11:6]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_ready         (cfg_ready[1]),
        .cfg_write         (cfg_write),
        .cfg_pool          (cfg_pool),
        .cfg_data          (cfg_data),
        .cfg_rsp_valid     (cfg_rsp_valid[1]),
        .cfg_rsp_data      (cfg_rsp_data[35:18])
    );

    bpa_slice u_slice2 (
        .clk               (core_clk),
        .rst_n             (slice_rst_n[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:16]),
        .scan_out          (scan_out[23:16]),
        .pop_valid         (pop_valid[2]),
        .pop_ready         (pop_ready[2]),
        .pop_pool          (pop_pool[17:12]),
        .pop_tag           (pop_tag[29:20]),
        .push_valid        (push_valid[2]),
        .push_ready        (push_ready[2]),
        .push_pool         (push_pool[17:12]),
        .push_handle       (push_handle[95:64]),
        .push_tag          (push_tag[32:22]),
        .push_last         (push_last[2]),
        .pop_rsp_valid     (pop_rsp_valid[2]),
        .pop_rsp_tag       (pop_rsp_tag[29:20]),
        .pop_rsp_handle    (pop_rsp_handle[95:64]),
        .pop_rsp_status    (pop_rsp_status[5:4]),
        .pop_rsp_credit    (pop_rsp_credit[2]),
        .push_rsp_valid    (push_rsp_valid[2]),
        .push_rsp_tag      (push_rsp_tag[32:22]),
        .push_rsp_status   (push_rsp_status[5:4]),
        .push_rsp_credit   (push_rsp_credit[2]),
        .acq_valid         (acq_valid[2]),
        .acq_ready         (acq_ready[2]),
        .acq_pool          (acq_pool[17:12]),
        .acq_wb            (acq_wb[2]),
        .fill_valid        (fill_valid[2]),
        .fill_pool         (fill_pool),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_dirty        (fill_dirty),
        .fill_wbdone_valid (fill_wbdone_valid[2]),
        .fill_wbdone_pool  (fill_wbdone_pool),
        .snp_valid         (snp_valid[2]),
        .snp_ready         (snp_ready[2]),
        .snp_pool          (snp_pool),
        .snp_rsp_valid     (snp_rsp_valid[2]),
        .snp_rsp_pool      (snp_rsp_pool[17:12]),
        .snp_rsp_state     (snp_rsp_state[5:4]),
        .snp_dat_valid     (snp_dat_valid[2]),
        .snp_dat_pool      (snp_dat_pool[17:12]),
        .snp_dat_wb        (snp_dat_wb[2]),
        .snp_dat_data      (snp_dat_data[383:256]),
        .snp_dat_last      (snp_dat_last[2]),
        .refill_valid      (refill_valid[2]),
        .refill_ready      (refill_ready[2]),
        .refill_pool       (refill_pool[17:12]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_ready         (cfg_ready[2]),
        .cfg_write         (cfg_write),
        .cfg_pool          (cfg_pool),
        .cfg_data          (cfg_data),
        .cfg_rsp_valid     (cfg_rsp_valid[2]),
        .cfg_rsp_data      (cfg_rsp_data[53:36])
    );

    bpa_slice u_slice3 (
        .clk               (core_clk),
        .rst_n             (slice_rst_n[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:24]),
        .scan_out          (scan_out[31:24]),
        .pop_valid         (pop_valid[3]),
        .pop_ready         (pop_ready[3]),
        .pop_pool          (pop_pool[23:18]),
        .pop_tag           (pop_tag[39:30]),
        .push_valid        (push_valid[3]),
        .push_ready        (push_ready[3]),
        .push_pool         (push_pool[23:18]),
        .push_handle       (push_handle[127:96]),
        .push_tag          (push_tag[43:33]),
        .push_last         (push_last[3]),
        .pop_rsp_valid     (pop_rsp_valid[3]),
        .pop_rsp_tag       (pop_rsp_tag[39:30]),
        .pop_rsp_handle    (pop_rsp_handle[127:96]),
        .pop_rsp_status    (pop_rsp_status[7:6]),
        .pop_rsp_credit    (pop_rsp_credit[3]),
        .push_rsp_valid    (push_rsp_valid[3]),
        .push_rsp_tag      (push_rsp_tag[43:33]),
        .push_rsp_status   (push_rsp_status[7:6]),
        .push_rsp_credit   (push_rsp_credit[3]),
        .acq_valid         (acq_valid[3]),
        .acq_ready         (acq_ready[3]),
        .acq_pool          (acq_pool[23:18]),
        .acq_wb            (acq_wb[3]),
        .fill_valid        (fill_valid[3]),
        .fill_pool         (fill_pool),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_dirty        (fill_dirty),
        .fill_wbdone_valid (fill_wbdone_valid[3]),
        .fill_wbdone_pool  (fill_wbdone_pool),
        .snp_valid         (snp_valid[3]),
        .snp_ready         (snp_ready[3]),
        .snp_pool          (snp_pool),
        .snp_rsp_valid     (snp_rsp_valid[3]),
        .snp_rsp_pool      (snp_rsp_pool[23:18]),
        .snp_rsp_state     (snp_rsp_state[7:6]),
        .snp_dat_valid     (snp_dat_valid[3]),
        .snp_dat_pool      (snp_dat_pool[23:18]),
        .snp_dat_wb        (snp_dat_wb[3]),
        .snp_dat_data      (snp_dat_data[511:384]),
        .snp_dat_last      (snp_dat_last[3]),
        .refill_valid      (refill_valid[3]),
        .refill_ready      (refill_ready[3]),
        .refill_pool       (refill_pool[23:18]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_ready         (cfg_ready[3]),
        .cfg_write         (cfg_write),
        .cfg_pool          (cfg_pool),
        .cfg_data          (cfg_data),
        .cfg_rsp_valid     (cfg_rsp_valid[3]),
        .cfg_rsp_data      (cfg_rsp_data[71:54])
    );

    // The top's own chains are stitched after placement
    assign scan_out[35:32] = 4'd0;

endmodule
