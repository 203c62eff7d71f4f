// Input spine: a centre register stage, then one stage beside each lane that drives its cell_ pins.
// Cell i of the beat goes to lane i with the common stamp, and the settings travel only on tile-start
// beats. Start and end are cleared on empty cycles, and every other field holds when no beat moves.
module dvu_spine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             in_valid,
    input  logic [255:0]     in_data,
    input  logic             in_first,
    input  logic             in_start,
    input  logic             in_end,
    input  logic             in_buffer,
    input  logic [5:0]       in_range,
    input  logic [4:0]       in_beat,
    input  logic [26:0]      in_cfg,

    output logic [7:0]       cell_valid,
    output logic [7:0][31:0] cell_data,
    output logic [7:0]       cell_first,
    output logic [7:0]       cell_start,
    output logic [7:0]       cell_end,
    output logic [7:0]       cell_buf,
    output logic [7:0][5:0]  cell_range,
    output logic [7:0][4:0]  cell_beat,
    output logic [7:0][26:0] cell_cfg
);

    // centre stage
    logic         centre_valid;
    logic         centre_start;
    logic         centre_end;
    logic [255:0] centre_data;
    logic         centre_first;
    logic         centre_buffer;
    logic [5:0]   centre_range;
    logic [4:0]   centre_beat;
    logic [26:0]  centre_cfg;
    logic         centre_beat_clk;
    logic         centre_cfg_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
            centre_start <= 1'b0;
            centre_end <= 1'b0;
        end else begin
            centre_valid <= in_valid;
            centre_start <= in_valid && in_start;
            centre_end <= in_valid && in_end;
        end
    end

    dvu_clock_gate u_centre_beat_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_mode),
        .gated_clk   (centre_beat_clk)
    );

    dvu_clock_gate u_centre_cfg_gate (
        .clk         (clk),
        .enable      (in_valid && in_start),
        .test_enable (test_mode),
        .gated_clk   (centre_cfg_clk)
    );

    always_ff @(posedge centre_beat_clk) begin
        centre_data <= in_data;
        centre_first <= in_first;
        centre_buffer <= in_buffer;
        centre_range <= in_range;
        centre_beat <= in_beat;
    end

    always_ff @(posedge centre_cfg_clk) begin
        centre_cfg <= in_cfg;
    end

    // lane stages
    // Each lane's copy of the stamp is kept in synthesis, since the copies are placed beside their
    // lanes and would otherwise merge into one register.
    for (genvar i = 0; i < 8; i++) begin : gen_lane
        logic        lane_valid;
        logic        lane_start;
        logic        lane_end;
        logic [31:0] lane_data;
        logic        lane_first;
        logic        lane_buffer;
        logic [5:0]  lane_range;
        logic [4:0]  lane_beat;
        logic [26:0] lane_cfg;
        logic        lane_beat_clk;
        logic        lane_cfg_clk;

        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_valid <= 1'b0;
                lane_start <= 1'b0;
                lane_end <= 1'b0;
            end else begin
                lane_valid <= centre_valid;
                lane_start <= centre_start;
                lane_end <= centre_end;
            end
        end

        dvu_clock_gate u_beat_gate (
            .clk         (clk),
            .enable      (centre_valid),
            .test_enable (test_mode),
            .gated_clk   (lane_beat_clk)
        );

        dvu_clock_gate u_cfg_gate (
            .clk         (clk),
            .enable      (centre_start),
            .test_enable (test_mode),
            .gated_clk   (lane_cfg_clk)
        );

        (* keep *)
        always_ff @(posedge lane_beat_clk) begin
            lane_data <= centre_data[32*i +: 32];
            lane_first <= centre_first;
            lane_buffer <= centre_buffer;
            lane_range <= centre_range;
            lane_beat <= centre_beat;
        end

        (* keep *)
        always_ff @(posedge lane_cfg_clk) begin
            lane_cfg <= centre_cfg;
        end

        assign cell_valid[i] = lane_valid;
        assign cell_start[i] = lane_start;
        assign cell_end[i] = lane_end;
        assign cell_data[i] = lane_data;
        assign cell_first[i] = lane_first;
        assign cell_buf[i] = lane_buffer;
        assign cell_range[i] = lane_range;
        assign cell_beat[i] = lane_beat;
        assign cell_cfg[i] = lane_cfg;
    end

endmodule
