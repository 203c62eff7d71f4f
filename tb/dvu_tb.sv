// Self-checking testbench of dvu, driven by the case files of model/gen_cases.py
`timescale 1ns / 1ps

module dvu_tb;

    localparam int CASE_WORDS = 1 << 18;
    localparam int MAX_TILES = 128;
    localparam int RING_SLOTS = 16;
    localparam int RING_LATENCY = 10;
    localparam int RING_QUEUE = 256;
    localparam int STREAM_WORDS = 256;
    localparam int HANG_CYCLES = 60000;
    localparam int RESET_CYCLES = 16;
    localparam int HOLD_SLACK = 8;
    localparam int HISTORY = 64;

    // A copy of the core's counts reaches the ring registers within this many ring cycles
    localparam int COPY_LAG = 24;

    // Records a lane has sent but the port has not shown: 8 credits, the 16-entry output FIFO, the
    // output register, and a few pipeline registers of the merge that the ports don't reveal
    localparam int RECORDS_IN_FLIGHT = 32;

    localparam int BLOCK_BEATS = 2048;
    localparam logic [63:0] MAGIC = 64'h4456_5543_4153_4531;

    // Tile kinds
    localparam int GOOD = 0;
    localparam int RESTART = 1;
    localparam int LAST = 2;
    localparam int ORDER = 3;
    localparam int BLOCKS = 4;
    localparam int NOSTART = 5;
    localparam int BURST = 6;

    // Actions
    localparam int OP_TILE = 'h01;
    localparam int OP_WAIT_BEAT = 'h02;
    localparam int OP_WAIT_SENT = 'h03;
    localparam int OP_WAIT_DRAIN = 'h04;
    localparam int OP_WAIT_CYCLES = 'h05;
    localparam int OP_WAIT_RING = 'h06;
    localparam int OP_STEP = 'h07;
    localparam int OP_RING = 'h10;
    localparam int OP_RING_FLUSH = 'h11;
    localparam int OP_WAIT_TAKEN = 'h12;
    localparam int OP_RING_STREAM = 'h13;
    localparam int OP_CORE_RESET = 'h20;
    localparam int OP_CORE_RELEASE = 'h21;
    localparam int OP_RING_RESET = 'h22;
    localparam int OP_RING_RELEASE = 'h23;
    localparam int OP_GAPS = 'h30;
    localparam int OP_READY = 'h31;
    localparam int OP_CLOSED = 'h32;
    localparam int OP_NO_STALL = 'h33;
    localparam int OP_END = 'h3F;

    // Input gaps and output ready
    localparam int GAPS_RANDOM = 1;
    localparam int GAPS_BOUNDARY = 2;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;
    localparam int READY_RUNS = 3;

    // Ring data expectations
    localparam int EXPECT_PASS = 0;
    localparam int EXPECT_VALUE = 1;
    localparam int EXPECT_STALLS = 2;
    localparam int EXPECT_TILES = 3;
    localparam int EXPECT_RECORDS = 4;
    localparam int EXPECT_LANE_RECORDS = 5;
    localparam int EXPECT_LANE_PASSES = 6;
    localparam int EXPECT_CAPTURE = 7;
    localparam int EXPECT_NONZERO = 8;
    localparam int EXPECT_EITHER = 10;
    localparam int EXPECT_LIVE_RECORDS = 11;
    localparam int EXPECT_LIVE_PASSES = 12;
    localparam int EXPECT_TAKEN = 13;
    localparam int EXPECT_ONCE = 14;

    // Ring output slots
    localparam int SLOT_NONE = 0;
    localparam int SLOT_ZERO = 1;
    localparam int SLOT_HEADER = 2;
    localparam int SLOT_DATA = 3;
    localparam int SLOT_OPTIONAL_HEADER = 4;
    localparam int SLOT_OPTIONAL_DATA = 5;

    // Clocks, resets and ports

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    logic s_axis_tvalid = 1'b0;
    logic s_axis_tready;
    logic [255:0] s_axis_tdata = '0;
    logic [8:0] s_axis_tuser = '0;
    logic s_axis_tlast = 1'b0;

    logic m_axis_tvalid;
    logic m_axis_tready = 1'b0;
    logic [63:0] m_axis_tdata;
    logic m_axis_tlast;

    logic [31:0] ring_in = '0;
    logic [31:0] ring_out;

    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [43:0] scan_in = '0;
    logic [43:0] scan_out;

    dvu dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Case file

    logic [63:0] case_mem [CASE_WORDS];
    string test_name = "workload";
    string case_path;
    int tile_total = 0;
    int sample_total = 0;
    int action_total = 0;
    int action_base = 0;
    int workload = 0;
    int cycle_limit = 0;
    real clk_period_ns = 0.938;
    real ring_period_ns = 20.0;
    logic config_done = 1'b0;

    int tile_channels [MAX_TILES];
    int tile_kind [MAX_TILES];
    int tile_error_channel [MAX_TILES];
    int tile_error_beat [MAX_TILES];
    int tile_extra [MAX_TILES];
    int tile_burst_last [MAX_TILES];
    logic [31:0] tile_seed [MAX_TILES];
    logic [3:0] tile_attenuation [MAX_TILES];
    logic [3:0] tile_spread [MAX_TILES];
    logic [15:0] tile_mask [MAX_TILES];
    logic [26:0] tile_set [MAX_TILES][2];
    int tile_has_alternative [MAX_TILES];
    int tile_link [MAX_TILES];
    int tile_detect_all [MAX_TILES];
    int tile_target_base [MAX_TILES];
    int tile_target_count [MAX_TILES];
    int tile_record_count [MAX_TILES][2];
    int tile_lane_base [MAX_TILES][2][8];
    int tile_lane_count [MAX_TILES][2][8];
    logic tile_done [MAX_TILES];

    // Bench state

    longint cycle = 0;
    longint ring_edge = 0;
    logic [31:0] random_state = 32'h2545_F491;
    string step_name = "";

    task automatic fail(input string reason);
        string where;
        where = step_name == "" ? test_name : $sformatf("%s (%s)", test_name, step_name);
        $display("[%0t ns] cycle %0d: %s", $time, cycle, reason);
        $display("BENCH FAIL %s: %s", where, reason);
        $fatal(1, "bench stopped");
    endtask

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Cell generator, the same as Pattern.cell of the model

    function automatic logic [31:0] mix32(input logic [31:0] x);
        logic [31:0] v;
        v = x;
        v = v ^ (v >> 16);
        v = v * 32'h7FEB_352D;
        v = v ^ (v >> 15);
        v = v * 32'h846C_A68B;
        v = v ^ (v >> 16);
        return v;
    endfunction

    function automatic logic [31:0] noise_cell(input logic [31:0] seed, input logic [3:0] attenuation,
                                               input logic [3:0] spread, input logic [15:0] mask,
                                               input logic [7:0] channel, input logic [10:0] beat,
                                               input logic [2:0] cell_index);
        logic [31:0] h;
        logic [4:0] shift;
        logic signed [15:0] i;
        logic signed [15:0] q;
        h = mix32(seed ^ mix32({8'd0, channel, 2'b00, beat, cell_index}));
        shift = {1'b0, attenuation};
        if (spread != 0) begin
            shift = shift + 5'(mix32(seed ^ 32'h68E3_1DA4 ^ {18'd0, beat, cell_index}) & {28'd0, spread});
        end
        i = h[15:0] & mask;
        q = h[31:16] & mask;
        i = i >>> shift;
        q = q >>> shift;
        return {q, i};
    endfunction

    // Case loading

    task automatic load_case();
        int at;
        int samples_at;
        logic [63:0] word;
        logic [63:0] pattern_word;

        $readmemh(case_path, case_mem);
        if (case_mem[0] !== MAGIC) begin
            fail($sformatf("%s is not a case file", case_path));
        end
        tile_total = int'(case_mem[1][15:0]);
        sample_total = int'(case_mem[1][31:16]);
        action_total = int'(case_mem[1][63:32]);
        workload = int'(case_mem[2][32]);
        cycle_limit = int'(case_mem[3][31:0]);
        if (tile_total > MAX_TILES) begin
            fail($sformatf("%0d tiles in the case, at most %0d", tile_total, MAX_TILES));
        end
        if (!$value$plusargs("ring_ns=%f", ring_period_ns)) begin
            ring_period_ns = real'(case_mem[2][31:0]) / 1000.0;
        end
        random_state = random_state ^ {16'd0, case_mem[2][63:48]};

        // Generator against the model
        samples_at = 4;
        for (int s = 0; s < sample_total; s++) begin
            logic [31:0] cell_value;
            pattern_word = case_mem[samples_at + 2 * s];
            word = case_mem[samples_at + 2 * s + 1];
            cell_value = noise_cell(pattern_word[31:0], pattern_word[35:32], pattern_word[39:36],
                                    pattern_word[63:48], word[63:56], word[50:40], word[34:32]);
            if (cell_value !== word[31:0]) begin
                fail($sformatf("cell generator gives %08h, the model %08h (sample %0d)",
                               cell_value, word[31:0], s));
            end
        end

        // Tiles
        at = samples_at + 2 * sample_total;
        for (int t = 0; t < tile_total; t++) begin
            int records_at;
            if (case_mem[at][63:32] !== 32'h5449_4C45 || int'(case_mem[at][15:0]) != t) begin
                fail($sformatf("tile %0d header not found at word %0d", t, at));
            end
            tile_channels[t] = int'(case_mem[at + 1][15:0]);
            tile_kind[t] = int'(case_mem[at + 1][19:16]);
            tile_error_channel[t] = int'(case_mem[at + 1][31:24]);
            tile_error_beat[t] = int'(case_mem[at + 1][63:32]);
            tile_extra[t] = int'(case_mem[at + 2][31:0]);
            tile_burst_last[t] = int'(case_mem[at + 2][32]);
            pattern_word = case_mem[at + 3];
            tile_seed[t] = pattern_word[31:0];
            tile_attenuation[t] = pattern_word[35:32];
            tile_spread[t] = pattern_word[39:36];
            tile_mask[t] = pattern_word[63:48];
            tile_set[t][0] = case_mem[at + 4][26:0];
            tile_set[t][1] = case_mem[at + 4][58:32];
            tile_has_alternative[t] = int'(case_mem[at + 4][60]);
            tile_link[t] = int'(case_mem[at + 4][61]);
            tile_detect_all[t] = int'(case_mem[at + 4][62]);
            tile_target_count[t] = int'(case_mem[at + 5][15:0]);
            tile_record_count[t][0] = int'(case_mem[at + 5][31:16]);
            tile_record_count[t][1] = int'(case_mem[at + 5][47:32]);
            tile_target_base[t] = at + 8;
            tile_done[t] = 1'b0;
            records_at = at + 8 + tile_target_count[t];
            for (int c = 0; c < 2; c++) begin
                int lane_seen;
                lane_seen = 0;
                for (int lane = 0; lane < 8; lane++) begin
                    tile_lane_base[t][c][lane] = records_at;
                    tile_lane_count[t][c][lane] = 0;
                end
                for (int r = 0; r < tile_record_count[t][c]; r++) begin
                    int lane;
                    lane = int'(case_mem[records_at + r][42:40]);
                    if (lane < lane_seen) begin
                        fail($sformatf("records of tile %0d are not grouped by lane", t));
                    end
                    if (lane != lane_seen || tile_lane_count[t][c][lane] == 0) begin
                        tile_lane_base[t][c][lane] = records_at + r;
                    end
                    lane_seen = lane;
                    tile_lane_count[t][c][lane]++;
                end
                records_at = records_at + tile_record_count[t][c];
            end
            at = records_at;
        end
        action_base = at;
        if (case_mem[at + action_total] !== {32'h0045_4E44, 32'h0}) begin
            fail("case file does not end where its header says");
        end
    endtask

    // Input driver

    int tile_queue [MAX_TILES];
    int queue_head = 0;
    int queue_tail = 0;
    logic drive_active = 1'b0;
    int drive_tile = 0;
    int drive_beat = 0;
    int drive_total = 0;
    int drive_target = 0;
    int gap_left = 0;
    int gap_mode = 0;
    int gap_param = 0;
    int gap_turn = 0;
    int ready_mode = 0;
    int ready_param = 0;
    logic ready_level = 1'b1;
    longint beats_accepted = 0;
    logic core_in_reset = 1'b1;
    int core_reset_age = 0;
    int core_release_age = 100;
    logic core_release_request = 1'b0;
    logic checks_on = 1'b0;

    function automatic int tile_beats(input int t);
        case (tile_kind[t])
            GOOD: return tile_channels[t] * BLOCK_BEATS;
            RESTART: return tile_error_beat[t];
            LAST, ORDER: begin
                int total;
                total = tile_error_beat[t] + 1 + tile_extra[t];
                return total < tile_channels[t] * BLOCK_BEATS ? total : tile_channels[t] * BLOCK_BEATS;
            end
            BLOCKS: return tile_channels[t] * BLOCK_BEATS + tile_extra[t];
            NOSTART: return tile_error_beat[t];
            default: return tile_channels[t];
        endcase
    endfunction

    task automatic present_beat(input int t, input int g);
        logic [255:0] data;
        int block;
        int beat;
        logic [7:0] channel;
        logic start;
        logic last;

        block = g / BLOCK_BEATS;
        beat = g % BLOCK_BEATS;
        if (tile_kind[t] == BURST) begin
            block = 0;
            beat = 0;
        end
        channel = 8'(block);
        start = g == 0;
        last = tile_kind[t] == GOOD && g == tile_channels[t] * BLOCK_BEATS - 1;
        case (tile_kind[t])
            LAST: begin
                last = g == tile_error_beat[t] || g == tile_channels[t] * BLOCK_BEATS - 1;
            end
            ORDER: begin
                last = g == tile_channels[t] * BLOCK_BEATS - 1;
                if (g == tile_error_beat[t]) begin
                    channel = 8'(tile_error_channel[t]);
                end
            end
            RESTART: begin
                last = 1'b0;
            end
            NOSTART: begin
                start = 1'b0;
                last = g == tile_channels[t] * BLOCK_BEATS - 1;
            end
            BURST: begin
                start = 1'b1;
                channel = 8'(tile_error_channel[t]);
                last = tile_burst_last[t] != 0;
            end
            default: ;
        endcase

        for (int cell_index = 0; cell_index < 8; cell_index++) begin
            data[32 * cell_index +: 32] = noise_cell(tile_seed[t], tile_attenuation[t], tile_spread[t],
                                                     tile_mask[t], channel, 11'(beat), 3'(cell_index));
        end
        if (beat == 0) begin
            drive_target = tile_target_base[t];
        end
        while (drive_target < tile_target_base[t] + tile_target_count[t]
               && int'(case_mem[drive_target][50:40]) == beat) begin
            data[32 * int'(case_mem[drive_target][34:32]) +: 32] = case_mem[drive_target][31:0];
            drive_target++;
        end

        s_axis_tdata <= data;
        s_axis_tuser <= {start, channel};
        s_axis_tlast <= last;
        s_axis_tvalid <= 1'b1;
    endtask

    function automatic int next_gap(input int g);
        int position;
        logic [31:0] r;
        r = next_random();
        position = g % 32;
        case (gap_mode)
            GAPS_RANDOM: return int'(r[7:0]) < gap_param ? 1 + int'(r[9:8]) : 0;
            GAPS_BOUNDARY: begin
                if (position >= 30 || position <= 2) begin
                    if (int'(r[7:0]) < gap_param) begin
                        gap_turn = (gap_turn + 1) % 4;
                        return gap_turn + 1;
                    end
                    return 0;
                end
                return r[15:8] == 8'd0 ? 1 : 0;
            end
            default: return 0;
        endcase
    endfunction

    // Scoreboard state, used by the driver when a good tile has been sent

    int pending [MAX_TILES];
    int pending_head = 0;
    int pending_tail = 0;
    logic head_open = 1'b0;
    logic alive [2];
    int lane_pointer [2][8];
    logic detected [64][256];
    int previous_choice = 2;
    int tile_number = 0;
    int tiles_seen = 0;
    int records_seen = 0;
    int lane_records [8];
    int tiles_accepted = 0;
    int lane_accepted [8];
    longint records_total = 0;
    longint tiles_total = 0;

    always @(posedge clk) begin
        cycle++;

        // Beat moved on this edge
        if (s_axis_tvalid && s_axis_tready && checks_on) begin
            if (core_in_reset) begin
                fail("s_axis beat accepted while the core is in reset");
            end
            beats_accepted++;
            drive_beat++;
            if (drive_beat == drive_total) begin
                if (tile_kind[drive_tile] == GOOD) begin
                    pending[pending_tail % MAX_TILES] = drive_tile;
                    pending_tail++;
                    tiles_accepted++;
                    for (int lane = 0; lane < 8; lane++) begin
                        lane_accepted[lane] += tile_lane_count[drive_tile][0][lane] > tile_lane_count[drive_tile][1][lane]
                                               ? tile_lane_count[drive_tile][0][lane] : tile_lane_count[drive_tile][1][lane];
                    end
                end
                tile_done[drive_tile] = 1'b1;
                drive_active = 1'b0;
                gap_left = 0;
            end else begin
                gap_left = next_gap(drive_beat);
            end
            s_axis_tvalid <= 1'b0;
        end

        // Release of the core reset, on this edge
        if (core_release_request) begin
            rst_n <= 1'b1;
            core_release_request = 1'b0;
            core_in_reset = 1'b0;
            core_release_age = 0;
        end

        // Next beat
        if (!drive_active && queue_head != queue_tail && !(core_in_reset && core_reset_age < 3)) begin
            drive_tile = tile_queue[queue_head % MAX_TILES];
            queue_head++;
            drive_active = 1'b1;
            drive_beat = 0;
            drive_total = tile_beats(drive_tile);
            drive_target = tile_target_base[drive_tile];
            if (gap_mode != 0) begin
                gap_left = next_gap(0);
            end
        end
        if (drive_active && !(s_axis_tvalid && !s_axis_tready) && !(core_in_reset && core_reset_age < 3)) begin
            if (gap_left > 0) begin
                gap_left--;
                s_axis_tvalid <= 1'b0;
            end else begin
                present_beat(drive_tile, drive_beat);
            end
        end

        // Output ready
        case (ready_mode)
            READY_RANDOM: ready_level = int'(next_random() & 32'hFF) < ready_param;
            READY_LOW: ready_level = 1'b0;
            READY_RUNS: begin
                if (ready_param == 0 || int'(next_random() % 32'(ready_param)) == 0) begin
                    ready_level = !ready_level;
                end
            end
            default: ready_level = 1'b1;
        endcase
        m_axis_tready <= ready_level && !(core_in_reset && core_reset_age < 3);
    end

    // Output monitor and scoreboard

    logic hold_valid = 1'b0;
    logic [63:0] hold_data = '0;
    logic hold_last = 1'b0;
    logic was_in_reset = 1'b1;
    int idle_cycles = 0;
    int held_cycles = 0;
    logic input_opened = 1'b0;
    longint stall_cycles = 0;
    logic expect_closed = 1'b0;
    logic no_stall = 1'b0;
    longint quiet_cycles = 0;

    function automatic string describe(input logic [63:0] record);
        if (record[63]) begin
            return $sformatf("%016h (summary, tile %0d, count %0d)", record, record[62:56], record[55:40]);
        end
        return $sformatf("%016h (tile %0d, doppler %0d, lane %0d, range %0d, sum %0d)", record,
                         record[62:56], record[47:40], record[42:40], record[37:32], record[31:0]);
    endfunction

    function automatic string describe_set(input logic [26:0] packed_set);
        return $sformatf("shift %0d, G %0d, k %0d, alpha 0x%04h", packed_set[3:0], packed_set[5:4],
                         packed_set[10:6], packed_set[26:11]);
    endfunction

    task automatic open_head();
        int t;
        t = pending[pending_head % MAX_TILES];
        alive[0] = 1'b1;
        alive[1] = tile_has_alternative[t] != 0;
        if (tile_link[t] != 0 && previous_choice == 0) begin
            alive[1] = 1'b0;
        end
        if (tile_link[t] != 0 && previous_choice == 1) begin
            alive[0] = 1'b0;
        end
        for (int c = 0; c < 2; c++) begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_pointer[c][lane] = 0;
            end
        end
        if (tile_detect_all[t] != 0) begin
            for (int r = 0; r < 64; r++) begin
                for (int d = 0; d < 256; d++) begin
                    detected[r][d] = 1'b0;
                end
            end
        end
        head_open = 1'b1;
    endtask

    // Every target of such a tile must be a detection, whatever the model says
    task automatic check_targets(input int t);
        for (int i = 0; i < tile_target_count[t]; i++) begin
            logic [63:0] target;
            int beat;
            int r;
            int d;
            target = case_mem[tile_target_base[t] + i];
            beat = int'(target[50:40]);
            r = beat / 32;
            d = 8 * (beat % 32) + int'(target[34:32]);
            if (!detected[r][d]) begin
                fail($sformatf("case tile %0d (tile number %0d, %s): no detection of the target at range %0d, Doppler %0d (lane %0d)",
                               t, tile_number, describe_set(tile_set[t][0]), r, d, d % 8));
            end
        end
    endtask

    task automatic score(input logic [63:0] record, input logic last);
        int t;
        int lane;
        logic [63:0] expected [2];
        logic have [2];

        if (last !== record[63]) begin
            fail($sformatf("m_axis_tlast is %0d on record %s", last, describe(record)));
        end
        if (pending_head == pending_tail) begin
            fail($sformatf("record %s with no tile outstanding", describe(record)));
        end
        if (!head_open) begin
            open_head();
        end
        t = pending[pending_head % MAX_TILES];
        if (int'(record[62:56]) != tile_number % 128) begin
            fail($sformatf("case tile %0d: record %s carries tile number %0d, expected %0d", t,
                           describe(record), record[62:56], tile_number % 128));
        end

        if (!record[63]) begin
            if (record[55:48] != 0 || record[39:38] != 0) begin
                fail($sformatf("case tile %0d: reserved bits set in %s", t, describe(record)));
            end
            lane = int'(record[42:40]);
            for (int c = 0; c < 2; c++) begin
                have[c] = lane_pointer[c][lane] < tile_lane_count[t][c][lane];
                expected[c] = have[c] ? case_mem[tile_lane_base[t][c][lane] + lane_pointer[c][lane]] : '0;
                expected[c][62:56] = 7'(tile_number);
            end
            if (!(alive[0] && have[0] && expected[0] == record)
                && !(alive[1] && have[1] && expected[1] == record)) begin
                for (int c = 0; c < 2; c++) begin
                    if (alive[c]) begin
                        $display("  set %s (%s): lane %0d expects %s", c == 0 ? "A" : "B", describe_set(tile_set[t][c]),
                                 lane, have[c] ? describe(expected[c]) : "no further record");
                    end
                end
                fail($sformatf("case tile %0d (tile number %0d), lane %0d: unexpected record %s after %0d records of the lane",
                               t, tile_number, lane, describe(record), lane_records_in_tile(lane)));
            end
            for (int c = 0; c < 2; c++) begin
                if (alive[c] && have[c] && expected[c] == record) begin
                    lane_pointer[c][lane]++;
                end else begin
                    alive[c] = 1'b0;
                end
            end
            detected[int'(record[37:32])][int'(record[47:40])] = 1'b1;
            records_seen++;
            records_total++;
            lane_records[lane]++;
        end else begin
            if (record[39:0] != 0) begin
                fail($sformatf("case tile %0d: low bits set in summary %s", t, describe(record)));
            end
            if (tile_detect_all[t] != 0) begin
                check_targets(t);
            end
            for (int c = 0; c < 2; c++) begin
                if (alive[c]) begin
                    if (int'(record[55:40]) != tile_record_count[t][c]) begin
                        alive[c] = 1'b0;
                    end
                    for (int l = 0; l < 8; l++) begin
                        if (lane_pointer[c][l] != tile_lane_count[t][c][l]) begin
                            alive[c] = 1'b0;
                        end
                    end
                end
            end
            if (!alive[0] && !alive[1]) begin
                for (int l = 0; l < 8; l++) begin
                    $display("  lane %0d: %0d records seen, set A has %0d%s", l, lane_pointer[0][l],
                             tile_lane_count[t][0][l],
                             tile_has_alternative[t] != 0 ? $sformatf(", set B %0d", tile_lane_count[t][1][l]) : "");
                end
                fail($sformatf("case tile %0d (tile number %0d): summary %s does not close the tile (set A has %0d records%s)",
                               t, tile_number, describe(record), tile_record_count[t][0],
                               tile_has_alternative[t] != 0 ? $sformatf(", set B %0d", tile_record_count[t][1]) : ""));
            end
            previous_choice = alive[0] && alive[1] ? 2 : alive[0] ? 0 : 1;
            tile_number++;
            tiles_seen++;
            tiles_total++;
            pending_head++;
            head_open = 1'b0;
        end
    endtask

    function automatic int lane_records_in_tile(input int lane);
        int most;
        most = 0;
        for (int c = 0; c < 2; c++) begin
            if (lane_pointer[c][lane] > most) begin
                most = lane_pointer[c][lane];
            end
        end
        return most;
    endfunction

    always @(posedge clk) begin
        if (checks_on) begin
            quiet_cycles++;

            // Reset behaviour at the ports. Both outputs may hold until the first rising edge after
            // rst_n falls, and this block sees that edge's old values when the age becomes 1.
            if (core_in_reset) begin
                core_reset_age++;
                if (core_reset_age > 1 && m_axis_tvalid) begin
                    fail($sformatf("m_axis_tvalid high at edge %0d of a core reset", core_reset_age));
                end
                if (core_reset_age > 1 && s_axis_tready) begin
                    fail($sformatf("s_axis_tready high at edge %0d of a core reset", core_reset_age));
                end
                hold_valid = 1'b0;
            end else begin
                if (core_release_age < 3 && s_axis_tready) begin
                    fail($sformatf("s_axis_tready high %0d cycles after the core reset ended", core_release_age + 1));
                end
                core_release_age++;

                // Output held while stalled, and the register holds while idle
                if (!m_axis_tvalid && !was_in_reset
                    && (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)) begin
                    fail($sformatf("m_axis_tdata changed from %016h to %016h while m_axis_tvalid was low",
                                   hold_data, m_axis_tdata));
                end
                if (hold_valid) begin
                    if (!m_axis_tvalid) begin
                        fail($sformatf("m_axis_tvalid fell before record %s was taken", describe(hold_data)));
                    end
                    if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last) begin
                        fail($sformatf("m_axis_tdata changed from %s to %s while m_axis_tready was low",
                                       describe(hold_data), describe(m_axis_tdata)));
                    end
                end
                if (m_axis_tvalid && pending_head == pending_tail) begin
                    fail($sformatf("m_axis_tvalid high with no tile outstanding (%s)", describe(m_axis_tdata)));
                end
                if (m_axis_tvalid && m_axis_tready) begin
                    quiet_cycles = 0;
                    score(m_axis_tdata, m_axis_tlast);
                end
                hold_valid = m_axis_tvalid && !m_axis_tready;
                hold_data = m_axis_tdata;
                hold_last = m_axis_tlast;

                // Input stalls
                if (s_axis_tready) begin
                    input_opened = 1'b1;
                end
                if (s_axis_tvalid && s_axis_tready) begin
                    quiet_cycles = 0;
                end
                if (input_opened && s_axis_tvalid && !s_axis_tready) begin
                    stall_cycles++;
                    if (no_stall) begin
                        fail($sformatf("input stalled on beat %0d of case tile %0d with the output ready and few detections",
                                       drive_beat, drive_tile));
                    end
                end
                if (expect_closed && s_axis_tready) begin
                    fail("s_axis_tready rose before the core could have taken a set");
                end

                // Nothing can hold an idle input once every tile has been reported
                if (input_opened && !s_axis_tvalid && !drive_active && queue_head == queue_tail
                    && pending_head == pending_tail) begin
                    idle_cycles++;
                end else begin
                    idle_cycles = 0;
                end
                if (idle_cycles > 64 && !s_axis_tready) begin
                    fail("s_axis_tready low with the input idle and every tile reported");
                end

                // Only a pass on the tile before the last one that ended may hold a beat, and that
                // pass has issued its last read before its summary leaves
                if (input_opened && s_axis_tvalid && !s_axis_tready && pending_tail - pending_head <= 1) begin
                    held_cycles++;
                end else begin
                    held_cycles = 0;
                end
                if (held_cycles > HOLD_SLACK) begin
                    fail($sformatf("s_axis_tready low for %0d cycles on beat %0d of case tile %0d with no pass behind",
                                   held_cycles, drive_beat, drive_tile));
                end
            end
            was_in_reset = core_in_reset;

            if (cycle_limit != 0 && cycle > longint'(cycle_limit)) begin
                fail($sformatf("watchdog: %0d cycles", cycle));
            end
            if (quiet_cycles > longint'(HANG_CYCLES) && (drive_active || pending_head != pending_tail)) begin
                fail($sformatf("no beat in or record out for %0d cycles (%0d tiles outstanding)",
                               HANG_CYCLES, pending_tail - pending_head));
            end
        end
    end

    // Ring driver and checker

    logic [31:0] command_header [RING_QUEUE];
    logic [31:0] command_data [RING_QUEUE];
    int command_expect [RING_QUEUE];
    logic [31:0] command_value [RING_QUEUE];
    logic [31:0] command_alternative [RING_QUEUE];
    int command_lane [RING_QUEUE];
    logic command_optional [RING_QUEUE];
    int command_head = 0;
    int command_tail = 0;

    int slot_kind [RING_SLOTS];
    logic [31:0] slot_word [RING_SLOTS];
    logic [31:0] slot_alternative [RING_SLOTS];
    int slot_expect [RING_SLOTS];
    logic [31:0] slot_header [RING_SLOTS];
    int slot_lane [RING_SLOTS];
    int ring_outstanding = 0;
    logic ring_in_reset = 1'b1;
    int ring_reset_age = 0;
    logic ring_release_request = 1'b0;
    logic data_next = 1'b0;
    int data_entry = 0;
    logic optional_taken = 1'b0;
    logic [31:0] captured = '0;
    logic taken_seen = 1'b0;
    int once_count = 0;
    longint ring_commands = 0;

    // Gapless words across a ring reset's release
    logic [31:0] stream_word [STREAM_WORDS];
    int stream_length = 0;
    int stream_after = 0;
    int stream_phase = 0;
    int stream_position = 0;
    int stream_left = 0;
    logic stream_on = 1'b0;

    // Port counts at every ring edge since the last core reset, and the last live read of each lane
    int records_history [8][HISTORY];
    int tiles_history [HISTORY];
    longint history_start = 0;
    int live_last [8][2];

    function automatic int live_floor(input int entry);
        longint then;
        int h;
        then = ring_edge - longint'(COPY_LAG);
        if (then < history_start) begin
            return 0;
        end
        h = int'(then % longint'(HISTORY));
        return command_expect[entry] == EXPECT_LIVE_PASSES ? tiles_history[h] : records_history[command_lane[entry]][h];
    endfunction

    function automatic logic [31:0] expected_data(input int entry);
        case (command_expect[entry])
            EXPECT_PASS: return command_data[entry];
            EXPECT_VALUE: return command_value[entry];
            EXPECT_STALLS: return 32'(stall_cycles);
            EXPECT_TILES: return 32'(tiles_seen);
            EXPECT_RECORDS: return 32'(records_seen);
            EXPECT_LANE_RECORDS: return 32'(lane_records[command_lane[entry]]);
            EXPECT_LANE_PASSES: return 32'(tiles_seen);
            EXPECT_LIVE_RECORDS, EXPECT_LIVE_PASSES: return 32'(live_floor(entry));
            default: return command_value[entry];
        endcase
    endfunction

    function automatic logic [31:0] passed_header(input logic [31:0] header);
        logic [31:0] word;
        word = header;
        word[27:24] = header[27:24] - 4'd9;
        return word;
    endfunction

    task automatic set_slot(input int kind, input logic [31:0] word, input logic [31:0] alternative,
                            input int expect_kind, input logic [31:0] header, input int lane = 0);
        int s;
        s = int'((ring_edge + longint'(RING_LATENCY)) % longint'(RING_SLOTS));
        slot_kind[s] = kind;
        slot_lane[s] = lane;
        slot_header[s] = header;
        slot_word[s] = word;
        slot_alternative[s] = alternative;
        slot_expect[s] = expect_kind;
        if (kind >= SLOT_HEADER) begin
            ring_outstanding++;
        end
    endtask

    // A lane count read while it changes lies between what the port showed COPY_LAG ring cycles
    // before the read and what the lane can have sent when the word returns, and it never falls
    task automatic check_live(input int s, input logic [31:0] seen);
        int lane;
        int which;
        longint ceiling;
        lane = slot_lane[s];
        which = slot_expect[s] == EXPECT_LIVE_PASSES ? 1 : 0;
        if (which == 1) begin
            ceiling = longint'(tiles_accepted);
        end else begin
            ceiling = longint'(lane_records[lane] + RECORDS_IN_FLIGHT);
            if (lane_accepted[lane] < ceiling) begin
                ceiling = longint'(lane_accepted[lane]);
            end
        end
        if (longint'(seen) < longint'(slot_word[s]) || longint'(seen) > ceiling) begin
            fail($sformatf("%s of lane %0d read %0d while it changed, outside %0d to %0d", which == 1 ? "LANE_PASSES" : "LANE_RECORDS",
                           lane, seen, slot_word[s], ceiling));
        end
        if (int'(seen) < live_last[lane][which]) begin
            fail($sformatf("%s of lane %0d fell from %0d to %0d", which == 1 ? "LANE_PASSES" : "LANE_RECORDS", lane,
                           live_last[lane][which], seen));
        end
        live_last[lane][which] = int'(seen);
    endtask

    // COMMIT bit 1 over a series of reads: it never falls once it has risen. Bit 1 of the expected
    // value starts a series, and bit 0 marks a read right behind the COMMIT write, which must see 0.
    task automatic check_taken(input int s, input logic [31:0] seen);
        if (slot_word[s][1]) begin
            taken_seen = 1'b0;
        end
        if (seen != 32'h1 && seen != 32'h3) begin
            fail($sformatf("COMMIT reads %08h while a set is held", seen));
        end
        if (slot_word[s][0] && seen[1]) begin
            fail("COMMIT bit 1 set on the first read after the COMMIT write, before the core can have the new set");
        end
        if (taken_seen && !seen[1]) begin
            fail("COMMIT bit 1 fell after it had risen for the new set");
        end
        taken_seen = seen[1];
    endtask

    // STATUS over a series of reads, each after a clear of the same bits. One error sets its bit once,
    // so at most one read of the series can show it; a clear that lands between the set and the next
    // read hides it from all of them. Bits 3:0 of the expected value give the bits, and bit 4 starts
    // the series.
    task automatic check_once(input int s, input logic [31:0] seen);
        if (slot_word[s][4]) begin
            once_count = 0;
        end
        if ((seen & ~{28'd0, slot_word[s][3:0]}) != 0) begin
            fail($sformatf("STATUS reads %08h with only bits %01h expected", seen, slot_word[s][3:0]));
        end
        if (seen != 0) begin
            once_count++;
        end
        if (once_count > 1) begin
            fail($sformatf("STATUS bits %01h set again after a clear, with no new error (%0d reads)",
                           slot_word[s][3:0], once_count));
        end
    endtask

    task automatic check_slot();
        int s;
        logic [31:0] seen;
        s = int'(ring_edge % longint'(RING_SLOTS));
        seen = ring_out;
        case (slot_kind[s])
            SLOT_ZERO: begin
                if (seen != 0) begin
                    fail($sformatf("ring_out %08h where an idle word was due", seen));
                end
            end
            SLOT_HEADER: begin
                if (seen != slot_word[s]) begin
                    fail($sformatf("ring_out %08h, expected header %08h", seen, slot_word[s]));
                end
            end
            SLOT_DATA: begin
                case (slot_expect[s])
                    EXPECT_CAPTURE: captured = seen;
                    EXPECT_TAKEN: check_taken(s, seen);
                    EXPECT_ONCE: check_once(s, seen);
                    EXPECT_LIVE_RECORDS, EXPECT_LIVE_PASSES: check_live(s, seen);
                    EXPECT_NONZERO: begin
                        if (seen == 0) begin
                            fail($sformatf("ring command %08h returned 0 where a non-zero count was due", slot_header[s]));
                        end
                    end
                    EXPECT_EITHER: begin
                        if (seen != slot_word[s] && (optional_taken || seen != slot_alternative[s])) begin
                            fail($sformatf("ring command %08h returned %08h, expected %08h%s", slot_header[s], seen,
                                           slot_word[s], optional_taken ? "" : $sformatf(" or %08h", slot_alternative[s])));
                        end
                    end
                    default: begin
                        if (seen != slot_word[s]) begin
                            fail($sformatf("ring command %08h returned data %08h, expected %08h", slot_header[s], seen,
                                           slot_word[s]));
                        end
                    end
                endcase
            end
            SLOT_OPTIONAL_HEADER: begin
                if (seen == slot_word[s]) begin
                    optional_taken = 1'b1;
                end else if (seen == 0) begin
                    optional_taken = 1'b0;
                end else begin
                    fail($sformatf("ring_out %08h after the first command past a ring reset, expected %08h or idle",
                                   seen, slot_word[s]));
                end
            end
            SLOT_OPTIONAL_DATA: begin
                if (optional_taken ? seen != slot_word[s] : seen != 0 && seen != slot_alternative[s]) begin
                    fail($sformatf("ring_out %08h after the first command past a ring reset", seen));
                end
            end
            default: ;
        endcase
        if (slot_kind[s] >= SLOT_HEADER) begin
            ring_outstanding--;
        end
        slot_kind[s] = SLOT_NONE;
    endtask

    always @(posedge ring_clk) begin
        ring_edge++;
        tiles_history[int'(ring_edge % longint'(HISTORY))] = tiles_seen;
        for (int lane = 0; lane < 8; lane++) begin
            records_history[lane][int'(ring_edge % longint'(HISTORY))] = lane_records[lane];
        end

        if (ring_in_reset) begin
            ring_reset_age++;
            if (ring_reset_age > 4 && ring_out != 0 && checks_on) begin
                fail($sformatf("ring_out %08h during a ring reset", ring_out));
            end
        end
        if (checks_on) begin
            check_slot();
        end

        // A stream holds the release until the word sent at the release edge has its phase
        if (ring_release_request && !(stream_on && stream_position % 2 != stream_phase)) begin
            ring_rst_n <= 1'b1;
            ring_release_request = 1'b0;
            ring_in_reset = 1'b0;
            data_next = 1'b0;
            stream_left = stream_after;
        end

        // The top's stop must drop every stream word, and pass idle words, until its first idle word
        if (stream_on) begin
            if (ring_in_reset || stream_left > 0) begin
                ring_in <= stream_word[stream_position % stream_length];
                stream_position++;
                if (!ring_in_reset) begin
                    stream_left--;
                end
            end else begin
                ring_in <= '0;
                stream_on = 1'b0;
            end
            set_slot(SLOT_ZERO, '0, '0, 0, '0);
        end else if (ring_in_reset) begin
            // Commands during a reset must be ignored: send writes and commits that would show.
            logic [31:0] r;
            r = next_random();
            case (r[1:0])
                2'd0: ring_in <= 32'hC000_0001;
                2'd1: ring_in <= 32'hC000_0005;
                2'd2: ring_in <= {3'b101, 1'b0, r[11:8], 16'd0, 8'(r[14:12])};
                default: ring_in <= r | 32'h8000_0000;
            endcase
            set_slot(SLOT_ZERO, '0, '0, 0, '0);
        end else if (data_next) begin
            ring_in <= command_data[data_entry];
            set_slot(command_optional[data_entry] ? SLOT_OPTIONAL_DATA : SLOT_DATA, expected_data(data_entry),
                     command_optional[data_entry] ? command_data[data_entry] : command_alternative[data_entry],
                     command_expect[data_entry], command_header[data_entry], command_lane[data_entry]);
            data_next = 1'b0;
        end else if (command_head != command_tail) begin
            data_entry = command_head % RING_QUEUE;
            command_head++;
            ring_in <= command_header[data_entry];
            set_slot(command_optional[data_entry] ? SLOT_OPTIONAL_HEADER : SLOT_HEADER,
                     passed_header(command_header[data_entry]), '0, 0, command_header[data_entry]);
            data_next = 1'b1;
            ring_commands++;
        end else begin
            ring_in <= '0;
            set_slot(SLOT_ZERO, '0, '0, 0, '0);
        end
    end

    task automatic ring_command(input logic [31:0] header, input logic [31:0] data, input int expect_kind,
                                input logic [31:0] value, input logic [31:0] alternative, input int lane,
                                input logic optional);
        int entry;
        if (command_tail - command_head >= RING_QUEUE) begin
            fail("ring command queue overflow");
        end
        entry = command_tail % RING_QUEUE;
        command_header[entry] = header;
        command_data[entry] = data;
        command_expect[entry] = expect_kind;
        command_value[entry] = value;
        command_alternative[entry] = alternative;
        command_lane[entry] = lane;
        command_optional[entry] = optional;
        command_tail++;
    endtask

    task automatic ring_flush();
        int waited;
        waited = 0;
        while (command_head != command_tail || data_next || ring_outstanding != 0) begin
            @(posedge ring_clk);
            waited++;
            if (waited > 4 * RING_QUEUE + 64) begin
                fail("ring commands did not come back");
            end
        end
    endtask

    task automatic wait_taken(input int polls);
        for (int p = 0; p < polls; p++) begin
            ring_command(32'h8000_0005, 32'h0, EXPECT_CAPTURE, '0, '0, 0, 1'b0);
            ring_flush();
            if (captured == 32'h3) begin
                return;
            end
            if (captured != 32'h1) begin
                fail($sformatf("COMMIT reads %08h while a set is held", captured));
            end
            repeat (4) @(posedge ring_clk);
        end
        fail($sformatf("the core did not take the held set within %0d polls of COMMIT", polls));
    endtask

    // Resets

    task automatic core_reset();
        @(negedge clk);
        #(clk_period_ns * 0.2);
        rst_n <= 1'b0;
        s_axis_tvalid <= 1'b0;
        m_axis_tready <= 1'b0;
        core_in_reset = 1'b1;
        core_reset_age = 0;
        forget_traffic();
    endtask

    // rst_n falls before_ps ahead of a rising edge, with both streams busy. s_axis_tready and
    // m_axis_tvalid must keep their values up to that edge, as a neighbour that samples them then
    // would see, and be low right after it.
    task automatic core_reset_in_cycle(input int before_ps);
        real before_ns;
        real points_ns [3];

        before_ns = real'(before_ps) / 1000.0;
        if (before_ns <= 0.002 || before_ns >= clk_period_ns) begin
            fail($sformatf("a core reset %0d ps before an edge does not fit the clk period", before_ps));
        end
        @(posedge clk);
        #(clk_period_ns - before_ns);
        if (!s_axis_tready || !m_axis_tvalid) begin
            fail($sformatf("streams not both busy where rst_n falls (s_axis_tready %0d, m_axis_tvalid %0d)",
                           s_axis_tready, m_axis_tvalid));
        end
        rst_n = 1'b0;
        s_axis_tvalid <= 1'b0;
        m_axis_tready <= 1'b0;
        core_in_reset = 1'b1;
        core_reset_age = 0;
        forget_traffic();

        points_ns[0] = 0.001;
        points_ns[1] = before_ns / 2.0;
        points_ns[2] = before_ns - 0.001;
        for (int i = 0; i < 3; i++) begin
            #(points_ns[i] - (i == 0 ? 0.0 : points_ns[i - 1]));
            if (!s_axis_tready || !m_axis_tvalid) begin
                fail($sformatf("s_axis_tready %0d and m_axis_tvalid %0d at %0d ps after rst_n fell, before the clk edge at %0d ps",
                               s_axis_tready, m_axis_tvalid, int'(points_ns[i] * 1000.0), before_ps));
            end
        end
        @(posedge clk);
        #0.001;
        if (s_axis_tready || m_axis_tvalid) begin
            fail($sformatf("s_axis_tready %0d and m_axis_tvalid %0d after the first clk edge of a core reset",
                           s_axis_tready, m_axis_tvalid));
        end
    endtask

    task automatic forget_traffic();
        if (drive_active) begin
            tile_done[drive_tile] = 1'b1;
        end
        drive_active = 1'b0;
        gap_left = 0;
        pending_head = pending_tail;
        head_open = 1'b0;
        previous_choice = 2;
        tile_number = 0;
        tiles_seen = 0;
        records_seen = 0;
        tiles_accepted = 0;
        for (int lane = 0; lane < 8; lane++) begin
            lane_records[lane] = 0;
            lane_accepted[lane] = 0;
            live_last[lane][0] = 0;
            live_last[lane][1] = 0;
        end
        history_start = ring_edge;
        input_opened = 1'b0;
        stall_cycles = 0;
        hold_valid = 1'b0;
    endtask

    task automatic core_release();
        @(negedge clk);
        if (core_reset_age < RESET_CYCLES) begin
            fail($sformatf("core reset released after %0d cycles, under the %0d required", core_reset_age, RESET_CYCLES));
        end
        core_release_request = 1'b1;
        while (core_release_request) begin
            @(posedge clk);
        end
    endtask

    task automatic ring_reset();
        @(negedge ring_clk);
        #(ring_period_ns * 0.3);
        ring_rst_n <= 1'b0;
        ring_in <= '0;
        ring_in_reset = 1'b1;
        ring_reset_age = 0;
        data_next = 1'b0;
        for (int s = 0; s < RING_SLOTS; s++) begin
            slot_kind[s] = SLOT_NONE;
        end
        ring_outstanding = 0;
    endtask

    task automatic ring_release();
        @(negedge ring_clk);
        if (ring_reset_age < RESET_CYCLES) begin
            fail($sformatf("ring reset released after %0d ring cycles, under the %0d required", ring_reset_age,
                           RESET_CYCLES));
        end
        ring_release_request = 1'b1;
        while (ring_release_request) begin
            @(posedge ring_clk);
        end
    endtask

    // Clocks

    // The design's assertions wait until the reset has passed the top's registered reset copies
    // into the lanes, because a netlist started at random values holds those copies at their
    // power-up value for the first two core edges.
    initial begin
        $assertoff;
        wait (config_done);
        fork
            repeat (4) @(posedge clk);
            repeat (4) @(posedge ring_clk);
        join
        $asserton;
    end

    initial begin
        wait (config_done);
        forever begin
            #(clk_period_ns / 2.0);
            clk = !clk;
        end
    end

    initial begin
        wait (config_done);
        #(ring_period_ns * 0.37);
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = !ring_clk;
        end
    end

    // Actions

    task automatic wait_drain(input int timeout);
        int waited;
        waited = 0;
        while (drive_active || queue_head != queue_tail || pending_head != pending_tail) begin
            @(posedge clk);
            waited++;
            if (waited > timeout) begin
                fail($sformatf("output did not drain within %0d cycles (%0d tiles outstanding, case tile %0d next)",
                               timeout, pending_tail - pending_head, pending[pending_head % MAX_TILES]));
            end
        end
    endtask

    task automatic run_actions();
        int pc;
        logic [63:0] word;
        int op;
        pc = action_base;
        forever begin
            word = case_mem[pc];
            op = int'(word[63:56]);
            pc++;
            case (op)
                OP_TILE: begin
                    tile_queue[queue_tail % MAX_TILES] = int'(word[15:0]);
                    queue_tail++;
                end
                OP_WAIT_BEAT: begin
                    int t;
                    int beat;
                    t = int'(word[15:0]);
                    beat = int'(word[47:16]);
                    while (!tile_done[t] && !(drive_active && drive_tile == t && drive_beat > beat)) begin
                        @(posedge clk);
                    end
                end
                OP_WAIT_SENT: begin
                    while (drive_active || queue_head != queue_tail) begin
                        @(posedge clk);
                    end
                end
                OP_WAIT_DRAIN: wait_drain(int'(word[31:0]));
                OP_WAIT_CYCLES: repeat (int'(word[31:0])) @(posedge clk);
                OP_WAIT_RING: repeat (int'(word[31:0])) @(posedge ring_clk);
                OP_STEP: begin
                    step_name = "";
                    for (int i = 0; i < int'(word[7:0]); i++) begin
                        for (int b = 7; b >= 0; b--) begin
                            byte character;
                            character = byte'(case_mem[pc + i][8 * b +: 8]);
                            if (character != 0) begin
                                step_name = {step_name, $sformatf("%c", character)};
                            end
                        end
                    end
                    pc += int'(word[7:0]);
                end
                OP_RING: begin
                    logic [63:0] second;
                    logic [63:0] third;
                    second = case_mem[pc];
                    third = case_mem[pc + 1];
                    pc += 2;
                    ring_command(word[31:0], second[31:0], int'(word[55:48]), second[63:32], third[31:0],
                                 int'(word[47:44]), word[40]);
                end
                OP_RING_FLUSH: ring_flush();
                OP_WAIT_TAKEN: wait_taken(int'(word[15:0]));
                OP_RING_STREAM: begin
                    if (!ring_in_reset) begin
                        fail("a ring stream must start during a ring reset");
                    end
                    stream_length = int'(word[7:0]);
                    stream_after = int'(word[15:8]);
                    stream_phase = int'(word[16]);
                    for (int i = 0; i < stream_length; i++) begin
                        stream_word[i] = case_mem[pc + i][31:0];
                    end
                    pc += stream_length;
                    stream_position = 0;
                    stream_on = 1'b1;
                end
                OP_CORE_RESET: begin
                    if (word[15:0] != 0) begin
                        core_reset_in_cycle(int'(word[15:0]));
                    end else begin
                        core_reset();
                    end
                end
                OP_CORE_RELEASE: core_release();
                OP_RING_RESET: ring_reset();
                OP_RING_RELEASE: ring_release();
                OP_GAPS: begin
                    gap_mode = int'(word[7:0]);
                    gap_param = int'(word[15:8]);
                end
                OP_READY: begin
                    ready_mode = int'(word[7:0]);
                    ready_param = int'(word[15:8]);
                end
                OP_CLOSED: expect_closed = word[0];
                OP_NO_STALL: no_stall = word[0];
                OP_END: return;
                default: fail($sformatf("unknown action %016h at word %0d", word, pc - 1));
            endcase
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("case=%s", case_path)) begin
            case_path = {"tests/cases/", test_name, ".hex"};
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.938;
        end
        for (int s = 0; s < RING_SLOTS; s++) begin
            slot_kind[s] = SLOT_NONE;
        end
        for (int lane = 0; lane < 8; lane++) begin
            lane_records[lane] = 0;
            lane_accepted[lane] = 0;
            live_last[lane][0] = 0;
            live_last[lane][1] = 0;
        end
        load_case();
        config_done = 1'b1;

        // Both resets from time zero, released apart
        repeat (RESET_CYCLES + 4) @(posedge ring_clk);
        checks_on = 1'b1;
        core_reset_age = int'(cycle);
        ring_release();
        repeat (2) @(posedge ring_clk);
        core_release();
        repeat (12) @(posedge ring_clk);

        run_actions();

        wait_drain(400000);
        ring_flush();
        repeat (200) @(posedge clk);
        if (workload != 0) begin
            $display("FIGURE input_stall_cycles %0d", stall_cycles);
            if (stall_cycles != 0) begin
                fail($sformatf("%0d input stall cycles in the workload", stall_cycles));
            end
        end
        $display("dvu_tb %s: %0d tiles, %0d records, %0d beats, %0d ring commands, %0d stall cycles, %0d cycles",
                 test_name, tiles_total, records_total, beats_accepted, ring_commands, stall_cycles, cycle);
        $display("BENCH PASS");
        $finish(0);
    end

endmodule
