// Reset synchronizers and the registered reset copies for the lanes and the top logic
module dvu_reset_tree (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       test_mode,

    output logic       core_released,
    output logic [7:0] lane_rst_n,
    output logic       input_rst_n,
    output logic       output_rst_n,
    output logic       stop_rst_n,

    output logic       ring_reset_n
);

    // core domain
    logic core_sync_rst_n;
    logic centre_rst_n;

    dvu_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_sync_rst_n)
    );

    // The synchronizer output asserts at once. The stream ports' ready and valid registers sample it,
    // so both ports close at the first edge of a reset, before the registered copies below have
    // reached the logic.
    assign core_released = core_sync_rst_n;

    always_ff @(posedge clk) begin
        centre_rst_n <= core_sync_rst_n;
    end

    // Every copy sits two registers after the synchronizer. Each lane registers its copy once more,
    // so the lanes leave reset one edge after the top logic. The copies are kept apart in synthesis
    // so that each can be placed next to the logic it resets.
    for (genvar i = 0; i < 8; i++) begin : gen_lane
        logic lane_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            lane_copy <= centre_rst_n;
        end

        assign lane_rst_n[i] = lane_copy;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        input_rst_n <= centre_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        output_rst_n <= centre_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        stop_rst_n <= centre_rst_n;
    end

    // ring domain
    // The ring runs at 20 ns, so the synchronizer output goes straight to the top's stop and to
    // every lane without registered copies.
    dvu_reset_sync u_ring_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

endmodule
