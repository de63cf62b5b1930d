// ----------------------------------------------------------------------
// bpa_cfg_decoder.v
// Configuration packet decoder and registers
// ----------------------------------------------------------------------

module bpa_cfg_decoder (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Configuration stream
    input  wire          cfg_in_valid,
    output wire          cfg_in_ready,
    input  wire [63:0]   cfg_in_data,
    input  wire          cfg_in_last,
    output wire          cfg_out_valid,
    input  wire          cfg_out_ready,
    output wire [63:0]   cfg_out_data,
    output wire          cfg_out_last,

    // Registers and status
    output wire          link_enable,
    output wire [33:0]   window_base,
    input  wire          tx_run,
    input  wire          rx_run,
    input  wire          idle,

    // Descriptor table
    output wire          desc_req,
    output wire          desc_write,
    output wire [7:0]    desc_addr,
    output wire [63:0]   desc_wr_data,
    input  wire          desc_grant,
    input  wire          desc_rsp_valid,
    input  wire [48:0]   desc_rd_data,

    // Slice pool settings and status, packed by slice
    output wire [3:0]    slice_valid,
    input  wire [3:0]    slice_ready,
    output wire          slice_write,
    output wire [5:0]    slice_pool,
    output wire [20:0]   slice_data,
    input  wire [3:0]    slice_rsp_valid,
    input  wire [71:0]   slice_rsp_data
);

    localparam [3:0]  OP_WRITE = 4'd1;
    localparam [3:0]  OP_READ  = 4'd2;
    localparam [63:0] ID_VALUE = 64'h0000_0000_4250_4131;

    localparam [2:0] ST_HEADER   = 3'd0;
    localparam [2:0] ST_DATA     = 3'd1;
    localparam [2:0] ST_DRAIN    = 3'd2;
    localparam [2:0] ST_EXECUTE  = 3'd3;
    localparam [2:0] ST_WAIT     = 3'd4;
    localparam [2:0] ST_RSP_HEAD = 3'd5;
    localparam [2:0] ST_RSP_DATA = 3'd6;

    localparam [1:0] STATUS_DONE      = 2'd0;
    localparam [1:0] STATUS_NO_REG    = 2'd1;
    localparam [1:0] STATUS_MALFORMED = 2'd2;

    // ==================================================================
    // Stream registers
    // ==================================================================

    wire        word_valid;
    wire [64:0] word;
    wire        word_take;
    wire        rsp_ready;
    reg         rsp_push;
    reg  [64:0] rsp_word;

    bpa_skid #(.WIDTH(65)) u_in (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (cfg_in_valid),
        .in_ready  (cfg_in_ready),
        .in_data   ({cfg_in_last, cfg_in_data}),
        .out_valid (word_valid),
        .out_ready (word_take),
        .out_data  (word)
    );

    bpa_skid #(.WIDTH(65)) u_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rsp_push),
        .in_ready  (rsp_ready),
        .in_data   (rsp_word),
        .out_valid (cfg_out_valid),
        .out_ready (cfg_out_ready),
        .out_data  ({cfg_out_last, cfg_out_data})
    );

    // ==================================================================
    // Packet state
    // ==================================================================

    reg  [2:0]  state;
    reg  [3:0]  op;
    reg  [7:0]  tag;
    reg  [15:0] addr;
    reg  [1:0]  status;
    reg  [63:0] value;
    reg         desc_req_q;
    reg         desc_wait;
    reg  [3:0]  slice_valid_q;
    reg         slice_wait;
    reg         link_enable_q;
    reg  [33:0] window_q;

    wire        word_last   = word[64];
    wire [3:0]  word_op     = word[63:60];
    wire        word_bad    = ((word_op != OP_WRITE) & (word_op != OP_READ)) | (word[51:16] != 36'd0);
    wire        is_read     = (op == OP_READ);
    wire        at_desc     = (addr[15:8] == 8'h01);
    wire        at_poolstat = (addr[15:8] == 8'h02);
    wire [1:0]  addr_slice  = addr[7:6];
    reg  [3:0]  slice_rsp_valid_q;
    reg  [71:0] slice_rsp_data_q;
    wire [17:0] poolstat    = slice_rsp_data_q[18*addr_slice +: 18];

    always @(posedge clk) begin
        if (!rst_n)
            slice_rsp_valid_q <= 4'd0;
        else
            slice_rsp_valid_q <= slice_rsp_valid;
    end

    always @(posedge clk) begin
        slice_rsp_data_q <= slice_rsp_data;
    end

    // Register decode; read-only registers refuse writes with status 1
    reg [1:0]  register_status;
    reg [63:0] register_value;

    always @(*) begin
        register_value  = 64'd0;
        register_status = STATUS_NO_REG;
        if (at_desc | (at_poolstat & is_read))
            register_status = STATUS_DONE;
        case (addr)
            16'h0000: begin
                register_value = ID_VALUE;
                if (is_read)
                    register_status = STATUS_DONE;
            end
            16'h0001: begin
                register_value  = {63'd0, link_enable_q};
                register_status = STATUS_DONE;
            end
            16'h0002: begin
                register_value = {61'd0, idle, rx_run, tx_run};
                if (is_read)
                    register_status = STATUS_DONE;
            end
            16'h0003: begin
                register_value  = {16'd0, window_q, 14'd0};
                register_status = STATUS_DONE;
            end
            default: ;
        endcase
    end

    assign word_take = word_valid & ((state == ST_HEADER) | (state == ST_DATA) | (state == ST_DRAIN));

    // Reads answer with a data word unless the packet was malformed
    wire data_follows = is_read & (status != STATUS_MALFORMED);

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= ST_HEADER;
            desc_req_q    <= 1'b0;
            desc_wait     <= 1'b0;
            slice_valid_q <= 4'd0;
            slice_wait    <= 1'b0;
            link_enable_q <= 1'b0;
        end else begin
            case (state)
                ST_HEADER:
                    if (word_valid) begin
                        if (word_bad | (word_last != (word_op == OP_READ)))
                            state <= word_last ? ST_RSP_HEAD : ST_DRAIN;
                        else
                            state <= (word_op == OP_READ) ? ST_EXECUTE : ST_DATA;
                    end
                ST_DATA:
                    if (word_valid)
                        state <= word_last ? ST_EXECUTE : ST_DRAIN;
                ST_DRAIN:
                    if (word_valid & word_last)
                        state <= ST_RSP_HEAD;
                ST_EXECUTE: begin
                    state <= ST_RSP_HEAD;
                    if (at_desc) begin
                        desc_req_q <= 1'b1;
                        desc_wait  <= is_read;
                        state      <= ST_WAIT;
                    end
                    if ((at_desc & ~is_read) | (at_poolstat & is_read)) begin
                        slice_valid_q[addr_slice] <= 1'b1;
                        slice_wait                <= 1'b1;
                        state                     <= ST_WAIT;
                    end
                    if (~is_read & (addr == 16'h0001))
                        link_enable_q <= value[0];
                end
                ST_WAIT: begin
                    if (desc_grant)
                        desc_req_q <= 1'b0;
                    if (desc_rsp_valid)
                        desc_wait <= 1'b0;
                    slice_valid_q <= slice_valid_q & ~slice_ready;
                    if (slice_rsp_valid_q[addr_slice])
                        slice_wait <= 1'b0;
                    if (~desc_req_q & ~desc_wait & ~slice_wait)
                        state <= ST_RSP_HEAD;
                end
                ST_RSP_HEAD:
                    if (rsp_ready)
                        state <= data_follows ? ST_RSP_DATA : ST_HEADER;
                default:
                    if (rsp_ready)
                        state <= ST_HEADER;
            endcase
        end
    end

    // Header fields, status and the data word
    always @(posedge clk) begin
        case (state)
            ST_HEADER:
                if (word_valid) begin
                    op     <= word_op;
                    tag    <= word[59:52];
                    addr   <= word[15:0];
                    status <= (word_bad | (word_last != (word_op == OP_READ))) ? STATUS_MALFORMED : STATUS_DONE;
                end
            ST_DATA:
                if (word_valid) begin
                    value <= word[63:0];
                    if (~word_last)
                        status <= STATUS_MALFORMED;
                end
            ST_EXECUTE: begin
                status <= register_status;
                if (is_read)
                    value <= register_value;
            end
            ST_WAIT: begin
                if (desc_rsp_valid)
                    value <= {15'd0, desc_rd_data};
                if (slice_rsp_valid_q[addr_slice] & is_read)
                    value <= {46'd0, poolstat};
            end
            default: ;
        endcase
    end

    // Window base, loaded by a write alone
    wire window_clk;
    wire window_load = (state == ST_EXECUTE) & ~is_read & (addr == 16'h0003);

    bpa_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n)
            window_q <= 34'd0;
        else
            window_q <= value[47:14];
    end

    // Response words
    always @(*) begin
        rsp_push = 1'b0;
        rsp_word = {1'b1, value};
        if (state == ST_RSP_HEAD) begin
            rsp_push = rsp_ready;
            rsp_word = {~data_follows, op, tag, 2'b00, status, 32'd0, addr};
        end else if (state == ST_RSP_DATA) begin
            rsp_push = rsp_ready;
        end
    end

    // ==================================================================
    // Outputs
    // ==================================================================

    assign link_enable  = link_enable_q;
    assign window_base  = window_q;
    assign desc_req     = desc_req_q;
    assign desc_write   = ~is_read;
    assign desc_addr    = addr[7:0];
    assign desc_wr_data = value;
    assign slice_valid  = slice_valid_q;
    assign slice_write  = ~is_read;
    assign slice_pool   = addr[5:0];
    assign slice_data   = {value[20:13], value[12:1], value[0]};

endmodule
