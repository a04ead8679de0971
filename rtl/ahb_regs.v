// AHB-Lite register block

module ahb_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         ahb_hsel,
    // Byte lanes, the sequential flag and the transfer size do not change a word access
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hsize,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,

    input  wire         core_clk,
    input  wire         core_rst,
    output wire         flush_pending,
    output wire [31:0]  flush_seed,
    input  wire         flush_accept,
    output wire         snapshot_pending,
    input  wire         snapshot_accept,
    input  wire [111:0] snapshot_counters,
    output wire         enable_pending,
    output wire         enable_value,
    input  wire         enable_accept,

    input  wire         core_in_reset,
    input  wire         sweep_busy,
    input  wire         install_enable_active
);

    localparam [9:0] WORD_ID             = 10'h000;
    localparam [9:0] WORD_CONTROL        = 10'h001;
    localparam [9:0] WORD_SEED           = 10'h002;
    localparam [9:0] WORD_FLUSH          = 10'h003;
    localparam [9:0] WORD_SNAPSHOT       = 10'h004;
    localparam [9:0] WORD_STATUS         = 10'h005;
    localparam [9:0] WORD_COUNTERS       = 10'h008;
    localparam [31:0] ID_VALUE           = 32'h4F48_5402;

    // Synchronize the core status
    wire in_reset_sync;
    wire sweep_sync;
    wire enable_active_sync;

    sync_cell u_in_reset_sync (
        .clk (clk),
        .d   (core_in_reset),
        .q   (in_reset_sync)
    );

    sync_cell u_sweep_sync (
        .clk (clk),
        .d   (sweep_busy),
        .q   (sweep_sync)
    );

    sync_cell u_enable_sync (
        .clk (clk),
        .d   (install_enable_active),
        .q   (enable_active_sync)
    );

    // Take the address phase. The ERROR decision uses the STATUS bits that a read here returns: the core reset bit, and the busy bit of the register written.
    wire [9:0] word = ahb_haddr[11:2];
    wire       take = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire       flush_word = (word == WORD_FLUSH);
    wire       snapshot_word = (word == WORD_SNAPSHOT);
    wire       core_write = flush_word | snapshot_word;
    wire [4:0] status_next;
    wire       refused = (flush_word & status_next[2]) | (snapshot_word & status_next[3]);
    wire       take_error = take & ahb_hwrite & core_write & (in_reset_sync | refused);

    reg       write_phase;
    reg [9:0] write_word;

    always @(posedge clk) begin
        if (rst) begin
            write_phase <= 1'b0;
            write_word <= 10'd0;
        end else begin
            write_phase <= take & ahb_hwrite & ~take_error;
            if (take) begin
                write_word <= word;
            end
        end
    end

    // Drive the response, ERROR over two cycles
    always @(posedge clk) begin
        if (rst) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else if (take_error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
        end else if (~ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b1;
        end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end
    end

    // Decode the data phase writes
    wire write_control = write_phase & (write_word == WORD_CONTROL);
    wire write_seed = write_phase & (write_word == WORD_SEED);
    wire write_flush = write_phase & (write_word == WORD_FLUSH);
    wire write_snapshot = write_phase & (write_word == WORD_SNAPSHOT);
    wire write_status = write_phase & (write_word == WORD_STATUS);

    // Hold the seed on a gated clock
    reg  [31:0] seed;
    wire [31:0] seed_next = write_seed ? ahb_hwdata : seed;
    wire        seed_clk;

    clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (rst | write_seed),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always @(posedge seed_clk) begin
        seed <= rst ? 32'd0 : ahb_hwdata;
    end

    // Flush handshake
    wire flush_busy;
    wire flush_start = write_flush & ahb_hwdata[0] & ~flush_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire flush_done;
    wire flush_reply;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_handshake #(
        .REQUEST_WIDTH (32),
        .REPLY_WIDTH   (1)
    ) u_flush (
        .test_enable      (scan_en),
        .src_clk          (clk),
        .src_rst          (rst),
        .src_start        (flush_start),
        .src_request_data (seed),
        .src_busy         (flush_busy),
        .src_done         (flush_done),
        .src_reply_data   (flush_reply),
        .dst_clk          (core_clk),
        .dst_rst          (core_rst),
        .dst_pending      (flush_pending),
        .dst_request_data (flush_seed),
        .dst_accept       (flush_accept),
        .dst_reply_data   (1'b0)
    );

    // Snapshot handshake and copies
    wire         snapshot_busy;
    wire         snapshot_start = write_snapshot & ~snapshot_busy;
    wire         snapshot_done;
    wire [111:0] snapshot_reply;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         snapshot_request;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_handshake #(
        .REQUEST_WIDTH (1),
        .REPLY_WIDTH   (112)
    ) u_snapshot (
        .test_enable      (scan_en),
        .src_clk          (clk),
        .src_rst          (rst),
        .src_start        (snapshot_start),
        .src_request_data (1'b0),
        .src_busy         (snapshot_busy),
        .src_done         (snapshot_done),
        .src_reply_data   (snapshot_reply),
        .dst_clk          (core_clk),
        .dst_rst          (core_rst),
        .dst_pending      (snapshot_pending),
        .dst_request_data (snapshot_request),
        .dst_accept       (snapshot_accept),
        .dst_reply_data   (snapshot_counters)
    );

    // Hold the counter copy on a gated clock
    reg  [111:0] counters;
    wire [111:0] counters_next = snapshot_done ? snapshot_reply : counters;
    wire         counters_clk;

    clock_gate u_counters_gate (
        .clk         (clk),
        .enable      (rst | snapshot_done),
        .test_enable (scan_en),
        .gated_clk   (counters_clk)
    );

    always @(posedge counters_clk) begin
        counters <= rst ? 112'd0 : snapshot_reply;
    end

    // Queue one enable write behind the handshake
    reg  enable_queued;
    reg  enable_queued_value;
    wire enable_busy;
    wire enable_start = enable_queued & ~enable_busy;
    wire enable_queued_next = write_control | (enable_queued & ~enable_start);
    /* verilator lint_off UNUSEDSIGNAL */
    wire enable_done;
    wire enable_reply;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            enable_queued <= 1'b0;
            enable_queued_value <= 1'b0;
        end else begin
            enable_queued <= enable_queued_next;
            if (write_control) begin
                enable_queued_value <= ahb_hwdata[0];
            end
        end
    end

    cdc_handshake #(
        .REQUEST_WIDTH (1),
        .REPLY_WIDTH   (1)
    ) u_enable (
        .test_enable      (scan_en),
        .src_clk          (clk),
        .src_rst          (rst),
        .src_start        (enable_start),
        .src_request_data (enable_queued_value),
        .src_busy         (enable_busy),
        .src_done         (enable_done),
        .src_reply_data   (enable_reply),
        .dst_clk          (core_clk),
        .dst_rst          (core_rst),
        .dst_pending      (enable_pending),
        .dst_request_data (enable_value),
        .dst_accept       (enable_accept),
        .dst_reply_data   (1'b0)
    );

    // Record every ERROR response until a write of 1 clears it. A set wins over a clear in the same cycle.
    reg  write_refused;
    wire write_refused_clear = write_status & ahb_hwdata[5];
    wire write_refused_hold = write_refused & ~write_refused_clear;
    wire write_refused_next = take_error | write_refused_hold;

    always @(posedge clk) begin
        if (rst) begin
            write_refused <= 1'b0;
        end else begin
            write_refused <= write_refused_next;
        end
    end

    // Read from the values that stand after this edge, so that a read right behind a write sees it
    assign status_next[0] = in_reset_sync;
    assign status_next[1] = sweep_sync;
    assign status_next[2] = flush_busy | flush_start;
    assign status_next[3] = snapshot_busy | snapshot_start;
    assign status_next[4] = enable_queued_next | enable_busy | enable_start;

    wire [2:0]   counter_index = word[2:0];
    wire         counter_word = (word[9:3] == WORD_COUNTERS[9:3]);
    wire [127:0] counter_table = {16'd0, counters_next};
    reg [31:0] read_value;

    always @(*) begin
        case (word)
            WORD_ID: read_value = ID_VALUE;
            WORD_CONTROL: read_value = {31'd0, enable_active_sync};
            WORD_SEED: read_value = seed_next;
            WORD_STATUS: read_value = {26'd0, write_refused_hold, status_next};
            default: read_value = counter_word ? {16'd0, counter_table[16*counter_index +: 16]} : 32'd0;
        endcase
    end

    // Read data on a gated clock
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rst | (take & ~ahb_hwrite)),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        ahb_hrdata <= rst ? 32'd0 : read_value;
    end

endmodule
