// Unknown values on the control outputs after reset, run by scripts/four_state.sh on RTL and netlists
`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_RING_CYCLES = 20;
    localparam int CORE_SETTLE = 8;
    localparam int RING_SETTLE = 4;
    localparam int CORE_CHECKS = 600;
    localparam int RING_CHECKS = 100;
    localparam int OUTPUTS = 5;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [31:0] ring_in = '0;
    logic [31:0] ring_out;

    always #0.469 clk = ~clk;
    always #10 ring_clk = ~ring_clk;

    // outputs under test
    // A data output counts only in cycles with its valid high.
    string names [OUTPUTS];
    logic [OUTPUTS-1:0] unknown;
    logic [OUTPUTS-1:0] counted;
    logic [OUTPUTS-1:0] active;
    logic [OUTPUTS-1:0] core_domain;
    logic [OUTPUTS-1:0] data_output;
    int checked [OUTPUTS];
    int failed [OUTPUTS];
    int nonzero [OUTPUTS];
    realtime first_failure [OUTPUTS];

`ifdef LANE_LEVEL
    logic det_valid;
    logic [43:0] det_data;
    logic [1:0] det_busy;

    dvu_lane dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .cell_valid (1'b0),
        .cell_data  (32'd0),
        .cell_first (1'b0),
        .cell_start (1'b0),
        .cell_end   (1'b0),
        .cell_buf   (1'b0),
        .cell_range (6'd0),
        .cell_beat  (5'd0),
        .cell_cfg   (27'd0),
        .det_valid  (det_valid),
        .det_data   (det_data),
        .det_credit (1'b0),
        .det_busy   (det_busy),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (5'd0),
        .scan_out   ()
    );

    initial begin
        names[0] = "det_valid";
        names[1] = "det_busy";
        names[2] = "det_data";
        names[3] = "ring_out";
        names[4] = "";
    end

    assign core_domain = 5'b00111;
    assign data_output = 5'b00100;
    assign unknown = {1'b0, $isunknown(ring_out), $isunknown(det_data), $isunknown(det_busy), $isunknown(det_valid)};
    assign counted = {2'b11, det_valid === 1'b1, 2'b11};
    assign active = {1'b0, |ring_out, |det_data, |det_busy, det_valid};
    localparam logic [31:0] FIRST_COMMAND = 32'h8000_0000;
    localparam logic [31:0] FIRST_DATA = 32'h0;
`else
    logic s_axis_tready;
    logic m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic m_axis_tlast;

    dvu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (256'd0),
        .s_axis_tuser  (9'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (44'd0),
        .scan_out      ()
    );

    initial begin
        names[0] = "s_axis_tready";
        names[1] = "m_axis_tvalid";
        names[2] = "m_axis_tlast";
        names[3] = "m_axis_tdata";
        names[4] = "ring_out";
    end

    assign core_domain = 5'b01111;
    assign data_output = 5'b01000;
    assign unknown = {$isunknown(ring_out), $isunknown(m_axis_tdata), $isunknown(m_axis_tlast),
                      $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};
    assign counted = {1'b1, m_axis_tvalid === 1'b1, 3'b111};
    assign active = {|ring_out, |m_axis_tdata, m_axis_tlast, m_axis_tvalid, s_axis_tready};

    // COMMIT, so that the core takes a set and the input opens
    localparam logic [31:0] FIRST_COMMAND = 32'hC000_0005;
    localparam logic [31:0] FIRST_DATA = 32'h1;
`endif

    // reset, both pins together
    initial begin
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // ring commands: the first one above, then a read of register 0 at the first stop
    initial begin
        wait (ring_rst_n);
        repeat (RING_SETTLE + 2) @(negedge ring_clk);
        ring_in = FIRST_COMMAND;
        @(negedge ring_clk);
        ring_in = FIRST_DATA;
        @(negedge ring_clk);
        ring_in = 32'h8000_0000;
        @(negedge ring_clk);
        ring_in = 32'h0;
    end

    task automatic sample(input logic core_side);
        for (int k = 0; k < OUTPUTS; k++) begin
            if (names[k] != "" && core_domain[k] == core_side && counted[k]) begin
                checked[k]++;
                if (active[k] === 1'b1) begin
                    nonzero[k]++;
                end
                if (unknown[k] !== 1'b0) begin
                    if (failed[k] == 0) begin
                        first_failure[k] = $realtime;
                    end
                    failed[k]++;
                end
            end
        end
    endtask

    // checks after the release
    logic core_done = 1'b0;

    initial begin
        wait (rst_n);
        repeat (CORE_SETTLE) @(negedge clk);
        repeat (CORE_CHECKS) begin
            @(negedge clk);
            sample(1'b1);
        end
        core_done = 1'b1;
    end

    initial begin
        wait (ring_rst_n);
        repeat (RING_SETTLE) @(negedge ring_clk);
        repeat (RING_CHECKS) begin
            @(negedge ring_clk);
            sample(1'b0);
        end
        wait (core_done);
        report();
        $finish;
    end

    task automatic report();
        int passed = 0;
        int failures = 0;
        for (int k = 0; k < OUTPUTS; k++) begin
            if (names[k] == "") begin
                continue;
            end
            if (failed[k] == 0 && checked[k] > 0) begin
                passed++;
                $display("PASS %-14s known in %0d of %0d samples, nonzero in %0d", names[k], checked[k], checked[k],
                         nonzero[k]);
            end else if (checked[k] == 0 && !data_output[k]) begin
                failures++;
                $display("FAIL %-14s never sampled", names[k]);
            end else if (checked[k] == 0) begin
                passed++;
                $display("PASS %-14s no sample with its valid high", names[k]);
            end else begin
                failures++;
                $display("FAIL %-14s unknown in %0d of %0d samples, first at %0.3f ns", names[k], failed[k],
                         checked[k], first_failure[k]);
            end
        end
        $display("four-state: %0d passed, %0d failed", passed, failures);
    endtask

endmodule
