// Lane partition, placed eight times in the block. Each cell from the spine passes the magnitude stage
// and is summed into the load buffer. When a tile has ended, two OS-CFAR engines read its buffer along
// range, and the packer sends their detections to the top level against credits. The lane's stop of
// the control ring reports its counts.
module dvu_lane #(
    parameter int REF_CELLS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        cell_valid,
    input  logic [31:0] cell_data,
    input  logic        cell_first,
    input  logic        cell_start,
    input  logic        cell_end,
    input  logic        cell_buf,
    input  logic [5:0]  cell_range,
    input  logic [4:0]  cell_beat,
    input  logic [26:0] cell_cfg,

    output logic        det_valid,
    output logic [43:0] det_data,
    input  logic        det_credit,
    output logic [1:0]  det_busy,

    input  logic [31:0] ring_in,
    output logic [31:0] ring_out,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    // The flow stitches the scan chains.
    assign scan_out = 5'd0;

    // Both resets pass one more register here, so that their trees inside the lane start at a
    // local flop instead of at a port with only part of the cycle left.
    logic core_reset_n;
    logic ring_reset_n;

    always_ff @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // input registers
    logic        in_valid;
    logic [31:0] in_data;
    logic        in_first;
    logic        in_start;
    logic        in_end;
    logic        in_buf;
    logic [5:0]  in_range;
    logic [4:0]  in_beat;
    logic [26:0] in_cfg;
    logic        in_credit;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            in_valid <= 1'b0;
            in_credit <= 1'b0;
        end else begin
            in_valid <= cell_valid;
            in_credit <= det_credit;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= cell_data;
        in_first <= cell_first;
        in_start <= cell_start;
        in_end <= cell_end;
        in_buf <= cell_buf;
        in_range <= cell_range;
        in_beat <= cell_beat;
        in_cfg <= cell_cfg;
    end

    // setting sets
    logic        pass_start;
    logic        pass_start_buffer;
    logic [3:0]  cell_shift;
    logic [1:0]  pass_guard;
    logic [4:0]  pass_k;
    logic [15:0] pass_alpha;

    dvu_lane_settings u_settings (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .load              (in_valid && in_start),
        .load_buffer       (in_buf),
        .config_word       (in_cfg),
        .cell_shift        (cell_shift),
        .pass_start        (pass_start),
        .pass_start_buffer (pass_start_buffer),
        .pass_guard        (pass_guard),
        .pass_k            (pass_k),
        .pass_alpha        (pass_alpha)
    );

    // magnitude and accumulation
    logic             pass_buffer;
    logic [31:0]      magnitude;
    logic             tile_written;
    logic             tile_buffer;
    logic             pass_read;
    logic [1:0]       pass_bank;
    logic [7:0]       pass_row;
    logic [1:0][63:0] buffer_data;

    dvu_magnitude u_magnitude (
        .clk        (clk),
        .test_mode  (test_mode),
        .cell_valid (in_valid),
        .cell_data  (in_data),
        .shift      (cell_shift),
        .magnitude  (magnitude)
    );

    dvu_accumulator u_accumulator (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .cell_valid   (in_valid),
        .cell_first   (in_first),
        .cell_start   (in_start),
        .cell_end     (in_end),
        .cell_buf     (in_buf),
        .cell_range   (in_range),
        .cell_beat    (in_beat),
        .magnitude    (magnitude),
        .tile_written (tile_written),
        .tile_buffer  (tile_buffer),
        .pass_read    (pass_read),
        .pass_buffer  (pass_buffer),
        .pass_bank    (pass_bank),
        .pass_row     (pass_row),
        .buffer_data  (buffer_data)
    );

    // CFAR passes
    logic        hold;
    logic        pass_done;
    logic        stalled;
    logic        sample_valid;
    logic        sample_first;
    logic [31:0] sample_low;
    logic [31:0] sample_high;

    dvu_cfar_reader #(
        .REF_CELLS (REF_CELLS)
    ) u_reader (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .tile_closed         (in_valid && in_end),
        .tile_closed_buffer  (in_buf),
        .tile_written        (tile_written),
        .tile_written_buffer (tile_buffer),
        .pass_done           (pass_done),
        .hold                (hold),
        .busy                (det_busy),
        .stalled             (stalled),
        .pass_start          (pass_start),
        .pass_start_buffer   (pass_start_buffer),
        .pass_buffer         (pass_buffer),
        .pass_read           (pass_read),
        .pass_bank           (pass_bank),
        .pass_row            (pass_row),
        .buffer_data         (buffer_data),
        .sample_valid        (sample_valid),
        .sample_first        (sample_first),
        .sample_low          (sample_low),
        .sample_high         (sample_high)
    );

    logic        low_valid;
    logic [5:0]  low_range;
    logic [31:0] low_sum;
    logic        low_hit;
    logic        high_valid;
    logic [5:0]  high_range;
    logic [31:0] high_sum;
    logic        high_hit;

    dvu_cfar_engine #(
        .REF_CELLS (REF_CELLS)
    ) u_engine0 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .advance   (!hold),
        .in_valid  (sample_valid),
        .in_first  (sample_first),
        .in_sum    (sample_low),
        .guard     (pass_guard),
        .k         (pass_k),
        .alpha     (pass_alpha),
        .out_valid (low_valid),
        .out_range (low_range),
        .out_sum   (low_sum),
        .out_hit   (low_hit)
    );

    dvu_cfar_engine #(
        .REF_CELLS (REF_CELLS)
    ) u_engine1 (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .advance   (!hold),
        .in_valid  (sample_valid),
        .in_first  (sample_first),
        .in_sum    (sample_high),
        .guard     (pass_guard),
        .k         (pass_k),
        .alpha     (pass_alpha),
        .out_valid (high_valid),
        .out_range (high_range),
        .out_sum   (high_sum),
        .out_hit   (high_hit)
    );

    // records
    logic record_sent;

    dvu_packer u_packer (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .test_mode     (test_mode),
        .low_valid     (low_valid),
        .low_range     (low_range),
        .low_sum       (low_sum),
        .low_hit       (low_hit),
        .high_valid    (high_valid),
        .high_range    (high_range),
        .high_sum      (high_sum),
        .high_hit      (high_hit),
        .hold          (hold),
        .pass_done     (pass_done),
        .record_sent   (record_sent),
        .credit_return (in_credit),
        .det_valid     (det_valid),
        .det_data      (det_data)
    );

    // ring stop and counts
    dvu_lane_status u_status (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .record_sent (record_sent),
        .pass_done   (pass_done),
        .stalled     (stalled),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_reset_n),
        .ring_in     (ring_in),
        .ring_out    (ring_out)
    );

endmodule
