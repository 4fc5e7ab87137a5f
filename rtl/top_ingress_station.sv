// ===========================================================================
// top_ingress_station.sv : scheduler ingress station toward efe_tx
// ===========================================================================
module top_ingress_station
  import efe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // port strip side
  input  logic                 strip_valid,
  input  logic                 strip_waiting,
  input  logic [WORD_BITS-1:0] strip_data,
  output logic                 strip_ready,

  // efe_tx side
  output logic                 tx_valid,
  output logic                 tx_waiting,
  output logic [WORD_BITS-1:0] tx_data,
  input  logic                 tx_ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      tx_waiting  <= 1'b0;
      strip_ready <= 1'b0;
    end
    else begin
      tx_valid    <= strip_valid;
      tx_waiting  <= strip_waiting;
      strip_ready <= tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= strip_data;
  end

endmodule
