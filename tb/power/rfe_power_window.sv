// Activity window of the power runs

`timescale 1ns / 1ps

module rfe_power_window;

  // Window of each run, in core cycles
  // Peak and sustained windows start where the testbench starts its own steady window,
  // counted from the first request at a bank port.
  localparam int PEAK_SKIP = 64;
  localparam int PEAK_LENGTH = 512;
  localparam int SUSTAINED_SKIP = 200;
  localparam int SUSTAINED_LENGTH = 2000;
  localparam int IDLE_SETTLE = 1000;
  localparam int IDLE_LENGTH = 4000;
  localparam real SUSTAINED_MIN_BEATS = 4.0;

  string test;
  string dump_file;
  longint expected_start_ps;
  longint cycle;
  longint first_request_cycle;
  longint quiet_cycles;
  longint window_start_cycle;
  longint window_cycles;
  longint window_start_ps;
  longint window_beats;
  longint window_misses;
  longint pclk_edges;
  bit traffic_seen;
  bit in_window;
  logic [7:0] links_valid;

  initial begin
    test = "random";
    expected_start_ps = -1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("power_start_ps=%d", expected_start_ps));
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      dump_file = "";
    end
    cycle = 0;
    first_request_cycle = -1;
    quiet_cycles = 0;
    window_start_cycle = -1;
    window_cycles = 0;
    window_beats = 0;
    window_misses = 0;
    pclk_edges = 0;
    traffic_seen = 0;
    in_window = 0;
    if (test != "peak" && test != "sustained" && test != "idle") begin
      $fatal(1, "POWER no activity window is defined for test %s", test);
    end
  end

  always @(posedge rfe_tb.dut.pclk) begin
    if (in_window) begin
      pclk_edges++;
    end
  end

  // Count cycles from the end of the core reset, and open and close the window at a rising edge
  // The ports are sampled at the falling edge, where every register output has settled.
  always @(posedge rfe_tb.dut.clk) begin
    if (rfe_tb.dut.rst_n === 1'b1) begin
      cycle++;
    end
    if (!in_window && window_cycles == 0 && window_start_cycle >= 0 && cycle == window_start_cycle) begin
      in_window = 1;
      window_start_ps = longint'($realtime * 1000.0);
      if (expected_start_ps >= 0 && window_start_ps != expected_start_ps) begin
        $fatal(1, "POWER window of %s opened at %0d ps, the activity starts at %0d ps", test,
               window_start_ps, expected_start_ps);
      end
      // Dump only the nets of the top and of each tile, which the power scripts read
      // The pins of every cell made the dump seven times larger and its reading slower.
      if (dump_file != "") begin
        $dumpfile(dump_file);
        $dumpvars(1, rfe_tb.dut);
        $dumpvars(1, rfe_tb.dut.u_tile0);
        $dumpvars(1, rfe_tb.dut.u_tile1);
        $dumpvars(1, rfe_tb.dut.u_tile2);
        $dumpvars(1, rfe_tb.dut.u_tile3);
        $dumpvars(1, rfe_tb.dut.u_tile4);
        $dumpvars(1, rfe_tb.dut.u_tile5);
        $dumpvars(1, rfe_tb.dut.u_tile6);
        $dumpvars(1, rfe_tb.dut.u_tile7);
      end
    end else if (in_window && window_cycles == window_length()) begin
      in_window = 0;
      close_window();
    end
  end

  function automatic longint window_length();
    case (test)
      "peak": return PEAK_LENGTH;
      "sustained": return SUSTAINED_LENGTH;
      default: return IDLE_LENGTH;
    endcase
  endfunction

  // Find the window and check what it holds
  always @(negedge rfe_tb.dut.clk) begin
    links_valid = rfe_tb.dut.rec_valid | rfe_tb.dut.freq_valid | rfe_tb.dut.frsp_valid | rfe_tb.dut.blk_valid
                  | rfe_tb.dut.attr_valid | rfe_tb.dut.rec_release;
    if (rfe_tb.dut.rst_n === 1'b1) begin
      if (first_request_cycle < 0 && rfe_tb.dut.freq_valid != '0) begin
        first_request_cycle = cycle;
      end
      if (links_valid != '0) begin
        traffic_seen = 1;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (window_start_cycle < 0) begin
        case (test)
          "peak": if (first_request_cycle >= 0) window_start_cycle = first_request_cycle + PEAK_SKIP;
          "sustained": if (first_request_cycle >= 0) window_start_cycle = first_request_cycle + SUSTAINED_SKIP;
          default: if (traffic_seen && quiet_cycles == IDLE_SETTLE) window_start_cycle = cycle + 1;
        endcase
      end
    end
    if (in_window) begin
      window_cycles++;
      window_beats += $countones(rfe_tb.dut.attr_valid & rfe_tb.dut.attr_ready);
      if (rfe_tb.dut.scan_en !== 1'b0 || rfe_tb.dut.test_mode !== 1'b0) begin
        window_misses++;
      end
      case (test)
        "peak": if (rfe_tb.dut.freq_valid !== 8'hFF) window_misses++;
        "sustained": ;
        default: if (links_valid !== '0 || rfe_tb.dut.psel !== 1'b0) window_misses++;
      endcase
    end
  end

  // Report the window and end the run
  task automatic close_window();
    longint end_ps;
    real beats_per_cycle;
    end_ps = longint'($realtime * 1000.0);
    beats_per_cycle = real'(window_beats) / real'(window_cycles);
    $display("POWER window %s: cycles %0d, from %0d ps to %0d ps, %0d misses, %0.2f beats per cycle, %0d pclk edges",
             test, window_cycles, window_start_ps, end_ps, window_misses, beats_per_cycle, pclk_edges);
    if (window_misses != 0) begin
      $fatal(1, "POWER window of %s is not what the run needs in %0d cycles", test, window_misses);
    end
    if (test == "sustained" && beats_per_cycle < SUSTAINED_MIN_BEATS) begin
      $fatal(1, "POWER sustained window carries %0.2f beats per cycle, below %0.1f", beats_per_cycle,
             SUSTAINED_MIN_BEATS);
    end
    if (test == "idle" && pclk_edges == 0) begin
      $fatal(1, "POWER the APB clock stopped in the idle window");
    end
    $display("POWER WINDOW PASS %s %0d %0d", test, window_start_ps, end_ps);
    $finish;
  endtask

endmodule
