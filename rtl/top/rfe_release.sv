// Batch release

module rfe_release
  import rfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TILES-1:0] take,
  input  logic [TILES-1:0] pass,
  input  logic [TILES-1:0][2:0] pass_cluster,
  input  logic [TILES-1:0] done,
  output logic [TILES-1:0] marker_full,
  output logic [CLUSTERS-1:0] rec_release,
  output logic busy
);

  localparam int MARKERS = 4;

  // Record counts wrap, and fewer than 32 records are ever outstanding in a tile
  localparam int COUNT_W = 6;

  logic [TILES-1:0] finished_valid;
  logic [TILES-1:0][2:0] finished_cluster;
  logic [TILES-1:0] tile_busy;
  logic [CLUSTERS-1:0] cluster_busy;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [COUNT_W-1:0] taken;
    logic [COUNT_W-1:0] taken_next;
    logic [COUNT_W-1:0] finished;
    logic [MARKERS-1:0] marker_valid;
    logic [2:0] marker_cluster [MARKERS];
    logic [COUNT_W-1:0] marker_count [MARKERS];
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [COUNT_W-1:0] behind;
    logic finish;
    logic finished_tile_valid;
    logic [2:0] finished_tile_cluster;

    assign taken_next = taken + COUNT_W'(take[t]);

    // Finish the oldest batch once the done count has reached its mark
    assign behind = finished - marker_count[read_pointer];
    assign finish = marker_valid[read_pointer] && !behind[COUNT_W-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= '0;
        finished <= '0;
        marker_valid <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        finished_tile_valid <= 1'b0;
      end else begin
        taken <= taken_next;
        finished <= finished + COUNT_W'(done[t]);
        finished_tile_valid <= finish;
        if (pass[t]) begin
          marker_valid[write_pointer] <= 1'b1;
          write_pointer <= write_pointer + 2'd1;
        end
        if (finish) begin
          marker_valid[read_pointer] <= 1'b0;
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end

    // Mark a batch end with the count of records taken up to it
    always_ff @(posedge clk) begin
      for (int m = 0; m < MARKERS; m++) begin
        if (pass[t] && (write_pointer == 2'(m))) begin
          marker_cluster[m] <= pass_cluster[t];
          marker_count[m] <= taken_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      finished_tile_cluster <= marker_cluster[read_pointer];
    end

    assign finished_valid[t] = finished_tile_valid;
    assign finished_cluster[t] = finished_tile_cluster;
    assign marker_full[t] = &marker_valid;
    assign tile_busy[t] = (taken != finished) || (marker_valid != '0) || finished_tile_valid;
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic [2:0] released;
    logic [TILES-1:0] waiting;
    logic fire;
    logic pulse;

    // Count batches of this cluster finished by each tile, modulo 8, as no tile runs more than a few ahead
    for (genvar t = 0; t < TILES; t++) begin : g_count
      logic [2:0] finished_batches;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          finished_batches <= 3'd0;
        end else if (finished_valid[t] && (finished_cluster[t] == 3'(c))) begin
          finished_batches <= finished_batches + 3'd1;
        end
      end

      assign waiting[t] = finished_batches != released;
    end

    // Release once all tiles finished, with a gap so that pulses stay apart
    assign fire = (&waiting) && !pulse;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        released <= 3'd0;
        pulse <= 1'b0;
      end else begin
        pulse <= fire;
        if (fire) begin
          released <= released + 3'd1;
        end
      end
    end

    // Drop the pulse as soon as the core reset is asserted, as every clk output port does
    assign rec_release[c] = pulse && rst_n;
    assign cluster_busy[c] = (waiting != '0) || pulse;
  end

  assign busy = (tile_busy != '0) || (cluster_busy != '0);

endmodule
