// ===========================================================================
// top_ack_station.sv : spine station for one lane's acknowledgments
// ===========================================================================
module top_ack_station
  import efe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,

  // from the lane
  input  logic [15:0]            lane_ack_cum,
  input  logic [SACK_WINDOW-1:0] lane_ack_flags,
  input  logic                   lane_ack_req,
  input  logic                   lane_ack_urgent,
  input  logic                   lane_peer_ack_valid,
  input  logic [15:0]            lane_peer_ack_cum,
  input  logic                   lane_peer_sack_valid,
  input  logic [SACK_WINDOW-1:0] lane_peer_sack_flags,

  // to efe_tx
  output logic [15:0]            ack_cum,
  output logic [SACK_WINDOW-1:0] ack_flags,
  output logic                   ack_req,
  output logic                   ack_urgent,
  output logic                   peer_ack_valid,
  output logic [15:0]            peer_ack_cum,
  output logic                   peer_sack_valid,
  output logic [SACK_WINDOW-1:0] peer_sack_flags
);

  // pulses
  // Nothing passes while the lane is held in restart, so that a flit of
  // the old stream that reaches a closed link cannot move efe_tx's
  // acknowledgment or ask for an acknowledgment-only flit. The restart
  // outlasts the closed flag by a cycle, which covers a flit that arrives
  // in the cycle of the opening packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_req         <= 1'b0;
      ack_urgent      <= 1'b0;
      peer_ack_valid  <= 1'b0;
      peer_sack_valid <= 1'b0;
    end
    else begin
      ack_req         <= lane_ack_req & ~restart;
      ack_urgent      <= lane_ack_urgent & ~restart;
      peer_ack_valid  <= lane_peer_ack_valid & ~restart;
      peer_sack_valid <= lane_peer_sack_valid & ~restart;
    end
  end

  // fields
  always_ff @(posedge clk) begin
    ack_cum         <= lane_ack_cum;
    ack_flags       <= lane_ack_flags;
    peer_ack_cum    <= lane_peer_ack_cum;
    peer_sack_flags <= lane_peer_sack_flags;
  end

endmodule
