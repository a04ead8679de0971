// Install and delete engine
module install_engine #(
  parameter CONTEXTS = 4
) (
  input          clk,
  input          rst,
  input          scan_en,

  // Intake
  input          cmd_valid,
  input          cmd_op,
  input  [1:0]   cmd_size,
  input          cmd_malformed,
  input  [511:0] cmd_template,
  input  [31:0]  cmd_hash,
  input  [9:0]   cmd_index,
  output         cmd_take,
  input          intake_idle,
  output         intake_stop,
  output [31:0]  seed,

  // Results
  output         install_rsp_valid,
  input          install_rsp_ready,
  output [9:0]   install_rsp_index,
  output [3:0]   install_rsp_status,

  // Store port
  output         eng_req,
  output [3:0]   eng_banks,
  output         eng_write,
  output [31:0]  eng_row,
  output [511:0] eng_wdata,
  input          eng_grant,
  input  [511:0] bank_rdata,

  // Allocator
  output         alloc_req,
  output [1:0]   alloc_size,
  input          alloc_done,
  input          alloc_ok,
  input  [9:0]   alloc_base,
  output         free_valid,
  output [9:0]   free_base,
  output [1:0]   free_size,
  output         alloc_clear,
  output [7:0]   alloc_probe_row,
  input  [3:0]   alloc_probe_free,

  // Handshakes
  input          flush_pending,
  input  [31:0]  flush_seed,
  output         flush_accept,
  input          snapshot_pending,
  output         snapshot_accept,
  output [111:0] snapshot_counters,
  input          enable_pending,
  input          enable_value,
  output         enable_accept,

  // Status
  output         sweep_busy,
  output         install_enable_active,

  // Bucket and count macros
  output         bucket0_ce,
  output         bucket0_we,
  output [7:0]   bucket0_addr,
  output [63:0]  bucket0_wdata,
  input  [63:0]  bucket0_rdata,
  output         bucket1_ce,
  output         bucket1_we,
  output [7:0]   bucket1_addr,
  output [63:0]  bucket1_wdata,
  input  [63:0]  bucket1_rdata,
  output         refcount_ce,
  output         refcount_we,
  output [7:0]   refcount_addr,
  output [63:0]  refcount_wdata,
  input  [63:0]  refcount_rdata
);

  localparam ID_WIDTH = 3;
  localparam C = CONTEXTS;

  localparam OP_DELETE = 1'b1;

  // Result status codes
  localparam [3:0] STATUS_NEW         = 4'd0;
  localparam [3:0] STATUS_DUPLICATE   = 4'd1;
  localparam [3:0] STATUS_RELEASED    = 4'd2;
  localparam [3:0] STATUS_FREED       = 4'd3;
  localparam [3:0] STATUS_FULL        = 4'd4;
  localparam [3:0] STATUS_BUCKET_FULL = 4'd5;
  localparam [3:0] STATUS_NOT_FOUND   = 4'd6;
  localparam [3:0] STATUS_SATURATED   = 4'd7;
  localparam [3:0] STATUS_MALFORMED   = 4'd8;

  // Context states
  localparam [4:0] S_IDLE           = 5'd0;
  localparam [4:0] S_DELETE_ORDER      = 5'd1;
  localparam [4:0] S_DELETE_COUNT      = 5'd2;
  localparam [4:0] S_DELETE_COUNT_WAIT = 5'd3;
  localparam [4:0] S_DELETE_READ       = 5'd4;
  localparam [4:0] S_DELETE_HASH       = 5'd5;
  localparam [4:0] S_LOCK           = 5'd6;
  localparam [4:0] S_ROWS           = 5'd7;
  localparam [4:0] S_COMPARE        = 5'd8;
  localparam [4:0] S_COMPARE_WAIT       = 5'd9;
  localparam [4:0] S_COUNT          = 5'd10;
  localparam [4:0] S_COUNT_WAIT     = 5'd11;
  localparam [4:0] S_ALLOC          = 5'd12;
  localparam [4:0] S_ALLOC_WAIT     = 5'd13;
  localparam [4:0] S_ALLOC_RETRY    = 5'd14;
  localparam [4:0] S_WRITE          = 5'd15;
  localparam [4:0] S_REMOVE         = 5'd16;
  localparam [4:0] S_DONE           = 5'd17;

  // Store access kinds
  localparam [1:0] KIND_COMPARE = 2'd0;
  localparam [1:0] KIND_WRITE   = 2'd1;
  localparam [1:0] KIND_DELETE  = 2'd2;

  // Count operations
  localparam [1:0] COUNT_READ = 2'd0;
  localparam [1:0] COUNT_INC  = 2'd1;
  localparam [1:0] COUNT_DEC  = 2'd2;
  localparam [1:0] COUNT_SET  = 2'd3;

  // Flush sequence
  localparam [2:0] FLUSH_IDLE    = 3'd0;
  localparam [2:0] FLUSH_DRAIN   = 3'd1;
  localparam [2:0] FLUSH_SWEEP   = 3'd2;
  localparam [2:0] FLUSH_FINISH  = 3'd3;
  localparam [2:0] FLUSH_RELEASE = 3'd4;

  // Oldest request under the age order
  function [C-1:0] oldest;
    input [C-1:0]   request;
    input [C*C-1:0] order;
    integer c;
    begin
      for (c = 0; c < C; c = c + 1)
        oldest[c] = request[c] & ~|(request & order[c*C +: C]);
    end
  endfunction

  function [ID_WIDTH-1:0] encode;
    input [C-1:0] onehot;
    integer c;
    begin
      encode = {ID_WIDTH{1'b0}};
      for (c = 0; c < C; c = c + 1)
        if (onehot[c])
          encode = encode | c[ID_WIDTH-1:0];
    end
  endfunction

  // Units of a run inside its row of four
  function automatic [3:0] run_cover;
    input [1:0] offset;
    input [1:0] size;
    begin
      case (size)
        2'd0:    run_cover = 4'b0001 << offset;
        2'd1:    run_cover = offset[1] ? 4'b1100 : 4'b0011;
        default: run_cover = 4'b1111;
      endcase
    end
  endfunction

  function automatic runs_overlap;
    input [9:0] first_index;
    input [1:0] first_size;
    input [9:0] second_index;
    input [1:0] second_size;
    begin
      runs_overlap = first_index[9:2] == second_index[9:2] &&
                     |(run_cover(first_index[1:0], first_size) & run_cover(second_index[1:0], second_size));
    end
  endfunction

  function [3:0] bank_set;
    input [1:0] first_bank;
    input [1:0] size;
    begin
      case (size)
        2'd0:    bank_set = 4'b0001 << first_bank;
        2'd1:    bank_set = 4'b0011 << first_bank;
        default: bank_set = 4'b1111;
      endcase
    end
  endfunction

  // Context state seen by the sequencer
  wire [C-1:0]          context_valid;
  wire [C-1:0]          context_busy;
  wire [C-1:0]          context_done;
  wire [C-1:0]          context_op;
  wire [C-1:0]          context_locked;
  wire [C-1:0]          context_lock_settled;
  wire [C-1:0]          context_alloc_settled;
  wire [C-1:0]          context_writing;
  wire [C-1:0]          context_run_allocated;
  wire [2*C-1:0]        context_size;
  wire [32*C-1:0]       context_hash;
  wire [10*C-1:0]       context_index;
  wire [4*C-1:0]        context_status;
  wire [512*C-1:0]      context_template;
  wire [C-1:0]          context_write_bank;
  wire [64*C-1:0]       context_bucket_wdata;
  wire [C-1:0]          store_request;
  wire [2*C-1:0]        store_kind;
  wire [10*C-1:0]       store_index;
  wire [C-1:0]          lock_request;
  wire [C-1:0]          bucket_write_request;
  wire [C-1:0]          count_request;
  wire [2*C-1:0]        count_code;
  wire [C-1:0]          alloc_request;
  wire [C-1:0]          free_request;

  // Pad the per-context buses to every context number, so that a read
  // through a number above CONTEXTS gives zeros rather than an unknown
  localparam SLOTS = 1 << ID_WIDTH;
  wire [2*SLOTS-1:0]    context_size_all = {{(2*(SLOTS-C)){1'b0}}, context_size};
  wire [32*SLOTS-1:0]   context_hash_all = {{(32*(SLOTS-C)){1'b0}}, context_hash};
  wire [10*SLOTS-1:0]   context_index_all = {{(10*(SLOTS-C)){1'b0}}, context_index};
  wire [4*SLOTS-1:0]    context_status_all = {{(4*(SLOTS-C)){1'b0}}, context_status};
  wire [64*SLOTS-1:0]   context_bucket_wdata_all = {{(64*(SLOTS-C)){1'b0}}, context_bucket_wdata};
  wire [2*SLOTS-1:0]    store_kind_all = {{(2*(SLOTS-C)){1'b0}}, store_kind};
  wire [10*SLOTS-1:0]   store_index_all = {{(10*(SLOTS-C)){1'b0}}, store_index};
  wire [2*SLOTS-1:0]    count_code_all = {{(2*(SLOTS-C)){1'b0}}, count_code};

  // Events for each context
  wire [C-1:0]          take_onehot;
  wire [C-1:0]          retire_onehot;
  wire [C-1:0]          lock_grant;
  wire [C-1:0]          rows_done;
  wire [C-1:0]          store_grant;
  wire [C-1:0]          compare_done;
  wire [C-1:0]          rehash_done;
  wire [C-1:0]          bucket_grant;
  wire [C-1:0]          count_accept;
  wire [C-1:0]          count_done;
  wire [C-1:0]          alloc_load;
  wire [C-1:0]          alloc_finish;
  wire [C-1:0]          free_grant;

  // Age order relations
  reg  [C*C-1:0]        age;
  reg  [C-1:0]          older_valid;
  reg  [C-1:0]          older_lock_pending;
  reg  [C-1:0]          older_alloc_pending;
  reg  [C-1:0]          older_install_busy;
  reg  [C-1:0]          older_delete_busy;
  reg  [C-1:0]          lock_conflict;
  reg  [C-1:0]          older_delete_overlap;
  reg  [C-1:0]          older_install_holds;
  reg  [C-1:0]          free_transit_overlap;
  wire [C-1:0]          delete_start;

  // Shared results
  wire                  rows_valid;
  wire [ID_WIDTH-1:0]   rows_tag;
  wire [63:0]           rows_bank0;
  wire [63:0]           rows_bank1;
  reg  [3:0]            rows_candidate;
  reg  [3:0]            rows_found;
  wire                  rows_full;
  wire                  rows_new_bank;
  wire                  rows_new_slot;
  wire                  rows_found_bank;
  wire                  rows_found_slot;
  wire                  compare_valid;
  wire [ID_WIDTH-1:0]   compare_tag;
  wire                  compare_equal;
  wire                  rehash_valid;
  wire [ID_WIDTH-1:0]   rehash_tag;
  wire [31:0]           rehash_value;
  wire                  count_ready;
  wire                  count_finished;
  wire [15:0]           count_old;
  wire [15:0]           count_new;
  wire [3:0]            count_lanes_used;
  reg  [ID_WIDTH-1:0]   count_owner;
  reg                   alloc_busy;
  reg  [ID_WIDTH-1:0]   alloc_owner;
  reg  [1:0]            alloc_size_q;
  reg                   alloc_free_seen;
  reg                   free_valid_q;
  reg  [9:0]            free_base_q;
  reg  [1:0]            free_size_q;
  reg                   free_land_valid;
  reg  [9:0]            free_land_base;
  reg  [1:0]            free_land_size;
  reg                   rehash_busy;
  reg                   skid_valid;
  reg  [2:0]            flush_state;
  reg  [31:0]           seed_q;
  wire                  sweep_active;

  wire alloc_retry = alloc_free_seen | free_valid_q;

  // Contexts
  genvar i;
  generate
    for (i = 0; i < C; i = i + 1) begin : g_context
      reg         valid;
      reg  [4:0]  state;
      reg         op;
      reg  [1:0]  size;
      reg  [31:0] hash;
      reg  [9:0]  index;
      reg  [3:0]  status;
      reg  [63:0] row0;
      reg  [63:0] row1;
      reg  [3:0]  candidates;
      reg         full;
      reg         write_bank;
      reg         write_slot;
      reg         locked;
      reg         lock_settled;
      reg         alloc_settled;
      reg         store_todo;
      reg         bucket_todo;
      reg         count_todo;
      reg         count_busy;
      reg         free_todo;
      reg         run_allocated;

      // Template on a gated clock
      wire        template_clk;
      reg [511:0] template;

      clock_gate u_template_gate (
        .clk(clk),
        .enable(rst | (take_onehot[i] & ~cmd_op & ~cmd_malformed)),
        .test_enable(scan_en),
        .gated_clk(template_clk)
      );

      always @(posedge template_clk)
        template <= cmd_template;

      // Pick the next candidate in bucket order
      wire [127:0] entries = {row1, row0};
      wire [1:0]   candidate_pick = candidates[0] ? 2'd0 :
                                    candidates[1] ? 2'd1 :
                                    candidates[2] ? 2'd2 : 2'd3;
      wire [9:0]   candidate_index = entries[32*candidate_pick+16 +: 10];
      wire [3:0]   candidates_left = candidates & ~(4'b0001 << candidate_pick);

      wire misaligned = (size == 2'd1 && index[0]) || (size == 2'd2 && index[1:0] != 2'd0);

      // Count lanes inside the run, where no other template may start
      wire [3:0] inner_lanes = (size == 2'd0) ? 4'b0000 :
                               (size == 2'd1) ? (4'b0010 << index[1:0]) : 4'b1110;

      // Build the bucket row to write back
      wire [31:0] new_entry = (op == OP_DELETE) ? 32'd0 : {3'b000, 1'b1, size, index, hash[31:16]};
      wire [63:0] target_row = write_bank ? row1 : row0;
      wire [63:0] bucket_wdata = write_slot ? {new_entry, target_row[31:0]} : {target_row[63:32], new_entry};

      // Outstanding writes after this cycle
      wire store_todo_next = store_todo & ~store_grant[i];
      wire bucket_todo_next = bucket_todo & ~bucket_grant[i];
      wire count_todo_next = count_todo & ~count_accept[i];
      wire count_busy_next = (count_busy | count_accept[i]) & ~count_done[i];
      wire free_todo_next = free_todo & ~free_grant[i];
      wire writes_clear = ~store_todo_next & ~bucket_todo_next & ~count_todo_next & ~count_busy_next;

      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
          state <= S_IDLE;
          op <= 1'b0;
          size <= 2'd0;
          status <= STATUS_NEW;
          candidates <= 4'd0;
          full <= 1'b0;
          write_bank <= 1'b0;
          write_slot <= 1'b0;
          locked <= 1'b0;
          lock_settled <= 1'b1;
          alloc_settled <= 1'b1;
          store_todo <= 1'b0;
          bucket_todo <= 1'b0;
          count_todo <= 1'b0;
          count_busy <= 1'b0;
          free_todo <= 1'b0;
        end else if (take_onehot[i]) begin
          valid <= 1'b1;
          op <= cmd_op;
          size <= cmd_size;
          candidates <= 4'd0;
          full <= 1'b0;
          locked <= 1'b0;
          store_todo <= 1'b0;
          bucket_todo <= 1'b0;
          count_todo <= 1'b0;
          count_busy <= 1'b0;
          free_todo <= 1'b0;
          if (cmd_malformed) begin
            state <= S_DONE;
            status <= STATUS_MALFORMED;
            lock_settled <= 1'b1;
            alloc_settled <= 1'b1;
          end else if (cmd_op == OP_DELETE) begin
            state <= S_DELETE_ORDER;
            lock_settled <= 1'b0;
            alloc_settled <= 1'b1;
          end else begin
            state <= S_LOCK;
            lock_settled <= 1'b0;
            alloc_settled <= 1'b0;
          end
        end else if (retire_onehot[i]) begin
          valid <= 1'b0;
          state <= S_IDLE;
        end else begin
          case (state)

            // Delete: a misaligned index answers at once, others wait for rule 5
            S_DELETE_ORDER:
              if (misaligned) begin
                state <= S_DONE;
                status <= STATUS_NOT_FOUND;
                lock_settled <= 1'b1;
              end else if (delete_start[i]) begin
                state <= S_DELETE_COUNT;
              end

            S_DELETE_COUNT:
              if (count_accept[i])
                state <= S_DELETE_COUNT_WAIT;

            // A zero count, or a template starting inside the run, answers
            // not found without reading the store, which may never have
            // been written there.
            S_DELETE_COUNT_WAIT:
              if (count_done[i]) begin
                if (count_old == 16'd0 || |(count_lanes_used & inner_lanes)) begin
                  state <= S_DONE;
                  status <= STATUS_NOT_FOUND;
                  lock_settled <= 1'b1;
                end else begin
                  state <= S_DELETE_READ;
                end
              end

            S_DELETE_READ:
              if (store_grant[i])
                state <= S_DELETE_HASH;

            S_DELETE_HASH:
              if (rehash_done[i])
                state <= S_LOCK;

            // Lock both rows in command order and read them
            S_LOCK:
              if (lock_grant[i]) begin
                locked <= 1'b1;
                lock_settled <= 1'b1;
                state <= S_ROWS;
              end

            S_ROWS:
              if (rows_done[i]) begin
                if (op == OP_DELETE) begin
                  write_bank <= rows_found_bank;
                  write_slot <= rows_found_slot;
                  if (|rows_found) begin
                    state <= S_COUNT;
                  end else begin
                    state <= S_DONE;
                    status <= STATUS_NOT_FOUND;
                    locked <= 1'b0;
                  end
                end else begin
                  candidates <= rows_candidate;
                  full <= rows_full;
                  write_bank <= rows_new_bank;
                  write_slot <= rows_new_slot;
                  if (|rows_candidate) begin
                    state <= S_COMPARE;
                  end else if (rows_full) begin
                    state <= S_DONE;
                    status <= STATUS_BUCKET_FULL;
                    locked <= 1'b0;
                    alloc_settled <= 1'b1;
                  end else begin
                    state <= S_ALLOC;
                  end
                end
              end

            // Compare candidates one at a time
            S_COMPARE:
              if (store_grant[i])
                state <= S_COMPARE_WAIT;

            S_COMPARE_WAIT:
              if (compare_done[i]) begin
                if (compare_equal) begin
                  alloc_settled <= 1'b1;
                  state <= S_COUNT;
                end else begin
                  candidates <= candidates_left;
                  if (|candidates_left) begin
                    state <= S_COMPARE;
                  end else if (full) begin
                    state <= S_DONE;
                    status <= STATUS_BUCKET_FULL;
                    locked <= 1'b0;
                    alloc_settled <= 1'b1;
                  end else begin
                    state <= S_ALLOC;
                  end
                end
              end

            // Increment a duplicate or decrement a delete
            S_COUNT:
              if (count_accept[i])
                state <= S_COUNT_WAIT;

            S_COUNT_WAIT:
              if (count_done[i]) begin
                if (op == OP_DELETE) begin
                  if (count_old != 16'hFFFF && count_new == 16'd0) begin
                    state <= S_REMOVE;
                    bucket_todo <= 1'b1;
                    free_todo <= 1'b1;
                  end else begin
                    state <= S_DONE;
                    status <= STATUS_RELEASED;
                    locked <= 1'b0;
                  end
                end else begin
                  state <= S_DONE;
                  locked <= 1'b0;
                  if (count_old == 16'hFFFF)
                    status <= STATUS_SATURATED;
                  else
                    status <= STATUS_DUPLICATE;
                end
              end

            // Find a run, in command order among installs
            S_ALLOC:
              if (alloc_load[i])
                state <= S_ALLOC_WAIT;

            S_ALLOC_WAIT:
              if (alloc_finish[i]) begin
                if (alloc_ok) begin
                  alloc_settled <= 1'b1;
                  store_todo <= 1'b1;
                  bucket_todo <= 1'b1;
                  count_todo <= 1'b1;
                  state <= S_WRITE;
                end else if (alloc_retry || older_delete_busy[i]) begin
                  state <= S_ALLOC_RETRY;
                end else begin
                  state <= S_DONE;
                  status <= STATUS_FULL;
                  alloc_settled <= 1'b1;
                  locked <= 1'b0;
                end
              end

            // An older delete may still free a run
            S_ALLOC_RETRY:
              if (!older_delete_busy[i])
                state <= S_ALLOC;

            // Store, bucket entry and count, then unlock
            S_WRITE: begin
              store_todo <= store_todo_next;
              bucket_todo <= bucket_todo_next;
              count_todo <= count_todo_next;
              count_busy <= count_busy_next;
              if (writes_clear) begin
                state <= S_DONE;
                status <= STATUS_NEW;
                locked <= 1'b0;
              end
            end

            // Remove the entry and hand the run back, then unlock
            S_REMOVE: begin
              bucket_todo <= bucket_todo_next;
              free_todo <= free_todo_next;
              if (!bucket_todo_next && !free_todo_next) begin
                state <= S_DONE;
                status <= STATUS_FREED;
                locked <= 1'b0;
              end
            end

            default: begin
            end
          endcase
        end
      end

      // Track that every unit of the run is allocated in the free map: read
      // the map at the take, and drop the flag when an overlapping free
      // reaches the map.
      // Keep the function calls out of the clocked block, where a reader
      // could take the function's arguments for registers
      wire take_run_allocated = ~|(alloc_probe_free & run_cover(cmd_index[1:0], cmd_size)) &
                                ~(free_land_valid & runs_overlap(free_land_base, free_land_size, cmd_index, cmd_size));
      wire run_freed = free_land_valid & runs_overlap(free_land_base, free_land_size, index, size);

      always @(posedge clk) begin
        if (rst)
          run_allocated <= 1'b0;
        else if (take_onehot[i])
          run_allocated <= take_run_allocated;
        else if (run_freed)
          run_allocated <= 1'b0;
      end

      // Events that write the bucket rows, hash and index. A take wins over
      // each of them, and a retire needs state S_DONE.
      wire rows_load = ~take_onehot[i] & (state == S_ROWS) & rows_done[i];
      wire rehash_load = ~take_onehot[i] & (state == S_DELETE_HASH) & rehash_done[i];
      wire compare_end = ~take_onehot[i] & (state == S_COMPARE_WAIT) & compare_done[i];
      wire alloc_end = ~take_onehot[i] & (state == S_ALLOC_WAIT) & alloc_finish[i];

      // Bucket rows on a gated clock
      wire rows_clk;

      clock_gate u_rows_gate (
        .clk(clk),
        .enable(rst | rows_load),
        .test_enable(scan_en),
        .gated_clk(rows_clk)
      );

      always @(posedge rows_clk) begin
        row0 <= rst ? 64'd0 : rows_bank0;
        row1 <= rst ? 64'd0 : rows_bank1;
      end

      // Hash on a gated clock, from the command or the rehash
      wire hash_clk;

      clock_gate u_hash_gate (
        .clk(clk),
        .enable(rst | take_onehot[i] | rehash_load),
        .test_enable(scan_en),
        .gated_clk(hash_clk)
      );

      always @(posedge hash_clk)
        hash <= rst ? 32'd0 : take_onehot[i] ? cmd_hash : rehash_value;

      // Index on a gated clock
      wire index_clk;

      clock_gate u_index_gate (
        .clk(clk),
        .enable(rst | take_onehot[i] | rows_load | compare_end | alloc_end),
        .test_enable(scan_en),
        .gated_clk(index_clk)
      );

      always @(posedge index_clk) begin
        if (rst) begin
          index <= 10'd0;
        end else if (take_onehot[i]) begin
          index <= cmd_malformed ? 10'd0 : cmd_index;
        end else if (rows_load) begin
          if (op != OP_DELETE && !(|rows_candidate) && rows_full)
            index <= 10'd0;
        end else if (compare_end) begin
          if (compare_equal)
            index <= candidate_index;
          else if (!(|candidates_left) && full)
            index <= 10'd0;
        end else if (alloc_end) begin
          if (alloc_ok)
            index <= alloc_base;
          else if (!(alloc_retry || older_delete_busy[i]))
            index <= 10'd0;
        end
      end

      // Export to the sequencer
      assign context_valid[i] = valid;
      assign context_busy[i] = valid && state != S_DONE;
      assign context_done[i] = valid && state == S_DONE;
      assign context_op[i] = op;
      assign context_locked[i] = locked;
      assign context_lock_settled[i] = lock_settled;
      assign context_alloc_settled[i] = alloc_settled;
      assign context_writing[i] = valid && state == S_WRITE;
      assign context_run_allocated[i] = run_allocated;
      assign context_size[2*i +: 2] = size;
      assign context_hash[32*i +: 32] = hash;
      assign context_index[10*i +: 10] = index;
      assign context_status[4*i +: 4] = status;
      assign context_template[512*i +: 512] = template;
      assign context_write_bank[i] = write_bank;
      assign context_bucket_wdata[64*i +: 64] = bucket_wdata;

      assign store_request[i] = valid && ((state == S_COMPARE) ||
                                          (state == S_WRITE && store_todo) ||
                                          (state == S_DELETE_READ && !rehash_busy));
      assign store_kind[2*i +: 2] = (state == S_COMPARE) ? KIND_COMPARE :
                                    (state == S_WRITE) ? KIND_WRITE : KIND_DELETE;
      assign store_index[10*i +: 10] = (state == S_COMPARE) ? candidate_index : index;
      assign lock_request[i] = valid && state == S_LOCK;
      assign bucket_write_request[i] = valid && (state == S_WRITE || state == S_REMOVE) && bucket_todo;
      assign count_request[i] = valid && ((state == S_DELETE_COUNT) || (state == S_COUNT) ||
                                          (state == S_WRITE && count_todo));
      assign count_code[2*i +: 2] = (state == S_DELETE_COUNT) ? COUNT_READ :
                                    (state == S_WRITE) ? COUNT_SET :
                                    (op == OP_DELETE) ? COUNT_DEC : COUNT_INC;
      assign alloc_request[i] = valid && state == S_ALLOC;
      assign free_request[i] = valid && state == S_REMOVE && free_todo;
    end
  endgenerate

  // Order relations between contexts
  integer self;
  integer other;

  always @* begin
    for (self = 0; self < C; self = self + 1) begin
      older_valid[self] = |(age[self*C +: C] & context_valid);
      older_lock_pending[self] = |(age[self*C +: C] & context_valid & ~context_lock_settled);
      older_alloc_pending[self] = |(age[self*C +: C] & context_valid & ~context_alloc_settled);
      older_install_busy[self] = |(age[self*C +: C] & context_busy & ~context_op);
      older_delete_busy[self] = |(age[self*C +: C] & context_busy & context_op);
      lock_conflict[self] = 1'b0;
      older_delete_overlap[self] = 1'b0;
      older_install_holds[self] = 1'b0;
      for (other = 0; other < C; other = other + 1) begin
        if (other != self && context_locked[other] &&
            (context_hash[32*other +: 8] == context_hash[32*self +: 8] ||
             context_hash[32*other+8 +: 8] == context_hash[32*self+8 +: 8]))
          lock_conflict[self] = 1'b1;

        // Older deletes and installs on an overlapping run
        if (age[self*C+other] && context_busy[other] && context_op[other] &&
            runs_overlap(context_index[10*other +: 10], context_size[2*other +: 2],
                         context_index[10*self +: 10], context_size[2*self +: 2]))
          older_delete_overlap[self] = 1'b1;
        if (age[self*C+other] && context_writing[other] &&
            runs_overlap(context_index[10*other +: 10], context_size[2*other +: 2],
                         context_index[10*self +: 10], context_size[2*self +: 2]))
          older_install_holds[self] = 1'b1;
        if (age[self*C+other] && alloc_finish[other] && alloc_ok &&
            runs_overlap(alloc_base, context_size[2*other +: 2],
                         context_index[10*self +: 10], context_size[2*self +: 2]))
          older_install_holds[self] = 1'b1;
      end

      // Frees on their way to the map
      free_transit_overlap[self] =
        (free_valid_q && runs_overlap(free_base_q, free_size_q,
                                      context_index[10*self +: 10], context_size[2*self +: 2])) ||
        (free_land_valid && runs_overlap(free_land_base, free_land_size,
                                         context_index[10*self +: 10], context_size[2*self +: 2]));
    end
  end

  // Rule 5: after every older install's writes, or at once on a run that
  // is allocated and that no older command can change
  assign delete_start = ~older_install_busy |
                        (context_run_allocated & ~older_delete_overlap & ~older_install_holds &
                         ~free_transit_overlap);

  // Take a command into the lowest free context
  wire [C-1:0] slot_free = ~context_valid;
  wire [C-1:0] slot_lowest = slot_free & ~(slot_free - {{(C-1){1'b0}}, 1'b1});

  assign cmd_take = cmd_valid & |slot_free;
  assign take_onehot = slot_lowest & {C{cmd_take}};

  // Record age order; a new context is younger than every valid one
  integer younger;
  integer elder;
  wire    age_clk;

  // Age order on a gated clock, which only a take changes
  clock_gate u_age_gate (
    .clk(clk),
    .enable(rst | cmd_take),
    .test_enable(scan_en),
    .gated_clk(age_clk)
  );

  always @(posedge age_clk) begin
    if (rst) begin
      age <= {C*C{1'b0}};
    end else begin
      for (younger = 0; younger < C; younger = younger + 1) begin
        for (elder = 0; elder < C; elder = elder + 1) begin
          if (take_onehot[younger])
            age[younger*C+elder] <= (younger != elder) && context_valid[elder];
          else if (take_onehot[elder])
            age[younger*C+elder] <= 1'b0;
        end
      end
    end
  end

  // Store access stage
  reg                 store_pending;
  reg  [1:0]          store_kind_q;
  reg  [ID_WIDTH-1:0] store_owner;
  reg  [3:0]          store_banks;
  reg  [7:0]          store_row;
  reg                 compare_check;
  reg                 rehash_capture;

  wire [C-1:0]          store_win = oldest(store_request, age);
  wire                  store_load = ~store_pending & |store_request;
  wire [ID_WIDTH-1:0]   store_win_id = encode(store_win);
  wire [1:0]            store_win_kind = store_kind_all[2*store_win_id +: 2];
  wire [9:0]            store_win_index = store_index_all[10*store_win_id +: 10];
  wire [1:0]            store_win_size = context_size_all[2*store_win_id +: 2];
  wire                  store_granted = store_pending & eng_grant;

  assign store_grant = {C{store_granted}} & (({{(C-1){1'b0}}, 1'b1}) << store_owner);

  reg [511:0] store_win_template;
  integer source;

  always @* begin
    store_win_template = 512'd0;
    for (source = 0; source < C; source = source + 1)
      store_win_template = store_win_template | (context_template[512*source +: 512] & {512{store_win[source]}});
  end

  // Rotate the context template into bank order
  reg [511:0] store_bank_data;

  always @* begin
    case (store_win_index[1:0])
      2'd0:    store_bank_data = store_win_template;
      2'd1:    store_bank_data = {store_win_template[383:0], store_win_template[511:384]};
      2'd2:    store_bank_data = {store_win_template[255:0], store_win_template[511:256]};
      default: store_bank_data = {store_win_template[127:0], store_win_template[511:128]};
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
      store_kind_q <= KIND_COMPARE;
      store_owner <= {ID_WIDTH{1'b0}};
      store_banks <= 4'd0;
      store_row <= 8'd0;
      compare_check <= 1'b0;
      rehash_capture <= 1'b0;
    end else begin
      if (store_granted) begin
        store_pending <= 1'b0;
      end else if (store_load) begin
        store_pending <= 1'b1;
        store_kind_q <= store_win_kind;
        store_owner <= store_win_id;
        store_banks <= bank_set(store_win_index[1:0], store_win_size);
        store_row <= store_win_index[9:2];
      end
      compare_check <= store_granted && store_kind_q == KIND_COMPARE;
      rehash_capture <= store_granted && store_kind_q == KIND_DELETE;
    end
  end

  // The write data doubles as the context side of a compare. It holds
  // through the cycle after the grant because a new access loads no
  // earlier than one cycle after the grant.
  wire        store_data_clk;
  reg [511:0] store_data;

  clock_gate u_store_data_gate (
    .clk(clk),
    .enable(rst | (store_load & (store_win_kind != KIND_DELETE))),
    .test_enable(scan_en),
    .gated_clk(store_data_clk)
  );

  always @(posedge store_data_clk)
    store_data <= store_bank_data;

  assign eng_req = store_pending;
  assign eng_banks = store_banks;
  assign eng_write = store_pending && store_kind_q == KIND_WRITE;
  assign eng_row = {4{store_row}};
  assign eng_wdata = store_data;

  // Compare candidates against the read data
  template_compare #(
    .TAG_WIDTH(ID_WIDTH)
  ) u_compare (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .check(compare_check),
    .check_tag(store_owner),
    .bank_mask(store_banks),
    .context_data(store_data),
    .bank_rdata(bank_rdata),
    .equal_valid(compare_valid),
    .equal_tag(compare_tag),
    .equal(compare_equal)
  );

  assign compare_done = {C{compare_valid}} & (({{(C-1){1'b0}}, 1'b1}) << compare_tag);

  // Rehash a deleted template from its read data
  reg                 rehash_feed;
  reg  [1:0]          rehash_word;
  reg  [ID_WIDTH-1:0] rehash_owner;
  reg  [1:0]          rehash_size;
  reg  [1:0]          rehash_first_bank;
  wire                rehash_data_clk;
  reg  [511:0]        rehash_data;
  reg  [127:0]        rehash_unit;

  wire rehash_last = (rehash_size == 2'd0) ||
                     (rehash_size == 2'd1 && rehash_word == 2'd1) ||
                     (rehash_word == 2'd3);

  clock_gate u_rehash_data_gate (
    .clk(clk),
    .enable(rst | rehash_capture),
    .test_enable(scan_en),
    .gated_clk(rehash_data_clk)
  );

  always @(posedge rehash_data_clk)
    rehash_data <= bank_rdata;

  always @* begin
    case (rehash_first_bank + rehash_word)
      2'd0:    rehash_unit = rehash_data[127:0];
      2'd1:    rehash_unit = rehash_data[255:128];
      2'd2:    rehash_unit = rehash_data[383:256];
      default: rehash_unit = rehash_data[511:384];
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      rehash_busy <= 1'b0;
      rehash_feed <= 1'b0;
      rehash_word <= 2'd0;
      rehash_owner <= {ID_WIDTH{1'b0}};
      rehash_size <= 2'd0;
      rehash_first_bank <= 2'd0;
    end else begin
      if (store_load && store_win_kind == KIND_DELETE) begin
        rehash_busy <= 1'b1;
        rehash_owner <= store_win_id;
        rehash_size <= store_win_size;
        rehash_first_bank <= store_win_index[1:0];
      end
      if (rehash_capture) begin
        rehash_feed <= 1'b1;
        rehash_word <= 2'd0;
      end else if (rehash_feed) begin
        if (rehash_last) begin
          rehash_feed <= 1'b0;
          rehash_busy <= 1'b0;
        end else begin
          rehash_word <= rehash_word + 2'd1;
        end
      end
    end
  end

  template_hash #(
    .TAG_WIDTH(ID_WIDTH)
  ) u_rehash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seed(seed_q),
    .word_valid(rehash_feed),
    .word_first(rehash_word == 2'd0),
    .word_last(rehash_last),
    .word_size(rehash_size),
    .word_data(rehash_unit),
    .word_tag(rehash_owner),
    .hash_valid(rehash_valid),
    .hash_tag(rehash_tag),
    .hash(rehash_value)
  );

  assign rehash_done = {C{rehash_valid}} & (({{(C-1){1'b0}}, 1'b1}) << rehash_tag);

  // Bucket banks: writes first, then the lock holder's read
  wire [C-1:0]        bucket_write_win = oldest(bucket_write_request, age);
  wire                bucket_writing = |bucket_write_request;
  wire [C-1:0]        lock_ready = lock_request & ~older_lock_pending & ~lock_conflict;
  wire                bucket_ready;
  wire [C-1:0]        bucket_pick = bucket_writing ? bucket_write_win : lock_ready;
  wire [ID_WIDTH-1:0] bucket_owner = encode(bucket_pick);

  assign bucket_grant = bucket_write_win & {C{bucket_ready}};
  assign lock_grant = lock_ready & {C{bucket_ready & ~bucket_writing}};

  wire        sweep_write;
  wire [7:0]  sweep_row;
  wire        sweep_start = (flush_state == FLUSH_DRAIN) && ~|context_valid && !install_rsp_valid &&
                            !skid_valid && intake_idle;

  table_sweep u_sweep (
    .clk(clk),
    .rst(rst),
    .start(sweep_start),
    .busy(sweep_active),
    .sweep_write(sweep_write),
    .sweep_row(sweep_row)
  );

  bucket_table #(
    .TAG_WIDTH(ID_WIDTH)
  ) u_buckets (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_write(sweep_write),
    .sweep_row(sweep_row),
    .req_valid(bucket_writing | (|lock_ready)),
    .req_write(bucket_writing),
    .req_bank(|(context_write_bank & bucket_pick)),
    .req_row0(context_hash_all[32*bucket_owner +: 8]),
    .req_row1(context_hash_all[32*bucket_owner+8 +: 8]),
    .req_data(context_bucket_wdata_all[64*bucket_owner +: 64]),
    .req_tag(bucket_owner),
    .req_ready(bucket_ready),
    .rd_valid(rows_valid),
    .rd_tag(rows_tag),
    .rd_row0(rows_bank0),
    .rd_row1(rows_bank1),
    .bucket0_ce(bucket0_ce),
    .bucket0_we(bucket0_we),
    .bucket0_addr(bucket0_addr),
    .bucket0_wdata(bucket0_wdata),
    .bucket0_rdata(bucket0_rdata),
    .bucket1_ce(bucket1_ce),
    .bucket1_we(bucket1_we),
    .bucket1_addr(bucket1_addr),
    .bucket1_wdata(bucket1_wdata),
    .bucket1_rdata(bucket1_rdata)
  );

  assign rows_done = {C{rows_valid}} & (({{(C-1){1'b0}}, 1'b1}) << rows_tag);

  // Match returned entries against the owner in bucket order
  wire [1:0]   rows_size = context_size_all[2*rows_tag +: 2];
  wire [15:0]  rows_signature = context_hash_all[32*rows_tag+16 +: 16];
  wire [9:0]   rows_index = context_index_all[10*rows_tag +: 10];
  wire [127:0] rows_entries = {rows_bank1, rows_bank0};
  reg  [3:0]   rows_entry_valid;
  integer entry;

  always @* begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      rows_entry_valid[entry] = rows_entries[32*entry+28];
      rows_candidate[entry] = rows_entries[32*entry+28] &&
                              rows_entries[32*entry+26 +: 2] == rows_size &&
                              rows_entries[32*entry +: 16] == rows_signature;
      rows_found[entry] = rows_entries[32*entry+28] &&
                          rows_entries[32*entry+26 +: 2] == rows_size &&
                          rows_entries[32*entry+16 +: 10] == rows_index;
    end
  end

  wire [1:0] rows_count0 = {1'b0, rows_entry_valid[0]} + {1'b0, rows_entry_valid[1]};
  wire [1:0] rows_count1 = {1'b0, rows_entry_valid[2]} + {1'b0, rows_entry_valid[3]};

  assign rows_full = &rows_entry_valid;
  assign rows_new_bank = rows_count1 < rows_count0;
  assign rows_new_slot = rows_new_bank ? rows_entry_valid[2] : rows_entry_valid[0];
  assign rows_found_bank = ~rows_found[0] & ~rows_found[1];
  assign rows_found_slot = rows_found[0] ? 1'b0 : rows_found[1] ? 1'b1 : ~rows_found[2];

  // Count bank, one read-modify-write at a time
  wire [C-1:0]        count_win = oldest(count_request, age);
  wire [ID_WIDTH-1:0] count_win_id = encode(count_win);

  assign count_accept = count_win & {C{count_ready}};

  refcount_table u_counts (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_write(sweep_write),
    .sweep_row(sweep_row),
    .op_valid(|count_request),
    .op_code(count_code_all[2*count_win_id +: 2]),
    .op_index(context_index_all[10*count_win_id +: 10]),
    .op_ready(count_ready),
    .done(count_finished),
    .old_count(count_old),
    .new_count(count_new),
    .lanes_used(count_lanes_used),
    .refcount_ce(refcount_ce),
    .refcount_we(refcount_we),
    .refcount_addr(refcount_addr),
    .refcount_wdata(refcount_wdata),
    .refcount_rdata(refcount_rdata)
  );

  always @(posedge clk) begin
    if (rst)
      count_owner <= {ID_WIDTH{1'b0}};
    else if (|count_accept)
      count_owner <= count_win_id;
  end

  assign count_done = {C{count_finished}} & (({{(C-1){1'b0}}, 1'b1}) << count_owner);

  // Allocator requests, in command order among installs
  wire [C-1:0] alloc_ready = alloc_request & ~older_alloc_pending;

  assign alloc_load = alloc_ready & {C{~alloc_busy}};
  assign alloc_finish = {C{alloc_done & alloc_busy}} & (({{(C-1){1'b0}}, 1'b1}) << alloc_owner);

  // Remember frees sent while a search runs, because the search may have
  // read the map before the free reached it.
  always @(posedge clk) begin
    if (rst) begin
      alloc_busy <= 1'b0;
      alloc_owner <= {ID_WIDTH{1'b0}};
      alloc_size_q <= 2'd0;
      alloc_free_seen <= 1'b0;
    end else begin
      if (|alloc_load) begin
        alloc_busy <= 1'b1;
        alloc_owner <= encode(alloc_load);
        alloc_size_q <= context_size_all[2*encode(alloc_load) +: 2];
        alloc_free_seen <= free_valid_q;
      end else begin
        if (alloc_done)
          alloc_busy <= 1'b0;
        if (free_valid_q)
          alloc_free_seen <= 1'b1;
      end
    end
  end

  assign alloc_req = alloc_busy;
  assign alloc_size = alloc_size_q;

  // Frees wait for every older install to settle its allocation, and the
  // oldest ready delete is granted, one a cycle
  wire [C-1:0] free_ready = free_request & ~older_alloc_pending;

  assign free_grant = oldest(free_ready, age);

  wire [ID_WIDTH-1:0] free_grant_id = encode(free_grant);

  always @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
      free_base_q <= 10'd0;
      free_size_q <= 2'd0;
    end else begin
      free_valid_q <= |free_grant;
      if (|free_grant) begin
        free_base_q <= context_index_all[10*free_grant_id +: 10];
        free_size_q <= context_size_all[2*free_grant_id +: 2];
      end
    end
  end

  // Copy of the allocator's held free, which reaches the map a cycle later
  always @(posedge clk) begin
    if (rst) begin
      free_land_valid <= 1'b0;
      free_land_base <= 10'd0;
      free_land_size <= 2'd0;
    end else begin
      free_land_valid <= free_valid_q & ~alloc_clear;
      if (free_valid_q) begin
        free_land_base <= free_base_q;
        free_land_size <= free_size_q;
      end
    end
  end

  assign alloc_probe_row = cmd_index[9:2];

  assign free_valid = free_valid_q;
  assign free_base = free_base_q;
  assign free_size = free_size_q;

  // Retire the oldest context into the result registers
  wire [C-1:0]        head_done = context_done & ~older_valid;
  wire                push = |head_done & ~skid_valid;
  wire [ID_WIDTH-1:0] push_id = encode(head_done);
  wire [3:0]          push_status = context_status_all[4*push_id +: 4];
  wire [9:0]          push_index = context_index_all[10*push_id +: 10];
  wire [1:0]          push_size = context_size_all[2*push_id +: 2];

  assign retire_onehot = head_done & {C{~skid_valid}};

  reg        out_valid;
  reg [9:0]  out_index;
  reg [3:0]  out_status;
  reg [9:0]  skid_index;
  reg [3:0]  skid_status;

  // The skid register keeps the ready input off the retire path
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_index <= 10'd0;
      out_status <= STATUS_NEW;
      skid_valid <= 1'b0;
      skid_index <= 10'd0;
      skid_status <= STATUS_NEW;
    end else if (!out_valid || install_rsp_ready) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_index <= skid_index;
        out_status <= skid_status;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= push;
        if (push) begin
          out_index <= push_index;
          out_status <= push_status;
        end
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_index <= push_index;
      skid_status <= push_status;
    end
  end

  // Gate with the reset register so that no result is taken in the first reset cycle
  assign install_rsp_valid = out_valid & ~rst;
  assign install_rsp_index = out_index;
  assign install_rsp_status = out_status;

  // Counters, updated as results retire
  reg [10:0] units_used;
  reg [10:0] live_templates;
  reg [15:0] err_malformed;
  reg [15:0] err_full;
  reg [15:0] err_bucket_full;
  reg [15:0] err_not_found;
  reg [15:0] err_saturated;

  wire [10:0] push_units = (push_size == 2'd0) ? 11'd1 : (push_size == 2'd1) ? 11'd2 : 11'd4;
  wire        counters_clear = flush_state == FLUSH_FINISH;

  // Usage and error counters on gated clocks. Each gate opens on reset, on
  // the flush clear and on a push of a status that its counters count.
  wire push_usage = push & (push_status == STATUS_NEW || push_status == STATUS_FREED);
  wire push_error = push & (push_status == STATUS_MALFORMED || push_status == STATUS_FULL ||
                            push_status == STATUS_BUCKET_FULL || push_status == STATUS_NOT_FOUND ||
                            push_status == STATUS_SATURATED);
  wire usage_clk;
  wire error_clk;

  clock_gate u_usage_gate (
    .clk(clk),
    .enable(rst | counters_clear | push_usage),
    .test_enable(scan_en),
    .gated_clk(usage_clk)
  );

  clock_gate u_error_gate (
    .clk(clk),
    .enable(rst | counters_clear | push_error),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always @(posedge usage_clk) begin
    if (rst || counters_clear) begin
      units_used <= 11'd0;
      live_templates <= 11'd0;
    end else if (push_usage) begin
      if (push_status == STATUS_NEW) begin
        units_used <= units_used + push_units;
        live_templates <= live_templates + 11'd1;
      end else begin
        units_used <= units_used - push_units;
        live_templates <= live_templates - 11'd1;
      end
    end
  end

  always @(posedge error_clk) begin
    if (rst || counters_clear) begin
      err_malformed <= 16'd0;
      err_full <= 16'd0;
      err_bucket_full <= 16'd0;
      err_not_found <= 16'd0;
      err_saturated <= 16'd0;
    end else if (push) begin
      case (push_status)
        STATUS_MALFORMED:
          if (err_malformed != 16'hFFFF)
            err_malformed <= err_malformed + 16'd1;
        STATUS_FULL:
          if (err_full != 16'hFFFF)
            err_full <= err_full + 16'd1;
        STATUS_BUCKET_FULL:
          if (err_bucket_full != 16'hFFFF)
            err_bucket_full <= err_bucket_full + 16'd1;
        STATUS_NOT_FOUND:
          if (err_not_found != 16'hFFFF)
            err_not_found <= err_not_found + 16'd1;
        STATUS_SATURATED:
          if (err_saturated != 16'hFFFF)
            err_saturated <= err_saturated + 16'd1;
        default: begin
        end
      endcase
    end
  end

  // Flush: stop, drain, sweep, clear, load the seed, acknowledge
  always @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE:
          if (flush_pending && !sweep_active)
            flush_state <= FLUSH_DRAIN;
        FLUSH_DRAIN:
          if (sweep_start)
            flush_state <= FLUSH_SWEEP;
        FLUSH_SWEEP:
          if (!sweep_active)
            flush_state <= FLUSH_FINISH;
        FLUSH_FINISH:
          flush_state <= FLUSH_RELEASE;
        default:
          flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  // Seed on a gated clock. Every flush loads the captured seed and
  // acknowledges a pending request in FLUSH_FINISH, and FLUSH_RELEASE always
  // returns to FLUSH_IDLE, so that neither depends on the request that
  // started the flush: a fabric reset can drop it at any cycle. The captured
  // seed has no reset and holds the seed of the last request seen, which is
  // that request's or a newer one's. A request first pending after
  // FLUSH_FINISH starts a flush of its own from FLUSH_IDLE.
  wire seed_load = flush_state == FLUSH_FINISH;
  wire seed_clk;

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(rst | seed_load),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always @(posedge seed_clk)
    seed_q <= rst ? 32'd0 : flush_seed;

  assign flush_accept = seed_load;
  assign alloc_clear = flush_state == FLUSH_FINISH;
  assign intake_stop = flush_pending || flush_state != FLUSH_IDLE || sweep_active;
  assign seed = seed_q;
  assign sweep_busy = sweep_active;

  // Snapshot copies every counter in one cycle
  reg [111:0] snapshot_q;
  reg         snapshot_accept_q;
  reg         snapshot_served;

  wire snapshot_take = snapshot_pending & ~snapshot_served;
  wire snapshot_clk;

  // Copy on a gated clock
  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(rst | snapshot_take),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk)
    snapshot_q <= rst ? 112'd0 : {err_saturated, err_not_found, err_bucket_full, err_full, err_malformed,
                                  5'd0, live_templates, 5'd0, units_used};

  always @(posedge clk) begin
    if (rst) begin
      snapshot_accept_q <= 1'b0;
      snapshot_served <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_accept_q <= 1'b1;
      snapshot_served <= 1'b1;
    end else begin
      snapshot_accept_q <= 1'b0;
      if (!snapshot_pending)
        snapshot_served <= 1'b0;
    end
  end

  assign snapshot_counters = snapshot_q;
  assign snapshot_accept = snapshot_accept_q;

  // Install enable, applied by the intake at its next boundary
  reg enable_q;
  reg enable_accept_q;
  reg enable_served;

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      enable_accept_q <= 1'b0;
      enable_served <= 1'b0;
    end else if (enable_pending && !enable_served) begin
      enable_q <= enable_value;
      enable_accept_q <= 1'b1;
      enable_served <= 1'b1;
    end else begin
      enable_accept_q <= 1'b0;
      if (!enable_pending)
        enable_served <= 1'b0;
    end
  end

  assign install_enable_active = enable_q;
  assign enable_accept = enable_accept_q;

`ifdef PINNER_OHT_ASSERT
  // Order rule checks
  integer check;
  integer against;

  always @(posedge clk) begin
    if (!rst) begin
      for (check = 0; check < C; check = check + 1) begin
        for (against = 0; against < C; against = against + 1) begin
          // Case inequality, because a delete that rehashed never-written
          // units holds unknown rows in a four-state simulation
          if (check != against && context_locked[check] && context_locked[against]) begin
            assert (context_hash[32*check +: 8] !== context_hash[32*against +: 8]);
            assert (context_hash[32*check+8 +: 8] !== context_hash[32*against+8 +: 8]);
          end
        end
        if (lock_grant[check])
          assert (!older_lock_pending[check]);
        if (free_grant[check])
          assert (!older_alloc_pending[check]);
        if (alloc_load[check])
          assert (!older_alloc_pending[check]);
      end
      if (store_granted && store_kind_q == KIND_DELETE)
        assert (~|(older_install_holds & store_grant));
      if (store_granted && store_kind_q == KIND_WRITE)
        assert (|(context_locked & store_grant));
      assert ((lock_ready & (lock_ready - {{(C-1){1'b0}}, 1'b1})) == {C{1'b0}});
      assert ((free_grant & (free_grant - {{(C-1){1'b0}}, 1'b1})) == {C{1'b0}});
    end
  end
`endif

endmodule
