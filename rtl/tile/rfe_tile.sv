// Raster tile

module rfe_tile (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  // Scan chains are stitched in layout, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [rfe_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [rfe_pkg::TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic rec_valid,
  input  logic [rfe_pkg::REC_W-1:0] rec_data,
  input  logic [2:0] rec_cluster,
  output logic rec_credit,
  output logic rec_done,
  output logic freq_valid,
  output logic [rfe_pkg::TILE_REQ_W-1:0] freq_data,
  output logic [2:0] freq_bank,
  input  logic freq_credit,
  input  logic frsp_valid,
  input  logic [2:0] frsp_entry,
  input  logic [rfe_pkg::BEAT_W-1:0] frsp_data,
  input  logic [63:0] cfg_mask,
  input  logic [3:0] cfg_beats,
  output logic blk_valid,
  output logic [rfe_pkg::BLK_W-1:0] blk_data,
  input  logic blk_ready,
  output logic attr_valid,
  output logic [rfe_pkg::BEAT_W-1:0] attr_data,
  input  logic attr_ready
);

  // Block evaluators per tile, 1 to 3
  localparam int EVALUATORS = 3;

  logic rst_sync_n;
  logic valid_enable;
  logic gated_clk;
  logic gate_enable;
  logic busy_q;
  logic arrival_q;
  logic [63:0] mask_q;
  logic [3:0] beats_q;

  // Tie the scan outputs until layout stitches the chains
  assign scan_out = '0;

  // Synchronize the reset on the free-running clock
  rfe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // Gate the valid outputs with the synchronized reset in functional mode only
  // In test mode the synchronizer passes rst_n, which would reach the outputs through the
  // gate as a path that no shift-mode budget can time, and nothing there is specified.
  assign valid_enable = rst_sync_n || test_mode;

  // Hold the configuration on the free-running clock, so it follows while the tile is idle
  always_ff @(posedge clk) begin
    mask_q <= cfg_mask;
    beats_q <= cfg_beats;
  end

  // Open the root gate for work inside, an arriving record, or reset
  // The record port drives the enable directly, so the edge that captures a record is open.
  // arrival_q covers the next edge, before busy_q has seen the record.
  assign gate_enable = busy_q || arrival_q || rec_valid || !rst_sync_n;

  rfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Record queue
  logic queue_valid;
  logic [rfe_pkg::REC_W+2:0] queue_data;
  logic queue_pop;
  logic queue_occupied;
  logic setup_ready;
  logic fetch_ready;

  rfe_record_queue #(
    .WIDTH(rfe_pkg::REC_W + 3),
    .DEPTH(4)
  ) u_record_queue (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .in_valid(rec_valid),
    .in_data({rec_cluster, rec_data}),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .credit(rec_credit),
    .occupied(queue_occupied)
  );

  // Pop a record when setup and fetch both take it
  assign queue_pop = queue_valid && setup_ready && fetch_ready;

  // Triangle setup
  logic setup_valid;
  logic setup_take;
  logic signed [16:0] setup_edge_a [3];
  logic signed [16:0] setup_edge_b [3];
  logic signed [27:0] setup_reject_offset [3];
  logic signed [27:0] setup_accept_offset [3];
  logic setup_back;
  logic setup_none;
  logic [32:0] setup_area;
  logic [8:0] setup_x_first;
  logic [8:0] setup_x_last;
  logic [8:0] setup_y_first;
  logic [8:0] setup_y_last;
  logic [13:0] setup_sequence;
  logic [15:0] setup_slot;
  logic setup_eob;
  logic [2:0] setup_cluster;
  logic [3:0] setup_beats;
  logic setup_busy;

  rfe_setup u_setup (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .in_valid(queue_pop),
    .in_record(queue_data[rfe_pkg::REC_W-1:0]),
    .in_cluster(queue_data[rfe_pkg::REC_W+2:rfe_pkg::REC_W]),
    .in_beats(beats_q),
    .mask(mask_q),
    .ready(setup_ready),
    .out_valid(setup_valid),
    .out_take(setup_take),
    .out_edge_a(setup_edge_a),
    .out_edge_b(setup_edge_b),
    .out_reject_offset(setup_reject_offset),
    .out_accept_offset(setup_accept_offset),
    .out_back(setup_back),
    .out_none(setup_none),
    .out_area(setup_area),
    .out_x_first(setup_x_first),
    .out_x_last(setup_x_last),
    .out_y_first(setup_y_first),
    .out_y_last(setup_y_last),
    .out_sequence(setup_sequence),
    .out_slot(setup_slot),
    .out_eob(setup_eob),
    .out_cluster(setup_cluster),
    .out_beats(setup_beats),
    .busy(setup_busy)
  );

  // Coarse rasterizer
  logic block_valid;
  logic [rfe_pkg::BLK_W-1:0] block_data;
  logic block_ready;
  logic coarse_busy;
  logic block_link_busy;

  rfe_coarse #(
    .EVALUATORS(EVALUATORS)
  ) u_coarse (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .mask(mask_q),
    .in_valid(setup_valid),
    .in_take(setup_take),
    .in_edge_a(setup_edge_a),
    .in_edge_b(setup_edge_b),
    .in_reject_offset(setup_reject_offset),
    .in_accept_offset(setup_accept_offset),
    .in_back(setup_back),
    .in_none(setup_none),
    .in_area(setup_area),
    .in_x_first(setup_x_first),
    .in_x_last(setup_x_last),
    .in_y_first(setup_y_first),
    .in_y_last(setup_y_last),
    .in_sequence(setup_sequence),
    .in_slot(setup_slot),
    .in_eob(setup_eob),
    .in_cluster(setup_cluster),
    .in_beats(setup_beats),
    .out_valid(block_valid),
    .out_data(block_data),
    .out_ready(block_ready),
    .busy(coarse_busy)
  );

  // Block link
  rfe_link_out #(
    .WIDTH(rfe_pkg::BLK_W)
  ) u_block_link (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .valid_enable(valid_enable),
    .in_valid(block_valid),
    .in_data(block_data),
    .in_ready(block_ready),
    .out_valid(blk_valid),
    .out_data(blk_data),
    .out_ready(blk_ready),
    .busy(block_link_busy)
  );

  // Attribute fetch
  logic entry_free;
  logic allocate;
  logic [2:0] allocate_entry;
  logic allocate_last;
  logic fetch_busy;

  rfe_fetch #(
    .CREDITS(5)
  ) u_fetch (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .ready(fetch_ready),
    .load(queue_pop),
    .load_slot(queue_data[135:120]),
    .load_beats(beats_q),
    .entry_free(entry_free),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .allocate_last(allocate_last),
    .request_valid(freq_valid),
    .request_data(freq_data),
    .request_bank(freq_bank),
    .request_credit(freq_credit),
    .busy(fetch_busy)
  );

  // Attribute return buffer
  logic attr_done;
  logic beat_valid;
  logic [rfe_pkg::BEAT_W-1:0] beat_data;
  logic beat_ready;
  logic buffer_busy;
  logic attr_link_busy;

  rfe_attr_buffer u_attr_buffer (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .allocate_last(allocate_last),
    .entry_free(entry_free),
    .fill_valid(frsp_valid),
    .fill_entry(frsp_entry),
    .fill_data(frsp_data),
    .out_valid(beat_valid),
    .out_data(beat_data),
    .out_ready(beat_ready),
    .done(attr_done),
    .busy(buffer_busy)
  );

  // Attribute link
  rfe_link_out #(
    .WIDTH(rfe_pkg::BEAT_W)
  ) u_attr_link (
    .clk(gated_clk),
    .rst_n(rst_sync_n),
    .valid_enable(valid_enable),
    .in_valid(beat_valid),
    .in_data(beat_data),
    .in_ready(beat_ready),
    .out_valid(attr_valid),
    .out_data(attr_data),
    .out_ready(attr_ready),
    .busy(attr_link_busy)
  );

  // Report a triangle once its last block record and its last beat have both left
  // The block stream of a large triangle can finish long after its beats, so the
  // top's idle and release state waits for both.
  logic block_done;
  logic [4:0] block_done_q;
  logic [4:0] attr_done_q;
  logic [4:0] block_done_next;
  logic [4:0] attr_done_next;
  logic report;
  logic done_busy;

  assign block_done = block_valid && block_ready && block_data[54];
  assign block_done_next = block_done_q + 5'(block_done);
  assign attr_done_next = attr_done_q + 5'(attr_done);
  assign report = block_done_next != '0 && attr_done_next != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      block_done_q <= '0;
      attr_done_q <= '0;
      rec_done <= 1'b0;
    end else begin
      block_done_q <= block_done_next - 5'(report);
      attr_done_q <= attr_done_next - 5'(report);
      rec_done <= report;
    end
  end

  assign done_busy = block_done_q != '0 || attr_done_q != '0 || rec_done;

  // Register the busy state for the root gate
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      busy_q <= 1'b0;
      arrival_q <= 1'b0;
    end else begin
      busy_q <= queue_occupied || setup_busy || coarse_busy || block_link_busy || fetch_busy
             || buffer_busy || attr_link_busy || done_busy;
      arrival_q <= rec_valid;
    end
  end

endmodule
