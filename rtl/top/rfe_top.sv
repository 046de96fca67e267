// Raster front end top

module rfe_top
  import rfe_pkg::*;
#(
  parameter int BANK_LATENCY = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains, on the upper bits, are stitched in layout
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic [CLUSTERS-1:0] rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The reserved field of each record is ignored
  input  logic [CLUSTERS*REC_W-1:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTERS-1:0] rec_ready,
  output logic [CLUSTERS-1:0] rec_release,
  output logic [BANKS-1:0] freq_valid,
  output logic [BANKS*REQ_W-1:0] freq_data,
  input  logic [BANKS-1:0] frsp_valid,
  input  logic [BANKS*BEAT_W-1:0] frsp_data,
  output logic [TILES-1:0] blk_valid,
  output logic [TILES*BLK_W-1:0] blk_data,
  input  logic [TILES-1:0] blk_ready,
  output logic [TILES-1:0] attr_valid,
  output logic [TILES*BEAT_W-1:0] attr_data,
  input  logic [TILES-1:0] attr_ready
);

  // Record bits kept, up to the end of batch flag
  localparam int RECORD_BITS = 137;

  // Active map copies, one for each half of the strip
  localparam int MAP_COPIES = 2;

  logic rst_sync_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic powerup_rst_n;
  logic [5:0] map_write;
  logic beats_write;
  logic commit_launch;
  logic [31:0] write_data;
  logic [MAP_W-1:0] staged_map;
  logic [3:0] staged_beats;
  logic commit_pending;
  logic [MAP_COPIES-1:0][MAP_W-1:0] active_map;
  logic [3:0] active_beats;
  logic cfg_ready;
  logic idle;
  logic bank_error;
  logic [CLUSTERS-1:0] link_busy;
  logic [CLUSTERS-1:0][RECORD_BITS-1:0] head_data;
  logic [CLUSTERS-1:0] captured;
  logic [CLUSTERS-1:0] captured_eob;
  logic [CLUSTERS-1:0][15:0] captured_masks;
  logic [CLUSTERS-1:0][TILES-1:0] captured_dest;
  logic [CLUSTERS-1:0] retire;
  logic record_clk;
  logic record_busy;
  logic fetch_clk;
  logic fetch_busy;
  logic [TILES-1:0] tile_rec_valid;
  logic [TILES-1:0][RECORD_BITS-1:0] tile_rec_record;
  logic [TILES-1:0][REC_W-1:0] tile_rec_data;
  logic [TILES-1:0][2:0] tile_rec_cluster;
  logic [TILES-1:0] tile_rec_credit;
  logic [TILES-1:0] tile_rec_done;
  logic [TILES-1:0] tile_freq_valid;
  logic [TILES-1:0][TILE_REQ_W-1:0] tile_freq_data;
  logic [TILES-1:0][2:0] tile_freq_bank;
  logic [TILES-1:0] tile_freq_credit;
  logic [TILES-1:0] tile_frsp_valid;
  logic [TILES-1:0][2:0] tile_frsp_entry;
  logic [TILES-1:0][BEAT_W-1:0] tile_frsp_data;
  logic [TILES-1:0][63:0] tile_cfg_mask;
  logic [TILES-1:0][3:0] tile_cfg_beats;
  // Each tile's chains, stitched in the tile's own layout, come out on scan
  // bits 6t to 6t+5. The top's own chains, on the bits above, are stitched
  // in the top's layout, and their outputs stand tied low until then.
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, tile_scan_out};

  // Reset synchronizers
  rfe_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  rfe_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  rfe_reset_sync u_powerup_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_pclk_n)
  );

  // Treat both resets together as the power-up reset
  assign powerup_rst_n = apb_rst_n | core_rst_pclk_n;

  // Configuration
  rfe_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .staged_map(staged_map),
    .staged_beats(staged_beats),
    .commit_pending(commit_pending),
    .map_write(map_write),
    .beats_write(beats_write),
    .commit_launch(commit_launch),
    .write_data(write_data),
    .core_idle(idle),
    .core_bank_error(bank_error),
    .core_active_beats(active_beats)
  );

  rfe_cfg_cdc #(
    .MAP_COPIES(MAP_COPIES)
  ) u_cfg_cdc (
    .pclk(pclk),
    .powerup_rst_n(powerup_rst_n),
    .apb_rst_n(apb_rst_n),
    .core_rst_pclk_n(core_rst_pclk_n),
    .map_write(map_write),
    .beats_write(beats_write),
    .commit_launch(commit_launch),
    .write_data(write_data),
    .staged_map(staged_map),
    .staged_beats(staged_beats),
    .commit_pending(commit_pending),
    .clk(clk),
    .rst_n(rst_sync_n),
    .active_map(active_map),
    .active_beats(active_beats),
    .scan_en(scan_en),
    .cfg_ready(cfg_ready)
  );

  for (genvar k = 0; k < TILES / 2; k++) begin : g_column
    rfe_column_cfg #(
      .COLUMN(k)
    ) u_column_cfg (
      .clk(clk),
      .map(active_map[k * MAP_COPIES / (TILES / 2)]),
      .beats(active_beats),
      .cfg_mask(tile_cfg_mask[2 * k +: 2]),
      .cfg_beats(tile_cfg_beats[2 * k +: 2])
    );
  end

  // Cluster links
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic link_clk;
    logic link_enable;
    logic [16:0] captured_box;

    // Open for an arriving record, a held one or a pending ready, with only the link control behind it
    assign link_enable = !rst_sync_n || rec_valid[c] || link_busy[c];

    rfe_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_enable),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    rfe_link_in #(
      .RECORD_BITS(RECORD_BITS)
    ) u_link_in (
      .clk(link_clk),
      .free_clk(clk),
      .rst_n(rst_sync_n),
      .scan_en(scan_en),
      .cfg_ready(cfg_ready),
      .rec_valid(rec_valid[c]),
      .rec_data(rec_data[REC_W * c +: RECORD_BITS]),
      .rec_ready(rec_ready[c]),
      .retire(retire[c]),
      .head_data(head_data[c]),
      .captured(captured[c]),
      .captured_box(captured_box),
      .busy(link_busy[c])
    );

    assign captured_masks[c] = captured_box[15:0];
    assign captured_eob[c] = captured_box[16];
  end

  // Test each captured box against the map copy of the cluster's half
  // The test is left out of the cluster's guide, so that it sits between the cluster's
  // box register, the map and the crossbar control, which it feeds in the same cycle.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_distribute
    rfe_distribute u_distribute (
      .map(active_map[c / (CLUSTERS / MAP_COPIES)]),
      .column_mask(captured_masks[c][7:0]),
      .row_mask(captured_masks[c][15:8]),
      .dest(captured_dest[c])
    );
  end

  // Record crossbar
  rfe_clock_gate u_record_gate (
    .clk(clk),
    .enable(!rst_sync_n || (captured != '0) || record_busy),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  rfe_record_xbar #(
    .RECORD_BITS(RECORD_BITS)
  ) u_record_xbar (
    .clk(record_clk),
    .rst_n(rst_sync_n),
    .captured(captured),
    .captured_eob(captured_eob),
    .captured_dest(captured_dest),
    .retire(retire),
    .head_data(head_data),
    .rec_valid(tile_rec_valid),
    .rec_data(tile_rec_record),
    .rec_cluster(tile_rec_cluster),
    .rec_credit(tile_rec_credit),
    .rec_done(tile_rec_done),
    .rec_release(rec_release),
    .busy(record_busy)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_record
    assign tile_rec_data[t] = {{(REC_W - RECORD_BITS){1'b0}}, tile_rec_record[t]};
  end

  // Fetch crossbar
  rfe_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(!rst_sync_n || (tile_freq_valid != '0) || fetch_busy),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  rfe_fetch_xbar #(
    .BANK_LATENCY(BANK_LATENCY)
  ) u_fetch_xbar (
    .clk(clk),
    .gated_clk(fetch_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .tile_request_valid(tile_freq_valid),
    .tile_request_data(tile_freq_data),
    .tile_request_bank(tile_freq_bank),
    .tile_request_credit(tile_freq_credit),
    .tile_response_valid(tile_frsp_valid),
    .tile_response_entry(tile_frsp_entry),
    .tile_response_data(tile_frsp_data),
    .bank_request_valid(freq_valid),
    .bank_request_data(freq_data),
    .bank_response_valid(frsp_valid),
    .bank_response_data(frsp_data),
    .bank_error(bank_error),
    .busy(fetch_busy)
  );

  // Report idle when no record, batch or fetch is in flight
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (link_busy == '0) && !record_busy && !fetch_busy;
    end
  end

  // Tiles, numbered by column with the north tile first
  rfe_tile u_tile0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[0]),
    .rec_valid(tile_rec_valid[0]),
    .rec_data(tile_rec_data[0]),
    .rec_cluster(tile_rec_cluster[0]),
    .rec_credit(tile_rec_credit[0]),
    .rec_done(tile_rec_done[0]),
    .freq_valid(tile_freq_valid[0]),
    .freq_data(tile_freq_data[0]),
    .freq_bank(tile_freq_bank[0]),
    .freq_credit(tile_freq_credit[0]),
    .frsp_valid(tile_frsp_valid[0]),
    .frsp_entry(tile_frsp_entry[0]),
    .frsp_data(tile_frsp_data[0]),
    .cfg_mask(tile_cfg_mask[0]),
    .cfg_beats(tile_cfg_beats[0]),
    .blk_valid(blk_valid[0]),
    .blk_data(blk_data[BLK_W * 0 +: BLK_W]),
    .blk_ready(blk_ready[0]),
    .attr_valid(attr_valid[0]),
    .attr_data(attr_data[BEAT_W * 0 +: BEAT_W]),
    .attr_ready(attr_ready[0])
  );

  rfe_tile u_tile1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[1]),
    .rec_valid(tile_rec_valid[1]),
    .rec_data(tile_rec_data[1]),
    .rec_cluster(tile_rec_cluster[1]),
    .rec_credit(tile_rec_credit[1]),
    .rec_done(tile_rec_done[1]),
    .freq_valid(tile_freq_valid[1]),
    .freq_data(tile_freq_data[1]),
    .freq_bank(tile_freq_bank[1]),
    .freq_credit(tile_freq_credit[1]),
    .frsp_valid(tile_frsp_valid[1]),
    .frsp_entry(tile_frsp_entry[1]),
    .frsp_data(tile_frsp_data[1]),
    .cfg_mask(tile_cfg_mask[1]),
    .cfg_beats(tile_cfg_beats[1]),
    .blk_valid(blk_valid[1]),
    .blk_data(blk_data[BLK_W * 1 +: BLK_W]),
    .blk_ready(blk_ready[1]),
    .attr_valid(attr_valid[1]),
    .attr_data(attr_data[BEAT_W * 1 +: BEAT_W]),
    .attr_ready(attr_ready[1])
  );

  rfe_tile u_tile2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[2]),
    .rec_valid(tile_rec_valid[2]),
    .rec_data(tile_rec_data[2]),
    .rec_cluster(tile_rec_cluster[2]),
    .rec_credit(tile_rec_credit[2]),
    .rec_done(tile_rec_done[2]),
    .freq_valid(tile_freq_valid[2]),
    .freq_data(tile_freq_data[2]),
    .freq_bank(tile_freq_bank[2]),
    .freq_credit(tile_freq_credit[2]),
    .frsp_valid(tile_frsp_valid[2]),
    .frsp_entry(tile_frsp_entry[2]),
    .frsp_data(tile_frsp_data[2]),
    .cfg_mask(tile_cfg_mask[2]),
    .cfg_beats(tile_cfg_beats[2]),
    .blk_valid(blk_valid[2]),
    .blk_data(blk_data[BLK_W * 2 +: BLK_W]),
    .blk_ready(blk_ready[2]),
    .attr_valid(attr_valid[2]),
    .attr_data(attr_data[BEAT_W * 2 +: BEAT_W]),
    .attr_ready(attr_ready[2])
  );

  rfe_tile u_tile3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[3]),
    .rec_valid(tile_rec_valid[3]),
    .rec_data(tile_rec_data[3]),
    .rec_cluster(tile_rec_cluster[3]),
    .rec_credit(tile_rec_credit[3]),
    .rec_done(tile_rec_done[3]),
    .freq_valid(tile_freq_valid[3]),
    .freq_data(tile_freq_data[3]),
    .freq_bank(tile_freq_bank[3]),
    .freq_credit(tile_freq_credit[3]),
    .frsp_valid(tile_frsp_valid[3]),
    .frsp_entry(tile_frsp_entry[3]),
    .frsp_data(tile_frsp_data[3]),
    .cfg_mask(tile_cfg_mask[3]),
    .cfg_beats(tile_cfg_beats[3]),
    .blk_valid(blk_valid[3]),
    .blk_data(blk_data[BLK_W * 3 +: BLK_W]),
    .blk_ready(blk_ready[3]),
    .attr_valid(attr_valid[3]),
    .attr_data(attr_data[BEAT_W * 3 +: BEAT_W]),
    .attr_ready(attr_ready[3])
  );

  rfe_tile u_tile4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[4]),
    .rec_valid(tile_rec_valid[4]),
    .rec_data(tile_rec_data[4]),
    .rec_cluster(tile_rec_cluster[4]),
    .rec_credit(tile_rec_credit[4]),
    .rec_done(tile_rec_done[4]),
    .freq_valid(tile_freq_valid[4]),
    .freq_data(tile_freq_data[4]),
    .freq_bank(tile_freq_bank[4]),
    .freq_credit(tile_freq_credit[4]),
    .frsp_valid(tile_frsp_valid[4]),
    .frsp_entry(tile_frsp_entry[4]),
    .frsp_data(tile_frsp_data[4]),
    .cfg_mask(tile_cfg_mask[4]),
    .cfg_beats(tile_cfg_beats[4]),
    .blk_valid(blk_valid[4]),
    .blk_data(blk_data[BLK_W * 4 +: BLK_W]),
    .blk_ready(blk_ready[4]),
    .attr_valid(attr_valid[4]),
    .attr_data(attr_data[BEAT_W * 4 +: BEAT_W]),
    .attr_ready(attr_ready[4])
  );

  rfe_tile u_tile5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[5]),
    .rec_valid(tile_rec_valid[5]),
    .rec_data(tile_rec_data[5]),
    .rec_cluster(tile_rec_cluster[5]),
    .rec_credit(tile_rec_credit[5]),
    .rec_done(tile_rec_done[5]),
    .freq_valid(tile_freq_valid[5]),
    .freq_data(tile_freq_data[5]),
    .freq_bank(tile_freq_bank[5]),
    .freq_credit(tile_freq_credit[5]),
    .frsp_valid(tile_frsp_valid[5]),
    .frsp_entry(tile_frsp_entry[5]),
    .frsp_data(tile_frsp_data[5]),
    .cfg_mask(tile_cfg_mask[5]),
    .cfg_beats(tile_cfg_beats[5]),
    .blk_valid(blk_valid[5]),
    .blk_data(blk_data[BLK_W * 5 +: BLK_W]),
    .blk_ready(blk_ready[5]),
    .attr_valid(attr_valid[5]),
    .attr_data(attr_data[BEAT_W * 5 +: BEAT_W]),
    .attr_ready(attr_ready[5])
  );

  rfe_tile u_tile6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[6]),
    .rec_valid(tile_rec_valid[6]),
    .rec_data(tile_rec_data[6]),
    .rec_cluster(tile_rec_cluster[6]),
    .rec_credit(tile_rec_credit[6]),
    .rec_done(tile_rec_done[6]),
    .freq_valid(tile_freq_valid[6]),
    .freq_data(tile_freq_data[6]),
    .freq_bank(tile_freq_bank[6]),
    .freq_credit(tile_freq_credit[6]),
    .frsp_valid(tile_frsp_valid[6]),
    .frsp_entry(tile_frsp_entry[6]),
    .frsp_data(tile_frsp_data[6]),
    .cfg_mask(tile_cfg_mask[6]),
    .cfg_beats(tile_cfg_beats[6]),
    .blk_valid(blk_valid[6]),
    .blk_data(blk_data[BLK_W * 6 +: BLK_W]),
    .blk_ready(blk_ready[6]),
    .attr_valid(attr_valid[6]),
    .attr_data(attr_data[BEAT_W * 6 +: BEAT_W]),
    .attr_ready(attr_ready[6])
  );

  rfe_tile u_tile7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[7]),
    .rec_valid(tile_rec_valid[7]),
    .rec_data(tile_rec_data[7]),
    .rec_cluster(tile_rec_cluster[7]),
    .rec_credit(tile_rec_credit[7]),
    .rec_done(tile_rec_done[7]),
    .freq_valid(tile_freq_valid[7]),
    .freq_data(tile_freq_data[7]),
    .freq_bank(tile_freq_bank[7]),
    .freq_credit(tile_freq_credit[7]),
    .frsp_valid(tile_frsp_valid[7]),
    .frsp_entry(tile_frsp_entry[7]),
    .frsp_data(tile_frsp_data[7]),
    .cfg_mask(tile_cfg_mask[7]),
    .cfg_beats(tile_cfg_beats[7]),
    .blk_valid(blk_valid[7]),
    .blk_data(blk_data[BLK_W * 7 +: BLK_W]),
    .blk_ready(blk_ready[7]),
    .attr_valid(attr_valid[7]),
    .attr_data(attr_data[BEAT_W * 7 +: BEAT_W]),
    .attr_ready(attr_ready[7])
  );

endmodule
