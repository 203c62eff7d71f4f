// Turns the engines' detections into lane records and sends them to the top level against credits.
// Hits enter a 16-entry FIFO, engine 0's first when both engines hit in one cycle, and the FIFO head
// leaves on det_valid whenever the lane holds a credit. We count the columns of the engines' output,
// and after range 63 of column 15 we queue the end-of-tile token that closes the pass.
module dvu_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        low_valid,
    input  logic [5:0]  low_range,
    input  logic [31:0] low_sum,
    input  logic        low_hit,
    input  logic        high_valid,
    input  logic [5:0]  high_range,
    input  logic [31:0] high_sum,
    input  logic        high_hit,

    output logic        hold,
    output logic        pass_done,
    output logic        record_sent,

    input  logic        credit_return,
    output logic        det_valid,
    output logic [43:0] det_data
);

    localparam int DEPTH = 16;
    localparam int CREDITS = 8;

    // The engines give records only in cycles with advance high, at most two, and the token can
    // follow the last two of a pass in the next cycle, so we hold once fewer than three entries
    // are free.
    localparam int HEADROOM = 3;

    // output column
    logic [3:0] column;
    logic       token_pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column <= 4'd0;
            token_pending <= 1'b0;
        end else begin
            token_pending <= low_valid && low_range == 6'd63 && column == 4'd15;
            if (low_valid && low_range == 6'd63) begin
                column <= column + 4'd1;
            end
        end
    end

    assign pass_done = token_pending;

    // records of this cycle
    logic        low_record;
    logic        high_record;
    logic        first_valid;
    logic        second_valid;
    logic [43:0] first_entry;
    logic [43:0] high_entry;

    assign low_record = low_valid && low_hit;
    assign high_record = high_valid && high_hit;
    assign high_entry = {1'b0, 1'b1, column, high_range, high_sum};
    assign first_valid = token_pending || low_record || high_record;
    assign second_valid = low_record && high_record;

    always_comb begin
        if (token_pending) begin
            first_entry = {1'b1, 43'd0};
        end else if (low_record) begin
            first_entry = {1'b0, 1'b0, column, low_range, low_sum};
        end else begin
            first_entry = high_entry;
        end
    end

    // FIFO entries
    logic [3:0]       write_pointer;
    logic [3:0]       write_next;
    logic [3:0]       read_pointer;
    logic [4:0]       count;
    logic [4:0]       count_next;
    logic [DEPTH-1:0] entry_write;
    logic [43:0]      even_entry;
    logic [43:0]      odd_entry;
    logic [43:0]      entry [DEPTH];
    logic             send;

    assign write_next = write_pointer + 4'd1;

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            entry_write[e] = (first_valid && write_pointer == 4'(e)) || (second_valid && write_next == 4'(e));
        end
    end

    // The two records of one cycle always land on an even and an odd entry, so each half of the
    // FIFO takes its data from one bus and no entry needs a mux of its own.
    assign even_entry = write_pointer[0] ? high_entry : first_entry;
    assign odd_entry = write_pointer[0] ? first_entry : high_entry;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [43:0] stored;

        dvu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[e]),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= e % 2 == 0 ? even_entry : odd_entry;
        end

        assign entry[e] = stored;
    end

    // pointers and fill
    assign count_next = count + 5'(first_valid) + 5'(second_valid) - 5'(send);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            hold <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(first_valid) + 4'(second_valid);
            read_pointer <= read_pointer + 4'(send);
            count <= count_next;
            hold <= count_next > 5'(DEPTH - HEADROOM);
        end
    end

    // FIFO head
    logic [43:0] head;

    always_comb begin
        head = '0;
        for (int e = 0; e < DEPTH; e++) begin
            head = head | (entry[e] & {44{read_pointer == 4'(e)}});
        end
    end

    // credits and output
    logic [3:0] credits;
    logic       output_clk;

    assign send = count != 5'd0 && credits != 4'd0;
    assign record_sent = send && !head[43];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'(CREDITS);
        end else begin
            credits <= credits + 4'(credit_return) - 4'(send);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            det_valid <= 1'b0;
        end else begin
            det_valid <= send;
        end
    end

    dvu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        det_data <= head;
    end

    // checks
    fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
        count_next <= 5'(DEPTH));

    token_alone: assert property (@(posedge clk) disable iff (!rst_n)
        !(token_pending && (low_record || high_record)));

    engines_in_step: assert property (@(posedge clk) disable iff (!rst_n)
        low_valid == high_valid && (!low_valid || low_range == high_range));

    credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        credits <= 4'(CREDITS));

endmodule
