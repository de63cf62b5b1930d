// ----------------------------------------------------------------------
// bpa_slice_egress.v
// Response queues, credits, refill requests and pool status
// ----------------------------------------------------------------------

module bpa_slice_egress #(
    parameter POOLS = 64
) (
    input  wire          clk,
    input  wire          rst_n,

    // Memory stage results
    input  wire          m_pop_valid,
    input  wire [9:0]    m_pop_tag,
    input  wire [31:0]   m_pop_handle,
    input  wire [1:0]    m_pop_status,
    input  wire          m_push_valid,
    input  wire [10:0]   m_push_tag,
    input  wire [1:0]    m_push_status,

    // Operations entering the header stage from ingress
    input  wire          pop_issue,
    input  wire          push_issue,
    output wire          pop_space,
    output wire          push_space,

    // Response ports
    output wire          pop_rsp_valid,
    output wire [9:0]    pop_rsp_tag,
    output wire [31:0]   pop_rsp_handle,
    output wire [1:0]    pop_rsp_status,
    input  wire          pop_credit,
    output wire          push_rsp_valid,
    output wire [10:0]   push_rsp_tag,
    output wire [1:0]    push_rsp_status,
    input  wire          push_credit,

    // Slow header port
    input  wire          m_line_valid,
    input  wire [63:0]   m_line_sel,
    output wire [63:0]   slow_sel,
    input  wire [2:0]    slow_state,
    input  wire [3:0]    slow_count,
    input  wire [8:0]    slow_depth,
    input  wire          slow_enable,
    input  wire          slow_pending,
    input  wire [11:0]   slow_mark,

    // Configuration operations
    input  wire          cfg_in_valid,
    input  wire          cfg_in_write,
    input  wire [5:0]    cfg_in_pool,
    input  wire [20:0]   cfg_in_data,
    output wire          cfg_in_clear,
    output wire [63:0]   cfg_sel,
    output wire [20:0]   cfg_value,
    output reg           cfg_rsp_valid,
    output reg  [17:0]   cfg_rsp_data,

    // DMA refill requests
    output reg           refill_valid,
    input  wire          refill_ready,
    output reg  [5:0]    refill_pool,
    output wire [63:0]   pending_set,

    // Backing row on its way to a line
    input  wire          row_busy,
    input  wire [5:0]    row_pool
);

    // ==================================================================
    // Pop response queue
    // ==================================================================

    // The deficit counts responses owed minus credits held, starting at -8.
    // A new operation enters only while it is below the queue depth, so the
    // queue can always take every response owed and nothing past ingress stalls.
    reg  [43:0] pop_entry [0:3];
    reg  [1:0]  pop_wr;
    reg  [1:0]  pop_rd;
    reg  [2:0]  pop_used;
    reg  [3:0]  pop_credits;
    reg  [4:0]  pop_deficit;

    wire pop_send = (pop_used != 3'd0) & (pop_credits != 4'd0);

    // The issue decision arrives late, so both next values are ready for it
    wire [4:0] pop_deficit_hold = pop_deficit - {4'd0, pop_credit};
    wire [4:0] pop_deficit_up   = pop_deficit_hold + 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_wr      <= 2'd0;
            pop_rd      <= 2'd0;
            pop_used    <= 3'd0;
            pop_credits <= 4'd8;
            pop_deficit <= 5'b11000;
        end else begin
            if (m_pop_valid)
                pop_wr <= pop_wr + 2'd1;
            if (pop_send)
                pop_rd <= pop_rd + 2'd1;
            pop_used    <= pop_used + {2'd0, m_pop_valid} - {2'd0, pop_send};
            pop_credits <= pop_credits + {3'd0, pop_credit} - {3'd0, pop_send};
            pop_deficit <= pop_issue ? pop_deficit_up : pop_deficit_hold;
        end
    end

    always @(posedge clk) begin
        if (m_pop_valid)
            pop_entry[pop_wr] <= {m_pop_status, m_pop_handle, m_pop_tag};
    end

    assign pop_space      = pop_deficit[4] | (pop_deficit[3:2] == 2'd0);
    assign pop_rsp_valid  = rst_n & pop_send;
    assign pop_rsp_tag    = pop_entry[pop_rd][9:0];
    assign pop_rsp_handle = pop_entry[pop_rd][41:10];
    assign pop_rsp_status = pop_entry[pop_rd][43:42];

    // ==================================================================
    // Push response queue
    // ==================================================================

    reg  [12:0] push_entry [0:3];
    reg  [1:0]  push_wr;
    reg  [1:0]  push_rd;
    reg  [2:0]  push_used;
    reg  [3:0]  push_credits;
    reg  [4:0]  push_deficit;

    wire push_send = (push_used != 3'd0) & (push_credits != 4'd0);

    wire [4:0] push_deficit_hold = push_deficit - {4'd0, push_credit};
    wire [4:0] push_deficit_up   = push_deficit_hold + 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_wr      <= 2'd0;
            push_rd      <= 2'd0;
            push_used    <= 3'd0;
            push_credits <= 4'd8;
            push_deficit <= 5'b11000;
        end else begin
            if (m_push_valid)
                push_wr <= push_wr + 2'd1;
            if (push_send)
                push_rd <= push_rd + 2'd1;
            push_used    <= push_used + {2'd0, m_push_valid} - {2'd0, push_send};
            push_credits <= push_credits + {3'd0, push_credit} - {3'd0, push_send};
            push_deficit <= push_issue ? push_deficit_up : push_deficit_hold;
        end
    end

    always @(posedge clk) begin
        if (m_push_valid)
            push_entry[push_wr] <= {m_push_status, m_push_tag};
    end

    assign push_space      = push_deficit[4] | (push_deficit[3:2] == 2'd0);
    assign push_rsp_valid  = rst_n & push_send;
    assign push_rsp_tag    = push_entry[push_rd][10:0];
    assign push_rsp_status = push_entry[push_rd][12:11];

    // ==================================================================
    // Configuration
    // ==================================================================

    reg          cfg_act;
    reg          cfg_write_act;
    reg  [63:0]  cfg_act_sel;
    reg  [20:0]  cfg_act_value;

    // The line overlay takes the slow port first; a status read then waits
    wire cfg_read_now  = cfg_act & ~cfg_write_act & ~m_line_valid;
    wire cfg_done      = cfg_act & (cfg_write_act | ~m_line_valid);

    assign cfg_in_clear = cfg_in_valid & ~cfg_act;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_act       <= 1'b0;
            cfg_rsp_valid <= 1'b0;
        end else begin
            if (cfg_in_clear)
                cfg_act <= 1'b1;
            else if (cfg_done)
                cfg_act <= 1'b0;
            cfg_rsp_valid <= cfg_done;
        end
    end

    always @(posedge clk) begin
        if (cfg_in_clear) begin
            cfg_write_act <= cfg_in_write;
            cfg_act_sel   <= 64'd1 << cfg_in_pool;
            cfg_act_value <= cfg_in_data;
        end
        cfg_rsp_data <= cfg_write_act ? 18'd0 :
                        {slow_pending, slow_enable, slow_depth, slow_count, slow_state};
    end

    assign cfg_sel   = (cfg_act & cfg_write_act) ? cfg_act_sel : 64'd0;
    assign cfg_value = cfg_act_value;

    // ==================================================================
    // DMA refill requests, one pool looked at per free slow-port cycle
    // ==================================================================

    reg  [5:0]  scan_ptr;
    reg  [63:0] scan_sel;
    reg         eval_valid;
    reg  [5:0]  eval_pool;
    reg  [8:0]  eval_depth;
    reg  [3:0]  eval_count;
    reg  [11:0] eval_mark;
    reg         eval_enable;
    reg         eval_pending;
    reg         eval_full;

    wire eval_hit;
    wire scan_read = ~m_line_valid & ~(cfg_act & ~cfg_write_act) & ~refill_valid;
    localparam [5:0] LAST_POOL = POOLS[5:0] - 6'd1;
    wire [5:0] scan_next = (scan_ptr == LAST_POOL) ? 6'd0 : scan_ptr + 6'd1;

    assign slow_sel = m_line_valid ? m_line_sel : (cfg_read_now ? cfg_act_sel : scan_sel);

    // The read in the cycle of a hit is lost behind the raised request, so
    // the pointer stays on that pool and reads it again after the request.
    always @(posedge clk) begin
        if (!rst_n) begin
            scan_ptr   <= 6'd0;
            scan_sel   <= 64'd1;
            eval_valid <= 1'b0;
        end else begin
            eval_valid <= scan_read;
            if (scan_read & ~eval_hit) begin
                scan_ptr <= scan_next;
                scan_sel <= 64'd1 << scan_next;
            end
        end
    end

    always @(posedge clk) begin
        eval_pool    <= scan_ptr;
        eval_depth   <= slow_depth;
        eval_count   <= slow_count;
        eval_mark    <= slow_mark;
        eval_enable  <= slow_enable;
        eval_pending <= slow_pending;
        eval_full    <= ~(~slow_state[2] & slow_state[1]) | (row_busy & (row_pool == scan_ptr));
    end

    // A line that is not held, or that waits for a backing row, counts as
    // full, since its header count can be below the pool's own.
    wire [3:0]  eval_line  = eval_full ? 4'd15 : eval_count;
    wire [12:0] eval_total = {1'b0, eval_depth, 3'b000} + {9'd0, eval_line};
    assign eval_hit = eval_valid & eval_enable & ~eval_pending & (eval_mark != 12'd0) &
                      (eval_total < {1'b0, eval_mark});
    wire refill_handshake = refill_valid & refill_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            refill_valid <= 1'b0;
        end else if (refill_handshake) begin
            refill_valid <= 1'b0;
        end else if (eval_hit) begin
            refill_valid <= 1'b1;
        end
        if (~refill_valid & eval_hit)
            refill_pool <= eval_pool;
    end

    assign pending_set = refill_handshake ? (64'd1 << refill_pool) : 64'd0;

endmodule
