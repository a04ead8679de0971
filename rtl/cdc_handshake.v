// Four-phase handshake between clock domains

module cdc_handshake #(
    parameter REQUEST_WIDTH = 1,
    parameter REPLY_WIDTH = 1
) (
    input  wire                     test_enable,

    input  wire                     src_clk,
    input  wire                     src_rst,
    input  wire                     src_start,
    input  wire [REQUEST_WIDTH-1:0] src_request_data,
    output wire                     src_busy,
    output wire                     src_done,
    output wire [REPLY_WIDTH-1:0]   src_reply_data,

    input  wire                     dst_clk,
    input  wire                     dst_rst,
    output wire                     dst_pending,
    output wire [REQUEST_WIDTH-1:0] dst_request_data,
    input  wire                     dst_accept,
    input  wire [REPLY_WIDTH-1:0]   dst_reply_data
);

    reg                     request;
    reg [REQUEST_WIDTH-1:0] request_data;
    reg                     acknowledge;
    reg [REPLY_WIDTH-1:0]   reply_data;
    wire                    acknowledge_sync;
    wire                    request_sync;

    // Source side
    sync_cell u_acknowledge_sync (
        .clk (src_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign src_busy = request | acknowledge_sync;
    assign src_done = request & acknowledge_sync;

    always @(posedge src_clk) begin
        if (src_rst) begin
            request <= 1'b0;
        end else if (src_start & ~src_busy) begin
            request <= 1'b1;
        end else if (src_done) begin
            request <= 1'b0;
        end
    end

    // Keep the request data without reset, so that a reset never moves it while the other side samples it
    wire request_load = ~src_rst & src_start & ~src_busy;
    wire request_clk;

    generate
        if (REQUEST_WIDTH >= 16) begin : g_request_gate
            clock_gate u_gate (
                .clk         (src_clk),
                .enable      (request_load),
                .test_enable (test_enable),
                .gated_clk   (request_clk)
            );
        end else begin : g_request_clock
            assign request_clk = src_clk;
        end
    endgenerate

    always @(posedge request_clk) begin
        if (request_load) begin
            request_data <= src_request_data;
        end
    end

    // The reply register is read only in the cycle of src_done
    assign src_reply_data = reply_data;

    // Destination side
    sync_cell u_request_sync (
        .clk (dst_clk),
        .d   (request),
        .q   (request_sync)
    );

    reg                     request_seen;
    reg [REQUEST_WIDTH-1:0] captured_data;

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // Capture the request data on the first cycle of a synchronized request
    wire capture_load = request_sync & ~request_seen;
    wire capture_clk;

    generate
        if (REQUEST_WIDTH >= 16) begin : g_capture_gate
            clock_gate u_gate (
                .clk         (dst_clk),
                .enable      (capture_load),
                .test_enable (test_enable),
                .gated_clk   (capture_clk)
            );
        end else begin : g_capture_clock
            assign capture_clk = dst_clk;
        end
    endgenerate

    always @(posedge capture_clk) begin
        if (capture_load) begin
            captured_data <= request_data;
        end
    end

    assign dst_pending = request_seen & request_sync & ~acknowledge;
    assign dst_request_data = captured_data;

    // Acknowledge only a request that is still up, and drop with it
    always @(posedge dst_clk) begin
        if (dst_rst) begin
            acknowledge <= 1'b0;
        end else if (~request_sync) begin
            acknowledge <= 1'b0;
        end else if (dst_accept & dst_pending) begin
            acknowledge <= 1'b1;
        end
    end

    wire reply_load = ~dst_rst & dst_accept & dst_pending;
    wire reply_clk;

    generate
        if (REPLY_WIDTH >= 16) begin : g_reply_gate
            clock_gate u_gate (
                .clk         (dst_clk),
                .enable      (reply_load),
                .test_enable (test_enable),
                .gated_clk   (reply_clk)
            );
        end else begin : g_reply_clock
            assign reply_clk = dst_clk;
        end
    endgenerate

    always @(posedge reply_clk) begin
        if (reply_load) begin
            reply_data <= dst_reply_data;
        end
    end

endmodule
