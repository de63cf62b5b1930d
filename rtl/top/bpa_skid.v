// ----------------------------------------------------------------------
// bpa_skid.v
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------

module bpa_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    reg             ready_q;

    wire take      = in_valid & ready_q;
    wire main_load = ~main_valid | out_ready;
    wire spare_next = (spare_valid | take) & ~main_load;

    // Control
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
            ready_q     <= 1'b0;
        end else begin
            if (main_load)
                main_valid <= spare_valid | take;
            spare_valid <= spare_next;
            ready_q     <= ~spare_next;
        end
    end

    // Data
    always @(posedge clk) begin
        if (main_load)
            main_data <= spare_valid ? spare_data : in_data;
        if (take)
            spare_data <= in_data;
    end

    assign in_ready  = ready_q;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
