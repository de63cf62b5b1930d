// ----------------------------------------------------------------------
// bpa_slice_ingress.v
// Slice input registers for lanes, snoops, fills and settings
// ----------------------------------------------------------------------

module bpa_slice_ingress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          port_enable,

    // Pop lane
    input  wire          pop_valid,
    output wire          pop_ready,
    input  wire [5:0]    pop_pool,
    input  wire [9:0]    pop_tag,
    output wire          head_pop_valid,
    output wire [5:0]    head_pop_pool,
    output wire [9:0]    head_pop_tag,
    input  wire          head_pop_take,

    // Push lane
    input  wire          push_valid,
    output wire          push_ready,
    input  wire [5:0]    push_pool,
    input  wire [31:0]   push_handle,
    input  wire [10:0]   push_tag,
    input  wire          push_last,
    output wire          head_push_valid,
    output wire [5:0]    head_push_pool,
    output wire [31:0]   head_push_handle,
    output wire [10:0]   head_push_tag,
    output wire          head_push_last,
    input  wire          head_push_take,

    // Snoops
    input  wire          snp_valid,
    output wire          snp_ready,
    input  wire [5:0]    snp_pool,
    output reg           snoop_valid,
    output reg  [5:0]    snoop_pool,
    input  wire          snoop_clear,

    // Fill beats and writeback completion
    input  wire          fill_valid,
    input  wire [5:0]    fill_pool,
    input  wire [127:0]  fill_data,
    input  wire          fill_last,
    input  wire          fill_dirty,
    input  wire          fill_wbdone_valid,
    input  wire [5:0]    fill_wbdone_pool,
    output reg           beat_valid,
    output reg  [5:0]    beat_pool,
    output reg  [127:0]  beat_data,
    output reg           beat_last,
    output reg           beat_dirty,
    output reg           wbdone_valid,
    output reg  [5:0]    wbdone_pool,

    // Configuration
    input  wire          cfg_valid,
    output wire          cfg_ready,
    input  wire          cfg_write,
    input  wire [5:0]    cfg_pool,
    input  wire [20:0]   cfg_data,
    output reg           setting_valid,
    output reg           setting_write,
    output reg  [5:0]    setting_pool,
    output reg  [20:0]   setting_data,
    input  wire          setting_clear,

    // Response credits
    input  wire          pop_rsp_credit,
    input  wire          push_rsp_credit,
    output reg           pop_credit,
    output reg           push_credit
);

    // ==================================================================
    // Pop lane, two entries so the ready comes from a register
    // ==================================================================

    reg  [15:0] pop_entry [0:1];
    reg         pop_wr;
    reg         pop_rd;
    reg  [1:0]  pop_used;

    wire pop_accept = pop_valid & pop_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_wr   <= 1'b0;
            pop_rd   <= 1'b0;
            pop_used <= 2'd0;
        end else begin
            if (pop_accept)
                pop_wr <= ~pop_wr;
            if (head_pop_take)
                pop_rd <= ~pop_rd;
            pop_used <= pop_used + {1'b0, pop_accept} - {1'b0, head_pop_take};
        end
    end

    always @(posedge clk) begin
        if (pop_accept)
            pop_entry[pop_wr] <= {pop_tag, pop_pool};
    end

    assign pop_ready      = port_enable & (pop_used != 2'd2);
    assign head_pop_valid = pop_used != 2'd0;
    assign head_pop_pool  = pop_entry[pop_rd][5:0];
    assign head_pop_tag   = pop_entry[pop_rd][15:6];

    // ==================================================================
    // Push lane
    // ==================================================================

    reg  [49:0] push_entry [0:1];
    reg         push_wr;
    reg         push_rd;
    reg  [1:0]  push_used;

    wire push_accept = push_valid & push_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_wr   <= 1'b0;
            push_rd   <= 1'b0;
            push_used <= 2'd0;
        end else begin
            if (push_accept)
                push_wr <= ~push_wr;
            if (head_push_take)
                push_rd <= ~push_rd;
            push_used <= push_used + {1'b0, push_accept} - {1'b0, head_push_take};
        end
    end

    always @(posedge clk) begin
        if (push_accept)
            push_entry[push_wr] <= {push_last, push_tag, push_handle, push_pool};
    end

    assign push_ready       = port_enable & (push_used != 2'd2);
    assign head_push_valid  = push_used != 2'd0;
    assign head_push_pool   = push_entry[push_rd][5:0];
    assign head_push_handle = push_entry[push_rd][37:6];
    assign head_push_tag    = push_entry[push_rd][48:38];
    assign head_push_last   = push_entry[push_rd][49];

    // ==================================================================
    // Snoop and configuration registers
    // ==================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            snoop_valid   <= 1'b0;
            setting_valid <= 1'b0;
        end else begin
            if (snp_valid & snp_ready)
                snoop_valid <= 1'b1;
            else if (snoop_clear)
                snoop_valid <= 1'b0;
            if (cfg_valid & cfg_ready)
                setting_valid <= 1'b1;
            else if (setting_clear)
                setting_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (snp_valid & snp_ready)
            snoop_pool <= snp_pool;
        if (cfg_valid & cfg_ready) begin
            setting_write <= cfg_write;
            setting_pool  <= cfg_pool;
            setting_data  <= cfg_data;
        end
    end

    assign snp_ready = port_enable & ~snoop_valid;
    assign cfg_ready = port_enable & ~setting_valid;

    // ==================================================================
    // Fill beats, writeback completions and credits
    // ==================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            wbdone_valid <= 1'b0;
            pop_credit   <= 1'b0;
            push_credit  <= 1'b0;
        end else begin
            beat_valid   <= fill_valid;
            wbdone_valid <= fill_wbdone_valid;
            pop_credit   <= pop_rsp_credit;
            push_credit  <= push_rsp_credit;
        end
    end

    // Input registers sample every cycle, with no gate ahead of a port
    always @(posedge clk) begin
        beat_pool   <= fill_pool;
        beat_data   <= fill_data;
        beat_last   <= fill_last;
        beat_dirty  <= fill_dirty;
        wbdone_pool <= fill_wbdone_pool;
    end

endmodule
