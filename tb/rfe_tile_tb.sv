// Tile idle testbench

`timescale 1ns / 1ps

module rfe_tile_tb;

  localparam int CHAINS = rfe_pkg::TILE_SCAN_CHAINS;
  localparam int RESPONSE_DELAY = 3;
  localparam int SETTLE = 8;
  localparam int IDLE_CYCLES = 64;

  // Clock, low from the start so that no falling edge is seen at time zero
  real period_ns;
  logic clk = 1'b0;

  // Ports
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic rec_valid;
  logic [143:0] rec_data;
  logic [2:0] rec_cluster;
  logic rec_credit;
  logic rec_done;
  logic freq_valid;
  logic [21:0] freq_data;
  logic [2:0] freq_bank;
  logic freq_credit;
  logic frsp_valid;
  logic [2:0] frsp_entry;
  logic [63:0] frsp_data;
  logic [63:0] cfg_mask;
  logic [3:0] cfg_beats;
  logic blk_valid;
  logic [95:0] blk_data;
  logic blk_ready;
  logic attr_valid;
  logic [63:0] attr_data;
  logic attr_ready;

  rfe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_cluster(rec_cluster),
    .rec_credit(rec_credit),
    .rec_done(rec_done),
    .freq_valid(freq_valid),
    .freq_data(freq_data),
    .freq_bank(freq_bank),
    .freq_credit(freq_credit),
    .frsp_valid(frsp_valid),
    .frsp_entry(frsp_entry),
    .frsp_data(frsp_data),
    .cfg_mask(cfg_mask),
    .cfg_beats(cfg_beats),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .attr_valid(attr_valid),
    .attr_data(attr_data),
    .attr_ready(attr_ready)
  );

  // Run state
  string test;
  int errors;
  longint cycle;
  int unsigned noise_state;
  bit noise;

  // Bank model: requests waiting for their credit and response
  logic [21:0] pending_request[$];
  longint pending_due[$];

  // Observations
  int credits_seen;
  int done_seen;
  int requests_seen;
  logic [95:0] blocks_seen[$];
  logic [63:0] beats_seen[$];

  // Outputs at the start of an idle stretch
  logic [CHAINS-1:0] hold_scan_out;
  logic [95:0] hold_blk_data;
  logic [63:0] hold_attr_data;
  logic [21:0] hold_freq_data;
  logic [2:0] hold_freq_bank;
  logic [4:0] hold_controls;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1ps;
  endtask

  // Beat contents of the bank model
  function automatic logic [63:0] beat_data(input logic [21:0] request);
    return {16'hA77A, 6'd0, request, 20'h5EED1} ^ {request[15:0], 48'd0};
  endfunction

  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Clock generation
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

  // Watch the outputs at every edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > 20000) begin
      fail("watchdog expired");
      finish_run();
    end
    if (rst_n) begin
      if ($isunknown({rec_credit, rec_done, freq_valid, blk_valid, attr_valid})) begin
        fail("unknown control output");
      end
      if (rec_credit) credits_seen++;
      if (rec_done) done_seen++;
      if (blk_valid && blk_ready) blocks_seen.push_back(blk_data);
      if (attr_valid && attr_ready) beats_seen.push_back(attr_data);
      if (freq_valid) begin
        requests_seen++;
        pending_request.push_back(freq_data);
        pending_due.push_back(cycle + RESPONSE_DELAY);
      end
      if (noise) begin
        check_held();
      end
    end
  end

  // Drive the inputs on the falling edge
  // The bank model returns the credit in the cycle after each request and the beat a few
  // cycles later, which an idle tile never sees.
  always @(negedge clk) begin
    freq_credit = 1'b0;
    frsp_valid = 1'b0;
    if (pending_due.size() != 0 && pending_due[0] == cycle + 1) begin
      frsp_valid = 1'b1;
      frsp_entry = pending_request[0][21:19];
      frsp_data = beat_data(pending_request[0]);
      void'(pending_request.pop_front());
      void'(pending_due.pop_front());
    end
    if (pending_due.size() != 0 && pending_due[$] == cycle + RESPONSE_DELAY) begin
      freq_credit = 1'b1;
    end

    // Move the data inputs of an idle tile every cycle
    if (noise) begin
      frsp_data = {next_noise(), next_noise()};
      frsp_entry = 3'(next_noise());
      rec_data = {7'd0, 137'({next_noise(), next_noise(), next_noise(), next_noise(), next_noise()})};
      rec_cluster = 3'(next_noise());
    end
  end

  // Note the outputs, then expect them to hold
  function automatic void note_held();
    hold_scan_out = scan_out;
    hold_blk_data = blk_data;
    hold_attr_data = attr_data;
    hold_freq_data = freq_data;
    hold_freq_bank = freq_bank;
    hold_controls = {rec_credit, rec_done, freq_valid, blk_valid, attr_valid};
  endfunction

  function automatic void check_held();
    if ({rec_credit, rec_done, freq_valid, blk_valid, attr_valid} !== hold_controls) begin
      fail("control output moved while the tile holds no work");
    end
    if (attr_data !== hold_attr_data) begin
      fail($sformatf("attr_data moved from %h to %h while the tile holds no work, so its clock runs",
                     hold_attr_data, attr_data));
    end
    if (blk_data !== hold_blk_data || freq_data !== hold_freq_data || freq_bank !== hold_freq_bank ||
        scan_out !== hold_scan_out) begin
      fail("data output moved while the tile holds no work, so its clock runs");
    end
  endfunction

  // Drive the data inputs of the idle tile and expect every output to hold
  task automatic idle_stretch(input string label);
    repeat (SETTLE) next_cycle();
    note_held();
    noise = 1;
    repeat (IDLE_CYCLES) next_cycle();
    noise = 0;
    $display("%s: outputs held over %0d cycles of moving data inputs", label, IDLE_CYCLES);
  endtask

  // One triangle in block (3, 2), covered by the tile, with two beats
  task automatic one_triangle();
    logic [143:0] record;
    int waited;
    record = '0;
    record[15:0] = 16'd400;
    record[31:16] = 16'd270;
    record[47:32] = 16'd500;
    record[63:48] = 16'd280;
    record[79:64] = 16'd410;
    record[95:80] = 16'd370;
    record[135:120] = 16'h0123;
    @(negedge clk);
    rec_valid = 1'b1;
    rec_data = record;
    rec_cluster = 3'd5;
    @(negedge clk);
    rec_valid = 1'b0;

    // Wait for the triangle to finish
    waited = 0;
    while (done_seen == 0 || pending_due.size() != 0 || beats_seen.size() < 2) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail("triangle never finished");
        finish_run();
      end
    end

    // Check what came out
    if (credits_seen != 1 || done_seen != 1 || requests_seen != 2) begin
      fail($sformatf("%0d credits, %0d done pulses and %0d requests, expected 1, 1 and 2", credits_seen, done_seen,
                     requests_seen));
    end
    if (blocks_seen.size() != 1 || blocks_seen[0][79:71] != 9'd3 || blocks_seen[0][70:62] != 9'd2 ||
        blocks_seen[0][54] !== 1'b1 || blocks_seen[0][53] !== 1'b0 || blocks_seen[0][95:80] != 16'h0123) begin
      fail("expected one last block record for block (3, 2) of slot 0x0123");
    end
    for (int k = 0; k < beats_seen.size() && k < 2; k++) begin
      logic [21:0] request;
      request = {3'(k), 3'(k), 16'h0123};
      if (beats_seen[k] !== beat_data(request)) begin
        fail($sformatf("beat %0d: expected %h, seen %h", k, beat_data(request), beats_seen[k]));
      end
    end
    $display("one triangle: %0d block record, %0d beats, done", blocks_seen.size(), beats_seen.size());
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    noise = 0;
    noise_state = 32'h2545_F491;
    credits_seen = 0;
    done_seen = 0;
    requests_seen = 0;
    test = "idle_gate";
    void'($value$plusargs("test=%s", test));

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rec_valid = 1'b0;
    rec_data = '0;
    rec_cluster = '0;
    freq_credit = 1'b0;
    frsp_valid = 1'b0;
    frsp_entry = '0;
    frsp_data = '0;
    cfg_mask = '1;
    cfg_beats = 4'd2;
    blk_ready = 1'b1;
    attr_ready = 1'b1;

    $display("run %s, clock period %0.3f ns", test, period_ns);
    if (test != "idle_gate") begin
      fail({"unknown test ", test});
      finish_run();
    end

    // Reset
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // Idle after reset, then after one triangle
    idle_stretch("idle after reset");
    one_triangle();
    idle_stretch("idle after one triangle");
    finish_run();
  end

endmodule
