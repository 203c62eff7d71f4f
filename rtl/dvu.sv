// Detection vector unit, top level. Input beats pass a skid buffer and the sequencer, which stamps
// each beat with its place in the tile, and the spine hands cell i of every beat to lane i. The merge
// collects the lanes' records and end-of-tile tokens into the output FIFO, and the ring stop holds the
// settings and the status registers. Every signal to and from a lane is registered on both sides.
module dvu (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic [8:0]   s_axis_tuser,
    input  logic         s_axis_tlast,

    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,

    input  logic [31:0]  ring_in,
    output logic [31:0]  ring_out,

    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [43:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [43:0]  scan_out
);

    // resets
    logic       core_released;
    logic [7:0] lane_rst_n;
    logic       input_rst_n;
    logic       output_rst_n;
    logic       stop_rst_n;
    logic       ring_reset_n;

    dvu_reset_tree u_reset_tree (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (test_mode),
        .core_released (core_released),
        .lane_rst_n    (lane_rst_n),
        .input_rst_n   (input_rst_n),
        .output_rst_n  (output_rst_n),
        .stop_rst_n    (stop_rst_n),
        .ring_reset_n  (ring_reset_n)
    );

    // input buffer
    logic         cfg_valid;
    logic         head_valid;
    logic         head_ready;
    logic [255:0] head_data;
    logic [8:0]   head_user;
    logic         head_last;

    dvu_skid_buffer #(
        .WIDTH (266)
    ) u_skid_buffer (
        .clk         (clk),
        .rst_n       (input_rst_n),
        .test_mode   (test_mode),
        .port_enable (core_released),
        .open        (cfg_valid),
        .in_valid    (s_axis_tvalid),
        .in_ready    (s_axis_tready),
        .in_data     ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
        .out_valid   (head_valid),
        .out_ready   (head_ready),
        .out_data    ({head_last, head_user, head_data})
    );

    // sequencer
    logic [26:0]     cfg_bank;
    logic [7:0][1:0] lane_busy;
    logic            stamp_valid;
    logic            stamp_first;
    logic            stamp_start;
    logic            stamp_end;
    logic            stamp_buffer;
    logic [5:0]      stamp_range;
    logic [4:0]      stamp_beat;
    logic [26:0]     stamp_cfg;
    logic [31:0]     error_counts;
    logic [3:0]      error_flags;
    logic [3:0]      error_flags_sent;
    logic [31:0]     tile_count;
    logic [31:0]     stall_count;

    dvu_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (input_rst_n),
        .test_mode    (test_mode),
        .head_valid   (head_valid),
        .head_ready   (head_ready),
        .head_user    (head_user),
        .head_last    (head_last),
        .cfg_bank     (cfg_bank),
        .lane_busy    (lane_busy),
        .stamp_valid  (stamp_valid),
        .stamp_first  (stamp_first),
        .stamp_start  (stamp_start),
        .stamp_end    (stamp_end),
        .stamp_buffer (stamp_buffer),
        .stamp_range  (stamp_range),
        .stamp_beat   (stamp_beat),
        .stamp_cfg    (stamp_cfg),
        .port_valid   (s_axis_tvalid),
        .port_ready   (s_axis_tready),
        .error_counts     (error_counts),
        .error_flags      (error_flags),
        .error_flags_sent (error_flags_sent),
        .tile_count       (tile_count),
        .stall_count      (stall_count)
    );

    // spine
    logic [7:0]       cell_valid;
    logic [7:0][31:0] cell_data;
    logic [7:0]       cell_first;
    logic [7:0]       cell_start;
    logic [7:0]       cell_end;
    logic [7:0]       cell_buf;
    logic [7:0][5:0]  cell_range;
    logic [7:0][4:0]  cell_beat;
    logic [7:0][26:0] cell_cfg;

    dvu_spine u_spine (
        .clk        (clk),
        .rst_n      (input_rst_n),
        .test_mode  (test_mode),
        .in_valid   (stamp_valid),
        .in_data    (head_data),
        .in_first   (stamp_first),
        .in_start   (stamp_start),
        .in_end     (stamp_end),
        .in_buffer  (stamp_buffer),
        .in_range   (stamp_range),
        .in_beat    (stamp_beat),
        .in_cfg     (stamp_cfg),
        .cell_valid (cell_valid),
        .cell_data  (cell_data),
        .cell_first (cell_first),
        .cell_start (cell_start),
        .cell_end   (cell_end),
        .cell_buf   (cell_buf),
        .cell_range (cell_range),
        .cell_beat  (cell_beat),
        .cell_cfg   (cell_cfg)
    );

    // detection merge
    logic [7:0]       det_valid;
    logic [7:0][43:0] det_data;
    logic [7:0][1:0]  det_busy;
    logic [7:0]       det_credit;
    logic             room;
    logic             entry_claim;
    logic             entry_valid;
    logic [61:0]      entry_data;

    dvu_merge u_merge (
        .clk         (clk),
        .rst_n       (output_rst_n),
        .test_mode   (test_mode),
        .det_valid   (det_valid),
        .det_data    (det_data),
        .det_busy    (det_busy),
        .det_credit  (det_credit),
        .lane_busy   (lane_busy),
        .room        (room),
        .entry_claim (entry_claim),
        .entry_valid (entry_valid),
        .entry_data  (entry_data)
    );

    // output FIFO
    logic [31:0] record_count;

    dvu_output_fifo u_output_fifo (
        .clk           (clk),
        .rst_n         (output_rst_n),
        .test_mode     (test_mode),
        .port_enable   (core_released),
        .claim         (entry_claim),
        .write         (entry_valid),
        .write_data    (entry_data),
        .room          (room),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .record_count  (record_count)
    );

    // ring stop
    logic [8:0][31:0] ring_link;

    dvu_ring_stop u_ring_stop (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_reset_n),
        .clk              (clk),
        .rst_n            (stop_rst_n),
        .test_mode        (test_mode),
        .ring_in          (ring_in),
        .ring_out         (ring_link[0]),
        .error_counts     (error_counts),
        .error_flags      (error_flags),
        .error_flags_sent (error_flags_sent),
        .tile_count       (tile_count),
        .record_count     (record_count),
        .stall_count      (stall_count),
        .cfg_bank         (cfg_bank),
        .cfg_valid        (cfg_valid)
    );

    assign ring_out = ring_link[8];

    // lanes
    // The top level's own chains are stitched by the flow, so their outputs are tied low here.
    logic [7:0][4:0] lane_scan_out;

    assign scan_out = {4'd0, lane_scan_out};

    dvu_lane u_lane0 (
        .clk        (clk),
        .rst_n      (lane_rst_n[0]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[0]),
        .cell_data  (cell_data[0]),
        .cell_first (cell_first[0]),
        .cell_start (cell_start[0]),
        .cell_end   (cell_end[0]),
        .cell_buf   (cell_buf[0]),
        .cell_range (cell_range[0]),
        .cell_beat  (cell_beat[0]),
        .cell_cfg   (cell_cfg[0]),
        .det_valid  (det_valid[0]),
        .det_data   (det_data[0]),
        .det_credit (det_credit[0]),
        .det_busy   (det_busy[0]),
        .ring_in    (ring_link[0]),
        .ring_out   (ring_link[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[4:0]),
        .scan_out   (lane_scan_out[0])
    );

    dvu_lane u_lane1 (
        .clk        (clk),
        .rst_n      (lane_rst_n[1]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[1]),
        .cell_data  (cell_data[1]),
        .cell_first (cell_first[1]),
        .cell_start (cell_start[1]),
        .cell_end   (cell_end[1]),
        .cell_buf   (cell_buf[1]),
        .cell_range (cell_range[1]),
        .cell_beat  (cell_beat[1]),
        .cell_cfg   (cell_cfg[1]),
        .det_valid  (det_valid[1]),
        .det_data   (det_data[1]),
        .det_credit (det_credit[1]),
        .det_busy   (det_busy[1]),
        .ring_in    (ring_link[1]),
        .ring_out   (ring_link[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[9:5]),
        .scan_out   (lane_scan_out[1])
    );

    dvu_lane u_lane2 (
        .clk        (clk),
        .rst_n      (lane_rst_n[2]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[2]),
        .cell_data  (cell_data[2]),
        .cell_first (cell_first[2]),
        .cell_start (cell_start[2]),
        .cell_end   (cell_end[2]),
        .cell_buf   (cell_buf[2]),
        .cell_range (cell_range[2]),
        .cell_beat  (cell_beat[2]),
        .cell_cfg   (cell_cfg[2]),
        .det_valid  (det_valid[2]),
        .det_data   (det_data[2]),
        .det_credit (det_credit[2]),
        .det_busy   (det_busy[2]),
        .ring_in    (ring_link[2]),
        .ring_out   (ring_link[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[14:10]),
        .scan_out   (lane_scan_out[2])
    );

    dvu_lane u_lane3 (
        .clk        (clk),
        .rst_n      (lane_rst_n[3]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[3]),
        .cell_data  (cell_data[3]),
        .cell_first (cell_first[3]),
        .cell_start (cell_start[3]),
        .cell_end   (cell_end[3]),
        .cell_buf   (cell_buf[3]),
        .cell_range (cell_range[3]),
        .cell_beat  (cell_beat[3]),
        .cell_cfg   (cell_cfg[3]),
        .det_valid  (det_valid[3]),
        .det_data   (det_data[3]),
        .det_credit (det_credit[3]),
        .det_busy   (det_busy[3]),
        .ring_in    (ring_link[3]),
        .ring_out   (ring_link[4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[19:15]),
        .scan_out   (lane_scan_out[3])
    );

    dvu_lane u_lane4 (
        .clk        (clk),
        .rst_n      (lane_rst_n[4]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[4]),
        .cell_data  (cell_data[4]),
        .cell_first (cell_first[4]),
        .cell_start (cell_start[4]),
        .cell_end   (cell_end[4]),
        .cell_buf   (cell_buf[4]),
        .cell_range (cell_range[4]),
        .cell_beat  (cell_beat[4]),
        .cell_cfg   (cell_cfg[4]),
        .det_valid  (det_valid[4]),
        .det_data   (det_data[4]),
        .det_credit (det_credit[4]),
        .det_busy   (det_busy[4]),
        .ring_in    (ring_link[4]),
        .ring_out   (ring_link[5]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[24:20]),
        .scan_out   (lane_scan_out[4])
    );

    dvu_lane u_lane5 (
        .clk        (clk),
        .rst_n      (lane_rst_n[5]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[5]),
        .cell_data  (cell_data[5]),
        .cell_first (cell_first[5]),
        .cell_start (cell_start[5]),
        .cell_end   (cell_end[5]),
        .cell_buf   (cell_buf[5]),
        .cell_range (cell_range[5]),
        .cell_beat  (cell_beat[5]),
        .cell_cfg   (cell_cfg[5]),
        .det_valid  (det_valid[5]),
        .det_data   (det_data[5]),
        .det_credit (det_credit[5]),
        .det_busy   (det_busy[5]),
        .ring_in    (ring_link[5]),
        .ring_out   (ring_link[6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[29:25]),
        .scan_out   (lane_scan_out[5])
    );

    dvu_lane u_lane6 (
        .clk        (clk),
        .rst_n      (lane_rst_n[6]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[6]),
        .cell_data  (cell_data[6]),
        .cell_first (cell_first[6]),
        .cell_start (cell_start[6]),
        .cell_end   (cell_end[6]),
        .cell_buf   (cell_buf[6]),
        .cell_range (cell_range[6]),
        .cell_beat  (cell_beat[6]),
        .cell_cfg   (cell_cfg[6]),
        .det_valid  (det_valid[6]),
        .det_data   (det_data[6]),
        .det_credit (det_credit[6]),
        .det_busy   (det_busy[6]),
        .ring_in    (ring_link[6]),
        .ring_out   (ring_link[7]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[34:30]),
        .scan_out   (lane_scan_out[6])
    );

    dvu_lane u_lane7 (
        .clk        (clk),
        .rst_n      (lane_rst_n[7]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .cell_valid (cell_valid[7]),
        .cell_data  (cell_data[7]),
        .cell_first (cell_first[7]),
        .cell_start (cell_start[7]),
        .cell_end   (cell_end[7]),
        .cell_buf   (cell_buf[7]),
        .cell_range (cell_range[7]),
        .cell_beat  (cell_beat[7]),
        .cell_cfg   (cell_cfg[7]),
        .det_valid  (det_valid[7]),
        .det_data   (det_data[7]),
        .det_credit (det_credit[7]),
        .det_busy   (det_busy[7]),
        .ring_in    (ring_link[7]),
        .ring_out   (ring_link[8]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[39:35]),
        .scan_out   (lane_scan_out[7])
    );

endmodule
