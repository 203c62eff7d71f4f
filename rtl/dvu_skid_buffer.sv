// Two-entry input buffer with a registered ready. The head entry feeds the sequencer straight from
// its flops, and the spare entry catches the beat that arrives in the cycle after the buffer fills.
// Ready is low while the spare entry is in use, while the core is not open and during a core reset.
module dvu_skid_buffer #(
    parameter int WIDTH = 266
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             port_enable,
    input  logic             open,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             ready;
    logic             head_valid;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    logic             push;
    logic             pop;
    logic             head_from_spare;
    logic             head_from_input;
    logic             spare_from_input;
    logic             spare_valid_next;

    // handshakes
    assign in_ready = ready;
    assign push = in_valid && in_ready;
    assign pop = head_valid && out_ready;

    assign out_valid = head_valid;

    // entry moves
    assign head_from_spare = pop && spare_valid;
    assign head_from_input = push && (!head_valid || (pop && !spare_valid));
    assign spare_from_input = push && head_valid && !pop;

    assign spare_valid_next = spare_valid ? !pop : spare_from_input;

    // Ready samples the reset synchronizer's output, so it falls at the first edge of a core reset,
    // two edges before rst_n reaches this logic. A reset that asserts inside the flop's setup window
    // can leave ready high for one more edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            head_valid <= spare_valid || push || (head_valid && !pop);
            spare_valid <= spare_valid_next;
            ready <= port_enable && open && !spare_valid_next;
        end
    end

    // entry storage
    logic head_clk;
    logic spare_clk;

    dvu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_from_spare || head_from_input),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    dvu_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_from_input),
        .test_enable (test_mode),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
    end

    // Ready is registered, so a push can only meet a free spare entry.
    spare_free: assert property (@(posedge clk) disable iff (!rst_n)
        !(push && spare_valid));

endmodule
