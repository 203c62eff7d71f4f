// Simulation model of the kit's clock gate, written from its Liberty function
module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    logic open_latch;

    // The latch is updated by a non-blocking assignment so that it opens after the flops on the same edge.
    always @(edge CLK or edge ENA or edge SE) begin
        if (!CLK) begin
            open_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & open_latch;

endmodule
