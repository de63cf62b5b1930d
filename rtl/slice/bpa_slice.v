// ----------------------------------------------------------------------
// bpa_slice.v
// Slice of 64 pools: header, CAS unit, line and backing SRAMs
// ----------------------------------------------------------------------

module bpa_slice #(
    parameter POOLS_PER_SLICE = 48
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

    localparam POOLS = POOLS_PER_SLICE;

    // ==================================================================
    // Interconnect
    // ==================================================================

    // Ingress heads
    wire          in_pop_valid;
    wire [5:0]    in_pop_pool;
    wire [9:0]    in_pop_tag;
    wire          in_pop_take;
    wire          in_push_valid;
    wire [5:0]    in_push_pool;
    wire [31:0]   in_push_handle;
    wire [10:0]   in_push_tag;
    wire          in_push_last;
    wire          in_push_take;
    wire          snoop_valid;
    wire [5:0]    snoop_pool;
    wire          snoop_clear;
    wire          beat_valid;
    wire [5:0]    beat_pool;
    wire [127:0]  beat_data;
    wire          beat_last;
    wire          beat_dirty;
    wire          wbdone_valid;
    wire [5:0]    wbdone_pool;
    wire          setting_valid;
    wire          setting_write;
    wire [5:0]    setting_pool;
    wire [20:0]   setting_data;
    wire          setting_clear;
    wire          pop_credit;
    wire          push_credit;

    // Replay queue
    wire          rp_pop_valid;
    wire [1:0]    rp_pop_index;
    wire [5:0]    rp_pop_pool;
    wire [9:0]    rp_pop_tag;
    wire          rp_pop_room;
    wire          rp_pop_take;
    wire          rp_push_valid;
    wire [1:0]    rp_push_index;
    wire [5:0]    rp_push_pool;
    wire [31:0]   rp_push_handle;
    wire [10:0]   rp_push_tag;
    wire          rp_push_last;
    wire          rp_push_room;
    wire          rp_push_take;
    wire          rq_pop_park;
    wire          rq_pop_wait;
    wire          rq_pop_retire;
    wire          rq_pop_replay;
    wire [1:0]    rq_pop_index;
    wire [5:0]    rq_pop_pool;
    wire [9:0]    rq_pop_tag;
    wire          rq_push_park;
    wire          rq_push_wait;
    wire          rq_push_retire;
    wire          rq_push_replay;
    wire [1:0]    rq_push_index;
    wire [5:0]    rq_push_pool;
    wire [31:0]   rq_push_handle;
    wire [10:0]   rq_push_tag;
    wire          rq_push_last;
    wire          parked_hit;

    // Header writes and reads
    wire [63:0]   pop_sel;
    wire [63:0]   push_sel;
    wire [63:0]   side_sel;
    wire [3:0]    pop_count_new;
    wire [3:0]    push_count_new;
    wire [3:0]    side_count_new;
    wire          pop_change;
    wire          push_change;
    wire          side_change;
    wire          side_fill;
    wire [27:0]   side_fill_gen;
    wire          side_state_write;
    wire [2:0]    side_state;
    wire [63:0]   need_set;
    wire [63:0]   pending_clear;
    wire          side_fill_active;
    wire [5:0]    side_pool_now;
    wire [63:0]   acquire_sel;
    wire [63:0]   snoop_release_sel;
    wire [63:0]   wbdone_sel;
    wire [63:0]   pending_set;
    wire [63:0]   cfg_sel;
    wire [20:0]   cfg_value;
    wire [63:0]   backing_sel;
    wire [7:0]    backing_head;
    wire [8:0]    backing_depth;
    wire [3:0]    pop_count;
    wire          pop_owned;
    wire          pop_enable;
    wire          pop_depth_nz;
    wire [3:0]    push_count;
    wire          push_owned;
    wire          push_enable;
    wire          push_room;
    wire [3:0]    side_count;
    wire          side_dirty;
    wire [7:0]    backing_read_head;
    wire [8:0]    backing_read_depth;
    wire [63:0]   slow_sel;
    wire [2:0]    slow_state;
    wire [3:0]    slow_count;
    wire [27:0]   slow_gen;
    wire [8:0]    slow_depth;
    wire          slow_enable;
    wire          slow_pending;
    wire [11:0]   slow_mark;
    wire [63:0]   owned_vec;
    wire [63:0]   enable_vec;
    wire [63:0]   low_vec;
    wire [63:0]   high_vec;
    wire [63:0]   acquire_vec;
    wire [63:0]   writeback_vec;

    // Side operations
    wire          pop_space;
    wire          push_space;
    wire          fill_request;
    wire [5:0]    fill_pool_packed;
    wire [3:0]    fill_count;
    wire [27:0]   fill_gen;
    wire          fill_dirty_packed;
    wire          fill_hold;
    wire [479:0]  fill_line;
    wire          pack_busy;
    wire [5:0]    pack_pool;
    wire          snoop_request;
    wire          snoop_grant;
    wire          writeback_request;
    wire [5:0]    writeback_pool;
    wire          writeback_grant;
    wire          wb_request;
    wire [5:0]    wb_pool;
    wire          wb_taken;
    wire [63:0]   line_hold_sel;

    // Backing stack
    wire          refill_decide;
    wire          spill_decide;
    wire [63:0]   decide_sel;
    wire [5:0]    decide_pool;
    wire          refill_done;
    wire          refill_busy;
    wire [5:0]    refill_backing_pool;
    wire [255:0]  refill_row;
    wire          spill_busy;
    wire          free_any;
    wire [255:0]  spill_row;

    // Line store and memory stage
    wire          line_rd_en;
    wire [5:0]    line_rd_addr;
    wire          line_wr_en;
    wire [5:0]    line_wr_addr;
    wire          line_wr_fill;
    wire          line_wr_refill;
    wire          line_wr_extra;
    wire [3:0]    line_wr_base;
    wire [31:0]   line_wr_handle;
    wire [511:0]  line_rd_data;
    wire          m_pop_valid;
    wire [9:0]    m_pop_tag;
    wire [1:0]    m_pop_status;
    wire          m_pop_from_line;
    wire [3:0]    m_pop_word;
    wire [31:0]   m_pop_value;
    wire [31:0]   m_pop_handle;
    wire          m_push_valid;
    wire [10:0]   m_push_tag;
    wire [1:0]    m_push_status;
    wire          m_spill_valid;
    wire [3:0]    m_spill_base;
    wire          m_spill_push;
    wire [31:0]   m_spill_handle;
    wire          m_line_valid;
    wire [63:0]   m_line_sel;
    wire          m_line_dirty;

    // Unit outputs gated by reset at the ports
    wire          acq_valid_raw;
    wire          snp_rsp_valid_raw;
    wire          snp_dat_valid_raw;
    wire          refill_valid_raw;
    wire          cfg_rsp_valid_raw;
    wire          pop_rsp_valid_raw;
    wire          push_rsp_valid_raw;

    // ==================================================================
    // Reset
    // ==================================================================

    // The logic takes its reset from a register, which gives the wide reset
    // fan-out a full cycle. Readies and valids are gated by both the port and
    // the register, so nothing is accepted or sent while either is asserted.
    reg  logic_rst_n;

    always @(posedge clk)
        logic_rst_n <= rst_n;

    wire port_enable = rst_n & logic_rst_n;

    // ==================================================================
    // Units
    // ==================================================================

    bpa_slice_ingress u_ingress (
        .clk               (clk),
        .rst_n             (logic_rst_n),
        .port_enable       (port_enable),
        .pop_valid         (pop_valid),
        .pop_ready         (pop_ready),
        .pop_pool          (pop_pool),
        .pop_tag           (pop_tag),
        .head_pop_valid    (in_pop_valid),
        .head_pop_pool     (in_pop_pool),
        .head_pop_tag      (in_pop_tag),
        .head_pop_take     (in_pop_take),
        .push_valid        (push_valid),
        .push_ready        (push_ready),
        .push_pool         (push_pool),
        .push_handle       (push_handle),
        .push_tag          (push_tag),
        .push_last         (push_last),
        .head_push_valid   (in_push_valid),
        .head_push_pool    (in_push_pool),
        .head_push_handle  (in_push_handle),
        .head_push_tag     (in_push_tag),
        .head_push_last    (in_push_last),
        .head_push_take    (in_push_take),
        .snp_valid         (snp_valid),
        .snp_ready         (snp_ready),
        .snp_pool          (snp_pool),
        .snoop_valid       (snoop_valid),
        .snoop_pool        (snoop_pool),
        .snoop_clear       (snoop_clear),
        .fill_valid        (fill_valid),
        .fill_pool         (fill_pool),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_dirty        (fill_dirty),
        .fill_wbdone_valid (fill_wbdone_valid),
        .fill_wbdone_pool  (fill_wbdone_pool),
        .beat_valid        (beat_valid),
        .beat_pool         (beat_pool),
        .beat_data         (beat_data),
        .beat_last         (beat_last),
        .beat_dirty        (beat_dirty),
        .wbdone_valid      (wbdone_valid),
        .wbdone_pool       (wbdone_pool),
        .cfg_valid         (cfg_valid),
        .cfg_ready         (cfg_ready),
        .cfg_write         (cfg_write),
        .cfg_pool          (cfg_pool),
        .cfg_data          (cfg_data),
        .setting_valid     (setting_valid),
        .setting_write     (setting_write),
        .setting_pool      (setting_pool),
        .setting_data      (setting_data),
        .setting_clear     (setting_clear),
        .pop_rsp_credit    (pop_rsp_credit),
        .push_rsp_credit   (push_rsp_credit),
        .pop_credit        (pop_credit),
        .push_credit       (push_credit)
    );

    bpa_hdr_file #(
        .POOLS (POOLS)
    ) u_hdr (
        .clk                (clk),
        .rst_n              (logic_rst_n),
        .scan_en            (scan_en),
        .pop_sel            (pop_sel),
        .push_sel           (push_sel),
        .side_sel           (side_sel),
        .pop_count_new      (pop_count_new),
        .push_count_new     (push_count_new),
        .side_count_new     (side_count_new),
        .pop_change         (pop_change),
        .push_change        (push_change),
        .side_change        (side_change),
        .side_fill          (side_fill),
        .fill_gen           (side_fill_gen),
        .side_state_write   (side_state_write),
        .side_state         (side_state),
        .need_set           (need_set),
        .pending_clear      (pending_clear),
        .acquire_sel        (acquire_sel),
        .release_sel        (snoop_release_sel | wbdone_sel),
        .pending_set        (pending_set),
        .cfg_sel            (cfg_sel),
        .cfg_value          (cfg_value),
        .backing_sel        (backing_sel),
        .backing_head       (backing_head),
        .backing_depth      (backing_depth),
        .pop_count          (pop_count),
        .pop_owned          (pop_owned),
        .pop_enable         (pop_enable),
        .pop_depth_nz       (pop_depth_nz),
        .push_count         (push_count),
        .push_owned         (push_owned),
        .push_enable        (push_enable),
        .push_room          (push_room),
        .side_count         (side_count),
        .side_dirty         (side_dirty),
        .backing_read_sel   (decide_sel),
        .backing_read_head  (backing_read_head),
        .backing_read_depth (backing_read_depth),
        .slow_sel           (slow_sel),
        .slow_state         (slow_state),
        .slow_count         (slow_count),
        .slow_gen           (slow_gen),
        .slow_depth         (slow_depth),
        .slow_enable        (slow_enable),
        .slow_pending       (slow_pending),
        .slow_mark          (slow_mark),
        .owned_vec          (owned_vec),
        .enable_vec         (enable_vec),
        .low_vec            (low_vec),
        .high_vec           (high_vec),
        .acquire_vec        (acquire_vec),
        .writeback_vec      (writeback_vec)
    );

    bpa_cas_unit u_cas (
        .clk               (clk),
        .rst_n             (logic_rst_n),
        .in_pop_valid      (in_pop_valid),
        .in_pop_pool       (in_pop_pool),
        .in_pop_tag        (in_pop_tag),
        .in_pop_take       (in_pop_take),
        .in_push_valid     (in_push_valid),
        .in_push_pool      (in_push_pool),
        .in_push_handle    (in_push_handle),
        .in_push_tag       (in_push_tag),
        .in_push_last      (in_push_last),
        .in_push_take      (in_push_take),
        .rp_pop_valid      (rp_pop_valid),
        .rp_pop_index      (rp_pop_index),
        .rp_pop_pool       (rp_pop_pool),
        .rp_pop_tag        (rp_pop_tag),
        .rp_pop_room       (rp_pop_room),
        .rp_pop_take       (rp_pop_take),
        .rp_push_valid     (rp_push_valid),
        .rp_push_index     (rp_push_index),
        .rp_push_pool      (rp_push_pool),
        .rp_push_handle    (rp_push_handle),
        .rp_push_tag       (rp_push_tag),
        .rp_push_last      (rp_push_last),
        .rp_push_room      (rp_push_room),
        .rp_push_take      (rp_push_take),
        .pop_space         (pop_space),
        .push_space        (push_space),
        .fill_request      (fill_request),
        .fill_pool         (fill_pool_packed),
        .fill_count        (fill_count),
        .fill_gen          (fill_gen),
        .fill_dirty        (fill_dirty_packed),
        .fill_hold         (fill_hold),
        .snoop_request     (snoop_request),
        .snoop_pool        (snoop_pool),
        .snoop_grant       (snoop_grant),
        .writeback_request (writeback_request),
        .writeback_pool    (writeback_pool),
        .writeback_grant   (writeback_grant),
        .line_hold_sel     (line_hold_sel),
        .low_vec           (low_vec),
        .high_vec          (high_vec),
        .refill_busy       (refill_busy),
        .refill_pool       (refill_backing_pool),
        .spill_busy        (spill_busy),
        .free_any          (free_any),
        .refill_top        (refill_row[255:224]),
        .refill_decide     (refill_decide),
        .spill_decide      (spill_decide),
        .decide_sel        (decide_sel),
        .decide_pool       (decide_pool),
        .refill_done       (refill_done),
        .pop_count         (pop_count),
        .pop_owned         (pop_owned),
        .pop_enable        (pop_enable),
        .pop_depth_nz      (pop_depth_nz),
        .push_count        (push_count),
        .push_owned        (push_owned),
        .push_enable       (push_enable),
        .push_room         (push_room),
        .side_count        (side_count),
        .side_dirty        (side_dirty),
        .pop_sel           (pop_sel),
        .push_sel          (push_sel),
        .side_sel          (side_sel),
        .pop_count_new     (pop_count_new),
        .push_count_new    (push_count_new),
        .side_count_new    (side_count_new),
        .pop_change        (pop_change),
        .push_change       (push_change),
        .side_change       (side_change),
        .side_fill         (side_fill),
        .side_fill_gen     (side_fill_gen),
        .side_state_write  (side_state_write),
        .side_state        (side_state),
        .need_set          (need_set),
        .pending_clear     (pending_clear),
        .side_fill_active  (side_fill_active),
        .side_pool_now     (side_pool_now),
        .rq_pop_park       (rq_pop_park),
        .rq_pop_wait       (rq_pop_wait),
        .rq_pop_retire     (rq_pop_retire),
        .rq_pop_replay     (rq_pop_replay),
        .rq_pop_index      (rq_pop_index),
        .rq_pop_pool       (rq_pop_pool),
        .rq_pop_tag        (rq_pop_tag),
        .rq_push_park      (rq_push_park),
        .rq_push_wait      (rq_push_wait),
        .rq_push_retire    (rq_push_retire),
        .rq_push_replay    (rq_push_replay),
        .rq_push_index     (rq_push_index),
        .rq_push_pool      (rq_push_pool),
        .rq_push_handle    (rq_push_handle),
        .rq_push_tag       (rq_push_tag),
        .rq_push_last      (rq_push_last),
        .line_rd_en        (line_rd_en),
        .line_rd_addr      (line_rd_addr),
        .line_wr_en        (line_wr_en),
        .line_wr_addr      (line_wr_addr),
        .line_wr_fill      (line_wr_fill),
        .line_wr_refill    (line_wr_refill),
        .line_wr_extra     (line_wr_extra),
        .line_wr_base      (line_wr_base),
        .line_wr_handle    (line_wr_handle),
        .m_pop_valid       (m_pop_valid),
        .m_pop_tag         (m_pop_tag),
        .m_pop_status      (m_pop_status),
        .m_pop_from_line   (m_pop_from_line),
        .m_pop_word        (m_pop_word),
        .m_pop_value       (m_pop_value),
        .m_push_valid      (m_push_valid),
        .m_push_tag        (m_push_tag),
        .m_push_status     (m_push_status),
        .m_spill_valid     (m_spill_valid),
        .m_spill_base      (m_spill_base),
        .m_spill_push      (m_spill_push),
        .m_spill_handle    (m_spill_handle),
        .m_line_valid      (m_line_valid),
        .m_line_sel        (m_line_sel),
        .m_line_dirty      (m_line_dirty)
    );

    bpa_replay_queue u_replay (
        .clk             (clk),
        .rst_n           (logic_rst_n),
        .owned_vec       (owned_vec),
        .enable_vec      (enable_vec),
        .pop_park        (rq_pop_park),
        .pop_wait        (rq_pop_wait),
        .pop_retire      (rq_pop_retire),
        .pop_replay      (rq_pop_replay),
        .pop_index       (rq_pop_index),
        .pop_pool        (rq_pop_pool),
        .pop_tag         (rq_pop_tag),
        .push_park       (rq_push_park),
        .push_wait       (rq_push_wait),
        .push_retire     (rq_push_retire),
        .push_replay     (rq_push_replay),
        .push_index      (rq_push_index),
        .push_pool       (rq_push_pool),
        .push_handle     (rq_push_handle),
        .push_tag        (rq_push_tag),
        .push_last       (rq_push_last),
        .pop_valid       (rp_pop_valid),
        .pop_sel_index   (rp_pop_index),
        .pop_sel_pool    (rp_pop_pool),
        .pop_sel_tag     (rp_pop_tag),
        .pop_room        (rp_pop_room),
        .pop_take        (rp_pop_take),
        .push_valid      (rp_push_valid),
        .push_sel_index  (rp_push_index),
        .push_sel_pool   (rp_push_pool),
        .push_sel_handle (rp_push_handle),
        .push_sel_tag    (rp_push_tag),
        .push_sel_last   (rp_push_last),
        .push_room       (rp_push_room),
        .push_take       (rp_push_take),
        .query_pool      (snoop_pool),
        .query_hit       (parked_hit)
    );

    bpa_line_store u_line (
        .clk        (clk),
        .rd_en      (line_rd_en),
        .rd_addr    (line_rd_addr),
        .rd_data    (line_rd_data),
        .wr_en      (line_wr_en),
        .wr_addr    (line_wr_addr),
        .wr_fill    (line_wr_fill),
        .wr_refill  (line_wr_refill),
        .wr_extra   (line_wr_extra),
        .wr_base    (line_wr_base),
        .wr_handle  (line_wr_handle),
        .refill_row (refill_row),
        .fill_line  (fill_line)
    );

    bpa_handle_extract u_extract (
        .line          (line_rd_data),
        .pop_from_line (m_pop_from_line),
        .pop_word      (m_pop_word),
        .pop_value     (m_pop_value),
        .pop_handle    (m_pop_handle),
        .spill_base    (m_spill_base),
        .spill_push    (m_spill_push),
        .spill_handle  (m_spill_handle),
        .spill_row     (spill_row)
    );

    bpa_backing_stack u_backing (
        .clk            (clk),
        .rst_n          (logic_rst_n),
        .scan_en        (scan_en),
        .refill_decide  (refill_decide),
        .spill_decide   (spill_decide),
        .decide_sel     (decide_sel),
        .decide_pool    (decide_pool),
        .read_head      (backing_read_head),
        .read_depth     (backing_read_depth),
        .spill_load     (m_spill_valid),
        .spill_row_data (spill_row),
        .refill_done    (refill_done),
        .refill_busy    (refill_busy),
        .refill_pool    (refill_backing_pool),
        .refill_row     (refill_row),
        .spill_busy     (spill_busy),
        .free_any       (free_any),
        .backing_sel    (backing_sel),
        .backing_head   (backing_head),
        .backing_depth  (backing_depth)
    );

    bpa_snoop_responder u_snoop (
        .clk               (clk),
        .rst_n             (logic_rst_n),
        .scan_en           (scan_en),
        .snoop_valid       (snoop_valid),
        .snoop_pool        (snoop_pool),
        .snoop_clear       (snoop_clear),
        .owned_vec         (owned_vec),
        .writeback_vec     (writeback_vec),
        .cfg_sel           (cfg_sel),
        .pack_busy         (pack_busy),
        .pack_pool         (pack_pool),
        .side_fill_active  (side_fill_active),
        .side_pool_now     (side_pool_now),
        .parked_hit        (parked_hit),
        .refill_busy       (refill_busy),
        .refill_pool       (refill_backing_pool),
        .snoop_request     (snoop_request),
        .snoop_grant       (snoop_grant),
        .writeback_request (writeback_request),
        .writeback_pool    (writeback_pool),
        .writeback_grant   (writeback_grant),
        .line_hold_sel     (line_hold_sel),
        .m_line_valid      (m_line_valid),
        .m_line_dirty      (m_line_dirty),
        .line              (line_rd_data[479:0]),
        .line_count        (slow_count),
        .line_gen          (slow_gen),
        .wb_request        (wb_request),
        .wb_pool           (wb_pool),
        .wb_taken          (wb_taken),
        .rsp_valid         (snp_rsp_valid_raw),
        .rsp_pool          (snp_rsp_pool),
        .rsp_state         (snp_rsp_state),
        .dat_valid         (snp_dat_valid_raw),
        .dat_pool          (snp_dat_pool),
        .dat_wb            (snp_dat_wb),
        .dat_data          (snp_dat_data),
        .dat_last          (snp_dat_last),
        .release_sel       (snoop_release_sel)
    );

    bpa_acquire u_acquire (
        .clk          (clk),
        .rst_n        (logic_rst_n),
        .scan_en      (scan_en),
        .acq_valid    (acq_valid_raw),
        .acq_ready    (acq_ready),
        .acq_pool     (acq_pool),
        .acq_wb       (acq_wb),
        .acquire_vec  (acquire_vec),
        .wb_request   (wb_request),
        .wb_pool      (wb_pool),
        .wb_taken     (wb_taken),
        .acquire_sel  (acquire_sel),
        .beat_valid   (beat_valid),
        .beat_pool    (beat_pool),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .beat_dirty   (beat_dirty),
        .fill_request (fill_request),
        .fill_pool    (fill_pool_packed),
        .fill_count   (fill_count),
        .fill_gen     (fill_gen),
        .fill_dirty   (fill_dirty_packed),
        .fill_hold    (fill_hold),
        .fill_line    (fill_line),
        .pack_busy    (pack_busy),
        .pack_pool    (pack_pool),
        .wbdone_valid (wbdone_valid),
        .wbdone_pool  (wbdone_pool),
        .wbdone_sel   (wbdone_sel)
    );

    bpa_slice_egress #(
        .POOLS (POOLS)
    ) u_egress (
        .clk             (clk),
        .rst_n           (logic_rst_n),
        .m_pop_valid     (m_pop_valid),
        .m_pop_tag       (m_pop_tag),
        .m_pop_handle    (m_pop_handle),
        .m_pop_status    (m_pop_status),
        .m_push_valid    (m_push_valid),
        .m_push_tag      (m_push_tag),
        .m_push_status   (m_push_status),
        .pop_issue       (in_pop_take),
        .push_issue      (in_push_take),
        .pop_space       (pop_space),
        .push_space      (push_space),
        .pop_rsp_valid   (pop_rsp_valid_raw),
        .pop_rsp_tag     (pop_rsp_tag),
        .pop_rsp_handle  (pop_rsp_handle),
        .pop_rsp_status  (pop_rsp_status),
        .pop_credit      (pop_credit),
        .push_rsp_valid  (push_rsp_valid_raw),
        .push_rsp_tag    (push_rsp_tag),
        .push_rsp_status (push_rsp_status),
        .push_credit     (push_credit),
        .m_line_valid    (m_line_valid),
        .m_line_sel      (m_line_sel),
        .slow_sel        (slow_sel),
        .slow_state      (slow_state),
        .slow_count      (slow_count),
        .slow_depth      (slow_depth),
        .slow_enable     (slow_enable),
        .slow_pending    (slow_pending),
        .slow_mark       (slow_mark),
        .cfg_in_valid    (setting_valid),
        .cfg_in_write    (setting_write),
        .cfg_in_pool     (setting_pool),
        .cfg_in_data     (setting_data),
        .cfg_in_clear    (setting_clear),
        .cfg_sel         (cfg_sel),
        .cfg_value       (cfg_value),
        .cfg_rsp_valid   (cfg_rsp_valid_raw),
        .cfg_rsp_data    (cfg_rsp_data),
        .refill_valid    (refill_valid_raw),
        .refill_ready    (refill_ready),
        .refill_pool     (refill_pool),
        .pending_set     (pending_set),
        .row_busy        (refill_busy),
        .row_pool        (refill_backing_pool)
    );

    // ==================================================================
    // Port gating and scan
    // ==================================================================

    assign acq_valid      = port_enable & acq_valid_raw;
    assign snp_rsp_valid  = port_enable & snp_rsp_valid_raw;
    assign snp_dat_valid  = port_enable & snp_dat_valid_raw;
    assign refill_valid   = port_enable & refill_valid_raw;
    assign cfg_rsp_valid  = port_enable & cfg_rsp_valid_raw;
    assign pop_rsp_valid  = port_enable & pop_rsp_valid_raw;
    assign push_rsp_valid = port_enable & push_rsp_valid_raw;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
