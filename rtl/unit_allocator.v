// Free map and first-fit allocator

module unit_allocator (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        alloc_req,
    input  wire [1:0]  alloc_size,
    output reg         alloc_done,
    output reg         alloc_ok,
    output reg  [9:0]  alloc_base,

    input  wire        free_valid,
    input  wire [9:0]  free_base,
    input  wire [1:0]  free_size,

    input  wire        clear,

    input  wire [7:0]  probe_row,
    output wire [3:0]  probe_free
);

    // Find the first set bit as {found, index}, in a balanced tree
    function [5:0] first_set;
        input [31:0] bits;
        reg [15:0] any_2;
        reg [15:0] index_2;
        reg [7:0]  any_4;
        reg [15:0] index_4;
        reg [3:0]  any_8;
        reg [11:0] index_8;
        reg [1:0]  any_16;
        reg [7:0]  index_16;
        integer n;
        begin
            for (n = 0; n < 16; n = n + 1) begin
                any_2[n] = bits[2*n] | bits[2*n+1];
                index_2[n] = ~bits[2*n];
            end

            for (n = 0; n < 8; n = n + 1) begin
                any_4[n] = any_2[2*n] | any_2[2*n+1];
                index_4[2*n +: 2] = any_2[2*n] ? {1'b0, index_2[2*n]} : {1'b1, index_2[2*n+1]};
            end

            for (n = 0; n < 4; n = n + 1) begin
                any_8[n] = any_4[2*n] | any_4[2*n+1];
                index_8[3*n +: 3] = any_4[2*n] ? {1'b0, index_4[4*n +: 2]} : {1'b1, index_4[4*n+2 +: 2]};
            end

            for (n = 0; n < 2; n = n + 1) begin
                any_16[n] = any_8[2*n] | any_8[2*n+1];
                index_16[4*n +: 4] = any_8[2*n] ? {1'b0, index_8[6*n +: 3]} : {1'b1, index_8[6*n+3 +: 3]};
            end

            first_set = {any_16[0] | any_16[1], any_16[0] ? {1'b0, index_16[3:0]} : {1'b1, index_16[7:4]}};
        end
    endfunction

    // OR all lower bits in a parallel prefix
    function [31:0] lower_or;
        input [31:0] bits;
        reg [31:0] span;
        integer step;
        integer n;
        begin
            span = bits;
            for (step = 1; step < 32; step = step * 2) begin
                for (n = 31; n >= step; n = n - 1) begin
                    span[n] = span[n] | span[n - step];
                end
            end
            lower_or = {span[30:0], 1'b0};
        end
    endfunction

    // Decode a run inside one segment
    function [31:0] run_cover;
        input [4:0] offset;
        input [1:0] size;
        reg [4:0] position;
        integer n;
        begin
            for (n = 0; n < 32; n = n + 1) begin
                position = n[4:0];
                run_cover[n] = (position[4:2] == offset[4:2]) & ((size == 2'd2) | ((position[1] == offset[1]) & ((size == 2'd1) | ((position[0] == offset[0]) & (size == 2'd0)))));
            end
        end
    endfunction

    // Hold a free for one cycle to keep its decode off the engine's path
    reg       free_pending;
    reg [9:0] free_base_held;
    reg [1:0] free_size_held;

    always @(posedge clk) begin
        if (rst | clear) begin
            free_pending <= 1'b0;
        end else begin
            free_pending <= free_valid;
        end
    end

    always @(posedge clk) begin
        if (free_valid) begin
            free_base_held <= free_base;
            free_size_held <= free_size;
        end
    end

    wire [31:0] free_run = run_cover(free_base_held[4:0], free_size_held);

    // Search only on a summary taken from the current map and with no free waiting
    reg  summary_stale;
    wire searching = alloc_req & ~alloc_done & ~free_pending & ~summary_stale & ~clear;

    wire size_unit = (alloc_size == 2'd0);
    wire size_pair = (alloc_size == 2'd1);
    wire size_quad = (alloc_size == 2'd2);

    wire [31:0]   candidate;
    wire [31:0]   first_segment;
    wire [159:0]  segment_offset;
    wire [1023:0] map_view;

    genvar segment;
    genvar position;
    generate
        for (segment = 0; segment < 32; segment = segment + 1) begin : g_segment
            reg  [31:0] map_bits;
            wire [31:0] pair_start;
            wire [31:0] quad_start;

            // Mark the aligned starts of free pairs and quads
            for (position = 0; position < 32; position = position + 2) begin : g_pair
                assign pair_start[position] = map_bits[position] & map_bits[position+1];
                assign pair_start[position+1] = 1'b0;
            end

            for (position = 0; position < 32; position = position + 4) begin : g_quad
                assign quad_start[position] = &map_bits[position +: 4];
                assign quad_start[position+1 +: 3] = 3'd0;
            end

            // Summarize the segment (stage 1)
            wire [5:0] unit_first = first_set(map_bits);
            // Pair and quad starts are aligned, so their low offset bits are zero and not stored
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] pair_first = first_set(pair_start);
            wire [5:0] quad_first = first_set(quad_start);
            /* verilator lint_on UNUSEDSIGNAL */

            wire summary_clk;
            reg  has_unit;
            reg  has_pair;
            reg  has_quad;
            reg  [4:0] unit_offset;
            reg  [3:0] pair_offset;
            reg  [2:0] quad_offset;

            clock_gate u_summary_gate (
                .clk         (clk),
                .enable      (summary_stale | rst),
                .test_enable (scan_en),
                .gated_clk   (summary_clk)
            );

            always @(posedge summary_clk) begin
                has_unit <= unit_first[5];
                has_pair <= pair_first[5];
                has_quad <= quad_first[5];
                unit_offset <= unit_first[4:0];
                pair_offset <= pair_first[4:1];
                quad_offset <= quad_first[4:2];
            end

            // Mark this segment's share of the pick (stage 2)
            wire [4:0]  offset = size_pair ? {pair_offset, 1'b0} : size_quad ? {quad_offset, 2'b00} : unit_offset;
            wire [31:0] mark = {32{first_segment[segment]}} & run_cover(offset, alloc_size);
            wire        free_here = free_pending & (free_base_held[9:5] == segment);
            wire [31:0] free_mask = {32{free_here}} & free_run;

            assign map_view[32*segment +: 32] = map_bits;
            assign candidate[segment] = searching & ((size_unit & has_unit) | (size_pair & has_pair) | (size_quad & has_quad));
            assign segment_offset[5*segment +: 5] = offset;

            // Update the map, frees and marks together
            wire map_clk;

            clock_gate u_map_gate (
                .clk         (clk),
                .enable      (rst | clear | searching | free_here),
                .test_enable (scan_en),
                .gated_clk   (map_clk)
            );

            always @(posedge map_clk) begin
                if (rst | clear) begin
                    map_bits <= {32{1'b1}};
                end else begin
                    map_bits <= (map_bits & ~mark) | free_mask;
                end
            end
        end
    endgenerate

    // Read one row of four units for the engine's delete order check
    assign probe_free = map_view[4*probe_row +: 4];

    // Pick the first segment (stage 2)
    wire found = |candidate;

    assign first_segment = candidate & ~lower_or(candidate);

    reg [4:0] pick_segment;
    reg [4:0] pick_offset;
    reg [4:0] segment_number;
    integer   index;

    always @(*) begin
        pick_segment = 5'd0;
        pick_offset = 5'd0;
        for (index = 0; index < 32; index = index + 1) begin
            segment_number = index[4:0];
            pick_segment = pick_segment | ({5{first_segment[index]}} & segment_number);
            pick_offset = pick_offset | ({5{first_segment[index]}} & segment_offset[5*index +: 5]);
        end
    end

    // Register the answer
    always @(posedge clk) begin
        if (rst) begin
            alloc_done <= 1'b0;
            alloc_ok <= 1'b0;
            alloc_base <= 10'd0;
        end else begin
            alloc_done <= searching;
            alloc_ok <= found;
            if (searching) begin
                alloc_base <= {pick_segment, pick_offset};
            end
        end
    end

    // Note a map change so that the summary reloads before the next search
    always @(posedge clk) begin
        if (rst) begin
            summary_stale <= 1'b1;
        end else begin
            summary_stale <= clear | found | free_pending;
        end
    end

endmodule
