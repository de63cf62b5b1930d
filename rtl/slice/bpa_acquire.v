// ----------------------------------------------------------------------
// bpa_acquire.v
// Line requests and packing of the four fill beats
// ----------------------------------------------------------------------

module bpa_acquire (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Line request port
    output reg           acq_valid,
    input  wire          acq_ready,
    output reg  [5:0]    acq_pool,
    output reg           acq_wb,

    // Request sources
    input  wire [63:0]   acquire_vec,
    input  wire          wb_request,
    input  wire [5:0]    wb_pool,
    output wire          wb_taken,
    output wire [63:0]   acquire_sel,

    // Fill beat from the input register
    input  wire          beat_valid,
    input  wire [5:0]    beat_pool,
    input  wire [127:0]  beat_data,
    input  wire          beat_last,
    input  wire          beat_dirty,

    // Packed line to the header stage
    output wire          fill_request,
    output reg  [5:0]    fill_pool,
    output reg  [3:0]    fill_count,
    output reg  [27:0]   fill_gen,
    output reg           fill_dirty,
    output wire          fill_hold,
    output wire [479:0]  fill_line,
    output wire          pack_busy,
    output wire [5:0]    pack_pool,

    // Writeback completion
    input  wire          wbdone_valid,
    input  wire [5:0]    wbdone_pool,
    output wire [63:0]   wbdone_sel
);

    // ==================================================================
    // Line requests, writebacks first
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

    wire handshake = acq_valid & acq_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            acq_valid <= 1'b0;
        end else if (handshake) begin
            acq_valid <= 1'b0;
        end else if (!acq_valid) begin
            acq_valid <= wb_request | (|acquire_vec);
        end
    end

    always @(posedge clk) begin
        if (!acq_valid) begin
            acq_wb   <= wb_request;
            acq_pool <= wb_request ? wb_pool : encode(first_set(acquire_vec));
        end
    end

    assign wb_taken    = handshake & acq_wb;
    assign acquire_sel = (handshake & ~acq_wb) ? (64'd1 << acq_pool) : 64'd0;

    // ==================================================================
    // Fill packing: non-zero words 0 to 14 in word order
    // ==================================================================

    reg  [1:0]  beat;
    reg  [3:0]  packed_count;

    wire [3:0]  base = (beat == 2'd0) ? 4'd0 : packed_count;
    wire [3:0]  present;
    wire [3:0]  position [0:3];
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_word
            if (i == 3) begin : g_control
                assign present[i] = (|beat_data[32*i +: 32]) & (beat != 2'd3);
            end else begin : g_handle
                assign present[i] = |beat_data[32*i +: 32];
            end
        end
    endgenerate

    assign position[0] = base;
    assign position[1] = base + {3'd0, present[0]};
    assign position[2] = position[1] + {3'd0, present[1]};
    assign position[3] = position[2] + {3'd0, present[2]};
    wire [3:0] count_next = position[3] + {3'd0, present[3]};

    // A handle moved to a lower word, or a count field that host frees left
    // stale, makes the packed line differ from memory's copy, so it is held
    // dirty whatever the fill's response.
    reg        moved;
    wire [3:0] moved_now;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_moved
            localparam [1:0] SLOT = i;
            assign moved_now[i] = present[i] & (position[i] != {beat, SLOT});
        end
    endgenerate
    wire control_stale = beat_last & (beat_data[99:96] != count_next);
    wire repacked      = moved | (|moved_now) | control_stale;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 2'd0;
        end else if (beat_valid) begin
            beat <= beat_last ? 2'd0 : beat + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            packed_count <= count_next;
            moved        <= ~beat_last & ((beat != 2'd0 & moved) | (|moved_now));
            if (beat == 2'd0)
                fill_pool <= beat_pool;
            if (beat_last) begin
                fill_count <= count_next;
                fill_gen   <= beat_data[127:100];
                fill_dirty <= beat_dirty | repacked;
            end
        end
    end

    genvar j;
    generate
        for (j = 0; j < 15; j = j + 1) begin : g_packed
            reg  [31:0] word;
            wire        packed_clk;
            wire [3:0]  hit;

            assign hit[0] = present[0] & (position[0] == j);
            assign hit[1] = present[1] & (position[1] == j);
            assign hit[2] = present[2] & (position[2] == j);
            assign hit[3] = present[3] & (position[3] == j);

            bpa_clock_gate u_gate_word (
                .clk         (clk),
                .enable      ((beat_valid & (|hit)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (packed_clk)
            );

            always @(posedge packed_clk)
                word <= ({32{hit[0]}} & beat_data[31:0])  | ({32{hit[1]}} & beat_data[63:32]) |
                        ({32{hit[2]}} & beat_data[95:64]) | ({32{hit[3]}} & beat_data[127:96]);

            assign fill_line[32*j +: 32] = word;
        end
    endgenerate

    assign fill_request = beat_valid & beat_last;
    assign fill_hold    = beat_valid & (beat == 2'd2);
    assign pack_busy    = beat_valid | (beat != 2'd0);
    assign pack_pool    = (beat == 2'd0) ? beat_pool : fill_pool;

    assign wbdone_sel   = wbdone_valid ? (64'd1 << wbdone_pool) : 64'd0;

endmodule
