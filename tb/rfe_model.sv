// Raster front end reference model

package rfe_model_pkg;

  // Array size
  localparam int CLUSTERS = 8;
  localparam int TILES = 8;
  localparam int BANKS = 8;
  localparam int BANK_LATENCY = 2;
  localparam int DEFAULT_BEATS = 6;

  // Blocks tested per walker cycle, the tile's sizing parameter
  localparam int EVALUATORS = 3;

  typedef logic [143:0] record_t;
  typedef logic [95:0] block_t;
  typedef logic [191:0] map_t;

  typedef struct {
    longint a[3];
    longint b[3];
    longint c[3];
    longint area;
    bit back;
    bit culled;
  } edges_t;

  // Geometry, formats and the bank contents
  class rfe_geometry;

    // Pack a record
    static function record_t make_record(input int v0x, input int v0y, input int v1x, input int v1y,
                                         input int v2x, input int v2y, input int tx0, input int ty0,
                                         input int tx1, input int ty1, input int slot, input bit eob);
      record_t record;
      record = '0;
      record[15:0] = 16'(v0x);
      record[31:16] = 16'(v0y);
      record[47:32] = 16'(v1x);
      record[63:48] = 16'(v1y);
      record[79:64] = 16'(v2x);
      record[95:80] = 16'(v2y);
      record[101:96] = 6'(tx0);
      record[107:102] = 6'(ty0);
      record[113:108] = 6'(tx1);
      record[119:114] = 6'(ty1);
      record[135:120] = 16'(slot);
      record[136] = eob;
      return record;
    endfunction

    // Record fields
    static function int vertex_x(input record_t record, input int i);
      return int'(record[32 * i +: 16]);
    endfunction

    static function int vertex_y(input record_t record, input int i);
      return int'(record[32 * i + 16 +: 16]);
    endfunction

    static function int record_slot(input record_t record);
      return int'(record[135:120]);
    endfunction

    static function bit record_eob(input record_t record);
      return record[136];
    endfunction

    static function bit box_empty(input record_t record);
      return (record[101:96] > record[113:108]) || (record[107:102] > record[119:114]);
    endfunction

    // Default map
    static function map_t default_map();
      map_t map;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          map[3 * (8 * y + x) +: 3] = 3'((x + 2 * y) % 8);
        end
      end
      return map;
    endfunction

    static function int map_entry(input map_t map, input int x, input int y);
      return int'(map[3 * (8 * (y % 8) + (x % 8)) +: 3]);
    endfunction

    // Ownership mask of one tile
    static function logic [63:0] tile_mask(input map_t map, input int tile);
      logic [63:0] mask;
      for (int entry = 0; entry < 64; entry++) begin
        mask[entry] = (int'(map[3 * entry +: 3]) == tile);
      end
      return mask;
    endfunction

    // Column or row mask of a box side
    static function logic [7:0] side_mask(input int low, input int high);
      logic [7:0] mask;
      mask = '0;
      if (high - low >= 7) begin
        return 8'hFF;
      end
      for (int i = low; i <= high; i++) begin
        mask[i % 8] = 1'b1;
      end
      return mask;
    endfunction

    // Destination tiles of a box
    static function logic [7:0] destinations(input record_t record, input map_t map);
      logic [7:0] columns;
      logic [7:0] rows;
      logic [7:0] tiles;
      tiles = '0;
      if (box_empty(record)) begin
        return tiles;
      end
      columns = side_mask(int'(record[101:96]), int'(record[113:108]));
      rows = side_mask(int'(record[107:102]), int'(record[119:114]));
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          if (columns[x] && rows[y]) begin
            tiles[map_entry(map, x, y)] = 1'b1;
          end
        end
      end
      return tiles;
    endfunction

    // Edge setup
    static function edges_t setup(input record_t record);
      edges_t edges;
      longint x[3];
      longint y[3];
      longint area;
      for (int i = 0; i < 3; i++) begin
        x[i] = longint'(vertex_x(record, i));
        y[i] = longint'(vertex_y(record, i));
      end
      area = 0;
      for (int i = 0; i < 3; i++) begin
        int j;
        j = (i + 1) % 3;
        edges.a[i] = y[i] - y[j];
        edges.b[i] = x[j] - x[i];
        edges.c[i] = x[i] * y[j] - x[j] * y[i];
        area += edges.c[i];
      end
      edges.culled = (area == 0);
      edges.back = (area < 0);
      edges.area = (area < 0) ? -area : area;

      // Turn back-facing triangles so that inside is positive
      if (edges.back) begin
        for (int i = 0; i < 3; i++) begin
          edges.a[i] = -edges.a[i];
          edges.b[i] = -edges.b[i];
          edges.c[i] = -edges.c[i];
        end
      end
      return edges;
    endfunction

    // Block record
    static function block_t make_block(input int seq, input longint area, input logic [2:0] accept,
                                       input bit back, input bit eob, input bit empty, input bit last,
                                       input int beats, input int cluster, input int bx, input int by,
                                       input int slot);
      block_t block;
      block[13:0] = 14'(seq);
      block[46:14] = 33'(area);
      block[49:47] = accept;
      block[50] = &accept;
      block[51] = back;
      block[52] = eob;
      block[53] = empty;
      block[54] = last;
      block[58:55] = 4'(beats);
      block[61:59] = 3'(cluster);
      block[70:62] = 9'(by);
      block[79:71] = 9'(bx);
      block[95:80] = 16'(slot);
      return block;
    endfunction

    static function string block_text(input block_t block);
      return $sformatf({"seq=%0d area=%0d accept=%b full=%b back=%b eob=%b empty=%b last=%b beats=%0d ",
                        "cluster=%0d by=%0d bx=%0d slot=%0d"}, block[13:0], block[46:14], block[49:47], block[50],
                       block[51], block[52], block[53], block[54], block[58:55], block[61:59], block[70:62],
                       block[79:71], block[95:80]);
    endfunction

    // Bank of one attribute beat
    static function int beat_bank(input int slot, input int beat);
      return (slot + beat) % BANKS;
    endfunction

    // Beat contents held by the bank model
    static function logic [63:0] beat_data(input int bank, input int slot, input int beat);
      logic [63:0] value;
      value = {32'h5A17_0000 | 32'(bank << 8) | 32'(beat), 16'(slot), 16'(slot) ^ 16'hC3A5};
      value = value * 64'h9E37_79B9_7F4A_7C15;
      value = value ^ (value >> 29);
      return value;
    endfunction

    // Block box of a triangle, clipped to the record's box
    static function void block_box(input record_t record, output int bx0, output int bx1, output int by0,
                                   output int by1);
      longint xmin;
      longint xmax;
      longint ymin;
      longint ymax;
      xmin = longint'(vertex_x(record, 0));
      xmax = xmin;
      ymin = longint'(vertex_y(record, 0));
      ymax = ymin;
      for (int i = 1; i < 3; i++) begin
        if (vertex_x(record, i) < xmin) xmin = vertex_x(record, i);
        if (vertex_x(record, i) > xmax) xmax = vertex_x(record, i);
        if (vertex_y(record, i) < ymin) ymin = vertex_y(record, i);
        if (vertex_y(record, i) > ymax) ymax = vertex_y(record, i);
      end
      bx0 = int'(xmin >> 7);
      bx1 = int'(xmax >> 7);
      by0 = int'(ymin >> 7);
      by1 = int'(ymax >> 7);
      if (bx0 < 8 * int'(record[101:96])) bx0 = 8 * int'(record[101:96]);
      if (bx1 > 8 * int'(record[113:108]) + 7) bx1 = 8 * int'(record[113:108]) + 7;
      if (by0 < 8 * int'(record[107:102])) by0 = 8 * int'(record[107:102]);
      if (by1 > 8 * int'(record[119:114]) + 7) by1 = 8 * int'(record[119:114]) + 7;
    endfunction

    static function bit block_owned(input logic [63:0] mask, input int bx, input int by);
      return mask[((by >> 3) % 8) * 8 + ((bx >> 3) % 8)];
    endfunction

    // Walker cycles of one triangle in one tile
    // late_next is set when the walk ends on a screen tile that the tile does not own and that
    // holds more than EVALUATORS blocks of the row, which delays the next walk by a cycle.
    static function int walk_cycles(input record_t record, input logic [63:0] mask, output bit late_next);
      edges_t edges;
      int bx0;
      int bx1;
      int by0;
      int by1;
      int first_x;
      int last_x;
      int first_y;
      int last_y;
      int cycles;
      bit owned[4];
      bit keep_left;
      bit keep_right;
      bit top_owned;
      bit bottom_owned;

      late_next = 0;
      edges = setup(record);
      if (edges.culled) begin
        return 1;
      end
      block_box(record, bx0, bx1, by0, by1);
      if (bx0 > bx1 || by0 > by1) begin
        return 1;
      end

      // Trim a box of at most 2 x 2 screen tiles by a column, then a row, of no owned screen tile
      first_x = bx0;
      last_x = bx1;
      first_y = by0;
      last_y = by1;
      if ((bx1 >> 3) - (bx0 >> 3) <= 1 && (by1 >> 3) - (by0 >> 3) <= 1) begin
        owned[0] = block_owned(mask, bx0, by0);
        owned[1] = block_owned(mask, bx1, by0);
        owned[2] = block_owned(mask, bx0, by1);
        owned[3] = block_owned(mask, bx1, by1);
        keep_left = owned[0] || owned[2] || !(owned[1] || owned[3]);
        keep_right = owned[1] || owned[3] || !(owned[0] || owned[2]);
        top_owned = (keep_left && owned[0]) || (keep_right && owned[1]);
        bottom_owned = (keep_left && owned[2]) || (keep_right && owned[3]);
        if (!keep_left) first_x = (bx1 >> 3) * 8;
        if (!keep_right) last_x = (bx0 >> 3) * 8 + 7;
        if ((by1 >> 3) != (by0 >> 3) && !top_owned && bottom_owned) first_y = (by1 >> 3) * 8;
        if ((by1 >> 3) != (by0 >> 3) && !bottom_owned && top_owned) last_y = (by0 >> 3) * 8 + 7;
      end

      // Count groups of blocks in owned screen tiles, and one cycle for each other screen tile
      cycles = 0;
      for (int by = first_y; by <= last_y; by++) begin
        int bx;
        bx = first_x;
        while (bx <= last_x) begin
          int segment_end;
          segment_end = (bx | 7) < last_x ? (bx | 7) : last_x;
          if (block_owned(mask, bx, by)) begin
            cycles += (segment_end - bx + EVALUATORS) / EVALUATORS;
            late_next = 0;
          end else begin
            cycles += 1;
            late_next = (segment_end - bx + 1 > EVALUATORS);
          end
          bx = segment_end + 1;
        end
      end
      return cycles;
    endfunction

    // Block walk of one triangle in one tile
    static function void walk(input record_t record, input logic [63:0] mask, input int seq,
                              input int beats, input int cluster, inout block_t blocks[$]);
      edges_t edges;
      int bx0;
      int bx1;
      int by0;
      int by1;
      int found;
      int slot;
      bit eob;

      edges = setup(record);
      slot = record_slot(record);
      eob = record_eob(record);
      found = 0;

      // Cull zero-area triangles
      if (edges.culled) begin
        blocks.push_back(make_block(seq, 0, 3'b000, 1'b0, eob, 1'b1, 1'b1, beats, cluster, 0, 0, slot));
        return;
      end

      // Walk the owned blocks row by row
      block_box(record, bx0, bx1, by0, by1);
      for (int by = by0; by <= by1; by++) begin
        for (int bx = bx0; bx <= bx1; bx++) begin
          int entry;
          bit covered;
          logic [2:0] accept;
          longint x0;
          longint y0;
          entry = ((by >> 3) % 8) * 8 + ((bx >> 3) % 8);
          if (!mask[entry]) continue;
          x0 = longint'(bx) * 128;
          y0 = longint'(by) * 128;
          covered = 1'b1;
          for (int i = 0; i < 3; i++) begin
            longint reject;
            longint inner;
            reject = edges.a[i] * ((edges.a[i] >= 0) ? x0 + 128 : x0)
                   + edges.b[i] * ((edges.b[i] >= 0) ? y0 + 128 : y0) + edges.c[i];
            inner = edges.a[i] * ((edges.a[i] >= 0) ? x0 : x0 + 128)
                  + edges.b[i] * ((edges.b[i] >= 0) ? y0 : y0 + 128) + edges.c[i];
            if (reject < 0) covered = 1'b0;
            accept[i] = (inner >= 0);
          end
          if (covered) begin
            blocks.push_back(make_block(seq, edges.area, accept, edges.back, eob, 1'b0, 1'b0, beats, cluster,
                                        bx, by, slot));
            found++;
          end
        end
      end

      // Mark the last block, or stand in an empty record
      if (found == 0) begin
        blocks.push_back(make_block(seq, edges.area, 3'b000, edges.back, eob, 1'b1, 1'b1, beats, cluster, 0, 0,
                                    slot));
      end else begin
        blocks[blocks.size() - 1][54] = 1'b1;
      end
    endfunction

  endclass

  typedef class rfe_entry;
  typedef class rfe_batch;

  // One expected attribute beat
  class rfe_beat;
    logic [63:0] data;
    int slot;
    int beat;
    bit last;
    bit presented;
    bit returned;
    longint request_cycle;
    rfe_entry entry;
  endclass

  // One accepted record
  class rfe_entry;
    record_t data;
    int cluster;
    map_t map;
    int beats;
    logic [7:0] taken;
    int outstanding;
    rfe_batch batch;
  endclass

  // One batch of a cluster
  class rfe_batch;
    int cluster;
    int index;
    bit closed;
    int outstanding;
    int records;
  endclass

  // Expected streams of one tile
  class rfe_tile_model;
    int token;
    int position[CLUSTERS];
    int seq;
    block_t blocks[$];
    rfe_beat beats[$];
    rfe_beat requests[$];

    function new();
      clear();
    endfunction

    function void clear();
      token = 0;
      seq = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        position[c] = 0;
      end
      blocks.delete();
      beats.delete();
      requests.delete();
    endfunction
  endclass

  // Distribution, tiles and release
  class rfe_model;
    map_t active_map;
    int active_beats;
    rfe_entry records[CLUSTERS][$];
    rfe_batch batches[CLUSTERS][$];
    int released[CLUSTERS];
    rfe_tile_model tiles[TILES];
    longint accepted;

    function new();
      for (int t = 0; t < TILES; t++) begin
        tiles[t] = new();
      end
      reset_core();
    endfunction

    // Core reset
    function void reset_core();
      active_map = rfe_geometry::default_map();
      active_beats = DEFAULT_BEATS;
      accepted = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        records[c].delete();
        batches[c].delete();
        released[c] = 0;
      end
      for (int t = 0; t < TILES; t++) begin
        tiles[t].clear();
      end
    endfunction

    // Record taken from a cluster link
    function void accept(input int cluster, input record_t data);
      rfe_entry entry;
      rfe_batch batch;
      accepted++;
      if (batches[cluster].size() == 0 || batches[cluster][$].closed) begin
        batch = new();
        batch.cluster = cluster;
        batch.index = batches[cluster].size();
        batch.closed = 0;
        batch.outstanding = 0;
        batch.records = 0;
        batches[cluster].push_back(batch);
      end
      batch = batches[cluster][$];
      entry = new();
      entry.data = data;
      entry.cluster = cluster;
      entry.map = active_map;
      entry.beats = active_beats;
      entry.taken = rfe_geometry::destinations(data, active_map);
      entry.outstanding = $countones(entry.taken);
      entry.batch = batch;
      batch.outstanding += entry.outstanding;
      batch.records++;
      if (rfe_geometry::record_eob(data)) begin
        batch.closed = 1;
      end
      if (entry.taken != 0 || rfe_geometry::record_eob(data)) begin
        records[cluster].push_back(entry);
      end
    endfunction

    // Next triangle of a tile, in token order
    function bit pull(input int tile);
      rfe_tile_model model;
      model = tiles[tile];
      forever begin
        rfe_entry entry;
        int cluster;
        cluster = model.token;
        if (model.position[cluster] >= records[cluster].size()) begin
          return 0;
        end
        entry = records[cluster][model.position[cluster]];
        model.position[cluster]++;
        if (rfe_geometry::record_eob(entry.data)) begin
          model.token = (cluster + 1) % CLUSTERS;
        end
        if (entry.taken[tile]) begin
          expand(tile, entry);
          return 1;
        end
      end
    endfunction

    // Expected blocks, requests and beats of one triangle
    function void expand(input int tile, input rfe_entry entry);
      rfe_tile_model model;
      logic [63:0] mask;
      int slot;
      model = tiles[tile];
      slot = rfe_geometry::record_slot(entry.data);
      mask = rfe_geometry::tile_mask(entry.map, tile);
      rfe_geometry::walk(entry.data, mask, model.seq, entry.beats, entry.cluster, model.blocks);
      for (int k = 0; k < entry.beats; k++) begin
        rfe_beat beat;
        beat = new();
        beat.slot = slot;
        beat.beat = k;
        beat.data = rfe_geometry::beat_data(rfe_geometry::beat_bank(slot, k), slot, k);
        beat.last = (k == entry.beats - 1);
        beat.presented = 0;
        beat.request_cycle = -1;
        beat.entry = entry;
        model.beats.push_back(beat);
        model.requests.push_back(beat);
      end
      model.seq = (model.seq + 1) % 16384;
    endfunction

    // Check a block record leaving a tile
    function string take_block(input int tile, input block_t got);
      block_t expected;
      if (tiles[tile].blocks.size() == 0) begin
        void'(pull(tile));
      end
      if (tiles[tile].blocks.size() == 0) begin
        return $sformatf("tile %0d sent an unexpected block record: %s", tile, rfe_geometry::block_text(got));
      end
      expected = tiles[tile].blocks.pop_front();
      if (got !== expected) begin
        return $sformatf("tile %0d block record\n  expected %s\n  seen     %s", tile,
                         rfe_geometry::block_text(expected), rfe_geometry::block_text(got));
      end
      return "";
    endfunction

    // Check a fetch request of a tile
    function string take_request(input int tile, input int slot, input int beat, input longint cycle);
      rfe_beat expected;
      if (tiles[tile].requests.size() == 0) begin
        void'(pull(tile));
      end
      if (tiles[tile].requests.size() == 0) begin
        return $sformatf("tile %0d sent an unexpected request slot %0d beat %0d", tile, slot, beat);
      end
      expected = tiles[tile].requests.pop_front();
      expected.request_cycle = cycle;
      if (expected.slot != slot || expected.beat != beat) begin
        return $sformatf("tile %0d request: expected slot %0d beat %0d, seen slot %0d beat %0d", tile,
                         expected.slot, expected.beat, slot, beat);
      end
      return "";
    endfunction

    // Replace the expected data of a beat whose response was lost
    function bit replace_beat(input int tile, input int slot, input int beat, input logic [63:0] data);
      foreach (tiles[tile].beats[i]) begin
        if (tiles[tile].beats[i].slot == slot && tiles[tile].beats[i].beat == beat &&
            tiles[tile].beats[i].request_cycle >= 0 && !tiles[tile].beats[i].presented) begin
          tiles[tile].beats[i].data = data;
          return 1;
        end
      end
      return 0;
    endfunction

    // Head beat of a tile's attribute stream
    function rfe_beat head_beat(input int tile);
      if (tiles[tile].beats.size() == 0) begin
        void'(pull(tile));
      end
      if (tiles[tile].beats.size() == 0) begin
        return null;
      end
      return tiles[tile].beats[0];
    endfunction

    // Note a beat shown on the attribute link
    function string show_beat(input int tile, input logic [63:0] data);
      rfe_beat head;
      head = head_beat(tile);
      if (head == null) begin
        return $sformatf("tile %0d sent an unexpected attribute beat %h", tile, data);
      end
      if (head.data !== data) begin
        return $sformatf("tile %0d attribute beat slot %0d beat %0d: expected %h, seen %h", tile, head.slot,
                         head.beat, head.data, data);
      end
      head.presented = 1;
      return "";
    endfunction

    // Note a beat returned by its bank
    // A batch may be released once its tiles have received every beat, so the release check
    // counts a record as finished when the bank returns its last beat, or when a lost
    // response's entry is written all the same.
    function void return_beat(input int tile, input int slot, input int beat);
      foreach (tiles[tile].beats[i]) begin
        if (tiles[tile].beats[i].slot == slot && tiles[tile].beats[i].beat == beat &&
            tiles[tile].beats[i].request_cycle >= 0 && !tiles[tile].beats[i].returned) begin
          tiles[tile].beats[i].returned = 1;
          if (tiles[tile].beats[i].last) begin
            tiles[tile].beats[i].entry.outstanding--;
            tiles[tile].beats[i].entry.batch.outstanding--;
          end
          return;
        end
      end
    endfunction

    // Note a beat leaving on the attribute link
    function void pop_beat(input int tile);
      void'(tiles[tile].beats.pop_front());
    endfunction

    // Check a release pulse
    function string release_batch(input int cluster);
      rfe_batch batch;
      if (released[cluster] >= batches[cluster].size()) begin
        return $sformatf("cluster %0d released batch %0d, which it has not sent", cluster, released[cluster]);
      end
      batch = batches[cluster][released[cluster]];
      released[cluster]++;
      if (!batch.closed) begin
        return $sformatf("cluster %0d released batch %0d before its end-of-batch record", cluster, batch.index);
      end
      if (batch.outstanding != 0) begin
        return $sformatf("cluster %0d released batch %0d with %0d records whose last beat the bank has not returned", cluster,
                         batch.index, batch.outstanding);
      end
      return "";
    endfunction

    // Expected items still to come
    function int pending();
      int count;
      count = 0;
      for (int t = 0; t < TILES; t++) begin
        while (pull(t)) begin
        end
        count += tiles[t].blocks.size() + tiles[t].beats.size() + tiles[t].requests.size();
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        count += batches[c].size() - released[c];
      end
      return count;
    endfunction

    // Describe what is still expected
    function string pending_text();
      string text;
      text = "";
      for (int t = 0; t < TILES; t++) begin
        if (tiles[t].blocks.size() + tiles[t].beats.size() + tiles[t].requests.size() != 0) begin
          text = {text, $sformatf(" tile%0d(blocks %0d beats %0d requests %0d)", t, tiles[t].blocks.size(),
                                  tiles[t].beats.size(), tiles[t].requests.size())};
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (batches[c].size() != released[c]) begin
          text = {text, $sformatf(" cluster%0d(unreleased %0d)", c, batches[c].size() - released[c])};
        end
      end
      return text;
    endfunction
  endclass

endpackage
