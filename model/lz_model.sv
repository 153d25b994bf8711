// Untimed bit-exact reference model of Hyrrokkin-LZ
package lz_model_pkg;

  typedef logic [11:0] price_t;

  typedef struct packed {
    logic [8:0]  count;
    logic        taken;
    logic [12:0] taken_len;
    logic [12:0] taken_dist;
    logic        last;
  } chunk_desc_t;

  class lz_tables;
    price_t lit[256];
    price_t len[61];
    price_t slot[26];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      foreach (lit[i]) lit[i] = 12'd128;
      foreach (len[i]) len[i] = price_t'(48 + 2 * i);
      foreach (slot[i]) slot[i] = 12'd96;
    endfunction

    // Indices follow the PRICE registers, and others are ignored
    function void write_entry(int index, price_t value);
      if (index >= 0 && index < 256) lit[index] = value;
      else if (index >= 256 && index < 317) len[index - 256] = value;
      else if (index >= 317 && index < 343) slot[index - 317] = value;
    endfunction

    function price_t read_entry(int index);
      if (index >= 0 && index < 256) return lit[index];
      if (index >= 256 && index < 317) return len[index - 256];
      if (index >= 317 && index < 343) return slot[index - 317];
      return '0;
    endfunction

    function int dist_price(int distance);
      int value;
      int top;
      int slot_index;
      int extra;

      value = distance - 1;
      if (value < 4) begin
        slot_index = value;
        extra = 0;
      end else begin
        top = 2;
        for (int k = 12; k >= 2; k--) begin
          if (value[k]) begin
            top = k;
            break;
          end
        end
        slot_index = 2 * top + int'(value[top-1]);
        extra = top - 1;
      end
      return int'(slot[slot_index]) + 16 * extra;
    endfunction

    function int len_price(int length);
      return int'(len[(length > 64 ? 64 : length) - 4]);
    endfunction
  endclass

  class lz_model;
    lz_tables tables;

    // Results of the last compress_page call
    logic [127:0] words[$];
    chunk_desc_t  chunks[$];
    logic [31:0]  choices[$];
    logic [31:0]  tokens[$];
    logic [63:0]  beat_data[$];
    logic [1:0]   beat_keep[$];
    logic         beat_last[$];

    // Statistics of the last call
    int searched;
    int node_reads;
    int steps;
    int depth_cap_ends;
    int depth_cap_four_writes;
    int taken_matches;
    int equal_to_end_ends;

    // Depth-16 ends that left four or more node words changed
    int four_write_positions[$];

    int verbosity = 0;

    // Page, tree and head table, as left by the last call. A node is indexed by
    // its position, which is its bank q[1:0] and address q[12:2] taken together.
    bit [7:0]  page[8192];
    int        page_length;
    bit [38:0] tree[8192];
    bit [63:0] head[256];
    bit        head_valid[256];

    // Result of the last descent
    protected int report_count;
    protected int report_length[4];
    protected int report_distance[4];
    protected bit found_taken;
    protected int found_length;
    protected int found_distance;

    function new();
      tables = new();
    endfunction

    function bit [9:0] hash_of(int position);
      bit [9:0] b0, b1, b2, b3;

      b0 = {2'b00, page[position]};
      b1 = {page[position + 1], 2'b00};
      b2 = {1'b0, page[position + 2], 1'b0};
      b3 = {2'b00, page[position + 3]};
      return b0 ^ b1 ^ b2 ^ {b3[4:0], b3[9:5]};
    endfunction

    protected function void write_link(int owner, bit right_side, int target);
      bit [12:0] field;

      field = (target < 0) ? 13'd0 : 13'(target);
      if (right_side) begin
        tree[owner][25:13] = field;
        tree[owner][0] = (target >= 0);
      end else begin
        tree[owner][38:26] = field;
        tree[owner][1] = (target >= 0);
      end
    endfunction

    protected function void add_report(int length, int distance);
      if (report_count == 4) begin
        for (int j = 0; j < 3; j++) begin
          report_length[j] = report_length[j + 1];
          report_distance[j] = report_distance[j + 1];
        end
        report_count = 3;
      end
      report_length[report_count] = length;
      report_distance[report_count] = distance;
      report_count++;
    endfunction

    // Insert p and collect its reports
    protected function void search_position(int p);
      bit [9:0]  hash;
      bit [63:0] head_word;
      bit [15:0] root;
      int        candidate;
      int        small_owner, large_owner;
      bit        small_right, large_right;
      int        best, depth, limit, span, length;
      bit [38:0] word;
      int        left_child, right_child;
      int        touched_node[17];
      bit [38:0] touched_word[17];
      int        touched_count;
      int        changed;

      report_count = 0;
      found_taken = 0;
      found_length = 0;
      found_distance = 0;
      searched++;

      // Head table read and replace
      hash = hash_of(p);
      head_word = head_valid[hash[9:2]] ? head[hash[9:2]] : 64'd0;
      root = head_word[16 * hash[1:0] +: 16];
      candidate = root[15] ? int'(root[12:0]) : -1;
      head_word[16 * hash[1:0] +: 16] = {1'b1, 2'b00, 13'(p)};
      head[hash[9:2]] = head_word;
      head_valid[hash[9:2]] = 1'b1;

      // Descent
      small_owner = p;
      small_right = 1'b0;
      large_owner = p;
      large_right = 1'b1;
      best = 3;
      depth = 0;
      limit = page_length - p;
      span = (limit < 64) ? limit : 64;
      touched_node[0] = p;
      touched_word[0] = tree[p];
      touched_count = 1;

      forever begin
        if (candidate < 0) begin
          write_link(small_owner, small_right, -1);
          write_link(large_owner, large_right, -1);
          break;
        end

        if (depth == 16) begin
          write_link(small_owner, small_right, -1);
          write_link(large_owner, large_right, -1);
          depth_cap_ends++;
          // Count every word that the descent left different, p's own included
          changed = 0;
          for (int k = 0; k < touched_count; k++)
            if (tree[touched_node[k]] != touched_word[k]) changed++;
          if (changed >= 4) begin
            depth_cap_four_writes++;
            four_write_positions.push_back(p);
          end
          if (verbosity > 1)
            $display("lz_model: depth cap at %0d, %0d node words changed", p, changed);
          break;
        end

        depth++;
        node_reads++;
        word = tree[candidate];
        touched_node[touched_count] = candidate;
        touched_word[touched_count] = word;
        touched_count++;
        left_child = word[1] ? int'(word[38:26]) : -1;
        right_child = word[0] ? int'(word[25:13]) : -1;

        // Compare, 32 bytes a step
        length = 0;
        while (length < span && page[candidate + length] == page[p + length]) length++;
        steps += (length >= 32 && limit > 32) ? 2 : 1;

        if (length == limit || length == 64) begin
          // Extension steps take 32 bytes each from byte 64, the last one ending at
          // the first difference or at the page end.
          if (length == 64 && limit > 64) begin
            while (p + length < page_length && page[candidate + length] == page[p + length])
              length++;
            if (length < limit) steps += (length - 64) / 32 + 1;
            else steps += (limit - 64 + 31) / 32;
          end
          if (length > best) begin
            add_report(length, p - candidate);
            best = length;
          end

          // p replaces the candidate
          write_link(small_owner, small_right, left_child);
          write_link(large_owner, large_right, right_child);
          if (length >= 64) begin
            found_taken = 1;
            found_length = length;
            found_distance = p - candidate;
            taken_matches++;
          end else begin
            equal_to_end_ends++;
          end
          break;
        end

        if (length > best) begin
          add_report(length, p - candidate);
          best = length;
        end

        if (page[candidate + length] < page[p + length]) begin
          write_link(small_owner, small_right, candidate);
          small_owner = candidate;
          small_right = 1'b1;
          candidate = right_child;
        end else begin
          write_link(large_owner, large_right, candidate);
          large_owner = candidate;
          large_right = 1'b0;
          candidate = left_child;
        end
      end

      if (verbosity > 2)
        $display("lz_model: p=%0d depth=%0d reports=%0d taken=%0b len=%0d dist=%0d",
                 p, depth, report_count, found_taken, found_length, found_distance);
    endfunction

    protected function logic [127:0] list_word(int position);
      logic [127:0] word;

      word = '0;
      word[7:0] = page[position];
      word[10:8] = 3'(report_count);
      for (int j = 0; j < report_count; j++) begin
        word[12 + 26 * j +: 13] = 13'(report_length[j]);
        word[25 + 26 * j +: 13] = 13'(report_distance[j]);
      end
      return word;
    endfunction

    function logic [31:0] match_token(int length, int distance);
      return {1'b1, 13'(length - 1), 5'd0, 13'(distance)};
    endfunction

    // Backward pass over one chunk
    protected function void price_chunk(int first, int count);
      int           cost[257];
      logic [127:0] word;
      int           kept, best_price, price, length, distance, previous;
      logic [31:0]  best_token;

      cost[count] = 0;
      for (int r = count - 1; r >= 0; r--) begin
        word = words[first + r];
        best_price = int'(tables.lit[word[7:0]]) + cost[r + 1];
        best_token = {24'd0, word[7:0]};
        kept = int'(word[10:8]);
        previous = 3;

        // Candidates in increasing number, so an equal price goes to the later one
        for (int j = 0; j < kept; j++) begin
          distance = int'(word[25 + 26 * j +: 13]);
          for (int side = 0; side < 2; side++) begin
            length = (side == 0) ? previous + 1 : int'(word[12 + 26 * j +: 13]);
            if (length > count - r) length = count - r;
            if (length < 4) continue;
            price = tables.len_price(length) + tables.dist_price(distance) + cost[r + length];
            if (price <= best_price) begin
              best_price = price;
              best_token = match_token(length, distance);
            end
          end
          previous = int'(word[12 + 26 * j +: 13]);
        end

        cost[r] = best_price;
        choices[first + r] = best_token;
      end
    endfunction

    protected function void trace_chunk(int first, chunk_desc_t chunk);
      int          r;
      logic [31:0] token;

      r = 0;
      while (r < int'(chunk.count)) begin
        token = choices[first + r];
        tokens.push_back(token);
        r += token[31] ? int'(token[30:18]) + 1 : 1;
      end
      if (chunk.taken)
        tokens.push_back(match_token(int'(chunk.taken_len), int'(chunk.taken_dist)));
    endfunction

    protected function void pack_beats();
      int count;

      count = tokens.size();
      if (count == 0) begin
        beat_data.push_back('0);
        beat_keep.push_back(2'b00);
        beat_last.push_back(1'b1);
        return;
      end
      for (int k = 0; k < count; k += 2) begin
        if (k + 1 < count) begin
          beat_data.push_back({tokens[k + 1], tokens[k]});
          beat_keep.push_back(2'b11);
        end else begin
          beat_data.push_back({32'd0, tokens[k]});
          beat_keep.push_back(2'b01);
        end
        beat_last.push_back(k + 2 >= count);
      end
    endfunction

    function void compress_page(input byte unsigned data[], input int length);
      int          start, position, first, next;
      chunk_desc_t chunk;

      // Clear results and page state
      words.delete();
      chunks.delete();
      choices.delete();
      tokens.delete();
      beat_data.delete();
      beat_keep.delete();
      beat_last.delete();
      four_write_positions.delete();
      searched = 0;
      node_reads = 0;
      steps = 0;
      depth_cap_ends = 0;
      depth_cap_four_writes = 0;
      taken_matches = 0;
      equal_to_end_ends = 0;
      foreach (tree[i]) tree[i] = '0;
      foreach (head[i]) head[i] = '0;
      foreach (head_valid[i]) head_valid[i] = 1'b0;
      foreach (page[i]) page[i] = '0;

      page_length = (length < 0) ? 0 : (length > 8192 ? 8192 : length);
      for (int i = 0; i < page_length && i < data.size(); i++) page[i] = data[i];

      // Empty page
      if (page_length == 0) begin
        chunk = '0;
        chunk.last = 1'b1;
        chunks.push_back(chunk);
        pack_beats();
        return;
      end

      // Chunks
      start = 0;
      while (start < page_length) begin
        first = words.size();
        chunk = '0;
        position = start;
        while (position < page_length && position - start < 256) begin
          if (position + 4 <= page_length) begin
            search_position(position);
            if (found_taken) begin
              chunk.taken = 1'b1;
              chunk.taken_len = 13'(found_length);
              chunk.taken_dist = 13'(found_distance);
              break;
            end
          end else begin
            report_count = 0;
          end
          words.push_back(list_word(position));
          choices.push_back('0);
          position++;
        end

        chunk.count = 9'(position - start);
        next = chunk.taken ? position + found_length : position;
        chunk.last = (next == page_length);
        chunks.push_back(chunk);
        if (verbosity > 0)
          $display("lz_model: chunk at %0d count=%0d taken=%0b last=%0b",
                   start, position - start, chunk.taken, chunk.last);

        price_chunk(first, position - start);
        trace_chunk(first, chunk);
        start = next;
      end

      pack_beats();
    endfunction
  endclass

endpackage
