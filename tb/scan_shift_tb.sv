// Scan shift of one level's netlist, run by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb #(
    parameter int CHAINS = 5,
    parameter int CYCLES = 4096
);

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [CYCLES];
    string pattern_file;
    string capture_file;
    int capture;

    // shift mode clocks
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    // The functional inputs stay open, because in shift mode every flop takes its scan input.
    `DUT dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .ring_clk   (ring_clk),
        .ring_rst_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // drive and capture away from the rising edge
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
            $fatal(1, "scan_shift_tb: +pattern= and +capture= are needed");
        end
        $readmemh(pattern_file, pattern);
        capture = $fopen(capture_file, "w");
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            $fdisplay(capture, "%h", scan_out);
            scan_in = pattern[cycle];
        end
        $fclose(capture);
        $finish;
    end

endmodule
