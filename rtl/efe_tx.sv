// ===========================================================================
// efe_tx.sv : transmit partition
// ===========================================================================
module efe_tx
  import efe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             scan_in,
  output logic [2:0]             scan_out,

  input  logic                   in0_valid,
  input  logic                   in0_waiting,
  input  logic [WORD_BITS-1:0]   in0_data,
  output logic                   in0_ready,
  input  logic                   in1_valid,
  input  logic [WORD_BITS-1:0]   in1_data,
  output logic                   in1_ready,

  output logic                   tx0_valid,
  output logic [FLIT_BITS-1:0]   tx0_flit,
  input  logic                   tx0_credit,
  input  logic [15:0]            ack0_cum,
  input  logic [SACK_WINDOW-1:0] ack0_flags,
  input  logic                   ack0_req,
  input  logic                   ack0_urgent,
  input  logic                   peer0_ack_valid,
  input  logic [15:0]            peer0_ack_cum,
  input  logic                   peer0_sack_valid,
  input  logic [SACK_WINDOW-1:0] peer0_sack_flags,

  output logic                   tx1_valid,
  output logic [FLIT_BITS-1:0]   tx1_flit,
  input  logic                   tx1_credit,
  input  logic [15:0]            ack1_cum,
  input  logic [SACK_WINDOW-1:0] ack1_flags,
  input  logic                   ack1_req,
  input  logic                   ack1_urgent,
  input  logic                   peer1_ack_valid,
  input  logic [15:0]            peer1_ack_cum,
  input  logic                   peer1_sack_valid,
  input  logic [SACK_WINDOW-1:0] peer1_sack_flags,

  output logic                   tx2_valid,
  output logic [FLIT_BITS-1:0]   tx2_flit,
  input  logic                   tx2_credit,
  input  logic [15:0]            ack2_cum,
  input  logic [SACK_WINDOW-1:0] ack2_flags,
  input  logic                   ack2_req,
  input  logic                   ack2_urgent,
  input  logic                   peer2_ack_valid,
  input  logic [15:0]            peer2_ack_cum,
  input  logic                   peer2_sack_valid,
  input  logic [SACK_WINDOW-1:0] peer2_sack_flags,

  output logic                   tx3_valid,
  output logic [FLIT_BITS-1:0]   tx3_flit,
  input  logic                   tx3_credit,
  input  logic [15:0]            ack3_cum,
  input  logic [SACK_WINDOW-1:0] ack3_flags,
  input  logic                   ack3_req,
  input  logic                   ack3_urgent,
  input  logic                   peer3_ack_valid,
  input  logic [15:0]            peer3_ack_cum,
  input  logic                   peer3_sack_valid,
  input  logic [SACK_WINDOW-1:0] peer3_sack_flags,

  output logic [15:0]            flow_drop_count,
  output logic [15:0]            replay_count0,
  output logic [15:0]            replay_count1,
  output logic [15:0]            replay_count2,
  output logic [15:0]            replay_count3
);

  logic                              rst_n_q;

  logic [1:0]                        head_valid;
  logic [1:0][EVENT_BITS-1:0]        head_event;
  logic [1:0]                        head_config;
  logic [1:0]                        head_invalid;
  logic [1:0][6:0]                   lookup_flow;
  logic [1:0][3:0]                   held;
  logic [1:0]                        head_pop;

  logic [1:0]                        request;
  logic [1:0][1:0]                   request_link;
  logic [1:0][1:0]                   request_class;
  logic [1:0][15:0]                  request_tag;
  logic [1:0][EVENT_BITS-1:0]        request_event;
  logic [1:0]                        grant;

  logic                              config_valid;
  logic [LINKS-1:0][8:0]             credit_limit;
  logic [LINKS-1:0][15:0]            replay_timeout;
  logic [LINKS-1:0][7:0]             tx_credit_limit;
  logic [LINKS-1:0]                  restart;
  logic [LINKS-1:0]                  restart_unused;
  logic                              write_enable;
  logic [6:0]                        write_flow;
  logic [19:0]                       write_entry;
  logic                              write_valid;

  logic [LINKS-1:0]                  data_ready;
  logic [LINKS-1:0]                  data_send;
  logic [LINKS-1:0][EVENT_BITS-1:0]  data_event;
  logic [LINKS-1:0][15:0]            data_tag;

  logic [LINKS-1:0]                  tx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]   tx_flit;
  logic [LINKS-1:0]                  tx_credit;
  logic [LINKS-1:0][15:0]            ack_cum;
  logic [LINKS-1:0][SACK_WINDOW-1:0] ack_flags;
  logic [LINKS-1:0]                  ack_req;
  logic [LINKS-1:0]                  ack_urgent;
  logic [LINKS-1:0]                  peer_ack_valid;
  logic [LINKS-1:0][15:0]            peer_ack_cum;
  logic [LINKS-1:0]                  peer_sack_valid;
  logic [LINKS-1:0][SACK_WINDOW-1:0] peer_sack_flags;
  logic [LINKS-1:0][15:0]            replay_count;

  // reset input register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 3'b000;

  // link ports
  assign tx0_valid          = tx_valid[0];
  assign tx0_flit           = tx_flit[0];
  assign tx_credit[0]       = tx0_credit;
  assign ack_cum[0]         = ack0_cum;
  assign ack_flags[0]       = ack0_flags;
  assign ack_req[0]         = ack0_req;
  assign ack_urgent[0]      = ack0_urgent;
  assign peer_ack_valid[0]  = peer0_ack_valid;
  assign peer_ack_cum[0]    = peer0_ack_cum;
  assign peer_sack_valid[0] = peer0_sack_valid;
  assign peer_sack_flags[0] = peer0_sack_flags;
  assign replay_count0      = replay_count[0];

  assign tx1_valid          = tx_valid[1];
  assign tx1_flit           = tx_flit[1];
  assign tx_credit[1]       = tx1_credit;
  assign ack_cum[1]         = ack1_cum;
  assign ack_flags[1]       = ack1_flags;
  assign ack_req[1]         = ack1_req;
  assign ack_urgent[1]      = ack1_urgent;
  assign peer_ack_valid[1]  = peer1_ack_valid;
  assign peer_ack_cum[1]    = peer1_ack_cum;
  assign peer_sack_valid[1] = peer1_sack_valid;
  assign peer_sack_flags[1] = peer1_sack_flags;
  assign replay_count1      = replay_count[1];

  assign tx2_valid          = tx_valid[2];
  assign tx2_flit           = tx_flit[2];
  assign tx_credit[2]       = tx2_credit;
  assign ack_cum[2]         = ack2_cum;
  assign ack_flags[2]       = ack2_flags;
  assign ack_req[2]         = ack2_req;
  assign ack_urgent[2]      = ack2_urgent;
  assign peer_ack_valid[2]  = peer2_ack_valid;
  assign peer_ack_cum[2]    = peer2_ack_cum;
  assign peer_sack_valid[2] = peer2_sack_valid;
  assign peer_sack_flags[2] = peer2_sack_flags;
  assign replay_count2      = replay_count[2];

  assign tx3_valid          = tx_valid[3];
  assign tx3_flit           = tx_flit[3];
  assign tx_credit[3]       = tx3_credit;
  assign ack_cum[3]         = ack3_cum;
  assign ack_flags[3]       = ack3_flags;
  assign ack_req[3]         = ack3_req;
  assign ack_urgent[3]      = ack3_urgent;
  assign peer_ack_valid[3]  = peer3_ack_valid;
  assign peer_ack_cum[3]    = peer3_ack_cum;
  assign peer_sack_valid[3] = peer3_sack_valid;
  assign peer_sack_flags[3] = peer3_sack_flags;
  assign replay_count3      = replay_count[3];

  // ingress queues
  tx_ingress #(
    .ACCEPT_CONFIG (1'b1)
  ) u_ingress0 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (in0_valid),
    .in_waiting   (in0_waiting),
    .in_data      (in0_data),
    .in_ready     (in0_ready),
    .head_pop     (head_pop[0]),
    .head_valid   (head_valid[0]),
    .head_event   (head_event[0]),
    .head_config  (head_config[0]),
    .head_invalid (head_invalid[0]),
    .lookup_flow  (lookup_flow[0]),
    .held         (held[0]),
    .restart      (restart)
  );

  tx_ingress #(
    .ACCEPT_CONFIG (1'b0)
  ) u_ingress1 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (in1_valid),
    .in_waiting   (1'b0),
    .in_data      (in1_data),
    .in_ready     (in1_ready),
    .head_pop     (head_pop[1]),
    .head_valid   (head_valid[1]),
    .head_event   (head_event[1]),
    .head_config  (head_config[1]),
    .head_invalid (head_invalid[1]),
    .lookup_flow  (lookup_flow[1]),
    .held         (held[1]),
    .restart      (restart_unused)
  );

  // flow lookup
  tx_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_event      (head_event),
    .head_config     (head_config),
    .head_invalid    (head_invalid),
    .lookup_flow     (lookup_flow),
    .held            (held),
    .head_pop        (head_pop),
    .restart         (restart),
    .write_enable    (write_enable),
    .write_flow      (write_flow),
    .write_entry     (write_entry),
    .write_valid     (write_valid),
    .request         (request),
    .request_link    (request_link),
    .request_class   (request_class),
    .request_tag     (request_tag),
    .request_event   (request_event),
    .grant           (grant),
    .config_valid    (config_valid),
    .flow_drop_count (flow_drop_count)
  );

  // configuration packets from port 0's result stage
  tx_config u_config (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .packet_valid    (config_valid),
    .command         (request_event[0][111:104]),
    .index           (request_event[0][103:96]),
    .value           (request_event[0][31:0]),
    .credit_limit    (credit_limit),
    .replay_timeout  (replay_timeout),
    .tx_credit_limit (tx_credit_limit),
    .write_enable    (write_enable),
    .write_flow      (write_flow),
    .write_entry     (write_entry),
    .write_valid     (write_valid)
  );

  // steering
  tx_steer u_steer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .request       (request),
    .request_link  (request_link),
    .request_class (request_class),
    .request_tag   (request_tag),
    .request_event (request_event),
    .grant         (grant),
    .data_ready    (data_ready),
    .data_send     (data_send),
    .data_event    (data_event),
    .data_tag      (data_tag)
  );

  // links
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic                   credit_ready;
    logic [15:0]            held_ack;
    logic [15:0]            next_seq;
    logic                   ack_advance;
    logic                   sack_valid;
    logic [15:0]            sack_cum;
    logic [SACK_WINDOW-1:0] sack_flags;
    logic [127:0]           store_entry;
    logic                   replay_active;
    logic                   replay_issue;
    logic                   replay_valid;
    logic [127:0]           replay_entry;
    logic [15:0]            replay_seq;
    logic [1:0]             replay_squash;

    tx_link u_link (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .scan_en         (scan_en),
      .tx_valid        (tx_valid[i]),
      .tx_flit         (tx_flit[i]),
      .tx_credit       (tx_credit[i]),
      .ack_cum         (ack_cum[i]),
      .ack_flags       (ack_flags[i]),
      .ack_req         (ack_req[i]),
      .ack_urgent      (ack_urgent[i]),
      .peer_ack_valid  (peer_ack_valid[i]),
      .peer_ack_cum    (peer_ack_cum[i]),
      .peer_sack_valid (peer_sack_valid[i]),
      .peer_sack_flags (peer_sack_flags[i]),
      .credit_limit    (credit_limit[i]),
      .tx_credit_limit (tx_credit_limit[i]),
      .restart         (restart[i]),
      .data_ready      (data_ready[i]),
      .data_send       (data_send[i]),
      .data_event      (data_event[i]),
      .data_tag        (data_tag[i]),
      .replay_active   (replay_active),
      .replay_issue    (replay_issue),
      .replay_valid    (replay_valid),
      .replay_entry    (replay_entry),
      .replay_seq      (replay_seq),
      .replay_squash   (replay_squash),
      .credit_ready    (credit_ready),
      .held_ack        (held_ack),
      .next_seq        (next_seq),
      .ack_advance     (ack_advance),
      .sack_valid      (sack_valid),
      .sack_cum        (sack_cum),
      .sack_flags      (sack_flags),
      .store_entry     (store_entry)
    );

    tx_replay u_replay (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .replay_timeout (replay_timeout[i]),
      .restart        (restart[i]),
      .held_ack       (held_ack),
      .next_seq       (next_seq),
      .ack_advance    (ack_advance),
      .sack_valid     (sack_valid),
      .sack_cum       (sack_cum),
      .sack_flags     (sack_flags),
      .credit_ready   (credit_ready),
      .data_send      (data_send[i]),
      .store_entry    (store_entry),
      .replay_active  (replay_active),
      .replay_issue   (replay_issue),
      .replay_valid   (replay_valid),
      .replay_entry   (replay_entry),
      .replay_seq     (replay_seq),
      .replay_squash  (replay_squash),
      .replay_count   (replay_count[i])
    );
  end

endmodule
