// Picks the value of a given rank from the two sorted windows, one compare-exchange level a clock.
// The lagging window followed by the leading window reversed is a bitonic sequence, padded with all
// ones up to a power of two. Each level compares every value with the one half a sequence away, and
// the rank's next bit keeps the lower or the upper half, which is again bitonic, so the last level
// leaves the one value of that rank.
module dvu_cfar_merge #(
    parameter  int REF_CELLS = 6,
    localparam int HALF = 1 << $clog2(REF_CELLS),
    localparam int LEVELS = $clog2(HALF) + 1
) (
    input  logic [LEVELS-1:0]           level_clk,
    input  logic [REF_CELLS-1:0][31:0]  lagging,
    input  logic [REF_CELLS-1:0][31:0]  leading,
    input  logic [LEVELS-1:0]           rank,
    output logic [31:0]                 selected
);

    // bitonic sequence
    logic [2*HALF-1:0][31:0] sequence_in;

    for (genvar i = 0; i < HALF; i++) begin : pad
        if (i < REF_CELLS) begin : lagging_cell
            assign sequence_in[i] = lagging[i];
        end else begin : lagging_pad
            assign sequence_in[i] = '1;
        end

        if (HALF - 1 - i < REF_CELLS) begin : leading_cell
            assign sequence_in[HALF+i] = leading[HALF-1-i];
        end else begin : leading_pad
            assign sequence_in[HALF+i] = '1;
        end
    end

    // Each level's registers are wired out to arrays at module level, so that a level reads the
    // one before it without a reference into a sibling generate block (Verilator cannot resolve
    // that once the engine is instantiated twice).
    logic [31:0]       kept_value [LEVELS][HALF];
    logic [LEVELS-1:0] kept_rank  [LEVELS];

    // compare-exchange levels
    for (genvar l = 0; l < LEVELS; l++) begin : level
        localparam int KEPT = HALF >> l;

        logic [2*KEPT-1:0][31:0] value_in;
        logic                    upper_in;
        logic [KEPT-1:0][31:0]   value;
        logic [LEVELS-1:0]       rank_carried;

        assign kept_rank[l] = rank_carried;

        if (l == 0) begin : first
            assign value_in = sequence_in;
            assign upper_in = rank[LEVELS-1];

            always_ff @(posedge level_clk[l]) begin
                rank_carried <= rank;
            end
        end else begin : next
            for (genvar i = 0; i < 2*KEPT; i++) begin : link
                assign value_in[i] = kept_value[l-1][i];
            end

            assign upper_in = kept_rank[l-1][LEVELS-1-l];

            always_ff @(posedge level_clk[l]) begin
                rank_carried <= kept_rank[l-1];
            end
        end

        // A pair swaps when it is out of order and we keep the lower half, or when it is in order
        // and we keep the upper half.
        for (genvar i = 0; i < KEPT; i++) begin : pair
            logic swap;

            assign swap = (value_in[i] > value_in[KEPT+i]) ^ upper_in;

            always_ff @(posedge level_clk[l]) begin
                value[i] <= swap ? value_in[KEPT+i] : value_in[i];
            end

            assign kept_value[l][i] = value[i];
        end
    end

    assign selected = kept_value[LEVELS-1][0];

endmodule
