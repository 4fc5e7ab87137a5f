// ===========================================================================
// top_config_decoder.sv : configuration packet decoder on sched0_in
// ===========================================================================
module top_config_decoder
  import efe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // words passed to efe_tx on in0
  input  logic                   word_valid,
  input  logic [15:0]            word_tag,
  input  logic [7:0]             word_command,
  input  logic [7:0]             word_index,
  input  logic [31:0]            word_value,

  // partition counters after the spine station
  input  logic [9:1][15:0]       counter,

  // configured registers
  output logic [LINKS-1:0][15:0] ack_interval,
  output logic [LINKS-1:0]       restart,
  output logic [1:0][7:0]        egress_limit,

  // counter read response
  output logic                   response_waiting,
  output logic [WORD_BITS-1:0]   response_word,
  input  logic                   response_grant,
  input  logic                   response_sent
);

  localparam int COUNTERS = 10;

  logic        config_valid;
  logic        index_link;
  logic        index_port;
  logic        index_flow;
  logic        index_counter;
  logic        value_credit;
  logic        value_timer;
  logic        value_limit;
  logic        value_flow_tag;
  logic        accept;
  logic        apply;
  logic        reject;
  logic        write_ack_interval;
  logic        write_egress_limit;
  logic        write_restart;
  logic        response_load;
  logic        response_busy;
  logic        response_clk;
  logic [3:0]  response_index;
  logic [15:0] response_value;
  logic [15:0] selected_counter;
  logic [LINKS-1:0] closed;
  logic        reject_seen;
  logic [15:0] reject_count;

  // =========================================================================
  // Packet check
  // =========================================================================

  assign config_valid = word_valid & (word_tag == TAG_CONFIG);

  // index ranges
  assign index_link    = word_index < 8'(LINKS);
  assign index_port    = word_index < 8'd2;
  assign index_flow    = word_index < 8'(FLOWS);
  assign index_counter = word_index < 8'(COUNTERS);

  // value ranges
  assign value_credit   = (word_value >= 32'd1) & (word_value <= 32'd256);
  assign value_timer    = (word_value >= 32'd16) & (word_value <= 32'd65535);
  assign value_limit    = (word_value >= 32'd1) & (word_value <= 32'd255);
  assign value_flow_tag = (word_value[15:0] != TAG_CONFIG) & (word_value[15:0] != TAG_ACK_ONLY);

  // A second READ_COUNTER is refused until the held response has been taken
  // by the egress register, because the response word is read from here
  // until then.
  always_comb begin
    case (word_command)
      CMD_CREDIT_LIMIT        : accept = index_link & value_credit;
      CMD_REPLAY_TIMEOUT      : accept = index_link & value_timer;
      CMD_ACK_INTERVAL        : accept = index_link & value_timer;
      CMD_EGRESS_CREDIT_LIMIT : accept = index_port & value_limit;
      CMD_TX_CREDIT_LIMIT     : accept = index_link & value_limit;
      CMD_FLOW_WRITE          : accept = index_flow & value_flow_tag;
      CMD_RESTART_LINK        : accept = index_link;
      CMD_READ_COUNTER        : accept = index_counter & ~response_busy;
      default                 : accept = 1'b0;
    endcase
  end

  assign apply  = config_valid & accept;
  assign reject = config_valid & ~accept;

  assign write_ack_interval = apply & (word_command == CMD_ACK_INTERVAL);
  assign write_egress_limit = apply & (word_command == CMD_EGRESS_CREDIT_LIMIT);
  assign write_restart      = apply & (word_command == CMD_RESTART_LINK);
  assign response_load      = apply & (word_command == CMD_READ_COUNTER);

  // =========================================================================
  // Top and lane registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_interval <= {LINKS{ACK_INTERVAL_RESET}};
      egress_limit <= {2{EGRESS_CREDIT_LIMIT_RESET}};
      restart      <= '0;
      closed       <= '0;
    end
    else begin
      if (write_ack_interval) begin
        ack_interval[word_index[1:0]] <= word_value[15:0];
      end
      if (write_egress_limit) begin
        egress_limit[word_index[0]] <= word_value[7:0];
      end
      // A closed link's lane is held in restart until the link is opened.
      for (int link = 0; link < LINKS; link++) begin
        restart[link] <= (write_restart & (word_index[1:0] == 2'(link))) | closed[link];
        if (write_restart & (word_index[1:0] == 2'(link))) begin
          closed[link] <= word_value[0];
        end
      end
    end
  end

  // =========================================================================
  // Rejected packets, counter 0
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_seen  <= 1'b0;
      reject_count <= '0;
    end
    else begin
      reject_seen  <= reject;
      reject_count <= reject_count + 16'(reject_seen);
    end
  end

  // =========================================================================
  // Counter read response
  // =========================================================================

  always_comb begin
    selected_counter = reject_count;
    for (int index = 1; index < COUNTERS; index++) begin
      if (word_index[3:0] == 4'(index)) begin
        selected_counter = counter[index];
      end
    end
  end

  efe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_index <= word_index[3:0];
    response_value <= selected_counter;
  end

  // waiting until granted, busy until the egress register has it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_waiting <= 1'b0;
      response_busy    <= 1'b0;
    end
    else begin
      response_waiting <= response_load | (response_waiting & ~response_grant);
      response_busy    <= response_load | (response_busy & ~response_sent);
    end
  end

  assign response_word = {TAG_CONFIG, CMD_READ_COUNTER, 4'd0, response_index, 80'd0, response_value};

endmodule
