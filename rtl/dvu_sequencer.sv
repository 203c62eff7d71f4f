// Tile framing and the stamp of every input beat. The sequencer tracks each beat's place in its
// tile (beat, range bin and channel block), drops the beats of a broken tile while counting each
// framing error, and toggles the load buffer at every tile end. It holds the input on a tile start
// while the CFAR pass on the buffer that the new tile would load is still pending or running.
module dvu_sequencer (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,

    input  logic            head_valid,
    output logic            head_ready,
    input  logic [8:0]      head_user,
    input  logic            head_last,

    input  logic [26:0]     cfg_bank,
    input  logic [7:0][1:0] lane_busy,

    output logic            stamp_valid,
    output logic            stamp_first,
    output logic            stamp_start,
    output logic            stamp_end,
    output logic            stamp_buffer,
    output logic [5:0]      stamp_range,
    output logic [4:0]      stamp_beat,
    output logic [26:0]     stamp_cfg,

    input  logic            port_valid,
    input  logic            port_ready,

    output logic [31:0]     error_counts,
    output logic [3:0]      error_flags,
    input  logic [3:0]      error_flags_sent,
    output logic [31:0]     tile_count,
    output logic [31:0]     stall_count
);

    // beat fields
    logic       tile_start;
    logic [7:0] channel;

    assign tile_start = head_user[8];
    assign channel = head_user[7:0];

    // tile state
    logic        tile_open;
    logic        load_buffer;
    logic [10:0] beat_count;
    logic [8:0]  block_count;

    // pass tracking
    logic [1:0] busy_any;
    logic [1:0] end_pending;
    logic [1:0] buffer_busy;

    assign buffer_busy = end_pending | busy_any;

    // hold on a tile start
    logic opens_tile;
    logic take;

    assign opens_tile = tile_start && channel == 8'd0;
    assign head_ready = !(opens_tile && buffer_busy[load_buffer]);
    assign take = head_valid && head_ready;

    // framing checks
    logic        in_tile;
    logic [10:0] beat_position;
    logic [8:0]  block_position;
    logic        restart_error;
    logic        last_error;
    logic        order_error;
    logic        blocks_error;
    logic        accept;
    logic        tile_end;

    assign in_tile = tile_start || tile_open;
    assign beat_position = tile_start ? 11'd0 : beat_count;
    assign block_position = tile_start ? 9'd0 : block_count;

    // A beat after 256 complete blocks has no block index, so only BLOCKS is checked for it, and
    // LAST if it also carries tlast.
    assign restart_error = tile_start && tile_open;
    assign blocks_error = block_position[8];
    assign order_error = !blocks_error && channel != block_position[7:0];
    assign last_error = head_last && beat_position != 11'd2047;

    assign accept = in_tile && !blocks_error && !order_error && !last_error;
    assign tile_end = accept && head_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_open <= 1'b0;
            load_buffer <= 1'b0;
        end else if (take) begin
            tile_open <= accept && !head_last;
            load_buffer <= load_buffer ^ tile_end;
        end
    end

    // beat position
    logic position_clk;

    dvu_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (take && accept),
        .test_enable (test_mode),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        beat_count <= beat_position + 11'd1;
        block_count <= block_position + 9'(beat_position == 11'd2047);
    end

    // A tile end marks its buffer busy at once, because the lanes' det_busy shows the new pass
    // only a few cycles later. The mark drops once det_busy has taken over.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_any <= 2'b00;
            end_pending <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                busy_any[b] <= lane_busy[0][b] || lane_busy[1][b] || lane_busy[2][b] || lane_busy[3][b]
                    || lane_busy[4][b] || lane_busy[5][b] || lane_busy[6][b] || lane_busy[7][b];
                end_pending[b] <= (end_pending[b] && !busy_any[b])
                    || (take && tile_end && load_buffer == 1'(b));
            end
        end
    end

    // stamp
    assign stamp_valid = take && accept;
    assign stamp_first = block_position == 9'd0;
    assign stamp_start = tile_start;
    assign stamp_end = head_last;
    assign stamp_buffer = load_buffer;
    assign stamp_range = beat_position[10:5];
    assign stamp_beat = beat_position[4:0];
    assign stamp_cfg = cfg_bank;

    // framing error counts
    logic       restart_event;
    logic       last_event;
    logic       order_event;
    logic       blocks_event;
    logic [7:0] restart_count;
    logic [7:0] last_count;
    logic [7:0] order_count;
    logic [7:0] blocks_count;
    logic       error_clk;

    assign restart_event = take && restart_error;
    assign last_event = take && in_tile && last_error;
    assign order_event = take && in_tile && order_error;
    assign blocks_event = take && in_tile && blocks_error;

    dvu_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (!rst_n || restart_event || last_event || order_event || blocks_event),
        .test_enable (test_mode),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        if (!rst_n) begin
            restart_count <= 8'd0;
            last_count <= 8'd0;
            order_count <= 8'd0;
            blocks_count <= 8'd0;
        end else begin
            restart_count <= restart_count + 8'(restart_event);
            last_count <= last_count + 8'(last_event);
            order_count <= order_count + 8'(order_event);
            blocks_count <= blocks_count + 8'(blocks_event);
        end
    end

    assign error_counts = {blocks_count, order_count, last_count, restart_count};

    // errors since the last status copy
    // The ring stop returns the flags that went into a copy, and only those are cleared, so an error
    // counted in the same cycle is kept for the next copy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 4'd0;
        end else begin
            error_flags <= (error_flags & ~error_flags_sent)
                         | {blocks_event, order_event, last_event, restart_event};
        end
    end

    // tile count
    logic tile_clk;

    dvu_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (!rst_n || (take && tile_end)),
        .test_enable (test_mode),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (!rst_n) begin
            tile_count <= 32'd0;
        end else begin
            tile_count <= tile_count + 32'd1;
        end
    end

    // Stalls count from the first cycle after the input has opened. The port is sampled into a
    // register first to keep the 375 ps input budget off the counter.
    logic opened;
    logic stall_seen;
    logic stall_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            opened <= 1'b0;
            stall_seen <= 1'b0;
        end else begin
            opened <= opened || port_ready;
            stall_seen <= port_valid && !port_ready && opened;
        end
    end

    dvu_clock_gate u_stall_gate (
        .clk         (clk),
        .enable      (!rst_n || stall_seen),
        .test_enable (test_mode),
        .gated_clk   (stall_clk)
    );

    always_ff @(posedge stall_clk) begin
        if (!rst_n) begin
            stall_count <= 32'd0;
        end else begin
            stall_count <= stall_count + 32'd1;
        end
    end

endmodule
