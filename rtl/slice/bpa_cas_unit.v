// ----------------------------------------------------------------------
// bpa_cas_unit.v
// Operation issue and one-cycle header read-modify-write
// ----------------------------------------------------------------------

module bpa_cas_unit (
    input  wire          clk,
    input  wire          rst_n,

    // Ingress heads
    input  wire          in_pop_valid,
    input  wire [5:0]    in_pop_pool,
    input  wire [9:0]    in_pop_tag,
    output wire          in_pop_take,
    input  wire          in_push_valid,
    input  wire [5:0]    in_push_pool,
    input  wire [31:0]   in_push_handle,
    input  wire [10:0]   in_push_tag,
    input  wire          in_push_last,
    output wire          in_push_take,

    // Replay candidates
    input  wire          rp_pop_valid,
    input  wire [1:0]    rp_pop_index,
    input  wire [5:0]    rp_pop_pool,
    input  wire [9:0]    rp_pop_tag,
    input  wire          rp_pop_room,
    output wire          rp_pop_take,
    input  wire          rp_push_valid,
    input  wire [1:0]    rp_push_index,
    input  wire [5:0]    rp_push_pool,
    input  wire [31:0]   rp_push_handle,
    input  wire [10:0]   rp_push_tag,
    input  wire          rp_push_last,
    input  wire          rp_push_room,
    output wire          rp_push_take,

    // Response space from egress
    input  wire          pop_space,
    input  wire          push_space,

    // Side operation requests
    input  wire          fill_request,
    input  wire [5:0]    fill_pool,
    input  wire [3:0]    fill_count,
    input  wire [27:0]   fill_gen,
    input  wire          fill_dirty,
    input  wire          fill_hold,
    input  wire          snoop_request,
    input  wire [5:0]    snoop_pool,
    output wire          snoop_grant,
    input  wire          writeback_request,
    input  wire [5:0]    writeback_pool,
    output wire          writeback_grant,
    input  wire [63:0]   line_hold_sel,

    // Backing stack decisions
    input  wire [63:0]   low_vec,
    input  wire [63:0]   high_vec,
    input  wire          refill_busy,
    input  wire [5:0]    refill_pool,
    input  wire          spill_busy,
    input  wire          free_any,
    input  wire [31:0]   refill_top,
    output wire          refill_decide,
    output wire          spill_decide,
    output wire [63:0]   decide_sel,
    output wire [5:0]    decide_pool,
    output wire          refill_done,

    // Header fast ports
    input  wire [3:0]    pop_count,
    input  wire          pop_owned,
    input  wire          pop_enable,
    input  wire          pop_depth_nz,
    input  wire [3:0]    push_count,
    input  wire          push_owned,
    input  wire          push_enable,
    input  wire          push_room,
    input  wire [3:0]    side_count,
    input  wire          side_dirty,

    // Header writes
    output wire [63:0]   pop_sel,
    output wire [63:0]   push_sel,
    output wire [63:0]   side_sel,
    output wire [3:0]    pop_count_new,
    output wire [3:0]    push_count_new,
    output wire [3:0]    side_count_new,
    output wire          pop_change,
    output wire          push_change,
    output wire          side_change,
    output wire          side_fill,
    output wire [27:0]   side_fill_gen,
    output wire          side_state_write,
    output wire [2:0]    side_state,
    output wire [63:0]   need_set,
    output wire [63:0]   pending_clear,
    output wire          side_fill_active,
    output wire [5:0]    side_pool_now,

    // Replay queue updates
    output wire          rq_pop_park,
    output wire          rq_pop_wait,
    output wire          rq_pop_retire,
    output wire          rq_pop_replay,
    output wire [1:0]    rq_pop_index,
    output wire [5:0]    rq_pop_pool,
    output wire [9:0]    rq_pop_tag,
    output wire          rq_push_park,
    output wire          rq_push_wait,
    output wire          rq_push_retire,
    output wire          rq_push_replay,
    output wire [1:0]    rq_push_index,
    output wire [5:0]    rq_push_pool,
    output wire [31:0]   rq_push_handle,
    output wire [10:0]   rq_push_tag,
    output wire          rq_push_last,

    // Line store ports
    output wire          line_rd_en,
    output wire [5:0]    line_rd_addr,
    output wire          line_wr_en,
    output wire [5:0]    line_wr_addr,
    output wire          line_wr_fill,
    output wire          line_wr_refill,
    output wire          line_wr_extra,
    output wire [3:0]    line_wr_base,
    output wire [31:0]   line_wr_handle,

    // Memory stage
    output reg           m_pop_valid,
    output reg  [9:0]    m_pop_tag,
    output reg  [1:0]    m_pop_status,
    output reg           m_pop_from_line,
    output reg  [3:0]    m_pop_word,
    output reg  [31:0]   m_pop_value,
    output reg           m_push_valid,
    output reg  [10:0]   m_push_tag,
    output reg  [1:0]    m_push_status,
    output reg           m_spill_valid,
    output reg  [3:0]    m_spill_base,
    output reg           m_spill_push,
    output reg  [31:0]   m_spill_handle,
    output reg           m_line_valid,
    output reg  [63:0]   m_line_sel,
    output reg           m_line_dirty
);

    localparam SIDE_NONE   = 3'd0;
    localparam SIDE_REFILL = 3'd1;
    localparam SIDE_SPILL  = 3'd2;
    localparam SIDE_FILL   = 3'd3;
    localparam SIDE_SNOOP  = 3'd4;
    localparam SIDE_WBACK  = 3'd5;

    localparam ST_UC  = 3'd2;
    localparam ST_UD  = 3'd3;
    localparam ST_SNP = 3'd4;
    localparam ST_WB  = 3'd5;

    localparam RSP_OK       = 2'd0;
    localparam RSP_EMPTY    = 2'd1;
    localparam RSP_DISABLED = 2'd2;
    localparam RSP_INVALID  = 2'd3;

    // ==================================================================
    // Header stage registers
    // ==================================================================

    reg          hp_valid;
    reg  [5:0]   hp_pool;
    reg  [63:0]  hp_sel;
    reg  [9:0]   hp_tag;
    reg          hp_replay;
    reg  [1:0]   hp_index;

    reg          hq_valid;
    reg  [5:0]   hq_pool;
    reg  [63:0]  hq_sel;
    reg  [31:0]  hq_handle;
    reg          hq_nonzero;
    reg  [10:0]  hq_tag;
    reg          hq_last;
    reg          hq_replay;
    reg  [1:0]   hq_index;

    reg  [2:0]   hs_kind;
    reg  [5:0]   hs_pool;
    reg  [63:0]  hs_sel;

    reg          same_pq;
    reg          same_ps;
    reg          same_qs;

    reg          refill_reserve;
    reg  [5:0]   refill_reserve_pool;

    // ==================================================================
    // Issue stage: side slot
    // ==================================================================

    // Fixed priority: reserved refill write, fill, snoop, writeback, spill
    wire slot_taken_early = refill_reserve | fill_request;

    assign snoop_grant     = snoop_request & ~slot_taken_early;
    assign writeback_grant = writeback_request & ~slot_taken_early & ~snoop_request;

    wire h_line_read_side = (hs_kind == SIDE_SNOOP) | (hs_kind == SIDE_WBACK);
    wire [63:0] side_block = h_line_read_side ? hs_sel : 64'd0;

    // A pool with a snoop waiting gets no new refill, so the refill decision
    // does not wait for the snoop request.
    wire [63:0] refill_cands = low_vec & ~side_block & ~line_hold_sel;
    wire [63:0] spill_cands  = high_vec & ~side_block &
                               ~((refill_busy | refill_reserve) ? (64'd1 << refill_pool) : 64'd0);

    wire any_refill = |refill_cands;
    wire any_spill  = |spill_cands;

    assign refill_decide = any_refill & ~refill_busy & ~refill_reserve & ~fill_hold;

    wire   spill_ready   = any_spill & ~spill_busy & free_any;
    assign spill_decide  = spill_ready & ~slot_taken_early & ~snoop_request & ~writeback_request &
                           ~refill_decide;

    // Lowest candidate by log-depth prefix OR
    function [63:0] first_set;
        input [63:0] x;
        reg   [63:0] p;
        begin
            p = x;
            p = p | {p[62:0], 1'b0};
            p = p | {p[61:0], 2'b0};
            p = p | {p[59:0], 4'b0};
            p = p | {p[55:0], 8'b0};
            p = p | {p[47:0], 16'b0};
            p = p | {p[31:0], 32'b0};
            first_set = x & ~{p[62:0], 1'b0};
        end
    endfunction

    function [5:0] encode;
        input [63:0] x;
        integer k;
        begin
            encode = 6'd0;
            for (k = 0; k < 64; k = k + 1)
                if (x[k])
                    encode = encode | k[5:0];
        end
    endfunction

    wire [63:0] refill_first = first_set(refill_cands);
    wire [63:0] spill_first  = first_set(spill_cands);
    assign decide_sel  = refill_decide ? refill_first : spill_first;
    assign decide_pool = encode(decide_sel);

    reg  [2:0]  next_kind;
    reg  [5:0]  next_pool;
    reg  [63:0] next_sel;

    // The spill takes its one-hot straight from the candidate search
    always @(*) begin
        next_kind = SIDE_NONE;
        next_pool = 6'd0;
        next_sel  = 64'd0;
        if (refill_reserve) begin
            next_kind = SIDE_REFILL;
            next_pool = refill_reserve_pool;
            next_sel  = 64'd1 << refill_reserve_pool;
        end else if (fill_request) begin
            next_kind = SIDE_FILL;
            next_pool = fill_pool;
            next_sel  = 64'd1 << fill_pool;
        end else if (snoop_request) begin
            next_kind = SIDE_SNOOP;
            next_pool = snoop_pool;
            next_sel  = 64'd1 << snoop_pool;
        end else if (writeback_request) begin
            next_kind = SIDE_WBACK;
            next_pool = writeback_pool;
            next_sel  = 64'd1 << writeback_pool;
        end else if (spill_decide) begin
            next_kind = SIDE_SPILL;
            next_pool = decide_pool;
            next_sel  = spill_first;
        end
    end

    // A spill that is ready stalls the pop lane whatever its pool and whether
    // or not it is taken this cycle, so the stall waits neither for the spill
    // pool's encoder nor for the slot priority.
    wire       next_line_read = ~slot_taken_early & (snoop_request | writeback_request);
    wire [5:0] line_read_pool = snoop_request ? snoop_pool : writeback_pool;
    wire       next_write     = slot_taken_early;
    wire [5:0] write_pool     = refill_reserve ? refill_reserve_pool : fill_pool;

    // ==================================================================
    // Issue stage: lanes
    // ==================================================================

    // A replayed operation goes first; a new one needs response and replay room
    wire        pop_use_replay = rp_pop_valid;
    wire [5:0]  pop_pool_next  = pop_use_replay ? rp_pop_pool : in_pop_pool;
    wire        pop_cand       = pop_use_replay | (in_pop_valid & pop_space & rp_pop_room);
    wire        pop_stall      = spill_ready | (next_line_read & (line_read_pool != pop_pool_next));
    wire        pop_issue      = pop_cand & ~pop_stall;

    wire        push_use_replay = rp_push_valid;
    wire [5:0]  push_pool_next  = push_use_replay ? rp_push_pool : in_push_pool;
    wire [31:0] push_handle_next = push_use_replay ? rp_push_handle : in_push_handle;
    wire        push_cand       = push_use_replay | (in_push_valid & push_space & rp_push_room);
    wire        push_stall      = next_write & (write_pool != push_pool_next);
    wire        push_issue      = push_cand & ~push_stall;

    assign rp_pop_take  = pop_issue & pop_use_replay;
    assign in_pop_take  = pop_issue & ~pop_use_replay;
    assign rp_push_take = push_issue & push_use_replay;
    assign in_push_take = push_issue & ~push_use_replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            hp_valid       <= 1'b0;
            hp_sel         <= 64'd0;
            hq_valid       <= 1'b0;
            hq_sel         <= 64'd0;
            hs_kind        <= SIDE_NONE;
            hs_sel         <= 64'd0;
            same_pq        <= 1'b0;
            same_ps        <= 1'b0;
            same_qs        <= 1'b0;
            refill_reserve <= 1'b0;
        end else begin
            hp_valid       <= pop_issue;
            hp_sel         <= pop_issue ? (64'd1 << pop_pool_next) : 64'd0;
            hq_valid       <= push_issue;
            hq_sel         <= push_issue ? (64'd1 << push_pool_next) : 64'd0;
            hs_kind        <= next_kind;
            hs_sel         <= next_sel;
            same_pq        <= pop_issue & push_issue & (pop_pool_next == push_pool_next);
            same_ps        <= pop_issue & (next_kind != SIDE_NONE) & (pop_pool_next == next_pool);
            same_qs        <= push_issue & (next_kind != SIDE_NONE) & (push_pool_next == next_pool);
            refill_reserve <= refill_decide;
        end
    end

    always @(posedge clk) begin
        hp_pool    <= pop_pool_next;
        hp_tag     <= pop_use_replay ? rp_pop_tag : in_pop_tag;
        hp_replay  <= pop_use_replay;
        hp_index   <= rp_pop_index;
        hq_pool    <= push_pool_next;
        hq_handle  <= push_handle_next;
        hq_nonzero <= |push_handle_next;
        hq_tag     <= push_use_replay ? rp_push_tag : in_push_tag;
        hq_last    <= push_use_replay ? rp_push_last : in_push_last;
        hq_replay  <= push_use_replay;
        hq_index   <= rp_push_index;
        hs_pool    <= next_pool;
        if (refill_decide)
            refill_reserve_pool <= decide_pool;
    end

    // ==================================================================
    // Header stage: outcomes
    // ==================================================================

    wire s_refill = (hs_kind == SIDE_REFILL);
    wire s_spill  = (hs_kind == SIDE_SPILL);
    wire s_fill   = (hs_kind == SIDE_FILL);
    wire s_snoop  = (hs_kind == SIDE_SNOOP);
    wire s_wback  = (hs_kind == SIDE_WBACK);
    wire s_read   = s_snoop | s_wback;

    // Pop
    wire p_not_owned   = ~pop_owned | (same_ps & s_read);
    wire pq_join       = same_pq & hq_nonzero;
    wire p_refill_join = same_ps & s_refill;
    wire p_has         = |pop_count;
    wire p_refill_wait = refill_busy & (refill_pool == hp_pool);
    wire p_wait        = pop_depth_nz | p_refill_wait;

    wire p_disabled  = ~pop_enable;
    wire p_park_line = ~p_disabled & p_not_owned;
    wire p_live      = ~p_disabled & ~p_not_owned;
    wire p_ok        = p_live & (pq_join | p_refill_join | p_has);
    wire p_park_wait = p_live & ~pq_join & ~p_refill_join & ~p_has & p_wait;
    wire p_park      = hp_valid & (p_park_line | p_park_wait);
    wire pop_take    = hp_valid & p_ok & ~pq_join;

    reg  [1:0] p_status;
    always @(*) begin
        if (p_disabled)
            p_status = RSP_DISABLED;
        else if (p_ok)
            p_status = RSP_OK;
        else
            p_status = RSP_EMPTY;
    end

    // Push; handle 0 is checked before the pool
    wire q_last_only  = ~hq_nonzero & hq_last;
    wire q_invalid    = ~hq_nonzero & ~hq_last;
    wire q_disabled   = hq_nonzero & ~push_enable;
    wire q_not_owned  = ~push_owned | (same_qs & s_read);
    wire q_live       = hq_nonzero & push_enable & ~q_not_owned;
    wire q_merge      = same_qs & (s_spill | s_refill);
    wire q_full       = &push_count;
    wire q_wait       = push_room & free_any;

    wire q_park_line  = hq_nonzero & push_enable & q_not_owned;
    wire q_park_wait  = q_live & ~same_pq & ~q_merge & q_full & q_wait;
    wire q_park       = hq_valid & (q_park_line | q_park_wait);
    wire q_store_ok   = q_live & ~same_pq & (q_merge | ~q_full);
    wire push_store   = hq_valid & q_store_ok;

    reg  [1:0] q_status;
    always @(*) begin
        if (q_last_only)
            q_status = RSP_OK;
        else if (q_invalid)
            q_status = RSP_INVALID;
        else if (q_disabled)
            q_status = RSP_DISABLED;
        else if (q_live & (same_pq | q_store_ok))
            q_status = RSP_OK;
        else
            q_status = RSP_EMPTY;
    end

    // ==================================================================
    // Header stage: counts
    // ==================================================================

    wire [3:0] d_pop  = pop_take ? 4'hF : 4'h0;
    wire [3:0] d_push = push_store ? 4'h1 : 4'h0;
    // Plus eight and minus eight are the same modulo 16
    wire [3:0] d_side = {s_refill | s_spill, 3'b000};

    assign pop_count_new  = pop_count + d_pop + (same_pq ? d_push : 4'h0) + (same_ps ? d_side : 4'h0);
    assign push_count_new = push_count + d_push + (same_pq ? d_pop : 4'h0) + (same_qs ? d_side : 4'h0);
    assign side_count_new = s_fill ? fill_count :
                            side_count + d_side + (same_ps ? d_pop : 4'h0) + (same_qs ? d_push : 4'h0);

    assign pop_change  = pop_take | (same_pq & push_store) | (same_ps & (s_refill | s_spill));
    assign push_change = push_store | (same_pq & pop_take) | (same_qs & (s_refill | s_spill));
    assign side_change = s_refill | s_spill;

    assign pop_sel          = hp_sel;
    assign push_sel         = hq_sel;
    assign side_sel         = hs_sel;
    assign side_fill        = s_fill;
    assign side_fill_gen    = fill_gen;
    assign side_state_write = s_fill | s_snoop | s_wback;
    assign side_state       = s_fill ? (fill_dirty ? ST_UD : ST_UC) : (s_snoop ? ST_SNP : ST_WB);
    assign side_fill_active = s_fill;
    assign side_pool_now    = hs_pool;
    assign refill_done      = s_refill;

    assign need_set      = (hp_sel & {64{hp_valid & p_park_line}}) |
                           (hq_sel & {64{hq_valid & q_park_line}});
    assign pending_clear = hq_sel & {64{hq_valid & hq_last & ~q_park}};

    // ==================================================================
    // Header stage: line store ports
    // ==================================================================

    // Joined or parked pops read nothing, so a read never meets a write of its line
    wire rd_side = s_spill | s_read;
    wire rd_pop  = hp_valid & ~(same_pq & hq_valid & hq_nonzero) & ~(same_ps & (s_refill | s_fill));

    assign line_rd_en     = rd_side | rd_pop;
    assign line_rd_addr   = rd_side ? hs_pool : hp_pool;

    wire wr_push_alone = push_store & ~q_merge;
    assign line_wr_en     = s_fill | s_refill | wr_push_alone;
    assign line_wr_addr   = (s_fill | s_refill) ? hs_pool : hq_pool;
    assign line_wr_fill   = s_fill;
    assign line_wr_refill = s_refill;
    assign line_wr_extra  = same_qs & push_store;
    assign line_wr_base   = s_refill ? side_count : push_count;
    assign line_wr_handle = hq_handle;

    // ==================================================================
    // Replay queue updates
    // ==================================================================

    assign rq_pop_park    = p_park;
    assign rq_pop_wait    = p_park_wait;
    assign rq_pop_retire  = hp_valid & hp_replay & ~p_park;
    assign rq_pop_replay  = hp_replay;
    assign rq_pop_index   = hp_index;
    assign rq_pop_pool    = hp_pool;
    assign rq_pop_tag     = hp_tag;
    assign rq_push_park   = q_park;
    assign rq_push_wait   = q_park_wait;
    assign rq_push_retire = hq_valid & hq_replay & ~q_park;
    assign rq_push_replay = hq_replay;
    assign rq_push_index  = hq_index;
    assign rq_push_pool   = hq_pool;
    assign rq_push_handle = hq_handle;
    assign rq_push_tag    = hq_tag;
    assign rq_push_last   = hq_last;

    // ==================================================================
    // Memory stage registers
    // ==================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            m_pop_valid   <= 1'b0;
            m_push_valid  <= 1'b0;
            m_spill_valid <= 1'b0;
            m_line_valid  <= 1'b0;
        end else begin
            m_pop_valid   <= hp_valid & ~p_park;
            m_push_valid  <= hq_valid & ~q_park;
            m_spill_valid <= s_spill;
            m_line_valid  <= s_read;
        end
    end

    always @(posedge clk) begin
        m_pop_tag       <= hp_tag;
        m_pop_status    <= p_status;
        m_pop_from_line <= p_ok & ~pq_join & ~p_refill_join;
        m_pop_word      <= pop_count - 4'd1;
        m_pop_value     <= ~p_ok ? 32'd0 : (pq_join ? hq_handle : refill_top);
        m_push_tag      <= hq_tag;
        m_push_status   <= q_status;
        m_spill_base    <= side_count_new;
        m_spill_push    <= same_qs & push_store;
        m_spill_handle  <= hq_handle;
        m_line_sel      <= hs_sel;
        m_line_dirty    <= side_dirty;
    end

endmodule
