// ----------------------------------------------------------------------
// bpa_snoop_responder.v
// Snoop answers, writeback reads and line beats out
// ----------------------------------------------------------------------

module bpa_snoop_responder (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Snoop register
    input  wire          snoop_valid,
    input  wire [5:0]    snoop_pool,
    output wire          snoop_clear,

    // Pool conditions
    input  wire [63:0]   owned_vec,
    input  wire [63:0]   writeback_vec,
    input  wire [63:0]   cfg_sel,
    input  wire          pack_busy,
    input  wire [5:0]    pack_pool,
    input  wire          side_fill_active,
    input  wire [5:0]    side_pool_now,
    input  wire          parked_hit,
    input  wire          refill_busy,
    input  wire [5:0]    refill_pool,

    // Side slot
    output wire          snoop_request,
    input  wire          snoop_grant,
    output wire          writeback_request,
    output wire [5:0]    writeback_pool,
    input  wire          writeback_grant,
    output wire [63:0]   line_hold_sel,

    // Memory stage line read
    input  wire          m_line_valid,
    input  wire          m_line_dirty,
    input  wire [479:0]  line,
    input  wire [3:0]    line_count,
    input  wire [27:0]   line_gen,

    // Writeback request on the line port
    output wire          wb_request,
    output wire [5:0]    wb_pool,
    input  wire          wb_taken,

    // Outputs
    output reg           rsp_valid,
    output reg  [5:0]    rsp_pool,
    output reg  [1:0]    rsp_state,
    output wire          dat_valid,
    output wire [5:0]    dat_pool,
    output wire          dat_wb,
    output wire [127:0]  dat_data,
    output wire          dat_last,
    output wire [63:0]   release_sel
);

    localparam PH_READ  = 2'd0;
    localparam PH_HOLD  = 2'd1;
    localparam PH_BEATS = 2'd2;

    reg          line_busy;
    reg  [1:0]   line_phase;
    reg          line_wb;
    reg  [5:0]   line_pool;
    reg  [1:0]   beat;
    reg  [511:0] line_data;

    // ==================================================================
    // Snoop evaluation
    // ==================================================================

    // A fill is waited for until the cycle after its header write, when the
    // operations parked for it are seen as runnable
    reg        fill_recent;
    reg  [5:0] fill_recent_pool;

    always @(posedge clk) begin
        if (!rst_n)
            fill_recent <= 1'b0;
        else
            fill_recent <= side_fill_active;
        fill_recent_pool <= side_pool_now;
    end

    wire held        = owned_vec[snoop_pool];
    wire fill_wait   = (pack_busy & (pack_pool == snoop_pool)) |
                       (side_fill_active & (side_pool_now == snoop_pool)) |
                       (fill_recent & (fill_recent_pool == snoop_pool));
    wire wb_wait     = line_busy & line_wb & (line_pool == snoop_pool);
    wire refill_wait = refill_busy & (refill_pool == snoop_pool);

    reg  snoop_issued;

    wire answer_none = snoop_valid & ~snoop_issued & ~held & ~fill_wait & ~wb_wait;
    assign snoop_request = snoop_valid & ~snoop_issued & held & ~parked_hit & ~refill_wait & ~line_busy;

    // ==================================================================
    // Writeback of a disabled pool's owned line
    // ==================================================================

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

    // Candidate registered for timing. A configuration write can enable the
    // candidate's pool at the edge that registers it, and the pool could then
    // decide a refill in the cycle of the request, so a write to any pool of
    // the vector drops the candidate for one cycle. The busy line unit covers
    // the lag of a snoop or writeback read.
    wire       wb_vec_write = |(writeback_vec & cfg_sel);
    reg        wb_cand_valid;
    reg  [5:0] wb_cand_pool;

    always @(posedge clk) begin
        if (!rst_n)
            wb_cand_valid <= 1'b0;
        else
            wb_cand_valid <= (|writeback_vec) & ~wb_vec_write;
        wb_cand_pool <= encode(first_set(writeback_vec));
    end

    assign writeback_request = wb_cand_valid & ~snoop_valid & ~line_busy &
                               ~(refill_busy & (refill_pool == wb_cand_pool));
    assign writeback_pool    = wb_cand_pool;

    // The candidate is still disabled when requested and takes no refill, so
    // only the snoop's pool is held
    assign line_hold_sel = snoop_valid ? (64'd1 << snoop_pool) : 64'd0;

    // ==================================================================
    // Line unit
    // ==================================================================

    wire snoop_start = snoop_grant;
    wire wb_start    = writeback_grant;
    wire line_load   = m_line_valid;
    wire beat_step   = line_busy & (line_phase == PH_BEATS);
    wire beat_done   = beat_step & (beat == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            line_busy    <= 1'b0;
            line_phase   <= PH_READ;
            beat         <= 2'd0;
            snoop_issued <= 1'b0;
        end else begin
            if (snoop_start | wb_start) begin
                line_busy  <= 1'b1;
                line_phase <= PH_READ;
            end else if (line_load) begin
                line_phase <= PH_HOLD;
            end else if (line_busy & (line_phase == PH_HOLD) & (~line_wb | wb_taken)) begin
                line_phase <= PH_BEATS;
            end else if (beat_done) begin
                line_busy  <= 1'b0;
                line_phase <= PH_READ;
            end
            if (beat_step)
                beat <= beat + 2'd1;
            if (snoop_start)
                snoop_issued <= 1'b1;
            else if (line_load)
                snoop_issued <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (snoop_start | wb_start) begin
            line_wb   <= wb_start;
            line_pool <= snoop_start ? snoop_pool : wb_cand_pool;
        end
    end

    // Snoop answers, one-cycle pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= answer_none | (line_load & ~line_wb);
        end
        if (answer_none) begin
            rsp_pool  <= snoop_pool;
            rsp_state <= 2'd0;
        end else begin
            rsp_pool  <= line_pool;
            rsp_state <= m_line_dirty ? 2'd2 : 2'd1;
        end
    end

    assign snoop_clear = answer_none | (line_load & ~line_wb);

    // Returned line: words at and above the count read 0, word 15 is the control word
    wire [511:0] overlay;
    genvar w;
    generate
        for (w = 0; w < 15; w = w + 1) begin : g_overlay
            assign overlay[32*w +: 32] = (w < line_count) ? line[32*w +: 32] : 32'd0;
        end
    endgenerate
    assign overlay[511:480] = {line_gen, line_count};

    // Beat shift register
    wire line_clk;

    bpa_clock_gate u_gate_line (
        .clk         (clk),
        .enable      (line_load | beat_step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        if (line_load)
            line_data <= overlay;
        else
            line_data <= {128'd0, line_data[511:128]};
    end

    assign dat_valid   = beat_step;
    assign dat_pool    = line_pool;
    assign dat_wb      = line_wb;
    assign dat_data    = line_data[127:0];
    assign dat_last    = beat == 2'd3;

    assign wb_request  = line_busy & line_wb & (line_phase == PH_HOLD);
    assign wb_pool     = line_pool;

    assign release_sel = (beat_done & ~line_wb) ? (64'd1 << line_pool) : 64'd0;

endmodule
