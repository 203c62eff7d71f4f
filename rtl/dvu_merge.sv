// Detection merge. Each lane's det_ words are registered, held in an eight-entry receive buffer and
// credited back one by one as they leave it. A round-robin arbiter serves the lanes whose head is a
// record, one a cycle, and skips the others, so a lone busy lane drains a record every cycle. A lane
// whose head is an end-of-tile token waits until all eight heads are tokens. The merge then writes the
// tile's summary, drops the eight tokens and moves on to the next tile number.
module dvu_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic [7:0]       det_valid,
    input  logic [7:0][43:0] det_data,
    input  logic [7:0][1:0]  det_busy,
    output logic [7:0]       det_credit,

    output logic [7:0][1:0]  lane_busy,

    input  logic             room,
    output logic             entry_claim,
    output logic             entry_valid,
    output logic [61:0]      entry_data
);

    // lane receive registers
    logic [7:0]       receive_valid;
    logic [7:0][43:0] receive_data;

    for (genvar i = 0; i < 8; i++) begin : gen_receive
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                receive_valid[i] <= 1'b0;
                lane_busy[i] <= 2'b00;
            end else begin
                receive_valid[i] <= det_valid[i];
                lane_busy[i] <= det_busy[i];
            end
        end

        always_ff @(posedge clk) begin
            receive_data[i] <= det_data[i];
        end
    end

    // receive buffers
    logic [7:0]       pop;
    logic [7:0]       head_valid;
    logic [7:0]       head_token;
    logic [7:0][43:0] head_data;

    for (genvar i = 0; i < 8; i++) begin : gen_buffer
        dvu_top_receive_buffer u_buffer (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_mode  (test_mode),
            .write      (receive_valid[i]),
            .write_data (receive_data[i]),
            .pop        (pop[i]),
            .head_valid (head_valid[i]),
            .head_token (head_token[i]),
            .head_data  (head_data[i])
        );
    end

    // arbitration
    logic [7:0] request;
    logic [7:0] upper_request;
    logic [7:0] upper_mask;
    logic [7:0] grant;
    logic       record_win;
    logic       summary_win;

    // Room gates only the win and the pops, not the requests, to keep it off the path from the
    // grant to the merge register.
    assign request = head_valid & ~head_token;
    assign upper_request = request & upper_mask;

    // The lowest requesting lane above the last one served wins, else the lowest requesting lane.
    always_comb begin
        grant = 8'd0;
        for (int i = 7; i >= 0; i--) begin
            if (request[i]) begin
                grant = 8'd1 << i;
            end
        end
        if (upper_request != 8'd0) begin
            grant = 8'd0;
            for (int i = 7; i >= 0; i--) begin
                if (upper_request[i]) begin
                    grant = 8'd1 << i;
                end
            end
        end
    end

    assign record_win = room && request != 8'd0;
    assign summary_win = room && (head_valid & head_token) == 8'hFF;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            upper_mask <= 8'd0;
        end else if (record_win) begin
            for (int i = 0; i < 8; i++) begin
                upper_mask[i] <= (grant & ((8'd1 << i) - 8'd1)) != 8'd0;
            end
        end
    end

    // credits
    assign pop = (grant & {8{room}}) | {8{summary_win}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            det_credit <= 8'd0;
        end else begin
            det_credit <= pop;
        end
    end

    // selected record
    logic [43:0] winner_data;
    logic [2:0]  winner_lane;

    always_comb begin
        winner_data = 44'd0;
        winner_lane = 3'd0;
        for (int i = 0; i < 8; i++) begin
            winner_data = winner_data | (head_data[i] & {44{grant[i]}});
            winner_lane = winner_lane | (3'(i) & {3{grant[i]}});
        end
    end

    // tile number and record count
    logic [6:0]  tile_number;
    logic [15:0] tile_records;
    logic        tile_clk;

    dvu_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (!rst_n || record_win || summary_win),
        .test_enable (test_mode),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (!rst_n) begin
            tile_number <= 7'd0;
            tile_records <= 16'd0;
        end else if (summary_win) begin
            tile_number <= tile_number + 7'd1;
            tile_records <= 16'd0;
        end else begin
            tile_records <= tile_records + 16'd1;
        end
    end

    assign entry_claim = record_win || summary_win;

    // merge register
    // An entry is {last, tile, count high, Doppler or count low, range, sum}. The record's two zero
    // bits between Doppler and range are left out and put back at the output.
    logic entry_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= entry_claim;
        end
    end

    dvu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_claim),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_data <= {
            summary_win,
            tile_number,
            summary_win ? tile_records[15:8] : 8'd0,
            summary_win ? tile_records[7:0] : {winner_data[42:38], winner_lane},
            winner_data[37:0]
        };
    end

endmodule
