// Pinner-OHT reference model

package pinner_ref_pkg;

  localparam int UNITS = 1024;
  localparam int ROWS = 256;
  localparam int HISTORY = 16;
  localparam int COUNTERS = 7;

  // Result codes
  localparam bit [3:0] ST_NEW = 4'd0;
  localparam bit [3:0] ST_DUPLICATE = 4'd1;
  localparam bit [3:0] ST_RELEASED = 4'd2;
  localparam bit [3:0] ST_FREED = 4'd3;
  localparam bit [3:0] ST_FULL = 4'd4;
  localparam bit [3:0] ST_BUCKET_FULL = 4'd5;
  localparam bit [3:0] ST_NOT_FOUND = 4'd6;
  localparam bit [3:0] ST_SATURATED = 4'd7;
  localparam bit [3:0] ST_MALFORMED = 4'd8;

  // Counter slots, in register order
  localparam int C_UNITS_USED = 0;
  localparam int C_LIVE_TEMPLATES = 1;
  localparam int C_ERR_MALFORMED = 2;
  localparam int C_ERR_FULL = 3;
  localparam int C_ERR_BUCKET_FULL = 4;
  localparam int C_ERR_NOT_FOUND = 5;
  localparam int C_ERR_SATURATED = 6;

  localparam bit [15:0] COUNT_MAX = 16'hFFFF;

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_NEW: return "NEW";
      ST_DUPLICATE: return "DUPLICATE";
      ST_RELEASED: return "RELEASED";
      ST_FREED: return "FREED";
      ST_FULL: return "FULL";
      ST_BUCKET_FULL: return "BUCKET_FULL";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_SATURATED: return "SATURATED";
      ST_MALFORMED: return "MALFORMED";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic int size_units(bit [1:0] size);
    case (size)
      2'd0: return 1;
      2'd1: return 2;
      2'd2: return 4;
      default: return 0;
    endcase
  endfunction

  // CRC-32C, reflected, one byte at a time
  bit [31:0] crc_table[256];
  bit crc_table_ready = 1'b0;

  function automatic void crc_table_build();
    bit [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int b = 0; b < 8; b++)
        value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
      crc_table[i] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    if (!crc_table_ready)
      crc_table_build();
    return crc_table[crc[7:0] ^ data] ^ (crc >> 8);
  endfunction

  function automatic bit [31:0] rotl(bit [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  // CRC of a template: its units, then its size byte
  function automatic bit [31:0] template_crc(bit [511:0] template_data, bit [1:0] size);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < size_units(size); k++)
      for (int j = 0; j < 16; j++)
        crc = crc_byte(crc, template_data[128*k + 8*j +: 8]);
    crc = crc_byte(crc, {6'b0, size});
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // Keyed finalizer over the CRC
  function automatic bit [31:0] hash_finalize(bit [31:0] crc, bit [31:0] seed);
    bit [31:0] x0;
    bit [31:0] x1;
    bit [31:0] x2;
    bit [31:0] x3;
    x0 = crc ^ seed;
    x1 = x0 + rotl(x0, 11);
    x2 = x1 ^ (rotl(x1, 7) & rotl(x1, 19));
    x3 = x2 + {seed[15:0], seed[31:16]};
    return x3 ^ (x3 >> 15);
  endfunction

  function automatic bit [31:0] template_hash(bit [511:0] template_data, bit [1:0] size, bit [31:0] seed);
    return hash_finalize(template_crc(template_data, size), seed);
  endfunction

  // Check the CRC against the published check value of "123456789"
  function automatic bit crc_check();
    bit [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    return (crc ^ 32'hFFFFFFFF) == 32'hE3069283;
  endfunction

  // One command as framed at the intake
  class pinner_command;
    int id;
    bit op;
    bit [1:0] size;
    bit [127:0] word[$];
    longint t_first;
    longint t_last;
    longint t_response;
    bit retired;
    bit discarded;
    bit [3:0] status;
    bit [9:0] index;

    function new();
      id = 0;
      op = 1'b0;
      size = 2'd0;
      t_first = 0;
      t_last = 0;
      t_response = 0;
      retired = 1'b0;
      discarded = 1'b0;
      status = 4'd0;
      index = 10'd0;
    endfunction

    function bit malformed();
      if (size == 2'd3)
        return 1'b1;
      if (op)
        return word.size() != 1;
      return word.size() != size_units(size);
    endfunction

    function bit [511:0] template_value();
      bit [511:0] value;
      value = '0;
      for (int k = 0; k < size_units(size) && k < word.size(); k++)
        value[128*k +: 128] = word[k];
      return value;
    endfunction

    function bit [9:0] delete_index();
      return word[0][9:0];
    endfunction

    function string describe();
      if (malformed())
        return $sformatf("#%0d %s size %0d with %0d words", id, op ? "delete" : "install", size, word.size());
      if (op)
        return $sformatf("#%0d delete %0d size %0d", id, delete_index(), size);
      return $sformatf("#%0d install size %0d unit0 %h", id, size, word[0]);
    endfunction
  endclass

  // Table state, counters and store history
  class pinner_ref;
    bit [127:0] unit_value[UNITS];
    bit unit_known[UNITS];
    bit used[UNITS];
    bit live[UNITS];
    bit [1:0] live_size[UNITS];
    bit [15:0] count[UNITS];
    bit [63:0] bucket[2][ROWS];
    longint freed_at[UNITS];
    bit rows_valid;
    bit [31:0] seed;
    int counter[COUNTERS];

    bit keep_history;
    bit [127:0] history_value[UNITS][HISTORY];
    bit history_known[UNITS][HISTORY];
    longint history_lo[UNITS][HISTORY];
    longint history_hi[UNITS][HISTORY];
    int history_id[UNITS][HISTORY];
    int history_total[UNITS];
    longint seen_new_first[int];
    longint seen_old_last[int];
    int lookups_checked;
    int lookups_unverifiable;
    int lookups_in_write_window;

    function new(bit with_history = 1'b1);
      keep_history = with_history;
      lookups_checked = 0;
      lookups_unverifiable = 0;
      lookups_in_write_window = 0;
      for (int u = 0; u < UNITS; u++) begin
        unit_value[u] = '0;
        unit_known[u] = 1'b0;
        history_total[u] = 0;
        if (keep_history)
          history_append(u, '0, 1'b0, -2, -1, -1);
      end
      core_reset();
    endfunction

    // Clear table and counters
    function void clear_table();
      for (int u = 0; u < UNITS; u++) begin
        used[u] = 1'b0;
        live[u] = 1'b0;
        live_size[u] = 2'd0;
        count[u] = 16'd0;
        freed_at[u] = -1;
      end
      for (int r = 0; r < ROWS; r++) begin
        bucket[0][r] = '0;
        bucket[1][r] = '0;
      end
      for (int c = 0; c < COUNTERS; c++)
        counter[c] = 0;
    endfunction

    function void core_reset();
      clear_table();
      seed = 32'd0;
      rows_valid = 1'b1;
    endfunction

    function void flush(bit [31:0] new_seed);
      clear_table();
      seed = new_seed;
      rows_valid = 1'b1;
    endfunction

    // Forget the seed: bucket placement is no longer predicted
    function void lose_seed();
      rows_valid = 1'b0;
    endfunction

    function void copy_from(pinner_ref other);
      for (int u = 0; u < UNITS; u++) begin
        unit_value[u] = other.unit_value[u];
        unit_known[u] = other.unit_known[u];
        used[u] = other.used[u];
        freed_at[u] = other.freed_at[u];
        live[u] = other.live[u];
        live_size[u] = other.live_size[u];
        count[u] = other.count[u];
      end
      for (int r = 0; r < ROWS; r++) begin
        bucket[0][r] = other.bucket[0][r];
        bucket[1][r] = other.bucket[1][r];
      end
      rows_valid = other.rows_valid;
      seed = other.seed;
      for (int c = 0; c < COUNTERS; c++)
        counter[c] = other.counter[c];
    endfunction

    function void bump(int slot);
      if (counter[slot] < 65535)
        counter[slot]++;
    endfunction

    // Store history
    function void history_append(int unit, bit [127:0] value, bit known, longint t_lo, longint t_hi, int id);
      int slot;
      slot = history_total[unit] % HISTORY;
      history_value[unit][slot] = value;
      history_known[unit][slot] = known;
      history_lo[unit][slot] = t_lo;
      history_hi[unit][slot] = t_hi;
      history_id[unit][slot] = id;
      history_total[unit]++;
    endfunction

    function void store_write(int unit, bit [127:0] value, longint t_lo, longint t_hi, int id);
      unit_value[unit] = value;
      unit_known[unit] = 1'b1;
      if (keep_history)
        history_append(unit, value, 1'b1, t_lo, t_hi, id);
    endfunction

    // Mark a unit whose content may have changed to an unknown value between t_lo and t_hi
    function void store_unknown(int unit, longint t_lo, longint t_hi);
      unit_value[unit] = '0;
      unit_known[unit] = 1'b0;
      if (keep_history)
        history_append(unit, '0, 1'b0, t_lo, t_hi, -1);
    endfunction

    function bit [511:0] read_template(int index, bit [1:0] size);
      bit [511:0] value;
      value = '0;
      for (int k = 0; k < size_units(size); k++)
        value[128*k +: 128] = unit_value[(index + k) % UNITS];
      return value;
    endfunction

    function bit template_known(int index, bit [1:0] size);
      for (int k = 0; k < size_units(size); k++)
        if (!unit_known[(index + k) % UNITS])
          return 1'b0;
      return 1'b1;
    endfunction

    // Bucket rows
    function int row_fill(int bank, int row);
      return int'(bucket[bank][row][28]) + int'(bucket[bank][row][60]);
    endfunction

    function bit [31:0] entry(int bank, int row, int slot);
      return bucket[bank][row][32*slot +: 32];
    endfunction

    function int bucket_search(bit [511:0] template_data, bit [1:0] size, bit [31:0] hash);
      bit [31:0] e;
      int index;
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < 2; slot++) begin
          e = entry(bank, bank == 0 ? int'(hash[7:0]) : int'(hash[15:8]), slot);
          index = int'(e[25:16]);
          if (e[28] && e[27:26] == size && e[15:0] == hash[31:16])
            if (template_known(index, size) && read_template(index, size) == template_data)
              return index;
        end
      return -1;
    endfunction

    function int content_search(bit [511:0] template_data, bit [1:0] size);
      for (int u = 0; u < UNITS; u++)
        if (live[u] && live_size[u] == size && read_template(u, size) == template_data)
          return u;
      return -1;
    endfunction

    function int find_equal(bit [511:0] template_data, bit [1:0] size);
      if (rows_valid)
        return bucket_search(template_data, size, template_hash(template_data, size, seed));
      return content_search(template_data, size);
    endfunction

    function bit rows_full(bit [31:0] hash);
      return row_fill(0, int'(hash[7:0])) == 2 && row_fill(1, int'(hash[15:8])) == 2;
    endfunction

    function void entry_insert(bit [31:0] hash, int index, bit [1:0] size);
      int bank;
      int row;
      int slot;
      bank = row_fill(1, int'(hash[15:8])) < row_fill(0, int'(hash[7:0])) ? 1 : 0;
      row = bank == 0 ? int'(hash[7:0]) : int'(hash[15:8]);
      slot = bucket[bank][row][28] ? 1 : 0;
      bucket[bank][row][32*slot +: 32] = {3'b000, 1'b1, size, 10'(index), hash[31:16]};
    endfunction

    function bit entry_remove(bit [31:0] hash, int index, bit [1:0] size);
      bit [31:0] e;
      int row;
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < 2; slot++) begin
          row = bank == 0 ? int'(hash[7:0]) : int'(hash[15:8]);
          e = entry(bank, row, slot);
          if (e[28] && e[27:26] == size && int'(e[25:16]) == index) begin
            bucket[bank][row][32*slot +: 32] = '0;
            return 1'b1;
          end
        end
      return 1'b0;
    endfunction

    // Free map
    function bit run_free(int base, bit [1:0] size);
      for (int k = 0; k < size_units(size); k++)
        if (used[base + k])
          return 1'b0;
      return 1'b1;
    endfunction

    function int first_fit(bit [1:0] size);
      int n;
      n = size_units(size);
      for (int base = 0; base < UNITS; base += n)
        if (run_free(base, size))
          return base;
      return -1;
    endfunction

    function int live_count();
      return counter[C_LIVE_TEMPLATES];
    endfunction

    // Predict an install without changing state
    function bit [3:0] predict_install(bit [511:0] template_data, bit [1:0] size);
      bit [31:0] hash;
      if (size == 2'd3)
        return ST_MALFORMED;
      if (find_equal(template_data, size) >= 0)
        return count[find_equal(template_data, size)] == COUNT_MAX ? ST_SATURATED : ST_DUPLICATE;
      hash = template_hash(template_data, size, seed);
      if (rows_valid && rows_full(hash))
        return ST_BUCKET_FULL;
      if (first_fit(size) < 0)
        return ST_FULL;
      return ST_NEW;
    endfunction

    // Run one command in order. With have_result, the design's result is checked and a
    // NEW takes the design's run; without, a NEW takes the first fit.
    function bit apply(pinner_command command, bit have_result, bit [3:0] result_status,
                       bit [9:0] result_index, longint t_response, output bit [3:0] expect_status,
                       output bit [9:0] expect_index, output string why);
      bit [511:0] template_data;
      bit [31:0] hash;
      int n;
      int match;
      int base;
      why = "";
      expect_index = 10'd0;
      n = size_units(command.size);

      // Reject framing errors
      if (command.malformed()) begin
        expect_status = ST_MALFORMED;
        bump(C_ERR_MALFORMED);
        return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
      end

      // Delete
      if (command.op) begin
        base = int'(command.delete_index());
        expect_index = command.delete_index();
        if (!(live[base] && live_size[base] == command.size)) begin
          expect_status = ST_NOT_FOUND;
          bump(C_ERR_NOT_FOUND);
        end else if (count[base] == COUNT_MAX) begin
          expect_status = ST_RELEASED;
        end else begin
          count[base]--;
          if (count[base] != 16'd0) begin
            expect_status = ST_RELEASED;
          end else begin
            expect_status = ST_FREED;
            if (rows_valid) begin
              hash = template_hash(read_template(base, command.size), command.size, seed);
              if (!entry_remove(hash, base, command.size))
                why = $sformatf("model has no bucket entry for live template_data %0d", base);
            end
            for (int k = 0; k < n; k++) begin
              used[base + k] = 1'b0;
              freed_at[base + k] = t_response;
            end
            live[base] = 1'b0;
            counter[C_UNITS_USED] -= n;
            counter[C_LIVE_TEMPLATES]--;
          end
        end
        if (why != "")
          return 1'b0;
        return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
      end

      // Install: equal template first
      template_data = command.template_value();
      hash = template_hash(template_data, command.size, seed);
      match = find_equal(template_data, command.size);
      if (match >= 0) begin
        expect_index = 10'(match);
        if (count[match] == COUNT_MAX) begin
          expect_status = ST_SATURATED;
          bump(C_ERR_SATURATED);
        end else begin
          expect_status = ST_DUPLICATE;
          count[match]++;
        end
        return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
      end

      // Install: both rows full
      if (rows_valid && rows_full(hash)) begin
        expect_status = ST_BUCKET_FULL;
        bump(C_ERR_BUCKET_FULL);
        return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
      end

      // Install: no free aligned run
      if (first_fit(command.size) < 0) begin
        expect_status = ST_FULL;
        bump(C_ERR_FULL);
        return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
      end

      // Install: new template, on the design's run if it is free and aligned
      expect_status = ST_NEW;
      base = first_fit(command.size);
      if (have_result && result_status == ST_NEW) begin
        if (int'(result_index) % n != 0) begin
          why = $sformatf("%s: NEW at %0d is not aligned to %0d units", command.describe(), result_index, n);
          return 1'b0;
        end
        if (!run_free(int'(result_index), command.size)) begin
          why = $sformatf("%s: NEW at %0d, which is not free", command.describe(), result_index);
          return 1'b0;
        end

        // Check first fit: a lower free run is allowed only if a delete still in flight may hold it
        for (int lower = 0; lower < int'(result_index); lower += n)
          if (run_free(lower, command.size)) begin
            bit held;
            held = 1'b0;
            for (int k = 0; k < n; k++)
              if (freed_at[lower + k] >= command.t_first)
                held = 1'b1;
            if (!held) begin
              why = $sformatf("%s: NEW at %0d, but the run at %0d was free first", command.describe(),
                              result_index, lower);
              return 1'b0;
            end
          end
        base = int'(result_index);
      end
      expect_index = 10'(base);
      for (int k = 0; k < n; k++) begin
        used[base + k] = 1'b1;
        store_write(base + k, template_data[128*k +: 128], command.t_last, t_response, command.id);
      end
      live[base] = 1'b1;
      live_size[base] = command.size;
      count[base] = 16'd1;
      if (rows_valid)
        entry_insert(hash, base, command.size);
      counter[C_UNITS_USED] += n;
      counter[C_LIVE_TEMPLATES]++;
      return compare(command, have_result, result_status, result_index, expect_status, expect_index, why);
    endfunction

    function bit compare(pinner_command command, bit have_result, bit [3:0] result_status,
                         bit [9:0] result_index, bit [3:0] expect_status, bit [9:0] expect_index,
                         output string why);
      why = "";
      if (!have_result)
        return 1'b1;
      if (result_status != expect_status || result_index != expect_index) begin
        why = $sformatf("%s: got %s %0d, expected %s %0d", command.describe(),
                        status_name(result_status), result_index, status_name(expect_status), expect_index);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Check one lookup response against the store as it stood when the SRAM read it.
    // A write whose window spans the read may be seen or not, but a template is seen
    // whole or not at all, and never again old once seen new.
    function bit check_lookup(bit [9:0] index, bit [1:0] size, bit [511:0] data, longint t_read,
                              output string why);
      int n;
      int chain[4][HISTORY];
      int chain_length[4];
      bit fits[4][HISTORY];
      int choice[4];
      int combinations;
      int code;
      int valid_count;
      bit consistent;
      bit window;
      int u;
      int slot;
      int newest;
      int oldest;
      int definite;
      int id;
      int agree_seen[int];
      int agree_total[int];
      why = "";
      n = size_units(size);

      // Check the padding
      for (int k = n; k < 4; k++)
        if (data[128*k +: 128] != '0) begin
          why = $sformatf("lookup %0d size %0d: unit %0d past the size is %h", index, size, k, data[128*k +: 128]);
          return 1'b0;
        end
      if (n == 0)
        return 1'b1;

      // Gather the candidate writes of each unit
      window = 1'b0;
      for (int k = 0; k < n; k++) begin
        u = (int'(index) + k) % UNITS;
        newest = history_total[u] - 1;
        oldest = history_total[u] > HISTORY ? history_total[u] - HISTORY : 0;
        definite = -1;
        for (int s = newest; s >= oldest; s--)
          if (history_hi[u][s % HISTORY] < t_read) begin
            definite = s;
            break;
          end
        if (definite < 0) begin
          lookups_unverifiable++;
          return 1'b1;
        end
        chain_length[k] = 0;
        chain[k][chain_length[k]++] = definite;
        for (int s = definite + 1; s <= newest; s++)
          if (history_lo[u][s % HISTORY] < t_read && chain_length[k] < HISTORY) begin
            chain[k][chain_length[k]++] = s;
            window = 1'b1;
          end
        for (int c = 0; c < chain_length[k]; c++) begin
          slot = chain[k][c] % HISTORY;
          fits[k][c] = !history_known[u][slot] || history_value[u][slot] == data[128*k +: 128];
        end
      end
      if (window)
        lookups_in_write_window++;

      // Try every choice of write per unit
      combinations = 1;
      for (int k = 0; k < n; k++)
        combinations *= chain_length[k];
      valid_count = 0;
      for (code = 0; code < combinations; code++) begin
        int rest;
        rest = code;
        consistent = 1'b1;
        for (int k = 0; k < n; k++) begin
          choice[k] = rest % chain_length[k];
          rest = rest / chain_length[k];
          if (!fits[k][choice[k]])
            consistent = 1'b0;
        end
        for (int k = 0; k < n && consistent; k++)
          for (int c = 1; c < chain_length[k] && consistent; c++) begin
            id = history_id[(int'(index) + k) % UNITS][chain[k][c] % HISTORY];
            if (id < 0)
              continue;
            for (int m = k + 1; m < n && consistent; m++)
              for (int d = 1; d < chain_length[m]; d++)
                if (history_id[(int'(index) + m) % UNITS][chain[m][d] % HISTORY] == id)
                  if ((choice[k] >= c) != (choice[m] >= d))
                    consistent = 1'b0;
          end
        if (!consistent)
          continue;
        valid_count++;
        for (int k = 0; k < n; k++)
          for (int c = 1; c < chain_length[k]; c++) begin
            id = history_id[(int'(index) + k) % UNITS][chain[k][c] % HISTORY];
            if (id < 0)
              continue;
            if (!agree_total.exists(id)) begin
              agree_total[id] = 0;
              agree_seen[id] = 0;
            end
            agree_total[id] += 1;
            if (choice[k] >= c)
              agree_seen[id] += 1;
          end
      end
      lookups_checked++;
      if (valid_count == 0) begin
        why = $sformatf("lookup %0d size %0d read at cycle %0d does not match the store:", index, size, t_read);
        for (int k = 0; k < n; k++) begin
          u = (int'(index) + k) % UNITS;
          why = {why, $sformatf("\n  unit %0d got %h", u, data[128*k +: 128])};
          for (int c = 0; c < chain_length[k]; c++) begin
            slot = chain[k][c] % HISTORY;
            why = {why, $sformatf("\n    %s %h written in cycles %0d..%0d by #%0d",
                                  history_known[u][slot] ? "value" : "unknown", history_value[u][slot],
                                  history_lo[u][slot], history_hi[u][slot], history_id[u][slot])};
          end
        end
        return 1'b0;
      end

      // Record writes that every valid choice agrees on, and keep them in time order
      foreach (agree_total[w]) begin
        if (agree_seen[w] == agree_total[w]) begin
          if (seen_old_last.exists(w) && seen_old_last[w] >= t_read) begin
            why = $sformatf("lookup %0d read at cycle %0d sees write #%0d that a later lookup (cycle %0d) missed",
                            index, t_read, w, seen_old_last[w]);
            return 1'b0;
          end
          if (!seen_new_first.exists(w) || seen_new_first[w] > t_read)
            seen_new_first[w] = t_read;
        end else if (agree_seen[w] == 0) begin
          if (seen_new_first.exists(w) && seen_new_first[w] <= t_read) begin
            why = $sformatf("lookup %0d read at cycle %0d misses write #%0d that an earlier lookup (cycle %0d) saw",
                            index, t_read, w, seen_new_first[w]);
            return 1'b0;
          end
          if (!seen_old_last.exists(w) || seen_old_last[w] < t_read)
            seen_old_last[w] = t_read;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
