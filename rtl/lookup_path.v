// Lookup pipeline

module lookup_path (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         lookup_req_valid,
    input  wire [9:0]   lookup_req_index,
    input  wire [1:0]   lookup_req_size,
    input  wire [11:0]  lookup_req_tag,

    output reg          lookup_rsp_valid,
    output wire [511:0] lookup_rsp_data,
    output reg  [1:0]   lookup_rsp_size,
    output reg  [11:0]  lookup_rsp_tag,

    output wire [3:0]   claim,
    output wire [31:0]  claim_row,
    input  wire [511:0] bank_rdata
);

    // Sample the request at edge 0
    reg        request_valid;
    reg [9:0]  request_index;
    reg [1:0]  request_size;
    reg [11:0] request_tag;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= lookup_req_valid;
        end
    end

    always @(posedge clk) begin
        request_index <= lookup_req_index;
        request_size <= lookup_req_size;
        request_tag <= lookup_req_tag;
    end

    // Claim banks and add rows straight from the port registers
    wire [1:0] request_low = request_index[1:0];
    wire [7:0] request_row = request_index[9:2];
    wire [1:0] request_next = request_low + 2'd1;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_claim
            wire first_unit = (request_low == bank);
            wire second_unit = (request_next == bank);
            wire wanted = (request_size == 2'd2) | ((request_size == 2'd1) & second_unit) | ((request_size != 2'd3) & first_unit);
            wire wraps = (bank < request_low);

            assign claim[bank] = request_valid & wanted;
            assign claim_row[8*bank +: 8] = request_row + {7'd0, wraps};
        end
    endgenerate

    // Follow the read, banks sample at edge 1
    reg        read_valid;
    reg [3:0]  read_claim;
    reg [1:0]  read_low;
    reg [1:0]  read_size;
    reg [11:0] read_tag;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_claim <= 4'd0;
        end else begin
            read_valid <= request_valid;
            read_claim <= claim;
        end
    end

    always @(posedge clk) begin
        read_low <= request_low;
        read_size <= request_size;
        read_tag <= request_tag;
    end

    // Decode the rotate selects
    wire [15:0] select_next;

    genvar out_unit;
    generate
        for (out_unit = 0; out_unit < 4; out_unit = out_unit + 1) begin : g_select
            localparam [1:0] OFFSET = out_unit;
            wire [1:0] source_bank = read_low + OFFSET;
            wire in_size = (OFFSET == 2'd0) ? (read_size != 2'd3) : (OFFSET == 2'd1) ? (read_size == 2'd1) | (read_size == 2'd2) : (read_size == 2'd2);

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_source
                assign select_next[4*out_unit + bank] = read_valid & in_size & (source_bank == bank);
            end
        end
    endgenerate

    // Capture at edge 2
    reg         capture_valid;
    reg [15:0]  unit_select;
    reg [1:0]   capture_size;
    reg [11:0]  capture_tag;
    wire [511:0] capture_data;

    always @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            unit_select <= 16'd0;
        end else begin
            capture_valid <= read_valid;
            unit_select <= select_next;
        end
    end

    always @(posedge clk) begin
        capture_size <= read_size;
        capture_tag <= read_tag;
    end

    // Load each bank's capture register only when the lookup read it
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_capture
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_claim[bank] | rst),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            reg [127:0] captured;

            always @(posedge capture_clk) begin
                captured <= bank_rdata[128*bank +: 128];
            end

            assign capture_data[128*bank +: 128] = captured;
        end
    endgenerate

    // Register the response at edge 3
    always @(posedge clk) begin
        if (rst) begin
            lookup_rsp_valid <= 1'b0;
        end else begin
            lookup_rsp_valid <= capture_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup_rsp_size <= 2'd0;
            lookup_rsp_tag <= 12'd0;
        end else if (capture_valid) begin
            lookup_rsp_size <= capture_size;
            lookup_rsp_tag <= capture_tag;
        end
    end

    // Rotate and mask into the output registers. Reset clears the data, because the gates open while the selects are zero.
    generate
        for (out_unit = 0; out_unit < 4; out_unit = out_unit + 1) begin : g_output
            wire output_clk;
            wire [127:0] rotated;
            reg [127:0] held;

            assign rotated = ({128{unit_select[4*out_unit + 0]}} & capture_data[127:0])
                           | ({128{unit_select[4*out_unit + 1]}} & capture_data[255:128])
                           | ({128{unit_select[4*out_unit + 2]}} & capture_data[383:256])
                           | ({128{unit_select[4*out_unit + 3]}} & capture_data[511:384]);

            clock_gate u_output_gate (
                .clk         (clk),
                .enable      (capture_valid | rst),
                .test_enable (scan_en),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk) begin
                held <= rotated;
            end

            assign lookup_rsp_data[128*out_unit +: 128] = held;
        end
    endgenerate

endmodule
