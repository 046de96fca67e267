// Reset bench from an unknown start

`timescale 1ns / 1ps

module xsim_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RUN_CYCLES = 250;

  // Clocks in functional mode, apart in phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(0.37);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Functional mode with both resets asserted
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [`SCAN_PORTS-1:0] scan_in = '0;
  wire [`SCAN_PORTS-1:0] scan_out;

`ifdef RFE_TOP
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
  // The configuration ports carry tile 0's default mask and six beats
  logic rec_valid = 1'b0;
  logic [143:0] rec_data = '0;
  logic [2:0] rec_cluster = '0;
  logic freq_credit = 1'b0;
  logic frsp_valid = 1'b0;
  logic [2:0] frsp_entry = '0;
  logic [63:0] frsp_data = '0;
  logic [63:0] cfg_mask = 64'h0410400104104001;
  logic [3:0] cfg_beats = 4'd6;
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

  string dump_file;
  int dump;
  string phase = "reset";
  int clk_cycle = 0;
  int pclk_cycle = 0;

  // Write the outputs of each domain in the middle of its cycles
  task automatic write_clk_outputs();
`ifdef RFE_TOP
    $fwrite(dump, "clk %0d %s rec_ready=%b rec_release=%b freq_valid=%b blk_valid=%b attr_valid=%b\n",
            clk_cycle, phase, rec_ready, rec_release, freq_valid, blk_valid, attr_valid);
`else
    $fwrite(dump, "clk %0d %s rec_credit=%b rec_done=%b freq_valid=%b blk_valid=%b attr_valid=%b\n",
            clk_cycle, phase, rec_credit, rec_done, freq_valid, blk_valid, attr_valid);
`endif
  endtask

  task automatic write_pclk_outputs();
`ifdef RFE_TOP
    $fwrite(dump, "pclk %0d %s pready=%b pslverr=%b\n", pclk_cycle, phase, pready, pslverr);
`endif
  endtask

  always @(negedge clk) begin
    if (dump != 0) begin
      write_clk_outputs();
    end
    clk_cycle++;
  end

  always @(negedge pclk) begin
    if (dump != 0) begin
      write_pclk_outputs();
    end
    pclk_cycle++;
  end

`ifdef RFE_TOP
  // Read one register and record what the completing cycle shows
  // The outputs are sampled shortly before each rising edge, when they have settled.
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    #(PCLK_PERIOD / 2 - 0.1);
    while (pready !== 1'b1 && waited < 16) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 2 - 0.1);
      waited++;
    end
    $fwrite(dump, "apb %0d %s address=%h pready=%b prdata=%b pslverr=%b\n", pclk_cycle, phase, address, pready,
            prdata, pslverr);
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    psel = 1'b0;
    penable = 1'b0;
  endtask
`endif

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "xsim bench: +dump is needed");
    end
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "xsim bench: cannot write %s", dump_file);
    end

    // Hold both resets over two pclk edges with both clocks running
    // That is the shortest power-up reset that the interface allows.
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    phase = "held";
    write_clk_outputs();
    write_pclk_outputs();
    $display("xsim bench: both resets released after %0d clk cycles", clk_cycle);
    rst_n = 1'b1;
    presetn = 1'b1;
    phase = "run";

    // Let both domains run at rest
    repeat (RUN_CYCLES) @(posedge clk);

`ifdef RFE_TOP
    // Read every register once
    for (int address = 'h000; address <= 'h024; address += 4) begin
      apb_read(address[11:0]);
    end
`endif
    repeat (16) @(posedge clk);
    $fclose(dump);
    dump = 0;
    $display("xsim bench: done after %0d clk cycles", clk_cycle);
    $finish;
  end

endmodule
