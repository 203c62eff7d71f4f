// Handshake checks inside every count crossing from the core to the ring, bound into dvu_bank_crossing
`timescale 1ns / 1ps

module dvu_crossing_check #(
    parameter int WIDTH = 32
) (
    input logic             src_clk,
    input logic             src_rst_n,
    input logic             dst_clk,
    input logic [WIDTH-1:0] held_bank,
    input logic             request,
    input logic             request_seen,
    input logic             acknowledge
);

    // A core reset must leave the bank and the request alone for this many source cycles.
    // +crossing_quiet=0 turns this check off, to see what the handshake checks find on their own.
    int reset_quiet = 128;

    initial begin
        void'($value$plusargs("crossing_quiet=%d", reset_quiet));
    end

    // Direction, from the source edges seen between two destination edges
    int source_edges = 0;
    logic core_source = 1'b0;
    int directions_seen = 0;

    always @(posedge dst_clk) begin
        if (directions_seen < 4) begin
            core_source = source_edges >= 2;
            directions_seen++;
        end
        source_edges = 0;
    end

    // Sampled on the falling edge, half a cycle clear of the source's flops. The ring side's request
    // and acknowledge come from the other clock, so they count when high on either side of the edge
    // that moved the bank.
    logic [WIDTH-1:0] last_bank;
    logic last_request = 1'b0;
    logic last_seen = 1'b0;
    logic last_acknowledge = 1'b0;
    logic last_reset = 1'b0;
    int quiet_left = 0;

    task automatic stop(input string reason);
        $display("[%0t ns] %m: %s", $time, reason);
        $display("BENCH FAIL crossing: %s", reason);
        $fatal(1, "bench stopped");
    endtask

    always @(posedge src_clk) begin
        source_edges++;
    end

    always @(negedge src_clk) begin
        if (core_source && directions_seen >= 4) begin
            if (held_bank !== last_bank) begin
                if (last_request === 1'b1) begin
                    stop("held bank changed while the request was high");
                end
                if (last_seen === 1'b1 || request_seen === 1'b1) begin
                    stop("held bank changed while the ring side still saw the request high");
                end
                if (last_acknowledge === 1'b1 || acknowledge === 1'b1) begin
                    stop("held bank changed while the ring side's acknowledge was high");
                end
                if (reset_quiet > 0 && (last_reset || quiet_left > 0)) begin
                    stop($sformatf("held bank changed %0d cycles after a core reset, under %0d", reset_quiet - quiet_left,
                                   reset_quiet));
                end
            end
            if (request === 1'b1 && reset_quiet > 0 && (last_reset || quiet_left > 0)) begin
                stop($sformatf("request high %0d cycles after a core reset, under %0d", reset_quiet - quiet_left,
                               reset_quiet));
            end
            if (src_rst_n === 1'b0 && !last_reset && (last_request === 1'b1 || last_acknowledge === 1'b1)) begin
                $display("[%0t ns] %m: core reset with request %b and acknowledge %b", $time, last_request,
                         last_acknowledge);
            end
        end
        if (src_rst_n === 1'b0) begin
            quiet_left = reset_quiet;
        end else if (quiet_left > 0) begin
            quiet_left--;
        end
        last_reset = src_rst_n === 1'b0;
        last_bank = held_bank;
        last_request = request;
        last_seen = request_seen;
        last_acknowledge = acknowledge;
    end

endmodule

// Outside the signoff bench: signoff's design check takes a bind as reaching inside the design.
bind dvu_bank_crossing dvu_crossing_check #(
    .WIDTH(WIDTH)
) u_crossing_check (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .dst_clk(dst_clk),
    .held_bank(held_bank),
    .request(request),
    .request_seen(request_sync),
    .acknowledge(acknowledge)
);
