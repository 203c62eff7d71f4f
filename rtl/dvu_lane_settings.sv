// Setting sets of the two tile buffers, loaded on a tile's first cell, and the copy that a CFAR pass
// holds for its engines.
module dvu_lane_settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        load,
    input  logic        load_buffer,
    input  logic [26:0] config_word,
    output logic [3:0]  cell_shift,

    input  logic        pass_start,
    input  logic        pass_start_buffer,
    output logic [1:0]  pass_guard,
    output logic [4:0]  pass_k,
    output logic [15:0] pass_alpha
);

    // buffer sets
    logic [1:0][3:0]  shift;
    logic [1:0][1:0]  guard;
    logic [1:0][4:0]  k;
    logic [1:0][15:0] alpha;

    for (genvar b = 0; b < 2; b++) begin : g_set
        logic        set_clk;
        logic [26:0] stored;

        dvu_clock_gate u_set_gate (
            .clk         (clk),
            .enable      (load && load_buffer == 1'(b)),
            .test_enable (test_mode),
            .gated_clk   (set_clk)
        );

        always_ff @(posedge set_clk) begin
            stored <= config_word;
        end

        assign alpha[b] = stored[26:11];
        assign k[b] = stored[10:6];
        assign guard[b] = stored[5:4];
        assign shift[b] = stored[3:0];
    end

    // A tile's first cell takes its shift straight from the new set.
    assign cell_shift = load ? config_word[3:0] : shift[load_buffer];

    // pass copy
    logic pass_clk;

    dvu_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_start || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (pass_clk)
    );

    // The pass keeps its own copy because its buffer can be loaded again, with a new set, while
    // the last columns are still in the engines. The copy resets to the ring registers' defaults
    // so that the engines never see unknown settings.
    always_ff @(posedge pass_clk) begin
        if (!rst_n) begin
            pass_alpha <= 16'h0400;
            pass_k <= 5'd9;
            pass_guard <= 2'd1;
        end else begin
            pass_alpha <= alpha[pass_start_buffer];
            pass_k <= k[pass_start_buffer];
            pass_guard <= guard[pass_start_buffer];
        end
    end

endmodule
