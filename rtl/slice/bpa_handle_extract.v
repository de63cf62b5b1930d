// ----------------------------------------------------------------------
// bpa_handle_extract.v
// Pop handle and spill row selection from the line read
// ----------------------------------------------------------------------

module bpa_handle_extract (
    input  wire [511:0]  line,

    // Pop
    input  wire          pop_from_line,
    input  wire [3:0]    pop_word,
    input  wire [31:0]   pop_value,
    output wire [31:0]   pop_handle,

    // Spill: eight words from the new count up
    input  wire [3:0]    spill_base,
    input  wire          spill_push,
    input  wire [31:0]   spill_handle,
    output wire [255:0]  spill_row
);

    // Handle select, balanced 16 to 1
    reg  [31:0] level1 [0:7];
    reg  [31:0] level2 [0:3];
    reg  [31:0] level3 [0:1];
    integer j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            level1[j] = pop_word[0] ? line[64*j+32 +: 32] : line[64*j +: 32];
        for (j = 0; j < 4; j = j + 1)
            level2[j] = pop_word[1] ? level1[2*j+1] : level1[2*j];
        for (j = 0; j < 2; j = j + 1)
            level3[j] = pop_word[2] ? level2[2*j+1] : level2[2*j];
    end

    wire [31:0] line_word = pop_word[3] ? level3[1] : level3[0];
    assign pop_handle = pop_from_line ? line_word : pop_value;

    // Spill row, a right shift of the line by the base (2 to 8)
    reg  [31:0] shift1 [0:15];
    reg  [31:0] shift2 [0:15];
    reg  [31:0] shift3 [0:15];
    reg  [31:0] shift4 [0:15];

    always @(*) begin
        for (j = 0; j < 16; j = j + 1)
            shift1[j] = line[32*j +: 32];
        for (j = 0; j < 16; j = j + 1)
            shift2[j] = (spill_base[3] && j < 8) ? shift1[j+8] : shift1[j];
        for (j = 0; j < 16; j = j + 1)
            shift3[j] = (spill_base[2] && j < 12) ? shift2[j+4] : shift2[j];
        for (j = 0; j < 16; j = j + 1)
            shift4[j] = (spill_base[1] && j < 14) ? shift3[j+2] : shift3[j];
    end

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_row
            wire [31:0] picked = spill_base[0] ? shift4[w+1] : shift4[w];
            if (w == 7) begin : g_top
                assign spill_row[32*w +: 32] = spill_push ? spill_handle : picked;
            end else begin : g_low
                assign spill_row[32*w +: 32] = picked;
            end
        end
    endgenerate

endmodule
