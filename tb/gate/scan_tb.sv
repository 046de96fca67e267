// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = `SCAN_PORTS;
  localparam int MAX_CYCLES = 100000;
  localparam real PERIOD = 10.0;

  // Clocks at the shift rate, both in one phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Shift mode
  logic rst_n;
  logic presetn;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

`ifdef RFE_TOP
  // Functional inputs held at rest
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [7:0] rec_valid = '0;
  logic [1151:0] rec_data = '0;
  logic [7:0] frsp_valid = '0;
  logic [511:0] frsp_data = '0;
  logic [7:0] blk_ready = '1;
  logic [7:0] attr_ready = '1;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] rec_ready;
  wire [7:0] rec_release;
  wire [7:0] freq_valid;
  wire [191:0] freq_data;
  wire [7:0] blk_valid;
  wire [767:0] blk_data;
  wire [7:0] attr_valid;
  wire [511:0] attr_data;

  rfe_top dut (.*);
`else
  // Functional inputs held at rest
  logic rec_valid = 1'b0;
  logic [143:0] rec_data = '0;
  logic [2:0] rec_cluster = '0;
  logic freq_credit = 1'b0;
  logic frsp_valid = 1'b0;
  logic [2:0] frsp_entry = '0;
  logic [63:0] frsp_data = '0;
  logic [63:0] cfg_mask = '0;
  logic [3:0] cfg_beats = '0;
  logic blk_ready = 1'b1;
  logic attr_ready = 1'b1;
  wire rec_credit;
  wire rec_done;
  wire freq_valid;
  wire [21:0] freq_data;
  wire [2:0] freq_bank;
  wire blk_valid;
  wire [95:0] blk_data;
  wire attr_valid;
  wire [63:0] attr_data;

  rfe_tile dut (.*);
`endif

  // Patterns, one line of scan_in bits per cycle, and the cycles with reset held low
  logic [CHAINS-1:0] patterns [MAX_CYCLES];
  string pattern_file;
  string response_file;
  int cycles;
  int reset_from;
  int reset_until;
  int response;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("reset_from=%d", reset_from) ||
        !$value$plusargs("reset_until=%d", reset_until)) begin
      $fatal(1, "scan bench: +patterns, +responses, +cycles, +reset_from and +reset_until are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan bench: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan bench: cannot write %s", response_file);
    end

    // Shift one bit per edge and record scan_out after each edge
    // The resets are held steady over each part of the shift and change only
    // between edges, as the tester drives them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      rst_n = !(cycle >= reset_from && cycle < reset_until);
      presetn = rst_n;
      scan_in = patterns[cycle];
      @(posedge clk);
      #(PERIOD / 4);
      $fwrite(response, "%b\n", scan_out);
      @(negedge clk);
    end
    $fclose(response);
    $display("scan bench: shifted %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
