// APB registers

module rfe_apb_regs
  import rfe_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic [MAP_W-1:0] staged_map,
  input  logic [3:0] staged_beats,
  input  logic commit_pending,
  output logic [5:0] map_write,
  output logic beats_write,
  output logic commit_launch,
  output logic [31:0] write_data,
  input  logic core_idle,
  input  logic core_bank_error,
  input  logic [3:0] core_active_beats
);

  logic ready_q;

  // Register map
  localparam logic [9:0] MAP5 = 10'h005;
  localparam logic [9:0] BEATS = 10'h006;
  localparam logic [9:0] COMMIT = 10'h007;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] ACTIVE_BEATS = 10'h009;

  logic [9:0] word;
  logic aligned;
  logic is_map;
  logic is_beats;
  logic is_commit;
  logic is_status;
  logic is_active_beats;
  logic known;
  logic beats_legal;
  logic refused;
  logic [31:0] read_value;
  logic complete;
  logic respond;
  logic idle;
  logic bank_error;
  logic [3:0] active_beats_sample;
  logic [3:0] active_beats_last;
  logic [3:0] active_beats_held;
  logic [3:0] active_beats;

  rfe_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d({core_bank_error, core_idle}),
    .q({bank_error, idle})
  );

  // Copy the active beat count
  // The count changes at a commit's apply and at a core reset, all four bits at once and
  // at any time to pclk, so a sample of the four synchronizers can mix two counts. Such a
  // sample lasts one edge, because the bits settle long before the next, so a read takes
  // only a sample that equals the one before it, and otherwise the count last taken.
  rfe_sync #(
    .WIDTH(4),
    .RESET_VALUE(DEFAULT_BEATS)
  ) u_active_beats_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_active_beats),
    .q(active_beats_sample)
  );

  assign active_beats = (active_beats_sample == active_beats_last) ? active_beats_sample : active_beats_held;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      active_beats_last <= DEFAULT_BEATS;
      active_beats_held <= DEFAULT_BEATS;
    end else begin
      active_beats_last <= active_beats_sample;
      active_beats_held <= active_beats;
    end
  end

  // Decode the address
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign is_map = aligned && (word <= MAP5);
  assign is_beats = aligned && (word == BEATS);
  assign is_commit = aligned && (word == COMMIT);
  assign is_status = aligned && (word == STATUS);
  assign is_active_beats = aligned && (word == ACTIVE_BEATS);
  assign known = is_map || is_beats || is_commit || is_status || is_active_beats;

  // Refuse unknown addresses, read-only writes, bad beats and changes while committing
  assign beats_legal = (pwdata[3:0] != 4'd0) && (pwdata[3:0] <= 4'd8) && (pwdata[31:4] == '0);
  always_comb begin
    refused = !known;
    if (pwrite) begin
      if (is_status || is_active_beats) begin
        refused = 1'b1;
      end
      if ((is_map || is_beats || is_commit) && commit_pending) begin
        refused = 1'b1;
      end
      if (is_beats && !beats_legal) begin
        refused = 1'b1;
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    for (int k = 0; k < 6; k++) begin
      if (is_map && (word[2:0] == 3'(k))) begin
        read_value = staged_map[32 * k +: 32];
      end
    end
    if (is_beats) begin
      read_value[3:0] = staged_beats;
    end
    if (is_commit) begin
      read_value[0] = commit_pending;
    end
    if (is_status) begin
      read_value[2:0] = {commit_pending, bank_error, idle};
    end
    if (is_active_beats) begin
      read_value[3:0] = active_beats;
    end
  end

  // Drop ready as soon as the APB reset is asserted
  // The register would hold ready high until the next edge, at which a transfer would
  // complete while the registers reset and its write would be lost.
  assign pready = ready_q && rst_n;

  // Prepare the response ahead of the completing edge
  assign complete = psel && penable && pready;
  assign respond = psel && !complete;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (respond) begin
        prdata <= pwrite ? '0 : read_value;
        pslverr <= refused;
      end
    end
  end

  // Write on the completing edge unless refused
  for (genvar k = 0; k < 6; k++) begin : g_map_write
    assign map_write[k] = complete && pwrite && !pslverr && is_map && (word[2:0] == 3'(k));
  end
  assign beats_write = complete && pwrite && !pslverr && is_beats;
  assign commit_launch = complete && pwrite && !pslverr && is_commit && pwdata[0];
  assign write_data = pwdata;

endmodule
