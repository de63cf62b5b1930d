// ----------------------------------------------------------------------
// bpa_rr_arbiter.v
// Round-robin arbiter, one grant per cycle
// ----------------------------------------------------------------------

module bpa_rr_arbiter #(
    parameter N = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    output wire [N-1:0] grant
);

    // Requesters above the last grant go first
    reg  [N-1:0] above_last;

    wire [N-1:0] masked    = request & above_last;
    wire [N-1:0] candidate = (|masked) ? masked : request;

    assign grant = candidate & (~candidate + {{(N-1){1'b0}}, 1'b1});

    always @(posedge clk) begin
        if (!rst_n)
            above_last <= {N{1'b1}};
        else if (|request)
            above_last <= ~(grant | (grant - {{(N-1){1'b0}}, 1'b1}));
    end

endmodule
