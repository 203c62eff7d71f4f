// Threshold test of the cell under test, hit = 256 * cut > alpha * reference_value, exact, over two
// register stages. The first stage recodes alpha into nine radix-4 Booth digits and reduces their
// partial products with carry-save adders to two rows. The second stage adds 256 * cut to the
// inverted rows in one more carry-save level and keeps only the carry out of the final sum.
module dvu_cfar_threshold (
    input  logic        product_clk,
    input  logic        compare_clk,
    input  logic [31:0] reference_value,
    input  logic [15:0] alpha,
    input  logic [31:0] cut,
    output logic [31:0] cut_out,
    output logic        hit
);

    localparam int ROWS = 9;
    localparam int WIDTH = 51;

    function automatic int rows_after(int levels);
        int count;

        count = ROWS;
        for (int l = 0; l < levels; l++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_to_two();
        int levels;

        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int TREE_LEVELS = levels_to_two();

    // Booth digits
    logic [18:0]     digit_bits;
    logic [ROWS-1:0] negative;
    logic [ROWS-1:0] times_one;
    logic [ROWS-1:0] times_two;

    assign digit_bits = {2'b00, alpha, 1'b0};

    for (genvar j = 0; j < ROWS; j++) begin : digit
        logic [2:0] bits;

        assign bits = digit_bits[2*j+2:2*j];
        assign negative[j] = bits[2];
        assign times_one[j] = bits[1] ^ bits[0];
        assign times_two[j] = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    end

    // partial products
    // Each row is the digit's multiple of the reference value, inverted for a negative digit, with
    // the +1 of that negation placed below the next row. The sign extension of all rows is folded
    // into one constant in row 0 (the usual !s s s and 1 !s prefixes), which makes the rows add up
    // to the product plus 2**50, never more than 51 bits.
    logic [WIDTH-1:0] partial [ROWS];

    for (genvar j = 0; j < ROWS; j++) begin : row
        logic [32:0] magnitude;
        logic [32:0] term;

        assign magnitude = ({33{times_one[j]}} & {1'b0, reference_value})
                         | ({33{times_two[j]}} & {reference_value, 1'b0});
        assign term = magnitude ^ {33{negative[j]}};

        if (j == 0) begin : first
            assign partial[j] = {2'b00, 13'b1010101010101,
                                 !negative[0], negative[0], negative[0], term};
        end else begin : next
            assign partial[j] = (WIDTH'({!negative[j], term}) << (2 * j))
                              | (WIDTH'(negative[j-1]) << (2 * j - 2));
        end
    end

    // carry-save tree
    // The rows never add up to 2**51 or more, so the carry shifted out of the top bit is always 0.
    for (genvar l = 0; l < TREE_LEVELS; l++) begin : tree
        localparam int COUNT_IN = rows_after(l);
        localparam int GROUPS = COUNT_IN / 3;

        logic [WIDTH-1:0] row_in [COUNT_IN];
        logic [WIDTH-1:0] row_out [COUNT_IN-GROUPS];

        if (l == 0) begin : first
            assign row_in = partial;
        end else begin : next
            assign row_in = tree[l-1].row_out;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = row_in[3*g];
            assign b = row_in[3*g+1];
            assign c = row_in[3*g+2];
            assign row_out[2*g] = a ^ b ^ c;
            assign row_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < COUNT_IN; r++) begin : pass
            assign row_out[r-GROUPS] = row_in[r];
        end
    end

    // product register
    logic [WIDTH-1:0] product_sum;
    logic [WIDTH-1:0] product_carry;
    logic [31:0]      product_cut;

    always_ff @(posedge product_clk) begin
        product_sum <= tree[TREE_LEVELS-1].row_out[0];
        product_carry <= tree[TREE_LEVELS-1].row_out[1];
        product_cut <= cut;
    end

    // comparison
    // The rows hold product + 2**50, so we add 2**50 on the cut side too. With both rows inverted,
    // the total is 256 * cut - product - 1 + 2**52, and its bit 52 is set exactly when that
    // difference is not negative.
    logic [WIDTH-1:0] scaled_cut;
    logic [WIDTH-1:0] inverted_sum;
    logic [WIDTH-1:0] inverted_carry;
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH:0]   final_carry;
    logic [WIDTH+1:0] total;

    assign scaled_cut = WIDTH'({1'b1, 10'd0, product_cut, 8'd0});
    assign inverted_sum = ~product_sum;
    assign inverted_carry = ~product_carry;
    assign final_sum = scaled_cut ^ inverted_sum ^ inverted_carry;
    assign final_carry = {(scaled_cut & inverted_sum)
                        | (scaled_cut & inverted_carry)
                        | (inverted_sum & inverted_carry), 1'b0};
    assign total = (WIDTH+2)'(final_sum) + (WIDTH+2)'(final_carry) + 1'b1;

    always_ff @(posedge compare_clk) begin
        hit <= total[WIDTH+1];
        cut_out <= product_cut;
    end

endmodule
