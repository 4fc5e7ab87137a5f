// ===========================================================================
// tx_ingress.sv : ingress input register and word queue
// ===========================================================================
module tx_ingress
  import efe_pkg::*;
#(
  parameter bit ACCEPT_CONFIG = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_waiting,
  input  logic [WORD_BITS-1:0]  in_data,
  output logic                  in_ready,

  input  logic                  head_pop,
  output logic                  head_valid,
  output logic [EVENT_BITS-1:0] head_event,
  output logic                  head_config,
  output logic                  head_invalid,
  output logic [6:0]            lookup_flow,
  output logic [3:0]            held,

  output logic [LINKS-1:0]      restart
);

  // The configuration port keeps one entry beyond the queue depth for a
  // word taken when ready rises only for a waiting RESTART_LINK.
  localparam int DEPTH        = INGRESS_QUEUE_DEPTH + int'(ACCEPT_CONFIG);
  localparam int LAST         = DEPTH - 1;
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS   = INDEX_BITS + 1;
  localparam int RESERVE_BITS = INDEX_BITS + 2;
  localparam int ENTRY_BITS   = EVENT_BITS + 9;

  // Ready needs two cycles to reach the pin and a word three edges to come
  // back to the input register, so each of the last five ready cycles can
  // still deliver a word.
  localparam int READY_IN_FLIGHT = 5;

  logic                             word_valid;
  logic                             word_waiting;
  logic [WORD_BITS-1:0]             word;
  logic [15:0]                      word_tag;
  logic                             word_config;
  logic                             word_restart;
  logic                             word_invalid;
  logic [ENTRY_BITS-1:0]            word_entry;
  logic                             word_write;
  logic                             restart_waiting;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [DEPTH-1:0][6:0]            entry_flows;
  logic [INDEX_BITS-1:0]            write_index;
  logic [INDEX_BITS-1:0]            read_index;
  logic [INDEX_BITS-1:0]            after_index;
  logic [COUNT_BITS-1:0]            count;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic [6:0]                       after_flow;
  logic                             head_moves;

  logic [READY_IN_FLIGHT-2:0]       ready_history;
  logic [RESERVE_BITS-1:0]          reserved;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_waiting <= 1'b0;
    end
    else begin
      word_valid   <= in_valid;
      word_waiting <= ACCEPT_CONFIG && in_waiting;
    end
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // word kind
  assign word_tag     = word[WORD_BITS-1 -: 16];
  assign word_config  = ACCEPT_CONFIG && (word_tag == TAG_CONFIG);
  assign word_invalid = !word_config && (word_tag[15:7] != 9'd0);
  assign word_restart = word_config && (word[111:104] == CMD_RESTART_LINK);
  assign word_entry   = {word_config, word_invalid, word_tag[6:0], word[EVENT_BITS-1:0]};

  // A restart is applied here and never queued, so that it cannot wait
  // behind events for a link whose peer has stopped.
  assign word_write = word_valid && !word_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= '0;
    end
    else begin
      for (int i = 0; i < LINKS; i++) begin
        restart[i] <= word_valid && word_restart && (word[103:96] == 8'(i));
      end
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    efe_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write && (write_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word_entry;
    end

    assign entries[i]     = entry;
    assign entry_flows[i] = entry[EVENT_BITS +: 7];
  end

  // pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end
    else begin
      if (word_write) begin
        write_index <= (write_index == INDEX_BITS'(LAST)) ? '0 : write_index + 1'b1;
      end
      if (head_pop) begin
        read_index <= after_index;
      end
      count <= count + COUNT_BITS'(word_write) - COUNT_BITS'(head_pop);
    end
  end

  // queue head
  assign after_index  = (read_index == INDEX_BITS'(LAST)) ? '0 : read_index + 1'b1;
  assign head_entry   = entries[read_index];
  assign after_flow   = entry_flows[after_index];
  assign head_valid   = count != '0;
  assign head_event   = head_entry[EVENT_BITS-1:0];
  assign head_invalid = head_entry[EVENT_BITS+7];
  assign head_config  = head_entry[EVENT_BITS+8];
  assign held         = 4'(count);

  // The flow table is read a cycle ahead, so the address register takes
  // the flow of the word that will be at the head in the next cycle.
  assign head_moves = !head_valid || head_pop;

  always_ff @(posedge clk) begin
    if (head_moves) begin
      if (head_pop && (count > COUNT_BITS'(1))) begin
        lookup_flow <= after_flow;
      end
      else begin
        lookup_flow <= word_tag[6:0];
      end
    end
  end

  // ready against every word still on its way
  always_comb begin
    reserved = RESERVE_BITS'(count) + RESERVE_BITS'(word_valid) + RESERVE_BITS'(in_ready);
    for (int i = 0; i < READY_IN_FLIGHT - 1; i++) begin
      reserved = reserved + RESERVE_BITS'(ready_history[i]);
    end
  end

  // A RESTART_LINK waiting on the pin raises ready for one word, whatever
  // the queue holds, when every word that can still arrive fits with it.
  assign restart_waiting = word_waiting && word_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready      <= 1'b0;
      ready_history <= '0;
    end
    else begin
      in_ready      <= (reserved < RESERVE_BITS'(INGRESS_QUEUE_DEPTH)) ||
                       (restart_waiting && (reserved < RESERVE_BITS'(DEPTH)));
      ready_history <= {ready_history[READY_IN_FLIGHT-3:0], in_ready};
    end
  end

endmodule
