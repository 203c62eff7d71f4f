// Runs the CFAR passes, one at a time in the order their tiles ended, and feeds both engines. A pass
// walks the 16 columns of its buffer, reading W(s, j) for s = 0 to 63 and then giving N + 3 padding
// samples of all ones and two idle cycles, and the low and high halves of each word go to engines 0
// and 1. A hold from the packer freezes the walk and the engines together, and a skid register keeps
// the data of a read that was already under way when the hold rose.
module dvu_cfar_reader #(
    parameter int REF_CELLS = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             tile_closed,
    input  logic             tile_closed_buffer,
    input  logic             tile_written,
    input  logic             tile_written_buffer,
    input  logic             pass_done,
    input  logic             hold,
    output logic [1:0]       busy,
    output logic             stalled,
    output logic             pass_start,
    output logic             pass_start_buffer,
    output logic             pass_buffer,

    output logic             pass_read,
    output logic [1:0]       pass_bank,
    output logic [7:0]       pass_row,
    input  logic [1:0][63:0] buffer_data,

    output logic             sample_valid,
    output logic             sample_first,
    output logic [31:0]      sample_low,
    output logic [31:0]      sample_high
);

    localparam int SAMPLES = 64 + REF_CELLS + 3;
    localparam int COLUMN_CYCLES = SAMPLES + 2;

    // pass order
    logic [1:0] pending;
    logic       running;
    logic       issuing;
    logic       step;
    logic [3:0] column;
    logic [6:0] sample;
    logic       column_done;
    logic       last_read;

    assign pass_start = !running && pending != 2'b00;
    assign pass_start_buffer = pending[!pass_buffer] ? !pass_buffer : pass_buffer;
    assign step = issuing && !hold;
    assign column_done = sample == 7'(COLUMN_CYCLES - 1);
    assign last_read = pass_read && column == 4'd15 && sample == 7'd63;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (tile_written && tile_written_buffer == 1'(b)) begin
                    pending[b] <= 1'b1;
                end else if (pass_start && pass_start_buffer == 1'(b)) begin
                    pending[b] <= 1'b0;
                end
            end
        end
    end

    // A pass runs until the packer has queued its token, so the engines keep one set of settings
    // until the last result of the pass has left them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            pass_buffer <= 1'b0;
        end else if (pass_start) begin
            running <= 1'b1;
            pass_buffer <= pass_start_buffer;
        end else if (pass_done) begin
            running <= 1'b0;
        end
    end

    // column walk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            column <= 4'd0;
            sample <= 7'd0;
        end else if (pass_start) begin
            issuing <= 1'b1;
            column <= 4'd0;
            sample <= 7'd0;
        end else if (step) begin
            if (column_done) begin
                sample <= 7'd0;
                column <= column + 4'd1;
                issuing <= column != 4'd15;
            end else begin
                sample <= sample + 7'd1;
            end
        end
    end

    // A buffer is busy from its tile's last cell until the pass has read it for the last time.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (tile_closed && tile_closed_buffer == 1'(b)) begin
                    busy[b] <= 1'b1;
                end else if (last_read && pass_buffer == 1'(b)) begin
                    busy[b] <= 1'b0;
                end
            end
        end
    end

    assign stalled = issuing && hold;

    // buffer read
    assign pass_read = step && sample < 7'd64;
    assign pass_bank = sample[1:0] + column[1:0];
    assign pass_row = {sample[5:0], column[3:2]};

    // read data, one cycle after the read
    logic        fetched_valid;
    logic        fetched_first;
    logic        fetched_padding;
    logic [63:0] fetched_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetched_valid <= 1'b0;
        end else begin
            fetched_valid <= step && sample < 7'(SAMPLES);
        end
    end

    always_ff @(posedge clk) begin
        fetched_first <= sample == 7'd0;
        fetched_padding <= sample >= 7'd64;
    end

    assign fetched_word = fetched_padding ? '1 : buffer_data[pass_buffer];

    // skid
    logic        skid_valid;
    logic        skid_first;
    logic        skid_clk;
    logic [63:0] skid_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (!hold) begin
            skid_valid <= 1'b0;
        end else if (fetched_valid) begin
            skid_valid <= 1'b1;
        end
    end

    dvu_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (hold && fetched_valid),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_first <= fetched_first;
        skid_word <= fetched_word;
    end

    // engine samples
    logic sample_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else if (!hold) begin
            sample_valid <= skid_valid || fetched_valid;
        end
    end

    dvu_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (!hold && (skid_valid || fetched_valid)),
        .test_enable (test_mode),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (skid_valid) begin
            sample_first <= skid_first;
            {sample_high, sample_low} <= skid_word;
        end else begin
            sample_first <= fetched_first;
            {sample_high, sample_low} <= fetched_word;
        end
    end

    // Reads stop while the hold is high, so a word can wait in the skid only after a free cycle.
    skid_single: assert property (@(posedge clk) disable iff (!rst_n)
        !(skid_valid && fetched_valid));

endmodule
