// ===========================================================================
// tx_lookup.sv : flow table copies, valid flags and lookup stages
// ===========================================================================
module tx_lookup
  import efe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [1:0]                 head_valid,
  input  logic [1:0][EVENT_BITS-1:0] head_event,
  input  logic [1:0]                 head_config,
  input  logic [1:0]                 head_invalid,
  input  logic [1:0][6:0]            lookup_flow,
  input  logic [1:0][3:0]            held,
  output logic [1:0]                 head_pop,

  input  logic [LINKS-1:0]           restart,

  input  logic                       write_enable,
  input  logic [6:0]                 write_flow,
  input  logic [19:0]                write_entry,
  input  logic                       write_valid,

  output logic [1:0]                 request,
  output logic [1:0][1:0]            request_link,
  output logic [1:0][1:0]            request_class,
  output logic [1:0][15:0]           request_tag,
  output logic [1:0][EVENT_BITS-1:0] request_event,
  input  logic [1:0]                 grant,

  output logic                       config_valid,

  output logic [15:0]                flow_drop_count
);

  logic [FLOWS-1:0] flow_valid;
  logic [1:0]       config_in_flight;
  logic [1:0]       fence;
  logic [1:0]       config_seen;
  logic [1:0]       drop;

  // Port 0 looks up nothing while a configuration packet is in its stages
  // or a table write is due, so that later events see the new entry.
  assign fence[0] = config_in_flight[0] || write_enable;
  assign fence[1] = config_in_flight[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                  read_clk;
    logic                  read_valid;
    logic                  read_advance;
    logic [EVENT_BITS-1:0] read_event;
    logic                  read_config;
    logic                  read_invalid;
    logic                  read_flow_valid;
    logic [63:0]           table_data;

    logic                  result_clk;
    logic                  result_valid;
    logic                  result_pop;
    logic [EVENT_BITS-1:0] result_event;
    logic                  result_config;
    logic                  result_invalid;
    logic                  result_flow_valid;
    logic [15:0]           result_tag;
    logic [1:0]            result_link;
    logic [1:0]            result_class;
    logic                  result_usable;
    logic                  result_stale;
    logic [3:0]            occupancy;
    logic [LINKS-1:0][3:0] older;
    logic [LINKS-1:0]      older_ahead;
    logic [LINKS-1:0]      stale_links;

    // flow table copy
    efe_regfile_128x64 u_table (
      .clk     (clk),
      .rd_en   (head_pop[p]),
      .rd_addr (lookup_flow[p]),
      .rd_data (table_data),
      .wr_en   (write_enable),
      .wr_addr (write_flow),
      .wr_data ({44'd0, write_entry})
    );

    // stage moves
    assign result_pop   = result_valid && (grant[p] || !request[p]);
    assign read_advance = read_valid && (!result_valid || result_pop);
    assign head_pop[p]  = head_valid[p] && !fence[p] && (!read_valid || read_advance);

    // read stage
    efe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (head_pop[p]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_event      <= head_event[p];
      read_config     <= head_config[p];
      read_invalid    <= head_invalid[p];
      read_flow_valid <= flow_valid[lookup_flow[p]];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end
      else if (head_pop[p] || read_advance) begin
        read_valid <= head_pop[p];
      end
    end

    // The table holds its read data until the next read, which only comes
    // with the next word, so a stalled read stage keeps its entry.
    efe_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (read_advance),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_event      <= read_event;
      result_config     <= read_config;
      result_invalid    <= read_invalid;
      result_flow_valid <= read_flow_valid;
      result_tag        <= table_data[15:0];
      result_link       <= table_data[17:16];
      result_class      <= table_data[19:18];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end
      else if (read_advance || result_pop) begin
        result_valid <= read_advance;
      end
    end

    // words older than each link's last restart
    // When a restart takes effect, every word of this port already in the
    // queue or the stages is older than it. An older word for the restarted
    // link is dropped when it reaches the result stage, so that it cannot
    // be sent on the new stream. Both outcomes of each count are formed
    // first, and the late result_pop only selects one, to keep the grant
    // path short.
    assign occupancy = held[p] + 4'(read_valid) + 4'(result_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older       <= '0;
        older_ahead <= '0;
      end
      else begin
        for (int i = 0; i < LINKS; i++) begin
          if (restart[i]) begin
            older[i]       <= result_pop ? occupancy - 4'd1 : occupancy;
            older_ahead[i] <= result_pop ? (occupancy > 4'd1) : (occupancy != 4'd0);
          end
          else if (result_pop && older_ahead[i]) begin
            older[i]       <= older[i] - 4'd1;
            older_ahead[i] <= older[i] > 4'd1;
          end
        end
      end
    end

    assign stale_links  = restart | older_ahead;
    assign result_stale = stale_links[result_link];

    // result toward steering
    assign result_usable       = !result_invalid && result_flow_valid && !result_stale;
    assign request[p]          = result_valid && !result_config && result_usable;
    assign drop[p]             = result_valid && !result_config && !result_usable;
    assign config_seen[p]      = result_valid && result_config;
    assign config_in_flight[p] = (read_valid && read_config) || config_seen[p];
    assign request_link[p]     = result_link;
    assign request_class[p]    = result_class;
    assign request_tag[p]      = result_tag;
    assign request_event[p]    = result_event;
  end

  // configuration packets leave port 0's result stage without a grant
  assign config_valid = config_seen[0];

  // flow valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid <= '0;
    end
    else if (write_enable) begin
      flow_valid[write_flow] <= write_valid;
    end
  end

  // dropped events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_drop_count <= '0;
    end
    else begin
      flow_drop_count <= flow_drop_count + 16'(drop[0]) + 16'(drop[1]);
    end
  end

endmodule
