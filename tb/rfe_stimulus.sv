// Cluster record stimulus

package rfe_stimulus_pkg;

  import rfe_model_pkg::*;

  class rfe_stimulus;
    int unsigned state;
    record_t queue[CLUSTERS][$];
    int batches[CLUSTERS];

    function new(input int seed);
      state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
      clear();
    endfunction

    // Drop every queued record
    function void clear();
      for (int c = 0; c < CLUSTERS; c++) begin
        queue[c].delete();
        batches[c] = 0;
      end
    endfunction

    function bit empty();
      for (int c = 0; c < CLUSTERS; c++) begin
        if (queue[c].size() != 0) return 0;
      end
      return 1;
    endfunction

    // Pseudo-random numbers, independent of the simulator's generator
    function int pick(input int low, input int high);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return low + int'(state % 32'(high - low + 1));
    endfunction

    // Queue one batch, the last record carrying the end of batch
    function void add_batch(input int cluster, input record_t records[$]);
      if (records.size() == 0) begin
        records.push_back(empty_eob());
      end
      records[records.size() - 1][136] = 1'b1;
      foreach (records[i]) begin
        queue[cluster].push_back(records[i]);
      end
      batches[cluster]++;
    endfunction

    // Give every cluster as many batches as the busiest one
    function void close_round();
      int most;
      record_t none[$];
      most = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (batches[c] > most) most = batches[c];
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        while (batches[c] < most) begin
          add_batch(c, none);
        end
      end
    endfunction

    // End of batch that covers nothing
    function record_t empty_eob();
      return rfe_geometry::make_record(0, 0, 0, 0, 0, 0, 1, 0, 0, 0, pick(0, 65535), 1'b1);
    endfunction

    function int clamp(input int value);
      if (value < 0) return 0;
      if (value > 65535) return 65535;
      return value;
    endfunction

    // Record whose box is the screen tiles the vertices touch
    function record_t triangle(input int x0, input int y0, input int x1, input int y1, input int x2, input int y2,
                               input int slot);
      int xmin;
      int xmax;
      int ymin;
      int ymax;
      x0 = clamp(x0);
      x1 = clamp(x1);
      x2 = clamp(x2);
      y0 = clamp(y0);
      y1 = clamp(y1);
      y2 = clamp(y2);
      xmin = x0 < x1 ? (x0 < x2 ? x0 : x2) : (x1 < x2 ? x1 : x2);
      xmax = x0 > x1 ? (x0 > x2 ? x0 : x2) : (x1 > x2 ? x1 : x2);
      ymin = y0 < y1 ? (y0 < y2 ? y0 : y2) : (y1 < y2 ? y1 : y2);
      ymax = y0 > y1 ? (y0 > y2 ? y0 : y2) : (y1 > y2 ? y1 : y2);
      return rfe_geometry::make_record(x0, y0, x1, y1, x2, y2, xmin >> 10, ymin >> 10, xmax >> 10, ymax >> 10,
                                       slot, 1'b0);
    endfunction

    // Triangle inside one block, either facing
    // Each random number is drawn in a statement of its own, because simulators order the
    // arguments of one call differently.
    function record_t block_triangle(input int bx, input int by, input int slot);
      int x[3];
      int y[3];
      int turn;
      x[0] = bx * 128 + pick(8, 40);
      y[0] = by * 128 + pick(8, 40);
      x[1] = bx * 128 + pick(80, 120);
      y[1] = by * 128 + pick(8, 60);
      x[2] = bx * 128 + pick(8, 60);
      y[2] = by * 128 + pick(80, 120);
      turn = pick(0, 1);
      if (turn == 0) begin
        return triangle(x[0], y[0], x[1], y[1], x[2], y[2], slot);
      end
      return triangle(x[0], y[0], x[2], y[2], x[1], y[1], slot);
    endfunction

    // Small triangle inside one screen tile
    function record_t small_triangle(input int sx, input int sy, input int slot);
      int x;
      int y;
      int size;
      int along;
      int across;
      int turn;
      size = pick(32, 240);
      x = sx * 1024 + pick(0, 1023 - size);
      y = sy * 1024 + pick(0, 1023 - size);
      along = pick(0, size);
      across = pick(0, size);
      turn = pick(0, 1);
      if (turn == 0) begin
        return triangle(x, y, x + size, y + along, x + across, y + size, slot);
      end
      return triangle(x, y, x + across, y + size, x + size, y + along, slot);
    endfunction

    // Small triangle in a random screen tile
    function record_t scattered_triangle();
      int sx;
      int sy;
      int slot;
      sx = pick(0, 63);
      sy = pick(0, 63);
      slot = pick(0, 65535);
      return small_triangle(sx, sy, slot);
    endfunction

    // Random record of the mixed workload
    function record_t random_record();
      int kind;
      int x;
      int y;
      int size;
      int slot;
      record_t record;
      kind = pick(0, 99);
      slot = pick(0, 65535);
      x = pick(0, 65535);
      y = pick(0, 65535);

      // Small triangles
      if (kind < 35) begin
        return scattered_triangle();
      end

      // Larger triangles over several screen tiles
      if (kind < 55) begin
        int offset[4];
        size = pick(64, 1600);
        offset[0] = pick(-size, size);
        offset[1] = pick(0, size);
        offset[2] = pick(-size, size);
        offset[3] = pick(-size, size);
        return triangle(x, y, x + offset[0], y + offset[1], x + offset[2], y + offset[3], slot);
      end

      // Boxes wider than the triangle, which give empty records
      if (kind < 65) begin
        x = pick(1, 62);
        y = pick(1, 62);
        record = small_triangle(x, y, slot);
        record[101:96] = record[101:96] - 6'(pick(0, 1));
        record[107:102] = record[107:102] - 6'(pick(0, 1));
        record[113:108] = record[113:108] + 6'(pick(0, 1));
        record[119:114] = record[119:114] + 6'(pick(0, 1));
        return record;
      end

      // Zero-area triangles
      if (kind < 70) begin
        size = pick(1, 300);
        return triangle(x, y, x + size, y + size, x + 2 * size, y + 2 * size, slot);
      end

      // Empty boxes
      if (kind < 75) begin
        record = scattered_triangle();
        record[101:96] = record[113:108] + 6'(pick(1, 3));
        return record;
      end

      // Boxes eight screen tiles wide
      if (kind < 80) begin
        x = pick(0, 55);
        y = pick(0, 63);
        record = small_triangle(x, y, slot);
        record[113:108] = record[101:96] + 6'(pick(7, 8));
        return record;
      end

      // Triangles at the far screen corner
      if (kind < 85) begin
        int along;
        int across;
        x = 65535 - pick(0, 900);
        y = 65535 - pick(0, 900);
        along = pick(0, 400);
        across = pick(0, 400);
        return triangle(x, y, 65535, y + along, x + across, 65535, slot);
      end
      x = pick(0, 511);
      y = pick(0, 511);
      return block_triangle(x, y, slot);
    endfunction

    // Rounds of random batches on every cluster
    function void random_rounds(input int rounds, input int longest);
      for (int r = 0; r < rounds; r++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          record_t records[$];
          int length;
          length = pick(0, longest);
          for (int i = 0; i < length; i++) begin
            records.push_back(random_record());
          end
          if (length != 0 && pick(0, 3) == 0) begin
            records[length - 1] = empty_eob();
          end
          add_batch(c, records);
        end
      end
      close_round();
    endfunction

    // Random ownership map
    function map_t random_map();
      map_t map;
      for (int e = 0; e < 64; e++) begin
        map[3 * e +: 3] = 3'(pick(0, 7));
      end
      return map;
    endfunction

    // One-block triangle in the n-th screen tile that a tile owns, in scan order
    function record_t record_for_tile(input map_t map, input int tile, input int n, input int slot);
      int found;
      found = 0;
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          if (rfe_geometry::map_entry(map, x, y) == tile) begin
            if (found == n % 64) begin
              return near_block(x, y, slot);
            end
            found++;
          end
        end
      end
      return near_block(0, 0, slot);
    endfunction

    // One-block triangle in a random block of a screen tile
    function record_t near_block(input int sx, input int sy, input int slot);
      int bx;
      int by;
      bx = sx * 8 + pick(0, 7);
      by = sy * 8 + pick(0, 7);
      return block_triangle(bx, by, slot);
    endfunction

    // Map owning each 2x2 group of screen tiles by four tiles, groups alternating
    function map_t group_map();
      map_t map;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          map[3 * (8 * y + x) +: 3] = 3'(((x / 2) % 2) * 4 + (y % 2) * 2 + (x % 2));
        end
      end
      return map;
    endfunction

    // One-block triangles on corners shared by four owners, the two groups in turn
    function void peak_stream(input int count, input int offset);
      record_t records[$];
      map_t map;
      map = group_map();

      // Stagger the tiles of each group by whole triangles, so that they meet no bank together
      for (int lead = 1; lead < 4; lead++) begin
        for (int t = lead; t < 4; t++) begin
          records.push_back(record_for_tile(map, t, lead, pick(0, 65535)));
          records.push_back(record_for_tile(map, t + 4, lead, pick(0, 65535)));
        end
      end

      for (int i = 0; i < count; i++) begin
        int group;
        int sx;
        int sy;
        int cx;
        int cy;
        int slot;
        group = i % 2;
        sx = 4 * pick(0, 15) + 2 * group;
        sy = 2 * pick(0, 31);
        cx = (sx + 1) * 1024;
        cy = (sy + 1) * 1024;

        // Offset the second group's banks from the first's
        slot = 8 * pick(0, 8191) + ((i / 2) * 2 + (group == 1 ? offset : 0)) % 8;
        records.push_back(rfe_geometry::make_record(cx - 64, cy - 64, cx + 96, cy - 64, cx - 64, cy + 96, sx, sy,
                                                    sx + 1, sy + 1, slot, 1'b0));
      end
      add_batch(0, records);
      close_round();
    endfunction

    // Small triangles spread over the screen and the banks
    function void sustained_stream(input int rounds, input int length);
      for (int r = 0; r < rounds; r++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          record_t records[$];
          for (int i = 0; i < length; i++) begin
            records.push_back(scattered_triangle());
          end
          add_batch(c, records);
        end
      end
    endfunction

    // One-block triangles whose boxes cover the whole map, so that every tile takes each one
    function void shared_stream(input int count);
      record_t records[$];
      for (int i = 0; i < count; i++) begin
        record_t record;
        int sx;
        int sy;
        int slot;
        sx = pick(0, 7);
        sy = pick(0, 7);
        slot = pick(0, 65535);
        record = near_block(sx, sy, slot);
        record[101:96] = 6'd0;
        record[107:102] = 6'd0;
        record[113:108] = 6'd7;
        record[119:114] = 6'd7;
        records.push_back(record);
      end
      add_batch(0, records);
      close_round();
    endfunction

    // One small triangle per cluster
    function void one_per_cluster();
      for (int c = 0; c < CLUSTERS; c++) begin
        record_t records[$];
        records.push_back(scattered_triangle());
        add_batch(c, records);
      end
    endfunction

    // One record per tile, each from its own cluster
    function void one_per_tile(input map_t map);
      for (int t = 0; t < TILES; t++) begin
        record_t records[$];
        records.push_back(record_for_tile(map, t, t, pick(0, 65535)));
        add_batch(t, records);
      end
    endfunction

    // Stream of one-block triangles into one tile from one cluster
    function void tile_stream(input map_t map, input int cluster, input int tile, input int count);
      record_t records[$];
      for (int i = 0; i < count; i++) begin
        records.push_back(record_for_tile(map, tile, i, pick(0, 65535)));
      end
      add_batch(cluster, records);
      close_round();
    endfunction

    // One record per map entry
    function void map_probe();
      record_t records[$];
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          records.push_back(near_block(x, y, pick(0, 65535)));
        end
      end
      add_batch(0, records);
      close_round();
    endfunction

    // Tile 5 held inside cluster 2's batch while cluster 3's batch belongs to tile 0 alone
    function void batch_order(input map_t map, input int held);
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          record_t records[$];
          if (r == 0 && c < 2) begin
            records.push_back(record_for_tile(map, c + 1, c, pick(0, 65535)));
            records.push_back(record_for_tile(map, 0, 40 + c, pick(0, 65535)));
          end else if (r == 0 && c == 2) begin
            for (int i = 0; i < held; i++) records.push_back(record_for_tile(map, 5, i, pick(0, 65535)));
            records.push_back(record_for_tile(map, 4, 0, pick(0, 65535)));
            records.push_back(rfe_geometry::make_record(5 * 1024 + 100, 100, 7 * 1024 + 500, 300, 6 * 1024, 900,
                                                        5, 0, 7, 0, pick(0, 65535), 1'b1));
          end else if (r == 0 && c == 3) begin
            for (int i = 0; i < 3; i++) records.push_back(record_for_tile(map, 0, i, pick(0, 65535)));
            records.push_back(record_for_tile(map, 0, 7, pick(0, 65535)));
          end else begin
            records.push_back(record_for_tile(map, 5, 20 + 8 * r + c, pick(0, 65535)));
            records.push_back(record_for_tile(map, (c + r) % 8, 20 + c, pick(0, 65535)));
            records.push_back(record_for_tile(map, 0, 30 + 8 * r + c, pick(0, 65535)));
          end
          add_batch(c, records);
        end
      end
    endfunction

    // One cluster ends a batch with an empty box and sends its next batch at once
    function void empty_end(input map_t map, input int cluster, input int tile, input int other);
      record_t records[$];
      records.push_back(record_for_tile(map, tile, 0, pick(0, 65535)));
      records.push_back(empty_eob());
      add_batch(cluster, records);
      records.delete();
      records.push_back(record_for_tile(map, tile, 1, pick(0, 65535)));
      records.push_back(record_for_tile(map, other, 0, pick(0, 65535)));
      records.push_back(record_for_tile(map, tile, 2, pick(0, 65535)));
      add_batch(cluster, records);
    endfunction

    // One-record batches into one tile from every cluster
    function void single_batches(input map_t map, input int tile, input int rounds);
      for (int r = 0; r < rounds; r++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          record_t records[$];
          records.push_back(record_for_tile(map, tile, CLUSTERS * r + c, pick(0, 65535)));
          add_batch(c, records);
        end
      end
    endfunction

    // Map giving each tile whole rows of screen tiles, row y to tile y mod 8
    function map_t row_map();
      map_t map;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          map[3 * (8 * y + x) +: 3] = 3'(y);
        end
      end
      return map;
    endfunction

    // Sliver whose record box cuts out blocks (8 sx .. last_x, 8 sy .. last_y) that it misses
    // The sliver runs along x + y = S, just above and left of the box's first block, and the
    // box takes its last column and row from the sliver's vertices, so a tile walks every block
    // of the box, finds none covered and sends one empty record.
    function record_t clipped_sliver(input int sx, input int sy, input int last_x, input int last_y, input int slot);
      int sum;
      int ax;
      int by;
      sum = 1024 * (sx + sy) - 128;
      ax = 128 * last_x + 64;
      by = 128 * last_y + 64;
      return rfe_geometry::make_record(ax, sum - ax, sum - by, by, ax, sum - ax - 16, sx, sy, last_x >> 3, last_y >> 3,
                                       slot, 1'b0);
    endfunction

    // Walks of every shape into one tile of the row map, one record each out of the tile
    // The tile owns screen-tile row r and walks from column 4. Three boxes also reach into row
    // r + 1, whose tile walks them faster, so this tile sets the pace.
    function void walk_stream(input int tile, input int cluster, output record_t records[$]);
      int r;
      int c;
      int x;
      int y;
      r = 8 + tile;
      c = 4;
      x = 8 * c;
      y = 8 * r;
      records.delete();

      // Walks of one cycle: one block, a short row, a culled triangle, an empty box
      records.push_back(block_triangle(x + 3, y + 2, pick(0, 65535)));
      records.push_back(clipped_sliver(c, r, x + 2, y, pick(0, 65535)));
      records.push_back(rfe_geometry::make_record(1024 * c + 100, 1024 * r + 100, 1024 * c + 300, 1024 * r + 300,
                                                  1024 * c + 500, 1024 * r + 500, c, r, c + 2, r, pick(0, 65535),
                                                  1'b0));
      records.push_back(block_triangle(x + 5, y + 6, pick(0, 65535)));
      records.push_back(rfe_geometry::make_record(1024 * c + 200, 1024 * r - 300, 1024 * c + 600, 1024 * r - 280,
                                                  1024 * c + 300, 1024 * r - 150, c, r, c + 1, r, pick(0, 65535),
                                                  1'b0));
      records.push_back(block_triangle(x + 1, y + 7, pick(0, 65535)));

      // Longer walks: rows of one group, a short last screen tile, several groups and rows
      records.push_back(clipped_sliver(c, r, x + 1, y + 5, pick(0, 65535)));
      records.push_back(clipped_sliver(c, r, x + 9, y, pick(0, 65535)));
      records.push_back(clipped_sliver(c, r, x + 18, y + 3, pick(0, 65535)));
      records.push_back(clipped_sliver(c, r, x + 7, y + 2, pick(0, 65535)));

      // Walks that end in the next tile's rows, on a wide and then a narrow screen tile,
      // each followed by a walk of one cycle
      records.push_back(clipped_sliver(c, r, x + 20, y + 10, pick(0, 65535)));
      records.push_back(block_triangle(x + 4, y + 4, pick(0, 65535)));
      records.push_back(clipped_sliver(c, r, x + 17, y + 9, pick(0, 65535)));
      records.push_back(rfe_geometry::make_record(1024 * c + 640, 1024 * r + 40, 1024 * c + 880, 1024 * r + 280,
                                                  1024 * c + 1120, 1024 * r + 520, c, r, c + 3, r, pick(0, 65535),
                                                  1'b0));

      // Box of 2 x 2 screen tiles, which setup trims to this tile's row
      records.push_back(clipped_sliver(c, r, x + 10, y + 12, pick(0, 65535)));
      records.push_back(block_triangle(x + 6, y + 1, pick(0, 65535)));

      add_batch(cluster, records);
      close_round();
    endfunction

    // Triangles with no block in some destination, culled ones and ones at the screen edge
    function void empty_cases();
      record_t records[$];

      // Thin triangle in screen tile (2, 0) with a box reaching (3, 0)
      records.push_back(rfe_geometry::make_record(2 * 1024 + 200, 300, 2 * 1024 + 900, 310, 2 * 1024 + 500, 320,
                                                  2, 0, 3, 0, 11, 1'b0));

      // Corner triangle that misses screen tile (1, 1), both facings
      records.push_back(rfe_geometry::make_record(64, 64, 1600, 64, 64, 1600, 0, 0, 1, 1, 12, 1'b0));
      records.push_back(rfe_geometry::make_record(64, 64, 64, 1600, 1600, 64, 0, 0, 1, 1, 13, 1'b0));

      // Zero-area triangle
      records.push_back(rfe_geometry::make_record(4 * 1024 + 160, 4 * 1024 + 160, 4 * 1024 + 320, 4 * 1024 + 320,
                                                  4 * 1024 + 480, 4 * 1024 + 480, 4, 4, 4, 4, 14, 1'b0));

      // Box ten screen tiles wide, so every column is a destination
      records.push_back(rfe_geometry::make_record(10, 10, 600, 10, 10, 600, 0, 0, 9, 0, 15, 1'b0));

      // Far screen corner
      records.push_back(rfe_geometry::make_record(65535, 65535, 64000, 65535, 65535, 64000, 63, 63, 63, 63, 16,
                                                  1'b0));

      // Zero-area end of batch
      records.push_back(rfe_geometry::make_record(1024 + 10, 10, 1024 + 10, 900, 1024 + 10, 500, 1, 0, 1, 0, 17,
                                                  1'b1));
      add_batch(1, records);

      // Sliver end of batch
      records.delete();
      records.push_back(rfe_geometry::make_record(3 * 1024 + 8, 8, 3 * 1024 + 9, 1000, 3 * 1024 + 10, 8, 3, 0, 3,
                                                  0, 18, 1'b1));
      add_batch(4, records);
      close_round();
    endfunction
  endclass

endpackage
