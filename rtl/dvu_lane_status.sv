// Lane stop of the control ring with the lane's read-only counts. The counts run in the core domain
// from core reset and cross to the ring domain as one bank, so all three values in a copy come from
// the same core cycle.
module dvu_lane_status (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        record_sent,
    input  logic        pass_done,
    input  logic        stalled,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [31:0] ring_in,
    output logic [31:0] ring_out
);

    // core counts
    logic [31:0] records;
    logic [31:0] passes;
    logic [31:0] stalls;
    logic        records_clk;
    logic        passes_clk;
    logic        stalls_clk;

    dvu_clock_gate u_records_gate (
        .clk         (clk),
        .enable      (record_sent || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (records_clk)
    );

    dvu_clock_gate u_passes_gate (
        .clk         (clk),
        .enable      (pass_done || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (passes_clk)
    );

    dvu_clock_gate u_stalls_gate (
        .clk         (clk),
        .enable      (stalled || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (stalls_clk)
    );

    always_ff @(posedge records_clk) begin
        if (!rst_n) begin
            records <= 32'd0;
        end else begin
            records <= records + 32'd1;
        end
    end

    always_ff @(posedge passes_clk) begin
        if (!rst_n) begin
            passes <= 32'd0;
        end else begin
            passes <= passes + 32'd1;
        end
    end

    always_ff @(posedge stalls_clk) begin
        if (!rst_n) begin
            stalls <= 32'd0;
        end else begin
            stalls <= stalls + 32'd1;
        end
    end

    // crossing to the ring
    logic [95:0] ring_counts;

    // 128 core cycles are six ring cycles, enough for the ring side to see a request drop that a
    // 16-cycle core reset alone would hide from it.
    dvu_bank_crossing #(
        .WIDTH      (96),
        .RESET_HOLD (128)
    ) u_counts_crossing (
        .src_clk    (clk),
        .src_rst_n  (rst_n),
        .src_load   (1'b1),
        .src_bank   ({stalls, passes, records}),
        .src_held   (),
        .src_taken  (),
        .src_loaded (),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_rst_n),
        .dst_bank   (ring_counts),
        .dst_valid  (),
        .dst_update ()
    );

    // ring stop, read-only
    logic [7:0]  register_address;
    logic [31:0] register_read_data;

    dvu_ring_node u_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .reg_write      (),
        .reg_address    (register_address),
        .reg_write_data (),
        .reg_read_data  (register_read_data)
    );

    always_comb begin
        case (register_address)
            8'h00: register_read_data = ring_counts[31:0];
            8'h01: register_read_data = ring_counts[63:32];
            8'h02: register_read_data = ring_counts[95:64];
            default: register_read_data = 32'd0;
        endcase
    end

endmodule
