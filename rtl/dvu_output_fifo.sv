// Sixteen-entry record FIFO and the output register that drives the m_axis_ port
module dvu_output_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        port_enable,

    input  logic        claim,
    input  logic        write,
    input  logic [61:0] write_data,
    output logic        room,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,

    output logic [31:0] record_count
);

    logic [15:0][61:0] entries;
    logic [15:0]       write_select;
    logic [15:0]       read_select;
    logic [4:0]        count;
    logic              output_valid;
    logic              load;

    // pointers
    // Both pointers are one-hot, so the entry enables and the head mux need no decoder.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 16'd1;
            read_select <= 16'd1;
            count <= 5'd0;
        end else begin
            if (write) begin
                write_select <= {write_select[14:0], write_select[15]};
            end
            if (load) begin
                read_select <= {read_select[14:0], read_select[15]};
            end
            count <= count + 5'(write) - 5'(load);
        end
    end

    // entries
    for (genvar k = 0; k < 16; k++) begin : gen_entry
        logic        entry_clk;
        logic [61:0] entry;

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
    end

    // room for one more claim
    // Room counts the merge register's entry as already written, so a claim always finds a free
    // entry a cycle later. It is registered to keep the count off the arbiter's path, and the late
    // claim and load only pick between flags worked out from the count.
    logic [4:0] occupancy;
    logic       fits_one;
    logic       fits_none;

    assign occupancy = count + 5'(write);
    assign fits_one = occupancy <= 5'd14;
    assign fits_none = occupancy <= 5'd15;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room <= 1'b1;
        end else if (load) begin
            room <= !claim || fits_none;
        end else begin
            room <= claim ? fits_one : fits_none;
        end
    end

    // output register
    logic [61:0] head_data;
    logic [61:0] output_data;
    logic        output_clk;

    assign m_axis_tvalid = output_valid;
    assign load = count != 5'd0 && (!output_valid || m_axis_tready);

    // As s_axis_tready, valid falls at the first edge of a core reset, on the synchronizer's output.
    always_ff @(posedge clk) begin
        if (!rst_n || !port_enable) begin
            output_valid <= 1'b0;
        end else if (load) begin
            output_valid <= 1'b1;
        end else if (m_axis_tready) begin
            output_valid <= 1'b0;
        end
    end

    always_comb begin
        head_data = 62'd0;
        for (int k = 0; k < 16; k++) begin
            head_data = head_data | (entries[k] & {62{read_select[k]}});
        end
    end

    dvu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (!rst_n || load),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    // The record fields need no reset, but tlast is a control output and leaves reset low.
    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tlast <= head_data[61];
        end
    end

    always_ff @(posedge output_clk) begin
        output_data <= head_data;
    end

    assign m_axis_tdata = {output_data[61:38], 2'b00, output_data[37:0]};

    // detection records sent
    logic record_sent;
    logic record_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_sent <= 1'b0;
        end else begin
            record_sent <= m_axis_tvalid && m_axis_tready && !m_axis_tlast;
        end
    end

    dvu_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (!rst_n || record_sent),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (!rst_n) begin
            record_count <= 32'd0;
        end else begin
            record_count <= record_count + 32'd1;
        end
    end

    fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
        !(write && count == 5'd16));

endmodule
