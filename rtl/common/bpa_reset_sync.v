// ----------------------------------------------------------------------
// bpa_reset_sync.v
// Reset synchronizer, immediate assertion, two-edge release
// ----------------------------------------------------------------------

module bpa_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage_first;
    reg stage_last;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_first <= 1'b0;
            stage_last  <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_last  <= stage_first;
        end
    end

    // Scan controls the reset directly in test mode
    assign rst_n_out = test_mode ? rst_n_in : stage_last;

endmodule
