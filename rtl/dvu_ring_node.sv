// One stop of the control ring. A header word whose hop count is zero, or whose broadcast bit is
// set, makes the stop act on the data word that follows: a write hands it to the register file,
// a read replaces it with the addressed register. Every word leaves through one register, and
// headers leave with the hop count decreased by one.
module dvu_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] ring_in,
    output logic [31:0] ring_out,

    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic [31:0] reg_read_data
);

    // command state
    logic expect_data;
    logic act_on_data;
    logic act_write;

    // header fields
    logic       header_seen;
    logic       header_write;
    logic       header_broadcast;
    logic [3:0] header_hop;
    logic       header_act;

    assign header_seen = ring_in[31] && !expect_data;
    assign header_write = ring_in[30];
    assign header_broadcast = ring_in[29];
    assign header_hop = ring_in[27:24];
    assign header_act = header_hop == 4'd0 || header_broadcast;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_data <= 1'b0;
            act_on_data <= 1'b0;
            act_write <= 1'b0;
        end else begin
            expect_data <= header_seen;
            act_on_data <= header_seen && header_act;
            act_write <= header_write;
        end
    end

    always_ff @(posedge clk) begin
        if (header_seen) begin
            reg_address <= ring_in[7:0];
        end
    end

    // register file access
    assign reg_write = act_on_data && act_write;
    assign reg_write_data = ring_in;

    // outgoing word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_out <= '0;
        end else if (header_seen) begin
            ring_out <= {ring_in[31:28], header_hop - 4'd1, ring_in[23:0]};
        end else if (act_on_data && !act_write) begin
            ring_out <= reg_read_data;
        end else begin
            ring_out <= ring_in;
        end
    end

endmodule
