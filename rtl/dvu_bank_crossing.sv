// Carries a bank of register values from one clock domain to another with a four-phase request and
// acknowledge. The source holds the bank still while its request is high, and the destination takes
// it only while it sees the request high, so a reset of either side leaves the destination with a
// whole bank. The source sends its held bank again after every acknowledge, for as long as it holds one,
// and after its own reset it waits RESET_HOLD of its cycles before it loads the bank or raises the request.
module dvu_bank_crossing #(
    parameter int WIDTH = 32,
    parameter int RESET_HOLD = 0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_load,
    input  logic [WIDTH-1:0] src_bank,
    output logic             src_held,
    output logic             src_taken,
    output logic             src_loaded,

    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_bank,
    output logic             dst_valid,
    output logic             dst_update
);

    // source side
    logic [WIDTH-1:0] staged_bank;
    logic             staged;
    logic [WIDTH-1:0] held_bank;
    logic             request;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             source_idle;
    logic             load_held;
    logic             fresh;

    dvu_sync u_acknowledge_sync (
        .clk      (src_clk),
        .rst_n    (src_rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // hold after a source reset
    // A source reset can be shorter than one destination cycle, so the destination may never have
    // seen the request fall and may still be taking the bank. The wait lets it see the request low
    // and drop its acknowledge before the bank changes, and by its end the acknowledge synchronizer,
    // cleared by the reset, shows the true level again.
    logic settled;

    if (RESET_HOLD > 0) begin : g_hold
        localparam int HOLD_BITS = $clog2(RESET_HOLD + 1);

        logic [HOLD_BITS-1:0] hold_count;

        always_ff @(posedge src_clk) begin
            if (!src_rst_n) begin
                hold_count <= HOLD_BITS'(RESET_HOLD);
            end else if (hold_count != '0) begin
                hold_count <= hold_count - 1'b1;
            end
        end

        assign settled = hold_count == '0;
    end else begin : g_no_hold
        assign settled = 1'b1;
    end

    assign source_idle = settled && !request && !acknowledge_sync;
    assign load_held = source_idle && staged && !fresh;

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            staged <= 1'b0;
        end else if (src_load) begin
            staged <= 1'b1;
        end else if (load_held) begin
            staged <= 1'b0;
        end
    end

    always_ff @(posedge src_clk) begin
        if (src_load) begin
            staged_bank <= src_bank;
        end
    end

    // The held bank has no reset: after a source reset the destination may still take it for a few
    // of its cycles, and it must then take the old bank whole rather than a cleared one.
    always_ff @(posedge src_clk) begin
        if (load_held) begin
            held_bank <= staged_bank;
        end
    end

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_held <= 1'b0;
        end else if (load_held) begin
            src_held <= 1'b1;
        end
    end

    // A freshly loaded bank waits one cycle before its request rises.
    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            fresh <= 1'b0;
        end else begin
            fresh <= load_held;
        end
    end

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            request <= 1'b0;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end else if (source_idle && src_held && (fresh || !staged)) begin
            request <= 1'b1;
        end
    end

    // A load clears the taken flag at once. Only the acknowledge of a transfer that carries the newest
    // loaded bank sets it again: while a newer bank is staged, the transfer in flight carries an older one.
    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_taken <= 1'b0;
        end else if (src_load) begin
            src_taken <= 1'b0;
        end else if (request && acknowledge_sync && !staged) begin
            src_taken <= 1'b1;
        end
    end

    assign src_loaded = load_held;

    // destination side
    logic request_sync;

    dvu_sync u_request_sync (
        .clk      (dst_clk),
        .rst_n    (dst_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // The take is registered, so that the bank's load enable starts at a flop and not behind the
    // synchronizer's logic; the held bank stays still for ring cycles after the request rises.
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_update <= 1'b0;
        end else begin
            dst_update <= request_sync && !acknowledge && !dst_update;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
        end else if (dst_update) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_bank <= '0;
        end else if (dst_update) begin
            dst_bank <= held_bank;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_valid <= 1'b0;
        end else if (dst_update) begin
            dst_valid <= 1'b1;
        end
    end

endmodule
