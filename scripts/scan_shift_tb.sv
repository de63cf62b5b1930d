// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a level's netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
    localparam int CHAINS    = 36;
`else
    localparam int CHAINS    = 8;
`endif
    localparam int PERIOD_NS = 10;

    // Scan flops on the chains under the level, slices included, from
    // +flops=N, and the spare flops left off them, from +spares=N
    int flops;
    int spares;

    logic              clk     = 1'b0;
    logic              rst_n   = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs stay open: with scan_en high every scan flop takes
    // its scan input and every clock gate passes the clock.
`ifdef SCAN_SHIFT_TOP
    // Test mode selects scan_clk, with the functional clock held low as in
    // the shift constraints
    bpa_top dut (
        .clk       (1'b0),
        .scan_clk  (clk),
        .test_mode (1'b1),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    bpa_slice dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    always #(PERIOD_NS / 2) clk = ~clk;

    // Inputs change and outputs are sampled away from the rising edge
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
        @(negedge clk);
        seen    = scan_out;
        scan_in = bits;
    endtask

    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] parity;
    logic [CHAINS-1:0] pattern [];
    int                length  [CHAINS];
    int                longest;
    int                found;
    int                errors;
    int                compared;
    int                total;

    initial begin
        if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
            $fatal(1, "SCAN SHIFT FAIL: give the level's scan flop count as +flops=N");
        end
        if (!$value$plusargs("spares=%d", spares) || spares < 0) begin
            $fatal(1, "SCAN SHIFT FAIL: give the count of spare flops off the chains as +spares=N");
        end

        // Flush: zeros through the longest possible chain. Each flop has only
        // QN, so a chain of odd length then shows a constant one.
        repeat (flops + 1) shift('0, seen);
        shift('0, parity);
        if ($isunknown(parity)) begin
            $fatal(1, "SCAN SHIFT FAIL: scan_out is %b after %0d zeros", parity, flops);
        end

        // A one, then random bits; a chain's length is the cycle at which
        // the one appears at its output.
        pattern = new[3 * flops];
        pattern[0] = '1;
        for (int t = 1; t < pattern.size(); t++) pattern[t] = CHAINS'($urandom);
        foreach (length[i]) length[i] = -1;
        longest  = 0;
        found    = 0;
        errors   = 0;
        compared = 0;
        for (int t = 0; t < pattern.size(); t++) begin
            shift(pattern[t], seen);
            for (int i = 0; i < CHAINS; i++) begin
                if (length[i] < 0) begin
                    if (seen[i] !== parity[i]) begin
                        length[i] = t;
                        longest   = (t > longest) ? t : longest;
                        found++;
                    end
                end else begin
                    compared++;
                    if (seen[i] !== (pattern[t - length[i]][i] ^ parity[i])) begin
                        if (errors < 10) $display("chain %0d: bit %0d out as %b", i, t - length[i], seen[i]);
                        errors++;
                    end
                end
            end

            // Stop once every chain has compared twice the longest length in
            // bits. The pattern is sized for all flops in one chain, which at
            // the top is over twenty times the longest.
            if (found == CHAINS && t >= 3 * longest) break;
        end

        // Every chain found, of the parity its length gives, and all of
        // them together holding every scan flop once
        total = 0;
        for (int i = 0; i < CHAINS; i++) begin
            $display("chain %0d: %0d flops, %s", i, length[i], parity[i] ? "inverting" : "not inverting");
            if (length[i] <= 0) begin
                $display("chain %0d: the marker never came out", i);
                errors++;
            end else if (parity[i] !== 1'(length[i] % 2)) begin
                $display("chain %0d: output parity %b for %0d flops", i, parity[i], length[i]);
                errors++;
            end
            total += length[i];
        end
        if (total != flops) begin
            $display("chains hold %0d flops, the netlist has %0d scan flops besides %0d spares",
                     total, flops, spares);
            errors++;
        end

        if (errors) $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
        $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d spare flops off the chains, %0d bits compared",
                 CHAINS, total, spares, compared);
        $finish;
    end

endmodule
