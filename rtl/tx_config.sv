// ===========================================================================
// tx_config.sv : transmit configuration registers and flow table writes
// ===========================================================================
module tx_config
  import efe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   packet_valid,
  input  logic [7:0]             command,
  input  logic [7:0]             index,
  input  logic [31:0]            value,

  output logic [LINKS-1:0][8:0]  credit_limit,
  output logic [LINKS-1:0][15:0] replay_timeout,
  output logic [LINKS-1:0][7:0]  tx_credit_limit,

  output logic                   write_enable,
  output logic [6:0]             write_flow,
  output logic [19:0]            write_entry,
  output logic                   write_valid
);

  logic        link_index;
  logic        credit_value;
  logic        timeout_value;
  logic        tx_credit_value;
  logic        flow_value;
  logic        set_credit;
  logic        set_timeout;
  logic        set_tx_credit;
  logic        set_flow;

  // range checks
  assign link_index      = index[7:2] == 6'd0;
  assign credit_value    = (value[31:9] == 23'd0) && (value[8:0] != 9'd0) && !(value[8] && (value[7:0] != 8'd0));
  assign timeout_value   = (value[31:16] == 16'd0) && (value[15:4] != 12'd0);
  assign tx_credit_value = (value[31:8] == 24'd0) && (value[7:0] != 8'd0);
  assign flow_value      = (index[7] == 1'b0) && (value[15:1] != 15'h7FFF);

  // commands that belong to the transmit partition
  assign set_credit    = packet_valid && (command == CMD_CREDIT_LIMIT) && link_index && credit_value;
  assign set_timeout   = packet_valid && (command == CMD_REPLAY_TIMEOUT) && link_index && timeout_value;
  assign set_tx_credit = packet_valid && (command == CMD_TX_CREDIT_LIMIT) && link_index && tx_credit_value;
  assign set_flow      = packet_valid && (command == CMD_FLOW_WRITE) && flow_value;

  // link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LINKS; i++) begin
        credit_limit[i]    <= CREDIT_LIMIT_RESET;
        replay_timeout[i]  <= REPLAY_TIMEOUT_RESET;
        tx_credit_limit[i] <= TX_CREDIT_LIMIT_RESET;
      end
    end
    else begin
      for (int i = 0; i < LINKS; i++) begin
        if (set_credit && (index[1:0] == 2'(i))) begin
          credit_limit[i] <= value[8:0];
        end
        if (set_timeout && (index[1:0] == 2'(i))) begin
          replay_timeout[i] <= value[15:0];
        end
        if (set_tx_credit && (index[1:0] == 2'(i))) begin
          tx_credit_limit[i] <= value[7:0];
        end
      end
    end
  end

  // flow table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= set_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (set_flow) begin
      write_flow  <= index[6:0];
      write_entry <= value[19:0];
      write_valid <= value[24];
    end
  end

endmodule
