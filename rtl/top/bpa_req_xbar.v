// ----------------------------------------------------------------------
// bpa_req_xbar.v
// Pop and push crossbar with response return
// ----------------------------------------------------------------------

module bpa_req_xbar (
    input  wire          clk,
    input  wire          rst_n,

    // Receive-queue clients
    input  wire [3:0]    rxq_pop_valid,
    output wire [3:0]    rxq_pop_ready,
    input  wire [31:0]   rxq_pop_pool,
    input  wire [31:0]   rxq_pop_tag,
    input  wire [3:0]    rxq_push_valid,
    output wire [3:0]    rxq_push_ready,
    input  wire [31:0]   rxq_push_pool,
    input  wire [127:0]  rxq_push_handle,
    input  wire [31:0]   rxq_push_tag,
    output wire [3:0]    rxq_poprsp_valid,
    input  wire [3:0]    rxq_poprsp_ready,
    output wire [31:0]   rxq_poprsp_tag,
    output wire [127:0]  rxq_poprsp_handle,
    output wire [7:0]    rxq_poprsp_status,
    output wire [3:0]    rxq_pushrsp_valid,
    input  wire [3:0]    rxq_pushrsp_ready,
    output wire [31:0]   rxq_pushrsp_tag,
    output wire [7:0]    rxq_pushrsp_status,

    // Recycle port
    input  wire          rcy_valid,
    output wire          rcy_ready,
    input  wire [7:0]    rcy_pool,
    input  wire [31:0]   rcy_handle,
    input  wire [7:0]    rcy_tag,
    input  wire          rcy_last,
    output wire          rcy_rsp_valid,
    input  wire          rcy_rsp_ready,
    output wire [7:0]    rcy_rsp_tag,
    output wire [1:0]    rcy_rsp_status,

    // Slice lanes, packed by slice
    output wire [3:0]    pop_valid,
    input  wire [3:0]    pop_ready,
    output wire [23:0]   pop_pool,
    output wire [39:0]   pop_tag,
    output wire [3:0]    push_valid,
    input  wire [3:0]    push_ready,
    output wire [23:0]   push_pool,
    output wire [127:0]  push_handle,
    output wire [43:0]   push_tag,
    output wire [3:0]    push_last,
    input  wire [3:0]    pop_rsp_valid,
    input  wire [39:0]   pop_rsp_tag,
    input  wire [127:0]  pop_rsp_handle,
    input  wire [7:0]    pop_rsp_status,
    output wire [3:0]    pop_rsp_credit,
    input  wire [3:0]    push_rsp_valid,
    input  wire [43:0]   push_rsp_tag,
    input  wire [7:0]    push_rsp_status,
    output wire [3:0]    push_rsp_credit
);

    genvar c;
    genvar s;

    // ==================================================================
    // Ingress registers at the ports
    // ==================================================================

    // Pop head per client: {tag, pool}
    wire [3:0]  pop_head_valid;
    wire [63:0] pop_head;
    wire [3:0]  pop_head_take;

    // Push head per source, source 4 is the recycle port: {last, tag, handle, pool}
    wire [4:0]   push_head_valid;
    wire [244:0] push_head;
    wire [4:0]   push_head_take;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_client_in
            bpa_skid #(.WIDTH(16)) u_pop_in (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (rxq_pop_valid[c]),
                .in_ready  (rxq_pop_ready[c]),
                .in_data   ({rxq_pop_tag[8*c +: 8], rxq_pop_pool[8*c +: 8]}),
                .out_valid (pop_head_valid[c]),
                .out_ready (pop_head_take[c]),
                .out_data  (pop_head[16*c +: 16])
            );

            bpa_skid #(.WIDTH(49)) u_push_in (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (rxq_push_valid[c]),
                .in_ready  (rxq_push_ready[c]),
                .in_data   ({1'b0, rxq_push_tag[8*c +: 8], rxq_push_handle[32*c +: 32],
                             rxq_push_pool[8*c +: 8]}),
                .out_valid (push_head_valid[c]),
                .out_ready (push_head_take[c]),
                .out_data  (push_head[49*c +: 49])
            );
        end
    endgenerate

    bpa_skid #(.WIDTH(49)) u_recycle_in (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rcy_valid),
        .in_ready  (rcy_ready),
        .in_data   ({rcy_last, rcy_tag, rcy_handle, rcy_pool}),
        .out_valid (push_head_valid[4]),
        .out_ready (push_head_take[4]),
        .out_data  (push_head[196 +: 49])
    );

    // ==================================================================
    // Per-slice arbitration and slice input registers
    // ==================================================================

    wire [15:0] pop_grant_flat;
    wire [19:0] push_grant_flat;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice_lane
            // Pop lane
            wire [3:0]  pop_request;
            wire [3:0]  pop_grant;
            wire        pop_slot_ready;
            reg  [15:0] pop_selected;
            integer     i;

            for (c = 0; c < 4; c = c + 1) begin : g_pop_request
                assign pop_request[c] = pop_head_valid[c] & pop_slot_ready &
                                        (pop_head[16*c + 6 +: 2] == s);
            end

            bpa_rr_arbiter #(.N(4)) u_pop_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (pop_request),
                .grant   (pop_grant)
            );

            // Slice pop tag is {client, tag}
            always @(*) begin
                pop_selected = 16'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (pop_grant[i])
                        pop_selected = pop_selected |
                                       {i[1:0], pop_head[16*i + 8 +: 8], pop_head[16*i +: 6]};
                end
            end

            bpa_skid #(.WIDTH(16)) u_pop_out (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (|pop_grant),
                .in_ready  (pop_slot_ready),
                .in_data   (pop_selected),
                .out_valid (pop_valid[s]),
                .out_ready (pop_ready[s]),
                .out_data  ({pop_tag[10*s +: 10], pop_pool[6*s +: 6]})
            );

            assign pop_grant_flat[4*s +: 4] = pop_grant;

            // Push lane
            wire [4:0]  push_request;
            wire [4:0]  push_grant;
            wire        push_slot_ready;
            reg  [49:0] push_selected;
            integer     j;

            for (c = 0; c < 5; c = c + 1) begin : g_push_request
                assign push_request[c] = push_head_valid[c] & push_slot_ready &
                                         (push_head[49*c + 6 +: 2] == s);
            end

            bpa_rr_arbiter #(.N(5)) u_push_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (push_request),
                .grant   (push_grant)
            );

            // Slice push tag is {source, tag}
            always @(*) begin
                push_selected = 50'd0;
                for (j = 0; j < 5; j = j + 1) begin
                    if (push_grant[j])
                        push_selected = push_selected |
                                        {push_head[49*j + 48], j[2:0], push_head[49*j + 40 +: 8],
                                         push_head[49*j + 8 +: 32], push_head[49*j +: 6]};
                end
            end

            bpa_skid #(.WIDTH(50)) u_push_out (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (|push_grant),
                .in_ready  (push_slot_ready),
                .in_data   (push_selected),
                .out_valid (push_valid[s]),
                .out_ready (push_ready[s]),
                .out_data  ({push_last[s], push_tag[11*s +: 11], push_handle[32*s +: 32],
                             push_pool[6*s +: 6]})
            );

            assign push_grant_flat[5*s +: 5] = push_grant;
        end
    endgenerate

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_pop_take
            assign pop_head_take[c] = pop_grant_flat[c] | pop_grant_flat[4 + c] |
                                      pop_grant_flat[8 + c] | pop_grant_flat[12 + c];
        end
        for (c = 0; c < 5; c = c + 1) begin : g_push_take
            assign push_head_take[c] = push_grant_flat[c] | push_grant_flat[5 + c] |
                                       push_grant_flat[10 + c] | push_grant_flat[15 + c];
        end
    endgenerate

    // ==================================================================
    // Slice response queues
    // ==================================================================

    // Pop response: {status, handle, tag}; push response: {status, tag}
    wire [3:0]   pop_queue_valid;
    wire [175:0] pop_queue_head;
    wire [3:0]   pop_queue_take;
    wire [3:0]   push_queue_valid;
    wire [51:0]  push_queue_head;
    wire [3:0]   push_queue_take;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice_rsp
            bpa_rsp_fifo #(.WIDTH(44)) u_pop_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (pop_rsp_valid[s]),
                .in_data   ({pop_rsp_status[2*s +: 2], pop_rsp_handle[32*s +: 32], pop_rsp_tag[10*s +: 10]}),
                .out_valid (pop_queue_valid[s]),
                .out_data  (pop_queue_head[44*s +: 44]),
                .out_take  (pop_queue_take[s]),
                .credit    (pop_rsp_credit[s])
            );

            bpa_rsp_fifo #(.WIDTH(13)) u_push_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (push_rsp_valid[s]),
                .in_data   ({push_rsp_status[2*s +: 2], push_rsp_tag[11*s +: 11]}),
                .out_valid (push_queue_valid[s]),
                .out_data  (push_queue_head[13*s +: 13]),
                .out_take  (push_queue_take[s]),
                .credit    (push_rsp_credit[s])
            );
        end
    endgenerate

    // ==================================================================
    // Response return to the clients
    // ==================================================================

    wire [15:0] poprsp_grant_flat;
    wire [19:0] pushrsp_grant_flat;
    wire [4:0]  pushrsp_valid_all;
    wire [49:0] pushrsp_data_all;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_pop_return
            wire [3:0]  request;
            wire [3:0]  grant;
            wire        slot_ready;
            reg  [41:0] selected;
            integer     i;

            for (s = 0; s < 4; s = s + 1) begin : g_request
                assign request[s] = pop_queue_valid[s] & slot_ready &
                                    (pop_queue_head[44*s + 8 +: 2] == c);
            end

            bpa_rr_arbiter #(.N(4)) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .grant   (grant)
            );

            always @(*) begin
                selected = 42'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (grant[i])
                        selected = selected | {pop_queue_head[44*i + 10 +: 34], pop_queue_head[44*i +: 8]};
                end
            end

            bpa_skid #(.WIDTH(42)) u_out (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (|grant),
                .in_ready  (slot_ready),
                .in_data   (selected),
                .out_valid (rxq_poprsp_valid[c]),
                .out_ready (rxq_poprsp_ready[c]),
                .out_data  ({rxq_poprsp_status[2*c +: 2], rxq_poprsp_handle[32*c +: 32],
                             rxq_poprsp_tag[8*c +: 8]})
            );

            assign poprsp_grant_flat[4*c +: 4] = grant;
        end

        // Push responses to the four clients and the recycle port
        for (c = 0; c < 5; c = c + 1) begin : g_push_return
            wire [3:0] request;
            wire [3:0] grant;
            wire       slot_ready;
            reg  [9:0] selected;
            integer    i;

            for (s = 0; s < 4; s = s + 1) begin : g_request
                assign request[s] = push_queue_valid[s] & slot_ready &
                                    (push_queue_head[13*s + 8 +: 3] == c);
            end

            bpa_rr_arbiter #(.N(4)) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .grant   (grant)
            );

            always @(*) begin
                selected = 10'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (grant[i])
                        selected = selected | {push_queue_head[13*i + 11 +: 2], push_queue_head[13*i +: 8]};
                end
            end

            wire ready_in;
            assign ready_in = (c == 4) ? rcy_rsp_ready : rxq_pushrsp_ready[c % 4];

            bpa_skid #(.WIDTH(10)) u_out (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (|grant),
                .in_ready  (slot_ready),
                .in_data   (selected),
                .out_valid (pushrsp_valid_all[c]),
                .out_ready (ready_in),
                .out_data  (pushrsp_data_all[10*c +: 10])
            );

            assign pushrsp_grant_flat[4*c +: 4] = grant;
        end
    endgenerate

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_queue_take
            assign pop_queue_take[s] = poprsp_grant_flat[s] | poprsp_grant_flat[4 + s] |
                                       poprsp_grant_flat[8 + s] | poprsp_grant_flat[12 + s];
            assign push_queue_take[s] = pushrsp_grant_flat[s] | pushrsp_grant_flat[4 + s] |
                                        pushrsp_grant_flat[8 + s] | pushrsp_grant_flat[12 + s] |
                                        pushrsp_grant_flat[16 + s];
        end
        for (c = 0; c < 4; c = c + 1) begin : g_pushrsp_port
            assign rxq_pushrsp_valid[c]          = pushrsp_valid_all[c];
            assign rxq_pushrsp_status[2*c +: 2]  = pushrsp_data_all[10*c + 8 +: 2];
            assign rxq_pushrsp_tag[8*c +: 8]     = pushrsp_data_all[10*c +: 8];
        end
    endgenerate

    assign rcy_rsp_valid  = pushrsp_valid_all[4];
    assign rcy_rsp_status = pushrsp_data_all[48 +: 2];
    assign rcy_rsp_tag    = pushrsp_data_all[40 +: 8];

endmodule
