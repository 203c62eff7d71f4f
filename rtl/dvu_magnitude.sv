// Squared magnitude of a cell, (I*I + Q*Q) >> shift, over four register stages. We split I and Q
// into a signed high byte and an unsigned low byte, so the first stage needs only 8-bit products.
// The second stage adds the like products of I and Q, the third forms the 32-bit sum from those
// three terms, and the fourth applies the shift.
module dvu_magnitude (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        cell_valid,
    input  logic [31:0] cell_data,
    input  logic [3:0]  shift,
    output logic [31:0] magnitude
);

    // byte split
    logic signed [7:0] i_high;
    logic        [7:0] i_low;
    logic signed [7:0] q_high;
    logic        [7:0] q_low;

    assign i_high = cell_data[15:8];
    assign i_low = cell_data[7:0];
    assign q_high = cell_data[31:24];
    assign q_low = cell_data[23:16];

    // A high-byte square is at most 2**14 and a cross product fits 16 signed bits, so we keep
    // only those bits.
    logic        [14:0] i_high_square;
    logic signed [15:0] i_cross;
    logic        [15:0] i_low_square;
    logic        [14:0] q_high_square;
    logic signed [15:0] q_cross;
    logic        [15:0] q_low_square;

    assign i_high_square = 15'(16'(i_high) * 16'(i_high));
    assign i_cross = 16'(17'(i_high) * 17'(signed'({1'b0, i_low})));
    assign i_low_square = 16'(i_low) * 16'(i_low);
    assign q_high_square = 15'(16'(q_high) * 16'(q_high));
    assign q_cross = 16'(17'(q_high) * 17'(signed'({1'b0, q_low})));
    assign q_low_square = 16'(q_low) * 16'(q_low);

    // stage 1: products
    logic               products_valid;
    logic               products_clk;
    logic        [14:0] products_i_high;
    logic signed [15:0] products_i_cross;
    logic        [15:0] products_i_low;
    logic        [14:0] products_q_high;
    logic signed [15:0] products_q_cross;
    logic        [15:0] products_q_low;
    logic        [3:0]  products_shift;

    always_ff @(posedge clk) begin
        products_valid <= cell_valid;
    end

    dvu_clock_gate u_products_gate (
        .clk         (clk),
        .enable      (cell_valid),
        .test_enable (test_mode),
        .gated_clk   (products_clk)
    );

    always_ff @(posedge products_clk) begin
        products_i_high <= i_high_square;
        products_i_cross <= i_cross;
        products_i_low <= i_low_square;
        products_q_high <= q_high_square;
        products_q_cross <= q_cross;
        products_q_low <= q_low_square;
        products_shift <= shift;
    end

    // stage 2: like products of I and Q added
    logic               pairs_valid;
    logic               pairs_clk;
    logic        [15:0] pairs_high;
    logic signed [16:0] pairs_cross;
    logic        [16:0] pairs_low;
    logic        [3:0]  pairs_shift;

    always_ff @(posedge clk) begin
        pairs_valid <= products_valid;
    end

    dvu_clock_gate u_pairs_gate (
        .clk         (clk),
        .enable      (products_valid),
        .test_enable (test_mode),
        .gated_clk   (pairs_clk)
    );

    always_ff @(posedge pairs_clk) begin
        pairs_high <= 16'(products_i_high) + 16'(products_q_high);
        pairs_cross <= 17'(products_i_cross) + 17'(products_q_cross);
        pairs_low <= 17'(products_i_low) + 17'(products_q_low);
        pairs_shift <= products_shift;
    end

    // stage 3: sum of squares
    logic        sum_valid;
    logic        sum_clk;
    logic [31:0] sum;
    logic [3:0]  sum_shift;

    always_ff @(posedge clk) begin
        sum_valid <= pairs_valid;
    end

    dvu_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (pairs_valid),
        .test_enable (test_mode),
        .gated_clk   (sum_clk)
    );

    // The cross term can be negative, but the whole sum never is, so a 32-bit wrap is exact.
    always_ff @(posedge sum_clk) begin
        sum <= {pairs_high, 16'd0} + 32'(signed'({pairs_cross, 9'd0})) + 32'(pairs_low);
        sum_shift <= pairs_shift;
    end

    // stage 4: shift
    logic magnitude_clk;

    dvu_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_mode),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        magnitude <= sum >> sum_shift;
    end

endmodule
