// Fetch crossbar

module rfe_fetch_xbar
  import rfe_pkg::*;
#(
  parameter int BANK_LATENCY = 2
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TILES-1:0] tile_request_valid,
  input  logic [TILES-1:0][TILE_REQ_W-1:0] tile_request_data,
  input  logic [TILES-1:0][2:0] tile_request_bank,
  output logic [TILES-1:0] tile_request_credit,
  output logic [TILES-1:0] tile_response_valid,
  output logic [TILES-1:0][2:0] tile_response_entry,
  output logic [TILES-1:0][BEAT_W-1:0] tile_response_data,
  output logic [BANKS-1:0] bank_request_valid,
  output logic [BANKS-1:0][REQ_W-1:0] bank_request_data,
  input  logic [BANKS-1:0] bank_response_valid,
  input  logic [BANKS-1:0][BEAT_W-1:0] bank_response_data,
  output logic bank_error,
  output logic busy
);

  localparam int DEPTH = 5;
  localparam int MASK_W = $clog2(BANK_LATENCY + 2);
  localparam logic [MASK_W-1:0] MASK_CYCLES = MASK_W'(BANK_LATENCY + 1);

  // Request fields {entry, beat, slot}
  localparam int BEAT = 16;
  localparam int ENTRY = 19;

  logic [TILES-1:0] head_valid;
  logic [TILES-1:0][TILE_REQ_W-1:0] head_request;
  logic [TILES-1:0][2:0] push_bank;
  logic [TILES-1:0] pop;
  logic [BANKS-1:0] grant_valid;
  logic [BANKS-1:0] request_valid_q;
  logic [BANKS-1:0][2:0] grant_tile;
  logic arbiter_busy;
  logic [TILES-1:0] queue_busy;
  logic [BANKS-1:0][2:0] bank_tile;
  logic [BANKS-1:0][2:0] bank_entry;
  logic [BANKS-1:0] tag_busy;
  logic [BANKS-1:0] response_valid;
  logic [BANKS-1:0][BEAT_W-1:0] response_data;
  logic [BANKS-1:0] response_tag_valid;
  logic [BANKS-1:0][2:0] response_tag_entry;
  logic [BANKS-1:0][TILES-1:0] response_hit;
  logic [MASK_W-1:0] mask_count;
  logic unexpected;
  logic missing;

  // Arbitrate in the middle of the strip on a mirror of the FIFOs' banks
  // The arbiter's loop from a FIFO head through the grant to the pop stays local, and only
  // the pop crosses to each FIFO and the grant to each bank port.
  for (genvar t = 0; t < TILES; t++) begin : g_push
    assign push_bank[t] = tile_request_bank[t];
  end

  rfe_fetch_arbiter #(
    .DEPTH(DEPTH)
  ) u_arbiter (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push(tile_request_valid),
    .push_bank(push_bank),
    .pop(pop),
    .grant_valid(grant_valid),
    .grant_tile(grant_tile),
    .busy(arbiter_busy)
  );

  // Request queues
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [TILE_REQ_W-1:0] entry_request [DEPTH];
    logic [DEPTH-1:0] entry_clk;
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [2:0] count;
    logic [2:0] count_after_pop;
    logic [2:0] count_after_hold;
    logic push;

    assign push = tile_request_valid[t];

    // Store each request, each entry behind its own gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [TILE_REQ_W-1:0] request;

      rfe_clock_gate u_entry_gate (
        .clk(gated_clk),
        .enable(push && write_select[i]),
        .test_enable(scan_en),
        .gated_clk(entry_clk[i])
      );

      always_ff @(posedge entry_clk[i]) begin
        request <= tile_request_data[t];
      end

      assign entry_request[i] = request;
    end

    // Read the oldest entry from a register of its own
    // The register holds what the entry select would give after each edge, so a head
    // leaves its queue from a flop and only the grant multiplexer lies on the strip
    // crossing. A request pushed into the entry that becomes the head is taken from the port.
    // Both next heads are prepared, so that the arbiter's late pop only selects.
    logic [DEPTH-1:0] read_after_pop;
    logic [TILE_REQ_W-1:0] head_if_hold;
    logic [TILE_REQ_W-1:0] head_if_pop;
    logic [TILE_REQ_W-1:0] head_next;

    assign read_after_pop = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    always_comb begin
      head_if_hold = '0;
      head_if_pop = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_select[i]) begin
          head_if_hold = head_if_hold | entry_request[i];
        end
        if (read_after_pop[i]) begin
          head_if_pop = head_if_pop | entry_request[i];
        end
      end
      if (push && (write_select & read_select) != '0) begin
        head_if_hold = tile_request_data[t];
      end
      if (push && (write_select & read_after_pop) != '0) begin
        head_if_pop = tile_request_data[t];
      end
    end

    assign head_next = pop[t] ? head_if_pop : head_if_hold;

    always_ff @(posedge gated_clk) begin
      head_request[t] <= head_next;
    end

    assign head_valid[t] = count != 3'd0;

    // Prepare both counts so that the late grant only selects
    assign count_after_pop = push ? count : count - 3'd1;
    assign count_after_hold = push ? count + 3'd1 : count;

    // Advance one-hot pointers
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
        count <= 3'd0;
        tile_request_credit[t] <= 1'b0;
      end else begin
        tile_request_credit[t] <= pop[t];
        count <= pop[t] ? count_after_pop : count_after_hold;
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop[t]) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end
    end

    assign queue_busy[t] = head_valid[t] || tile_request_credit[t];
  end

  // Bank ports
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [TILE_REQ_W-1:0] selected;
    logic [BANK_LATENCY:0] tag_valid;
    logic [2:0] tag_tile [BANK_LATENCY+1];
    logic [2:0] tag_entry [BANK_LATENCY+1];

    // Select the granted request
    assign selected = head_request[grant_tile[b]];

    // Drive the bank port
    // The valid drops as soon as the core reset is asserted, so that no bank takes a
    // request at the edge that clears its tag.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        request_valid_q[b] <= 1'b0;
      end else begin
        request_valid_q[b] <= grant_valid[b];
      end
    end

    assign bank_request_valid[b] = request_valid_q[b] && rst_n;

    always_ff @(posedge gated_clk) begin
      bank_request_data[b] <= {2'b00, grant_tile[b], selected[BEAT +: 3], selected[15:0]};
      bank_entry[b] <= selected[ENTRY +: 3];
    end

    assign bank_tile[b] = bank_request_data[b][21:19];

    // Delay the tag by the bank time
    assign tag_valid[0] = request_valid_q[b];
    assign tag_tile[0] = bank_tile[b];
    assign tag_entry[0] = bank_entry[b];

    for (genvar k = 1; k <= BANK_LATENCY; k++) begin : g_delay
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          tag_valid[k] <= 1'b0;
        end else begin
          tag_valid[k] <= tag_valid[k-1];
        end
      end

      always_ff @(posedge gated_clk) begin
        tag_tile[k] <= tag_tile[k-1];
        tag_entry[k] <= tag_entry[k-1];
      end
    end

    // Capture the response beside its tag
    // The tag's tile is decoded here, next to the bank, so that only a one-hot select
    // crosses the strip to the tiles' response registers.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        response_tag_valid[b] <= 1'b0;
        response_hit[b] <= '0;
      end else begin
        response_tag_valid[b] <= tag_valid[BANK_LATENCY];
        for (int t = 0; t < TILES; t++) begin
          response_hit[b][t] <= tag_valid[BANK_LATENCY] && (tag_tile[BANK_LATENCY] == 3'(t));
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      response_data[b] <= bank_response_data[b];
      response_tag_entry[b] <= tag_entry[BANK_LATENCY];
    end

    // Sample the valid on the free clock so that a stray beat is seen while idle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid[b] <= 1'b0;
      end else begin
        response_valid[b] <= bank_response_valid[b];
      end
    end

    assign tag_busy[b] = (tag_valid != '0) || response_tag_valid[b];
  end

  // Route responses to their tiles
  for (genvar t = 0; t < TILES; t++) begin : g_response
    logic [BANKS-1:0] hit;
    logic [2:0] entry;
    logic [BEAT_W-1:0] data;

    always_comb begin
      entry = '0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[b] = response_hit[b][t];
        if (hit[b]) begin
          entry = entry | response_tag_entry[b];
          data = data | response_data[b];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        tile_response_valid[t] <= 1'b0;
      end else begin
        tile_response_valid[t] <= hit != '0;
      end
    end

    always_ff @(posedge gated_clk) begin
      tile_response_entry[t] <= entry;
      tile_response_data[t] <= data;
    end
  end

  // Mask stray beats of requests sent before a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_count <= MASK_CYCLES;
    end else if (mask_count != '0) begin
      mask_count <= mask_count - MASK_W'(1);
    end
  end

  assign unexpected = ((response_valid & ~response_tag_valid) != '0) && (mask_count == '0);
  assign missing = (response_tag_valid & ~response_valid) != '0;

  // Hold the error until a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_error <= 1'b0;
    end else if (unexpected || missing) begin
      bank_error <= 1'b1;
    end
  end

  assign busy = (queue_busy != '0) || arbiter_busy || (request_valid_q != '0) || (tag_busy != '0) || (tile_response_valid != '0);

endmodule
