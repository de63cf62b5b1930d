// ----------------------------------------------------------------------
// bpa_chi_rn.v
// CHI request node: link, transactions, fills, snoops
// ----------------------------------------------------------------------

module bpa_chi_rn (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Configuration and status
    input  wire          link_enable,
    input  wire [33:0]   window_base,
    output wire          tx_run,
    output wire          rx_run,
    output wire          idle,

    // CHI port
    output wire          chi_txreq_flitv,
    output wire [62:0]   chi_txreq_flit,
    input  wire          chi_txreq_lcrdv,
    output wire          chi_txrsp_flitv,
    output wire [23:0]   chi_txrsp_flit,
    input  wire          chi_txrsp_lcrdv,
    output wire          chi_txdat_flitv,
    output wire [280:0]  chi_txdat_flit,
    input  wire          chi_txdat_lcrdv,
    input  wire          chi_rxrsp_flitv,
    input  wire [23:0]   chi_rxrsp_flit,
    output wire          chi_rxrsp_lcrdv,
    input  wire          chi_rxdat_flitv,
    input  wire [280:0]  chi_rxdat_flit,
    output wire          chi_rxdat_lcrdv,
    input  wire          chi_rxsnp_flitv,
    input  wire [54:0]   chi_rxsnp_flit,
    output wire          chi_rxsnp_lcrdv,
    output wire          chi_txlinkactivereq,
    input  wire          chi_txlinkactiveack,
    input  wire          chi_rxlinkactivereq,
    output wire          chi_rxlinkactiveack,
    output wire          chi_txsactive,

    // Slice line requests, fills and snoops, packed by slice
    input  wire [3:0]    acq_valid,
    output wire [3:0]    acq_ready,
    input  wire [23:0]   acq_pool,
    input  wire [3:0]    acq_wb,
    output wire [3:0]    fill_valid,
    output wire [5:0]    fill_pool,
    output wire [127:0]  fill_data,
    output wire          fill_last,
    output wire          fill_dirty,
    output wire [3:0]    fill_wbdone_valid,
    output wire [5:0]    fill_wbdone_pool,
    output wire [3:0]    snp_valid,
    input  wire [3:0]    snp_ready,
    output wire [5:0]    snp_pool,
    input  wire [3:0]    snp_rsp_valid,
    input  wire [7:0]    snp_rsp_state,

    // Staging buffer
    output wire          stage_expect,
    output wire [1:0]    stage_slice,
    output wire          stage_wb,
    output wire [4:0]    stage_line,
    input  wire          stage_line_done,
    output wire          stage_read,
    output wire [5:0]    stage_read_addr,
    input  wire          stage_read_grant,
    input  wire [255:0]  stage_read_data
);

    // CHI encodings
    localparam [6:0] REQ_READ_UNIQUE     = 7'h07;
    localparam [6:0] REQ_WRITE_BACK_FULL = 7'h1B;
    localparam [4:0] RSP_SNP_RESP        = 5'h01;
    localparam [4:0] RSP_COMP_ACK        = 5'h02;
    localparam [4:0] RSP_COMP_DBID_RESP  = 5'h05;
    localparam [3:0] DAT_SNP_RESP_DATA   = 4'h1;
    localparam [3:0] DAT_COPY_BACK_DATA  = 4'h2;
    localparam [3:0] DAT_COMP_DATA       = 4'h4;
    localparam [2:0] RESP_I              = 3'b000;
    localparam [2:0] RESP_I_PD           = 3'b100;
    localparam [2:0] RESP_UD_PD          = 3'b110;

    // Snoop engine states
    localparam [2:0] SNP_IDLE     = 3'd0;
    localparam [2:0] SNP_CLASSIFY = 3'd1;
    localparam [2:0] SNP_FORWARD  = 3'd2;
    localparam [2:0] SNP_ANSWER   = 3'd3;
    localparam [2:0] SNP_DATA     = 3'd4;
    localparam [2:0] SNP_DAT_REQ  = 3'd5;
    localparam [2:0] SNP_DAT_WAIT = 3'd6;
    localparam [2:0] SNP_RSP_REQ  = 3'd7;

    // The snoop line of the staging buffer; lines 0 to 15 belong to TxnIDs
    localparam [4:0] SNOOP_LINE = 5'd16;

    // Lowest set bit
    function [3:0] lowest16;
        input [15:0] bits;
        integer k;
        begin
            lowest16 = 4'd0;
            for (k = 15; k >= 0; k = k - 1)
                if (bits[k])
                    lowest16 = k[3:0];
        end
    endfunction

    function [1:0] lowest4;
        input [3:0] bits;
        begin
            lowest4 = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : {2{bits[3]}};
        end
    endfunction

    integer i;

    // ==================================================================
    // Port registers
    // ==================================================================

    reg         txreq_lcrdv_q;
    reg         txrsp_lcrdv_q;
    reg         txdat_lcrdv_q;
    reg         txlinkactiveack_q;
    reg         rxlinkactivereq_q;
    reg         rxrsp_flitv_q;
    reg [7:0]   rxrsp_dbid_q;
    reg [12:0]  rxrsp_head_q;
    reg         rxdat_flitv_q;
    reg [255:0] rxdat_data_q;
    reg         rxdat_half_q;
    reg [22:0]  rxdat_head_q;
    reg         rxsnp_flitv_q;
    reg [7:0]   rxsnp_txnid_q;
    reg [41:0]  rxsnp_addr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            txreq_lcrdv_q     <= 1'b0;
            txrsp_lcrdv_q     <= 1'b0;
            txdat_lcrdv_q     <= 1'b0;
            txlinkactiveack_q <= 1'b0;
            rxlinkactivereq_q <= 1'b0;
            rxrsp_flitv_q     <= 1'b0;
            rxdat_flitv_q     <= 1'b0;
            rxsnp_flitv_q     <= 1'b0;
        end else begin
            txreq_lcrdv_q     <= chi_txreq_lcrdv;
            txrsp_lcrdv_q     <= chi_txrsp_lcrdv;
            txdat_lcrdv_q     <= chi_txdat_lcrdv;
            txlinkactiveack_q <= chi_txlinkactiveack;
            rxlinkactivereq_q <= chi_rxlinkactivereq;
            rxrsp_flitv_q     <= chi_rxrsp_flitv;
            rxdat_flitv_q     <= chi_rxdat_flitv;
            rxsnp_flitv_q     <= chi_rxsnp_flitv;
        end
    end

    always @(posedge clk) begin
        rxrsp_dbid_q  <= chi_rxrsp_flit[23:16];
        rxrsp_head_q  <= chi_rxrsp_flit[12:0];
        rxsnp_txnid_q <= chi_rxsnp_flit[7:0];
        rxsnp_addr_q  <= chi_rxsnp_flit[54:13];
    end

    wire rxdat_clk;

    bpa_clock_gate u_rxdat_gate (
        .clk         (clk),
        .enable      (chi_rxdat_flitv | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rxdat_clk)
    );

    // DataID 0 or 2 is told apart by its upper bit
    always @(posedge rxdat_clk) begin
        rxdat_data_q <= chi_rxdat_flit[280:25];
        rxdat_half_q <= chi_rxdat_flit[24];
        rxdat_head_q <= chi_rxdat_flit[22:0];
    end

    // ==================================================================
    // Link activation
    // ==================================================================

    reg  txlinkactivereq_q;
    reg  rxlinkactiveack_q;
    wire node_busy;

    assign tx_run = txlinkactivereq_q & txlinkactiveack_q;
    assign rx_run = rxlinkactivereq_q & rxlinkactiveack_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            txlinkactivereq_q <= 1'b0;
            rxlinkactiveack_q <= 1'b0;
        end else begin
            // A snoop arriving now is owed an answer, so the request stays up
            if (txlinkactivereq_q) begin
                if (tx_run & ~link_enable & ~node_busy & ~chi_rxsnp_flitv)
                    txlinkactivereq_q <= 1'b0;
            end else if (~txlinkactiveack_q & link_enable) begin
                txlinkactivereq_q <= 1'b1;
            end
            rxlinkactiveack_q <= rxlinkactivereq_q & (rxlinkactiveack_q | link_enable);
        end
    end

    // ==================================================================
    // Link credits
    // ==================================================================

    // Transmit credits are forgotten when the request drops
    reg  [3:0] txreq_credit;
    reg  [3:0] txrsp_credit;
    reg  [3:0] txdat_credit;
    wire       txreq_send;
    wire       txrsp_send;
    wire       txdat_issue;

    always @(posedge clk) begin
        if (!rst_n || !txlinkactivereq_q) begin
            txreq_credit <= 4'd0;
            txrsp_credit <= 4'd0;
            txdat_credit <= 4'd0;
        end else begin
            txreq_credit <= txreq_credit + {3'd0, txreq_lcrdv_q} - {3'd0, txreq_send};
            txrsp_credit <= txrsp_credit + {3'd0, txrsp_lcrdv_q} - {3'd0, txrsp_send};
            txdat_credit <= txdat_credit + {3'd0, txdat_lcrdv_q} - {3'd0, txdat_issue};
        end
    end

    // Receive credits: granted plus held never exceeds four
    reg  [2:0] rxrsp_granted;
    reg  [2:0] rxdat_granted;
    reg  [2:0] rxsnp_granted;
    reg        rxrsp_lcrdv_q;
    reg        rxdat_lcrdv_q;
    reg        rxsnp_lcrdv_q;
    wire [2:0] slots_used;
    wire [2:0] snoops_held;

    wire rxrsp_grant = rx_run & (rxrsp_granted < 3'd4);
    wire rxdat_grant = rx_run & ((rxdat_granted + slots_used) < 3'd4);
    wire rxsnp_grant = rx_run & ((rxsnp_granted + snoops_held) < 3'd4);

    always @(posedge clk) begin
        if (!rst_n || !rx_run) begin
            rxrsp_granted <= 3'd0;
            rxdat_granted <= 3'd0;
            rxsnp_granted <= 3'd0;
            rxrsp_lcrdv_q <= 1'b0;
            rxdat_lcrdv_q <= 1'b0;
            rxsnp_lcrdv_q <= 1'b0;
        end else begin
            rxrsp_granted <= rxrsp_granted + {2'd0, rxrsp_grant} - {2'd0, rxrsp_flitv_q};
            rxdat_granted <= rxdat_granted + {2'd0, rxdat_grant} - {2'd0, rxdat_flitv_q};
            rxsnp_granted <= rxsnp_granted + {2'd0, rxsnp_grant} - {2'd0, rxsnp_flitv_q};
            rxrsp_lcrdv_q <= rxrsp_grant;
            rxdat_lcrdv_q <= rxdat_grant;
            rxsnp_lcrdv_q <= rxsnp_grant;
        end
    end

    // ==================================================================
    // Transaction table
    // ==================================================================

    reg [15:0] txn_valid;
    reg [15:0] txn_wb;
    reg [15:0] txn_req_sent;
    reg [15:0] txn_half0;
    reg [15:0] txn_half1;
    reg [15:0] txn_dirty;
    reg [15:0] txn_filled;
    reg [15:0] txn_staged;
    reg [15:0] txn_dbid_valid;
    reg [15:0] txn_snooped;
    reg [15:0] txn_sending;
    reg [7:0]  txn_pool [0:15];
    reg [7:0]  txn_dbid [0:15];
    reg [1:0]  read_count;

    // ------------------------------------------------------------------
    // Line requests from the slices
    // ------------------------------------------------------------------

    genvar s;

    wire [3:0]  acq_head_valid;
    wire [27:0] acq_head;
    wire [3:0]  acq_take;
    wire [3:0]  acq_request;
    wire [3:0]  acq_grant;

    reg        token_busy;
    reg  [1:0] token_slice;
    reg        token_wb;
    reg  [4:0] token_line;
    reg  [2:0] snoop_state;

    reg  [7:0] snoop_line;
    reg  [3:0] snp_valid_q;
    wire       snoop_takes_token = (snoop_state == SNP_FORWARD) & ~token_busy;
    wire       entry_free        = ~&txn_valid;

    // The slice holding a snoop may have a writeback line, read before the
    // snoop came, to send first. While the snoop waits for its answer, that
    // slice's writeback borrows the token, which returns to the snoop when
    // the writeback line is staged.
    wire       token_lendable;
    wire [3:0] wb_allowed;
    reg        token_lent;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_wb_allowed
            assign wb_allowed[s] = (~token_busy & (snoop_state != SNP_FORWARD)) |
                                   (token_lendable & (token_slice == s));
        end
    endgenerate

    // The slice sends writeback beats right after its handshake, so the
    // request is taken, and its token held, before acq_ready is raised.
    // The registered valid stays high for two cycles after the decision.
    reg  [3:0]  acq_valid_q;
    reg  [27:0] acq_head_q;
    reg  [3:0]  acq_ready_q;
    reg  [3:0]  acq_done_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            acq_valid_q <= 4'd0;
            acq_ready_q <= 4'd0;
            acq_done_q  <= 4'd0;
        end else begin
            acq_valid_q <= acq_valid;
            acq_ready_q <= acq_take;
            acq_done_q  <= acq_ready_q;
        end
    end

    always @(posedge clk) begin
        acq_head_q <= {acq_wb[3], acq_pool[23:18], acq_wb[2], acq_pool[17:12],
                       acq_wb[1], acq_pool[11:6], acq_wb[0], acq_pool[5:0]};
    end

    assign acq_head_valid = acq_valid_q & ~acq_ready_q & ~acq_done_q;
    assign acq_head       = acq_head_q;
    assign acq_ready      = acq_ready_q;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_acq
            assign acq_request[s] = acq_head_valid[s] & entry_free &
                                    (acq_head[7*s + 6] ? wb_allowed[s] : (read_count != 2'd3));
        end
    endgenerate

    bpa_rr_arbiter #(.N(4)) u_acq_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (acq_request),
        .grant   (acq_grant)
    );

    wire [1:0]  acq_slice = lowest4(acq_grant);
    wire [6:0]  acq_sel   = acq_head[7*acq_slice +: 7];
    wire [7:0]  acq_line  = {acq_slice, acq_sel[5:0]};
    reg  [15:0] acq_match;

    // A second request for a line that has one outstanding waits
    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            acq_match[i] = txn_valid[i] & (txn_pool[i] == acq_line);
    end

    wire       alloc       = (|acq_grant) & ~(|acq_match);
    wire       alloc_wb    = acq_sel[6];
    wire [3:0] alloc_index = lowest16(~txn_valid);

    assign acq_take = alloc ? acq_grant : 4'd0;

    // ------------------------------------------------------------------
    // Request channel
    // ------------------------------------------------------------------

    wire [15:0] req_candidate = txn_valid & ~txn_req_sent & (~txn_wb | txn_staged);
    wire [3:0]  req_index     = lowest16(req_candidate);

    assign txreq_send = tx_run & (|req_candidate) & (txreq_credit != 4'd0);

    reg        txreq_flitv_q;
    reg [62:0] txreq_flit_q;

    always @(posedge clk) begin
        if (!rst_n)
            txreq_flitv_q <= 1'b0;
        else
            txreq_flitv_q <= txreq_send;
    end

    always @(posedge clk) begin
        if (txreq_send)
            txreq_flit_q <= {window_base, txn_pool[req_index], 6'd0,
                             txn_wb[req_index] ? REQ_WRITE_BACK_FULL : REQ_READ_UNIQUE,
                             4'd0, req_index};
    end

    // ------------------------------------------------------------------
    // Response channel in
    // ------------------------------------------------------------------

    wire [3:0] rsp_index  = rxrsp_head_q[3:0];
    wire       dbid_write = rxrsp_flitv_q & (rxrsp_head_q[12:8] == RSP_COMP_DBID_RESP) & (rxrsp_head_q[7:4] == 4'd0) &
                            txn_valid[rsp_index] & txn_wb[rsp_index];

    // ------------------------------------------------------------------
    // Data channel in and fill slots
    // ------------------------------------------------------------------

    wire [3:0] comp_index = rxdat_head_q[3:0];
    wire       comp_half  = rxdat_half_q;
    wire       comp_write = rxdat_flitv_q & (rxdat_head_q[19:16] == DAT_COMP_DATA) & (rxdat_head_q[7:4] == 4'd0) &
                           txn_valid[comp_index] & ~txn_wb[comp_index];

    reg  [3:0]   slot_valid;
    reg  [3:0]   slot_txn [0:3];
    reg  [3:0]   slot_half;
    wire [255:0] slot_data [0:3];
    wire [1:0]   slot_free_index = lowest4(~slot_valid);

    assign slots_used = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} +
                        {2'd0, slot_valid[2]} + {2'd0, slot_valid[3]};

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire    slot_clk;
            reg [255:0] data_q;

            bpa_clock_gate u_gate (
                .clk         (clk),
                .enable      ((comp_write & (slot_free_index == s)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data_q <= rxdat_data_q;
            end

            assign slot_data[s] = data_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Fill of the slice, four beats of 128 bits
    // ------------------------------------------------------------------

    reg        fill_busy;
    reg  [3:0] fill_index;
    reg  [1:0] fill_beat;

    wire [15:0] fill_candidate = txn_valid & ~txn_wb & txn_half0 & txn_half1 & ~txn_filled;
    wire        fill_start     = ~fill_busy & (|fill_candidate);
    wire        fill_done      = fill_busy & (fill_beat == 2'd3);
    reg  [3:0]   fill_slot_owned;
    reg  [127:0] fill_beat_data;

    always @(*) begin
        fill_beat_data = 128'd0;
        for (i = 0; i < 4; i = i + 1) begin
            fill_slot_owned[i] = slot_valid[i] & (slot_txn[i] == fill_index);
            if (fill_slot_owned[i] & (slot_half[i] == fill_beat[1]))
                fill_beat_data = fill_beat_data |
                                 (fill_beat[0] ? slot_data[i][255:128] : slot_data[i][127:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_busy  <= 1'b0;
            fill_index <= 4'd0;
            fill_beat  <= 2'd0;
        end else if (fill_start) begin
            fill_busy  <= 1'b1;
            fill_index <= lowest16(fill_candidate);
            fill_beat  <= 2'd0;
        end else if (fill_busy) begin
            fill_beat <= fill_beat + 2'd1;
            if (fill_beat == 2'd3)
                fill_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (fill_done & fill_slot_owned[i])
                    slot_valid[i] <= 1'b0;
            end
            if (comp_write) begin
                slot_valid[slot_free_index] <= 1'b1;
                slot_txn[slot_free_index]   <= comp_index;
                slot_half[slot_free_index]  <= comp_half;
            end
        end
    end

    // Fill registers toward the slices
    reg  [3:0]   fill_valid_q;
    reg  [5:0]   fill_pool_q;
    reg  [127:0] fill_data_q;
    reg          fill_last_q;
    reg          fill_dirty_q;
    wire [7:0]   fill_line = txn_pool[fill_index];
    wire         fill_data_clk;

    bpa_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_data_clk)
    );

    always @(posedge fill_data_clk) begin
        fill_data_q <= fill_beat_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid_q <= 4'd0;
            fill_last_q  <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                fill_valid_q[i] <= fill_busy & (fill_line[7:6] == i[1:0]);
            fill_last_q <= fill_done;
        end
    end

    always @(posedge clk) begin
        if (fill_busy) begin
            fill_pool_q  <= fill_line[5:0];
            fill_dirty_q <= txn_dirty[fill_index];
        end
    end

    assign fill_valid = fill_valid_q;
    assign fill_pool  = fill_pool_q;
    assign fill_data  = fill_data_q;
    assign fill_last  = fill_last_q;
    assign fill_dirty = fill_dirty_q;

    // ==================================================================
    // Snoops
    // ==================================================================

    // Queue of {TxnID, in window, pool}, one entry per granted credit
    reg  [16:0] snoop_queue [0:3];
    reg  [1:0]  snoop_write_ptr;
    reg  [1:0]  snoop_read_ptr;
    reg  [2:0]  snoop_count;
    wire        snoop_retire;

    // Every snoop opcode is served as SnpUnique
    wire [16:0] snoop_arrival = {rxsnp_txnid_q, rxsnp_addr_q[41:8] == window_base, rxsnp_addr_q[7:0]};

    always @(posedge clk) begin
        if (rxsnp_flitv_q)
            snoop_queue[snoop_write_ptr] <= snoop_arrival;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            snoop_write_ptr <= 2'd0;
            snoop_read_ptr  <= 2'd0;
            snoop_count     <= 3'd0;
        end else begin
            if (rxsnp_flitv_q)
                snoop_write_ptr <= snoop_write_ptr + 2'd1;
            if (snoop_retire)
                snoop_read_ptr <= snoop_read_ptr + 2'd1;
            snoop_count <= snoop_count + {2'd0, rxsnp_flitv_q} - {2'd0, snoop_retire};
        end
    end

    assign snoops_held = snoop_count;

    // Snoop in service
    reg  [7:0]  snoop_txnid;
    reg         snoop_in_window;
    reg         snoop_asked;
    reg  [2:0]  snoop_resp;
    reg  [4:0]  snoop_data_line;
    reg  [15:0] snoop_match;
    reg  [5:0]  snp_pool_q;
    reg  [3:0]  snp_rsp_valid_q;
    reg  [7:0]  snp_rsp_state_q;
    wire        snoop_dat_start;
    wire        snoop_dat_done;
    wire        snoop_rsp_send;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            snoop_match[i] = txn_valid[i] & (txn_pool[i] == snoop_line);
    end

    wire [3:0] snoop_hit_index = lowest16(snoop_match);
    wire       snoop_hit       = |snoop_match;
    wire       snoop_hit_wb    = txn_wb[snoop_hit_index];
    wire       snoop_hit_data  = txn_half0[snoop_hit_index] | txn_half1[snoop_hit_index];
    wire       snoop_from_wb   = snoop_hit & snoop_hit_wb & ~txn_snooped[snoop_hit_index] &
                                 txn_staged[snoop_hit_index] & ~txn_sending[snoop_hit_index];
    wire       snoop_not_held  = ~snoop_in_window | (snoop_hit & snoop_hit_wb & txn_snooped[snoop_hit_index]) |
                                 (snoop_hit & ~snoop_hit_wb & ~snoop_hit_data) | (~snoop_hit & snoop_asked);
    wire       snoop_racing_wb = alloc & alloc_wb & (acq_line == snoop_line);
    wire       snoop_classify  = (snoop_state == SNP_CLASSIFY);
    wire       snoop_mark_wb   = snoop_classify & snoop_in_window & snoop_from_wb & ~snoop_racing_wb;
    wire [1:0] answer_state    = snp_rsp_state_q[2*token_slice +: 2];
    wire       answer_valid    = (snoop_state == SNP_ANSWER) & snp_rsp_valid_q[token_slice];

    assign snoop_retire = ((snoop_state == SNP_DAT_WAIT) & snoop_dat_done) |
                          ((snoop_state == SNP_RSP_REQ) & snoop_rsp_send);

    wire [16:0] snoop_head = snoop_queue[snoop_read_ptr];

    always @(posedge clk) begin
        if (!rst_n) begin
            snoop_state <= SNP_IDLE;
        end else begin
            case (snoop_state)
                SNP_IDLE:
                    if (snoop_count != 3'd0)
                        snoop_state <= SNP_CLASSIFY;
                // A writeback of the line taken in the same cycle is seen next cycle
                SNP_CLASSIFY:
                    if (snoop_racing_wb)
                        snoop_state <= SNP_CLASSIFY;
                    else if (snoop_not_held)
                        snoop_state <= SNP_RSP_REQ;
                    else if (snoop_from_wb)
                        snoop_state <= SNP_DAT_REQ;
                    else if (~snoop_hit)
                        snoop_state <= SNP_FORWARD;
                SNP_FORWARD:
                    if (~token_busy)
                        snoop_state <= SNP_ANSWER;
                SNP_ANSWER:
                    if (answer_valid)
                        snoop_state <= (answer_state == 2'd0) ? SNP_CLASSIFY : SNP_DATA;
                SNP_DATA:
                    if (stage_line_done)
                        snoop_state <= SNP_DAT_REQ;
                SNP_DAT_REQ:
                    if (snoop_dat_start)
                        snoop_state <= SNP_DAT_WAIT;
                SNP_DAT_WAIT:
                    if (snoop_dat_done)
                        snoop_state <= SNP_IDLE;
                default:
                    if (snoop_rsp_send)
                        snoop_state <= SNP_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (snoop_state == SNP_IDLE) begin
            snoop_asked     <= 1'b0;
            snoop_txnid     <= snoop_head[16:9];
            snoop_in_window <= snoop_head[8];
            snoop_line      <= snoop_head[7:0];
        end
        if (snoop_classify) begin
            snoop_resp      <= RESP_I_PD;
            snoop_data_line <= {1'b0, snoop_hit_index};
        end
        if (answer_valid) begin
            snoop_asked     <= 1'b1;
            snoop_resp      <= (answer_state == 2'd2) ? RESP_I_PD : RESP_I;
            snoop_data_line <= SNOOP_LINE;
        end
    end

    // Snoop to the slice and its answer
    always @(posedge clk) begin
        if (!rst_n) begin
            snp_valid_q     <= 4'd0;
            snp_rsp_valid_q <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (snoop_takes_token & (snoop_line[7:6] == i[1:0]))
                    snp_valid_q[i] <= 1'b1;
                else if (snp_ready[i])
                    snp_valid_q[i] <= 1'b0;
            end
            snp_rsp_valid_q <= snp_rsp_valid;
        end
    end

    always @(posedge clk) begin
        if (snoop_takes_token)
            snp_pool_q <= snoop_line[5:0];
        snp_rsp_state_q <= snp_rsp_state;
    end

    assign snp_valid = snp_valid_q;
    assign snp_pool  = snp_pool_q;

    // ------------------------------------------------------------------
    // Line transfer token: one slice sends line data at a time
    // ------------------------------------------------------------------

    wire snoop_no_data = answer_valid & (answer_state == 2'd0);

    assign token_lendable = (snoop_state == SNP_ANSWER) & token_busy & ~token_wb & ~answer_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            token_busy <= 1'b0;
            token_lent <= 1'b0;
        end else if (snoop_takes_token) begin
            token_busy  <= 1'b1;
            token_slice <= snoop_line[7:6];
            token_wb    <= 1'b0;
            token_line  <= SNOOP_LINE;
            token_lent  <= 1'b0;
        end else if (alloc & alloc_wb) begin
            token_busy  <= 1'b1;
            token_slice <= acq_slice;
            token_wb    <= 1'b1;
            token_line  <= {1'b0, alloc_index};
            token_lent  <= token_busy;
        end else if (stage_line_done & token_lent & ~snoop_no_data) begin
            token_wb    <= 1'b0;
            token_line  <= SNOOP_LINE;
            token_lent  <= 1'b0;
        end else if (stage_line_done | (snoop_no_data & ~token_wb)) begin
            token_busy <= 1'b0;
            token_lent <= 1'b0;
        end else if (snoop_no_data) begin
            token_lent <= 1'b0;
        end
    end

    assign stage_expect = token_busy;
    assign stage_slice  = token_slice;
    assign stage_wb     = token_wb;
    assign stage_line   = token_line;

    // ==================================================================
    // Response channel out
    // ==================================================================

    wire [15:0] ack_candidate = txn_valid & ~txn_wb & txn_filled;
    wire [3:0]  ack_index     = lowest16(ack_candidate);
    wire        snoop_rsp_req = (snoop_state == SNP_RSP_REQ);
    wire        txrsp_ready   = tx_run & (txrsp_credit != 4'd0);

    assign snoop_rsp_send = txrsp_ready & snoop_rsp_req;
    assign txrsp_send     = txrsp_ready & (snoop_rsp_req | (|ack_candidate));

    wire ack_send = txrsp_send & ~snoop_rsp_req;

    reg        txrsp_flitv_q;
    reg [23:0] txrsp_flit_q;

    always @(posedge clk) begin
        if (!rst_n)
            txrsp_flitv_q <= 1'b0;
        else
            txrsp_flitv_q <= txrsp_send;
    end

    always @(posedge clk) begin
        if (snoop_rsp_send)
            txrsp_flit_q <= {8'd0, RESP_I, RSP_SNP_RESP, snoop_txnid};
        else if (ack_send)
            txrsp_flit_q <= {8'd0, RESP_I, RSP_COMP_ACK, txn_dbid[ack_index]};
    end

    // ==================================================================
    // Data channel out, read from the staging buffer
    // ==================================================================

    reg        dat_busy;
    reg        dat_second;
    reg        dat_is_wb;
    reg  [3:0] dat_index;
    reg  [4:0] dat_line;
    reg  [7:0] dat_txnid;
    reg  [3:0] dat_opcode;
    reg  [2:0] dat_resp;

    // A writeback of the line in service for a snoop waits until the snoop
    // is answered, so a snoop that met the writeback is answered from staging
    wire        snoop_open   = snoop_classify | (snoop_state == SNP_FORWARD) | (snoop_state == SNP_ANSWER);
    wire [15:0] wb_candidate = txn_valid & txn_wb & txn_staged & txn_dbid_valid & ~txn_sending &
                               ~(snoop_open ? snoop_match : 16'd0);
    wire [3:0]  wb_index     = lowest16(wb_candidate);
    wire        snoop_dat_req = (snoop_state == SNP_DAT_REQ);

    assign snoop_dat_start = ~dat_busy & snoop_dat_req;

    wire wb_start = ~dat_busy & ~snoop_dat_req & (|wb_candidate);

    assign stage_read      = dat_busy & tx_run & (txdat_credit != 4'd0);
    assign stage_read_addr = {dat_line, dat_second};
    assign txdat_issue     = stage_read & stage_read_grant;

    wire dat_last_issue = txdat_issue & dat_second;

    assign snoop_dat_done = dat_last_issue & ~dat_is_wb;

    always @(posedge clk) begin
        if (!rst_n) begin
            dat_busy   <= 1'b0;
            dat_second <= 1'b0;
        end else begin
            if (snoop_dat_start | wb_start)
                dat_busy <= 1'b1;
            else if (dat_last_issue)
                dat_busy <= 1'b0;
            if (txdat_issue)
                dat_second <= ~dat_second;
        end
    end

    always @(posedge clk) begin
        if (snoop_dat_start) begin
            dat_is_wb  <= 1'b0;
            dat_line   <= snoop_data_line;
            dat_txnid  <= snoop_txnid;
            dat_opcode <= DAT_SNP_RESP_DATA;
            dat_resp   <= snoop_resp;
        end else if (wb_start) begin
            dat_is_wb  <= 1'b1;
            dat_index  <= wb_index;
            dat_line   <= {1'b0, wb_index};
            dat_txnid  <= txn_dbid[wb_index];
            dat_opcode <= DAT_COPY_BACK_DATA;
            dat_resp   <= txn_snooped[wb_index] ? RESP_I : RESP_UD_PD;
        end
    end

    // Header follows the SRAM read by one cycle
    reg         dat_header_valid;
    reg  [15:0] dat_header;
    reg         txdat_flitv_q;
    reg [280:0] txdat_flit_q;
    wire        txdat_clk;

    always @(posedge clk) begin
        if (!rst_n)
            dat_header_valid <= 1'b0;
        else
            dat_header_valid <= txdat_issue;
    end

    always @(posedge clk) begin
        if (txdat_issue)
            dat_header <= {dat_second, dat_resp, dat_opcode, dat_txnid};
    end

    bpa_clock_gate u_txdat_gate (
        .clk         (clk),
        .enable      (dat_header_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (txdat_clk)
    );

    // DataID is 0 or 2, DBID is 0
    always @(posedge txdat_clk) begin
        txdat_flit_q <= {stage_read_data, dat_header[15], 1'b0, dat_header[14:8], 8'd0, dat_header[7:0]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            txdat_flitv_q <= 1'b0;
        else
            txdat_flitv_q <= dat_header_valid;
    end

    // Writeback completion to the slice
    reg [3:0] wbdone_valid_q;
    reg [5:0] wbdone_pool_q;
    wire [7:0] wbdone_line = txn_pool[dat_index];

    always @(posedge clk) begin
        if (!rst_n) begin
            wbdone_valid_q <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                wbdone_valid_q[i] <= dat_last_issue & dat_is_wb & (wbdone_line[7:6] == i[1:0]);
        end
    end

    always @(posedge clk) begin
        if (dat_last_issue)
            wbdone_pool_q <= wbdone_line[5:0];
    end

    assign fill_wbdone_valid = wbdone_valid_q;
    assign fill_wbdone_pool  = wbdone_pool_q;

    // ==================================================================
    // Transaction table update
    // ==================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            txn_valid      <= 16'd0;
            txn_wb         <= 16'd0;
            txn_req_sent   <= 16'd0;
            txn_half0      <= 16'd0;
            txn_half1      <= 16'd0;
            txn_dirty      <= 16'd0;
            txn_filled     <= 16'd0;
            txn_staged     <= 16'd0;
            txn_dbid_valid <= 16'd0;
            txn_snooped    <= 16'd0;
            txn_sending    <= 16'd0;
            read_count     <= 2'd0;
        end else begin
            if (alloc) begin
                txn_valid[alloc_index]      <= 1'b1;
                txn_wb[alloc_index]         <= alloc_wb;
                txn_req_sent[alloc_index]   <= 1'b0;
                txn_half0[alloc_index]      <= 1'b0;
                txn_half1[alloc_index]      <= 1'b0;
                txn_dirty[alloc_index]      <= 1'b0;
                txn_filled[alloc_index]     <= 1'b0;
                txn_staged[alloc_index]     <= 1'b0;
                txn_dbid_valid[alloc_index] <= 1'b0;
                txn_snooped[alloc_index]    <= 1'b0;
                txn_sending[alloc_index]    <= 1'b0;
            end
            if (txreq_send)
                txn_req_sent[req_index] <= 1'b1;
            if (dbid_write)
                txn_dbid_valid[rsp_index] <= 1'b1;
            if (comp_write) begin
                if (comp_half)
                    txn_half1[comp_index] <= 1'b1;
                else
                    txn_half0[comp_index] <= 1'b1;
                txn_dirty[comp_index] <= (rxdat_head_q[22:20] == RESP_UD_PD);
            end
            if (fill_done)
                txn_filled[fill_index] <= 1'b1;
            if (ack_send)
                txn_valid[ack_index] <= 1'b0;
            if (stage_line_done & token_wb)
                txn_staged[token_line[3:0]] <= 1'b1;
            if (snoop_mark_wb)
                txn_snooped[snoop_hit_index] <= 1'b1;
            if (wb_start)
                txn_sending[wb_index] <= 1'b1;
            if (dat_last_issue & dat_is_wb)
                txn_valid[dat_index] <= 1'b0;
            read_count <= read_count + {1'b0, alloc & ~alloc_wb} - {1'b0, ack_send};
        end
    end

    always @(posedge clk) begin
        if (alloc)
            txn_pool[alloc_index] <= acq_line;
        if (dbid_write)
            txn_dbid[rsp_index] <= rxrsp_dbid_q;
        if (comp_write)
            txn_dbid[comp_index] <= rxdat_head_q[15:8];
    end

    // ==================================================================
    // Status
    // ==================================================================

    // Lines held by the slices: up on a fill, down on a snoop with data or a writeback
    reg [8:0] held_count;
    reg       txsactive_q;

    wire held_down_snoop = answer_valid & (answer_state != 2'd0);
    wire held_down_wb    = alloc & alloc_wb;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_count  <= 9'd0;
            txsactive_q <= 1'b0;
        end else begin
            held_count  <= held_count + {8'd0, fill_done} - {8'd0, held_down_snoop} - {8'd0, held_down_wb};
            txsactive_q <= node_busy;
        end
    end

    // Flits owed outside the snoop queue and the transaction table: a snoop
    // in its input register, and a data beat read from staging but not sent
    wire flits_owed = rxsnp_flitv_q | dat_header_valid | txdat_flitv_q;

    assign node_busy = (|txn_valid) | (snoop_state != SNP_IDLE) | (snoop_count != 3'd0) | flits_owed;
    assign idle      = ~node_busy & ~token_busy & (held_count == 9'd0);

    // ==================================================================
    // Port outputs
    // ==================================================================

    assign chi_txreq_flitv     = txreq_flitv_q;
    assign chi_txreq_flit      = txreq_flit_q;
    assign chi_txrsp_flitv     = txrsp_flitv_q;
    assign chi_txrsp_flit      = txrsp_flit_q;
    assign chi_txdat_flitv     = txdat_flitv_q;
    assign chi_txdat_flit      = txdat_flit_q;
    assign chi_rxrsp_lcrdv     = rxrsp_lcrdv_q;
    assign chi_rxdat_lcrdv     = rxdat_lcrdv_q;
    assign chi_rxsnp_lcrdv     = rxsnp_lcrdv_q;
    assign chi_txlinkactivereq = txlinkactivereq_q;
    assign chi_rxlinkactiveack = rxlinkactiveack_q;
    assign chi_txsactive       = txsactive_q;

endmodule
