// Cluster link input

module rfe_link_in #(
  parameter int RECORD_BITS = 137
) (
  input  logic clk,
  input  logic free_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_ready,
  input  logic rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic rec_ready,
  input  logic retire,
  output logic [RECORD_BITS-1:0] head_data,
  output logic captured,
  output logic [16:0] captured_box,
  output logic busy
);

  // Four entries, because a record waits a cycle for its box test and the
  // retire that frees its entry comes back from the crossbar control a cycle late
  localparam int ENTRIES = 4;

  // Record fields of the box
  localparam int TX0 = 96;
  localparam int TY0 = 102;
  localparam int TX1 = 108;
  localparam int TY1 = 114;
  localparam int EOB = 136;

  logic [RECORD_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic box_clk;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic capture;
  logic ready_full;
  logic ready_q;

  // Screen tiles of an inclusive range, modulo 8, from its octets and the tiles inside them
  function automatic logic [7:0] span(input logic [5:0] low, input logic [5:0] high);
    logic [7:0] from_low;
    logic [7:0] to_high;
    logic [2:0] octets;
    from_low = 8'hff << low[2:0];
    to_high = 8'hff >> (3'd7 - high[2:0]);
    octets = high[5:3] - low[5:3];
    if (high < low) begin
      return 8'h00;
    end else if (octets == 3'd0) begin
      return from_low & to_high;
    end else if (octets == 3'd1) begin
      return from_low | to_high;
    end else begin
      return 8'hff;
    end
  endfunction

  // Drop ready as soon as the core reset is asserted
  // The register would hold ready high until the next edge, at which a record would
  // transfer into a buffer that the same edge clears. The capture takes the register, to
  // keep the gate off the record inputs' path, because the reset clears every count, select
  // and flag that a capture at that edge would change.
  assign rec_ready = ready_q && rst_n;

  assign capture = rec_valid & ready_q;

  // Capture straight from the port, each entry behind its own gate on the free clock
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [RECORD_BITS-1:0] record;

    rfe_clock_gate u_entry_gate (
      .clk(free_clk),
      .enable(capture && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      record <= rec_data;
    end

    assign entry[i] = record;
  end

  // Reduce the box to columns and rows of the map as it arrives, and keep them with the end of batch
  rfe_clock_gate u_box_gate (
    .clk(free_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk) begin
    captured_box <= {rec_data[EOB], span(rec_data[TY0 +: 6], rec_data[TY1 +: 6]), span(rec_data[TX0 +: 6], rec_data[TX1 +: 6])};
  end

  // Find a full buffer without the late retire
  assign ready_full = (count + 3'(capture)) == 3'(ENTRIES);

  // Count entries
  // The retire is registered in the crossbar control, one edge after the decision, so
  // the column output registers have loaded the record before its entry moves on.
  always_comb begin
    count_next = count;
    if (capture && !retire) begin
      count_next = count + 3'd1;
    end else if (retire && !capture) begin
      count_next = count - 3'd1;
    end
  end

  // Keep ready low while full or while the configuration is not settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      ready_q <= 1'b0;
      captured <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= cfg_ready && (retire || !ready_full);
      captured <= capture;
      if (capture) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (retire) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // Present the oldest entry from a register of its own
  // The register holds what the entry select would give after each edge, so the head
  // leaves the cluster from a flop and only the columns' choice lies on the strip
  // crossing. A record captured into the entry that becomes the head is taken from the port.
  // Both next heads are prepared, so that the control's late retire only selects.
  logic [ENTRIES-1:0] read_after_retire;
  logic [RECORD_BITS-1:0] head_if_hold;
  logic [RECORD_BITS-1:0] head_if_retire;
  logic [RECORD_BITS-1:0] head_next;

  assign read_after_retire = {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};

  always_comb begin
    head_if_hold = '0;
    head_if_retire = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_select[i]) begin
        head_if_hold = head_if_hold | entry[i];
      end
      if (read_after_retire[i]) begin
        head_if_retire = head_if_retire | entry[i];
      end
    end
    if (capture && (write_select & read_select) != '0) begin
      head_if_hold = rec_data;
    end
    if (capture && (write_select & read_after_retire) != '0) begin
      head_if_retire = rec_data;
    end
  end

  assign head_next = retire ? head_if_retire : head_if_hold;

  always_ff @(posedge clk) begin
    head_data <= head_next;
  end

  // Keep the clock running while not ready so that ready can rise
  assign busy = (count != 3'd0) || captured || !ready_q;

endmodule
