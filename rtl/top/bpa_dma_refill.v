// ----------------------------------------------------------------------
// bpa_dma_refill.v
// Refill requests from the slices to the DMA port
// ----------------------------------------------------------------------

module bpa_dma_refill (
    input  wire         clk,
    input  wire         rst_n,

    // Slice requests, packed by slice
    input  wire [3:0]   refill_valid,
    output wire [3:0]   refill_ready,
    input  wire [23:0]  refill_pool,

    // Descriptor table
    output wire         desc_req,
    output wire [7:0]   desc_addr,
    input  wire         desc_grant,
    input  wire         desc_rsp_valid,
    input  wire [27:0]  desc_rd_data,

    // DMA refill port
    output wire         dma_req_valid,
    input  wire         dma_req_ready,
    output wire [7:0]   dma_req_pool,
    output wire [15:0]  dma_req_source,
    output wire [11:0]  dma_req_count,

    // Recycle transfers
    input  wire         rcy_take,
    input  wire [7:0]   rcy_pool,
    input  wire         rcy_last,
    output wire         rcy_pool_open
);

    localparam [1:0] ST_PICK   = 2'd0;
    localparam [1:0] ST_LOOKUP = 2'd1;
    localparam [1:0] ST_WAIT   = 2'd2;
    localparam [1:0] ST_SEND   = 2'd3;

    genvar s;

    // ==================================================================
    // Slice request registers
    // ==================================================================

    wire [3:0]  head_valid;
    wire [23:0] head_pool;
    wire [3:0]  head_take;
    wire [3:0]  grant;
    reg  [1:0]  state;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            bpa_skid #(.WIDTH(6)) u_in (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (refill_valid[s]),
                .in_ready  (refill_ready[s]),
                .in_data   (refill_pool[6*s +: 6]),
                .out_valid (head_valid[s]),
                .out_ready (head_take[s]),
                .out_data  (head_pool[6*s +: 6])
            );
        end
    endgenerate

    bpa_rr_arbiter #(.N(4)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request ((state == ST_PICK) ? head_valid : 4'd0),
        .grant   (grant)
    );

    assign head_take = grant;

    // ==================================================================
    // Descriptor lookup, one request at a time
    // ==================================================================

    reg  [7:0]  pool;
    reg  [27:0] descriptor;
    wire       out_ready;
    wire [1:0] grant_slice = grant[1] ? 2'd1 : grant[2] ? 2'd2 : grant[3] ? 2'd3 : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_PICK;
        end else begin
            case (state)
                ST_PICK:
                    if (|grant)
                        state <= ST_LOOKUP;
                ST_LOOKUP:
                    if (desc_grant)
                        state <= ST_WAIT;
                ST_WAIT:
                    if (desc_rsp_valid)
                        state <= ST_SEND;
                default:
                    if (out_ready)
                        state <= ST_PICK;
            endcase
        end
    end

    always @(posedge clk) begin
        if (|grant)
            pool <= {grant_slice, head_pool[6*grant_slice +: 6]};
    end

    // Count and source are kept, since the table read data moves on
    always @(posedge clk) begin
        if (desc_rsp_valid & (state == ST_WAIT))
            descriptor <= desc_rd_data;
    end

    assign desc_req  = (state == ST_LOOKUP);
    assign desc_addr = pool;

    bpa_skid #(.WIDTH(36)) u_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (state == ST_SEND),
        .in_ready  (out_ready),
        .in_data   ({descriptor, pool}),
        .out_valid (dma_req_valid),
        .out_ready (dma_req_ready),
        .out_data  ({dma_req_count, dma_req_source, dma_req_pool})
    );

    // ==================================================================
    // Requests outstanding at the DMA engine
    // ==================================================================

    // The slice sets refill_pending as it hands a request over, while the
    // request can still wait here. One bit per pool is set when dma_req takes
    // the request and cleared by the rcy_last transfer that ends it. A
    // transfer meeting a clear bit, also at the edge of the take, ends nothing.
    wire         dma_take = dma_req_valid & dma_req_ready;
    wire [255:0] outstanding_all;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_outstanding
            reg  [47:0] outstanding;
            wire [47:0] set_bits   = (dma_take & (dma_req_pool[7:6] == s)) ? (48'd1 << dma_req_pool[5:0]) : 48'd0;
            wire [47:0] clear_bits = (rcy_take & rcy_last & (rcy_pool[7:6] == s)) ? (48'd1 << rcy_pool[5:0]) : 48'd0;

            always @(posedge clk) begin
                if (!rst_n)
                    outstanding <= 48'd0;
                else
                    outstanding <= (outstanding & ~clear_bits) | set_bits;
            end

            assign outstanding_all[64*s +: 64] = {16'd0, outstanding};
        end
    endgenerate

    assign rcy_pool_open = outstanding_all[rcy_pool];

endmodule
