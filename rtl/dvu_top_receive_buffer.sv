// Eight-entry receive buffer for one lane's det_ words, with the head's valid and token flags in
// registers. The flags feed the merge's arbiter, so their next value is worked out from the count and
// the read pointer here instead of being read back through the entry mux, which would not fit in the
// cycle with the arbiter behind it.
module dvu_top_receive_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        write,
    input  logic [43:0] write_data,

    input  logic        pop,
    output logic        head_valid,
    output logic        head_token,
    output logic [43:0] head_data
);

    logic [7:0][43:0] entries;
    logic [7:0]       write_select;
    logic [7:0]       read_select;
    logic [3:0]       count;

    // pointers
    // Both pointers are one-hot, so the entry enables and the head mux need no decoder.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 8'd1;
            read_select <= 8'd1;
            count <= 4'd0;
        end else begin
            if (write) begin
                write_select <= {write_select[6:0], write_select[7]};
            end
            if (pop) begin
                read_select <= {read_select[6:0], read_select[7]};
            end
            count <= count + 4'(write) - 4'(pop);
        end
    end

    // head flags
    // After a pop the new head is the second entry if there is one, else the word being written.
    // Without a pop an empty buffer takes the written word as its head.
    logic [7:0] token_bits;
    logic       second_valid;
    logic       second_token;

    assign second_valid = count > 4'd1;
    assign second_token = (token_bits & {read_select[6:0], read_select[7]}) != 8'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_token <= 1'b0;
        end else if (pop) begin
            head_valid <= second_valid || write;
            head_token <= second_valid ? second_token : write_data[43];
        end else if (!head_valid) begin
            head_valid <= write;
            head_token <= write_data[43];
        end
    end

    // entries
    for (genvar k = 0; k < 8; k++) begin : gen_entry
        logic        entry_clk;
        logic [43:0] entry;

        dvu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write && write_select[k]),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_data;
        end

        assign entries[k] = entry;
        assign token_bits[k] = entry[43];
    end

    always_comb begin
        head_data = 44'd0;
        for (int k = 0; k < 8; k++) begin
            head_data = head_data | (entries[k] & {44{read_select[k]}});
        end
    end

    // The lane holds eight credits, so a word never meets a full buffer.
    buffer_room: assert property (@(posedge clk) disable iff (!rst_n)
        !(write && count == 4'd8));

    pop_head: assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && !head_valid));

endmodule
