// Link output register

module rfe_link_out #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid_enable,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,
  output logic busy
);

  logic out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic out_load;
  logic skid_load;

  // Take a word from the skid buffer first
  assign in_ready = !skid_valid_q;
  assign out_load = !out_valid_q || out_ready;
  assign skid_load = in_valid && in_ready && !out_load;

  // Track the two words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q || in_valid;
        skid_valid_q <= 1'b0;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // Move the data
  // The skid buffer copies every word that it could have to hold, so that ready does not
  // fan out to its enables.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (in_valid && in_ready) begin
      skid_data_q <= in_data;
    end
  end

  // Drop valid as soon as the core reset is asserted
  // The register would hold valid high until the next edge, at which the receiver would
  // take a word that the same edge clears here.
  assign out_valid = out_valid_q && valid_enable;
  assign out_data = out_data_q;
  assign busy = out_valid_q || skid_valid_q;

endmodule
