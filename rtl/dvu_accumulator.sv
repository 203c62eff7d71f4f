// Sums cell magnitudes into the load buffer and serves the CFAR reads of the other buffer. Each
// cell reads its word at one edge, registers the selected read data at the next, and writes the
// whole word back at the edge after that, with its own half replaced or added to and the other half
// unchanged. Word W(r, j) lies in bank (r + j) mod 4 at row 4r + j/4 ("Design Method of Configurable
// Heterogeneous Multi-core SoC", section 2.1), so the read and the write of one edge never meet.
module dvu_accumulator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             cell_valid,
    input  logic             cell_first,
    input  logic             cell_start,
    input  logic             cell_end,
    input  logic             cell_buf,
    input  logic [5:0]       cell_range,
    input  logic [4:0]       cell_beat,
    input  logic [31:0]      magnitude,

    output logic             tile_written,
    output logic             tile_buffer,

    input  logic             pass_read,
    input  logic             pass_buffer,
    input  logic [1:0]       pass_bank,
    input  logic [7:0]       pass_row,
    output logic [1:0][63:0] buffer_data
);

    // address stage, waiting for the magnitude
    logic       address_valid;
    logic       address_first;
    logic       address_start;
    logic       address_end;
    logic [2:0] address_bank;
    logic [7:0] address_row;
    logic       address_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= cell_valid;
        end
    end

    always_ff @(posedge clk) begin
        address_first <= cell_first;
        address_start <= cell_start;
        address_end <= cell_end;
        address_bank <= {cell_buf, cell_range[1:0] + cell_beat[1:0]};
        address_row <= {cell_range, cell_beat[3:2]};
        address_half <= cell_beat[4];
    end

    // issue stage: drives the macro pins
    logic       issue_valid;
    logic       issue_first;
    logic       issue_start;
    logic       issue_end;
    logic [2:0] issue_bank;
    logic [7:0] issue_row;
    logic       issue_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= address_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_first <= address_first;
        issue_start <= address_start;
        issue_end <= address_end;
        issue_bank <= address_bank;
        issue_row <= address_row;
        issue_half <= address_half;
    end

    // read stage: the macro reads at this edge
    logic       read_valid;
    logic       read_first;
    logic       read_start;
    logic       read_end;
    logic [2:0] read_bank;
    logic [7:0] read_row;
    logic       read_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_first <= issue_first;
        read_start <= issue_start;
        read_end <= issue_end;
        read_bank <= issue_bank;
        read_row <= issue_row;
        read_half <= issue_half;
    end

    // update stage: read-mux register
    logic        update_valid;
    logic        update_end;
    logic [2:0]  update_bank;
    logic [7:0]  update_row;
    logic        update_half;
    logic        update_clk;
    logic [31:0] update_same;
    logic [31:0] update_other;
    logic [63:0] read_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_end <= read_end;
        update_bank <= read_bank;
        update_row <= read_row;
        update_half <= read_half;
    end

    dvu_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_mode),
        .gated_clk   (update_clk)
    );

    // We sort the halves here, on the read side, and clear the cell's own half for a first-block
    // cell, so that the write-back path holds only the add, the saturation and the half mux.
    assign read_word = buffer_data[read_bank[2]];

    always_ff @(posedge update_clk) begin
        if (read_half) begin
            update_same <= read_first ? 32'd0 : read_word[63:32];
            update_other <= read_word[31:0];
        end else begin
            update_same <= read_first ? 32'd0 : read_word[31:0];
            update_other <= read_word[63:32];
        end
    end

    // saturating add and write-back word
    logic [32:0] added;
    logic [31:0] new_sum;
    logic [63:0] write_word;

    assign added = {1'b0, update_same} + {1'b0, magnitude};
    assign new_sum = added[31:0] | {32{added[32]}};
    assign write_word = update_half ? {new_sum, update_other} : {update_other, new_sum};

    assign tile_written = update_valid && update_end;
    assign tile_buffer = update_bank[2];

    // bank pins
    logic [7:0]       cell_read;
    logic [7:0]       cell_write;
    logic [7:0]       pass_access;
    logic [7:0]       bank_enable;
    logic [7:0][7:0]  bank_address;
    logic [7:0][63:0] bank_data;
    logic [7:0]       bank_read_done;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            cell_read[k] = issue_valid && issue_bank == 3'(k);
            cell_write[k] = update_valid && update_bank == 3'(k);
            pass_access[k] = pass_read && {pass_buffer, pass_bank} == 3'(k);
            bank_enable[k] = cell_read[k] || cell_write[k] || pass_access[k];
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (cell_write[k]) begin
                bank_address[k] = update_row;
            end else if (cell_read[k]) begin
                bank_address[k] = issue_row;
            end else begin
                bank_address[k] = pass_row;
            end
        end
    end

    // A macro's read data is valid only in the cycle after a read, so we remember which banks read.
    always_ff @(posedge clk) begin
        bank_read_done <= (cell_read | pass_access) & ~cell_write;
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buffer_data[b] = '0;
            for (int q = 0; q < 4; q++) begin
                buffer_data[b] = buffer_data[b] | (bank_data[4*b + q] & {64{bank_read_done[4*b + q]}});
            end
        end
    end

    // buffer 0
    dvu_sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (cell_write[0]),
        .address    (bank_address[0]),
        .write_data (write_word),
        .read_data  (bank_data[0])
    );

    dvu_sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (cell_write[1]),
        .address    (bank_address[1]),
        .write_data (write_word),
        .read_data  (bank_data[1])
    );

    dvu_sram_256x64 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (cell_write[2]),
        .address    (bank_address[2]),
        .write_data (write_word),
        .read_data  (bank_data[2])
    );

    dvu_sram_256x64 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (cell_write[3]),
        .address    (bank_address[3]),
        .write_data (write_word),
        .read_data  (bank_data[3])
    );

    // buffer 1
    dvu_sram_256x64 u_bank4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (cell_write[4]),
        .address    (bank_address[4]),
        .write_data (write_word),
        .read_data  (bank_data[4])
    );

    dvu_sram_256x64 u_bank5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (cell_write[5]),
        .address    (bank_address[5]),
        .write_data (write_word),
        .read_data  (bank_data[5])
    );

    dvu_sram_256x64 u_bank6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (cell_write[6]),
        .address    (bank_address[6]),
        .write_data (write_word),
        .read_data  (bank_data[6])
    );

    dvu_sram_256x64 u_bank7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (cell_write[7]),
        .address    (bank_address[7]),
        .write_data (write_word),
        .read_data  (bank_data[7])
    );

    // The last writes of a discarded tile can meet the first reads of the next tile on the same
    // buffer. The write wins, which is harmless: those reads belong to first-block cells below bin
    // 16, whose own half is replaced now and whose other half is replaced later in the block. We
    // therefore exempt the cycles with a tile start between the two cells.
    cell_banks_apart: assert property (@(posedge clk) disable iff (!rst_n)
        (cell_read & cell_write) == 8'd0 || (issue_valid && issue_start) || (read_valid && read_start));

    pass_banks_apart: assert property (@(posedge clk) disable iff (!rst_n)
        (pass_access & (cell_read | cell_write)) == 8'd0);

endmodule
