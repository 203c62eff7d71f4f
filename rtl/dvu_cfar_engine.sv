// OS-CFAR along range for one Doppler column at a time. Each taken sample enters the leading
// window, the value it pushes out walks a short guard delay line, and a tap of that line feeds the
// lagging window, so after sample s both windows hold the reference cells of cell s - G - N. The
// merge picks the value of the cell's rank, k scaled down by the share of its reference positions
// that lie inside the tile, and the threshold stage compares the cell with alpha times that value.
module dvu_cfar_engine #(
    parameter int REF_CELLS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        advance,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [31:0] in_sum,
    input  logic [1:0]  guard,
    input  logic [4:0]  k,
    input  logic [15:0] alpha,
    output logic        out_valid,
    output logic [5:0]  out_range,
    output logic [31:0] out_sum,
    output logic        out_hit
);

    localparam int HALF = 1 << $clog2(REF_CELLS);
    localparam int LEVELS = $clog2(HALF) + 1;
    localparam int DELAY = 6;
    localparam logic [6:0] LAST_POSITION = 7'h7f;
    localparam int MISSING_BITS = $clog2(REF_CELLS + 1);
    localparam int RANK_ENTRIES = 1 << (MISSING_BITS + LEVELS);

    // Rank of each {missing, rank} pair: with k = rank + 1 and V = 2N - missing reference
    // positions inside the tile, the cell takes the ceil(k * V / 2N)-th smallest value.
    function automatic logic [RANK_ENTRIES*LEVELS-1:0] rank_table();
        logic [RANK_ENTRIES*LEVELS-1:0] ranks;
        int order;
        int counted;
        int scaled;

        for (int entry = 0; entry < RANK_ENTRIES; entry++) begin
            order = entry % (1 << LEVELS) + 1;
            counted = 2 * REF_CELLS - entry / (1 << LEVELS);
            scaled = (order * counted + 2 * REF_CELLS - 1) / (2 * REF_CELLS);
            if (scaled < 1) begin
                scaled = 1;
            end
            ranks[entry*LEVELS +: LEVELS] = LEVELS'(scaled - 1);
        end
        return ranks;
    endfunction

    localparam logic [RANK_ENTRIES*LEVELS-1:0] RANKS = rank_table();

    // stage valids
    logic              control_clk;
    logic              sample_valid;
    logic              window_valid;
    logic [LEVELS-1:0] level_valid;
    logic              product_valid;
    logic              result_valid;
    logic              cut_valid;

    dvu_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance | !rst_n),
        .test_enable (test_mode),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            window_valid <= 1'b0;
            level_valid <= '0;
            product_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            window_valid <= cut_valid;
            level_valid <= {level_valid[LEVELS-2:0], window_valid};
            product_valid <= level_valid[LEVELS-1];
            result_valid <= product_valid;
        end
    end

    // A result waits in the output register while advance is low and is offered once it rises.
    assign out_valid = result_valid & advance;

    // input register
    // G, k and alpha are taken with every sample and travel with its result, so a new pass may
    // change them while the last column of the previous pass is still in the pipeline.
    logic              sample_clk;
    logic [31:0]       sample_sum;
    logic              sample_first;
    logic [1:0]        sample_guard;
    logic [LEVELS-1:0] sample_rank;
    logic [15:0]       sample_alpha;

    dvu_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (test_mode),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_sum <= in_sum;
        sample_first <= in_first;
        sample_guard <= guard;
        sample_rank <= LEVELS'(k - 5'd1);
        sample_alpha <= alpha;
    end

    // position in the column
    // The position rests at 127 after reset, so nothing comes out before a column's first sample.
    logic       step;
    logic       step_clk;
    logic [6:0] position;
    logic [6:0] position_next;
    logic [7:0] cut_position;
    logic       lagging_blank;

    dvu_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step | !rst_n),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    assign step = advance & sample_valid;

    always_comb begin
        if (sample_first) begin
            position_next = '0;
        end else if (position == LAST_POSITION) begin
            position_next = position;
        end else begin
            position_next = position + 1'b1;
        end
    end

    always_ff @(posedge step_clk) begin
        if (!rst_n) begin
            position <= LAST_POSITION;
        end else begin
            position <= position_next;
        end
    end

    assign cut_position = {1'b0, position_next} - 8'(REF_CELLS) - 8'(sample_guard);
    assign cut_valid = sample_valid & (cut_position[7:6] == 2'b00);

    // The lagging window takes all ones until its first sample of the column arrives, and in reset,
    // so it never holds an unknown. The windows are not cleared on a first sample: by the first
    // result of a column, N blank or new samples have pushed out every older entry.
    assign lagging_blank = !rst_n
                         | ({1'b0, position_next} < 8'(REF_CELLS) + 8'({sample_guard, 1'b0}));

    // reference positions outside the tile
    // Whenever a cell is under test the sample is at position + 1, so the counts start from the
    // registered position. The leading window is outside beyond range 63 and the lagging window
    // before range 0, and only one of them can be at a time.
    logic [7:0]              lagging_edge;
    logic [MISSING_BITS-1:0] leading_outside;
    logic [MISSING_BITS-1:0] lagging_outside;

    assign lagging_edge = 8'(2 * REF_CELLS - 1) + 8'({sample_guard, 1'b0});

    always_comb begin
        if (position < 7'd63) begin
            leading_outside = '0;
        end else if (position >= 7'(62 + REF_CELLS)) begin
            leading_outside = MISSING_BITS'(REF_CELLS);
        end else begin
            leading_outside = MISSING_BITS'(position - 7'd62);
        end
    end

    always_comb begin
        if ({1'b0, position} >= lagging_edge) begin
            lagging_outside = '0;
        end else if ({1'b0, position} + 8'(REF_CELLS) <= lagging_edge) begin
            lagging_outside = MISSING_BITS'(REF_CELLS);
        end else begin
            lagging_outside = MISSING_BITS'(lagging_edge - {1'b0, position});
        end
    end

    // sorted windows
    logic [REF_CELLS-1:0][31:0] leading;
    logic [REF_CELLS-1:0][31:0] lagging;
    logic [31:0]                leaving;
    logic [31:0]                lagging_sample;
    logic [31:0]                reference_value;

    dvu_sorted_window #(
        .ENTRIES (REF_CELLS)
    ) u_leading (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .step      (step),
        .new_value (sample_sum),
        .entries   (leading),
        .oldest    (leaving)
    );

    dvu_sorted_window #(
        .ENTRIES (REF_CELLS)
    ) u_lagging (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .step      (step),
        .new_value (lagging_sample),
        .entries   (lagging),
        // verilator lint_off PINCONNECTEMPTY
        .oldest    ()
        // verilator lint_on PINCONNECTEMPTY
    );

    // guard delay line
    // After sample s, delay[j] holds sample s - N - j, so the cell under test is delay[G]. The
    // lagging window takes sample s - N - 2G - 1 at the next step, which is delay[2G - 1] now.
    logic [DELAY-1:0][31:0] delay;
    logic [31:0]            lagging_tap;

    always_ff @(posedge step_clk) begin
        delay <= {delay[DELAY-2:0], leaving};
    end

    always_comb begin
        case (sample_guard)
            2'd0: lagging_tap = leaving;
            2'd1: lagging_tap = delay[1];
            2'd2: lagging_tap = delay[3];
            default: lagging_tap = delay[5];
        endcase
    end

    always_ff @(posedge step_clk) begin
        lagging_sample <= lagging_blank ? '1 : lagging_tap;
    end

    // cell under test settings
    logic                    window_first;
    logic [1:0]              window_guard;
    logic [LEVELS-1:0]       window_rank;
    logic [MISSING_BITS-1:0] window_missing;
    logic [15:0]             window_alpha;
    logic [LEVELS-1:0]       cut_rank;

    always_ff @(posedge step_clk) begin
        window_first <= cut_position == 8'd0;
        window_guard <= sample_guard;
        window_rank <= sample_rank;
        window_missing <= leading_outside | lagging_outside;
        window_alpha <= sample_alpha;
    end

    // The lookup runs beside the first merge level's 32-bit compares, which are longer. It is
    // written as a sum of products because Yosys turns an indexed constant into a ROM and moves
    // these registers behind it, onto the longer path from the position.
    always_comb begin
        cut_rank = '0;
        for (int entry = 0; entry < RANK_ENTRIES; entry++) begin
            cut_rank = cut_rank
                     | ({LEVELS{{window_missing, window_rank} == (MISSING_BITS+LEVELS)'(entry)}}
                        & RANKS[entry*LEVELS +: LEVELS]);
        end
    end

    // merge levels
    logic [LEVELS-1:0] level_clk;
    logic [LEVELS-1:0] level_feed;

    assign level_feed = {level_valid[LEVELS-2:0], window_valid};

    for (genvar l = 0; l < LEVELS; l++) begin : level
        logic        first;
        logic [31:0] cut;
        logic [15:0] scale;

        dvu_clock_gate u_level_gate (
            .clk         (clk),
            .enable      (advance & level_feed[l]),
            .test_enable (test_mode),
            .gated_clk   (level_clk[l])
        );

        if (l == 0) begin : from_window
            always_ff @(posedge level_clk[l]) begin
                first <= window_first;
                cut <= delay[window_guard];
                scale <= window_alpha;
            end
        end else begin : from_level
            always_ff @(posedge level_clk[l]) begin
                first <= level[l-1].first;
                cut <= level[l-1].cut;
                scale <= level[l-1].scale;
            end
        end
    end

    dvu_cfar_merge #(
        .REF_CELLS (REF_CELLS)
    ) u_merge (
        .level_clk (level_clk),
        .lagging   (lagging),
        .leading   (leading),
        .rank      (cut_rank),
        .selected  (reference_value)
    );

    // threshold
    logic product_clk;
    logic compare_clk;
    logic product_first;

    dvu_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & level_valid[LEVELS-1]),
        .test_enable (test_mode),
        .gated_clk   (product_clk)
    );

    dvu_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (advance & product_valid),
        .test_enable (test_mode),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge product_clk) begin
        product_first <= level[LEVELS-1].first;
    end

    dvu_cfar_threshold u_threshold (
        .product_clk     (product_clk),
        .compare_clk     (compare_clk),
        .reference_value (reference_value),
        .alpha           (level[LEVELS-1].scale),
        .cut             (level[LEVELS-1].cut),
        .cut_out         (out_sum),
        .hit             (out_hit)
    );

    // output range
    // The results of a column come out in range order from 0, so we count them instead of
    // carrying the range down the pipeline.
    always_ff @(posedge compare_clk) begin
        if (product_first) begin
            out_range <= '0;
        end else begin
            out_range <= out_range + 1'b1;
        end
    end

endmodule
