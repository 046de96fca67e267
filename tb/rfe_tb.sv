// Raster front end testbench

`timescale 1ns / 1ps

module rfe_tb;

  import rfe_model_pkg::*;
  import rfe_stimulus_pkg::*;

  // APB addresses
  localparam logic [11:0] ADDRESS_MAP = 12'h000;
  localparam logic [11:0] ADDRESS_BEATS = 12'h018;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_ACTIVE_BEATS = 12'h024;

  // Port-visible fetch bounds, from the bank port request to the beat on the attribute link
  localparam int BEAT_LATENCY_MIN = BANK_LATENCY + 3;
  localparam int BEAT_LATENCY_MAX = BANK_LATENCY + 4;

  // Core cycles for a core flag to reach the APB registers, three APB clock periods and some margin
  localparam int STATUS_SETTLE = 40;

  typedef struct packed {
    logic [31:0] due;
    logic drop;
    logic [63:0] data;
    logic [2:0] tile;
    logic [2:0] beat;
    logic [15:0] slot;
  } response_t;

  // Clocks, low from the start so that no falling edge is seen at time zero
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Resets and modes
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [rfe_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rfe_pkg::SCAN_CHAINS-1:0] scan_out;

  // APB
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Cluster links
  logic [7:0] rec_valid;
  logic [1151:0] rec_data;
  logic [7:0] rec_ready;
  logic [7:0] rec_release;

  // Bank ports
  logic [7:0] freq_valid;
  logic [191:0] freq_data;
  logic [7:0] frsp_valid;
  logic [511:0] frsp_data;

  // Fine-rasterizer links
  logic [7:0] blk_valid;
  logic [767:0] blk_data;
  logic [7:0] blk_ready;
  logic [7:0] attr_valid;
  logic [511:0] attr_data;
  logic [7:0] attr_ready;

  rfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_release(rec_release),
    .freq_valid(freq_valid),
    .freq_data(freq_data),
    .frsp_valid(frsp_valid),
    .frsp_data(frsp_data),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .attr_valid(attr_valid),
    .attr_data(attr_data),
    .attr_ready(attr_ready)
  );

  // Run state
  string test;
  int seed;
  int errors;
  rfe_model model;
  longint cycle;
  longint watchdog_cycles;
  bit checking;
  int reset_edges;
  int apb_reset_edges;
  bit powered;
  event apb_done;

  // Stimulus
  rfe_stimulus stim;
  bit accepted[CLUSTERS];
  int unsigned driver_state;

  // Link conditions
  int gap_percent;
  int blk_ready_percent;
  int attr_ready_percent;
  logic [7:0] blk_hold;
  logic [7:0] attr_hold;

  // Bank model
  response_t responses[BANKS][$];
  logic [7:0] inject_valid;
  logic [63:0] inject_data;
  bit drop_armed;
  int drop_tile;
  int drop_beat;
  logic [63:0] drop_fill;

  // Observations
  bit window;
  logic [7:0] window_fetch_tiles;
  logic [7:0] window_blk_tiles;
  logic [7:0] window_attr_tiles;
  logic [7:0] window_rec_clusters;
  longint window_cycles;
  longint window_beats;
  longint window_misses;
  bit latency_check;
  bit expect_quiet;
  longint first_request_cycle;
  longint beats_delivered;
  longint blocks_delivered;
  longint records_accepted;
  int link_records[CLUSTERS];
  int triangles_sent[TILES];
  int release_count[CLUSTERS];
  logic [7:0] last_blk_valid;
  logic [7:0] last_blk_ready;
  logic [7:0] last_attr_valid;
  logic [7:0] last_attr_ready;
  logic [767:0] last_blk_data;
  logic [511:0] last_attr_data;
  logic [7:0] walk_tiles;
  longint walk_ends[TILES][$];

  // Configurations used by the runs
  map_t map_a;
  map_t map_b;
  int map_words;
  int commit_reads;
  int commit_offsets;
  int random_phases;

  // Records taken while the expected configuration is still unknown
  bit hold_accepts;
  int held_clusters[$];
  record_t held_records[$];

  // Report a failure
  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // Stop with the verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Step the test flow to just after the next rising clock edge
  // The flow never acts on a clock edge itself, so the order of processes at an edge cannot
  // change what the drivers see.
  task automatic next_cycle();
    @(posedge clk);
    #1ps;
  endtask

  // Step the test flow to just after the next falling clock edge
  task automatic next_falling();
    @(negedge clk);
    #1ps;
  endtask

  // Back-pressure and gaps, independent of the simulator's generator
  function automatic bit chance(input int percent);
    driver_state ^= driver_state << 13;
    driver_state ^= driver_state >> 17;
    driver_state ^= driver_state << 5;
    return int'(driver_state % 100) < percent;
  endfunction

  // Clock generation
  // Split the period into whole picoseconds so that every simulator rounds it alike
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // Core clock monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_run();
    end
    if (!rst_n) begin
      reset_edges++;
      last_blk_valid = '0;
      last_attr_valid = '0;
      if (checking && reset_edges >= 3) begin
        check_reset_outputs();
      end
    end else if (checking) begin
      monitor_cycle();
    end
  end

  // Outputs held low during a core reset
  function automatic void check_reset_outputs();
    if (rec_ready !== '0 || rec_release !== '0 || freq_valid !== '0 || blk_valid !== '0 || attr_valid !== '0) begin
      fail($sformatf({"output active during core reset: rec_ready %b rec_release %b freq_valid %b ",
                      "blk_valid %b attr_valid %b"}, rec_ready, rec_release, freq_valid, blk_valid, attr_valid));
    end
  endfunction

  // One core clock edge of checks
  function automatic void monitor_cycle();
    string text;
    logic [7:0] requesting;

    // Check control outputs for unknowns
    if ($isunknown({rec_ready, rec_release, freq_valid, blk_valid, attr_valid})) begin
      fail($sformatf("unknown control output: rec_ready %b rec_release %b freq_valid %b blk_valid %b attr_valid %b",
                     rec_ready, rec_release, freq_valid, blk_valid, attr_valid));
    end
    if (expect_quiet && (freq_valid != 0 || blk_valid != 0 || attr_valid != 0 || rec_release != 0)) begin
      fail("output activity while no record is in flight");
    end

    // Take records from the cluster links
    for (int c = 0; c < CLUSTERS; c++) begin
      if (rec_valid[c] && rec_ready[c]) begin
        if (hold_accepts) begin
          held_clusters.push_back(c);
          held_records.push_back(rec_data[c * 144 +: 144]);
        end else begin
          model.accept(c, rec_data[c * 144 +: 144]);
        end
        accepted[c] = 1'b1;
        records_accepted++;
        link_records[c]++;
      end else if (window && window_rec_clusters[c]) begin
        window_miss($sformatf("cluster %0d link took no record", c));
      end
    end

    if (hold_accepts && (freq_valid != 0 || blk_valid != 0 || attr_valid != 0 || rec_release != 0)) begin
      fail($sformatf({"output before the bench knew the configuration: freq_valid %b blk_valid %b attr_valid %b ",
                      "rec_release %b, expected none while the tiles wait at cluster 0"}, freq_valid, blk_valid,
                     attr_valid, rec_release));
    end

    // Check requests at the bank ports and queue their responses
    requesting = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (freq_valid[b]) begin
        check_request(b, freq_data[b * 24 +: 24], requesting);
      end
    end
    if (requesting != 0 && first_request_cycle < 0) begin
      first_request_cycle = cycle;
    end
    if (window && (window_fetch_tiles & ~requesting) != 0) begin
      window_miss($sformatf("tiles %b issued no request", window_fetch_tiles & ~requesting));
    end

    // Check attribute beats shown and taken
    for (int t = 0; t < TILES; t++) begin
      check_beat_due(t);
      if (attr_valid[t]) begin
        check_beat(t, attr_data[t * 64 +: 64]);
        if (attr_ready[t]) begin
          model.pop_beat(t);
          beats_delivered++;
          if (window) begin
            window_beats++;
          end
        end
      end
      if (window && window_attr_tiles[t] && !(attr_valid[t] && attr_ready[t])) begin
        window_miss($sformatf("tile %0d attribute link moved no beat", t));
      end
    end

    // Check block records taken
    for (int t = 0; t < TILES; t++) begin
      if (blk_valid[t] && blk_ready[t]) begin
        text = model.take_block(t, blk_data[t * 96 +: 96]);
        if (text != "") begin
          fail(text);
        end
        blocks_delivered++;
        if (blk_data[t * 96 + 54]) begin
          triangles_sent[t]++;
          if (walk_tiles[t]) begin
            walk_ends[t].push_back(cycle);
          end
        end
      end
      if (window && window_blk_tiles[t] && !(blk_valid[t] && blk_ready[t])) begin
        window_miss($sformatf("tile %0d block link moved no record", t));
      end
    end

    // Check release pulses
    for (int c = 0; c < CLUSTERS; c++) begin
      if (rec_release[c]) begin
        text = model.release_batch(c);
        if (text != "") begin
          fail(text);
        end
        release_count[c]++;
      end
    end

    // Check that held links keep their data
    for (int t = 0; t < TILES; t++) begin
      if (last_blk_valid[t] && !last_blk_ready[t] &&
          (!blk_valid[t] || blk_data[t * 96 +: 96] !== last_blk_data[t * 96 +: 96])) begin
        fail($sformatf("tile %0d block link dropped or changed a record before it was taken", t));
      end
      if (last_attr_valid[t] && !last_attr_ready[t] &&
          (!attr_valid[t] || attr_data[t * 64 +: 64] !== last_attr_data[t * 64 +: 64])) begin
        fail($sformatf("tile %0d attribute link dropped or changed a beat before it was taken", t));
      end
    end
    last_blk_valid = blk_valid;
    last_blk_ready = blk_ready;
    last_blk_data = blk_data;
    last_attr_valid = attr_valid;
    last_attr_ready = attr_ready;
    last_attr_data = attr_data;

    if (window) begin
      window_cycles++;
    end
  endfunction

  // Note a miss in a window that must be busy every cycle
  function automatic void window_miss(input string text);
    window_misses++;
    if (window_misses <= 5) begin
      fail({"steady window: ", text});
    end
  endfunction

  // One request at a bank port
  function automatic void check_request(input int bank, input logic [23:0] request, inout logic [7:0] requesting);
    string text;
    int tile;
    int beat;
    int slot;
    response_t response;
    tile = int'(request[21:19]);
    beat = int'(request[18:16]);
    slot = int'(request[15:0]);
    if (request[23:22] != 2'b00) begin
      fail($sformatf("bank %0d request %h has nonzero upper bits", bank, request));
    end
    if (rfe_geometry::beat_bank(slot, beat) != bank) begin
      fail($sformatf("bank %0d got slot %0d beat %0d, which lives in bank %0d", bank, slot, beat,
                     rfe_geometry::beat_bank(slot, beat)));
    end
    if (requesting[tile]) begin
      fail($sformatf("tile %0d has two requests in one cycle", tile));
    end
    requesting[tile] = 1'b1;
    text = model.take_request(tile, slot, beat, cycle);
    if (text != "") begin
      fail(text);
    end

    // Answer exactly BANK_LATENCY cycles later, or lose the answer when told to
    response.due = 32'(cycle + BANK_LATENCY);
    response.drop = 1'b0;
    response.tile = 3'(tile);
    response.beat = 3'(beat);
    response.slot = 16'(slot);
    response.data = rfe_geometry::beat_data(bank, slot, beat);
    if (drop_armed && tile == drop_tile && beat == drop_beat) begin
      drop_armed = 0;
      response.drop = 1'b1;
      response.data = drop_fill;
      if (!model.replace_beat(tile, slot, beat, drop_fill)) begin
        fail("lost response has no expected beat");
      end
    end
    responses[bank].push_back(response);
  endfunction

  // One beat on an attribute link
  function automatic void check_beat(input int tile, input logic [63:0] data);
    rfe_beat head;
    string text;
    longint latency;
    head = model.head_beat(tile);
    if (head != null && !head.presented) begin
      latency = cycle - head.request_cycle;
      if (head.request_cycle < 0) begin
        fail($sformatf("tile %0d shows slot %0d beat %0d before requesting it", tile, head.slot, head.beat));
      end else if (latency < BEAT_LATENCY_MIN) begin
        fail($sformatf("tile %0d shows slot %0d beat %0d %0d cycles after its request", tile, head.slot, head.beat,
                       latency));
      end else if (latency_check && latency > BEAT_LATENCY_MAX) begin
        fail($sformatf("tile %0d uncontended round trip: beat shown %0d cycles after its request, bound %0d", tile,
                       latency, BEAT_LATENCY_MAX));
      end
    end
    text = model.show_beat(tile, data);
    if (text != "") begin
      fail(text);
    end
  endfunction

  // Check that the oldest beat comes on time behind a free output register
  // When the output register was empty or moved its beat in the cycle before, the oldest beat
  // must pass the return buffer's bypass as its response fills the entry, and so appear
  // exactly BEAT_LATENCY_MIN cycles after its request.
  function automatic void check_beat_due(input int tile);
    rfe_beat head;
    head = model.head_beat(tile);
    if (head == null || head.presented || head.request_cycle < 0) begin
      return;
    end
    if (cycle != head.request_cycle + BEAT_LATENCY_MIN) begin
      return;
    end
    if (last_attr_valid[tile] && !last_attr_ready[tile]) begin
      return;
    end
    if (!attr_valid[tile]) begin
      fail($sformatf("tile %0d beat slot %0d beat %0d missing %0d cycles after its request behind a free register",
                     tile, head.slot, head.beat, BEAT_LATENCY_MIN));
    end
  endfunction

  // Drive inputs on the falling edge
  always @(negedge clk) begin
    response_t response;

    // Offer records
    for (int c = 0; c < CLUSTERS; c++) begin
      if (accepted[c]) begin
        accepted[c] = 1'b0;
        rec_valid[c] = 1'b0;
      end
      if (!rec_valid[c] && rst_n && stim.queue[c].size() != 0 && !chance(gap_percent)) begin
        rec_valid[c] = 1'b1;
        rec_data[c * 144 +: 144] = stim.queue[c].pop_front();
      end
    end

    // Set fine-rasterizer back-pressure
    for (int t = 0; t < TILES; t++) begin
      blk_ready[t] = !blk_hold[t] && chance(blk_ready_percent);
      attr_ready[t] = !attr_hold[t] && chance(attr_ready_percent);
    end

    // Return bank responses
    for (int b = 0; b < BANKS; b++) begin
      frsp_valid[b] = inject_valid[b];
      frsp_data[b * 64 +: 64] = inject_valid[b] ? inject_data : {32'hDEAD_0000 | 32'(b), 32'(cycle)};
      if (responses[b].size() != 0 && responses[b][0].due == 32'(cycle + 1)) begin
        response = responses[b].pop_front();
        frsp_valid[b] = !response.drop;
        frsp_data[b * 64 +: 64] = response.data;
        model.return_beat(int'(response.tile), int'(response.slot), int'(response.beat));
        if (inject_valid[b]) begin
          fail("injected beat collides with a due response");
        end
      end else if (responses[b].size() != 0 && responses[b][0].due <= 32'(cycle)) begin
        fail($sformatf("bank %0d response missed its cycle", b));
      end
    end
    inject_valid = '0;
  end

  // APB clock monitor
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;

      // Expect pready low at every edge of an APB reset after power-up
      // The reset is asserted at once, and so ready falls with it.
      // At power-up the synchronizer may start released, so its first edge only asserts it.
      if (checking && apb_reset_edges >= (powered ? 1 : 3) && pready !== 1'b0) begin
        fail("pready is high during the APB reset");
      end
    end else begin
      apb_reset_edges = 0;
      if (checking && $isunknown(pready)) begin
        fail("pready is unknown");
      end
    end
  end

  // APB transfer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 0);
    int waited;
    if (!now) begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB transfer to %h never completed", address));
        finish_run();
      end
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
      fail($sformatf("unknown APB response at %h", address));
    end
    ->apb_done;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    next_cycle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input bit now = 0);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error, now);
    if (error !== expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("APB write %h to %h: prdata %h, expected 0", data, address, read_data));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, expected, mask));
    end
  endtask

  // Stage a configuration
  task automatic stage_config(input map_t map, input int beats);
    int word;
    word = 0;
    while (word < map_words) begin
      apb_write(ADDRESS_MAP + 12'(4 * word), map[32 * word +: 32]);
      word++;
    end
    apb_write(ADDRESS_BEATS, 32'(beats));
  endtask

  // Wait until no commit is pending
  task automatic wait_commit();
    logic [31:0] data;
    int reads;
    reads = 0;
    while (reads < commit_reads) begin
      apb_read(ADDRESS_COMMIT, data);
      if (data[0] == 1'b0) begin
        return;
      end
      reads++;
    end
    fail("commit never completed");
    finish_run();
  endtask

  // Commit a configuration while the block is idle
  task automatic commit_config(input map_t map, input int beats);
    stage_config(map, beats);
    apb_write(ADDRESS_COMMIT, 32'h1);
    wait_commit();
    model.active_map = map;
    model.active_beats = beats;
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hF, 32'(beats), "active beats after commit");
    $display("commit: beats %0d, map %h", beats, map);
  endtask

  function automatic bit stimulus_done();
    return stim.empty() && rec_valid == '0;
  endfunction

  // Wait until every expected output has appeared and every batch is released
  task automatic drain(input int limit, input string label);
    int waited;
    waited = 0;
    while (!(stimulus_done() && model.pending() == 0)) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, still expected:%s", label, limit, model.pending_text()));
        finish_run();
      end
    end

    // Let the idle flag cross into the APB clock domain before reading it
    repeat (STATUS_SETTLE) next_cycle();
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h1, {label, ": status idle after drain"});
    $display("%s: drained, %0d records, %0d blocks, %0d beats so far", label, records_accepted, blocks_delivered,
             beats_delivered);
  endtask

  // Power-up reset, both domains together
  task automatic power_up();
    int waited;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) next_falling();
    rst_n = 1'b1;
    waited = 0;
    while (rec_ready !== 8'hFF) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail("rec_ready never rose after the power-up reset");
        finish_run();
      end
    end
    powered = 1;
    $display("power-up: record links ready %0d cycles after reset", waited);
  endtask

  // Core reset alone, entered and left just after a falling clock edge
  task automatic core_reset_enter();
    next_falling();
    rst_n = 1'b0;
    reset_edges = 0;
    model.reset_core();
    stim.clear();
    for (int c = 0; c < CLUSTERS; c++) begin
      accepted[c] = 1'b0;
    end
    rec_valid = '0;
    $display("core reset asserted at cycle %0d", cycle);
  endtask

  task automatic core_reset_leave(input bit offer, input int cluster, input record_t record);
    next_falling();
    rst_n = 1'b1;
    if (offer) begin
      record[136] = 1'b1;
      rec_data[cluster * 144 +: 144] = record;
      rec_valid[cluster] = 1'b1;
      stim.batches[cluster] = 1;
      stim.close_round();
    end
    $display("core reset released at cycle %0d", cycle);
  endtask

  // Wait for the first request at a bank port
  task automatic wait_first_request();
    int waited;
    waited = 0;
    while (first_request_cycle < 0) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail("no request at a bank port");
        finish_run();
      end
    end
  endtask

  // Let the streams start, then keep a steady window
  task automatic steady_window(input string name, input int skip, input int length);
    wait_first_request();
    while (cycle < first_request_cycle + skip) begin
      next_cycle();
    end
    window_cycles = 0;
    window_beats = 0;
    window_misses = 0;
    window = 1;
    $display("FIGURE %s_window_from_ns %0.3f", name, $realtime);
    repeat (length) next_cycle();
    window = 0;
    $display("FIGURE %s_window_to_ns %0.3f", name, $realtime);
    if (window_misses != 0) begin
      fail($sformatf("steady window missed %0d times in %0d cycles", window_misses, window_cycles));
    end
    $display("steady window: %0d cycles from cycle %0d, %0d beats, %0d misses", window_cycles,
             first_request_cycle + skip, window_beats, window_misses);
  endtask

  // Peak load
  task automatic run_peak();
    int count;
    count = 640;
    commit_config(stim.group_map(), 2);
    stim.peak_stream(count, 4);
    latency_check = 1;
    window_fetch_tiles = 8'hFF;
    steady_window("peak", 64, count - 128);
    window_fetch_tiles = '0;
    drain(4000, "peak");
  endtask

  // Idle stretch
  task automatic run_idle();
    commit_config(stim.random_map(), 4);
    stim.one_per_cluster();
    drain(2000, "idle warm-up");
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h1, "status before the idle stretch");
    expect_quiet = 1;
    repeat (6000) next_cycle();
    expect_quiet = 0;
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h1, "status after the idle stretch");
    $display("idle: 6000 cycles with no records");
  endtask

  // Sustained workload
  task automatic run_sustained();
    real figure;
    commit_config(rfe_geometry::default_map(), 6);
    stim.sustained_stream(30, 12);
    latency_check = 1;
    steady_window("sustained", 200, 2000);
    figure = real'(window_beats) / real'(window_cycles);
    $display("FIGURE sustained_beats_per_cycle %0.2f", figure);
    if (figure < 4.0) begin
      fail($sformatf("sustained throughput %0.2f beats per cycle is below 4", figure));
    end
    drain(20000, "sustained");
  endtask

  // Mixed random traffic with back-pressure
  task automatic run_random();
    map_t map;
    int phase;
    phase = 0;
    while (phase < random_phases) begin
      gap_percent = stim.pick(0, 40);
      blk_ready_percent = stim.pick(40, 100);
      attr_ready_percent = stim.pick(40, 100);
      if (phase == 0) begin
        commit_config(rfe_geometry::default_map(), 6);
      end else begin
        map = stim.random_map();
        commit_config(map, stim.pick(1, 8));
      end
      stim.random_rounds(8, 6);
      drain(40000, $sformatf("random phase %0d", phase));
      phase++;
    end
  endtask

  // Core reset in mid traffic
  task automatic run_core_reset();
    int offset;

    // Reset in mid traffic, back to the default configuration
    gap_percent = 10;
    blk_ready_percent = 70;
    attr_ready_percent = 70;
    commit_config(map_a, 3);
    stim.random_rounds(8, 5);
    while (records_accepted < 60) next_cycle();
    core_reset_enter();
    repeat (6) next_falling();
    core_reset_leave(1, 0, stim.record_for_tile(rfe_geometry::default_map(), 3, 5, stim.pick(0, 65535)));
    drain(4000, "first record after core reset");
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hF, 32'd6, "active beats after core reset");
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h0, "bank error after core reset in mid-fetch");
    stim.random_rounds(3, 4);
    drain(20000, "traffic after core reset");

    // Commit pending across a core reset
    stim.random_rounds(8, 5);
    while (records_accepted < 160) next_cycle();
    core_reset_enter();
    stage_config(map_b, 7);
    apb_write(ADDRESS_COMMIT, 32'h1);
    apb_expect(ADDRESS_COMMIT, 32'h1, 32'h1, "commit pending during core reset");
    apb_expect(ADDRESS_STATUS, 32'h4, 32'h4, "status commit pending during core reset");
    apb_write(ADDRESS_MAP, 32'hFFFF_FFFF, 1);
    apb_write(ADDRESS_BEATS, 32'd2, 1);
    apb_write(ADDRESS_COMMIT, 32'h1, 1);
    apb_expect(ADDRESS_MAP, 32'hFFFF_FFFF, map_b[31:0], "staged map word kept while a commit is pending");
    apb_expect(ADDRESS_BEATS, 32'hF, 32'd7, "staged beats kept while a commit is pending");
    model.active_map = map_b;
    model.active_beats = 7;
    core_reset_leave(1, 2, stim.record_for_tile(map_b, 5, 3, stim.pick(0, 65535)));
    drain(4000, "first record after core reset with a pending commit");
    apb_expect(ADDRESS_COMMIT, 32'h1, 32'h0, "commit applied after core reset");
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hF, 32'd7, "active beats from the pending commit");
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h0, "bank error after the second core reset");
    stim.random_rounds(3, 4);
    drain(20000, "traffic after the second core reset");

    // Reset while the request FIFOs hold requests behind bank contention
    // Every tile fetches the same beats in the same cycles, so each bank grants one tile at a
    // time and the other tiles' requests wait in their FIFOs. The reset is swept over the
    // contention. Every FIFO must come back empty, so no stray request follows and the block
    // reports idle after the next record.
    blk_ready_percent = 100;
    attr_ready_percent = 100;
    offset = 4;
    while (offset <= 28) begin
      commit_config(rfe_geometry::default_map(), 8);
      stim.shared_stream(6);
      first_request_cycle = -1;
      wait_first_request();
      while (cycle < first_request_cycle + offset) next_cycle();
      core_reset_enter();
      repeat (5) next_falling();
      core_reset_leave(1, 1, stim.record_for_tile(rfe_geometry::default_map(), 5, offset, stim.pick(0, 65535)));
      drain(4000, $sformatf("record after a core reset %0d cycles into bank contention", offset));
      offset += 6;
    end
    stim.random_rounds(3, 4);
    drain(20000, "traffic after the resets in bank contention");
  endtask

  // APB reset in mid traffic and across a commit
  task automatic run_apb_reset();
    logic [31:0] data;
    map_t current_map;
    int current_beats;
    int offset;

    // Reset the APB side alone in mid traffic
    gap_percent = 10;
    blk_ready_percent = 80;
    attr_ready_percent = 80;
    commit_config(map_a, 3);
    stim.random_rounds(6, 5);
    while (records_accepted < 50) next_cycle();
    #0.37;
    presetn = 1'b0;
    $display("APB reset asserted at cycle %0d", cycle);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_write(ADDRESS_MAP + 12'h00C, 32'h1357_9BDF, 0, 1);
    apb_expect(ADDRESS_MAP + 12'h00C, 32'hFFFF_FFFF, 32'h1357_9BDF, "write in the first cycle after APB reset");
    data = 32'(rfe_geometry::default_map());
    apb_expect(ADDRESS_MAP, 32'hFFFF_FFFF, data, "staged map word 0 after APB reset");
    data = 32'(rfe_geometry::default_map() >> 160);
    apb_expect(ADDRESS_MAP + 12'h014, 32'hFFFF_FFFF, data, "staged map word 5 after APB reset");
    apb_expect(ADDRESS_BEATS, 32'hF, 32'd6, "staged beats after APB reset");
    apb_expect(ADDRESS_COMMIT, 32'h1, 32'h0, "no commit pending after APB reset");
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hF, 32'd3, "active beats kept through APB reset");
    drain(20000, "traffic through APB reset");

    // Check register errors
    apb_write(ADDRESS_BEATS, 32'd0, 1);
    apb_write(ADDRESS_BEATS, 32'd9, 1);
    apb_expect(ADDRESS_BEATS, 32'hF, 32'd6, "staged beats after refused writes");
    apb_write(ADDRESS_BEATS, 32'h0000_0013, 1);
    apb_expect(ADDRESS_BEATS, 32'hFFFF_FFFF, 32'd6, "staged beats after a write with high bits set");
    apb_read(12'h028, data, 1);
    if (data !== 32'h0) fail($sformatf("unmapped address read %h", data));
    apb_write(12'h400, 32'h1, 1);

    // Refuse writes to the read-only registers and to misaligned addresses
    apb_write(ADDRESS_STATUS, 32'h0000_0007, 1);
    apb_write(ADDRESS_ACTIVE_BEATS, 32'h0000_0005, 1);
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hFFFF_FFFF, 32'd3, "active beats after a refused write");
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFE, 32'h0, "status after a refused write");
    apb_write(ADDRESS_MAP + 12'h001, 32'hFFFF_FFFF, 1);
    data = 32'(rfe_geometry::default_map());
    apb_expect(ADDRESS_MAP, 32'hFFFF_FFFF, data, "staged map word 0 after a misaligned write");
    apb_read(ADDRESS_MAP + 12'h002, data, 1);
    if (data !== 32'h0) fail($sformatf("misaligned address read %h", data));

    // Write a commit of zero with nothing pending
    apb_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    apb_expect(ADDRESS_COMMIT, 32'hFFFF_FFFF, 32'h0, "no commit after a write of zero");
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hFFFF_FFFF, 32'd3, "active beats after a write of zero to commit");

    // Reset the APB side at each offset of a commit handshake
    current_map = map_a;
    current_beats = 3;
    offset = 0;
    while (offset < commit_offsets) begin
      map_t next_map;
      int next_beats;
      next_map = (current_map == map_a) ? map_b : map_a;
      next_beats = (current_beats == 3) ? 5 : 3;
      stage_config(next_map, next_beats);
      fork
        apb_write(ADDRESS_COMMIT, 32'h1);
        begin
          @(apb_done);
          #(1.0 + 5.0 * offset);
          presetn = 1'b0;
          #25.0;
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      wait_commit();
      apb_read(ADDRESS_ACTIVE_BEATS, data);
      if (data[3:0] != 4'(next_beats)) begin
        fail($sformatf("APB reset %0d ns into a commit: active beats %0d, launched commit had %0d",
                       1 + 5 * offset, data[3:0], next_beats));
        if (data[3:0] != 4'(current_beats)) begin
          finish_run();
        end
      end else begin
        current_map = next_map;
        current_beats = next_beats;
      end
      model.active_map = current_map;
      model.active_beats = current_beats;
      stim.map_probe();
      drain(3000, $sformatf("map probe after APB reset %0d ns into a commit", 1 + 5 * offset));
      offset++;
    end
  endtask

  // End-of-batch order, empty records, release and bank errors
  task automatic run_order();
    int released;
    int held;

    // Hold tile 5 while cluster 3's batch belongs to tile 0 alone
    // The number of held records is swept, because tile 5 lags behind the end of cluster 2's
    // batch only when that batch just overfills what the tile can hold.
    held = 12;
    while (held <= 20) begin
      blk_hold = 8'b0010_0000;
      stim.batch_order(rfe_geometry::default_map(), held);
      repeat (400) next_cycle();
      blk_hold = '0;
      drain(4000, $sformatf("end-of-batch order with %0d held records", held));
      held++;
    end

    // Send empty and culled triangles
    commit_config(rfe_geometry::default_map(), 4);
    stim.empty_cases();
    drain(4000, "empty and culled triangles");

    // Hold attribute beats of tile 2 and withhold the release
    released = release_count[0];
    attr_hold = 8'b0000_0100;
    stim.tile_stream(rfe_geometry::default_map(), 0, 2, 3);
    repeat (300) next_cycle();
    if (release_count[0] != released) begin
      fail("release of cluster 0 while tile 2 holds its beats");
    end
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h0, "status busy while beats are held");
    attr_hold = '0;
    drain(2000, "release after held beats");
    if (release_count[0] != released + 1) begin
      fail($sformatf("cluster 0 released %0d batches, expected 1", release_count[0] - released));
    end

    // Set the bank error with an unrequested beat
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h0, "bank error before an unrequested beat");
    next_falling();
    inject_data = 64'h0BAD_BEA7_0BAD_BEA7;
    inject_valid = 8'b0000_1000;
    repeat (20) next_cycle();
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h2, "bank error after an unrequested beat");
    stim.random_rounds(1, 3);
    drain(8000, "traffic with the bank error set");
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h2, "bank error stays set");
    core_reset_enter();
    repeat (5) next_falling();
    core_reset_leave(0, 0, '0);
    repeat (20) next_cycle();
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h0, "bank error cleared by core reset");

    // Lose one response, whose entry still takes the port's data
    drop_tile = 1;
    drop_beat = 2;
    drop_fill = 64'hF111_0000_0000_D00D;
    drop_armed = 1;
    stim.tile_stream(rfe_geometry::default_map(), 6, 1, 1);
    drain(2000, "lost response");
    if (drop_armed) fail("no response was lost");
    apb_expect(ADDRESS_STATUS, 32'h2, 32'h2, "bank error after a lost response");
    core_reset_enter();
    repeat (5) next_falling();
    core_reset_leave(0, 0, '0);
    repeat (20) next_cycle();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h1, "status after the last core reset");
  endtask

  // Waking tiles and one tile at full rate
  task automatic run_wake();
    latency_check = 1;

    // Wake every tile with one record
    repeat (400) next_cycle();
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h1, "status idle before waking");
    stim.one_per_tile(rfe_geometry::default_map());
    drain(300, "one record to each idle tile");

    // Reset while idle and offer a record in the first cycle after
    repeat (200) next_cycle();
    core_reset_enter();
    repeat (4) next_falling();
    core_reset_leave(1, 4, stim.record_for_tile(rfe_geometry::default_map(), 6, 2, stim.pick(0, 65535)));
    drain(300, "record in the first cycle after a core reset while idle");

    // Stream one-block triangles into one tile
    commit_config(rfe_geometry::default_map(), 1);
    stim.tile_stream(rfe_geometry::default_map(), 2, 3, 240);
    first_request_cycle = -1;
    window_rec_clusters = 8'b0000_0100;
    window_blk_tiles = 8'b0000_1000;
    window_attr_tiles = 8'b0000_1000;
    window_fetch_tiles = 8'b0000_1000;
    steady_window("one_tile_stream", 16, 200);
    window_rec_clusters = '0;
    window_blk_tiles = '0;
    window_attr_tiles = '0;
    window_fetch_tiles = '0;
    drain(1000, "one-block triangles into one tile");

    // Fetch from one tile alone
    commit_config(rfe_geometry::default_map(), 8);
    stim.tile_stream(rfe_geometry::default_map(), 5, 6, 40);
    first_request_cycle = -1;
    window_fetch_tiles = 8'b0100_0000;
    window_attr_tiles = 8'b0100_0000;
    steady_window("one_tile_fetch", 8, 40 * 8 - 24);
    window_fetch_tiles = '0;
    window_attr_tiles = '0;
    drain(1000, "one tile fetching alone");
  endtask

  // Walker rate on walks of every shape, one tile at a time
  // Each triangle of the stream leaves exactly one record, marked last, so the cycles between
  // two such records are the later walk's cycles, once the walker never waits for setup.
  task automatic run_walk_rate();
    map_t map;
    longint blocks;
    longint cycles;
    map = stim.row_map();
    commit_config(map, 1);
    blocks = 0;
    cycles = 0;
    for (int t = 0; t < TILES; t++) begin
      record_t records[$];
      int expected[$];
      bit late[$];
      logic [63:0] mask;
      int misses;

      // Work out each walk from the specification's rate
      mask = rfe_geometry::tile_mask(map, t);
      stim.walk_stream(t, 0, records);
      foreach (records[i]) begin
        bit late_next;
        expected.push_back(rfe_geometry::walk_cycles(records[i], mask, late_next));
        late.push_back(late_next);
      end

      walk_ends[t].delete();
      walk_tiles = 8'(1 << t);
      drain(4000, $sformatf("walks into tile %0d", t));
      walk_tiles = '0;

      // Compare the spacing of the records with the walks, from the second triangle on
      if (walk_ends[t].size() != records.size()) begin
        fail($sformatf("tile %0d ended %0d triangles, expected %0d", t, walk_ends[t].size(), records.size()));
        continue;
      end
      misses = 0;
      for (int i = 1; i < records.size(); i++) begin
        longint seen;
        int due;
        seen = walk_ends[t][i] - walk_ends[t][i - 1];
        due = expected[i] + int'(late[i - 1]);
        if (seen != longint'(due)) begin
          misses++;
          fail($sformatf("tile %0d triangle %0d: walk ended %0d cycles after the one before, expected %0d", t, i,
                         seen, due));
        end
        cycles += seen;
      end
      for (int i = 1; i < records.size(); i++) begin
        blocks += longint'(owned_blocks(records[i], mask));
      end
      $display("walk rate: tile %0d, %0d triangles over %0d cycles, %0d off", t, records.size(),
               walk_ends[t][$] - walk_ends[t][0], misses);
    end
    $display("walk rate: %0d owned blocks visited in %0d walker cycles, %0.2f per cycle with %0d evaluators",
             blocks, cycles, real'(blocks) / real'(cycles), EVALUATORS);
  endtask

  // Owned blocks of a triangle's clipped box, for the printed rate
  function automatic int owned_blocks(input record_t record, input logic [63:0] mask);
    int bx0;
    int bx1;
    int by0;
    int by1;
    int count;
    edges_t edges;
    edges = rfe_geometry::setup(record);
    if (edges.culled) return 0;
    rfe_geometry::block_box(record, bx0, bx1, by0, by1);
    count = 0;
    for (int by = by0; by <= by1; by++) begin
      for (int bx = bx0; bx <= bx1; bx++) begin
        if (rfe_geometry::block_owned(mask, bx, by)) count++;
      end
    end
    return count;
  endfunction

  // Release pulses so far over all clusters
  function automatic int releases();
    int count;
    count = 0;
    foreach (release_count[c]) count += release_count[c];
    return count;
  endfunction

  // Batch ends and releases in the protocol model's corner cases
  task automatic run_release();
    map_t map;
    int held_from[CLUSTERS];
    int taken;
    int released;
    int gap;
    map = rfe_geometry::default_map();
    commit_config(map, 2);

    // End a batch of cluster 3 with an empty box while the tiles wait at cluster 0
    // Every token names cluster 0, so cluster 3's head cannot retire. Its buffer holds four
    // records, rec_ready stays low, and nothing leaves the block until cluster 0 ends a batch.
    $display("empty end of batch on cluster 3 while the tiles wait at cluster 0");
    held_from = link_records;
    expect_quiet = 1;
    stim.empty_end(map, 3, 2, 6);
    repeat (200) next_cycle();
    expect_quiet = 0;
    if (link_records[3] - held_from[3] != 4) begin
      fail($sformatf("cluster 3 link took %0d records while its head was held, expected 4",
                     link_records[3] - held_from[3]));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (c != 3 && link_records[c] != held_from[c]) begin
        fail($sformatf("cluster %0d link took a record that was never sent", c));
      end
    end
    if (rec_ready[3] !== 1'b0) begin
      fail("cluster 3 ready with four records held");
    end
    stim.close_round();
    drain(4000, "empty end of batch");

    // Fill the four batch markers of tile 3 behind its held attribute link
    // With one beat per triangle, the output register and the skid register take the first
    // two triangles' beats, which finishes them. The tile then takes four more ends of batch,
    // one per marker, and no more until the link moves. Only the first two batches release.
    $display("batch markers of tile 3 filled behind a held attribute link");
    commit_config(map, 1);
    taken = triangles_sent[3];
    released = releases();
    attr_hold = 8'b0000_1000;
    stim.single_batches(map, 3, 2);
    repeat (300) next_cycle();
    if (triangles_sent[3] - taken != 6) begin
      fail($sformatf("tile 3 took %0d triangles with its markers held, expected 6", triangles_sent[3] - taken));
    end
    if (releases() - released != 2) begin
      fail($sformatf("%0d releases with the markers of tile 3 held, expected 2", releases() - released));
    end
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h0, "status busy with the markers held");
    attr_hold = '0;
    drain(4000, "markers freed");

    // Let a record's done pulse meet the take of its batch's end
    // Record A and, a swept gap later, the end of batch B go to tile 4, so that in some gap A
    // finishes in the cycle in which B is taken. B's release must still wait for B's beat.
    $display("record done in the cycle its batch's end is taken, gaps 0 to 30");
    gap = 0;
    while (gap <= 30) begin
      record_t records[$];
      int sent;
      sent = link_records[0];
      stim.queue[0].push_back(stim.record_for_tile(map, 4, 2 * gap, stim.pick(0, 65535)));
      while (link_records[0] == sent) next_cycle();
      repeat (gap) next_cycle();
      records.push_back(stim.record_for_tile(map, 4, 2 * gap + 1, stim.pick(0, 65535)));
      stim.add_batch(0, records);
      stim.close_round();
      drain(2000, $sformatf("done and take %0d cycles apart on the link", gap));
      gap++;
    end
  endtask

  // Map that differs from the default in entry 0 alone
  function automatic map_t entry_zero_map(input int tile);
    map_t map;
    map = rfe_geometry::default_map();
    map[2:0] = 3'(tile);
    return map;
  endfunction

  // Commit, then a core reset a set time after the commit's completing edge
  // The record offered at the release waits at cluster 7 while every token names cluster 0,
  // so nothing leaves the block until the bench has read whether the commit was pending and
  // released the other clusters' empty batches. Its destination tile and beat count show
  // which configuration distributed it.
  task automatic commit_across_reset(input map_t map, input int beats, input real offset_ns, input real hold_ns,
                                     input string label);
    logic [31:0] data;
    logic error;
    bit write_done;
    bit pending;
    bit ready_seen;
    int ready_edges;
    map_t expected_map;
    int expected_beats;
    record_t record;
    logic [7:0] destination;
    int sent_before[TILES];
    int waited;

    apb_write(ADDRESS_MAP, map[31:0]);
    apb_write(ADDRESS_BEATS, 32'(beats));
    write_done = 0;
    pending = 0;
    ready_seen = 0;
    ready_edges = 0;
    fork
      begin
        apb_write(ADDRESS_COMMIT, 32'h1);
        write_done = 1;
      end
      begin
        @(apb_done);
        #(offset_ns * 1ns);
        rst_n = 1'b0;
        reset_edges = 0;
        model.reset_core();
        stim.clear();
        hold_accepts = 1;
        held_clusters.delete();
        held_records.delete();
        fork
          begin
            wait (write_done);
            apb_read(ADDRESS_COMMIT, data);
            pending = data[0];
          end
          begin
            #(hold_ns * 1ns);
            rst_n = 1'b1;
            record = stim.near_block(0, 0, stim.pick(0, 65535));
            record[136] = 1'b1;
            rec_data[7 * 144 +: 144] = record;
            rec_valid[7] = 1'b1;
            while (!ready_seen && ready_edges < 8) begin
              @(posedge clk);
              ready_edges++;
              ready_seen = rec_ready === 8'hFF;
            end
            if (!ready_seen) begin
              fail($sformatf("%s: rec_ready %b 8 cycles after rst_n rose, expected ff within 8 cycles", label,
                             rec_ready));
            end
          end
        join
      end
    join

    // Let the monitor take the record at the edge that showed rec_ready high
    next_cycle();

    // Set the expected configuration, then let the tiles reach cluster 7
    expected_map = pending ? map : rfe_geometry::default_map();
    expected_beats = pending ? beats : DEFAULT_BEATS;
    model.active_map = expected_map;
    model.active_beats = expected_beats;
    foreach (held_records[i]) begin
      model.accept(held_clusters[i], held_records[i]);
    end
    hold_accepts = 0;
    if (held_records.size() != 1) begin
      fail($sformatf("%s: %0d records taken after the release, expected the one offered on cluster 7", label,
                     held_records.size()));
    end
    destination = rfe_geometry::destinations(record, expected_map);
    sent_before = triangles_sent;
    stim.batches[7] = 1;
    stim.close_round();

    // Check the tile that the record reached before the scoreboard's own checks
    waited = 0;
    while (triangles_sent == sent_before && waited < 400) begin
      next_cycle();
      waited++;
    end
    for (int t = 0; t < TILES; t++) begin
      if ((triangles_sent[t] != sent_before[t]) != destination[t]) begin
        fail($sformatf({"%s: tile %0d %s the record after the reset, expected destinations %b under the %s ",
                        "configuration with %0d beats"}, label, t, destination[t] ? "never sent" : "sent",
                       destination, pending ? "committed" : "default", expected_beats));
      end
    end
    drain(2000, $sformatf("%s, commit %s at the reset", label, pending ? "pending" : "complete"));
    wait_commit();
    apb_read(ADDRESS_ACTIVE_BEATS, data);
    if (data[3:0] != 4'(expected_beats)) begin
      fail($sformatf("%s: ACTIVE_BEATS %0d after the reset, expected %0d (commit %s when rst_n fell)", label,
                     data[3:0], expected_beats, pending ? "pending" : "complete"));
    end
    $display("%s: commit %s at the reset, rec_ready high %0d edges after the release, active beats %0d", label,
             pending ? "pending" : "complete", ready_edges, data[3:0]);
  endtask

  // Core reset at every point of a commit's handshake
  task automatic run_reset_commit();
    map_t maps[2];
    int beats[2];
    real cycle_ns;
    int step;
    maps[0] = entry_zero_map(5);
    maps[1] = entry_zero_map(3);
    beats[0] = 7;
    beats[1] = 3;
    cycle_ns = real'(int'(period_ns * 1000.0)) / 1000.0;

    // Sweep the reset over the handshake and past its end, seven cycles long
    step = 0;
    while (step <= 32) begin
      commit_across_reset(maps[step % 2], beats[step % 2], 0.5 + 2.5 * step, 7.0 * cycle_ns,
                          $sformatf("reset %0.1f ns after commit", 0.5 + 2.5 * step));
      step++;
    end

    // Repeat a few points with a reset shorter than a cycle, and one long reset
    step = 0;
    while (step < 4) begin
      commit_across_reset(maps[step % 2], beats[step % 2], 8.0 + 12.5 * step, 0.4,
                          $sformatf("0.4 ns reset %0.1f ns after commit", 8.0 + 12.5 * step));
      step++;
    end
    commit_across_reset(maps[0], beats[0], 30.5, 200.0 * cycle_ns, "200-cycle reset 30.5 ns after commit");
  endtask

  // Outputs from the cycle in which rst_n falls until the synchronizers release
  // rst_n falls at phase_ps after an edge, while cluster 1 offers a record into a ready link
  // and fetch traffic is live. A reset of length_ps rises again before the next edge; with
  // length_ps 0 it is held for seven cycles.
  task automatic reset_in_cycle(input int phase_ps, input int length_ps, input string label);
    longint records_before;
    longint blocks_before;
    longint beats_before;
    int releases_before;
    int edges;
    int edges_after_rise;
    bit risen;
    bit released;
    logic [7:0] ready_seen;
    logic [7:0] release_seen;
    logic [7:0] request_seen;
    logic [7:0] block_seen;
    logic [7:0] beat_seen;

    $display("%s: rst_n falls %0d ps after edge %0d, rec_ready %b freq_valid %b blk_valid %b attr_valid %b", label,
             phase_ps, cycle, rec_ready, freq_valid, blk_valid, attr_valid);
    records_before = records_accepted;
    blocks_before = blocks_delivered;
    beats_before = beats_delivered;
    releases_before = releases();
    rst_n = 1'b0;
    reset_edges = 0;
    model.reset_core();
    stim.clear();
    last_blk_valid = '0;
    last_attr_valid = '0;
    risen = 0;
    released = 0;
    edges = 0;
    edges_after_rise = 0;
    fork
      begin
        if (length_ps > 0) begin
          #(length_ps * 1ps);
        end else begin
          repeat (7) @(posedge clk);
          #300ps;
        end
        rst_n = 1'b1;
        risen = 1;
      end
      while (!released) begin
        @(posedge clk);
        edges++;
        if (risen) begin
          edges_after_rise++;
        end
        ready_seen = rec_ready;
        release_seen = rec_release;
        request_seen = freq_valid;
        block_seen = blk_valid;
        beat_seen = attr_valid;

        // Stop at the first edge with rec_ready high once rst_n has risen
        if (risen && ready_seen !== 8'h00) begin
          released = 1;
          if (edges == 1) begin
            fail($sformatf("%s: rec_ready %b at the first edge after rst_n fell, expected 0", label, ready_seen));
          end
        end else if (ready_seen !== 8'h00) begin
          fail($sformatf("%s: rec_ready %b %0d edges after rst_n fell, expected 0 while in reset", label,
                         ready_seen, edges));
        end
        if ({release_seen, request_seen, block_seen, beat_seen} !== '0) begin
          fail($sformatf({"%s: %0d edges after rst_n fell rec_release %b freq_valid %b blk_valid %b attr_valid %b, ",
                          "expected all 0 until the synchronizers release"}, label, edges, release_seen,
                         request_seen, block_seen, beat_seen));
        end
        if (edges_after_rise > 8) begin
          fail($sformatf("%s: rec_ready still %b 8 cycles after rst_n rose, expected ff", label, ready_seen));
          released = 1;
        end

        // Count no transfer at the edge that ends the cycle of the fall
        if (edges == 1) begin
          #1ps;
          if (records_accepted != records_before || blocks_delivered != blocks_before ||
              beats_delivered != beats_before || releases() != releases_before) begin
            fail($sformatf({"%s: the edge after rst_n fell moved %0d records, %0d block records, %0d beats and ",
                            "%0d releases, expected none"}, label, records_accepted - records_before,
                           blocks_delivered - blocks_before, beats_delivered - beats_before,
                           releases() - releases_before));
          end
          for (int c = 0; c < CLUSTERS; c++) begin
            accepted[c] = 1'b0;
          end
          rec_valid = '0;
        end
      end
    join
    $display("%s: outputs low for %0d edges, rec_ready %b %0d edges after rst_n rose", label, edges - 1, ready_seen,
             edges_after_rise);
  endtask

  // Core reset at several phases of a cycle in mid traffic
  task automatic run_reset_ports();
    int phases[8];
    int lengths[8];
    int tries;
    bit found;
    phases = '{100, 300, 480, 700, 860, 150, 520, 40};
    lengths = '{0, 0, 0, 0, 0, 450, 300, 800};
    foreach (phases[i]) begin
      gap_percent = stim.pick(0, 20);
      blk_ready_percent = stim.pick(40, 80);
      attr_ready_percent = stim.pick(40, 80);
      stim.random_rounds(6, 6);
      repeat (60) next_cycle();

      // Wait for cluster 1 to offer into a ready link with fetch traffic live
      found = 0;
      tries = 0;
      while (!found && tries < 2000) begin
        next_cycle();
        #((phases[i] - 1) * 1ps);
        found = rst_n && rec_valid[1] && !accepted[1] && rec_ready[1] && freq_valid != 0 && attr_valid != 0;
        tries++;
      end
      if (!found) begin
        fail($sformatf("reset %0d: cluster 1 never offered a record into a ready link with fetch traffic live", i));
        finish_run();
      end
      reset_in_cycle(phases[i], lengths[i],
                     lengths[i] > 0 ? $sformatf("reset %0d, %0d ps long", i, lengths[i]) :
                                      $sformatf("reset %0d, seven cycles", i));
    end
    stim.random_rounds(3, 4);
    drain(20000, "traffic after the resets");
  endtask

  // Reads of ACTIVE_BEATS back to back while the count changes
  // The probe bench catches one pclk sample of the count between two values. Every read
  // must return a count that was active.
  task automatic read_active_beats(input int reads, input int old_beats, input int new_beats, input string label);
    logic [31:0] data;
    logic error;
    int new_reads;
    new_reads = 0;
    for (int i = 0; i < reads; i++) begin
      apb_access(1'b0, ADDRESS_ACTIVE_BEATS, 32'h0, data, error, 1);
      if (error !== 1'b0 || (data !== 32'(old_beats) && data !== 32'(new_beats))) begin
        fail($sformatf("%s: ACTIVE_BEATS read %0d returned %h with pslverr %b, expected %0d or %0d", label, i, data,
                       error, old_beats, new_beats));
      end
      if (data === 32'(new_beats)) begin
        new_reads++;
      end
    end
    if (data !== 32'(new_beats)) begin
      fail($sformatf("%s: last ACTIVE_BEATS read %0d, expected %0d", label, data[3:0], new_beats));
    end
    $display("%s: %0d reads, %0d of them %0d", label, reads, new_reads, new_beats);
  endtask

  task automatic run_active_beats_skew();
    int phase;
    phase = 0;
    while (phase < 4) begin

      // Change the count from 6 to 8 by a commit
      apb_write(ADDRESS_BEATS, 32'd8);
      apb_write(ADDRESS_COMMIT, 32'h1);
      #(10ns * phase);
      read_active_beats(10, 6, 8, $sformatf("commit, phase %0d", phase));
      wait_commit();
      model.active_beats = 8;

      // Return the count to 6 by a core reset
      fork
        read_active_beats(12, 8, 6, $sformatf("core reset, phase %0d", phase));
        begin
          #(40ns + 10ns * phase);
          core_reset_enter();
          repeat (5) next_falling();
          core_reset_leave(0, 0, '0);
        end
      join
      phase++;
    end
  endtask

  // One test of the run
  task automatic run_test(input string name);
    case (name)
      "peak": run_peak();
      "idle": run_idle();
      "sustained": run_sustained();
      "random": run_random();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "order": run_order();
      "wake": run_wake();
      "release": run_release();
      "walk_rate": run_walk_rate();
      "reset_commit": run_reset_commit();
      "reset_ports": run_reset_ports();
      "active_beats_skew": run_active_beats_skew();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Run selection
  // A run may add a second test with +then=NAME, which starts from the first one's end.
  initial begin
    string next_test;
    errors = 0;
    cycle = 0;
    checking = 0;
    reset_edges = 0;
    apb_reset_edges = 0;
    powered = 0;
    watchdog_cycles = 200000;
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    driver_state = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    model = new();
    stim = new(seed);
    map_a = stim.random_map();
    map_b = stim.random_map();
    map_words = 6;
    commit_reads = 40;
    commit_offsets = 16;
    random_phases = 12;
    hold_accepts = 0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rec_valid = '0;
    rec_data = '0;
    frsp_valid = '0;
    frsp_data = '0;
    blk_ready = '0;
    attr_ready = '0;
    gap_percent = 0;
    blk_ready_percent = 100;
    attr_ready_percent = 100;
    blk_hold = '0;
    attr_hold = '0;
    inject_valid = '0;
    inject_data = '0;
    drop_armed = 0;
    window = 0;
    window_fetch_tiles = '0;
    window_blk_tiles = '0;
    window_attr_tiles = '0;
    window_rec_clusters = '0;
    walk_tiles = '0;
    latency_check = 0;
    expect_quiet = 0;
    first_request_cycle = -1;
    last_blk_valid = '0;
    last_attr_valid = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      accepted[c] = 1'b0;
      link_records[c] = 0;
      release_count[c] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      triangles_sent[t] = 0;
    end

    $display("run %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    checking = 1;
    power_up();
    apb_expect(ADDRESS_ACTIVE_BEATS, 32'hF, 32'd6, "active beats after power-up");
    apb_expect(ADDRESS_BEATS, 32'hF, 32'd6, "staged beats after power-up");
    apb_expect(ADDRESS_STATUS, 32'h7, 32'h1, "status after power-up");

    run_test(test);
    if ($value$plusargs("then=%s", next_test)) begin
      $display("run %s after %s", next_test, test);
      run_test(next_test);
    end

    if (test != "order") begin
      apb_expect(ADDRESS_STATUS, 32'h2, 32'h0, "no bank error at the end");
    end
    finish_run();
  end

endmodule
