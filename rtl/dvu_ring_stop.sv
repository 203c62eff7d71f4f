// The top level's ring stop (hop 0). It holds the four settings, sends them to the core through a
// four-phase bank crossing on every COMMIT write, and shows copies of the core's counts that a second
// crossing renews continuously. Each copy also carries one flag per framing error kind, set by every
// error counted since the previous copy was loaded, and STATUS collects the flags of every copy.
module dvu_ring_stop (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [31:0] ring_in,
    output logic [31:0] ring_out,

    input  logic [31:0] error_counts,
    input  logic [3:0]  error_flags,
    output logic [3:0]  error_flags_sent,
    input  logic [31:0] tile_count,
    input  logic [31:0] record_count,
    input  logic [31:0] stall_count,

    output logic [26:0] cfg_bank,
    output logic        cfg_valid
);

    // Must equal the lane's REF_CELLS default, which nobody overrides.
    localparam int REF_CELLS = 6;
    localparam logic [4:0] K_MAX = 5'(2 * REF_CELLS);

    // register addresses
    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_SHIFT = 8'h01;
    localparam logic [7:0] ADDRESS_GUARD = 8'h02;
    localparam logic [7:0] ADDRESS_K = 8'h03;
    localparam logic [7:0] ADDRESS_ALPHA = 8'h04;
    localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
    localparam logic [7:0] ADDRESS_STATUS = 8'h06;
    localparam logic [7:0] ADDRESS_ERRORS = 8'h07;
    localparam logic [7:0] ADDRESS_TILES = 8'h08;
    localparam logic [7:0] ADDRESS_RECORDS = 8'h09;
    localparam logic [7:0] ADDRESS_STALLS = 8'h0A;

    // framing after a ring reset
    // A ring reset can end between a header and its data word, and the data word would then be
    // read as a header. Until the first idle word on ring_in the stop passes idle words to the
    // node, so the lanes see idle words too, and the word after that idle word is a header.
    logic        framed;
    logic [31:0] node_in;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            framed <= 1'b0;
        end else if (ring_in == 32'd0) begin
            framed <= 1'b1;
        end
    end

    assign node_in = framed ? ring_in : 32'd0;

    // ring node
    logic        reg_write;
    logic [7:0]  reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;

    dvu_ring_node u_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .ring_in        (node_in),
        .ring_out       (ring_out),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    // settings
    logic [3:0]  shift;
    logic [1:0]  guard;
    logic [4:0]  k;
    logic [15:0] alpha;
    logic [4:0]  k_write;
    logic        settings_write;
    logic        settings_clk;

    assign settings_write = reg_write && reg_address >= ADDRESS_SHIFT && reg_address <= ADDRESS_ALPHA;

    // K keeps the field's bits 4:0 of the data word and then stores the nearest of 1 and 2N when
    // that value lies outside them.
    always_comb begin
        if (reg_write_data[4:0] == 5'd0) begin
            k_write = 5'd1;
        end else if (reg_write_data[4:0] > K_MAX) begin
            k_write = K_MAX;
        end else begin
            k_write = reg_write_data[4:0];
        end
    end

    dvu_clock_gate u_settings_gate (
        .clk         (ring_clk),
        .enable      (!ring_rst_n || settings_write),
        .test_enable (test_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (!ring_rst_n) begin
            shift <= 4'd0;
            guard <= 2'd1;
            k <= 5'(3 * REF_CELLS / 2);
            alpha <= 16'h0400;
        end else begin
            if (reg_address == ADDRESS_SHIFT) begin
                shift <= reg_write_data[3:0];
            end
            if (reg_address == ADDRESS_GUARD) begin
                guard <= reg_write_data[1:0];
            end
            if (reg_address == ADDRESS_K) begin
                k <= k_write;
            end
            if (reg_address == ADDRESS_ALPHA) begin
                alpha <= reg_write_data[15:0];
            end
        end
    end

    // settings to the core
    logic commit_held;
    logic commit_taken;

    /* verilator lint_off PINCONNECTEMPTY */
    dvu_bank_crossing #(
        .WIDTH (27)
    ) u_settings_crossing (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_rst_n),
        .src_load   (reg_write && reg_address == ADDRESS_COMMIT),
        .src_bank   ({alpha, k, guard, shift}),
        .src_held   (commit_held),
        .src_taken  (commit_taken),
        .src_loaded (),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_bank   (cfg_bank),
        .dst_valid  (cfg_valid),
        .dst_update ()
    );

    // error flags in the copy
    // The staged bank takes the flags every cycle, so a one-cycle-old register holds the ones that a
    // load moves into the held bank.
    logic [3:0] staged_flags;
    logic       copy_loaded;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_flags <= 4'd0;
        end else begin
            staged_flags <= error_flags;
        end
    end

    assign error_flags_sent = copy_loaded ? staged_flags : 4'd0;

    // counts to the ring
    logic [131:0] status_bank;
    logic [3:0]   flags_copy;
    logic [31:0]  error_copy;
    logic [31:0]  tile_copy;
    logic [31:0]  record_copy;
    logic [31:0]  stall_copy;
    logic         copy_update;

    // As in the lanes, the core side waits 128 cycles after its reset before it sends a copy.
    dvu_bank_crossing #(
        .WIDTH      (132),
        .RESET_HOLD (128)
    ) u_status_crossing (
        .src_clk    (clk),
        .src_rst_n  (rst_n),
        .src_load   (1'b1),
        .src_bank   ({error_flags, error_counts, tile_count, record_count, stall_count}),
        .src_held   (),
        .src_taken  (),
        .src_loaded (copy_loaded),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_rst_n),
        .dst_bank   (status_bank),
        .dst_valid  (),
        .dst_update (copy_update)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign {flags_copy, error_copy, tile_copy, record_copy, stall_copy} = status_bank;

    // STATUS
    // The bank is taken on the edge that ends copy_update, so its flags are set one ring cycle later.
    // A new error wins over a clear written in the same cycle.
    logic       copy_arrived;
    logic [3:0] status;
    logic [3:0] status_set;
    logic       clear_write;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            copy_arrived <= 1'b0;
        end else begin
            copy_arrived <= copy_update;
        end
    end

    assign status_set = copy_arrived ? flags_copy : 4'd0;
    assign clear_write = reg_write && reg_address == ADDRESS_STATUS;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status <= 4'd0;
        end else if (clear_write) begin
            status <= (status & ~reg_write_data[3:0]) | status_set;
        end else begin
            status <= status | status_set;
        end
    end

    // register reads
    always_comb begin
        case (reg_address)
            ADDRESS_ID: reg_read_data = 32'h4456_5501;
            ADDRESS_SHIFT: reg_read_data = {28'd0, shift};
            ADDRESS_GUARD: reg_read_data = {30'd0, guard};
            ADDRESS_K: reg_read_data = {27'd0, k};
            ADDRESS_ALPHA: reg_read_data = {16'd0, alpha};
            ADDRESS_COMMIT: reg_read_data = {30'd0, commit_taken, commit_held};
            ADDRESS_STATUS: reg_read_data = {28'd0, status};
            ADDRESS_ERRORS: reg_read_data = error_copy;
            ADDRESS_TILES: reg_read_data = tile_copy;
            ADDRESS_RECORDS: reg_read_data = record_copy;
            ADDRESS_STALLS: reg_read_data = stall_copy;
            default: reg_read_data = 32'd0;
        endcase
    end

endmodule
