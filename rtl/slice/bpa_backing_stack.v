// ----------------------------------------------------------------------
// bpa_backing_stack.v
// Backing rows of eight handles, link table and free rows
// ----------------------------------------------------------------------

module bpa_backing_stack (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Decisions from the issue stage
    input  wire          refill_decide,
    input  wire          spill_decide,
    input  wire [63:0]   decide_sel,
    input  wire [5:0]    decide_pool,
    input  wire [7:0]    read_head,
    input  wire [8:0]    read_depth,

    // Spill data from the memory stage, refill write in the header stage
    input  wire          spill_load,
    input  wire [255:0]  spill_row_data,
    input  wire          refill_done,

    // Status
    output reg           refill_busy,
    output reg  [5:0]    refill_pool,
    output reg  [255:0]  refill_row,
    output reg           spill_busy,
    output reg           free_any,

    // Head and depth writes to the header
    output wire [63:0]   backing_sel,
    output wire [7:0]    backing_head,
    output wire [8:0]    backing_depth
);

    // ==================================================================
    // Decision registers
    // ==================================================================

    reg          refill_update;
    reg  [63:0]  refill_sel;
    reg  [7:0]   refill_addr;
    reg  [8:0]   refill_depth;

    reg          spill_update;
    reg  [63:0]  spill_sel;
    reg  [7:0]   spill_addr;
    reg  [7:0]   spill_next;
    reg  [8:0]   spill_depth;
    reg          spill_full;
    reg  [255:0] spill_data;

    reg  [255:0] free_rows;
    reg  [7:0]   free_row;

    // Refill reads first; a held spill row waits for a free port
    wire         spill_write = spill_full & ~refill_decide;
    wire         ram_enable  = refill_decide | spill_full;
    wire [7:0]   ram_addr    = refill_decide ? read_head : spill_addr;
    wire [255:0] ram_rd_data;

    // A refill of the row still held in the spill register takes it from there
    wire         refill_from_spill = spill_full & (spill_addr == refill_addr);

    always @(posedge clk) begin
        if (!rst_n) begin
            refill_busy   <= 1'b0;
            refill_update <= 1'b0;
            spill_busy    <= 1'b0;
            spill_update  <= 1'b0;
            spill_full    <= 1'b0;
        end else begin
            refill_update <= refill_decide;
            spill_update  <= spill_decide;
            if (refill_decide)
                refill_busy <= 1'b1;
            else if (refill_done)
                refill_busy <= 1'b0;
            if (spill_decide)
                spill_busy <= 1'b1;
            else if (spill_write | (refill_update & refill_from_spill))
                spill_busy <= 1'b0;
            if (spill_load)
                spill_full <= 1'b1;
            else if (spill_write | (refill_update & refill_from_spill))
                spill_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (refill_decide) begin
            refill_pool  <= decide_pool;
            refill_sel   <= decide_sel;
            refill_addr  <= read_head;
            refill_depth <= read_depth;
        end
        if (spill_decide) begin
            spill_sel   <= decide_sel;
            spill_addr  <= free_row;
            spill_next  <= read_head;
            spill_depth <= read_depth;
        end
    end

    // Row registers
    wire spill_clk;
    wire refill_clk;

    bpa_clock_gate u_gate_spill (
        .clk         (clk),
        .enable      (spill_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (spill_clk)
    );

    always @(posedge spill_clk)
        spill_data <= spill_row_data;

    bpa_clock_gate u_gate_refill (
        .clk         (clk),
        .enable      (refill_update | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (refill_clk)
    );

    always @(posedge refill_clk)
        refill_row <= refill_from_spill ? spill_data : ram_rd_data;

    // ==================================================================
    // Backing SRAMs, two handles per column
    // ==================================================================

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            bpa_ram_backing u_ram (
                .clk     (clk),
                .enable  (ram_enable),
                .write   (spill_write),
                .addr    (ram_addr),
                .wr_data (spill_data[64*c +: 64]),
                .rd_data (ram_rd_data[64*c +: 64])
            );
        end
    endgenerate

    // ==================================================================
    // Link table
    // ==================================================================

    wire [8*256-1:0] link_all;

    genvar r;
    generate
        for (r = 0; r < 256; r = r + 1) begin : g_link
            reg  [7:0] link;
            wire       link_clk;

            bpa_clock_gate u_gate_link (
                .clk         (clk),
                .enable      ((spill_update & (spill_addr == r)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (link_clk)
            );

            always @(posedge link_clk) begin
                if (!rst_n)
                    link <= 8'd0;
                else
                    link <= spill_next;
            end

            assign link_all[8*r +: 8] = link;
        end
    endgenerate

    reg  [7:0] refill_next;
    integer i;

    always @(*) begin
        refill_next = 8'd0;
        for (i = 0; i < 256; i = i + 1)
            refill_next = refill_next | ({8{refill_addr == i[7:0]}} & link_all[8*i +: 8]);
    end

    // ==================================================================
    // Header updates one cycle after the decision
    // ==================================================================

    assign backing_sel   = refill_update ? refill_sel : (spill_update ? spill_sel : 64'd0);
    assign backing_head  = refill_update ? refill_next : spill_addr;
    assign backing_depth = refill_update ? (refill_depth - 9'd1) : (spill_depth + 9'd1);

    // ==================================================================
    // Free rows
    // ==================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            free_rows <= {256{1'b1}};
        end else begin
            if (refill_update)
                free_rows[refill_addr] <= 1'b1;
            if (spill_update)
                free_rows[spill_addr] <= 1'b0;
        end
    end

    // Lowest free row, sixteen groups of sixteen
    function [15:0] first16;
        input [15:0] x;
        reg   [15:0] p;
        begin
            p = x;
            p = p | {p[14:0], 1'b0};
            p = p | {p[13:0], 2'b0};
            p = p | {p[11:0], 4'b0};
            p = p | {p[7:0], 8'b0};
            first16 = x & ~{p[14:0], 1'b0};
        end
    endfunction

    function [3:0] encode16;
        input [15:0] x;
        integer k;
        begin
            encode16 = 4'd0;
            for (k = 0; k < 16; k = k + 1)
                if (x[k])
                    encode16 = encode16 | k[3:0];
        end
    endfunction

    reg  [15:0] group_any;
    reg  [15:0] group_word;
    wire [15:0] group_first;
    integer g;

    always @(*) begin
        for (g = 0; g < 16; g = g + 1)
            group_any[g] = |free_rows[16*g +: 16];
    end

    assign group_first = first16(group_any);

    always @(*) begin
        group_word = 16'd0;
        for (g = 0; g < 16; g = g + 1)
            group_word = group_word | ({16{group_first[g]}} & free_rows[16*g +: 16]);
    end

    always @(posedge clk) begin
        free_row <= {encode16(group_first), encode16(first16(group_word))};
        free_any <= rst_n & (|group_any);
    end

endmodule
