// ----------------------------------------------------------------------
// bpa_hdr_file.v
// Pool header entries in flops with their read ports
// ----------------------------------------------------------------------

module bpa_hdr_file #(
    parameter POOLS = 64
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Header stage writes, selected by registered one-hot pools
    input  wire [63:0]   pop_sel,
    input  wire [63:0]   push_sel,
    input  wire [63:0]   side_sel,
    input  wire [3:0]    pop_count_new,
    input  wire [3:0]    push_count_new,
    input  wire [3:0]    side_count_new,
    input  wire          pop_change,
    input  wire          push_change,
    input  wire          side_change,
    input  wire          side_fill,
    input  wire [27:0]   fill_gen,
    input  wire          side_state_write,
    input  wire [2:0]    side_state,
    input  wire [63:0]   need_set,
    input  wire [63:0]   pending_clear,

    // Sequencer writes
    input  wire [63:0]   acquire_sel,
    input  wire [63:0]   release_sel,
    input  wire [63:0]   pending_set,
    input  wire [63:0]   cfg_sel,
    input  wire [20:0]   cfg_value,
    input  wire [63:0]   backing_sel,
    input  wire [7:0]    backing_head,
    input  wire [8:0]    backing_depth,

    // Fast ports of the header stage
    output reg  [3:0]    pop_count,
    output reg           pop_owned,
    output reg           pop_enable,
    output reg           pop_depth_nz,
    output reg  [3:0]    push_count,
    output reg           push_owned,
    output reg           push_enable,
    output reg           push_room,
    output reg  [3:0]    side_count,
    output reg           side_dirty,

    // Backing port for refill and spill decisions
    input  wire [63:0]   backing_read_sel,
    output reg  [7:0]    backing_read_head,
    output reg  [8:0]    backing_read_depth,

    // Slow port for status, refill requests and line overlay
    input  wire [63:0]   slow_sel,
    output reg  [2:0]    slow_state,
    output reg  [3:0]    slow_count,
    output reg  [27:0]   slow_gen,
    output reg  [8:0]    slow_depth,
    output reg           slow_enable,
    output reg           slow_pending,
    output reg  [11:0]   slow_mark,

    // Per-pool condition vectors
    output wire [63:0]   owned_vec,
    output wire [63:0]   enable_vec,
    output wire [63:0]   low_vec,
    output wire [63:0]   high_vec,
    output wire [63:0]   acquire_vec,
    output wire [63:0]   writeback_vec
);

    localparam ST_I   = 3'd0;
    localparam ST_ACQ = 3'd1;

    // Entry storage, flattened by pool
    wire [4*64-1:0]  count_all;
    wire [28*64-1:0] gen_all;
    wire [3*64-1:0]  state_all;
    wire [8*64-1:0]  head_all;
    wire [9*64-1:0]  depth_all;
    wire [12*64-1:0] mark_all;
    wire [63:0]      pending_all;
    wire [63:0]      depth_nz_all;
    wire [63:0]      room_all;


    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : g_entry
            if (e < POOLS) begin : g_used
                reg  [3:0]  count;
                reg  [27:0] gen;
                reg  [2:0]  state;
                reg  [7:0]  head;
                reg  [8:0]  depth;
                reg  [7:0]  quota;
                reg  [11:0] mark;
                reg         enable;
                reg         pending;
                reg         need;

                wire count_change = (pop_sel[e] & pop_change) | (push_sel[e] & push_change) |
                                    (side_sel[e] & side_change);
                wire count_update = count_change | (side_sel[e] & side_fill);
                wire fill_load    = side_sel[e] & side_fill;
                wire hot_clk;
                wire cfg_clk;
                wire backing_clk;

                // Count and generation
                bpa_clock_gate u_gate_hot (
                    .clk         (clk),
                    .enable      (count_update | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (hot_clk)
                );

                always @(posedge hot_clk) begin
                    if (!rst_n) begin
                        count <= 4'd0;
                        gen   <= 28'd0;
                    end else begin
                        // Lanes on a pool being filled park, so the fill count goes first
                        if (fill_load)
                            count <= side_count_new;
                        else if (pop_sel[e])
                            count <= pop_count_new;
                        else if (push_sel[e])
                            count <= push_count_new;
                        else
                            count <= side_count_new;
                        if (fill_load)
                            gen <= fill_gen;
                        else
                            gen <= gen + 28'd1;
                    end
                end

                // Settings from configuration
                bpa_clock_gate u_gate_cfg (
                    .clk         (clk),
                    .enable      (cfg_sel[e] | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (cfg_clk)
                );

                always @(posedge cfg_clk) begin
                    if (!rst_n) begin
                        quota  <= 8'd0;
                        mark   <= 12'd0;
                        enable <= 1'b0;
                    end else begin
                        quota  <= cfg_value[20:13];
                        mark   <= cfg_value[12:1];
                        enable <= cfg_value[0];
                    end
                end

                // Backing chain head and depth
                bpa_clock_gate u_gate_backing (
                    .clk         (clk),
                    .enable      (backing_sel[e] | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (backing_clk)
                );

                always @(posedge backing_clk) begin
                    if (!rst_n) begin
                        head  <= 8'd0;
                        depth <= 9'd0;
                    end else begin
                        head  <= backing_head;
                        depth <= backing_depth;
                    end
                end

                // Line state; a count change marks an owned line dirty
                always @(posedge clk) begin
                    if (!rst_n)
                        state <= ST_I;
                    else if (side_sel[e] & side_state_write)
                        state <= side_state;
                    else if (release_sel[e])
                        state <= ST_I;
                    else if (acquire_sel[e])
                        state <= ST_ACQ;
                    else if (count_change)
                        state <= {state[2:1], 1'b1};
                end

                // A disable answers every parked operation, so it drops the
                // need for the line. One parked at the same edge is answered
                // DISABLED when it replays.
                wire disable_write = cfg_sel[e] & ~cfg_value[0];

                // Flags
                always @(posedge clk) begin
                    if (!rst_n) begin
                        pending <= 1'b0;
                        need    <= 1'b0;
                    end else begin
                        if (pending_set[e])
                            pending <= 1'b1;
                        else if (pending_clear[e])
                            pending <= 1'b0;
                        if (acquire_sel[e] | (side_sel[e] & side_fill) | disable_write)
                            need <= 1'b0;
                        else if (need_set[e])
                            need <= 1'b1;
                    end
                end

                wire owned = ~state[2] & state[1];

                assign count_all[4*e +: 4]   = count;
                assign gen_all[28*e +: 28]   = gen;
                assign state_all[3*e +: 3]   = state;
                assign head_all[8*e +: 8]    = head;
                assign depth_all[9*e +: 9]   = depth;
                assign mark_all[12*e +: 12]  = mark;
                assign pending_all[e]        = pending;
                assign depth_nz_all[e]       = |depth;
                assign room_all[e]           = depth < {1'b0, quota};
                assign owned_vec[e]          = owned;
                assign enable_vec[e]         = enable;
                assign low_vec[e]            = owned & enable & (count <= 4'd3) & (|depth);
                assign high_vec[e]           = owned & enable & (count >= 4'd13) & room_all[e];
                assign acquire_vec[e]        = need & enable & (state == ST_I);
                assign writeback_vec[e]      = owned & ~enable;
            end else begin : g_absent
                assign count_all[4*e +: 4]   = 4'd0;
                assign gen_all[28*e +: 28]   = 28'd0;
                assign state_all[3*e +: 3]   = 3'd0;
                assign head_all[8*e +: 8]    = 8'd0;
                assign depth_all[9*e +: 9]   = 9'd0;
                assign mark_all[12*e +: 12]  = 12'd0;
                assign pending_all[e]        = 1'b0;
                assign depth_nz_all[e]       = 1'b0;
                assign room_all[e]           = 1'b0;
                assign owned_vec[e]          = 1'b0;
                assign enable_vec[e]         = 1'b0;
                assign low_vec[e]            = 1'b0;
                assign high_vec[e]           = 1'b0;
                assign acquire_vec[e]        = 1'b0;
                assign writeback_vec[e]      = 1'b0;
            end
        end
    endgenerate

    // Read ports, AND-OR over one-hot selects
    integer i;

    always @(*) begin
        pop_count    = 4'd0;
        pop_owned    = 1'b0;
        pop_enable   = 1'b0;
        pop_depth_nz = 1'b0;
        push_count   = 4'd0;
        push_owned   = 1'b0;
        push_enable  = 1'b0;
        push_room    = 1'b0;
        side_count   = 4'd0;
        side_dirty   = 1'b0;
        for (i = 0; i < 64; i = i + 1) begin
            pop_count    = pop_count    | ({4{pop_sel[i]}} & count_all[4*i +: 4]);
            pop_owned    = pop_owned    | (pop_sel[i] & owned_vec[i]);
            pop_enable   = pop_enable   | (pop_sel[i] & enable_vec[i]);
            pop_depth_nz = pop_depth_nz | (pop_sel[i] & depth_nz_all[i]);
            push_count   = push_count   | ({4{push_sel[i]}} & count_all[4*i +: 4]);
            push_owned   = push_owned   | (push_sel[i] & owned_vec[i]);
            push_enable  = push_enable  | (push_sel[i] & enable_vec[i]);
            push_room    = push_room    | (push_sel[i] & room_all[i]);
            side_count   = side_count   | ({4{side_sel[i]}} & count_all[4*i +: 4]);
            side_dirty   = side_dirty   | (side_sel[i] & state_all[3*i]);
        end
    end

    always @(*) begin
        backing_read_head  = 8'd0;
        backing_read_depth = 9'd0;
        for (i = 0; i < 64; i = i + 1) begin
            backing_read_head  = backing_read_head  | ({8{backing_read_sel[i]}} & head_all[8*i +: 8]);
            backing_read_depth = backing_read_depth | ({9{backing_read_sel[i]}} & depth_all[9*i +: 9]);
        end
    end

    always @(*) begin
        slow_state   = 3'd0;
        slow_count   = 4'd0;
        slow_gen     = 28'd0;
        slow_depth   = 9'd0;
        slow_enable  = 1'b0;
        slow_pending = 1'b0;
        slow_mark    = 12'd0;
        for (i = 0; i < 64; i = i + 1) begin
            slow_state   = slow_state   | ({3{slow_sel[i]}}  & state_all[3*i +: 3]);
            slow_count   = slow_count   | ({4{slow_sel[i]}}  & count_all[4*i +: 4]);
            slow_gen     = slow_gen     | ({28{slow_sel[i]}} & gen_all[28*i +: 28]);
            slow_depth   = slow_depth   | ({9{slow_sel[i]}}  & depth_all[9*i +: 9]);
            slow_enable  = slow_enable  | (slow_sel[i] & enable_vec[i]);
            slow_pending = slow_pending | (slow_sel[i] & pending_all[i]);
            slow_mark    = slow_mark    | ({12{slow_sel[i]}} & mark_all[12*i +: 12]);
        end
    end

endmodule
