// ----------------------------------------------------------------------
// bpa_stage_buf.v
// Snoop and writeback staging buffer
// ----------------------------------------------------------------------

module bpa_stage_buf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Line beats from the slices, packed by slice
    input  wire [3:0]   snp_dat_valid,
    input  wire [3:0]   snp_dat_wb,
    input  wire [3:0]   snp_dat_last,
    input  wire [511:0] snp_dat_data,

    // Line expected next, one slice at a time
    input  wire         expect_valid,
    input  wire [1:0]   expect_slice,
    input  wire         expect_wb,
    input  wire [4:0]   expect_line,
    output wire         line_done,

    // Read port for the data channel
    input  wire         read_valid,
    input  wire [5:0]   read_addr,
    output wire         read_grant,
    output wire [255:0] read_data
);

    genvar s;

    // ==================================================================
    // Slice beat registers
    // ==================================================================

    reg  [3:0]   beat_valid_q;
    reg  [3:0]   beat_wb_q;
    reg  [3:0]   beat_last_q;
    wire [127:0] beat_data_q [0:3];

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid_q <= 4'd0;
        else
            beat_valid_q <= snp_dat_valid;
    end

    always @(posedge clk) begin
        beat_wb_q   <= snp_dat_wb;
        beat_last_q <= snp_dat_last;
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_beat
            wire        beat_clk;
            reg [127:0] data_q;

            bpa_clock_gate u_gate (
                .clk         (clk),
                .enable      (snp_dat_valid[s] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                data_q <= snp_dat_data[128*s +: 128];
            end

            assign beat_data_q[s] = data_q;
        end
    endgenerate

    // ==================================================================
    // Word assembly
    // ==================================================================

    // Only the slice holding the transfer token sends, so one beat arrives per cycle
    wire         beat      = expect_valid & beat_valid_q[expect_slice] & (beat_wb_q[expect_slice] == expect_wb);
    wire [127:0] beat_data = beat_data_q[expect_slice];
    reg  [1:0]   beat_count;
    wire         hold_clk;
    reg  [127:0] hold_q;

    always @(posedge clk) begin
        if (!rst_n)
            beat_count <= 2'd0;
        else if (beat)
            beat_count <= beat_last_q[expect_slice] ? 2'd0 : beat_count + 2'd1;
    end

    bpa_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((beat & ~beat_count[0]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_q <= beat_data;
    end

    assign line_done = beat & beat_last_q[expect_slice];

    // ==================================================================
    // Staging SRAM, writes ahead of reads
    // ==================================================================

    wire write = beat & beat_count[0];

    assign read_grant = read_valid & ~write;

    bpa_ram_stage u_ram (
        .clk     (clk),
        .enable  (write | read_valid),
        .write   (write),
        .addr    (write ? {expect_line, beat_count[1]} : read_addr),
        .wr_data ({beat_data, hold_q}),
        .rd_data (read_data)
    );

endmodule
