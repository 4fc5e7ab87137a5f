// ===========================================================================
// efe_env_pkg.sv : pin-level environment and scoreboards
// ===========================================================================
package efe_env_pkg;

  import efe_pkg::*;
  import efe_ref_pkg::*;

  // ===========================================================================
  // Latency limits at the pins
  // ===========================================================================
  // Counted from the cycle in which the cause is on its pin: a returned
  // egress credit frees the next waiting event by cycle n + 8, and an
  // in-order flit into an idle lane is acknowledged on its link by n + 11.
  localparam int EGRESS_LOOP_LIMIT = 8;
  localparam int ACK_LOOP_LIMIT    = 11;

  // A counter read includes every event counted 16 cycles before the read,
  // and the bench allows 16 more for the pipeline from the pin to the counter.
  localparam int COUNTER_SETTLE = 32;

  // A READ_COUNTER taken up to 3 cycles before the previous response is on
  // sched0_out is accepted.
  localparam int READ_OVERLAP   = 3;

  // Link restart, counted from the packet's transfer in cycle t. The restart
  // acts on decisions from cycle t + 4 on, and a transmit flit reaches its
  // pin two cycles after its decision. The lane's new cumulative
  // acknowledgment takes the release-to-pin path.
  localparam int RESTART_RX_PIN       = 4;
  localparam int RESTART_TX_PIN       = 6;
  localparam int RESTART_CUM_PIN      = 10;

  // A closed link drops every flit on linkI_rx from t + 4 of the closing
  // packet up to t' of the opening one. Its transmitter sends no data from
  // t + 6, and from t + 10 at most one acknowledgment-only flit, which a
  // request from before the close leaves behind.
  localparam int CLOSED_ACK_PIN       = 10;
  localparam longint STILL_CLOSED     = 64'h7FFF_FFFF_FFFF_FFFF;

  // A lowered ack_interval reaches the lane by cycle w + 4 and fires at
  // once, and the urgent flit then takes the release-to-pin path.
  localparam int INTERVAL_PIN_LIMIT   = 11;

  // Blocked head after a release grant in cycle g. The grant is on linkI_tx
  // as the new cumulative acknowledgment in cycle g + 6 (table 10), and a
  // next head that is already held is blocked from g + 1. The lane's
  // ack_req and ack_urgent both reach linkI_tx 4 cycles after they rise.
  localparam int GRANT_ACK_PIN        = 6;
  localparam int LANE_ACK_PIN         = 4;

  // ready for a waiting RESTART_LINK, from its first cycle
  localparam int RESTART_READY_LIMIT  = 6;

  // An ingress word on its pin in cycle n can be in a flit on an idle link
  // in cycle n + 8 (table 10), so it competes for its link from then on.
  localparam int INGRESS_LINK_PIN     = 8;

  // ===========================================================================
  // One ingress word on its way to a link
  // ===========================================================================
  class efe_ingress_record;
    int       port;
    longint   id;
    longint   ordinal;
    longint   cycle;
    int       flow;
    int       link;
    int       first_version;
    int       tags[$];
  endclass

  // ===========================================================================
  // What the engine has seen and said on one link
  // ===========================================================================
  class efe_link_view;
    // receive lane
    bit           presented[int];
    longint       arrival[int];
    int unsigned  contiguous;
    int unsigned  last_cum;
    longint       recent[$];
    longint       epoch_cycle;
    longint       tx_epoch_cycle;

    // transmitter
    int unsigned  next_seq;
    flit_t        sent[int];
    flit_t        old_sent[int];
    longint       old_until;
    int unsigned  held_ack;
    longint       held_ack_cycle;
    flags_t       sack_flags;
    int unsigned  sack_base;
    bit           sack_held;
    longint       sack_cycle;
    longint       progress[$];

    // replays seen at the pin
    bit           in_replay;
    int unsigned  last_resent;
    bit           checking;
    int unsigned  expected[$];
    bit           moved;
    int unsigned  moved_first;
    int           replays;
    int           resent;
    int           replays_checked;
    int           skips_checked;
    int           moves_checked;

    function new();
      restart(0);
      replays_checked = 0;
      skips_checked   = 0;
      moves_checked   = 0;
    endfunction

    function void restart(longint now);
      restart_lane(now);
      restart_tx(now);
    endfunction

    // receive lane part
    function void restart_lane(longint now);
      presented.delete();
      arrival.delete();
      recent.delete();
      contiguous      = 0;
      last_cum        = 16'hFFFF;
      epoch_cycle     = now;
    endfunction

    // transmitter part
    function void restart_tx(longint now);
      old_sent        = sent;
      old_until       = now;
      sent.delete();
      progress.delete();
      expected.delete();
      progress.push_back(now);
      tx_epoch_cycle  = now;
      next_seq        = 0;
      held_ack        = 16'hFFFF;
      held_ack_cycle  = now;
      sack_flags      = '0;
      sack_base       = 0;
      sack_held       = 0;
      sack_cycle      = now;
      in_replay       = 0;
      last_resent     = 0;
      checking        = 0;
      moved           = 0;
      moved_first     = 0;
      replays         = 0;
      resent          = 0;
    endfunction

    function bit stored_flag(int unsigned seq);
      int unsigned index;
      if (!sack_held) begin
        return 0;
      end
      index = seq_diff(seq, sack_base);
      return index < SACK_WINDOW && sack_flags[index];
    endfunction

    // An acknowledgment during a checked replay moves its start to the new
    // A + 1, which is resent even when flagged unless the walk had passed
    // it already. The flits still expected past A stay as they are, because
    // flags that the acknowledgment discards cover none of them.
    function void move_start();
      if (!checking) begin
        return;
      end
      while (expected.size() > 0 && !seq_ahead(expected[0], held_ack)) begin
        void'(expected.pop_front());
      end
      moved       = 1;
      moved_first = seq_add(held_ack, 1);
    endfunction

    // timer restarts seen at the pins, newest last
    function void note_progress(longint when);
      if (when > progress[progress.size() - 1]) begin
        progress.push_back(when);
      end
      if (progress.size() > 16) begin
        void'(progress.pop_front());
      end
    endfunction

    function longint progress_before(longint limit);
      for (int position = progress.size() - 1; position >= 0; position--) begin
        if (progress[position] <= limit) begin
          return progress[position];
        end
      end
      return progress[0];
    endfunction
  endclass

  // ===========================================================================
  // Environment
  // ===========================================================================
  class efe_env;
    efe_random          random;
    longint             cycle;
    int                 epoch;
    int                 peer_epoch;

    // outputs of the engine, seen at the pins
    bit                 rx_credit  [LINK_COUNT];
    bit                 tx_valid   [LINK_COUNT];
    flit_t              tx_flit    [LINK_COUNT];
    bit                 in_ready   [PORT_COUNT];
    bit                 out_valid  [PORT_COUNT];
    word_t              out_data   [PORT_COUNT];

    // inputs of the engine, driven by the bench
    bit                 rst_n;
    bit                 rx_valid   [LINK_COUNT];
    flit_t              rx_flit    [LINK_COUNT];
    bit                 tx_credit  [LINK_COUNT];
    bit                 in_valid   [PORT_COUNT];
    word_t              in_data    [PORT_COUNT];
    bit                 out_credit [PORT_COUNT];

    // modes
    bit                 active;
    bit                 judging;
    bit                 scrambling;
    longint             quiet_from;
    longint             quiet_to;
    longint             allowed_from;
    longint             reset_fall;
    longint             reset_rise;
    int                 reset_left;
    bit                 reset_scramble;
    bit                 no_replay;
    bit                 hold_rx_flit;
    int                 link_blocked [LINK_COUNT];
    longint             restart_ordinal [LINK_COUNT];
    longint             restart_cycle [LINK_COUNT];
    longint             restart_due [LINK_COUNT];
    longint             restart_drops [LINK_COUNT];
    longint             old_cum_until [LINK_COUNT];
    int                 restart_old_tx [LINK_COUNT];
    int                 restart_old_cum [LINK_COUNT];
    longint             tx_data_flits [LINK_COUNT];
    longint             tx_ack_flits [LINK_COUNT];
    int unsigned        old_cum_low [LINK_COUNT];
    int unsigned        old_cum_high [LINK_COUNT];
    bit                 restart_ready_check;
    longint             restart_wait_from;
    int                 restart_wait_worst;
    int                 peer_replays [LINK_COUNT];
    longint             first_rx_flit [LINK_COUNT];
    bit                 link_closed [LINK_COUNT];
    longint             closed_cycle [LINK_COUNT];
    longint             closed_until [LINK_COUNT];
    int                 closed_ack_flits [LINK_COUNT];
    longint             closed_drops [LINK_COUNT];

    // neighbours
    efe_fabric          up         [LINK_COUNT];
    efe_fabric          down       [LINK_COUNT];
    efe_peer            peer       [LINK_COUNT];
    efe_rx_control      rx_control [LINK_COUNT];
    efe_credit_return   tx_control [LINK_COUNT];
    efe_credit_return   scheduler  [PORT_COUNT];
    efe_link_view       view       [LINK_COUNT];

    // configuration
    efe_limit           credit_limit   [LINK_COUNT];
    efe_limit           replay_timeout [LINK_COUNT];
    efe_limit           tx_limit       [LINK_COUNT];
    efe_limit           ack_interval   [LINK_COUNT];
    efe_limit           egress_limit   [PORT_COUNT];
    efe_flow            flows          [FLOWS];

    // ingress
    efe_word_fifo       ingress [PORT_COUNT];
    int                 valid_rate [PORT_COUNT];
    int                 gen_rate   [PORT_COUNT];
    int                 gen_budget [PORT_COUNT];
    efe_fifo            gen_flows  [PORT_COUNT];
    longint             made       [PORT_COUNT];
    longint             ordinal0;
    longint             emerged0;
    longint             emerged_history [16];
    efe_ingress_record  records [longint];
    longint             dropped_by_restart [longint];
    int                 uncounted_port [$];
    longint             uncounted_place [$];
    efe_fifo            expect_link [2 * LINK_COUNT];
    longint             last_taken [PORT_COUNT];
    longint             sync_id;
    longint             sync_ordinal;

    // egress
    efe_word_fifo       expect_egress [LINK_COUNT];
    longint             lane_cycle    [LINK_COUNT];
    longint             egress_events;
    longint             port_events   [PORT_COUNT];
    longint             lane_events   [LINK_COUNT];
    longint             link_events   [LINK_COUNT];
    longint             port_link_events [PORT_COUNT][LINK_COUNT];

    // counters
    efe_fifo            counted [COUNTER_COUNT];
    bit                 read_pending;
    int                 read_index;
    longint             read_cycle;
    longint             read_answered;
    bit                 lead_response;
    bit                 read_later;
    int                 later_index;
    longint             later_cycle;

    // probes at the pins
    bit                 ack_probe_armed    [LINK_COUNT];
    int unsigned        ack_probe_seq      [LINK_COUNT];
    longint             ack_probe_start    [LINK_COUNT];
    longint             ack_probe_deadline [LINK_COUNT];
    int                 ack_probe_latency  [LINK_COUNT];
    int                 ack_probe_worst;
    int                 egress_probe_port;
    bit                 egress_probe_armed;
    longint             egress_probe_start;
    int                 egress_probe_latency;
    int                 egress_probe_worst;
    longint             ack_only_deadline  [LINK_COUNT];
    bit                 urgent_first       [LINK_COUNT];
    longint             cum_deadline       [LINK_COUNT];
    int unsigned        cum_target         [LINK_COUNT];
    bit                 head_watch         [LINK_COUNT];
    longint             head_last          [LINK_COUNT];
    int                 head_gap_worst     [LINK_COUNT];
    longint             rx_credit_check;
    int                 trace_link;
    int                 exact_flags;

    // round robin of the ingress ports
    bit                 turn_watch    [LINK_COUNT];
    int                 turn_port     [LINK_COUNT];
    bit                 turn_tie      [LINK_COUNT];
    longint             turn_cycle    [LINK_COUNT];
    longint             turn_checked  [LINK_COUNT];
    longint             turn_adjacent [LINK_COUNT];

    function new(longint unsigned seed);
      random = new(seed);
      for (int link = 0; link < LINK_COUNT; link++) begin
        up[link]             = new(random);
        down[link]           = new(random);
        peer[link]           = new(random, link);
        rx_control[link]     = new(random, link);
        tx_control[link]     = new(random, $sformatf("link %0d transmit credits", link));
        view[link]           = new();
        credit_limit[link]   = new(256, 1);
        replay_timeout[link] = new(1024, 1);
        tx_limit[link]       = new(8, 1);
        ack_interval[link]   = new(256, 0);
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        scheduler[port]    = new(random, $sformatf("egress port %0d credits", port));
        egress_limit[port] = new(16, 0);
        made[port]         = 0;
        valid_rate[port]   = 1000;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        flows[flow] = new();
      end
      for (int link = 0; link < LINK_COUNT; link++) begin
        expect_egress[link] = new;
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        ingress[port]   = new;
        gen_flows[port] = new;
      end
      for (int index = 0; index < 2 * LINK_COUNT; index++) begin
        expect_link[index] = new;
      end
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        counted[index] = new;
      end
      for (int link = 0; link < LINK_COUNT; link++) begin
        lane_events[link]         = 0;
        link_events[link]         = 0;
        ack_probe_seq[link]       = 0;
        ack_probe_start[link]     = 0;
        ack_probe_latency[link]   = 0;
        port_link_events[0][link] = 0;
        port_link_events[1][link] = 0;
      end
      port_events[0]       = 0;
      port_events[1]       = 0;
      cycle                = 0;
      epoch                = 0;
      peer_epoch           = 0;
      rst_n                = 0;
      active               = 0;
      judging              = 0;
      scrambling           = 0;
      quiet_from           = 0;
      quiet_to             = -1;
      allowed_from         = 0;
      reset_fall           = 0;
      reset_rise           = 0;
      reset_left           = 0;
      reset_scramble       = 0;
      no_replay            = 0;
      hold_rx_flit         = 0;
      trace_link           = -1;
      exact_flags          = 0;
      restart_ready_check  = 0;
      restart_wait_worst   = -1;
      ack_probe_worst      = 0;
      egress_probe_port    = 0;
      egress_probe_latency = 0;
      egress_probe_worst   = 0;
      egress_events        = 0;
      read_index           = 0;
      read_cycle           = 0;
      clear_models();
      drive_idle();
    endfunction

    // =========================================================================
    // Reset of the neighbours and the scoreboards
    // =========================================================================
    function void clear_models();
      epoch++;
      for (int link = 0; link < LINK_COUNT; link++) begin
        up[link].clear();
        down[link].clear();
        peer_epoch++;
        peer[link].restart(peer_epoch);
        rx_control[link].clear();
        tx_control[link].clear();
        view[link].restart(cycle);
        credit_limit[link].clear();
        replay_timeout[link].clear();
        tx_limit[link].clear();
        ack_interval[link].clear();
        expect_egress[link].clear();
        lane_cycle[link]         = -1;
        link_blocked[link]       = 0;
        restart_ordinal[link]    = 0;
        restart_cycle[link]      = -1000;
        restart_due[link]        = -1;
        restart_drops[link]      = 0;
        old_cum_until[link]      = -1;
        restart_old_tx[link]     = -1;
        restart_old_cum[link]    = -1;
        tx_data_flits[link]      = 0;
        tx_ack_flits[link]       = 0;
        peer_replays[link]       = 0;
        first_rx_flit[link]      = -1;
        link_closed[link]        = 0;
        closed_cycle[link]       = -1;
        closed_until[link]       = -1;
        closed_ack_flits[link]   = 0;
        closed_drops[link]       = 0;
        ack_probe_armed[link]    = 0;
        ack_probe_deadline[link] = 0;
        ack_only_deadline[link]  = 0;
        urgent_first[link]       = 0;
        cum_deadline[link]       = 0;
        head_watch[link]         = 0;
        head_last[link]          = -1;
        head_gap_worst[link]     = 0;
        turn_watch[link]         = 0;
        turn_port[link]          = -1;
        turn_tie[link]           = 0;
        turn_cycle[link]         = 0;
        turn_checked[link]       = 0;
        turn_adjacent[link]      = 0;
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        scheduler[port].clear();
        egress_limit[port].clear();
        ingress[port].clear();
        gen_rate[port]   = 0;
        gen_budget[port] = 0;
        last_taken[port] = -1;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        flows[flow].clear();
      end
      for (int index = 0; index < 2 * LINK_COUNT; index++) begin
        expect_link[index].clear();
      end
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        counted[index].clear();
      end
      records.delete();
      dropped_by_restart.delete();
      uncounted_port.delete();
      uncounted_place.delete();
      sync_id            = -1;
      sync_ordinal       = -1;
      ordinal0           = 0;
      emerged0           = -1;
      foreach (emerged_history[index]) begin
        emerged_history[index] = -1;
      end
      read_pending       = 0;
      read_answered      = -1000;
      lead_response      = 0;
      read_later         = 0;
      later_index        = 0;
      later_cycle        = 0;
      egress_probe_armed = 0;
      rx_credit_check    = 0;
      restart_wait_from  = -1;
    endfunction

    // With hold_rx_flit set, each receive bus keeps its last flit while
    // valid is low, as a link controller may do through a reset.
    function void drive_idle();
      for (int link = 0; link < LINK_COUNT; link++) begin
        rx_valid[link]  = 0;
        tx_credit[link] = 0;
        if (!hold_rx_flit) begin
          rx_flit[link] = '0;
        end
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        in_valid[port]   = 0;
        in_data[port]    = '0;
        out_credit[port] = 0;
      end
    endfunction

    function void drive_garbage();
      for (int link = 0; link < LINK_COUNT; link++) begin
        rx_valid[link]  = random.chance(500);
        rx_flit[link]   = {random.wide(), random.wide(), random.next()};
        tx_credit[link] = random.chance(300);
        if (random.chance(300)) begin
          rx_flit[link][47:32] = TAG_ACK_ONLY;
        end
        else if (random.chance(700)) begin
          rx_flit[link][31:24] = 8'h00;
        end
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        in_valid[port]   = random.chance(600);
        in_data[port]    = {random.wide(), random.wide()};
        out_credit[port] = random.chance(300);
        if (random.chance(500)) begin
          in_data[port][127:112] = 16'(random.below(128));
        end
        else if (port == 0 && random.chance(700)) begin
          in_data[port] = config_make(8'(random.range(1, 8)), random.below(6), random.below(300));
        end
      end
    endfunction

    // The engine and its neighbours are reset together. Outputs of the
    // first 3 cycles still come from the old state and are judged by it.
    function void start_reset(int length, bit scramble);
      reset_left     = length;
      reset_scramble = scramble;
      reset_fall     = cycle + 1;
    endfunction

    function bit in_reset();
      return reset_left > 0 || cycle < allowed_from;
    endfunction

    // random inputs with no protocol, to leave the engine in a random state
    function void start_scramble();
      scrambling = 1;
      judging    = 0;
      active     = 0;
    endfunction

    // =========================================================================
    // One cycle, at the falling edge
    // =========================================================================
    function void step();
      emerged_history[cycle % 16] = emerged0;
      cycle++;
      efe_log::cycle = cycle;
      apply_restarts();

      if (scrambling) begin
        rst_n = 1;
        drive_garbage();
        if (reset_left > 0) begin
          scrambling = 0;
        end
        else begin
          return;
        end
      end

      // reset sequence
      if (reset_left > 0) begin
        rst_n = 0;
        if (cycle == reset_fall) begin
          active = 0;
        end
        if (cycle == reset_fall + 3) begin
          clear_models();
          judging    = 1;
          quiet_from = cycle;
          quiet_to   = cycle + 1000000;
        end
        reset_left--;
        if (reset_left == 0) begin
          reset_rise      = cycle + 1;
          quiet_to        = reset_rise + 3;
          allowed_from    = reset_rise + 4;
          rx_credit_check = allowed_from + 24;
        end
      end
      else begin
        rst_n = 1;
      end

      if (judging) begin
        if (cycle >= quiet_from && cycle <= quiet_to) begin
          check_quiet();
        end
        else begin
          monitor();
        end
      end

      if (reset_left == 0 && cycle == allowed_from) begin
        active = 1;
      end

      if (active) begin
        advance();
        // pulses that the engine must ignore, as nothing is in use yet
        if (cycle == allowed_from) begin
          for (int link = 0; link < LINK_COUNT; link++) begin
            tx_credit[link] = 1;
          end
          for (int port = 0; port < PORT_COUNT; port++) begin
            out_credit[port] = 1;
          end
        end
      end
      else if (reset_left > 0 && reset_scramble && cycle >= reset_fall + 3) begin
        drive_garbage();
      end
      else if (reset_left == 0 && cycle < allowed_from && cycle >= reset_rise) begin
        drive_idle();
        for (int link = 0; link < LINK_COUNT; link++) begin
          tx_credit[link] = random.chance(500);
        end
        for (int port = 0; port < PORT_COUNT; port++) begin
          out_credit[port] = random.chance(500);
        end
      end
      else begin
        drive_idle();
      end
    endfunction

    function void check_quiet();
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (rx_credit[link] || tx_valid[link]) begin
          efe_log::error($sformatf("link %0d: credit or flit out while the engine is in reset (rst_n fell in cycle %0d)", link, reset_fall));
        end
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (in_ready[port] || out_valid[port]) begin
          efe_log::error($sformatf("scheduler port %0d: ready or valid high while the engine is in reset (rst_n fell in cycle %0d)", port, reset_fall));
        end
      end
    endfunction

    // =========================================================================
    // Engine outputs
    // =========================================================================
    function void monitor();
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (rx_credit[link]) begin
          rx_control[link].credit();
        end
        if (tx_valid[link]) begin
          on_tx_flit(link, tx_flit[link]);
        end
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (out_valid[port]) begin
          on_egress(port, out_data[port]);
        end
      end
      check_probes();
    endfunction

    function void check_probes();
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (ack_probe_armed[link] && ack_probe_deadline[link] != 0) begin
          assert (cycle < ack_probe_deadline[link]) else begin
            efe_log::error($sformatf("link %0d: flit %0d into an idle lane in cycle %0d was not acknowledged on the link by cycle %0d",
                                     link, ack_probe_seq[link], ack_probe_start[link], ack_probe_start[link] + ACK_LOOP_LIMIT));
            ack_probe_armed[link] = 0;
          end
        end
        if (ack_only_deadline[link] != 0) begin
          assert (cycle < ack_only_deadline[link]) else begin
            efe_log::error($sformatf("link %0d: no acknowledgment-only flit answered the duplicate below the window", link));
            ack_only_deadline[link] = 0;
          end
        end
        if (cum_deadline[link] != 0) begin
          assert (cycle < cum_deadline[link]) else begin
            efe_log::error($sformatf("link %0d: acknowledgment of flit %0d still waits after the transmit credits came back", link, cum_target[link]));
            cum_deadline[link] = 0;
          end
        end
        if (head_watch[link] && head_last[link] >= 0) begin
          int limit;
          limit = ack_interval[link].most(cycle, emerged0) + 24;
          if (cycle - head_last[link] > limit) begin
            efe_log::error($sformatf("link %0d: the blocked head was not acknowledged again within %0d cycles", link, limit));
            head_last[link] = cycle;
          end
        end
      end
      if (egress_probe_armed && egress_probe_start != 0) begin
        assert (cycle <= egress_probe_start + EGRESS_LOOP_LIMIT) else begin
          efe_log::error($sformatf("egress port %0d: the credit returned in cycle %0d freed no waiting event by cycle %0d",
                                   egress_probe_port, egress_probe_start, egress_probe_start + EGRESS_LOOP_LIMIT));
          egress_probe_armed = 0;
        end
      end
      if (rx_credit_check != 0 && cycle == rx_credit_check) begin
        for (int link = 0; link < LINK_COUNT; link++) begin
          if (rx_control[link].returned < RX_CREDITS) begin
            efe_log::error($sformatf("link %0d: only %0d of the %0d initial receive credits arrived after reset", link, rx_control[link].returned, RX_CREDITS));
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Link transmit
    // -------------------------------------------------------------------------
    function void on_tx_flit(int link, flit_t flit);
      efe_link_view  state;
      int unsigned   cum;
      state = view[link];
      cum   = flit_cum(flit);

      tx_control[link].take(cycle, tx_limit[link].most(cycle, emerged0));
      if (link == trace_link) begin
        $display("TRACE %0d tx  link %0d tag %h seq %0d cum %0d flags %h", cycle, link, flit[47:32], flit_seq(flit), cum, flit_flags(flit));
      end

      if (flit_is_ack_only(flit)) begin
        tx_ack_flits[link]++;
      end
      else begin
        tx_data_flits[link]++;
        if (restart_due[link] >= 0) begin
          restart_old_tx[link] = int'(cycle - restart_cycle[link]);
        end
      end
      check_closed_tx(link, flit);

      // every flit carries the lane's latest cumulative acknowledgment
      check_cum(link, cum);

      // The fabric drops every flit while a link restarts. Data flits are
      // still judged, against whichever stream the pins show at the time.
      if (link_blocked[link] != 0) begin
        if (!flit_is_ack_only(flit)) begin
          on_tx_data(link, flit);
        end
        return;
      end

      // an urgent acknowledgment goes ahead of new data
      if (urgent_first[link]) begin
        if (flit_is_ack_only(flit)) begin
          urgent_first[link] = 0;
        end
        else if (flit_seq(flit) == state.next_seq) begin
          efe_log::error($sformatf("link %0d: new flit %0d sent ahead of the urgent acknowledgment", link, flit_seq(flit)));
          urgent_first[link] = 0;
        end
      end

      if (cum_deadline[link] != 0 && seq_not_behind(cum, cum_target[link]) && cum != 16'hFFFF) begin
        cum_deadline[link] = 0;
      end
      if (ack_probe_armed[link] && ack_probe_deadline[link] != 0 && seq_not_behind(cum, ack_probe_seq[link]) && cum != 16'hFFFF) begin
        ack_probe_latency[link] = int'(cycle - ack_probe_start[link]);
        if (ack_probe_latency[link] > ack_probe_worst) begin
          ack_probe_worst = ack_probe_latency[link];
        end
        ack_probe_armed[link] = 0;
      end

      if (flit_is_ack_only(flit)) begin
        on_tx_ack_only(link, flit);
      end
      else begin
        on_tx_data(link, flit);
      end
      down[link].put(flit, cycle);
    endfunction

    // A flit may carry the old lane's acknowledgment until the restarted
    // lane's reaches the pin.
    function void check_cum(int link, int unsigned cum);
      efe_link_view  state;
      state = view[link];
      if (cycle <= old_cum_until[link]) begin
        if (seq_not_behind(cum, old_cum_low[link]) && !seq_ahead(cum, old_cum_high[link])) begin
          old_cum_low[link]     = cum;
          restart_old_cum[link] = int'(cycle - restart_cycle[link]);
          return;
        end
        old_cum_until[link] = -1;
      end
      if (!seq_not_behind(cum, state.last_cum)) begin
        efe_log::error($sformatf("link %0d: cumulative acknowledgment went back from %0d to %0d", link, state.last_cum, cum));
      end
      else if (seq_ahead(cum, seq_add(state.contiguous, -1))) begin
        efe_log::error($sformatf("link %0d: acknowledges %0d, but flit %0d never arrived", link, cum, state.contiguous));
      end
      state.last_cum = cum;
    endfunction

    // closed transmitter, judged whether or not the fabric drops its flits
    function void check_closed_tx(int link, flit_t flit);
      longint since;
      if (closed_cycle[link] < 0 || cycle > closed_until[link]) begin
        return;
      end
      since = cycle - closed_cycle[link];
      if (!flit_is_ack_only(flit)) begin
        if (since >= RESTART_TX_PIN) begin
          efe_log::error($sformatf("link %0d: data flit %0d sent in cycle t + %0d of the packet that closed the link in cycle %0d",
                                   link, flit_seq(flit), since, closed_cycle[link]));
        end
        return;
      end
      if (since < CLOSED_ACK_PIN) begin
        return;
      end
      closed_ack_flits[link]++;
      if (closed_ack_flits[link] > 1) begin
        efe_log::error($sformatf("link %0d: acknowledgment-only flit %0d since cycle t + %0d of the packet that closed the link in cycle %0d, at most 1 allowed",
                                 link, closed_ack_flits[link], CLOSED_ACK_PIN, closed_cycle[link]));
      end
      else if (flit_flags(flit) != '0) begin
        efe_log::error($sformatf("link %0d: acknowledgment-only flit in cycle t + %0d of the close carries selective flags %h, the closed lane holds none",
                                 link, since, flit_flags(flit)));
      end
    endfunction

    // A flit between t' and t' + 4 of the opening packet may meet either
    // lane, so the tests place none there.
    function bit closed_drop(int link);
      if (closed_cycle[link] < 0 || cycle < closed_cycle[link] + RESTART_RX_PIN) begin
        return 0;
      end
      if (cycle <= closed_until[link]) begin
        return 1;
      end
      if (cycle < closed_until[link] + RESTART_RX_PIN) begin
        efe_log::error($sformatf("bench: flit on link %0d receive in cycle t' + %0d of the packet that opened the link in cycle %0d",
                                 link, cycle - closed_until[link], closed_until[link]));
        return 1;
      end
      return 0;
    endfunction

    // restart of the engine's end, in the cycles the pins show it
    function void apply_restarts();
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (restart_due[link] < 0) begin
          continue;
        end
        if (cycle == restart_cycle[link] + RESTART_RX_PIN) begin
          old_cum_low[link]   = view[link].last_cum;
          old_cum_high[link]  = seq_add(view[link].contiguous, -1);
          old_cum_until[link] = restart_cycle[link] + RESTART_CUM_PIN - 1;
          view[link].restart_lane(cycle);
        end
        if (cycle == restart_due[link]) begin
          view[link].restart_tx(cycle);
          drop_held_events(link);
          restart_due[link] = -1;
        end
      end
      count_restart_drops();
    endfunction

    // A dropped event is counted when efe_tx looks it up, after every word
    // ahead of it on its port, which can wait for another link.
    function void count_restart_drops();
      longint oldest [PORT_COUNT];
      int     position;
      if (uncounted_port.size() == 0) begin
        return;
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        oldest[port] = -1;
        for (int link = 0; link < LINK_COUNT; link++) begin
          longint key;
          longint place;
          if (expect_link[port * LINK_COUNT + link].size() == 0) begin
            continue;
          end
          key   = (longint'(port) << 40) | expect_link[port * LINK_COUNT + link].front();
          place = port == 0 ? records[key].ordinal : records[key].cycle;
          if (oldest[port] < 0 || place < oldest[port]) begin
            oldest[port] = place;
          end
        end
      end
      position = 0;
      while (position < uncounted_port.size()) begin
        if (oldest[uncounted_port[position]] < 0 || oldest[uncounted_port[position]] > uncounted_place[position]) begin
          counted[1].push(cycle);
          uncounted_port.delete(position);
          uncounted_place.delete(position);
        end
        else begin
          position++;
        end
      end
    endfunction

    // A restart drops the held events of sched0_in ahead of its packet and
    // those of sched1_in taken in its cycle or earlier.
    function void drop_held_events(int link);
      longint key;
      while (expect_link[link].size() > 0) begin
        key = expect_link[link].front();
        if (records[key].ordinal > restart_ordinal[link]) begin
          break;
        end
        void'(expect_link[link].pop());
        uncounted_port.push_back(0);
        uncounted_place.push_back(records[key].ordinal);
        records.delete(key);
        dropped_by_restart[key] = restart_cycle[link];
        restart_drops[link]++;
      end
      while (expect_link[LINK_COUNT + link].size() > 0) begin
        key = (longint'(1) << 40) | expect_link[LINK_COUNT + link].front();
        if (records[key].cycle > restart_cycle[link]) begin
          break;
        end
        void'(expect_link[LINK_COUNT + link].pop());
        uncounted_port.push_back(1);
        uncounted_place.push_back(records[key].cycle);
        records.delete(key);
        dropped_by_restart[key] = restart_cycle[link];
        restart_drops[link]++;
      end
    endfunction

    function void on_tx_ack_only(int link, flit_t flit);
      efe_link_view  state;
      flags_t        flags;
      int unsigned   base;
      bit            stable;
      state = view[link];
      flags = flit_flags(flit);
      base  = seq_add(flit_cum(flit), 1);
      ack_only_deadline[link] = 0;

      // Flags beyond the lane's window are 0 and a set flag needs its flit.
      // When no flit arrived from 40 to 16 cycles ago, every flag is exact
      // except those of flits that arrived in the last 16 cycles.
      stable = cycle - state.epoch_cycle >= 40;
      for (int position = state.recent.size() - 1; position >= 0; position--) begin
        if (cycle - state.recent[position] >= 16) begin
          stable = stable && cycle - state.recent[position] >= 40;
          break;
        end
      end
      if (stable) begin
        exact_flags++;
      end
      for (int index = 0; index < 128; index++) begin
        bit there;
        if (index >= SACK_WINDOW) begin
          if (flags[index]) begin
            efe_log::error($sformatf("link %0d: selective flag %0d set beyond the lane's window of %0d", link, index, SACK_WINDOW));
            break;
          end
          continue;
        end
        there = state.presented.exists(int'(seq_add(base, index)));
        if (flags[index] && !there) begin
          efe_log::error($sformatf("link %0d: flags flit %0d, which the lane never received", link, seq_add(base, index)));
          break;
        end
        if (stable && !flags[index] && there && cycle - state.arrival[int'(seq_add(base, index))] >= 16) begin
          efe_log::error($sformatf("link %0d: holds flit %0d but its selective flag %0d is clear", link, seq_add(base, index), index));
          break;
        end
      end

      if (head_watch[link] && flags[0]) begin
        if (head_last[link] >= 0 && cycle - head_last[link] > head_gap_worst[link]) begin
          head_gap_worst[link] = int'(cycle - head_last[link]);
        end
        head_last[link] = cycle;
      end
    endfunction

    function void on_tx_data(int link, flit_t flit);
      efe_link_view  state;
      int unsigned   seq;
      state = view[link];
      seq   = flit_seq(flit);

      if (state.old_sent.exists(int'(seq)) && flit_same_data(flit, state.old_sent[int'(seq)])) begin
        efe_log::error($sformatf("link %0d: flit %0d of the stream before the restart sent %0d cycles after the restart showed at the pins",
                                 link, seq, cycle - state.old_until));
        return;
      end

      if (seq == state.next_seq) begin
        if (state.in_replay && state.checking && state.expected.size() > 0) begin
          efe_log::error($sformatf("link %0d: new flit %0d sent before the replay resent flit %0d", link, seq, state.expected[0]));
        end
        state.in_replay = 0;
        state.checking  = 0;
        if (state.next_seq == seq_add(state.held_ack, 1)) begin
          state.note_progress(cycle - 8);
        end
        check_new_event(link, flit);
        state.sent[int'(seq)] = flit;
        state.sent.delete(int'(seq_add(seq, -1024)));
        state.next_seq = seq_add(seq, 1);
        link_events[link]++;
        return;
      end

      if (!state.sent.exists(int'(seq)) || !seq_ahead(state.next_seq, seq)) begin
        efe_log::error($sformatf("link %0d: data flit %0d is neither the next (%0d) nor an outstanding one", link, seq, state.next_seq));
        return;
      end
      if (!flit_same_data(flit, state.sent[int'(seq)])) begin
        efe_log::error($sformatf("link %0d: replayed flit %0d differs from the one first sent", link, seq));
      end
      if (seq_not_behind(state.held_ack, seq) && cycle - state.held_ack_cycle > 64) begin
        efe_log::error($sformatf("link %0d: replays flit %0d, acknowledged (%0d) %0d cycles ago", link, seq, state.held_ack, cycle - state.held_ack_cycle));
      end
      state.resent++;

      if (!state.in_replay || !seq_ahead(seq, state.last_resent)) begin
        start_replay(link, seq);
      end
      else if (state.checking && seq_ahead(seq, state.held_ack)) begin
        // reads issued before an acknowledgment took effect are left out
        if (state.moved && seq == state.moved_first) begin
          state.moves_checked++;
          if (state.expected.size() > 0 && seq == state.expected[0]) begin
            void'(state.expected.pop_front());
          end
        end
        else if (state.expected.size() == 0) begin
          efe_log::error($sformatf("link %0d: replay resent flit %0d after its last expected flit", link, seq));
          state.checking = 0;
        end
        else if (seq != state.expected[0]) begin
          efe_log::error($sformatf("link %0d: replay resent flit %0d where flit %0d was expected (stored flags base %0d)", link, seq, state.expected[0], state.sack_base));
          state.checking = 0;
        end
        else begin
          void'(state.expected.pop_front());
        end
        state.moved = 0;
      end
      state.in_replay   = 1;
      state.last_resent = seq;
      state.note_progress(cycle - 8);
    endfunction

    function void start_replay(int link, int unsigned seq);
      efe_link_view  state;
      int            timeout;
      int unsigned   first;
      int            outstanding;
      state = view[link];
      if (state.checking && state.expected.size() > 0) begin
        efe_log::error($sformatf("link %0d: the replay ended before resending flit %0d", link, state.expected[0]));
      end
      state.moved = 0;
      state.replays++;
      counted[6 + link].push(cycle);
      if (no_replay) begin
        efe_log::error($sformatf("link %0d: replay from flit %0d where none may happen", link, seq));
      end

      // The timer needs replay_timeout cycles without progress. A restart
      // seen at the pins less than 16 cycles before the replay may still be
      // on its way in while the replay is on its way out, and so may a
      // timeout written then.
      timeout = replay_timeout[link].least(cycle, emerged_history[cycle % 16]);
      if (cycle - state.progress_before(cycle - 16) < timeout - 2) begin
        efe_log::error($sformatf("link %0d: replay after only %0d cycles without progress (replay_timeout %0d)", link,
                                 cycle - state.progress_before(cycle - 16), timeout));
      end

      // With no acknowledgment for 32 cycles the replay must be exactly the
      // first unacknowledged flit and every later one not flagged.
      state.checking = 0;
      state.expected.delete();
      if (cycle - state.held_ack_cycle >= 32 && cycle - state.sack_cycle >= 32 && cycle - state.tx_epoch_cycle >= 32) begin
        first       = seq_add(state.held_ack, 1);
        outstanding = int'(seq_diff(state.next_seq, first));
        for (int step_index = 1; step_index < outstanding; step_index++) begin
          int unsigned later;
          later = seq_add(first, step_index);
          if (!state.stored_flag(later)) begin
            state.expected.push_back(later);
          end
        end
        assert (seq == first) else begin
          efe_log::error($sformatf("link %0d: replay began with flit %0d, not with the first unacknowledged flit %0d", link, seq, first));
        end
        state.checking = seq == first;
        state.replays_checked++;
        state.skips_checked += outstanding - 1 - state.expected.size();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Ingress event leaving on a link
    // -------------------------------------------------------------------------
    function void check_new_event(int link, flit_t flit);
      event_t             body;
      int                 port;
      longint             id;
      longint             key;
      int                 index;
      int unsigned        tag;
      int unsigned        outstanding;
      int                 limit;
      bit                 tag_ok;
      efe_ingress_record  record;

      body = flit[159:48];
      tag  = flit_tag(flit);
      if (body[111:108] != MARK_INGRESS[7:4]) begin
        efe_log::error($sformatf("link %0d: data flit %0d carries no ingress event (%h)", link, flit_seq(flit), body[111:96]));
        return;
      end
      port = int'(body[104]);
      id   = longint'(body[95:64]);
      key  = (longint'(port) << 40) | id;
      if (!records.exists(key)) begin
        if (dropped_by_restart.exists(key)) begin
          efe_log::error($sformatf("link %0d: flit %0d carries event %0d of port %0d, which the restart in cycle %0d dropped",
                                   link, flit_seq(flit), id, port, dropped_by_restart[key]));
        end
        else begin
          efe_log::error($sformatf("link %0d: flit %0d carries event %0d of port %0d, which was never taken or has already left", link, flit_seq(flit), id, port));
        end
        return;
      end
      record = records[key];
      records.delete(key);

      if (record.link != link) begin
        efe_log::error($sformatf("link %0d: event %0d of port %0d belongs on link %0d", link, id, port, record.link));
        return;
      end
      index = port * LINK_COUNT + link;
      if (expect_link[index].size() == 0 || expect_link[index].front() != id) begin
        int found;
        found = expect_link[index].find(id);
        efe_log::error($sformatf("link %0d: event %0d of port %0d left out of order, %0d earlier ones still wait", link, id, port, found));
        if (found >= 0) begin
          expect_link[index].drop(found + 1);
        end
      end
      else begin
        void'(expect_link[index].pop());
      end

      // link tag from the flow table
      tag_ok = 0;
      foreach (record.tags[position]) begin
        tag_ok = tag_ok || record.tags[position] == int'(tag);
      end
      if (!tag_ok && port == 1) begin
        for (int version = record.first_version; version < flows[record.flow].versions.size(); version++) begin
          efe_flow_version entry;
          entry = flows[record.flow].versions[version];
          tag_ok = tag_ok || (entry.valid && entry.link == link && entry.tag == int'(tag));
        end
      end
      if (!tag_ok) begin
        efe_log::error($sformatf("link %0d: event %0d of port %0d (flow %0d) carries link tag %h", link, id, port, record.flow, tag));
      end

      // peer credit: next sequence minus (acknowledgment + 1) below credit_limit
      limit = port == 0 ? credit_limit[link].for_ordinal(record.ordinal) : credit_limit[link].most(cycle, emerged0);
      outstanding = seq_diff(flit_seq(flit), peer[link].head);
      if (outstanding < HALF_SPACE && int'(outstanding) >= limit) begin
        efe_log::error($sformatf("link %0d: new flit %0d with at least %0d outstanding against credit_limit %0d", link, flit_seq(flit), outstanding, limit));
      end

      if (port == 0 && record.ordinal > emerged0) begin
        emerged0 = record.ordinal;
      end
      port_link_events[port][link]++;
      if (turn_watch[link]) begin
        note_turn(port, link);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Round robin of the ingress ports
    // -------------------------------------------------------------------------
    // A port competes for a flit when its oldest unsent event is for that
    // link and was on its pin INGRESS_LINK_PIN cycles earlier or before.
    function bit port_waiting(int port, int link);
      longint             key;
      longint             oldest;
      int                 oldest_link;
      efe_ingress_record  record;
      oldest      = 0;
      oldest_link = -1;
      for (int other = 0; other < LINK_COUNT; other++) begin
        if (expect_link[port * LINK_COUNT + other].size() > 0) begin
          key = (longint'(port) << 40) | expect_link[port * LINK_COUNT + other].front();
          if (records.exists(key)) begin
            record = records[key];
            if (oldest_link < 0 || record.cycle < oldest) begin
              oldest      = record.cycle;
              oldest_link = other;
            end
          end
        end
      end
      return oldest_link == link && oldest <= cycle - INGRESS_LINK_PIN;
    endfunction

    // Only a flit that follows a tie is judged. The winner of the first tie
    // and the turn after an event that met no rival are left open, so the
    // check is that no port wins two ties in a row.
    function void note_turn(int port, int link);
      bit tie;
      tie = port_waiting(1 - port, link);
      if (turn_tie[link]) begin
        turn_checked[link]++;
        if (cycle == turn_cycle[link] + 1) begin
          turn_adjacent[link]++;
        end
        if (port == turn_port[link]) begin
          efe_log::error($sformatf("link %0d: port %0d won the tie in cycle %0d and again in cycle %0d, port %0d waiting at equal class",
                                   link, port, turn_cycle[link], cycle, 1 - port));
        end
      end
      turn_port[link]  = port;
      turn_tie[link]   = tie;
      turn_cycle[link] = cycle;
    endfunction

    function void watch_turns(int link, bit on);
      turn_watch[link]    = on;
      turn_port[link]     = -1;
      turn_tie[link]      = 0;
      turn_checked[link]  = 0;
      turn_adjacent[link] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Egress
    // -------------------------------------------------------------------------
    function void on_egress(int port, word_t word);
      event_t  body;
      int      lane;
      int      found;

      scheduler[port].take(cycle, egress_limit[port].most(cycle, emerged0));
      if (port == 0 && word[127:112] == TAG_CONFIG) begin
        on_counter_response(word);
        return;
      end
      if (egress_probe_armed && egress_probe_start != 0 && port == egress_probe_port) begin
        egress_probe_latency = int'(cycle - egress_probe_start);
        if (egress_probe_latency > egress_probe_worst) begin
          egress_probe_worst = egress_probe_latency;
        end
        egress_probe_armed = 0;
      end
      if (port == 0 && lead_response) begin
        efe_log::error("egress port 0: a lane event left ahead of the waiting counter read response");
        lead_response = 0;
      end

      body = word[111:0];
      if (body[111:108] != MARK_PEER[7:4]) begin
        efe_log::error($sformatf("egress port %0d: word %h was never sent by a peer", port, word[127:96]));
        return;
      end
      lane = int'(body[105:104]);
      if (lane_cycle[lane] == cycle) begin
        efe_log::error($sformatf("egress: lane %0d delivered on both ports in one cycle", lane));
      end
      lane_cycle[lane] = cycle;
      egress_events++;
      port_events[port]++;
      lane_events[lane]++;

      if (expect_egress[lane].size() > 0 && expect_egress[lane].front() == word) begin
        void'(expect_egress[lane].pop());
        return;
      end
      found = expect_egress[lane].find(word);
      if (found < 0) begin
        efe_log::error($sformatf("egress port %0d: lane %0d event %0d was not expected (next is %0d)", port, lane, body[95:64],
                                 expect_egress[lane].size() > 0 ? expect_egress[lane].front()[95:64] : -1));
      end
      else begin
        efe_log::error($sformatf("egress port %0d: lane %0d event %0d skips %0d earlier events", port, lane, body[95:64], found));
        expect_egress[lane].drop(found + 1);
      end
    endfunction

    function void on_counter_response(word_t word);
      int       index;
      int       value;
      int       asked;
      longint   asked_cycle;
      longint   low;
      longint   high;
      bit       exact_high;
      lead_response = 0;
      if (!read_pending) begin
        efe_log::error($sformatf("egress port 0: counter read response %h with no read waiting", word));
        return;
      end
      asked         = read_index;
      asked_cycle   = read_cycle;
      read_pending  = 0;
      read_answered = cycle;

      // a read taken while this one waited
      if (read_later) begin
        read_later = 0;
        if (later_cycle >= cycle - READ_OVERLAP) begin
          read_pending = 1;
          read_index   = later_index;
          read_cycle   = later_cycle;
        end
        else begin
          counted[0].push(later_cycle);
        end
      end

      index = int'(word[103:96]);
      value = int'(word[15:0]);
      if (word[111:104] != CMD_READ_COUNTER || index != asked || word[95:16] != '0) begin
        efe_log::error($sformatf("counter read response %h is malformed (counter %0d was read)", word, asked));
        return;
      end

      // counted before the settle time must be in, later ones may be
      low        = 0;
      high       = 0;
      exact_high = index < 6 || no_replay;
      for (int position = 0; position < counted[index].size(); position++) begin
        if (counted[index].at(position) <= asked_cycle - (index < 6 ? COUNTER_SETTLE : 16)) begin
          low++;
        end
        high++;
      end
      if (((value - low) & 16'hFFFF) > (exact_high ? high - low : 65535 - low)) begin
        efe_log::error($sformatf("counter %0d reads %0d, expected %0d%s", index, value, low,
                                 low == high ? "" : $sformatf(" to %0d", high)));
      end
    endfunction

    // =========================================================================
    // Neighbours
    // =========================================================================
    function void advance();
      flit_t arrived[$];
      flit_t flit;
      word_t word;

      for (int link = 0; link < LINK_COUNT; link++) begin
        // engine to peer
        arrived.delete();
        down[link].take(cycle, arrived);
        foreach (arrived[index]) begin
          peer[link].receive(arrived[index]);
        end
        peer[link].step();
        if (peer[link].replays > peer_replays[link]) begin
          if (no_replay) begin
            efe_log::error($sformatf("link %0d: the peer replayed for want of an acknowledgment where none may be lost", link));
          end
          peer_replays[link] = peer[link].replays;
        end

        // peer to engine
        if (peer[link].transmit(flit)) begin
          up[link].put(flit, cycle);
        end
        while (peer[link].take_created(word)) begin
          expect_egress[link].push(word);
        end
        arrived.delete();
        up[link].take(cycle, arrived);
        foreach (arrived[index]) begin
          rx_control[link].enqueue(arrived[index]);
        end
        if (rx_control[link].send(flit)) begin
          if (first_rx_flit[link] < 0) begin
            first_rx_flit[link] = cycle;
          end
          rx_valid[link] = 1;
          rx_flit[link]  = flit;
          on_rx_presented(link, flit);
        end
        else begin
          rx_valid[link] = 0;
          rx_flit[link]  = {random.wide(), random.wide(), random.next()};
        end
        tx_credit[link] = tx_control[link].pulse(cycle);
      end

      for (int port = 0; port < PORT_COUNT; port++) begin
        bit pulse;
        pulse = scheduler[port].pulse(cycle);
        out_credit[port] = pulse;
        if (pulse && egress_probe_armed && egress_probe_start == 0 && egress_probe_port == port) begin
          egress_probe_start = cycle;
        end
      end

      drive_ingress();
    endfunction

    function void on_rx_presented(int link, flit_t flit);
      efe_link_view  state;
      int unsigned   cum;
      int unsigned   seq;
      int unsigned   base;
      flags_t        flags;
      state = view[link];
      cum   = flit_cum(flit);
      if (link == trace_link) begin
        $display("TRACE %0d rx  link %0d tag %h seq %0d cum %0d flags %h", cycle, link, flit[47:32], flit_seq(flit), cum, flit_flags(flit));
      end

      // dropped whole by a closed link, credit aside
      if (closed_drop(link)) begin
        closed_drops[link]++;
        return;
      end

      // the transmitter takes an acknowledgment 1 to 2^15 - 1 ahead
      if (seq_ahead(cum, state.held_ack)) begin
        state.held_ack       = cum;
        state.held_ack_cycle = cycle;
        state.note_progress(cycle);
        state.move_start();
        if (state.sack_held && seq_diff(seq_add(cum, 1), state.sack_base) >= 128 && seq_diff(seq_add(cum, 1), state.sack_base) < HALF_SPACE) begin
          state.sack_held = 0;
        end
      end

      if (flit_is_ack_only(flit)) begin
        base  = seq_add(cum, 1);
        flags = flit_flags(flit);
        if (!state.sack_held || seq_not_behind(base, state.sack_base)) begin
          state.sack_flags = flags;
          state.sack_base  = base;
          state.sack_held  = 1;
          state.sack_cycle = cycle;
          state.checking   = 0;
        end
        if (base == seq_add(state.held_ack, 1) && flags[0]) begin
          state.note_progress(cycle);
        end
        return;
      end

      seq = flit_seq(flit);
      state.recent.push_back(cycle);
      while (state.recent.size() > 1 && cycle - state.recent[1] >= 16) begin
        void'(state.recent.pop_front());
      end
      if (flit[159:156] == MARK_INJECTED[7:4] || state.presented.exists(int'(seq))) begin
        counted[2 + link].push(cycle);
        return;
      end
      state.presented[int'(seq)] = 1;
      state.arrival[int'(seq)]   = cycle;
      while (state.presented.exists(int'(state.contiguous))) begin
        state.presented.delete(int'(seq_add(state.contiguous, -1024)));
        state.arrival.delete(int'(seq_add(state.contiguous, -1024)));
        state.contiguous = seq_add(state.contiguous, 1);
      end
      if (ack_probe_armed[link] && ack_probe_deadline[link] == 0 && seq == ack_probe_seq[link]) begin
        ack_probe_start[link]    = cycle;
        ack_probe_deadline[link] = cycle + ACK_LOOP_LIMIT + 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Scheduler ingress
    // -------------------------------------------------------------------------
    function word_t make_event(int port, int unsigned flow);
      event_t body;
      body[111:104] = MARK_INGRESS | 8'(port);
      body[103:96]  = 8'(epoch);
      body[95:64]   = 32'(made[port]);
      body[63:0]    = random.wide();
      made[port]++;
      return {16'(flow), body};
    endfunction

    function longint send_event(int port, int unsigned flow);
      word_t word;
      word = make_event(port, flow);
      ingress[port].push(word);
      return longint'(word[95:64]);
    endfunction

    function void send_config(logic [7:0] command, int unsigned index, int unsigned value);
      ingress[0].push(config_make(command, index, value));
    endfunction

    function void drive_ingress();
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (gen_budget[port] != 0 && gen_flows[port].size() > 0 && ingress[port].size() < 4 && random.chance(gen_rate[port])) begin
          void'(send_event(port, gen_flows[port].at(random.below(gen_flows[port].size()))));
          if (gen_budget[port] > 0) begin
            gen_budget[port]--;
          end
        end
        if (ingress[port].size() > 0 && random.chance(valid_rate[port])) begin
          in_valid[port] = 1;
          in_data[port]  = ingress[port].front();
          if (in_ready[port]) begin
            on_ingress(port, ingress[port].pop());
          end
        end
        else begin
          in_valid[port] = 0;
          in_data[port]  = {random.wide(), random.wide()};
        end
      end
      watch_restart_wait();
    endfunction

    // A word taken in place of an earlier waiting RESTART_LINK can fill the
    // spare queue entry and lift the ready bound, so only tests that rule
    // this out check it.
    function void watch_restart_wait();
      bit waiting;
      waiting = in_valid[0] && in_data[0][127:112] == TAG_CONFIG && in_data[0][111:104] == CMD_RESTART_LINK;
      if (!waiting) begin
        restart_wait_from = -1;
        return;
      end
      if (in_ready[0]) begin
        if (restart_wait_from >= 0 && cycle - restart_wait_from > restart_wait_worst) begin
          restart_wait_worst = int'(cycle - restart_wait_from);
        end
        restart_wait_from = -1;
        return;
      end
      if (restart_wait_from < 0) begin
        restart_wait_from = cycle;
      end
      if (restart_ready_check && cycle - restart_wait_from == RESTART_READY_LIMIT) begin
        efe_log::error($sformatf("sched0_in: RESTART_LINK waits from cycle %0d, and ready is still low in cycle %0d", restart_wait_from, cycle));
      end
    endfunction

    function void on_ingress(int port, word_t word);
      efe_ingress_record  record;
      int unsigned        flow;
      longint             ordinal;
      int                 start;
      bit                 any_valid;
      bit                 any_invalid;
      int                 link;

      last_taken[port] = cycle;
      ordinal = -1;
      if (port == 0) begin
        ordinal = ordinal0;
        ordinal0++;
      end
      flow = int'(word[127:112]);
      if (trace_link >= 0 && port == 0 && word[127:112] == TAG_CONFIG) begin
        $display("TRACE %0d config %h", cycle, word);
      end
      if (port == 0 && word[127:112] == TAG_CONFIG) begin
        on_config(word, ordinal);
        return;
      end
      if (flow >= FLOWS) begin
        counted[1].push(cycle);
        return;
      end

      if (port == 0 && longint'(word[95:64]) == sync_id) begin
        sync_ordinal = ordinal;
      end
      record         = new;
      record.port    = port;
      record.id      = longint'(word[95:64]);
      record.ordinal = ordinal;
      record.cycle   = cycle;
      record.flow    = int'(flow);

      if (port == 0) begin
        efe_flow_version entry;
        entry = flows[flow].for_ordinal(ordinal);
        if (!entry.valid) begin
          counted[1].push(cycle);
          return;
        end
        record.link = entry.link;
        record.tags.push_back(entry.tag);
        record.first_version = flows[flow].versions.size() - 1;
      end
      else begin
        // a sched1_in lookup may see any version not yet known to be replaced
        start       = flows[flow].settled_index(emerged0);
        any_valid   = 0;
        any_invalid = 0;
        link        = -1;
        for (int version = start; version < flows[flow].versions.size(); version++) begin
          efe_flow_version entry;
          entry = flows[flow].versions[version];
          if (entry.valid) begin
            if (any_valid && entry.link != link) begin
              any_invalid = 1;
            end
            any_valid = 1;
            link      = entry.link;
            record.tags.push_back(entry.tag);
          end
          else begin
            any_invalid = 1;
          end
        end
        if (!any_valid) begin
          counted[1].push(cycle);
          return;
        end
        if (any_invalid) begin
          efe_log::error($sformatf("bench: sched1_in event of flow %0d races a flow table write that changes its link or validity", flow));
        end
        record.link          = link;
        record.first_version = start;
      end
      if (link_closed[record.link] && (port == 0 || cycle > closed_cycle[record.link])) begin
        efe_log::error($sformatf("bench: event %0d of port %0d taken for link %0d, which is closed", record.id, port, record.link));
      end
      records[(longint'(port) << 40) | record.id] = record;
      expect_link[port * LINK_COUNT + record.link].push(record.id);
    endfunction

    function void on_config(word_t word, longint ordinal);
      logic [7:0]   command;
      int unsigned  index;
      int unsigned  value;
      bit           accepted;
      command  = word[111:104];
      index    = int'(word[103:96]);
      value    = word[31:0];
      accepted = 0;
      case (command)
        CMD_CREDIT_LIMIT: begin
          accepted = index < LINK_COUNT && value >= 1 && value <= 256;
          if (accepted) begin
            credit_limit[index].write(int'(value), ordinal, cycle);
          end
        end
        CMD_REPLAY_TIMEOUT: begin
          accepted = index < LINK_COUNT && value >= 16 && value <= 65535;
          if (accepted) begin
            replay_timeout[index].write(int'(value), ordinal, cycle);
          end
        end
        CMD_ACK_INTERVAL: begin
          accepted = index < LINK_COUNT && value >= 16 && value <= 65535;
          if (accepted) begin
            ack_interval[index].write(int'(value), ordinal, cycle);
          end
        end
        CMD_EGRESS_CREDIT_LIMIT: begin
          accepted = index < PORT_COUNT && value >= 1 && value <= 255;
          if (accepted) begin
            egress_limit[index].write(int'(value), ordinal, cycle);
          end
        end
        CMD_TX_CREDIT_LIMIT: begin
          accepted = index < LINK_COUNT && value >= 1 && value <= 255;
          if (accepted) begin
            tx_limit[index].write(int'(value), ordinal, cycle);
          end
        end
        CMD_FLOW_WRITE: begin
          accepted = index < FLOWS && value[15:0] != TAG_CONFIG && value[15:0] != TAG_ACK_ONLY;
          if (accepted) begin
            flows[index].write(value, ordinal, cycle);
          end
        end
        CMD_RESTART_LINK: begin
          accepted = index < LINK_COUNT;
          if (accepted && restart_due[index] >= 0) begin
            efe_log::error($sformatf("bench: link %0d restarted again before its last restart showed at the pins", index));
          end
          if (accepted) begin
            restart_ordinal[index] = ordinal;
            restart_cycle[index]   = cycle;
            restart_due[index]     = cycle + RESTART_TX_PIN;
          end
          // Opening a closed link needs no blocked fabric, because the
          // closed window has already dropped the old stream.
          if (accepted && link_blocked[index] == 0 && !(link_closed[index] && !value[0])) begin
            efe_log::error($sformatf("bench: link %0d restarted without being blocked", index));
          end
          if (accepted) begin
            close_or_open(int'(index), value[0]);
          end
        end
        CMD_READ_COUNTER: begin
          accepted = index < COUNTER_COUNT;
          if (accepted && read_pending) begin
            // decided when the waiting response leaves
            if (read_later) begin
              counted[0].push(later_cycle);
            end
            read_later  = 1;
            later_index = int'(index);
            later_cycle = cycle;
          end
          else if (accepted) begin
            read_pending = 1;
            read_index   = int'(index);
            read_cycle   = cycle;
          end
        end
        default: begin
          accepted = 0;
        end
      endcase
      if (!accepted) begin
        counted[0].push(cycle);
      end
    endfunction

    // A close of a link already closed keeps the window that it started.
    function void close_or_open(int link, bit closing);
      if (closing && !link_closed[link]) begin
        closed_cycle[link]     = cycle;
        closed_until[link]     = STILL_CLOSED;
        closed_ack_flits[link] = 0;
      end
      else if (!closing && link_closed[link]) begin
        closed_until[link] = cycle;
      end
      link_closed[link] = closing;
    endfunction

    // =========================================================================
    // Services for the tests
    // =========================================================================
    function void inject(int link, int unsigned seq);
      event_t body;
      body[111:104] = MARK_INJECTED | 8'(link);
      body[103:0]   = {random.wide(), random.wide()};
      rx_control[link].enqueue(flit_make(body, random.below(128), seq, seq_add(peer[link].head, -1)));
    endfunction

    function void arm_ack_probe(int link);
      ack_probe_armed[link]    = 1;
      ack_probe_seq[link]      = peer[link].next_seq;
      ack_probe_deadline[link] = 0;
      peer[link].rate          = 1000;
      peer[link].budget        = 1;
    endfunction

    function void arm_egress_probe(int port);
      egress_probe_port  = port;
      egress_probe_armed = 1;
      egress_probe_start = 0;
      scheduler[port].force_pulse = 1;
    endfunction

    function bit egress_probe_done();
      return !egress_probe_armed;
    endfunction

    function void stop_traffic();
      for (int link = 0; link < LINK_COUNT; link++) begin
        peer[link].budget = 0;
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        gen_budget[port] = 0;
      end
    endfunction

    function bit link_quiet(int link);
      return peer[link].idle() && peer[link].held.num() == 0 && peer[link].head == view[link].next_seq
          && view[link].held_ack == seq_add(view[link].next_seq, -1)
          && up[link].empty() && down[link].empty() && rx_control[link].queue.size() == 0
          && rx_control[link].credits == RX_CREDITS && tx_control[link].in_use == 0
          && expect_link[link].size() == 0 && expect_link[LINK_COUNT + link].size() == 0;
    endfunction

    function bit drained();
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (ingress[port].size() > 0 || gen_budget[port] != 0 || scheduler[port].in_use != 0) begin
          return 0;
        end
      end
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (!link_quiet(link) || expect_egress[link].size() > 0) begin
          return 0;
        end
      end
      return !read_pending;
    endfunction

    function void report_leftovers();
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (ingress[port].size() > 0) begin
          efe_log::error($sformatf("scheduler port %0d: %0d ingress words were never taken", port, ingress[port].size()));
        end
        if (scheduler[port].in_use != 0) begin
          efe_log::error($sformatf("egress port %0d: %0d credits still in use", port, scheduler[port].in_use));
        end
      end
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (expect_egress[link].size() > 0) begin
          efe_log::error($sformatf("lane %0d: %0d events never left on the egress ports (next %0d)", link, expect_egress[link].size(), expect_egress[link].front()[95:64]));
        end
        if (expect_link[link].size() + expect_link[LINK_COUNT + link].size() > 0) begin
          efe_log::error($sformatf("link %0d: %0d ingress events (port 0) and %0d (port 1) never left", link,
                                   expect_link[link].size(), expect_link[LINK_COUNT + link].size()));
        end
        if (peer[link].head != view[link].next_seq) begin
          efe_log::error($sformatf("link %0d: the peer delivered up to %0d of %0d flits", link, peer[link].head, view[link].next_seq));
        end
        if (view[link].held_ack != seq_add(view[link].next_seq, -1)) begin
          efe_log::error($sformatf("link %0d: the engine holds acknowledgment %0d of %0d flits", link, view[link].held_ack, view[link].next_seq));
        end
        if (peer[link].outstanding() != 0) begin
          efe_log::error($sformatf("link %0d: %0d peer flits never acknowledged by the engine", link, peer[link].outstanding()));
        end
        if (peer[link].held.num() != 0) begin
          efe_log::error($sformatf("link %0d: the peer holds %0d flits it cannot release", link, peer[link].held.num()));
        end
        if (rx_control[link].credits != RX_CREDITS) begin
          efe_log::error($sformatf("link %0d: the receive controller holds %0d of %0d credits", link, rx_control[link].credits, RX_CREDITS));
        end
        if (tx_control[link].in_use != 0) begin
          efe_log::error($sformatf("link %0d: %0d transmit credits still in use", link, tx_control[link].in_use));
        end
        if (!up[link].empty() || !down[link].empty() || rx_control[link].queue.size() > 0) begin
          efe_log::error($sformatf("link %0d: flits still in the fabric", link));
        end
      end
      if (read_pending) begin
        efe_log::error($sformatf("counter %0d: read never answered", read_index));
      end
    endfunction

    function void report_links();
      efe_log::note($sformatf("%0d acknowledgment-only flits checked flag by flag", exact_flags));
      for (int link = 0; link < LINK_COUNT; link++) begin
        efe_log::note($sformatf("link %0d: %0d egress events, %0d link events, engine replays %0d (%0d checked, %0d skips, %0d resent), peer replays %0d, lost %0d/%0d, copied %0d/%0d",
                                link, lane_events[link], link_events[link], view[link].replays, view[link].replays_checked, view[link].skips_checked,
                                view[link].resent, peer[link].replays, up[link].lost, down[link].lost, up[link].copied, down[link].copied));
      end
    endfunction

    // restart of the peer's end, after the fabric has drained
    function void restart_link_models(int link);
      if (restart_due[link] >= 0) begin
        efe_log::error($sformatf("bench: the peer of link %0d restarted before the engine's restart showed at the pins", link));
      end
      peer_epoch++;
      peer[link].restart(peer_epoch);
      peer_replays[link] = 0;
      up[link].clear();
      down[link].clear();
      link_blocked[link] = 0;
    endfunction
  endclass

endpackage
