// Install engine invariants

// Assert these facts about the unmutated copy in the lemma proof, and
// assume them in the miters, which run only after that proof has passed
`ifdef LEMMAS_ASSUMED
`define LEMMA assume
`else
`define LEMMA assert
`endif

  // Context view of the unmutated copy, padded to every context number
  localparam C = 6;
  localparam [4:0] S_IDLE = 5'd0;
  localparam [4:0] S_DELETE_ORDER = 5'd1;
  localparam [4:0] S_DELETE_READ = 5'd4;
  localparam [4:0] S_DELETE_HASH = 5'd5;
  localparam [4:0] S_COMPARE = 5'd8;
  localparam [4:0] S_COMPARE_WAIT = 5'd9;
  localparam [4:0] S_COUNT = 5'd10;
  localparam [4:0] S_COUNT_WAIT = 5'd11;
  localparam [4:0] S_ALLOC = 5'd12;
  localparam [4:0] S_ALLOC_WAIT = 5'd13;
  localparam [4:0] S_ALLOC_RETRY = 5'd14;
  localparam [4:0] S_WRITE = 5'd15;
  localparam [4:0] S_REMOVE = 5'd16;
  localparam [4:0] S_DONE = 5'd17;
  localparam [1:0] KIND_COMPARE = 2'd0;
  localparam [1:0] KIND_DELETE = 2'd2;

  wire [7:0] valid;
  wire [7:0] op;
  wire [7:0] alloc_settled;
  wire [4:0] state [0:7];
  wire [C*C-1:0] age = u_gold.age;

  genvar k;
  genvar other;
  genvar third;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_view
      if (k < C) begin : g_context
        assign valid[k] = u_gold.g_context[k].valid;
        assign state[k] = u_gold.g_context[k].state;
        assign op[k] = u_gold.g_context[k].op;
        assign alloc_settled[k] = u_gold.g_context[k].alloc_settled;
      end else begin : g_pad
        assign valid[k] = 1'b0;
        assign state[k] = S_IDLE;
        assign op[k] = 1'b0;
        assign alloc_settled[k] = 1'b1;
      end
    end
  endgenerate

  // Check that exactly the valid contexts are busy, that each state belongs
  // to its operation and that the age order is strict
  generate
    for (k = 0; k < C; k = k + 1) begin : g_order
      always @* begin
        `LEMMA (valid[k] == (state[k] != S_IDLE));
        if (state[k] >= S_DELETE_ORDER && state[k] <= S_DELETE_HASH || state[k] == S_REMOVE)
          `LEMMA (op[k]);
        if (state[k] == S_COMPARE || state[k] == S_COMPARE_WAIT || state[k] >= S_ALLOC && state[k] <= S_WRITE)
          `LEMMA (!op[k]);
        `LEMMA (!age[k*C+k]);

        // Check that a context is done only once its allocation has
        // settled, and that a delete, a count and a write stay settled
        done_settled: `LEMMA (state[k] != S_DONE || alloc_settled[k]);
        if (valid[k] && (op[k] || state[k] == S_COUNT || state[k] == S_COUNT_WAIT || state[k] == S_WRITE))
          `LEMMA (alloc_settled[k]);
      end
      for (other = 0; other < C; other = other + 1) begin : g_other
        if (other != k) begin : g_pair
          always @* begin
            if (valid[k] && valid[other])
              `LEMMA (age[k*C+other] != age[other*C+k]);
          end
          for (third = 0; third < C; third = third + 1) begin : g_third
            if (third != k && third != other) begin : g_triple
              always @* begin
                if (valid[k] && valid[other] && valid[third] && age[k*C+other] && age[other*C+third])
                  `LEMMA (age[k*C+third]);
              end
            end
          end
        end
      end
    end
  endgenerate

  // Follow one delete through the store read and the rehash pipeline
  wire       store_pending = u_gold.store_pending;
  wire       store_delete = store_pending && u_gold.store_kind_q == KIND_DELETE;
  wire [2:0] store_owner = u_gold.store_owner;
  wire       rehash_busy = u_gold.rehash_busy;
  wire       rehash_capture = u_gold.rehash_capture;
  wire       rehash_feed = u_gold.rehash_feed;
  wire [2:0] rehash_owner = u_gold.rehash_owner;
  wire       crc_done = u_gold.u_rehash.crc_done;
  wire [2:0] crc_tag = u_gold.u_rehash.crc_tag;
  wire       mix_valid = u_gold.u_rehash.mix_valid;
  wire [2:0] mix_tag = u_gold.u_rehash.mix_tag;
  wire       hash_valid = u_gold.u_rehash.hash_valid;
  wire [2:0] hash_tag = u_gold.u_rehash.hash_tag;
  wire       feeding = rehash_capture || rehash_feed;

  always @* begin
    if (store_delete) begin
      `LEMMA (valid[store_owner] && state[store_owner] == S_DELETE_READ);
      `LEMMA (rehash_busy && rehash_owner == store_owner && !feeding);
    end
    if (u_gold.compare_check)
      `LEMMA (u_gold.store_kind_q == KIND_COMPARE);
    if (rehash_capture)
      `LEMMA (!rehash_feed);
    if (feeding)
      `LEMMA (rehash_busy && valid[rehash_owner] && state[rehash_owner] == S_DELETE_HASH);
    if (rehash_busy)
      `LEMMA (store_delete || feeding);
    if (crc_done)
      `LEMMA (valid[crc_tag] && state[crc_tag] == S_DELETE_HASH);
    if (mix_valid)
      `LEMMA (valid[mix_tag] && state[mix_tag] == S_DELETE_HASH);
    if (hash_valid)
      `LEMMA (valid[hash_tag] && state[hash_tag] == S_DELETE_HASH);
    if (feeding && crc_done)
      `LEMMA (rehash_owner != crc_tag);
    if (feeding && mix_valid)
      `LEMMA (rehash_owner != mix_tag);
    if (feeding && hash_valid)
      `LEMMA (rehash_owner != hash_tag);
    if (crc_done && mix_valid)
      `LEMMA (crc_tag != mix_tag);
    if (crc_done && hash_valid)
      `LEMMA (crc_tag != hash_tag);
    if (mix_valid && hash_valid)
      `LEMMA (mix_tag != hash_tag);
  end

