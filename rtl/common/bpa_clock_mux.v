// ----------------------------------------------------------------------
// bpa_clock_mux.v
// Functional and test clock select
// ----------------------------------------------------------------------

module bpa_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    // test_mode is static in every mode, so a plain select is glitch free
    assign clk_out = test_mode ? scan_clk : clk;

endmodule
