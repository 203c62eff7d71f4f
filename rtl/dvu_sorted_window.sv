// One reference window of the CFAR engine, ENTRIES values kept in ascending order. Every step
// inserts new_value and drops the value inserted ENTRIES steps earlier, in one clock. We compare
// the new value with every entry at once, which gives a thermometer of the entries above it. Each
// entry then loads its left neighbour, its right neighbour or the new value, or is not clocked.
module dvu_sorted_window #(
    parameter int ENTRIES = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,
    input  logic                     step,
    input  logic [31:0]              new_value,
    output logic [ENTRIES-1:0][31:0] entries,
    output logic [31:0]              oldest
);

    localparam int STAMP_WIDTH = $clog2(ENTRIES);
    localparam logic [STAMP_WIDTH-1:0] LAST_STAMP = STAMP_WIDTH'(ENTRIES - 1);

    // insert count
    // Each entry keeps the step count, modulo ENTRIES, at which it was inserted, instead of an
    // age. The entry whose stamp equals the count now is ENTRIES steps old, and an entry that
    // stays in place never changes.
    logic [STAMP_WIDTH-1:0]              count;
    logic [ENTRIES-1:0][STAMP_WIDTH-1:0] stamp;
    logic                                count_clk;

    dvu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (step | !rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (count == LAST_STAMP) begin
            count <= '0;
        end else begin
            count <= count + 1'b1;
        end
    end

    // entries above the new value
    logic [ENTRIES-1:0] above;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            above[i] = entries[i] > new_value;
        end
    end

    // drop position
    logic [ENTRIES-1:0] drop;
    logic [ENTRIES-1:0] after_drop;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            drop[i] = stamp[i] == count;
        end
    end

    always_comb begin
        logic seen;

        seen = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            seen = seen | drop[i];
            after_drop[i] = seen;
        end
    end

    // value leaving the window
    always_comb begin
        oldest = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            oldest = oldest | ({32{drop[i]}} & entries[i]);
        end
    end

    // entry update
    // Entries between the insert slot and the drop position move one place towards the drop
    // position. In reset every entry is clocked with all selects low, so the window starts as
    // zeros with the stamps in order.
    for (genvar i = 0; i < ENTRIES; i++) begin : slot
        logic                   above_left;
        logic                   above_right;
        logic                   after_left;
        logic [31:0]            value_left;
        logic [31:0]            value_right;
        logic [STAMP_WIDTH-1:0] stamp_left;
        logic [STAMP_WIDTH-1:0] stamp_right;

        if (i > 0) begin : left
            assign above_left = above[i-1];
            assign after_left = after_drop[i-1];
            assign value_left = entries[i-1];
            assign stamp_left = stamp[i-1];
        end else begin : edge_left
            assign above_left = 1'b0;
            assign after_left = 1'b0;
            assign value_left = '0;
            assign stamp_left = '0;
        end

        if (i < ENTRIES - 1) begin : right
            assign above_right = above[i+1];
            assign value_right = entries[i+1];
            assign stamp_right = stamp[i+1];
        end else begin : edge_right
            assign above_right = 1'b1;
            assign value_right = '0;
            assign stamp_right = '0;
        end

        // one-hot selects
        logic take_left;
        logic take_right;
        logic take_new;
        logic entry_clk;

        assign take_left = rst_n & above_left & !after_left;
        assign take_right = rst_n & after_drop[i] & !above_right;
        assign take_new = rst_n & ((!after_drop[i] & above[i] & !above_left)
                                 | (after_drop[i] & !after_left & above_right & !above_left)
                                 | (after_left & above_right & !above[i]));

        dvu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((step & (take_left | take_right | take_new)) | !rst_n),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        logic [31:0]            value;
        logic [STAMP_WIDTH-1:0] inserted;

        always_ff @(posedge entry_clk) begin
            value <= ({32{take_left}} & value_left)
                   | ({32{take_right}} & value_right)
                   | ({32{take_new}} & new_value);
        end

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                inserted <= STAMP_WIDTH'(i);
            end else begin
                inserted <= ({STAMP_WIDTH{take_left}} & stamp_left)
                          | ({STAMP_WIDTH{take_right}} & stamp_right)
                          | ({STAMP_WIDTH{take_new}} & count);
            end
        end

        assign entries[i] = value;
        assign stamp[i] = inserted;
    end

endmodule
