// Simulation model of the kit's 256x64 memory: a write replaces the word, and a cycle without
// enable leaves scrambled read data, so that logic that uses stale read data fails in test
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {$urandom, $urandom};
        end
    end

endmodule
