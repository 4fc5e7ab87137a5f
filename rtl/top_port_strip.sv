// ===========================================================================
// top_port_strip.sv : port registers of the twelve wide ports
// ===========================================================================
module top_port_strip
  import efe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // link receive
  input  logic [LINKS-1:0]                pin_rx_valid,
  input  logic [LINKS-1:0][FLIT_BITS-1:0] pin_rx_flit,
  output logic [LINKS-1:0]                pin_rx_credit,
  output logic [LINKS-1:0]                rx_valid,
  output logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit,
  input  logic [LINKS-1:0]                rx_credit,

  // link transmit
  output logic [LINKS-1:0]                pin_tx_valid,
  output logic [LINKS-1:0][FLIT_BITS-1:0] pin_tx_flit,
  input  logic [LINKS-1:0]                pin_tx_credit,
  input  logic [LINKS-1:0]                tx_valid,
  input  logic [LINKS-1:0][FLIT_BITS-1:0] tx_flit,
  output logic [LINKS-1:0]                tx_credit,

  // scheduler ingress
  input  logic [1:0]                      pin_in_valid,
  input  logic [1:0][WORD_BITS-1:0]       pin_in_data,
  output logic [1:0]                      pin_in_ready,
  output logic [1:0]                      in_valid,
  output logic                            in0_waiting,
  output logic [1:0][WORD_BITS-1:0]       in_data,
  input  logic [1:0]                      in_ready,

  // scheduler egress
  output logic [1:0]                      pin_out_valid,
  output logic [1:0][WORD_BITS-1:0]       pin_out_data,
  input  logic [1:0]                      pin_out_credit,
  input  logic [1:0]                      out_valid,
  input  logic [1:0][WORD_BITS-1:0]       out_data,
  output logic [1:0]                      out_credit
);

  logic [1:0] in_offered;
  logic [1:0] in_ready_seen;

  // valids, credits and ready
  // An ingress word counts only when the ready already on the pin was high,
  // so the pin's valid is taken beside the ready that was on the pin with
  // it. A word on sched0_in that waits for ready is flagged, because a
  // waiting RESTART_LINK raises ready for itself. Each valid pin drives one
  // register only, which the strip places beside the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid      <= '0;
      pin_rx_credit <= '0;
      pin_tx_valid  <= '0;
      tx_credit     <= '0;
      in_offered    <= '0;
      in_ready_seen <= '0;
      pin_in_ready  <= '0;
      pin_out_valid <= '0;
      out_credit    <= '0;
    end
    else begin
      rx_valid      <= pin_rx_valid;
      pin_rx_credit <= rx_credit;
      pin_tx_valid  <= tx_valid;
      tx_credit     <= pin_tx_credit;
      in_offered    <= pin_in_valid;
      in_ready_seen <= pin_in_ready;
      pin_in_ready  <= in_ready;
      pin_out_valid <= out_valid;
      out_credit    <= pin_out_credit;
    end
  end

  assign in_valid    = in_offered & in_ready_seen;
  assign in0_waiting = in_offered[0] & ~in_ready_seen[0];

  // flits and words
  always_ff @(posedge clk) begin
    rx_flit      <= pin_rx_flit;
    pin_tx_flit  <= tx_flit;
    in_data      <= pin_in_data;
    pin_out_data <= out_data;
  end

endmodule
