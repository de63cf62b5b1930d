// ----------------------------------------------------------------------
// bpa_replay_queue.v
// Parked pops and pushes waiting for their line
// ----------------------------------------------------------------------

module bpa_replay_queue (
    input  wire          clk,
    input  wire          rst_n,

    // Pools whose parked operations may run again
    input  wire [63:0]   owned_vec,
    input  wire [63:0]   enable_vec,

    // Parking and retiring from the header stage
    input  wire          pop_park,
    input  wire          pop_wait,
    input  wire          pop_retire,
    input  wire          pop_replay,
    input  wire [1:0]    pop_index,
    input  wire [5:0]    pop_pool,
    input  wire [9:0]    pop_tag,
    input  wire          push_park,
    input  wire          push_wait,
    input  wire          push_retire,
    input  wire          push_replay,
    input  wire [1:0]    push_index,
    input  wire [5:0]    push_pool,
    input  wire [31:0]   push_handle,
    input  wire [10:0]   push_tag,
    input  wire          push_last,

    // Replay candidates to the issue stage
    output wire          pop_valid,
    output wire [1:0]    pop_sel_index,
    output wire [5:0]    pop_sel_pool,
    output wire [9:0]    pop_sel_tag,
    output wire          pop_room,
    input  wire          pop_take,
    output wire          push_valid,
    output wire [1:0]    push_sel_index,
    output wire [5:0]    push_sel_pool,
    output wire [31:0]   push_sel_handle,
    output wire [10:0]   push_sel_tag,
    output wire          push_sel_last,
    output wire          push_room,
    input  wire          push_take,

    // Snoop query: operations parked for the line that will run first
    input  wire [5:0]    query_pool,
    output wire          query_hit
);

    // Registered per entry, so an entry becomes runnable one cycle after its
    // pool is filled or disabled; the snoop responder covers that cycle. A new
    // entry starts not runnable and reads its own pool from the next cycle.
    wire [63:0] runnable_vec = owned_vec | ~enable_vec;
    reg  [3:0]  pop_runnable;
    reg  [3:0]  push_runnable;

    // A new operation takes a free entry; a replayed one keeps its own
    wire        pop_alloc  = pop_park & ~pop_replay;
    wire        push_alloc = push_park & ~push_replay;

    // ==================================================================
    // Pop entries
    // ==================================================================

    reg  [3:0]  pv;
    reg  [3:0]  pf;
    reg  [3:0]  pw;
    reg  [5:0]  ppool [0:3];
    reg  [9:0]  ptag  [0:3];

    wire [1:0]  pop_free  = ~pv[0] ? 2'd0 : ~pv[1] ? 2'd1 : ~pv[2] ? 2'd2 : 2'd3;
    wire [3:0]  pop_ready_vec;
    wire [3:0]  pop_hit_vec;
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_pop
            localparam [1:0] SLOT = k;

            assign pop_ready_vec[k] = pv[k] & ~pf[k] & pop_runnable[k];
            assign pop_hit_vec[k]   = pv[k] & ~pw[k] & (pf[k] | pop_runnable[k]) & (ppool[k] == query_pool);

            always @(posedge clk)
                pop_runnable[k] <= ~(pop_alloc && pop_free == SLOT) & runnable_vec[ppool[k]];
        end
    endgenerate

    wire [1:0] pop_pick = pop_ready_vec[0] ? 2'd0 : pop_ready_vec[1] ? 2'd1 :
                          pop_ready_vec[2] ? 2'd2 : 2'd3;
    wire [2:0] pop_used = {2'b00, pv[0]} + {2'b00, pv[1]} + {2'b00, pv[2]} + {2'b00, pv[3]};

    assign pop_valid     = |pop_ready_vec;
    assign pop_sel_index = pop_pick;
    assign pop_sel_pool  = ppool[pop_pick];
    assign pop_sel_tag   = ptag[pop_pick];
    assign pop_room      = pop_used <= 3'd2;

    integer    i;

    always @(posedge clk) begin
        if (!rst_n) begin
            pv <= 4'd0;
            pf <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (pop_alloc && pop_free == i[1:0])
                    pv[i] <= 1'b1;
                else if (pop_retire && pop_index == i[1:0])
                    pv[i] <= 1'b0;
                if (pop_take && pop_pick == i[1:0])
                    pf[i] <= 1'b1;
                else if ((pop_park | pop_retire) && pop_replay && pop_index == i[1:0])
                    pf[i] <= 1'b0;
            end
        end
    end

    // Waiting for a refill rather than for the line; a snoop does not wait for these
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (pop_alloc && pop_free == i[1:0]) begin
                ppool[i] <= pop_pool;
                ptag[i]  <= pop_tag;
            end
            if ((pop_alloc && pop_free == i[1:0]) || (pop_park && pop_replay && pop_index == i[1:0]))
                pw[i] <= pop_wait;
        end
    end

    // ==================================================================
    // Push entries
    // ==================================================================

    reg  [3:0]  qv;
    reg  [3:0]  qf;
    reg  [3:0]  qw;
    reg  [5:0]  qpool   [0:3];
    reg  [31:0] qhandle [0:3];
    reg  [10:0] qtag    [0:3];
    reg  [3:0]  qlast;

    wire [1:0]  push_free = ~qv[0] ? 2'd0 : ~qv[1] ? 2'd1 : ~qv[2] ? 2'd2 : 2'd3;
    wire [3:0]  push_ready_vec;
    wire [3:0]  push_hit_vec;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_push
            localparam [1:0] SLOT = k;

            assign push_ready_vec[k] = qv[k] & ~qf[k] & push_runnable[k];
            assign push_hit_vec[k]   = qv[k] & ~qw[k] & (qf[k] | push_runnable[k]) & (qpool[k] == query_pool);

            always @(posedge clk)
                push_runnable[k] <= ~(push_alloc && push_free == SLOT) & runnable_vec[qpool[k]];
        end
    endgenerate

    wire [1:0] push_pick = push_ready_vec[0] ? 2'd0 : push_ready_vec[1] ? 2'd1 :
                           push_ready_vec[2] ? 2'd2 : 2'd3;
    wire [2:0] push_used = {2'b00, qv[0]} + {2'b00, qv[1]} + {2'b00, qv[2]} + {2'b00, qv[3]};

    assign push_valid      = |push_ready_vec;
    assign push_sel_index  = push_pick;
    assign push_sel_pool   = qpool[push_pick];
    assign push_sel_handle = qhandle[push_pick];
    assign push_sel_tag    = qtag[push_pick];
    assign push_sel_last   = qlast[push_pick];
    assign push_room       = push_used <= 3'd2;


    always @(posedge clk) begin
        if (!rst_n) begin
            qv <= 4'd0;
            qf <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (push_alloc && push_free == i[1:0])
                    qv[i] <= 1'b1;
                else if (push_retire && push_index == i[1:0])
                    qv[i] <= 1'b0;
                if (push_take && push_pick == i[1:0])
                    qf[i] <= 1'b1;
                else if ((push_park | push_retire) && push_replay && push_index == i[1:0])
                    qf[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (push_alloc && push_free == i[1:0]) begin
                qpool[i]   <= push_pool;
                qhandle[i] <= push_handle;
                qtag[i]    <= push_tag;
                qlast[i]   <= push_last;
            end
            if ((push_alloc && push_free == i[1:0]) || (push_park && push_replay && push_index == i[1:0]))
                qw[i] <= push_wait;
        end
    end

    assign query_hit = |{pop_hit_vec, push_hit_vec};

endmodule
