// ----------------------------------------------------------------------
// bpa_rsp_fifo.v
// Slice response queue with bypass and credit return
// ----------------------------------------------------------------------

module bpa_rsp_fifo #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_take,

    output wire             credit
);

    reg [WIDTH-1:0] entry [0:7];
    reg [2:0]       write_ptr;
    reg [2:0]       read_ptr;
    reg [3:0]       fill;
    reg             credit_q;

    // An empty queue passes the response straight to the client register
    wire empty = (fill == 4'd0);
    wire store = in_valid & ~(empty & out_take);

    // The slice sends only on a credit, so the queue never overflows
    always @(posedge clk) begin
        if (store)
            entry[write_ptr] <= in_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            fill      <= 4'd0;
            credit_q  <= 1'b0;
        end else begin
            if (store)
                write_ptr <= write_ptr + 3'd1;
            if (out_take & ~empty)
                read_ptr <= read_ptr + 3'd1;
            fill     <= fill + {3'd0, store} - {3'd0, out_take & ~empty};
            credit_q <= out_take;
        end
    end

    assign out_valid = ~empty | in_valid;
    assign out_data  = empty ? in_data : entry[read_ptr];
    assign credit    = credit_q;

endmodule
