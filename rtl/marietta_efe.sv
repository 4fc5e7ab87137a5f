// ===========================================================================
// marietta_efe.sv : Marietta-EFE top level
// ===========================================================================
module marietta_efe
  import efe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         link0_rx_valid,
  input  logic [159:0] link0_rx_flit,
  output logic         link0_rx_credit,
  output logic         link0_tx_valid,
  output logic [159:0] link0_tx_flit,
  input  logic         link0_tx_credit,

  input  logic         link1_rx_valid,
  input  logic [159:0] link1_rx_flit,
  output logic         link1_rx_credit,
  output logic         link1_tx_valid,
  output logic [159:0] link1_tx_flit,
  input  logic         link1_tx_credit,

  input  logic         link2_rx_valid,
  input  logic [159:0] link2_rx_flit,
  output logic         link2_rx_credit,
  output logic         link2_tx_valid,
  output logic [159:0] link2_tx_flit,
  input  logic         link2_tx_credit,

  input  logic         link3_rx_valid,
  input  logic [159:0] link3_rx_flit,
  output logic         link3_rx_credit,
  output logic         link3_tx_valid,
  output logic [159:0] link3_tx_flit,
  input  logic         link3_tx_credit,

  input  logic         sched0_in_valid,
  input  logic [127:0] sched0_in_data,
  output logic         sched0_in_ready,

  input  logic         sched1_in_valid,
  input  logic [127:0] sched1_in_data,
  output logic         sched1_in_ready,

  output logic         sched0_out_valid,
  output logic [127:0] sched0_out_data,
  input  logic         sched0_out_credit,

  output logic         sched1_out_valid,
  output logic [127:0] sched1_out_data,
  input  logic         sched1_out_credit
);

  logic                              core_rst_n;

  // pins as arrays
  logic [LINKS-1:0]                  pin_rx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]   pin_rx_flit;
  logic [LINKS-1:0]                  pin_rx_credit;
  logic [LINKS-1:0]                  pin_tx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]   pin_tx_flit;
  logic [LINKS-1:0]                  pin_tx_credit;
  logic [1:0]                        pin_in_valid;
  logic [1:0][WORD_BITS-1:0]         pin_in_data;
  logic [1:0]                        pin_in_ready;
  logic [1:0]                        pin_out_valid;
  logic [1:0][WORD_BITS-1:0]         pin_out_data;
  logic [1:0]                        pin_out_credit;

  // lane ports
  logic [LINKS-1:0]                  lane_rx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]   lane_rx_flit;
  logic [LINKS-1:0]                  lane_rx_credit;
  logic [LINKS-1:0][15:0]            lane_ack_interval;
  logic [LINKS-1:0]                  lane_restart;
  logic [LINKS-1:0]                  lane_rel_push;
  logic [LINKS-1:0]                  lane_rel_pop;
  logic [LINKS-1:0][WORD_BITS-1:0]   lane_rel_data;
  logic [LINKS-1:0][15:0]            lane_ack_cum;
  logic [LINKS-1:0][SACK_WINDOW-1:0] lane_ack_flags;
  logic [LINKS-1:0]                  lane_ack_req;
  logic [LINKS-1:0]                  lane_ack_urgent;
  logic [LINKS-1:0]                  lane_peer_ack_valid;
  logic [LINKS-1:0][15:0]            lane_peer_ack_cum;
  logic [LINKS-1:0]                  lane_peer_sack_valid;
  logic [LINKS-1:0][SACK_WINDOW-1:0] lane_peer_sack_flags;
  logic [LINKS-1:0][15:0]            lane_drop_count;

  // efe_tx ports
  logic [1:0]                        tx_in_valid;
  logic [1:0]                        tx_in_waiting;
  logic [1:0][WORD_BITS-1:0]         tx_in_data;
  logic [1:0]                        tx_in_ready;
  logic [LINKS-1:0]                  tx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]   tx_flit;
  logic [LINKS-1:0]                  tx_credit;
  logic [LINKS-1:0][15:0]            tx_ack_cum;
  logic [LINKS-1:0][SACK_WINDOW-1:0] tx_ack_flags;
  logic [LINKS-1:0]                  tx_ack_req;
  logic [LINKS-1:0]                  tx_ack_urgent;
  logic [LINKS-1:0]                  tx_peer_ack_valid;
  logic [LINKS-1:0][15:0]            tx_peer_ack_cum;
  logic [LINKS-1:0]                  tx_peer_sack_valid;
  logic [LINKS-1:0][SACK_WINDOW-1:0] tx_peer_sack_flags;
  logic [15:0]                       flow_drop_count;
  logic [LINKS-1:0][15:0]            replay_count;

  // top units
  logic [1:0]                        strip_in_valid;
  logic [1:0]                        strip_in_waiting;
  logic [1:0][WORD_BITS-1:0]         strip_in_data;
  logic [1:0]                        strip_in_ready;
  logic [1:0]                        merge_out_valid;
  logic [1:0][WORD_BITS-1:0]         merge_out_data;
  logic [1:0]                        merge_out_credit;
  logic [9:1][15:0]                  counter;
  logic [1:0][7:0]                   egress_limit;
  logic                              response_waiting;
  logic [WORD_BITS-1:0]              response_word;
  logic                              response_grant;
  logic                              response_sent;

  // =========================================================================
  // Pins
  // =========================================================================

  assign pin_rx_valid[0]  = link0_rx_valid;
  assign pin_rx_flit[0]   = link0_rx_flit;
  assign link0_rx_credit  = pin_rx_credit[0];
  assign link0_tx_valid   = pin_tx_valid[0];
  assign link0_tx_flit    = pin_tx_flit[0];
  assign pin_tx_credit[0] = link0_tx_credit;

  assign pin_rx_valid[1]  = link1_rx_valid;
  assign pin_rx_flit[1]   = link1_rx_flit;
  assign link1_rx_credit  = pin_rx_credit[1];
  assign link1_tx_valid   = pin_tx_valid[1];
  assign link1_tx_flit    = pin_tx_flit[1];
  assign pin_tx_credit[1] = link1_tx_credit;

  assign pin_rx_valid[2]  = link2_rx_valid;
  assign pin_rx_flit[2]   = link2_rx_flit;
  assign link2_rx_credit  = pin_rx_credit[2];
  assign link2_tx_valid   = pin_tx_valid[2];
  assign link2_tx_flit    = pin_tx_flit[2];
  assign pin_tx_credit[2] = link2_tx_credit;

  assign pin_rx_valid[3]  = link3_rx_valid;
  assign pin_rx_flit[3]   = link3_rx_flit;
  assign link3_rx_credit  = pin_rx_credit[3];
  assign link3_tx_valid   = pin_tx_valid[3];
  assign link3_tx_flit    = pin_tx_flit[3];
  assign pin_tx_credit[3] = link3_tx_credit;

  assign pin_in_valid[0] = sched0_in_valid;
  assign pin_in_data[0]  = sched0_in_data;
  assign sched0_in_ready = pin_in_ready[0];

  assign pin_in_valid[1] = sched1_in_valid;
  assign pin_in_data[1]  = sched1_in_data;
  assign sched1_in_ready = pin_in_ready[1];

  assign sched0_out_valid  = pin_out_valid[0];
  assign sched0_out_data   = pin_out_data[0];
  assign pin_out_credit[0] = sched0_out_credit;

  assign sched1_out_valid  = pin_out_valid[1];
  assign sched1_out_data   = pin_out_data[1];
  assign pin_out_credit[1] = sched1_out_credit;

  // =========================================================================
  // Reset and scan
  // =========================================================================

  top_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // Chain 7 holds top registers only and is tied off until scan insertion
  // stitches it.
  assign scan_out[7] = 1'b0;

  // =========================================================================
  // Port strip
  // =========================================================================

  top_port_strip u_port_strip (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_rx_valid   (pin_rx_valid),
    .pin_rx_flit    (pin_rx_flit),
    .pin_rx_credit  (pin_rx_credit),
    .rx_valid       (lane_rx_valid),
    .rx_flit        (lane_rx_flit),
    .rx_credit      (lane_rx_credit),
    .pin_tx_valid   (pin_tx_valid),
    .pin_tx_flit    (pin_tx_flit),
    .pin_tx_credit  (pin_tx_credit),
    .tx_valid       (tx_valid),
    .tx_flit        (tx_flit),
    .tx_credit      (tx_credit),
    .pin_in_valid   (pin_in_valid),
    .pin_in_data    (pin_in_data),
    .pin_in_ready   (pin_in_ready),
    .in_valid       (strip_in_valid),
    .in0_waiting    (strip_in_waiting[0]),
    .in_data        (strip_in_data),
    .in_ready       (strip_in_ready),
    .pin_out_valid  (pin_out_valid),
    .pin_out_data   (pin_out_data),
    .pin_out_credit (pin_out_credit),
    .out_valid      (merge_out_valid),
    .out_data       (merge_out_data),
    .out_credit     (merge_out_credit)
  );

  // =========================================================================
  // Receive lanes
  // =========================================================================

  efe_lane u_lane0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0]),
    .scan_out         (scan_out[0]),
    .rx_valid         (lane_rx_valid[0]),
    .rx_flit          (lane_rx_flit[0]),
    .rx_credit        (lane_rx_credit[0]),
    .cfg_ack_interval (lane_ack_interval[0]),
    .cfg_restart      (lane_restart[0]),
    .rel_push         (lane_rel_push[0]),
    .rel_pop          (lane_rel_pop[0]),
    .rel_data         (lane_rel_data[0]),
    .ack_cum          (lane_ack_cum[0]),
    .ack_flags        (lane_ack_flags[0]),
    .ack_req          (lane_ack_req[0]),
    .ack_urgent       (lane_ack_urgent[0]),
    .peer_ack_valid   (lane_peer_ack_valid[0]),
    .peer_ack_cum     (lane_peer_ack_cum[0]),
    .peer_sack_valid  (lane_peer_sack_valid[0]),
    .peer_sack_flags  (lane_peer_sack_flags[0]),
    .drop_count       (lane_drop_count[0])
  );

  efe_lane u_lane1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1]),
    .scan_out         (scan_out[1]),
    .rx_valid         (lane_rx_valid[1]),
    .rx_flit          (lane_rx_flit[1]),
    .rx_credit        (lane_rx_credit[1]),
    .cfg_ack_interval (lane_ack_interval[1]),
    .cfg_restart      (lane_restart[1]),
    .rel_push         (lane_rel_push[1]),
    .rel_pop          (lane_rel_pop[1]),
    .rel_data         (lane_rel_data[1]),
    .ack_cum          (lane_ack_cum[1]),
    .ack_flags        (lane_ack_flags[1]),
    .ack_req          (lane_ack_req[1]),
    .ack_urgent       (lane_ack_urgent[1]),
    .peer_ack_valid   (lane_peer_ack_valid[1]),
    .peer_ack_cum     (lane_peer_ack_cum[1]),
    .peer_sack_valid  (lane_peer_sack_valid[1]),
    .peer_sack_flags  (lane_peer_sack_flags[1]),
    .drop_count       (lane_drop_count[1])
  );

  efe_lane u_lane2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2]),
    .scan_out         (scan_out[2]),
    .rx_valid         (lane_rx_valid[2]),
    .rx_flit          (lane_rx_flit[2]),
    .rx_credit        (lane_rx_credit[2]),
    .cfg_ack_interval (lane_ack_interval[2]),
    .cfg_restart      (lane_restart[2]),
    .rel_push         (lane_rel_push[2]),
    .rel_pop          (lane_rel_pop[2]),
    .rel_data         (lane_rel_data[2]),
    .ack_cum          (lane_ack_cum[2]),
    .ack_flags        (lane_ack_flags[2]),
    .ack_req          (lane_ack_req[2]),
    .ack_urgent       (lane_ack_urgent[2]),
    .peer_ack_valid   (lane_peer_ack_valid[2]),
    .peer_ack_cum     (lane_peer_ack_cum[2]),
    .peer_sack_valid  (lane_peer_sack_valid[2]),
    .peer_sack_flags  (lane_peer_sack_flags[2]),
    .drop_count       (lane_drop_count[2])
  );

  efe_lane u_lane3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3]),
    .scan_out         (scan_out[3]),
    .rx_valid         (lane_rx_valid[3]),
    .rx_flit          (lane_rx_flit[3]),
    .rx_credit        (lane_rx_credit[3]),
    .cfg_ack_interval (lane_ack_interval[3]),
    .cfg_restart      (lane_restart[3]),
    .rel_push         (lane_rel_push[3]),
    .rel_pop          (lane_rel_pop[3]),
    .rel_data         (lane_rel_data[3]),
    .ack_cum          (lane_ack_cum[3]),
    .ack_flags        (lane_ack_flags[3]),
    .ack_req          (lane_ack_req[3]),
    .ack_urgent       (lane_ack_urgent[3]),
    .peer_ack_valid   (lane_peer_ack_valid[3]),
    .peer_ack_cum     (lane_peer_ack_cum[3]),
    .peer_sack_valid  (lane_peer_sack_valid[3]),
    .peer_sack_flags  (lane_peer_sack_flags[3]),
    .drop_count       (lane_drop_count[3])
  );

  // =========================================================================
  // Spine stations
  // =========================================================================

  for (genvar link = 0; link < LINKS; link++) begin : g_spine
    top_ack_station u_ack_station (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .restart              (lane_restart[link]),
      .lane_ack_cum         (lane_ack_cum[link]),
      .lane_ack_flags       (lane_ack_flags[link]),
      .lane_ack_req         (lane_ack_req[link]),
      .lane_ack_urgent      (lane_ack_urgent[link]),
      .lane_peer_ack_valid  (lane_peer_ack_valid[link]),
      .lane_peer_ack_cum    (lane_peer_ack_cum[link]),
      .lane_peer_sack_valid (lane_peer_sack_valid[link]),
      .lane_peer_sack_flags (lane_peer_sack_flags[link]),
      .ack_cum              (tx_ack_cum[link]),
      .ack_flags            (tx_ack_flags[link]),
      .ack_req              (tx_ack_req[link]),
      .ack_urgent           (tx_ack_urgent[link]),
      .peer_ack_valid       (tx_peer_ack_valid[link]),
      .peer_ack_cum         (tx_peer_ack_cum[link]),
      .peer_sack_valid      (tx_peer_sack_valid[link]),
      .peer_sack_flags      (tx_peer_sack_flags[link])
    );
  end

  top_counter_station u_counter_station (
    .clk             (clk),
    .lane_drop_count (lane_drop_count),
    .flow_drop_count (flow_drop_count),
    .replay_count    (replay_count),
    .counter         (counter)
  );

  // =========================================================================
  // Scheduler ingress
  // =========================================================================

  // only sched0_in carries configuration packets
  assign strip_in_waiting[1] = 1'b0;

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    top_ingress_station u_ingress_station (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .strip_valid   (strip_in_valid[port]),
      .strip_waiting (strip_in_waiting[port]),
      .strip_data    (strip_in_data[port]),
      .strip_ready   (strip_in_ready[port]),
      .tx_valid      (tx_in_valid[port]),
      .tx_waiting    (tx_in_waiting[port]),
      .tx_data       (tx_in_data[port]),
      .tx_ready      (tx_in_ready[port])
    );
  end

  // Every word still goes to efe_tx, which applies its own commands in
  // order with the events of sched0_in, except RESTART_LINK, which it
  // applies on arrival.
  top_config_decoder u_config_decoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .word_valid       (tx_in_valid[0]),
    .word_tag         (tx_in_data[0][127:112]),
    .word_command     (tx_in_data[0][111:104]),
    .word_index       (tx_in_data[0][103:96]),
    .word_value       (tx_in_data[0][31:0]),
    .counter          (counter),
    .ack_interval     (lane_ack_interval),
    .restart          (lane_restart),
    .egress_limit     (egress_limit),
    .response_waiting (response_waiting),
    .response_word    (response_word),
    .response_grant   (response_grant),
    .response_sent    (response_sent)
  );

  // =========================================================================
  // Merge
  // =========================================================================

  top_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rel_push         (lane_rel_push),
    .rel_pop          (lane_rel_pop),
    .rel_data         (lane_rel_data),
    .response_waiting (response_waiting),
    .response_word    (response_word),
    .response_grant   (response_grant),
    .response_sent    (response_sent),
    .egress_limit     (egress_limit),
    .out_credit       (merge_out_credit),
    .out_valid        (merge_out_valid),
    .out_data         (merge_out_data)
  );

  // =========================================================================
  // Transmit partition
  // =========================================================================

  efe_tx u_tx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6:4]),
    .scan_out         (scan_out[6:4]),
    .in0_valid        (tx_in_valid[0]),
    .in0_waiting      (tx_in_waiting[0]),
    .in0_data         (tx_in_data[0]),
    .in0_ready        (tx_in_ready[0]),
    .in1_valid        (tx_in_valid[1]),
    .in1_data         (tx_in_data[1]),
    .in1_ready        (tx_in_ready[1]),
    .tx0_valid        (tx_valid[0]),
    .tx0_flit         (tx_flit[0]),
    .tx0_credit       (tx_credit[0]),
    .ack0_cum         (tx_ack_cum[0]),
    .ack0_flags       (tx_ack_flags[0]),
    .ack0_req         (tx_ack_req[0]),
    .ack0_urgent      (tx_ack_urgent[0]),
    .peer0_ack_valid  (tx_peer_ack_valid[0]),
    .peer0_ack_cum    (tx_peer_ack_cum[0]),
    .peer0_sack_valid (tx_peer_sack_valid[0]),
    .peer0_sack_flags (tx_peer_sack_flags[0]),
    .tx1_valid        (tx_valid[1]),
    .tx1_flit         (tx_flit[1]),
    .tx1_credit       (tx_credit[1]),
    .ack1_cum         (tx_ack_cum[1]),
    .ack1_flags       (tx_ack_flags[1]),
    .ack1_req         (tx_ack_req[1]),
    .ack1_urgent      (tx_ack_urgent[1]),
    .peer1_ack_valid  (tx_peer_ack_valid[1]),
    .peer1_ack_cum    (tx_peer_ack_cum[1]),
    .peer1_sack_valid (tx_peer_sack_valid[1]),
    .peer1_sack_flags (tx_peer_sack_flags[1]),
    .tx2_valid        (tx_valid[2]),
    .tx2_flit         (tx_flit[2]),
    .tx2_credit       (tx_credit[2]),
    .ack2_cum         (tx_ack_cum[2]),
    .ack2_flags       (tx_ack_flags[2]),
    .ack2_req         (tx_ack_req[2]),
    .ack2_urgent      (tx_ack_urgent[2]),
    .peer2_ack_valid  (tx_peer_ack_valid[2]),
    .peer2_ack_cum    (tx_peer_ack_cum[2]),
    .peer2_sack_valid (tx_peer_sack_valid[2]),
    .peer2_sack_flags (tx_peer_sack_flags[2]),
    .tx3_valid        (tx_valid[3]),
    .tx3_flit         (tx_flit[3]),
    .tx3_credit       (tx_credit[3]),
    .ack3_cum         (tx_ack_cum[3]),
    .ack3_flags       (tx_ack_flags[3]),
    .ack3_req         (tx_ack_req[3]),
    .ack3_urgent      (tx_ack_urgent[3]),
    .peer3_ack_valid  (tx_peer_ack_valid[3]),
    .peer3_ack_cum    (tx_peer_ack_cum[3]),
    .peer3_sack_valid (tx_peer_sack_valid[3]),
    .peer3_sack_flags (tx_peer_sack_flags[3]),
    .flow_drop_count  (flow_drop_count),
    .replay_count0    (replay_count[0]),
    .replay_count1    (replay_count[1]),
    .replay_count2    (replay_count[2]),
    .replay_count3    (replay_count[3])
  );

endmodule
