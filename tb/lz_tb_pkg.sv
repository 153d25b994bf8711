// Page generators and page records for the hyrrokkin_lz testbench
package lz_tb_pkg;

  typedef byte unsigned bytes_t[];

  // xorshift32, the generator of the throughput workload
  class lz_prng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      return next() % bound;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return (next() % 100) < chance;
    endfunction
  endclass

  // One page as the DMA sends it, and what the model expects back
  class page_job;
    int          id = 0;
    string       name;
    logic [255:0] beat_data[$];
    logic [31:0] beat_keep[$];
    bit          beat_last[$];

    // Bytes the block takes as the page, after the byte count and size rules
    bytes_t      bytes;
    bit          oversize = 0;
    bit          keep_error = 0;

    logic [63:0] expect_data[$];
    logic [1:0]  expect_keep[$];
    logic        expect_last[$];
    int          received = 0;
    bit          input_done = 0;
    bit          page_ended = 0;

    int          taken_matches = 0;
    int          depth_cap_ends = 0;
    int          depth_cap_four_writes = 0;
    int          equal_to_end_ends = 0;
    bit          ends_taken = 0;

    function new(string name);
      this.name = name;
    endfunction
  endclass

  function automatic bit keep_is_legal(logic [31:0] keep, bit last);
    if (!last) return keep == 32'hFFFF_FFFF;
    return (keep & (keep + 32'd1)) == 0;
  endfunction

  function automatic int keep_count(logic [31:0] keep, bit last);
    int count = 0;
    if (!last) return 32;
    while (count < 32 && keep[count]) count++;
    return count;
  endfunction

  // Legal beats carrying the given bytes. The unused bytes of a short last
  // beat are filled with noise, which the block must ignore.
  function automatic page_job page_from_bytes(string name, bytes_t data, lz_prng noise);
    page_job page = new(name);
    int beats = (data.size() + 31) / 32;
    if (beats == 0) beats = 1;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] word;
      int count = data.size() - 32 * b;
      if (count > 32) count = 32;
      for (int k = 0; k < 32; k++)
        word[8*k +: 8] = (k < count) ? data[32*b + k] : 8'(noise.next());
      page.beat_data.push_back(word);
      page.beat_keep.push_back((count >= 32) ? 32'hFFFF_FFFF : (32'h1 << count) - 32'h1);
      page.beat_last.push_back(b == beats - 1);
    end
    page.bytes = data;
    return page;
  endfunction

  // Beats with any keep pattern. Beat b carries source bytes 32b..32b+31, and
  // the bytes of the page follow from the byte count and oversize rules. The
  // keep check covers the discarded beats of an oversize page too.
  function automatic page_job page_from_keeps(string name, bytes_t source, logic [31:0] keeps[$]);
    page_job page = new(name);
    int length = 0;
    for (int b = 0; b < keeps.size(); b++) begin
      logic [255:0] word;
      bit last = (b == keeps.size() - 1);
      for (int k = 0; k < 32; k++)
        word[8*k +: 8] = (32*b + k < source.size()) ? source[32*b + k] : 8'h00;
      page.beat_data.push_back(word);
      page.beat_keep.push_back(keeps[b]);
      page.beat_last.push_back(last);
      if (!keep_is_legal(keeps[b], last)) page.keep_error = 1;
      if (b < 256) length += keep_count(keeps[b], last);
    end
    if (keeps.size() > 256) begin
      page.oversize = 1;
      length = 8192;
    end
    page.bytes = new[length];
    for (int i = 0; i < length; i++) page.bytes[i] = source[i];
    return page;
  endfunction

  // Workload pages (specification, throughput workload)
  function automatic bytes_t text_page();
    lz_prng gen = new(32'h1);
    byte unsigned vocabulary[128][10];
    int word_length[128];
    bytes_t page = new[8192];
    int filled = 0;
    int count = 0;
    int gap;

    for (int w = 0; w < 128; w++) begin
      word_length[w] = 2 + gen.below(8);
      for (int k = 0; k < word_length[w]; k++) vocabulary[w][k] = 8'("a" + gen.below(26));
    end

    gap = 8 + gen.below(8);
    while (filled < 8192) begin
      int first = gen.below(128);
      int second = gen.below(128);
      int index = (first * second) / 128;
      for (int k = 0; k < word_length[index] && filled < 8192; k++) page[filled++] = vocabulary[index][k];
      count++;
      if (count == gap) begin
        if (gen.below(2) == 0) begin
          if (filled < 8192) page[filled++] = ".";
          if (filled < 8192) page[filled++] = " ";
        end else begin
          if (filled < 8192) page[filled++] = ",";
          if (filled < 8192) page[filled++] = 8'h0A;
        end
        count = 0;
        gap = 8 + gen.below(8);
      end else if (filled < 8192) begin
        page[filled++] = " ";
      end
    end
    return page;
  endfunction

  function automatic bytes_t record_page();
    lz_prng gen = new(32'h2);
    byte unsigned names[16][16];
    longint unsigned stamp = 64'd1_700_000_000;
    bytes_t page = new[8192];

    for (int n = 0; n < 16; n++) begin
      int length = 6 + gen.below(10);
      for (int k = 0; k < 16; k++) names[n][k] = (k < length) ? 8'("a" + gen.below(26)) : " ";
    end

    for (int record = 0; record < 128; record++) begin
      int base = 64 * record;
      int name;
      int amount;
      if (record > 0) stamp += 1 + gen.below(64);
      name = gen.below(16);
      for (int k = 0; k < 4; k++) page[base + k] = 8'(record >> (8 * k));
      for (int k = 0; k < 8; k++) page[base + 4 + k] = 8'(stamp >> (8 * k));
      for (int k = 0; k < 16; k++) page[base + 12 + k] = names[name][k];
      page[base + 28] = 8'("A" + gen.below(4));
      for (int k = 29; k < 32; k++) page[base + k] = 0;
      amount = gen.below(1_000_000);
      for (int k = 15; k >= 0; k--) begin
        page[base + 32 + k] = 8'("0" + amount % 10);
        amount /= 10;
      end
      for (int k = 48; k < 64; k++) page[base + k] = " ";
    end
    return page;
  endfunction

  function automatic bytes_t repetitive_page();
    lz_prng gen = new(32'h3);
    byte unsigned pattern[40];
    bytes_t page = new[8192];

    foreach (pattern[k]) pattern[k] = 8'(gen.below(256));
    for (int i = 0; i < 8192; i++) page[i] = pattern[i % 40];

    // Both draws are made for every byte.
    for (int i = 0; i < 8192; i++) begin
      int unsigned hit = gen.below(512);
      int unsigned value = gen.below(256);
      if (hit == 0) page[i] = 8'(value);
    end
    for (int i = 7168; i < 8192; i++) page[i] = 0;
    return page;
  endfunction

  function automatic bytes_t incompressible_page();
    lz_prng gen = new(32'h4);
    bytes_t page = new[8192];
    for (int i = 0; i < 8192; i++) page[i] = 8'(gen.below(256));
    return page;
  endfunction

  // Copies of a 2 KB block over a few symbols, each later copy with scattered
  // changes. Positions 2048 apart then often meet on one descent, with nodes
  // on both sides of the searched string.
  function automatic bytes_t block_copies_page(bit [31:0] seed, int copies, int alphabet, int spacing);
    lz_prng gen = new(seed);
    bytes_t block = new[2048];
    bytes_t page = new[2048 * copies];
    foreach (block[i]) block[i] = 8'(gen.below(alphabet));
    for (int c = 0; c < copies; c++) begin
      for (int i = 0; i < 2048; i++) page[2048 * c + i] = block[i];
      if (c > 0)
        for (int i = gen.below(spacing); i < 2048; i += gen.between(spacing / 2, spacing))
          page[2048 * c + i] = 8'(gen.below(alphabet));
    end
    return page;
  endfunction

  // Random pages
  function automatic bytes_t noise_bytes(lz_prng gen, int length, int alphabet);
    bytes_t page = new[length];
    for (int i = 0; i < length; i++) page[i] = 8'(gen.below(alphabet));
    return page;
  endfunction

  // Literal stretches, copies of earlier bytes (some altered), runs of one byte
  function automatic bytes_t mixed_bytes(lz_prng gen, int length);
    bytes_t page = new[length];
    int filled = 0;
    while (filled < length) begin
      int kind = gen.below(10);
      int span;
      if (kind < 4 || filled < 8) begin
        int alphabet = gen.percent(50) ? 256 : gen.between(2, 16);
        span = gen.between(1, 48);
        for (int k = 0; k < span && filled < length; k++) page[filled++] = 8'(gen.below(alphabet));
      end else if (kind < 9) begin
        int distance = gen.between(1, filled);
        span = gen.percent(20) ? gen.between(64, 300) : gen.between(3, 70);
        for (int k = 0; k < span && filled < length; k++) begin
          page[filled] = page[filled - distance];
          if (gen.percent(2)) page[filled] = 8'(gen.below(256));
          filled++;
        end
      end else begin
        byte unsigned value = gen.percent(50) ? 8'h00 : 8'(gen.below(256));
        span = gen.between(5, 63);
        for (int k = 0; k < span && filled < length; k++) page[filled++] = value;
      end
    end
    return page;
  endfunction

  function automatic bytes_t join_bytes(bytes_t head, bytes_t tail);
    bytes_t page = new[head.size() + tail.size()];
    foreach (head[i]) page[i] = head[i];
    foreach (tail[i]) page[head.size() + i] = tail[i];
    return page;
  endfunction

  function automatic bytes_t repeat_bytes(byte unsigned value, int length);
    bytes_t page = new[length];
    foreach (page[i]) page[i] = value;
    return page;
  endfunction

  function automatic bytes_t rotate_bytes(bytes_t source, int shift);
    bytes_t page = new[source.size()];
    foreach (page[i]) page[i] = source[(i + shift) % source.size()];
    return page;
  endfunction

  function automatic bytes_t slice_bytes(bytes_t source, int start, int length);
    bytes_t page = new[length];
    foreach (page[i]) page[i] = source[start + i];
    return page;
  endfunction

endpackage
