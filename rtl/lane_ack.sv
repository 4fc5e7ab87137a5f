// ===========================================================================
// lane_ack.sv : cumulative and selective acknowledgments, requests
// ===========================================================================
module lane_ack
  import efe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic [15:0]            cfg_ack_interval,

  input  logic [15:0]            head,
  input  logic                   release_grant,
  input  logic                   head_blocked,
  input  logic [1:0]             store_enable,
  input  logic [7:0]             store_slot,
  input  logic [255:0]           slot_held,
  input  logic                   below_window,

  output logic                   head_held,
  output logic [15:0]            ack_cum,
  output logic [SACK_WINDOW-1:0] ack_flags,
  output logic                   ack_req,
  output logic                   ack_urgent
);

  logic [SACK_WINDOW-1:0] flags;
  logic [SACK_WINDOW-1:0] flags_next;
  logic                   store_valid;
  logic [7:0]             store_offset;
  logic [7:0]             far_slot;
  logic                   far_held;
  logic                   state_changed;
  logic [15:0]            ack_interval;
  logic [15:0]            blocked_cycles;
  logic [15:0]            blocked_next;
  logic                   interval_hit;

  // selective-acknowledgment window
  assign store_valid  = |store_enable;
  assign store_offset = store_slot - head[7:0];
  assign far_slot     = head[7:0] + 8'(SACK_WINDOW);
  assign far_held     = slot_held[far_slot];

  // A release shifts the flags down by one and fetches the new top flag from
  // the bitmap. A write in the same cycle lands one position lower.
  always_comb begin
    for (int k = 0; k < SACK_WINDOW; k++) begin
      if (release_grant) begin
        if (k == SACK_WINDOW - 1) begin
          flags_next[k] = far_held | (store_valid & (store_offset == 8'(k + 1)));
        end
        else begin
          flags_next[k] = flags[k + 1] | (store_valid & (store_offset == 8'(k + 1)));
        end
      end
      else begin
        flags_next[k] = flags[k] | (store_valid & (store_offset == 8'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      flags         <= '0;
      state_changed <= 1'b0;
    end
    else begin
      flags         <= flags_next;
      state_changed <= release_grant | (store_valid & (store_offset < 8'(SACK_WINDOW)));
    end
  end

  // Flag 0 always mirrors the bitmap bit of the head slot, so the release
  // uses it instead of a 256:1 mux.
  assign head_held = flags[0];

  // acknowledgment outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_cum   <= 16'hFFFF;
      ack_flags <= '0;
      ack_req   <= 1'b0;
    end
    else begin
      ack_cum   <= head - 16'd1;
      ack_flags <= flags;
      ack_req   <= state_changed & ~restart;
    end
  end

  // blocked head interval
  always_ff @(posedge clk) begin
    ack_interval <= cfg_ack_interval;
  end

  // A count already past a lowered interval fires at once.
  assign blocked_next = blocked_cycles + 16'd1;
  assign interval_hit = head_blocked & (blocked_next >= ack_interval);

  always_ff @(posedge clk) begin
    if (!rst_n || restart || !head_blocked || interval_hit) begin
      blocked_cycles <= 16'd0;
    end
    else begin
      blocked_cycles <= blocked_next;
    end
  end

  // urgent request
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ack_urgent <= 1'b0;
    end
    else begin
      ack_urgent <= below_window | interval_hit;
    end
  end

endmodule
