// Configuration commit

module rfe_cfg_cdc
  import rfe_pkg::*;
#(
  parameter int MAP_COPIES = 2
) (
  input  logic pclk,
  input  logic powerup_rst_n,
  input  logic apb_rst_n,
  input  logic core_rst_pclk_n,
  input  logic [5:0] map_write,
  input  logic beats_write,
  input  logic commit_launch,
  input  logic [31:0] write_data,
  output logic [MAP_W-1:0] staged_map,
  output logic [3:0] staged_beats,
  output logic commit_pending,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic [MAP_COPIES-1:0][MAP_W-1:0] active_map,
  output logic [3:0] active_beats,
  output logic cfg_ready
);

  localparam logic [MAP_W-1:0] DEFAULT_MAP = default_map();

  logic [6:0] staged_clk;
  logic active_clk;
  logic request;
  logic request_next;
  logic pending;
  logic [1:0] core_reset_hold;
  logic keep_request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic pending_seen;
  logic [1:0] primed;
  logic apply;
  logic staged_rst_n;

  // Clear the staged configuration at power-up, or by an APB reset while no commit is launched
  assign staged_rst_n = powerup_rst_n && (apb_rst_n || commit_pending);

  // Stage the next configuration
  for (genvar k = 0; k < 6; k++) begin : g_map_word
    logic [31:0] word;

    rfe_clock_gate u_word_gate (
      .clk(pclk),
      .enable(map_write[k] || !staged_rst_n),
      .test_enable(scan_en),
      .gated_clk(staged_clk[k])
    );

    always_ff @(posedge staged_clk[k]) begin
      if (!staged_rst_n) begin
        word <= DEFAULT_MAP[32 * k +: 32];
      end else begin
        word <= write_data;
      end
    end

    assign staged_map[32 * k +: 32] = word;
  end

  rfe_clock_gate u_beats_gate (
    .clk(pclk),
    .enable(beats_write || !staged_rst_n),
    .test_enable(scan_en),
    .gated_clk(staged_clk[6])
  );

  always_ff @(posedge staged_clk[6]) begin
    if (!staged_rst_n) begin
      staged_beats <= DEFAULT_BEATS;
    end else begin
      staged_beats <= write_data[3:0];
    end
  end

  // Hold the request until the acknowledge arrives
  // A core reset clears the clk side's acknowledge and active configuration, so a commit
  // that is pending when it comes raises the request again and holds it through the reset
  // and for two pclk edges after the pclk copy of the reset releases. By then the
  // acknowledge synchronizer holds a sample taken after the reset cleared the acknowledge,
  // so the request falls only on an acknowledge of an apply after the reset.
  always_ff @(posedge pclk) begin
    if (!powerup_rst_n) begin
      core_reset_hold <= 2'b00;
    end else begin
      core_reset_hold <= {core_reset_hold[0], !core_rst_pclk_n};
    end
  end

  assign keep_request = (!core_rst_pclk_n || (core_reset_hold != 2'b00)) && pending;

  always_comb begin
    request_next = request;
    if (commit_launch || keep_request) begin
      request_next = 1'b1;
    end else if (acknowledge_seen) begin
      request_next = 1'b0;
    end
  end

  // Keep the commit pending from the launch until one edge after the request and the
  // synchronized acknowledge have both fallen, in one register that the clk side samples
  always_ff @(posedge pclk) begin
    if (!powerup_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      request <= request_next;
      pending <= request_next || acknowledge_seen;
    end
  end

  rfe_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(powerup_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign commit_pending = pending;

  rfe_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({pending, request}),
    .q({pending_seen, request_seen})
  );

  // Apply a commit once the request has been sampled after a reset
  // In the first cycle after the wait, a commit that was pending through a core reset is
  // applied from the synchronized pending bit, before rec_ready can rise, even when the
  // request raised again by the reset has not yet passed its synchronizer.
  assign apply = primed[1] && ((request_seen && !acknowledge) || (!cfg_ready && pending_seen));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 2'b00;
      acknowledge <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1]) begin
        cfg_ready <= 1'b1;
        acknowledge <= request_seen;
      end
    end
  end

  // Copy the staged configuration, held stable by the request
  rfe_clock_gate u_active_gate (
    .clk(clk),
    .enable(apply || !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_beats <= DEFAULT_BEATS;
    end else begin
      active_beats <= staged_beats;
    end
  end

  // Keep a copy of the active map in each half of the strip
  // Every copy loads from the staged map at the same edge, so the map crosses the middle
  // of the strip once, on the staged words, and each reader decodes a copy in its own half.
  for (genvar h = 0; h < MAP_COPIES; h++) begin : g_copy
    logic [MAP_W-1:0] map;

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        map <= DEFAULT_MAP;
      end else begin
        map <= staged_map;
      end
    end

    assign active_map[h] = map;
  end

endmodule
