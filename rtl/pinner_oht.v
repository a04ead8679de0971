// Pinner-OHT top level

module pinner_oht #(
    parameter CONTEXTS = 6
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fabric_clk,
    input  wire         fabric_rst_n,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,

    input  wire         lookup_req_valid,
    input  wire [9:0]   lookup_req_index,
    input  wire [1:0]   lookup_req_size,
    input  wire [11:0]  lookup_req_tag,
    output wire         lookup_rsp_valid,
    output wire [511:0] lookup_rsp_data,
    output wire [1:0]   lookup_rsp_size,
    output wire [11:0]  lookup_rsp_tag,

    input  wire         install_cmd_valid,
    output wire         install_cmd_ready,
    input  wire [127:0] install_cmd_data,
    input  wire         install_cmd_op,
    input  wire [1:0]   install_cmd_size,
    input  wire         install_cmd_last,
    output wire         install_rsp_valid,
    input  wire         install_rsp_ready,
    output wire [9:0]   install_rsp_index,
    output wire [3:0]   install_rsp_status,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp
);

    // Port resets
    wire core_rst;
    wire fabric_rst;

    reset_register u_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst)
    );

    reset_register u_fabric_reset (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .rst   (fabric_rst)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'b0;

    // Lookup path
    wire [3:0]   claim;
    wire [31:0]  claim_row;
    wire [511:0] bank_rdata;

    lookup_path u_lookup (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .lookup_req_valid (lookup_req_valid),
        .lookup_req_index (lookup_req_index),
        .lookup_req_size  (lookup_req_size),
        .lookup_req_tag   (lookup_req_tag),
        .lookup_rsp_valid (lookup_rsp_valid),
        .lookup_rsp_data  (lookup_rsp_data),
        .lookup_rsp_size  (lookup_rsp_size),
        .lookup_rsp_tag   (lookup_rsp_tag),
        .claim            (claim),
        .claim_row        (claim_row),
        .bank_rdata       (bank_rdata)
    );

    // Store banks
    wire         eng_req;
    wire [3:0]   eng_banks;
    wire         eng_write;
    wire [31:0]  eng_row;
    wire [511:0] eng_wdata;
    wire         eng_grant;
    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [511:0] bank_wdata;

    store_port u_store_port (
        .claim      (claim),
        .claim_row  (claim_row),
        .eng_req    (eng_req),
        .eng_banks  (eng_banks),
        .eng_write  (eng_write),
        .eng_row    (eng_row),
        .eng_wdata  (eng_wdata),
        .eng_grant  (eng_grant),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata)
    );

    sram_256x128 u_store_bank0 (
        .clk   (core_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[127:0]),
        .rdata (bank_rdata[127:0])
    );

    sram_256x128 u_store_bank1 (
        .clk   (core_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[255:128]),
        .rdata (bank_rdata[255:128])
    );

    sram_256x128 u_store_bank2 (
        .clk   (core_clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[383:256]),
        .rdata (bank_rdata[383:256])
    );

    sram_256x128 u_store_bank3 (
        .clk   (core_clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[511:384]),
        .rdata (bank_rdata[511:384])
    );

    // Allocator
    wire        alloc_req;
    wire [1:0]  alloc_size;
    wire        alloc_done;
    wire        alloc_ok;
    wire [9:0]  alloc_base;
    wire        free_valid;
    wire [9:0]  free_base;
    wire [1:0]  free_size;
    wire        alloc_clear;
    wire [7:0]  alloc_probe_row;
    wire [3:0]  alloc_probe_free;

    unit_allocator u_allocator (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .alloc_req  (alloc_req),
        .alloc_size (alloc_size),
        .alloc_done (alloc_done),
        .alloc_ok   (alloc_ok),
        .alloc_base (alloc_base),
        .free_valid (free_valid),
        .free_base  (free_base),
        .free_size  (free_size),
        .clear      (alloc_clear),
        .probe_row  (alloc_probe_row),
        .probe_free (alloc_probe_free)
    );

    // Command intake
    wire         cmd_valid;
    wire         cmd_op;
    wire [1:0]   cmd_size;
    wire         cmd_malformed;
    wire [511:0] cmd_template;
    wire [31:0]  cmd_hash;
    wire [9:0]   cmd_index;
    wire         cmd_take;
    wire         intake_idle;
    wire         intake_stop;
    wire [31:0]  seed;
    wire         install_enable_active;

    install_intake u_intake (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .install_cmd_valid (install_cmd_valid),
        .install_cmd_ready (install_cmd_ready),
        .install_cmd_data  (install_cmd_data),
        .install_cmd_op    (install_cmd_op),
        .install_cmd_size  (install_cmd_size),
        .install_cmd_last  (install_cmd_last),
        .enable            (install_enable_active),
        .stop              (intake_stop),
        .seed              (seed),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_size          (cmd_size),
        .cmd_malformed     (cmd_malformed),
        .cmd_template      (cmd_template),
        .cmd_hash          (cmd_hash),
        .cmd_index         (cmd_index),
        .cmd_take          (cmd_take),
        .idle              (intake_idle)
    );

    // Install and delete engine
    wire         flush_pending;
    wire [31:0]  flush_seed;
    wire         flush_accept;
    wire         snapshot_pending;
    wire         snapshot_accept;
    wire [111:0] snapshot_counters;
    wire         enable_pending;
    wire         enable_value;
    wire         enable_accept;
    wire         sweep_busy;

    wire         bucket0_ce;
    wire         bucket0_we;
    wire [7:0]   bucket0_addr;
    wire [63:0]  bucket0_wdata;
    wire [63:0]  bucket0_rdata;
    wire         bucket1_ce;
    wire         bucket1_we;
    wire [7:0]   bucket1_addr;
    wire [63:0]  bucket1_wdata;
    wire [63:0]  bucket1_rdata;
    wire         refcount_ce;
    wire         refcount_we;
    wire [7:0]   refcount_addr;
    wire [63:0]  refcount_wdata;
    wire [63:0]  refcount_rdata;

    install_engine #(
        .CONTEXTS (CONTEXTS)
    ) u_engine (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .cmd_valid             (cmd_valid),
        .cmd_op                (cmd_op),
        .cmd_size              (cmd_size),
        .cmd_malformed         (cmd_malformed),
        .cmd_template          (cmd_template),
        .cmd_hash              (cmd_hash),
        .cmd_index             (cmd_index),
        .cmd_take              (cmd_take),
        .intake_idle           (intake_idle),
        .intake_stop           (intake_stop),
        .seed                  (seed),
        .install_rsp_valid     (install_rsp_valid),
        .install_rsp_ready     (install_rsp_ready),
        .install_rsp_index     (install_rsp_index),
        .install_rsp_status    (install_rsp_status),
        .eng_req               (eng_req),
        .eng_banks             (eng_banks),
        .eng_write             (eng_write),
        .eng_row               (eng_row),
        .eng_wdata             (eng_wdata),
        .eng_grant             (eng_grant),
        .bank_rdata            (bank_rdata),
        .alloc_req             (alloc_req),
        .alloc_size            (alloc_size),
        .alloc_done            (alloc_done),
        .alloc_ok              (alloc_ok),
        .alloc_base            (alloc_base),
        .free_valid            (free_valid),
        .free_base             (free_base),
        .free_size             (free_size),
        .alloc_clear           (alloc_clear),
        .alloc_probe_row       (alloc_probe_row),
        .alloc_probe_free      (alloc_probe_free),
        .flush_pending         (flush_pending),
        .flush_seed            (flush_seed),
        .flush_accept          (flush_accept),
        .snapshot_pending      (snapshot_pending),
        .snapshot_accept       (snapshot_accept),
        .snapshot_counters     (snapshot_counters),
        .enable_pending        (enable_pending),
        .enable_value          (enable_value),
        .enable_accept         (enable_accept),
        .sweep_busy            (sweep_busy),
        .install_enable_active (install_enable_active),
        .bucket0_ce            (bucket0_ce),
        .bucket0_we            (bucket0_we),
        .bucket0_addr          (bucket0_addr),
        .bucket0_wdata         (bucket0_wdata),
        .bucket0_rdata         (bucket0_rdata),
        .bucket1_ce            (bucket1_ce),
        .bucket1_we            (bucket1_we),
        .bucket1_addr          (bucket1_addr),
        .bucket1_wdata         (bucket1_wdata),
        .bucket1_rdata         (bucket1_rdata),
        .refcount_ce           (refcount_ce),
        .refcount_we           (refcount_we),
        .refcount_addr         (refcount_addr),
        .refcount_wdata        (refcount_wdata),
        .refcount_rdata        (refcount_rdata)
    );

    // Bucket and count banks
    sram_256x64 u_bucket_bank0 (
        .clk   (core_clk),
        .ce    (bucket0_ce),
        .we    (bucket0_we),
        .addr  (bucket0_addr),
        .wdata (bucket0_wdata),
        .rdata (bucket0_rdata)
    );

    sram_256x64 u_bucket_bank1 (
        .clk   (core_clk),
        .ce    (bucket1_ce),
        .we    (bucket1_we),
        .addr  (bucket1_addr),
        .wdata (bucket1_wdata),
        .rdata (bucket1_rdata)
    );

    sram_256x64 u_refcount (
        .clk   (core_clk),
        .ce    (refcount_ce),
        .we    (refcount_we),
        .addr  (refcount_addr),
        .wdata (refcount_wdata),
        .rdata (refcount_rdata)
    );

    // Control port

    ahb_regs u_ahb (
        .clk                   (fabric_clk),
        .rst                   (fabric_rst),
        .scan_en               (scan_en),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hrdata            (ahb_hrdata),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .core_clk              (core_clk),
        .core_rst              (core_rst),
        .flush_pending         (flush_pending),
        .flush_seed            (flush_seed),
        .flush_accept          (flush_accept),
        .snapshot_pending      (snapshot_pending),
        .snapshot_accept       (snapshot_accept),
        .snapshot_counters     (snapshot_counters),
        .enable_pending        (enable_pending),
        .enable_value          (enable_value),
        .enable_accept         (enable_accept),
        .core_in_reset         (core_rst),
        .sweep_busy            (sweep_busy),
        .install_enable_active (install_enable_active)
    );

endmodule
