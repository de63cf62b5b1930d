// ----------------------------------------------------------------------
// bpa_line_store.v
// Eight line SRAM columns with word-masked line writes
// ----------------------------------------------------------------------

module bpa_line_store (
    input  wire          clk,

    // Read port
    input  wire          rd_en,
    input  wire [5:0]    rd_addr,
    output wire [511:0]  rd_data,

    // Write port
    input  wire          wr_en,
    input  wire [5:0]    wr_addr,
    input  wire          wr_fill,
    input  wire          wr_refill,
    input  wire          wr_extra,
    input  wire [3:0]    wr_base,
    input  wire [31:0]   wr_handle,
    input  wire [255:0]  refill_row,
    input  wire [479:0]  fill_line
);

    // Word enables: a whole fill, a refill row of eight or nine, or one push
    wire [14:0] refill_span  = wr_extra ? 15'h01FF : 15'h00FF;
    wire [14:0] span         = wr_refill ? refill_span : 15'h0001;
    wire [14:0] shifted_span = span << wr_base;
    wire [14:0] word_enable  = wr_fill ? 15'h7FFF : shifted_span;

    // Refill row placed at the count, with the pushed handle above it
    reg  [31:0] source  [0:14];
    reg  [31:0] stage1  [0:14];
    reg  [31:0] stage2  [0:14];
    reg  [31:0] stage3  [0:14];
    wire [2:0]  shift = wr_refill ? wr_base[2:0] : 3'd0;
    integer j;

    always @(*) begin
        for (j = 0; j < 15; j = j + 1) begin
            if (wr_refill && j < 8)
                source[j] = refill_row[32*j +: 32];
            else
                source[j] = wr_handle;
        end
        for (j = 0; j < 15; j = j + 1)
            stage1[j] = (shift[0] && j >= 1) ? source[j-1] : source[j];
        for (j = 0; j < 15; j = j + 1)
            stage2[j] = (shift[1] && j >= 2) ? stage1[j-2] : stage1[j];
        for (j = 0; j < 15; j = j + 1)
            stage3[j] = (shift[2] && j >= 4) ? stage2[j-4] : stage2[j];
    end

    wire [511:0] wr_data;
    wire [511:0] wr_mask;

    genvar w;
    generate
        for (w = 0; w < 15; w = w + 1) begin : g_word
            assign wr_data[32*w +: 32] = wr_fill ? fill_line[32*w +: 32] : stage3[w];
            assign wr_mask[32*w +: 32] = {32{word_enable[w]}};
        end
    endgenerate

    assign wr_data[511:480] = 32'd0;
    assign wr_mask[511:480] = 32'd0;

    // Columns: macro k holds words 2k and 2k+1
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_column
            bpa_ram_line u_ram (
                .clk     (clk),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_data (rd_data[64*c +: 64]),
                .wr_en   (wr_en),
                .wr_addr (wr_addr),
                .wr_mask (wr_mask[64*c +: 64]),
                .wr_data (wr_data[64*c +: 64])
            );
        end
    endgenerate

endmodule
