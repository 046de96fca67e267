// Testbench with probes inside the design

`timescale 1ns / 1ps

// Probe results
package rfe_probe_pkg;
  int root_gates;
  longint unsigned root_gate_edges [8];
  bit idle_stretch;
  string open_gates [$];
  int count_probes;
  int beats_probes;
  bit skew_armed;
  int skews;
endpackage

// Watch one clock gate
// The probe is bound to every instance of the gate cell. It counts the edges of a tile's root
// gate, found by an instance path that ends in u_tileN.u_clock_gate.u_icg, which the RTL and
// sign-off's flattened mutant netlists both keep. Any gate that passes an edge in the idle
// run's stretch is noted by name.
module rfe_gate_probe (
  input logic gated_clk
);
  int tile;
  string gate;
  bit noted;

  function automatic void note_open();
    if (!noted) begin
      noted = 1;
      rfe_probe_pkg::open_gates.push_back(gate);
    end
  endfunction

  initial begin
    string path;
    tile = -1;
    path = $sformatf("%m");
    gate = path;
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tile" && path.substr(i + 7, i + 25) == ".u_clock_gate.u_icg") begin
        tile = path.getc(i + 6) - "0";
      end
      if (path.substr(i, i + 12) == ".u_gate_probe") begin
        gate = path.substr(0, i - 1);
      end
    end
    if (tile >= 0 && tile < 8) begin
      rfe_probe_pkg::root_gates++;
      forever begin
        @(posedge gated_clk);
        rfe_probe_pkg::root_gate_edges[tile]++;
        if (rfe_probe_pkg::idle_stretch) begin
          note_open();
        end
      end
    end else begin
      wait (rfe_probe_pkg::idle_stretch);
      @(posedge gated_clk iff rfe_probe_pkg::idle_stretch);
      note_open();
    end
  end
endmodule

// Compare each request FIFO's count with the arbiter's count of the same FIFO
// The FIFO's own count feeds only its term of the crossbar's busy flag, which the arbiter's
// term covers, so no port shows a wrong count.
module rfe_fetch_count_probe (
  input logic clk,
  input logic rst_n
);
  initial rfe_probe_pkg::count_probes++;

  for (genvar t = 0; t < rfe_pkg::TILES; t++) begin : g_queue
    assert property (@(posedge clk) disable iff (!rst_n)
                     rfe_fetch_xbar.g_queue[t].count == rfe_fetch_xbar.u_arbiter.g_queue[t].count)
      else begin
        rfe_probe_tb.bench.errors++;
        if (rfe_probe_tb.bench.errors <= 25) begin
          $error("request FIFO %0d counts %0d entries, the arbiter %0d", t,
                 rfe_fetch_xbar.g_queue[t].count, rfe_fetch_xbar.u_arbiter.g_queue[t].count);
        end
      end
  end
endmodule

// Catch one pclk sample of the active beat count between its old and new value
// Each bit of the count crosses on its own synchronizer flop, so a pclk edge within the
// bits' skew can take some bits of each count. Simulation moves all bits at once, so the
// probe forces that mix into the first flop for the one edge after the count changes, with
// the low two bits from the new count and the high two from the old.
module rfe_active_beats_probe (
  input logic pclk,
  input logic [3:0] count
);
  logic [3:0] last_count;
  logic [3:0] mix;
  logic [3:0] settled;

  initial rfe_probe_pkg::beats_probes++;

  always @(count) begin
    if (rfe_probe_pkg::skew_armed && !$isunknown(last_count) && count != last_count) begin
      mix = (count & 4'b0011) | (last_count & 4'b1100);
      settled = count;
      if (mix != count && mix != last_count) begin
        @(posedge pclk);
        #1ps;
        force rfe_apb_regs.u_active_beats_sync.meta = mix;
        @(posedge pclk);
        #1ps;

        // Leave the flop holding the value that it would have taken at that edge
        force rfe_apb_regs.u_active_beats_sync.meta = settled;
        #1ps;
        release rfe_apb_regs.u_active_beats_sync.meta;
        rfe_probe_pkg::skews++;
        $display("probes: ACTIVE_BEATS synchronizer sampled %0d between %0d and %0d", mix, last_count, settled);
      end
    end
    last_count = count;
  end
endmodule

// Attach the probes
// A bind to a module that the design does not contain attaches nothing, so sign-off's
// flattened mutant netlists build without the count probe.
bind ICGx1_ASAP7_75t_R rfe_gate_probe u_gate_probe (.gated_clk(GCLK));
bind rfe_fetch_xbar rfe_fetch_count_probe u_count_probe (.clk(gated_clk), .rst_n(rst_n));
bind rfe_apb_regs rfe_active_beats_probe u_active_beats_probe (.pclk(pclk), .count(core_active_beats));

module rfe_probe_tb;

  localparam int TILES = 8;

  longint unsigned edges_before [TILES];
  longint quiet_cycles;

  rfe_tb bench ();

  // Report the probes once the power-up reset has ended
  initial begin
    wait (bench.powered);
    if (rfe_probe_pkg::count_probes != 0) begin
      $display("probes: %0d tile root gates, request FIFO counts compared", rfe_probe_pkg::root_gates);
    end else begin
      $display("probes: %0d tile root gates, request FIFO counts not compared, no fetch crossbar module",
               rfe_probe_pkg::root_gates);
    end
    if (rfe_probe_pkg::root_gates != TILES) begin
      bench.errors++;
      $error("probes: %0d tile root gates found, expected %0d", rfe_probe_pkg::root_gates, TILES);
    end

    // Arm the count probe for its own run
    // A flattened netlist has no APB register module, so the run then checks its reads alone.
    if (bench.test == "active_beats_skew") begin
      if (rfe_probe_pkg::beats_probes != 0) begin
        rfe_probe_pkg::skew_armed = 1;
        $display("probes: ACTIVE_BEATS synchronizer armed");
      end else begin
        $display("probes: ACTIVE_BEATS synchronizer not forced, no APB register module");
      end
    end
  end

  // Expect one mixed sample for each change of the count
  final begin
    if (rfe_probe_pkg::skew_armed && rfe_probe_pkg::skews != 8) begin
      $error("probes: %0d mixed ACTIVE_BEATS samples forced, expected 8", rfe_probe_pkg::skews);
    end
  end

  // Count the cycles in which the bench expects no activity
  always @(posedge bench.clk) begin
    if (bench.expect_quiet) begin
      quiet_cycles++;
    end
  end

  always @(posedge bench.expect_quiet) begin
    edges_before = rfe_probe_pkg::root_gate_edges;
    quiet_cycles = 0;
    rfe_probe_pkg::idle_stretch = bench.test == "idle";
  end

  // Check the gates over each quiet stretch
  // In the idle run every unit has drained, so every gate must stay closed. In the release run
  // records wait in a cluster link, whose gates open, but no tile may be clocked. An open gate
  // changes no port, yet its clock tree draws idle power.
  always @(negedge bench.expect_quiet) begin
    string text;
    text = "";
    for (int t = 0; t < TILES; t++) begin
      if (edges_before[t] == 0) begin
        text = {text, $sformatf(" tile %0d never clocked before;", t)};
      end else if (rfe_probe_pkg::root_gate_edges[t] != edges_before[t]) begin
        text = {text, $sformatf(" tile %0d passed %0d edges;", t, rfe_probe_pkg::root_gate_edges[t] - edges_before[t])};
      end
    end
    if (text != "") begin
      bench.errors++;
      $error("root clock gate open over %0d quiet cycles:%s", quiet_cycles, text);
    end else begin
      $display("probes: every tile root gate closed over %0d quiet cycles", quiet_cycles);
    end

    if (rfe_probe_pkg::idle_stretch) begin
      rfe_probe_pkg::idle_stretch = 0;
      if (rfe_probe_pkg::open_gates.size() != 0) begin
        text = "";
        foreach (rfe_probe_pkg::open_gates[i]) begin
          if (i < 5) begin
            text = {text, " ", rfe_probe_pkg::open_gates[i]};
          end
        end
        bench.errors++;
        $error("%0d clock gates passed an edge in the idle stretch:%s", rfe_probe_pkg::open_gates.size(), text);
      end else begin
        $display("probes: every clock gate closed over the idle stretch");
      end
    end
  end

endmodule
