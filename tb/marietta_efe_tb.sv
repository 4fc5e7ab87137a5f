// ===========================================================================
// marietta_efe_tb.sv : self-checking top-level testbench
// ===========================================================================
module marietta_efe_tb;

  import efe_pkg::*;
  import efe_ref_pkg::*;
  import efe_env_pkg::*;

  // ===========================================================================
  // Pins
  // ===========================================================================
  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  logic          rx_valid   [LINK_COUNT];
  logic [159:0]  rx_flit    [LINK_COUNT];
  logic          rx_credit  [LINK_COUNT];
  logic          tx_valid   [LINK_COUNT];
  logic [159:0]  tx_flit    [LINK_COUNT];
  logic          tx_credit  [LINK_COUNT];
  logic          in_valid   [PORT_COUNT];
  logic [127:0]  in_data    [PORT_COUNT];
  logic          in_ready   [PORT_COUNT];
  logic          out_valid  [PORT_COUNT];
  logic [127:0]  out_data   [PORT_COUNT];
  logic          out_credit [PORT_COUNT];

  marietta_efe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .link0_rx_valid    (rx_valid[0]),
    .link0_rx_flit     (rx_flit[0]),
    .link0_rx_credit   (rx_credit[0]),
    .link0_tx_valid    (tx_valid[0]),
    .link0_tx_flit     (tx_flit[0]),
    .link0_tx_credit   (tx_credit[0]),
    .link1_rx_valid    (rx_valid[1]),
    .link1_rx_flit     (rx_flit[1]),
    .link1_rx_credit   (rx_credit[1]),
    .link1_tx_valid    (tx_valid[1]),
    .link1_tx_flit     (tx_flit[1]),
    .link1_tx_credit   (tx_credit[1]),
    .link2_rx_valid    (rx_valid[2]),
    .link2_rx_flit     (rx_flit[2]),
    .link2_rx_credit   (rx_credit[2]),
    .link2_tx_valid    (tx_valid[2]),
    .link2_tx_flit     (tx_flit[2]),
    .link2_tx_credit   (tx_credit[2]),
    .link3_rx_valid    (rx_valid[3]),
    .link3_rx_flit     (rx_flit[3]),
    .link3_rx_credit   (rx_credit[3]),
    .link3_tx_valid    (tx_valid[3]),
    .link3_tx_flit     (tx_flit[3]),
    .link3_tx_credit   (tx_credit[3]),
    .sched0_in_valid   (in_valid[0]),
    .sched0_in_data    (in_data[0]),
    .sched0_in_ready   (in_ready[0]),
    .sched1_in_valid   (in_valid[1]),
    .sched1_in_data    (in_data[1]),
    .sched1_in_ready   (in_ready[1]),
    .sched0_out_valid  (out_valid[0]),
    .sched0_out_data   (out_data[0]),
    .sched0_out_credit (out_credit[0]),
    .sched1_out_valid  (out_valid[1]),
    .sched1_out_data   (out_data[1]),
    .sched1_out_credit (out_credit[1])
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================
  efe_env   env;
  string    test_list;
  string    seed_list;
  string    tests [$];
  string    seeds [$];
  string    test_name;
  int       seed;
  int       sack_window;
  real      period_ns;
  longint   cycle_limit;
  int       high_ps;
  int       low_ps;

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    clk = 1'b0;
    wait (high_ps > 0);
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Cycle step
  // ===========================================================================
  // Outputs are read and inputs driven at the falling edge, half a period
  // away from the edge at which the engine samples them.
  event stepped;

  always @(negedge clk) begin
    if (env != null) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        env.rx_credit[link] = rx_credit[link];
        env.tx_valid[link]  = tx_valid[link];
        env.tx_flit[link]   = tx_flit[link];
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        env.in_ready[port]  = in_ready[port];
        env.out_valid[port] = out_valid[port];
        env.out_data[port]  = out_data[port];
      end

      env.step();

      rst_n = env.rst_n;
      for (int link = 0; link < LINK_COUNT; link++) begin
        rx_valid[link]  = env.rx_valid[link];
        rx_flit[link]   = env.rx_flit[link];
        tx_credit[link] = env.tx_credit[link];
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        in_valid[port]   = env.in_valid[port];
        in_data[port]    = env.in_data[port];
        out_credit[port] = env.out_credit[port];
      end

      if (env.cycle >= cycle_limit) begin
        $display("BENCH FAIL: watchdog, test %s did not finish within %0d cycles", test_name, cycle_limit);
        $finish;
      end
      -> stepped;
    end
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  // comma-separated plusarg values
  function automatic void split_list(string text, ref string parts[$]);
    int from;
    parts.delete();
    from = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        parts.push_back(text.substr(from, position - 1));
        from = position + 1;
      end
    end
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic wait_reset();
    while (env.in_reset()) begin
      tick();
    end
  endtask

  // reset of the engine and its neighbours; words queued here are the
  // accesses in the first allowed cycle
  task automatic reset_engine(int length, bit scramble);
    env.start_reset(length, scramble);
    cycles(6);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 16);
    void'(env.send_event(1, 5));
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 1, 0, 0, 0);
      env.peer[link].rate   = 1000;
      env.peer[link].budget = 4;
    end
    wait_reset();
  endtask

  // A sched0_in event that leaves on a link shows that efe_tx has applied
  // every configuration packet before it.
  task automatic sync0(int flow);
    longint start;
    env.sync_ordinal = -1;
    env.sync_id      = env.send_event(0, flow);
    start = env.cycle;
    while ((env.sync_ordinal < 0 || env.emerged0 < env.sync_ordinal) && env.cycle - start < 4000) begin
      tick();
    end
    if (env.sync_ordinal < 0 || env.emerged0 < env.sync_ordinal) begin
      efe_log::error($sformatf("sync: sched0_in event of flow %0d never left on a link", flow));
    end
  endtask

  function automatic int unsigned standard_tag(int flow);
    return 16'h2000 + flow * 7;
  endfunction

  // flow f goes to link f mod 4
  task automatic standard_flows();
    for (int flow = 0; flow < FLOWS; flow++) begin
      env.send_config(CMD_FLOW_WRITE, flow, flow_value(standard_tag(flow), flow % LINK_COUNT, (flow / LINK_COUNT) % 4, 1));
    end
    sync0(0);
  endtask

  task automatic all_flows(int port);
    env.gen_flows[port].clear();
    for (int flow = 0; flow < FLOWS; flow++) begin
      env.gen_flows[port].push(flow);
    end
  endtask

  task automatic flows_of_links(int port, bit use_link[LINK_COUNT]);
    env.gen_flows[port].clear();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (use_link[flow % LINK_COUNT]) begin
        env.gen_flows[port].push(flow);
      end
    end
  endtask

  task automatic traffic(int peer_rate, int ingress_rate);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].rate   = peer_rate;
      env.peer[link].budget = peer_rate > 0 ? -1 : 0;
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      all_flows(port);
      env.gen_rate[port]   = ingress_rate;
      env.gen_budget[port] = ingress_rate > 0 ? -1 : 0;
    end
  endtask

  task automatic fabric(int link, int latency, int disorder, int loss, int copies);
    env.up[link].latency          = latency;
    env.down[link].latency        = latency;
    env.up[link].set_disorder(disorder);
    env.down[link].set_disorder(disorder);
    env.up[link].loss_per_mille   = loss;
    env.down[link].loss_per_mille = loss;
    env.up[link].copy_per_mille   = copies;
    env.down[link].copy_per_mille = copies;
  endtask

  task automatic drain(int limit);
    longint start;
    env.stop_traffic();
    start = env.cycle;
    while (!env.drained() && env.cycle - start < limit) begin
      tick();
    end
    if (!env.drained()) begin
      efe_log::error($sformatf("traffic did not drain within %0d cycles", limit));
      env.report_leftovers();
    end
  endtask

  task automatic read_counter(int index);
    longint start;
    cycles(40);
    env.send_config(CMD_READ_COUNTER, index, 0);
    start = env.cycle;
    while ((env.ingress[0].size() > 0 || env.read_pending) && env.cycle - start < 200) begin
      tick();
    end
    if (env.read_pending || env.read_answered < start) begin
      efe_log::error($sformatf("counter %0d: no read response within 200 cycles", index));
    end
    cycles(16);
  endtask

  task automatic read_counters();
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      read_counter(index);
    end
  endtask

  task automatic wait_until_quiet(int link, int limit);
    longint start;
    start = env.cycle;
    while (!env.link_quiet(link) && env.cycle - start < limit) begin
      tick();
    end
    if (!env.link_quiet(link)) begin
      efe_log::error($sformatf("link %0d did not go quiet within %0d cycles", link, limit));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // In-order traffic, the acknowledgment loop, window edges, invalid events,
  // rejected packets and the counter read response.
  task automatic test_inorder();
    longint snapshot;
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
    end
    standard_flows();
    traffic(400, 400);
    cycles(3000);
    drain(3000);

    // release to acknowledgment, from the pin of an in-order flit into an idle lane
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        env.arm_ack_probe(link);
        cycles(40);
      end
    end
    drain(500);

    // the same while the transmit links carry sparse data flits, which the
    // acknowledgment either rides on or must wait for
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].delay_min = 1;
      env.tx_control[link].delay_max = 2;
    end
    for (int round = 0; round < 40; round++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        env.arm_ack_probe(link);
      end
      cycles(env.random.range(0, 6));
      for (int link = 0; link < LINK_COUNT; link++) begin
        void'(env.send_event(env.random.below(2), link + LINK_COUNT * env.random.below(32)));
      end
      cycles(34);
    end
    drain(500);

    // an acknowledgment held back by a link out of transmit credits leaves
    // once they return
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold = 1;
      for (int index = 0; index < 8; index++) begin
        void'(env.send_event(0, link));
      end
    end
    cycles(60);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.cum_target[link]  = env.peer[link].next_seq;
      env.peer[link].rate   = 1000;
      env.peer[link].budget = 1;
    end
    cycles(60);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold = 0;
      env.cum_deadline[link]    = env.cycle + 24;
    end
    drain(500);

    // a duplicate below the window is answered, one beyond it is dropped
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.inject(link, seq_add(env.peer[link].next_seq, -2));
      env.ack_only_deadline[link] = env.cycle + 40;
      cycles(50);
      env.inject(link, seq_add(env.peer[link].next_seq, 300));
      cycles(50);
    end

    // A duplicate below the window that comes while the link has no
    // transmit credit is answered once one returns, ahead of the new flit
    // that waits.
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold = 1;
      for (int index = 0; index < 8; index++) begin
        void'(env.send_event(0, link));
      end
    end
    cycles(60);
    for (int link = 0; link < LINK_COUNT; link++) begin
      void'(env.send_event(1, link));
      env.inject(link, seq_add(env.peer[link].next_seq, -2));
    end
    cycles(60);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold   = 0;
      env.ack_only_deadline[link] = env.cycle + 24;
      env.urgent_first[link]      = 1;
    end
    drain(500);

    // events of no valid flow
    void'(env.send_event(1, 200));
    void'(env.send_event(1, TAG_CONFIG));
    void'(env.send_event(0, 128));
    void'(env.send_event(1, TAG_ACK_ONLY));
    void'(env.send_event(0, TAG_ACK_ONLY));

    // rejected packets, and ignored value bits of a flow write
    env.send_config(8'h00, 0, 0);
    env.send_config(8'h09, 0, 0);
    env.send_config(8'hFF, 1, 1);
    env.send_config(CMD_READ_COUNTER, 10, 0);
    env.send_config(CMD_FLOW_WRITE, 128, flow_value(16'h1234, 1, 0, 1));
    env.send_config(CMD_FLOW_WRITE, 5, flow_value(16'h5555, 2, 1, 1) | 32'hFE00_0000);
    void'(env.send_event(0, 5));
    drain(1000);

    // The counter read response waits with no credit on sched0_out while
    // sched1_out keeps going, leaves ahead of waiting lane events, and a
    // second read while it waits is rejected.
    env.scheduler[0].hold = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].rate   = 300;
      env.peer[link].budget = 60;
    end
    cycles(100);
    if (env.scheduler[0].in_use != 16) begin
      efe_log::error($sformatf("egress port 0: %0d credits in use with events waiting, 16 expected", env.scheduler[0].in_use));
    end
    env.send_config(CMD_READ_COUNTER, 2, 0);
    cycles(30);
    snapshot = env.port_events[1];
    env.send_config(CMD_READ_COUNTER, 3, 0);
    cycles(30);
    if (env.port_events[1] == snapshot) begin
      efe_log::error("egress port 1: stopped while a counter read response waited on port 0");
    end
    env.lead_response     = 1;
    env.scheduler[0].hold = 0;
    drain(1000);
    read_counters();
  endtask

  // 200-slot disorder and copies in both directions
  task automatic test_disorder();
    env.no_replay     = 1;
    env.valid_rate[0] = 700;
    env.valid_rate[1] = 700;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.rx_control[link].pause_per_mille = 100;
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 10, 200, 0, 20);
    end
    standard_flows();
    traffic(600, 450);
    cycles(8000);
    drain(6000);
    read_counters();
  endtask

  // loss in both directions, replays on both sides, the lost
  // acknowledgment of a released flit with credit_limit = 1, replays with
  // flags stored before the latest acknowledgment, and a replay longer than
  // the peer's flags
  task automatic test_loss();
    bit          use_link [LINK_COUNT];
    int unsigned first    [LINK_COUNT];
    int          replays  [LINK_COUNT];
    int          checked  [LINK_COUNT];
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, link == 2 ? 0 : 32, link == 2 ? 0 : 20, link == 2 ? 0 : 10);
      env.peer[link].replay_timeout = 256;
      env.send_config(CMD_REPLAY_TIMEOUT, link, 256);
      use_link[link] = link != 2;
    end
    standard_flows();
    traffic(500, 450);
    env.peer[2].budget = 0;
    flows_of_links(0, use_link);
    flows_of_links(1, use_link);
    cycles(6000);
    drain(8000);

    // The peer holds flit s behind its blocked egress and flags it. Once it
    // releases s, its acknowledgment is lost and it sends nothing more, so
    // only a replay that resends the flagged first flit can recover.
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, 0, 0, 0);
      env.send_config(CMD_CREDIT_LIMIT, link, 1);
      env.send_config(CMD_REPLAY_TIMEOUT, link, 200);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      wait_until_quiet(link, 2000);
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].ack_interval = 1000000;
      env.peer[link].stall        = 1;
      first[link]   = env.view[link].next_seq;
      replays[link] = env.view[link].replays;
      checked[link] = env.view[link].replays_checked;
      void'(env.send_event(0, link));
    end
    cycles(80);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (!env.view[link].sack_held || env.view[link].sack_base != first[link] || !env.view[link].sack_flags[0]) begin
        efe_log::error($sformatf("link %0d: the engine never saw flit %0d flagged", link, first[link]));
      end
      env.up[link].drop_ack_only = 1;
      env.peer[link].stall       = 0;
      void'(env.send_event(0, link));
    end
    begin
      longint start;
      bit     done;
      start = env.cycle;
      done  = 0;
      while (!done && env.cycle - start < 2000) begin
        tick();
        done = 1;
        for (int link = 0; link < LINK_COUNT; link++) begin
          done = done && env.peer[link].head == seq_add(first[link], 2);
        end
      end
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.peer[link].head != seq_add(first[link], 2)) begin
        efe_log::error($sformatf("link %0d: no recovery from the lost acknowledgment of a released flit with credit_limit 1", link));
      end
      else if (env.view[link].replays - replays[link] != 1 || env.view[link].replays_checked - checked[link] != 1) begin
        efe_log::error($sformatf("link %0d: recovered with %0d replays (%0d checked), one replay of the flagged first flit expected",
                                 link, env.view[link].replays - replays[link], env.view[link].replays_checked - checked[link]));
      end
      env.peer[link].ack_interval = 256;
      env.send_config(CMD_CREDIT_LIMIT, link, 256);
    end
    sync0(0);
    drain(3000);

    replay_flagged_tail();
    drain(3000);
    replay_moved_past_flags();
    drain(3000);
    replay_past_peer_window();
    drain(3000);
    read_counters();
  endtask

  task automatic wait_sent(int unsigned first[LINK_COUNT], int count, int limit);
    longint start;
    bit     done;
    start = env.cycle;
    done  = 0;
    while (!done && env.cycle - start < limit) begin
      tick();
      done = 1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        done = done && env.view[link].next_seq == seq_add(first[link], count);
      end
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.view[link].next_seq != seq_add(first[link], count)) begin
        efe_log::error($sformatf("link %0d: sent up to flit %0d, %0d expected within %0d cycles", link, env.view[link].next_seq, seq_add(first[link], count), limit));
      end
    end
  endtask

  task automatic wait_delivered(int unsigned first[LINK_COUNT], int count, int limit);
    longint start;
    bit     done;
    start = env.cycle;
    done  = 0;
    while (!done && env.cycle - start < limit) begin
      tick();
      done = 1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        done = done && env.peer[link].head == seq_add(first[link], count);
      end
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.peer[link].head != seq_add(first[link], count)) begin
        efe_log::error($sformatf("link %0d: the peer delivered up to flit %0d, %0d expected within %0d cycles", link, env.peer[link].head, seq_add(first[link], count), limit));
      end
    end
  endtask

  // Flits f + 5 and f + 10 are lost, and f + 10 once more in the first
  // replay. The peer then acknowledges f + 9 in a data flit only, so the
  // second replay starts five flits past the stored base and must resend
  // f + 10 alone, with the flagged tail f + 11 and f + 12 skipped.
  task automatic replay_flagged_tail();
    int unsigned first   [LINK_COUNT];
    int          checked [LINK_COUNT];
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.send_config(CMD_REPLAY_TIMEOUT, link, 200);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      wait_until_quiet(link, 2000);
    end

    for (int link = 0; link < LINK_COUNT; link++) begin
      first[link]   = env.view[link].next_seq;
      checked[link] = env.view[link].replays_checked;
      env.down[link].drop_seq[int'(seq_add(first[link], 5))]  = 1;
      env.down[link].drop_seq[int'(seq_add(first[link], 10))] = 1;
    end
    for (int index = 0; index < 13; index++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        void'(env.send_event(0, link));
      end
    end
    wait_sent(first, 13, 500);
    cycles(60);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (!env.view[link].sack_held || env.view[link].sack_base != seq_add(first[link], 5) || env.view[link].sack_flags[7:0] != 8'b1101_1110) begin
        efe_log::error($sformatf("link %0d: no flags of flits %0d to %0d stored", link, seq_add(first[link], 6), seq_add(first[link], 12)));
      end
      env.down[link].drop_seq[int'(seq_add(first[link], 10))] = 1;
      env.up[link].drop_ack_only = 1000000;
      env.peer[link].rate        = 100;
      env.peer[link].budget      = -1;
    end
    wait_delivered(first, 13, 2000);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.view[link].replays_checked - checked[link] != 2) begin
        efe_log::error($sformatf("link %0d: %0d replays of the flagged tail checked, 2 expected", link, env.view[link].replays_checked - checked[link]));
      end
      env.up[link].drop_ack_only = 0;
    end
  endtask

  // Flits f and f + 130 are lost, and the peer flags f + 1 to f + 63. The
  // first replay resends f, and the peer acknowledges f + 129 in a data
  // flit while the replay is still far short of f + 130. The stored flags
  // are then 130 behind and discarded, so the moved replay must resend
  // every flit from f + 130 on. Its f + 130 is lost too, so that a flit it
  // leaves out shows at the second replay.
  task automatic replay_moved_past_flags();
    int unsigned first   [LINK_COUNT];
    int          checked [LINK_COUNT];
    int          moves   [LINK_COUNT];
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.send_config(CMD_REPLAY_TIMEOUT, link, 800);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      wait_until_quiet(link, 2000);
    end

    for (int link = 0; link < LINK_COUNT; link++) begin
      first[link]   = env.view[link].next_seq;
      checked[link] = env.view[link].replays_checked;
      moves[link]   = env.view[link].moves_checked;
      env.down[link].drop_seq[int'(first[link])]               = 1;
      env.down[link].drop_seq[int'(seq_add(first[link], 130))] = 1;
    end
    for (int index = 0; index < 140; index++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        void'(env.send_event(index % PORT_COUNT, link));
      end
    end
    wait_sent(first, 140, 1000);
    cycles(60);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (!env.view[link].sack_held || env.view[link].sack_base != first[link] || env.view[link].sack_flags[63:0] != 64'hFFFF_FFFF_FFFF_FFFE) begin
        efe_log::error($sformatf("link %0d: no flags of flits %0d to %0d stored", link, seq_add(first[link], 1), seq_add(first[link], 63)));
      end
      env.down[link].drop_seq[int'(seq_add(first[link], 130))] = 1;
      env.up[link].drop_ack_only = 1000000;
      env.peer[link].rate        = 100;
      env.peer[link].budget      = -1;
    end
    wait_delivered(first, 140, 3000);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.view[link].replays_checked - checked[link] != 2 || env.view[link].moves_checked - moves[link] != 1) begin
        efe_log::error($sformatf("link %0d: %0d replays and %0d moved starts checked, 2 and 1 expected",
                                 link, env.view[link].replays_checked - checked[link], env.view[link].moves_checked - moves[link]));
      end
      env.up[link].drop_ack_only = 0;
    end
  endtask

  // Flit f is lost, and again in the first replay, while the peer flags
  // f + 1 to f + 63 of the 130 sent. The first replay must resend f and
  // every flit from f + 64 to f + 129, so it runs past the far end of the
  // stored flags.
  task automatic replay_past_peer_window();
    int unsigned first   [LINK_COUNT];
    int          checked [LINK_COUNT];
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.send_config(CMD_REPLAY_TIMEOUT, link, 800);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      wait_until_quiet(link, 2000);
    end

    for (int link = 0; link < LINK_COUNT; link++) begin
      first[link]   = env.view[link].next_seq;
      checked[link] = env.view[link].replays_checked;
      env.down[link].drop_seq[int'(first[link])] = 1;
    end
    for (int index = 0; index < 130; index++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        void'(env.send_event(index % PORT_COUNT, link));
      end
    end
    wait_sent(first, 130, 1000);
    cycles(60);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (!env.view[link].sack_held || env.view[link].sack_base != first[link] || env.view[link].sack_flags != {64'd0, 64'hFFFF_FFFF_FFFF_FFFE}) begin
        efe_log::error($sformatf("link %0d: no flags of flits %0d to %0d stored", link, seq_add(first[link], 1), seq_add(first[link], 63)));
      end
      env.down[link].drop_seq[int'(first[link])] = 1;
    end
    wait_delivered(first, 130, 3000);

    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.view[link].replays_checked - checked[link] != 2) begin
        efe_log::error($sformatf("link %0d: %0d replays past the peer's window checked, 2 expected", link, env.view[link].replays_checked - checked[link]));
      end
    end
  endtask

  // selective acknowledgment with the peer's window at 32 or 128
  task automatic test_sack();
    int checked;
    int skipped;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].window         = sack_window;
      env.peer[link].replay_timeout = 300;
      env.up[link].latency          = 6;
      env.down[link].latency        = 6;
      env.down[link].set_disorder(24);
      env.down[link].loss_per_mille = 40;
      if (link >= 2) begin
        env.up[link].set_disorder(24);
        env.up[link].loss_per_mille = 30;
      end
      env.send_config(CMD_REPLAY_TIMEOUT, link, 200);
    end
    standard_flows();
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        all_flows(port);
        env.gen_rate[port]   = 1000;
        env.gen_budget[port] = 100;
      end
      for (int link = 2; link < LINK_COUNT; link++) begin
        env.peer[link].rate   = round % 2 == 0 ? 1000 : 300;
        env.peer[link].budget = round % 2 == 0 ? 80 : -1;
      end
      cycles(1000);
    end
    drain(6000);
    checked = 0;
    skipped = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      checked += env.view[link].replays_checked;
      skipped += env.view[link].skips_checked;
    end
    efe_log::note($sformatf("peer window %0d: %0d replays checked flit by flit, %0d flagged flits skipped", sack_window, checked, skipped));
    if (checked < 4 || skipped < 1) begin
      efe_log::error("the run checked too few replays against the stored selective flags");
    end
    if (sack_window == 128) begin
      stale_flags_after_wrap();
    end
    read_counters();
  endtask

  // Link 1 stores flags, its peer then acknowledges only in data flits while
  // the sequence wraps, and a later replay must not use the old flags.
  task automatic stale_flags_after_wrap();
    int unsigned first;
    longint      start;
    int          checked;
    bit          use_link [PORT_COUNT][LINK_COUNT];
    longint      start_link0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      use_link[0][link] = link == 0;
      use_link[1][link] = link == 1;
    end
    env.send_config(CMD_REPLAY_TIMEOUT, 1, 128);
    sync0(0);
    wait_until_quiet(1, 2000);
    checked = env.view[1].replays_checked;

    // a hole, with the flits behind it flagged
    first = env.view[1].next_seq;
    env.down[1].drop_seq[int'(seq_add(first, 3))] = 1;
    for (int index = 0; index < 20; index++) begin
      void'(env.send_event(0, 1));
    end
    cycles(80);
    if (!env.view[1].sack_held || env.view[1].sack_base != seq_add(first, 3)) begin
      efe_log::error($sformatf("link 1: no selective flags stored for the hole at flit %0d", seq_add(first, 3)));
    end
    env.up[1].drop_ack_only = 1000000000;
    env.peer[1].rate        = 1000;
    env.peer[1].budget      = -1;

    // A full turn of the sequence, with link 0 fed from the other port so
    // that its sequence wraps in the same time.
    for (int port = 0; port < PORT_COUNT; port++) begin
      flows_of_links(port, use_link[port]);
      env.gen_rate[port]   = 1000;
      env.gen_budget[port] = 66000;
    end
    start       = env.link_events[1];
    start_link0 = env.link_events[0];
    while ((env.link_events[1] - start < 65400 || env.link_events[0] - start_link0 < 65600) && env.cycle < cycle_limit - 5000) begin
      tick();
    end
    if (env.link_events[0] - start_link0 < 65600) begin
      efe_log::error($sformatf("link 0: only %0d of 65600 events for a full turn of the sequence", env.link_events[0] - start_link0));
    end
    env.gen_budget[0] = 0;
    env.gen_budget[1] = 0;
    cycles(100);

    // Single events bring the next sequence number to just below the old
    // base, so that the old flags would line up with the new outstanding flits.
    first = seq_add(first, 1);
    while (seq_diff(first, env.view[1].next_seq) != 0 && seq_diff(first, env.view[1].next_seq) < 1024 && env.cycle < cycle_limit - 5000) begin
      void'(env.send_event(0, 1));
      cycles(12);
    end
    cycles(100);

    // a second hole
    first = env.view[1].next_seq;
    env.down[1].drop_seq[int'(seq_add(first, 1))] = 1;
    for (int index = 0; index < 30; index++) begin
      void'(env.send_event(0, 1));
    end
    start = env.cycle;
    while (env.view[1].replays_checked < checked + 2 && env.cycle - start < 2000) begin
      tick();
    end
    if (env.view[1].replays_checked < checked + 2) begin
      efe_log::error("link 1: the replays around the sequence wrap were not both checked");
    end
    env.up[1].drop_ack_only = 0;
    drain(3000);
  endtask

  // configuration in mid-traffic
  task automatic test_config();
    longint start;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, 16, 0, 0);
    end
    standard_flows();
    traffic(300, 300);
    env.gen_flows[1].clear();
    for (int flow = 64; flow < FLOWS; flow++) begin
      env.gen_flows[1].push(flow);
    end
    cycles(500);

    // rejected packets
    env.send_config(CMD_CREDIT_LIMIT, 0, 0);
    env.send_config(CMD_CREDIT_LIMIT, 1, 257);
    env.send_config(CMD_CREDIT_LIMIT, 4, 10);
    env.send_config(CMD_CREDIT_LIMIT, 2, 517);
    env.send_config(CMD_REPLAY_TIMEOUT, 0, 15);
    env.send_config(CMD_REPLAY_TIMEOUT, 1, 65636);
    env.send_config(CMD_ACK_INTERVAL, 0, 15);
    env.send_config(CMD_ACK_INTERVAL, 5, 100);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 0);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 256);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 2, 8);
    env.send_config(CMD_TX_CREDIT_LIMIT, 0, 0);
    env.send_config(CMD_TX_CREDIT_LIMIT, 0, 256);
    env.send_config(CMD_FLOW_WRITE, 9, flow_value(16'hFFFF, 2, 0, 1));
    env.send_config(CMD_FLOW_WRITE, 10, flow_value(16'hFFFE, 3, 0, 0));
    env.send_config(CMD_RESTART_LINK, 4, 0);
    env.send_config(CMD_READ_COUNTER, 12, 0);
    void'(env.send_event(0, 9));
    void'(env.send_event(0, 10));
    cycles(200);

    // flow writes in order with the sched0_in events around them
    for (int round = 0; round < 4; round++) begin
      for (int flow = 40; flow < 48; flow++) begin
        void'(env.send_event(0, flow));
        env.send_config(CMD_FLOW_WRITE, flow, flow_value(16'h3000 + round * 64 + flow, (flow + round + 1) % LINK_COUNT, round % 4, 1));
        void'(env.send_event(0, flow));
        void'(env.send_event(0, flow));
      end
      env.send_config(CMD_FLOW_WRITE, 48, flow_value(16'h3100, 1, 0, 0));
      void'(env.send_event(0, 48));
      env.send_config(CMD_FLOW_WRITE, 48, flow_value(16'h3101 + round, 2, 0, 1));
      void'(env.send_event(0, 48));
      // sched1_in races these writes, which keep the link
      env.send_config(CMD_FLOW_WRITE, 70 + round, flow_value(16'h3200 + round, (70 + round) % LINK_COUNT, 1, 1));
      cycles(100);
    end
    sync0(0);

    // credit_limit below the outstanding count
    env.peer[3].stall = 1;
    start = env.cycle;
    while (seq_diff(env.view[3].next_seq, env.peer[3].head) < 60 && env.cycle - start < 4000) begin
      tick();
    end
    if (seq_diff(env.view[3].next_seq, env.peer[3].head) < 60) begin
      efe_log::error("link 3: fewer than 60 flits outstanding while the peer held its acknowledgments");
    end
    env.send_config(CMD_CREDIT_LIMIT, 3, 20);
    sync0(0);
    cycles(300);
    env.peer[3].stall = 0;
    cycles(600);
    env.send_config(CMD_CREDIT_LIMIT, 3, 256);
    sync0(0);

    // egress limit changes with credits in use
    env.scheduler[0].hold = 1;
    cycles(200);
    if (env.scheduler[0].in_use != 16) begin
      efe_log::error($sformatf("egress port 0: %0d credits in use, 16 expected", env.scheduler[0].in_use));
    end
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 4);
    cycles(30);
    env.scheduler[0].hold = 0;
    cycles(600);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 40);
    cycles(30);
    env.scheduler[0].hold = 1;
    cycles(400);
    if (env.scheduler[0].in_use <= 16) begin
      efe_log::error($sformatf("egress port 0: only %0d credits in use after the limit rose to 40", env.scheduler[0].in_use));
    end
    env.scheduler[0].hold = 0;
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 16);
    cycles(200);

    // transmit credit limit changes with credits in use
    env.tx_control[1].hold = 1;
    cycles(300);
    if (env.tx_control[1].in_use != 8) begin
      efe_log::error($sformatf("link 1: %0d transmit credits in use, 8 expected", env.tx_control[1].in_use));
    end
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, 3);
    env.tx_control[1].hold = 0;
    sync0(0);
    cycles(400);
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, 12);
    sync0(0);
    cycles(50);
    env.tx_control[1].hold = 1;
    cycles(400);
    if (env.tx_control[1].in_use <= 8) begin
      efe_log::error($sformatf("link 1: only %0d transmit credits in use after the limit rose to 12", env.tx_control[1].in_use));
    end
    env.tx_control[1].hold = 0;

    // credit pulses with nothing in use are ignored, so the limits still hold afterwards
    drain(4000);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].spurious = 3;
    end
    env.scheduler[0].spurious = 3;
    env.scheduler[1].spurious = 3;
    cycles(20);
    env.scheduler[0].hold = 1;
    env.scheduler[1].hold = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold = 1;
    end
    traffic(300, 300);
    env.gen_flows[1].clear();
    for (int flow = 64; flow < FLOWS; flow++) begin
      env.gen_flows[1].push(flow);
    end
    cycles(300);
    env.scheduler[0].hold = 0;
    env.scheduler[1].hold = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.tx_control[link].hold = 0;
    end

    // accepted timer writes
    env.send_config(CMD_REPLAY_TIMEOUT, 0, 64);
    env.send_config(CMD_ACK_INTERVAL, 0, 64);
    env.send_config(CMD_REPLAY_TIMEOUT, 1, 65535);
    cycles(500);
    drain(4000);

    // credit_limit reached by back-to-back flits
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.send_config(CMD_CREDIT_LIMIT, link, 4);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      int unsigned first;
      wait_until_quiet(link, 2000);
      first = env.view[link].next_seq;
      env.peer[link].stall = 1;
      for (int index = 0; index < 10; index++) begin
        void'(env.send_event(0, link));
      end
      cycles(100);
      if (seq_diff(env.view[link].next_seq, first) != 4) begin
        efe_log::error($sformatf("link %0d: %0d new flits sent against credit_limit 4 with nothing acknowledged", link, seq_diff(env.view[link].next_seq, first)));
      end
      env.peer[link].stall = 0;
      wait_until_quiet(link, 2000);
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.send_config(CMD_CREDIT_LIMIT, link, 256);
    end
    sync0(0);
    drain(4000);

    // TX_CREDIT_LIMIT past link 3 is rejected, whatever its low index bits
    env.send_config(CMD_TX_CREDIT_LIMIT, 4, 1);
    env.send_config(CMD_TX_CREDIT_LIMIT, 5, 1);
    env.send_config(CMD_TX_CREDIT_LIMIT, 6, 1);
    env.send_config(CMD_TX_CREDIT_LIMIT, 255, 1);
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      int unsigned first;
      int          limit;
      wait_until_quiet(link, 2000);
      first = env.view[link].next_seq;
      limit = env.tx_limit[link].most(env.cycle, env.emerged0);
      env.tx_control[link].hold = 1;
      for (int index = 0; index < limit + 4; index++) begin
        void'(env.send_event(0, link));
      end
      cycles(100);
      if (seq_diff(env.view[link].next_seq, first) != limit || env.tx_control[link].in_use != limit) begin
        efe_log::error($sformatf("link %0d: %0d new flits and %0d transmit credits in use with credits withheld, %0d expected",
                                 link, seq_diff(env.view[link].next_seq, first), env.tx_control[link].in_use, limit));
      end
      env.tx_control[link].hold = 0;
      wait_until_quiet(link, 2000);
    end
    drain(4000);
    read_counters();
  endtask

  // reset in mid-traffic, and resets of minimum length from random states
  task automatic test_reset();
    longint rise;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, 64, 0, 300);
    end
    standard_flows();

    // every counter well away from zero before the reset
    for (int index = 0; index < 70; index++) begin
      env.send_config(8'h00, index, 0);
      void'(env.send_event(1, 300));
    end
    traffic(500, 500);
    cycles(1000);
    drain(4000);
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, 64, 0, 0);
      env.send_config(CMD_REPLAY_TIMEOUT, link, 16);
    end
    sync0(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.down[link].cut = 1;
      void'(env.send_event(0, link));
      void'(env.send_event(1, 4 + link));
    end
    cycles(1500);
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.down[link].cut = 0;
    end
    drain(3000);
    read_counters();

    // the reset comes while links 0 and 1 replay the flits that they lost
    traffic(500, 500);
    cycles(1000);
    env.down[0].cut = 1;
    env.down[1].cut = 1;
    cycles(300 + env.random.below(200));

    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        reset_engine(8 + env.random.below(5), 1);
      end
      else begin
        env.start_scramble();
        cycles(200 + env.random.below(300));
        reset_engine(8, 1);
      end
      env.no_replay = 1;
      rise = env.reset_rise;
      cycles(24);
      if (env.last_taken[0] < 0 || env.last_taken[1] < 0) begin
        efe_log::error($sformatf("ingress: the words offered from cycle %0d were not taken by cycle %0d", rise + 4, env.cycle));
      end
      efe_log::note($sformatf("reset released in cycle %0d: first words taken in cycles %0d and %0d, first flit into link 0 in cycle %0d",
                              rise, env.last_taken[0], env.last_taken[1], env.first_rx_flit[0]));
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (env.first_rx_flit[link] < 0 || env.first_rx_flit[link] > rise + 12) begin
          efe_log::error($sformatf("link %0d: no receive credit to send the first flit by cycle %0d", link, rise + 12));
        end
      end
      for (int link = 0; link < LINK_COUNT; link++) begin
        fabric(link, 8, 64, 0, 0);
      end
      standard_flows();
      traffic(500, 500);
      cycles(round == 0 ? 2000 : 800);
      drain(4000);
      if (round == 0) begin
        read_counters();
      end
      else begin
        read_counter(0);
        read_counter(1);
        read_counter(2 + round);
        read_counter(6 + round);
      end
    end
  endtask

  // restart of one link while the others keep running, once on a quiet
  // link and once during a replay
  task automatic test_restart();
    bit use_link [LINK_COUNT];
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 8, 32, 0, 10);
    end
    standard_flows();
    traffic(400, 400);
    cycles(1500);

    for (int round = 0; round < 2; round++) begin
      int     target;
      int     replays;
      longint start;
      target = round == 0 ? 1 : 3;
      for (int link = 0; link < LINK_COUNT; link++) begin
        use_link[link] = link != target;
      end
      env.peer[target].budget = 0;
      flows_of_links(0, use_link);
      flows_of_links(1, use_link);
      if (round == 0) begin
        wait_until_quiet(target, 5000);
      end
      else begin
        // the flits of 120 events are lost, and the link replays them
        env.send_config(CMD_REPLAY_TIMEOUT, target, 32);
        sync0(0);
        wait_until_quiet(target, 5000);
        env.down[target].cut = 1;
        replays = env.view[target].replays;
        for (int index = 0; index < 120; index++) begin
          void'(env.send_event(0, target));
        end
        start = env.cycle;
        while ((env.view[target].replays < replays + 2 || env.expect_link[target].size() > 0) && env.cycle - start < 2000) begin
          tick();
        end
        cycles(env.random.range(10, 60));
        if (env.view[target].replays < replays + 2) begin
          efe_log::error($sformatf("link %0d: no replay of the lost flits", target));
        end
      end

      // The peer restarts once the fabric has drained. In the second round
      // the link is out of transmit credits across the restart, so events
      // wait before the packet, to be dropped, and behind it, to start the
      // new sequence.
      env.link_blocked[target] = 1;
      env.peer[target].silent  = 1;
      if (round == 1) begin
        longint last;
        env.tx_control[target].hold = 1;
        last = env.send_event(1, target);
        last = env.send_event(1, target);
        start = env.cycle;
        while (!env.records.exists((longint'(1) << 40) | last) && env.cycle - start < 200) begin
          tick();
        end
        for (int index = 0; index < 4; index++) begin
          void'(env.send_event(0, target));
        end
      end
      env.send_config(CMD_RESTART_LINK, target, 0);
      if (round == 1) begin
        for (int index = 0; index < 6; index++) begin
          void'(env.send_event(0, target));
        end
        cycles(40);
        env.down[target].cut        = 0;
        env.tx_control[target].hold = 0;
      end
      sync0(0);
      cycles(64);
      if (round == 1) begin
        if (env.expect_link[target].size() != 0 || env.view[target].next_seq != 6) begin
          efe_log::error($sformatf("link %0d: %0d of the 6 events behind the restart packet sent, %0d still wait",
                                   target, env.view[target].next_seq, env.expect_link[target].size()));
        end
        efe_log::note($sformatf("link %0d: events behind the restart packet sent as flits 0 to 5, %0d of the 6 before it dropped",
                                target, env.restart_drops[target]));
      end
      env.down[target].cut = 0;
      env.restart_link_models(target);
      replay_after_restart(target);
      fabric(target, 8, 32, 0, 10);
      env.send_config(CMD_REPLAY_TIMEOUT, target, 1024);
      env.peer[target].rate   = 400;
      env.peer[target].budget = -1;
      all_flows(0);
      all_flows(1);
      cycles(1500);
    end
    drain(5000);
    read_counters();
  endtask

  // Flit f of the new sequence is lost and the peer flags the eleven flits
  // behind it. The replay must resend f alone, whatever flags the link
  // held before its restart.
  task automatic replay_after_restart(int link);
    int unsigned first;
    int          checked;
    longint      start;
    fabric(link, 8, 0, 0, 0);
    env.send_config(CMD_REPLAY_TIMEOUT, link, 200);
    sync0(0);
    wait_until_quiet(link, 2000);

    first   = env.view[link].next_seq;
    checked = env.view[link].replays_checked;
    env.down[link].drop_seq[int'(first)] = 1;
    for (int index = 0; index < 12; index++) begin
      void'(env.send_event(0, link));
    end
    cycles(80);
    if (!env.view[link].sack_held || env.view[link].sack_base != first) begin
      efe_log::error($sformatf("link %0d: no flags stored for the hole at flit %0d after the restart", link, first));
    end

    start = env.cycle;
    while (env.peer[link].head != seq_add(first, 12) && env.cycle - start < 1000) begin
      tick();
    end
    if (env.peer[link].head != seq_add(first, 12)) begin
      efe_log::error($sformatf("link %0d: flit %0d lost after the restart was never resent", link, first));
    end
    else if (env.view[link].replays_checked - checked != 1) begin
      efe_log::error($sformatf("link %0d: %0d replays checked after the restart, 1 expected", link, env.view[link].replays_checked - checked));
    end
  endtask

  // ===========================================================================
  // Stored flags across a reset
  // ===========================================================================
  localparam int RESET_OLD_FLITS = 60;
  localparam int RESET_NEW_FLITS = 16;
  localparam int RESET_LOST      = 3;
  localparam int RESET_TIMEOUT   = 128;

  // The old stream of each link lost flit 0, so its peer flags the flits
  // behind it against cumulative acknowledgment 16'hFFFF. A train of those
  // acknowledgment-only flits fills the last cycles before rst_n falls, and
  // the receive buses keep the last one through the reset. After the reset
  // every acknowledgment-only flit of the peers is lost, so the first replay
  // holds no flags and must resend each new flit, the lost ones among them,
  // although the old flags would mark them.
  task automatic resetflags_round(int length);
    int unsigned                old_flits    [LINK_COUNT];
    flit_t                      train        [LINK_COUNT];
    bit [RESET_NEW_FLITS-1:0]   lost         [LINK_COUNT];
    bit [RESET_NEW_FLITS-1:0]   resent       [LINK_COUNT];
    longint                     first_replay [LINK_COUNT];
    bit                         checked      [LINK_COUNT];
    longint                     start;
    bit                         done;

    // old stream, flit 0 lost
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.down[link].drop_seq[0] = 1;
      env.send_config(CMD_FLOW_WRITE, link, flow_value(standard_tag(link), link, 0, 1));
      old_flits[link] = env.random.range(RESET_NEW_FLITS + 4, RESET_OLD_FLITS);
    end
    for (int index = 0; index < RESET_OLD_FLITS; index++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (index < old_flits[link]) begin
          void'(env.send_event(0, link));
        end
      end
    end
    start = env.cycle;
    done  = 0;
    while (!done && env.cycle - start < 1000) begin
      tick();
      done = 1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        done = done && env.view[link].next_seq == old_flits[link];
      end
    end
    cycles(60);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.peer[link].head != 0 || env.peer[link].held.num() != old_flits[link] - 1 || !env.up[link].empty()
          || env.rx_control[link].queue.size() != 0 || env.rx_control[link].credits != RX_CREDITS) begin
        efe_log::error($sformatf("bench: link %0d's peer holds %0d of flits 1 to %0d before the reset, with %0d receive credits",
                                 link, env.peer[link].held.num(), old_flits[link] - 1, env.rx_control[link].credits));
      end
    end

    // train up to the cycle before rst_n falls
    for (int link = 0; link < LINK_COUNT; link++) begin
      train[link] = ack_only_make(16'hFFFF, env.peer[link].current_flags());
      for (int index = 0; index < RX_CREDITS; index++) begin
        env.rx_control[link].enqueue(train[link]);
      end
    end
    for (int index = 0; index < RX_CREDITS; index++) begin
      tick();
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (!env.rx_valid[link] || env.rx_flit[link] != train[link]) begin
          efe_log::error($sformatf("bench: acknowledgment-only flit %0d of the train is not on link %0d receive in cycle %0d", index, link, env.cycle));
        end
      end
    end
    env.hold_rx_flit = 1;
    env.start_reset(length, 0);
    wait_reset();
    env.hold_rx_flit = 0;

    // new stream with RESET_LOST flits lost after the first
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.up[link].drop_ack_only = 1000000;
      lost[link] = '0;
      while ($countones(lost[link]) < RESET_LOST) begin
        lost[link][env.random.range(1, RESET_NEW_FLITS - 1)] = 1'b1;
      end
      for (int seq = 0; seq < RESET_NEW_FLITS; seq++) begin
        if (lost[link][seq]) begin
          env.down[link].drop_seq[seq] = 1;
        end
      end
      env.send_config(CMD_FLOW_WRITE, link, flow_value(standard_tag(link), link, 0, 1));
      env.send_config(CMD_REPLAY_TIMEOUT, link, RESET_TIMEOUT);
      resent[link]       = '0;
      first_replay[link] = -1;
      checked[link]      = 0;
    end
    for (int index = 0; index < RESET_NEW_FLITS; index++) begin
      for (int link = 0; link < LINK_COUNT; link++) begin
        void'(env.send_event(0, link));
      end
    end

    // The next replay comes at least replay_timeout cycles after the first
    // one ends, so the first is judged alone 16 cycles short of that.
    start = env.cycle;
    done  = 0;
    while (!done && env.cycle - start < 2000) begin
      tick();
      done = 1;
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (checked[link]) begin
          continue;
        end
        if (first_replay[link] < 0 && env.view[link].replays > 0) begin
          first_replay[link] = env.cycle;
          if (env.view[link].next_seq != RESET_NEW_FLITS || env.down[link].drop_seq.num() != 0) begin
            efe_log::error($sformatf("link %0d: replay with %0d of %0d new flits sent and %0d of %0d losses taken",
                                     link, env.view[link].next_seq, RESET_NEW_FLITS, RESET_LOST - env.down[link].drop_seq.num(), RESET_LOST));
          end
        end
        if (first_replay[link] >= 0 && env.view[link].replays == 1 && env.tx_valid[link] && !flit_is_ack_only(env.tx_flit[link])
            && flit_seq(env.tx_flit[link]) < RESET_NEW_FLITS) begin
          resent[link][flit_seq(env.tx_flit[link])] = 1'b1;
        end
        if (first_replay[link] >= 0 && env.cycle - first_replay[link] >= RESET_TIMEOUT - 16) begin
          check_reset_replay(link, lost[link], resent[link], first_replay[link]);
          checked[link] = 1;
        end
        done = done && checked[link];
      end
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (!checked[link]) begin
        efe_log::error($sformatf("link %0d: no replay of the flits lost after the reset within %0d cycles", link, env.cycle - start));
      end
      env.up[link].drop_ack_only = 0;
    end
    drain(3000);
  endtask

  // With no flags stored, the first replay resends flits 0 to N - 1. A
  // lost flit left out is reported ahead of any other.
  task automatic check_reset_replay(int link, bit [RESET_NEW_FLITS-1:0] lost, bit [RESET_NEW_FLITS-1:0] resent, longint replay);
    int    missing;
    string kind;
    missing = -1;
    for (int seq = RESET_NEW_FLITS - 1; seq >= 0; seq--) begin
      if (!resent[seq] && (missing < 0 || lost[seq] || !lost[missing])) begin
        missing = seq;
      end
    end
    if (missing >= 0) begin
      kind = lost[missing] ? "lost" : "outstanding";
      efe_log::error($sformatf("link %0d: the first replay after the reset (cycle %0d) left out %s flit %0d, with no acknowledgment-only flit on link%0d_rx since the reset",
                               link, replay, kind, missing, link));
    end
    if (env.peer[link].head != RESET_NEW_FLITS) begin
      efe_log::error($sformatf("link %0d: the peer has released %0d of the %0d new flits after the first replay, flit %0d never arrived",
                               link, env.peer[link].head, RESET_NEW_FLITS, env.peer[link].head));
    end
  endtask

  task automatic test_resetflags();
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        fresh_reset();
      end
      resetflags_round(round == 0 ? 8 : env.random.range(8, 12));
    end
    read_counters();
  endtask

  // ===========================================================================
  // Link restarts against links that cannot send
  // ===========================================================================
  // reset with nothing offered after it
  task automatic fresh_reset();
    env.start_reset(12, 0);
    wait_reset();
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
    end
  endtask

  task automatic wait_ingress(int limit);
    longint start;
    start = env.cycle;
    while ((env.ingress[0].size() > 0 || env.ingress[1].size() > 0) && env.cycle - start < limit) begin
      tick();
    end
  endtask

  // transfer cycle of the next RESTART_LINK, or -1
  task automatic wait_restart(int link, int limit, output longint taken);
    longint start;
    longint previous;
    previous = env.restart_cycle[link];
    start    = env.cycle;
    while (env.restart_cycle[link] == previous && env.cycle - start < limit) begin
      tick();
    end
    taken = env.restart_cycle[link] == previous ? -1 : env.restart_cycle[link];
    if (taken < 0) begin
      efe_log::error($sformatf("sched0_in: the RESTART_LINK of link %0d was not taken within %0d cycles", link, limit));
    end
  endtask

  // until the link's events have left
  task automatic wait_link_sent(int link, int limit);
    longint start;
    start = env.cycle;
    while ((env.expect_link[link].size() > 0 || env.expect_link[LINK_COUNT + link].size() > 0 || env.ingress[0].size() > 0)
           && env.cycle - start < limit) begin
      tick();
    end
  endtask

  // flit of link 3's peer, placed by the test
  function automatic flit_t probe_flit(int unsigned seq);
    event_t body;
    body[111:104] = MARK_PEER | 8'd3;
    body[103:96]  = 8'hEE;
    body[95:64]   = 32'hE000 + seq;
    body[63:0]    = env.random.wide();
    return flit_make(body, 16'h0333, seq, 16'hFFFF);
  endfunction

  // Link 2's peer is silent, as an engine held in reset, and credit_limit 4
  // lets four events leave. The rest wait at the head of sched0_in until
  // the restart drops them.
  task automatic stuck_silent_peer(int events, int behind);
    longint      restart;
    longint      start;
    longint      flits;
    int          held;
    held = events - 4;
    env.restart_ready_check = 1;
    env.send_config(CMD_FLOW_WRITE, 2, flow_value(16'h0222, 2, 0, 1));
    env.send_config(CMD_FLOW_WRITE, 0, flow_value(16'h0100, 0, 0, 1));
    env.send_config(CMD_CREDIT_LIMIT, 2, 4);
    wait_ingress(100);
    cycles(20);

    env.link_blocked[2] = 1;
    env.peer[2].silent  = 1;
    for (int index = 0; index < events; index++) begin
      void'(env.send_event(0, 2));
    end
    start = env.cycle;
    while (env.ingress[0].size() > 0 && env.cycle - start < 200) begin
      tick();
    end
    cycles(60);
    if (env.view[2].next_seq != 4 || env.expect_link[2].size() != held || env.ingress[0].size() != 0) begin
      efe_log::error($sformatf("link 2: %0d of %0d events sent, %0d taken and waiting, 4 and %0d expected",
                               env.view[2].next_seq, events, env.expect_link[2].size(), held));
    end

    env.restart_wait_worst = -1;
    env.send_config(CMD_RESTART_LINK, 2, 0);
    for (int index = 0; index < behind; index++) begin
      void'(env.send_event(0, 0));
    end
    wait_restart(2, 2000, restart);
    if (restart < 0) begin
      return;
    end
    if (env.restart_wait_worst >= 0) begin
      efe_log::note($sformatf("link 2: RESTART_LINK behind %0d held events taken in cycle %0d, %0d cycles after it first waited with ready low",
                              held, restart, env.restart_wait_worst));
    end
    else if (held > 8) begin
      efe_log::error($sformatf("link 2: RESTART_LINK behind %0d held events taken in cycle %0d without waiting for a full queue", held, restart));
    end
    else begin
      efe_log::note($sformatf("link 2: RESTART_LINK behind %0d held events taken in cycle %0d without waiting", held, restart));
    end

    // held events dropped
    wait_link_sent(0, 1000);
    if (env.expect_link[0].size() != 0 || env.view[0].next_seq != behind) begin
      efe_log::error($sformatf("link 0: %0d of the %0d events behind the restart packet sent", env.view[0].next_seq, behind));
    end
    if (env.restart_drops[2] != held || env.expect_link[2].size() != 0) begin
      efe_log::error($sformatf("link 2: %0d held events dropped by the restart and %0d still wait, %0d and 0 expected",
                               env.restart_drops[2], env.expect_link[2].size(), held));
    end

    // The old stream would be replayed within 1024 cycles.
    while (env.cycle < restart + RESTART_TX_PIN) begin
      tick();
    end
    flits = env.tx_data_flits[2];
    cycles(1100);
    if (env.tx_data_flits[2] != flits) begin
      efe_log::error($sformatf("link 2: %0d data flits sent in the 1100 cycles after the restart", env.tx_data_flits[2] - flits));
    end

    // peer out of reset
    env.restart_link_models(2);
    void'(env.send_event(0, 2));
    wait_link_sent(2, 500);
    if (env.view[2].next_seq != 1) begin
      efe_log::error($sformatf("link 2: %0d flits sent on the restarted link, flit 0 alone expected", env.view[2].next_seq));
    end
    wait_until_quiet(2, 2000);
    read_counter(1);
  endtask

  // Link 2 replays two flits its peer never acknowledges, while four link-0
  // events wait at the head of sched0_in for link 0's stalled peer.
  task automatic stuck_stalled_link();
    longint      restart;
    longint      start;
    longint      flits;
    int          replays;
    env.send_config(CMD_FLOW_WRITE, 0, flow_value(16'h0100, 0, 0, 1));
    env.send_config(CMD_FLOW_WRITE, 2, flow_value(16'h0222, 2, 0, 1));
    env.send_config(CMD_CREDIT_LIMIT, 0, 4);
    env.send_config(CMD_REPLAY_TIMEOUT, 2, 50);
    wait_ingress(100);
    cycles(20);

    // Lane 2 releases three events first, so that its restart can be seen.
    env.peer[2].rate   = 1000;
    env.peer[2].budget = 3;
    wait_until_quiet(2, 500);

    env.link_blocked[2] = 1;
    env.peer[2].silent  = 1;
    void'(env.send_event(0, 2));
    void'(env.send_event(0, 2));
    wait_link_sent(2, 200);
    env.peer[0].stall = 1;
    for (int index = 0; index < 8; index++) begin
      void'(env.send_event(0, 0));
    end
    wait_ingress(200);
    cycles(200);
    if (env.view[2].next_seq != 2 || env.view[0].next_seq != 4 || env.expect_link[0].size() != 4) begin
      efe_log::error($sformatf("links 2 and 0: %0d and %0d flits sent with %0d link-0 events waiting, 2, 4 and 4 expected",
                               env.view[2].next_seq, env.view[0].next_seq, env.expect_link[0].size()));
    end
    if (env.view[2].replays == 0) begin
      efe_log::error("link 2: no replay of its unacknowledged flits before the restart");
    end

    env.send_config(CMD_RESTART_LINK, 2, 0);
    wait_restart(2, 200, restart);
    if (restart < 0) begin
      return;
    end
    while (env.cycle < restart + RESTART_TX_PIN) begin
      tick();
    end
    flits   = env.tx_data_flits[2];
    replays = env.view[2].replays;
    cycles(1500);
    if (env.tx_data_flits[2] != flits || env.view[2].replays != replays) begin
      efe_log::error($sformatf("link 2: %0d data flits and %0d replays in the 1500 cycles after the restart, none expected",
                               env.tx_data_flits[2] - flits, env.view[2].replays - replays));
    end
    if (env.expect_link[0].size() != 4) begin
      efe_log::error($sformatf("link 0: %0d events waiting while its peer holds its acknowledgments, 4 expected", env.expect_link[0].size()));
    end

    // A lane still at head 3 would drop the peer's new flits 0 and 1.
    env.restart_link_models(2);
    env.peer[2].rate   = 1000;
    env.peer[2].budget = 2;
    wait_until_quiet(2, 1000);

    env.peer[0].stall = 0;
    wait_link_sent(0, 1000);
    if (env.expect_link[0].size() != 0) begin
      efe_log::error($sformatf("link 0: %0d events still wait after its peer acknowledged again", env.expect_link[0].size()));
    end
    drain(3000);
    read_counter(1);
    read_counter(8);
  endtask

  // Link-2 events held behind link 0's stalled events are dropped and
  // counted only when the lookup reaches them, after link 0 moves again.
  task automatic stuck_behind_stall();
    longint      restart;
    env.send_config(CMD_FLOW_WRITE, 0, flow_value(16'h0100, 0, 0, 1));
    env.send_config(CMD_FLOW_WRITE, 2, flow_value(16'h0222, 2, 0, 1));
    env.send_config(CMD_CREDIT_LIMIT, 0, 4);
    wait_ingress(100);
    cycles(20);

    env.link_blocked[2] = 1;
    env.peer[2].silent  = 1;
    env.peer[0].stall   = 1;
    for (int index = 0; index < 8; index++) begin
      void'(env.send_event(0, 0));
    end
    for (int index = 0; index < 3; index++) begin
      void'(env.send_event(0, 2));
    end
    wait_ingress(200);
    cycles(100);
    if (env.view[0].next_seq != 4 || env.expect_link[0].size() != 4 || env.expect_link[2].size() != 3) begin
      efe_log::error($sformatf("links 0 and 2: %0d link-0 flits sent, %0d and %0d events waiting, 4, 4 and 3 expected",
                               env.view[0].next_seq, env.expect_link[0].size(), env.expect_link[2].size()));
    end

    env.send_config(CMD_RESTART_LINK, 2, 0);
    void'(env.send_event(0, 2));
    wait_restart(2, 200, restart);
    if (restart < 0) begin
      return;
    end
    read_counter(1);

    env.peer[0].stall = 0;
    wait_link_sent(0, 1000);
    cycles(100);
    if (env.restart_drops[2] != 3 || env.view[2].next_seq != 1) begin
      efe_log::error($sformatf("link 2: %0d held events dropped and %0d flits of the new stream sent, 3 and 1 expected",
                               env.restart_drops[2], env.view[2].next_seq));
    end

    // peer out of reset
    env.restart_link_models(2);
    drain(3000);
    read_counter(1);
  endtask

  // Two restarts of other links, back to back, while the queue is full of
  // events for link 0's stalled peer. A restart that took a queue entry
  // would leave the second one waiting until link 0 moves.
  task automatic stuck_two_restarts();
    longint      restart;
    env.restart_ready_check = 1;
    env.send_config(CMD_FLOW_WRITE, 0, flow_value(16'h0100, 0, 0, 1));
    env.send_config(CMD_CREDIT_LIMIT, 0, 4);
    wait_ingress(100);
    cycles(20);

    env.peer[0].stall = 1;
    for (int index = 0; index < 14; index++) begin
      void'(env.send_event(0, 0));
    end
    cycles(200);
    if (env.view[0].next_seq != 4 || env.expect_link[0].size() != 10 || env.ingress[0].size() != 0) begin
      efe_log::error($sformatf("link 0: %0d flits sent and %0d events taken and waiting, 4 and 10 expected",
                               env.view[0].next_seq, env.expect_link[0].size()));
    end

    for (int link = 1; link < LINK_COUNT; link += 2) begin
      env.link_blocked[link] = 1;
      env.peer[link].silent  = 1;
    end
    env.restart_wait_worst = -1;
    env.send_config(CMD_RESTART_LINK, 1, 0);
    env.send_config(CMD_RESTART_LINK, 3, 0);
    wait_restart(1, 100, restart);
    wait_restart(3, 100, restart);
    efe_log::note($sformatf("links 1 and 3: RESTART_LINK taken at most %0d cycles after it first waited with ready low", env.restart_wait_worst));
    if (env.expect_link[0].size() != 10) begin
      efe_log::error($sformatf("link 0: %0d events waiting across the restarts of links 1 and 3, 10 expected", env.expect_link[0].size()));
    end

    cycles(20);
    for (int link = 1; link < LINK_COUNT; link += 2) begin
      env.restart_link_models(link);
    end
    env.peer[0].stall = 0;
    drain(3000);
    read_counter(1);
  endtask

  // Link 1 replays 200 flits back to back across its restart, so that the
  // last old flit marks where the transmitter stops. Lane 3 is at head 5
  // when it restarts, and a flit 0 that follows the packet by the restart's
  // receive delay must be released.
  task automatic stuck_restart_edges();
    longint      restart;
    longint      start;
    flit_t       first;
    env.send_config(CMD_FLOW_WRITE, 1, flow_value(16'h0111, 1, 0, 1));
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, 255);
    env.send_config(CMD_REPLAY_TIMEOUT, 1, 256);
    wait_ingress(100);
    env.peer[1].rate   = 1000;
    env.peer[1].budget = 5;
    env.peer[3].rate   = 1000;
    env.peer[3].budget = 5;
    wait_until_quiet(1, 500);
    wait_until_quiet(3, 500);

    env.link_blocked[1] = 1;
    env.peer[1].silent  = 1;
    for (int index = 0; index < 200; index++) begin
      void'(env.send_event(0, 1));
    end
    start = env.cycle;
    while ((env.view[1].next_seq != 200 || env.view[1].resent < 50) && env.cycle - start < 1000) begin
      tick();
    end
    env.send_config(CMD_RESTART_LINK, 1, 0);
    for (int index = 0; index < 8; index++) begin
      void'(env.send_event(0, 1));
    end
    wait_restart(1, 100, restart);
    cycles(20);
    if (restart >= 0) begin
      if (env.restart_old_tx[1] < 0) begin
        efe_log::error("link 1: the replay was not running when the restart came");
      end
      efe_log::note($sformatf("link 1: last flit of the old stream on link1_tx in cycle t + %0d of the RESTART_LINK's transfer in cycle t, of the acknowledgment of the old lane in t + %0d",
                              env.restart_old_tx[1], env.restart_old_cum[1]));
    end

    env.link_blocked[3] = 1;
    env.peer[3].silent  = 1;
    cycles(20);
    first = probe_flit(0);
    env.send_config(CMD_RESTART_LINK, 3, 0);
    wait_restart(3, 100, restart);
    if (restart >= 0) begin
      cycles(RESTART_RX_PIN - 1);
      env.rx_control[3].enqueue(first);
      env.expect_egress[3].push({first[47:32], first[159:48]});
      cycles(40);
      if (env.expect_egress[3].size() != 0) begin
        efe_log::error($sformatf("lane 3: flit 0 on the pin %0d cycles after the restart packet was not released", RESTART_RX_PIN));
      end
    end

    // lane 3 back to head 0 for its peer
    env.send_config(CMD_RESTART_LINK, 3, 0);
    wait_restart(3, 100, restart);
    cycles(20);
    env.restart_link_models(1);
    env.restart_link_models(3);
    drain(3000);
    read_counter(1);
    read_counter(5);
  endtask

  // One restart of a blocked link inside a train of sched1_in events for
  // it, one every period cycles, with the packet offered phase cycles after
  // the sixth event. Every event taken after the packet's cycle must start
  // the new stream.
  task automatic port1_train(int link, int period, int phase, inout int lowest, inout int highest);
    longint      restart;
    longint      offered;
    longint      taken [$];
    int          after;
    offered = -1;
    for (int slot = 0; slot < 12 * period; slot++) begin
      if (slot % period == 0) begin
        void'(env.send_event(1, link));
      end
      if (slot == 5 * period + phase) begin
        env.send_config(CMD_RESTART_LINK, link, 0);
        offered = env.cycle + 1;
      end
      tick();
      if (slot % period == 0) begin
        if (env.last_taken[1] != env.cycle) begin
          efe_log::error($sformatf("sched1_in: event of the train not taken in cycle %0d, where it was offered", env.cycle));
        end
        taken.push_back(env.cycle);
      end
    end

    restart = env.restart_cycle[link];
    if (restart != offered) begin
      efe_log::error($sformatf("sched0_in: RESTART_LINK offered in cycle %0d taken in cycle %0d", offered, restart));
    end
    after = 0;
    foreach (taken[index]) begin
      int offset;
      offset  = int'(taken[index] - restart);
      after  += offset > 0;
      lowest  = offset < lowest ? offset : lowest;
      highest = offset > highest ? offset : highest;
    end
    wait_link_sent(link, 200);
    cycles(10);
    if (env.view[link].next_seq != after || env.expect_link[LINK_COUNT + link].size() != 0) begin
      efe_log::error($sformatf("link %0d: restart in cycle %0d, period %0d: %0d flits of the new stream and %0d events waiting, %0d and 0 expected",
                               link, restart, period, env.view[link].next_seq, env.expect_link[LINK_COUNT + link].size(), after));
    end
  endtask

  // Each link restarts inside sched1_in trains at every phase of a 3- and
  // a 4-cycle period. The phase that leaves a single event in port 1's
  // lookup when the restart acts catches a count of older words that is
  // off by one either way.
  task automatic stuck_port1_train();
    longint      restart;
    int          lowest;
    int          highest;
    longint      drops;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.send_config(CMD_FLOW_WRITE, link, flow_value(16'h0100 + link * 16'h0011, link, 0, 1));
    end
    sync0(0);

    lowest  = 0;
    highest = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.link_blocked[link] = 1;
      env.peer[link].silent  = 1;
      for (int period = 3; period <= 4; period++) begin
        for (int phase = 0; phase < period; phase++) begin
          port1_train(link, period, phase, lowest, highest);
        end
      end

      // both ends back to flit 0
      env.send_config(CMD_RESTART_LINK, link, 0);
      wait_restart(link, 100, restart);
      cycles(20);
      env.restart_link_models(link);
    end
    drops = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      drops += env.restart_drops[link];
    end
    efe_log::note($sformatf("links 0 to 3: 28 restarts inside sched1_in trains, events from t - %0d to t + %0d, %0d dropped",
                            -lowest, highest, drops));

    for (int link = 0; link < LINK_COUNT; link++) begin
      void'(env.send_event(1, link));
    end
    drain(3000);
    read_counter(1);
  endtask

  task automatic test_stuck();
    stuck_silent_peer(12, 10);
    fresh_reset();
    stuck_silent_peer(14, 3);
    fresh_reset();
    stuck_stalled_link();
    fresh_reset();
    stuck_behind_stall();
    fresh_reset();
    stuck_two_restarts();
    fresh_reset();
    stuck_restart_edges();
    fresh_reset();
    stuck_port1_train();
  endtask

  // ===========================================================================
  // Old stream against a closed link
  // ===========================================================================
  function automatic longint link_flits(int link);
    return env.tx_data_flits[link] + env.tx_ack_flits[link];
  endfunction

  // flit of a peer, placed by the test, with its event told apart by serial
  function automatic flit_t placed_flit(int link, int unsigned seq, int unsigned cum, int serial);
    event_t body;
    body[111:104] = MARK_PEER | 8'(link);
    body[103:96]  = 8'hDD;
    body[95:64]   = 32'hD000 + serial;
    body[63:0]    = env.random.wide();
    return flit_make(body, 16'h0400 + link, seq, cum);
  endfunction

  function automatic word_t egress_word(flit_t flit);
    return {flit[47:32], flit[159:48]};
  endfunction

  task automatic present_at(int link, flit_t flit, longint when);
    if (env.cycle >= when) begin
      efe_log::error($sformatf("bench: cycle %0d for a flit on link %0d receive has passed", when, link));
      return;
    end
    while (env.cycle < when - 1) begin
      tick();
    end
    env.rx_control[link].enqueue(flit);
    tick();
    if (!env.rx_valid[link] || env.rx_flit[link] != flit) begin
      efe_log::error($sformatf("bench: the placed flit is not on link %0d receive in cycle %0d", link, when));
    end
  endtask

  // The opening RESTART_LINK and a flit on linkI_rx in the same cycle t'.
  // Ready is high on an idle sched0_in, so both go out in the next cycle.
  task automatic open_with_flit(int link, flit_t flit, output longint open);
    env.send_config(CMD_RESTART_LINK, link, 0);
    env.rx_control[link].enqueue(flit);
    tick();
    open = env.restart_cycle[link];
    if (open != env.cycle || !env.rx_valid[link] || env.rx_flit[link] != flit) begin
      efe_log::error($sformatf("bench: opening RESTART_LINK of link %0d taken in cycle %0d, the placed flit not in the same cycle %0d",
                               link, open, env.cycle));
    end
  endtask

  // A close leaves the other three links running, so their peers keep
  // sending across it. One that reached the wrong lane would restart it
  // under its peer's stream.
  task automatic others_send(int link, int rate);
    for (int other = 0; other < LINK_COUNT; other++) begin
      if (other != link) begin
        env.peer[other].rate   = rate;
        env.peer[other].budget = rate > 0 ? -1 : 0;
      end
    end
  endtask

  // Link 1's peer acknowledged 4 of flits 0 to 9, and its acknowledgment
  // of 9 comes in cycle t + 21 of the close. A transmitter that took it
  // would hold A = 9 against N = 0, and so would hold the new events back
  // and replay flit 10 after replay_timeout. The drain outlasts
  // replay_timeout, so that replay would fall inside the closed window
  // even where the opening packet resets A.
  task automatic oldstream_ack();
    longint close;
    longint open;
    longint flits;
    longint data;
    int     timeout;
    env.send_config(CMD_FLOW_WRITE, 1, flow_value(16'h0101, 1, 0, 1));
    wait_ingress(100);
    cycles(20);
    timeout = env.replay_timeout[1].most(env.cycle, env.emerged0);
    others_send(1, 300);

    // old stream
    env.peer[1].silent = 1;
    for (int index = 0; index < 10; index++) begin
      void'(env.send_event(0, 1));
    end
    wait_link_sent(1, 200);
    cycles(20);
    env.rx_control[1].enqueue(ack_only_make(4, '0));
    cycles(20);
    if (env.view[1].next_seq != 10 || env.view[1].held_ack != 4) begin
      efe_log::error($sformatf("link 1: flits 0 to %0d sent and %0d acknowledged before the close, 9 and 4 expected",
                               seq_add(env.view[1].next_seq, -1), env.view[1].held_ack));
    end

    // close, drain, open
    env.link_blocked[1] = 1;
    env.send_config(CMD_RESTART_LINK, 1, 1);
    wait_restart(1, 100, close);
    if (close < 0) begin
      return;
    end
    flits = link_flits(1);
    present_at(1, ack_only_make(9, '0), close + 21);
    cycles(10);
    env.restart_link_models(1);
    while (env.cycle < close + 21 + timeout + 100) begin
      tick();
    end
    if (link_flits(1) != flits) begin
      efe_log::error($sformatf("link 1: %0d flits on link1_tx in %0d closed cycles, with nothing due at the close",
                               link_flits(1) - flits, env.cycle - close));
    end
    env.send_config(CMD_RESTART_LINK, 1, 0);
    wait_restart(1, 100, open);

    // new stream
    flits = link_flits(1);
    data  = env.tx_data_flits[1];
    void'(env.send_event(0, 1));
    void'(env.send_event(1, 1));
    void'(env.send_event(0, 1));
    wait_link_sent(1, 200);
    cycles(2 * timeout + 200);
    if (env.view[1].next_seq != 3 || env.tx_data_flits[1] - data != 3 || link_flits(1) - flits != 3) begin
      efe_log::error($sformatf("link 1: %0d flits on link1_tx in %0d cycles after the open, new flits up to %0d, flits 0 to 2 alone expected",
                               link_flits(1) - flits, env.cycle - open, seq_add(env.view[1].next_seq, -1)));
    end
    if (env.view[1].held_ack != 2 || env.view[1].replays != 0) begin
      efe_log::error($sformatf("link 1: acknowledgment %0d and %0d replays after the open, 2 and none expected",
                               env.view[1].held_ack, env.view[1].replays));
    end
    drain(3000);
  endtask

  // Link 0's peer sent flits 0 to 9, and its replayed copy of flit 3 comes
  // in cycle t + 21 of the close. A lane that took it would hold the old
  // event in slot 3 and flag it on link0_tx.
  task automatic oldstream_data();
    flit_t  copy;
    bit     found;
    longint start;
    longint close;
    longint open;
    longint flits;
    longint events;
    others_send(0, 300);
    events             = env.lane_events[0];
    env.peer[0].rate   = 1000;
    env.peer[0].budget = 10;
    found = 0;
    start = env.cycle;
    while ((!found || !env.link_quiet(0) || env.expect_egress[0].size() > 0) && env.cycle - start < 500) begin
      tick();
      if (env.rx_valid[0] && !flit_is_ack_only(env.rx_flit[0]) && flit_seq(env.rx_flit[0]) == 3) begin
        copy  = env.rx_flit[0];
        found = 1;
      end
    end
    if (!found || !env.link_quiet(0) || env.lane_events[0] - events != 10) begin
      efe_log::error($sformatf("link 0: %0d of the peer's flits 0 to 9 delivered and acknowledged before the close", env.lane_events[0] - events));
      return;
    end
    cycles(50);

    // close, drain, open
    env.link_blocked[0] = 1;
    env.peer[0].silent  = 1;
    env.send_config(CMD_RESTART_LINK, 0, 1);
    wait_restart(0, 100, close);
    if (close < 0) begin
      return;
    end
    flits = link_flits(0);
    present_at(0, copy, close + 21);
    cycles(10);
    env.restart_link_models(0);
    cycles(200);
    if (link_flits(0) != flits) begin
      efe_log::error($sformatf("link 0: %0d flits on link0_tx while closed, with nothing due at the close", link_flits(0) - flits));
    end
    if (env.rx_control[0].credits != RX_CREDITS) begin
      efe_log::error($sformatf("link 0: %0d of %0d receive credits back after the old flit was dropped", env.rx_control[0].credits, RX_CREDITS));
    end
    env.send_config(CMD_RESTART_LINK, 0, 0);
    wait_restart(0, 100, open);

    // new stream
    events = env.lane_events[0];
    env.peer[0].rate   = 1000;
    env.peer[0].budget = 6;
    start = env.cycle;
    while ((!env.link_quiet(0) || env.expect_egress[0].size() > 0) && env.cycle - start < 500) begin
      tick();
    end
    if (env.lane_events[0] - events != 6 || env.expect_egress[0].size() != 0) begin
      efe_log::error($sformatf("lane 0: %0d events delivered after the open, %0d still expected, the peer's new 0 to 5 alone expected",
                               env.lane_events[0] - events, env.expect_egress[0].size()));
    end
    drain(3000);
    read_counter(2);
  endtask

  // Edges of the closed window on link 2. An acknowledgment request waits
  // for a transmit credit at the close. An old flit 0 in cycle t + 4 of
  // the close carries acknowledgment 9 and stays past replay_timeout. At
  // the open, flit 0 in cycle t' is dropped and flit 0 in t' + 4 is taken.
  task automatic oldstream_edges();
    flit_t  first;
    flit_t  late;
    flit_t  taken;
    longint close;
    longint open;
    longint data;
    longint acks;
    longint first_ack;
    longint events;
    int     timeout;
    env.send_config(CMD_FLOW_WRITE, 2, flow_value(16'h0222, 2, 0, 1));
    wait_ingress(100);
    cycles(20);
    timeout = env.replay_timeout[2].most(env.cycle, env.emerged0);
    others_send(2, 300);
    env.link_blocked[2] = 1;
    env.peer[2].silent  = 1;

    // every transmit credit in use, then a release to acknowledge
    env.tx_control[2].hold = 1;
    for (int index = 0; index < 8; index++) begin
      void'(env.send_event(0, 2));
    end
    wait_link_sent(2, 200);
    first = placed_flit(2, 0, 16'hFFFF, 0);
    env.rx_control[2].enqueue(first);
    env.expect_egress[2].push(egress_word(first));
    cycles(40);
    if (env.tx_control[2].in_use != 8 || env.expect_egress[2].size() != 0) begin
      efe_log::error($sformatf("link 2: %0d transmit credits in use and %0d events waiting at the close, 8 and 0 expected",
                               env.tx_control[2].in_use, env.expect_egress[2].size()));
    end

    // closed past replay_timeout, the credits back from t + 30
    env.send_config(CMD_RESTART_LINK, 2, 1);
    wait_restart(2, 100, close);
    if (close < 0) begin
      return;
    end
    data      = env.tx_data_flits[2];
    acks      = env.tx_ack_flits[2];
    first_ack = -1;
    events    = env.lane_events[2];
    present_at(2, placed_flit(2, 0, 9, 1), close + RESTART_RX_PIN);
    while (env.cycle < close + timeout + 200) begin
      tick();
      if (env.cycle == close + 30) begin
        env.tx_control[2].hold = 0;
      end
      if (first_ack < 0 && env.tx_ack_flits[2] != acks) begin
        first_ack = env.cycle;
      end
    end
    if (env.tx_data_flits[2] != data || env.tx_ack_flits[2] - acks > 1 || env.lane_events[2] != events) begin
      efe_log::error($sformatf("link 2: %0d data and %0d acknowledgment-only flits sent and %0d events delivered in %0d closed cycles, at most 1 acknowledgment-only flit expected",
                               env.tx_data_flits[2] - data, env.tx_ack_flits[2] - acks, env.lane_events[2] - events, env.cycle - close));
    end
    else if (first_ack >= 0) begin
      efe_log::note($sformatf("link 2: the waiting acknowledgment-only flit left in cycle t + %0d of the close, transmit credits back from t + 30",
                              first_ack - close));
    end
    else begin
      efe_log::note("link 2: no acknowledgment-only flit after the close, transmit credits back from t + 30");
    end
    if (env.rx_control[2].credits != RX_CREDITS) begin
      efe_log::error($sformatf("link 2: %0d of %0d receive credits back after the old flit was dropped", env.rx_control[2].credits, RX_CREDITS));
    end

    late  = placed_flit(2, 0, 16'hFFFF, 2);
    taken = placed_flit(2, 0, 16'hFFFF, 3);
    open_with_flit(2, late, open);
    env.expect_egress[2].push(egress_word(taken));
    present_at(2, taken, open + RESTART_RX_PIN);
    void'(env.send_event(0, 2));
    void'(env.send_event(0, 2));
    wait_link_sent(2, 200);
    cycles(40);
    if (env.expect_egress[2].size() != 0 || env.lane_events[2] - events != 1 || env.view[2].next_seq != 2) begin
      efe_log::error($sformatf("link 2: %0d events delivered and %0d new flits sent after the open, flit 0 of cycle t' + %0d and flits 0 and 1 expected",
                               env.lane_events[2] - events, env.view[2].next_seq, RESTART_RX_PIN));
    end
    env.rx_control[2].enqueue(ack_only_make(1, '0));
    cycles(40);

    // both ends back to flit 0
    env.send_config(CMD_RESTART_LINK, 2, 0);
    wait_restart(2, 100, close);
    cycles(20);
    env.restart_link_models(2);
    drain(3000);
    read_counter(4);
  endtask

  task automatic test_oldstream();
    env.no_replay = 1;
    oldstream_ack();
    fresh_reset();
    oldstream_data();
    fresh_reset();
    oldstream_edges();
  endtask

  // The acknowledgment of a flit in cycle t' of the opening packet must not
  // reach efe_tx either. If it did, the new event would wait behind A = 9
  // against N = 0.
  task automatic test_openedge();
    longint close;
    longint open;
    env.send_config(CMD_FLOW_WRITE, 2, flow_value(16'h0222, 2, 0, 1));
    wait_ingress(100);
    cycles(20);
    env.link_blocked[2] = 1;
    env.peer[2].silent  = 1;
    env.send_config(CMD_RESTART_LINK, 2, 1);
    wait_restart(2, 100, close);
    cycles(100);
    open_with_flit(2, ack_only_make(9, '0), open);
    cycles(20);
    env.restart_link_models(2);
    void'(env.send_event(0, 2));
    wait_link_sent(2, 200);
    if (env.view[2].next_seq != 1) begin
      efe_log::error($sformatf("link 2: the event after the open was not sent, the acknowledgment 9 of the flit in cycle t' = %0d reached efe_tx", open));
    end
    drain(3000);
  endtask

  // ===========================================================================
  // Blocked head repeats
  // ===========================================================================
  // pin cycles of the next acknowledgment-only flits on the link
  task automatic collect_ack_only(int link, int count, int limit, ref longint found[$]);
    longint seen;
    longint start;
    found.delete();
    seen  = env.tx_ack_flits[link];
    start = env.cycle;
    while (found.size() < count && env.cycle - start < limit) begin
      tick();
      if (env.tx_ack_flits[link] != seen) begin
        seen = env.tx_ack_flits[link];
        found.push_back(env.cycle);
      end
    end
  endtask

  function automatic void check_repeat_gaps(int link, int interval, longint found[$]);
    for (int index = 1; index < found.size(); index++) begin
      if (found[index] - found[index - 1] != interval) begin
        efe_log::error($sformatf("link %0d: blocked head acknowledged %0d cycles after the last time, ack_interval %0d",
                                 link, found[index] - found[index - 1], interval));
      end
    end
  endfunction

  // period of the repeats once a new ack_interval has settled
  task automatic check_repeat_period(int link, int interval, int count);
    longint found [$];
    env.send_config(CMD_ACK_INTERVAL, link, interval);
    wait_ingress(20);
    cycles(INTERVAL_PIN_LIMIT);
    collect_ack_only(link, count + 1, (count + 2) * interval, found);
    if (found.size() < count + 1) begin
      efe_log::error($sformatf("link %0d: %0d acknowledgment-only flits of the blocked head in %0d cycles, %0d expected",
                               link, found.size(), (count + 2) * interval, count + 1));
    end
    check_repeat_gaps(link, interval, found);
  endtask

  // One egress credit frees one entry of the full release queue, so the
  // head is released and the next one, already held, is blocked again. The
  // check is placed halfway between two repeats, where a count that was not
  // cleared by the release is furthest from zero.
  task automatic check_blocked_again(int link, int interval);
    longint      found [$];
    longint      start;
    longint      released;
    longint      blocked;
    longint      due;
    int unsigned cum;
    collect_ack_only(link, 1, interval + INTERVAL_PIN_LIMIT, found);
    cycles(interval / 2);

    cum      = env.view[link].last_cum;
    released = -1;
    start    = env.cycle;
    env.scheduler[0].force_pulse = 1;
    while (released < 0 && env.cycle - start < 100) begin
      tick();
      if (env.view[link].last_cum != cum) begin
        released = env.cycle;
      end
    end
    if (released < 0) begin
      efe_log::error($sformatf("link %0d: no acknowledgment of a release within 100 cycles of an egress credit", link));
      return;
    end
    if (env.view[link].last_cum != seq_add(cum, 1)) begin
      efe_log::error($sformatf("link %0d: one egress credit moved the acknowledgment from %0d to %0d", link, cum, env.view[link].last_cum));
    end

    blocked = released - GRANT_ACK_PIN + 1;
    due     = blocked + interval + LANE_ACK_PIN;
    collect_ack_only(link, 2, 2 * interval + INTERVAL_PIN_LIMIT, found);
    if (found.size() == 0 || found[0] != due) begin
      efe_log::error($sformatf("link %0d: head blocked again in cycle %0d, first repeat on the pin in cycle %0d, %0d expected at ack_interval %0d",
                               link, blocked, found.size() == 0 ? -1 : found[0], due, interval));
    end
    else begin
      efe_log::note($sformatf("link %0d: head blocked again in cycle %0d, first repeat on the pin in cycle %0d", link, blocked, found[0]));
    end
    check_repeat_gaps(link, interval, found);
  endtask

  // ack_interval lowered under the blocked count of lane 2's head, periods
  // either side of 64, and the head blocked again after a release
  task automatic test_interval();
    longint  urgent [$];
    longint  written;
    env.send_config(CMD_ACK_INTERVAL, 2, 3000);
    wait_ingress(100);
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
    end
    env.scheduler[0].hold      = 1;
    env.scheduler[1].hold      = 1;
    env.peer[2].replay_timeout = 1000000;
    env.peer[2].rate           = 1000;
    env.peer[2].budget         = 48;
    cycles(300);
    if (env.scheduler[0].in_use + env.scheduler[1].in_use != 32) begin
      efe_log::error($sformatf("egress: %0d credits in use while lane 2 waits, 32 expected", env.scheduler[0].in_use + env.scheduler[1].in_use));
    end

    // repeats at 3000
    collect_ack_only(2, 3, 10000, urgent);
    if (urgent.size() < 3) begin
      efe_log::error($sformatf("link 2: %0d acknowledgment-only flits of the blocked head in 10000 cycles, 3 expected", urgent.size()));
      return;
    end
    check_repeat_gaps(2, 3000, urgent);

    // lowered to 50
    while (env.cycle < urgent[urgent.size() - 1] + 1000) begin
      tick();
    end
    env.send_config(CMD_ACK_INTERVAL, 2, 50);
    wait_ingress(20);
    written = env.ack_interval[2].cycles[env.ack_interval[2].cycles.size() - 1];
    collect_ack_only(2, 6, 1000, urgent);
    if (urgent.size() == 0 || urgent[0] > written + INTERVAL_PIN_LIMIT) begin
      efe_log::error($sformatf("link 2: ACK_INTERVAL 50 taken in cycle %0d, the count past it not acknowledged by cycle %0d",
                               written, written + INTERVAL_PIN_LIMIT));
    end
    else begin
      efe_log::note($sformatf("link 2: ACK_INTERVAL 50 taken in cycle %0d, blocked head acknowledged in cycle %0d", written, urgent[0]));
    end
    check_repeat_gaps(2, 50, urgent);
    if (urgent.size() < 6) begin
      efe_log::error($sformatf("link 2: %0d acknowledgment-only flits in the 1000 cycles after ACK_INTERVAL 50, at least 6 expected", urgent.size()));
    end

    // bit 6 of the count
    check_repeat_period(2, 63, 4);
    check_repeat_period(2, 65, 4);

    // released and blocked again
    check_blocked_again(2, 65);
    check_repeat_period(2, 300, 2);
    check_blocked_again(2, 300);

    env.scheduler[0].hold      = 0;
    env.scheduler[1].hold      = 0;
    env.peer[2].replay_timeout = 1024;
    drain(3000);
    read_counters();
  endtask

  // egress stall of several replay periods, single-entry queues and the
  // egress credit loop
  task automatic test_stall();
    longint snapshot [PORT_COUNT];
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
      env.peer[link].replay_timeout = 128;
      env.peer[link].ack_interval   = 32;
      env.send_config(CMD_REPLAY_TIMEOUT, link, 128);
      env.send_config(CMD_ACK_INTERVAL, link, 32);
    end
    standard_flows();

    // both directions blocked for about nine replay periods
    env.scheduler[0].hold = 1;
    env.scheduler[1].hold = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].rate   = 800;
      env.peer[link].budget = 300;
      env.peer[link].stall  = 1;
      env.head_watch[link]  = 1;
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      all_flows(port);
      env.gen_rate[port]   = 800;
      env.gen_budget[port] = 100;
    end
    cycles(1200);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (env.peer[link].replays != 0) begin
        efe_log::error($sformatf("link %0d: the peer replayed %0d times although the blocked head was acknowledged", link, env.peer[link].replays));
      end
      if (env.head_last[link] < 0) begin
        efe_log::error($sformatf("link %0d: the blocked head was never acknowledged", link));
      end
      efe_log::note($sformatf("link %0d: blocked head acknowledged again after at most %0d cycles", link, env.head_gap_worst[link]));
      env.head_watch[link] = 0;
      env.peer[link].stall = 0;
    end
    env.scheduler[0].hold = 0;
    env.scheduler[1].hold = 0;
    drain(4000);

    // Single events into empty queues use every credit, and while both
    // ports have one, sched0_out takes each.
    env.scheduler[0].hold = 1;
    env.scheduler[1].hold = 1;
    snapshot[0] = env.port_events[0];
    snapshot[1] = env.port_events[1];
    for (int index = 0; index < 32; index++) begin
      env.peer[index % LINK_COUNT].rate   = 1000;
      env.peer[index % LINK_COUNT].budget = 1;
      cycles(30);
      if (index == 15 && (env.port_events[0] - snapshot[0] != 16 || env.port_events[1] != snapshot[1])) begin
        efe_log::error($sformatf("egress: 16 lone events took %0d slots of port 0 and %0d of port 1, all on port 0 expected",
                                 env.port_events[0] - snapshot[0], env.port_events[1] - snapshot[1]));
      end
    end
    if (env.scheduler[0].in_use != 16 || env.scheduler[1].in_use != 16) begin
      efe_log::error($sformatf("egress: %0d and %0d credits used by 32 single events, 16 and 16 expected",
                               env.scheduler[0].in_use, env.scheduler[1].in_use));
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      env.peer[link].budget = 4;
    end
    cycles(100);

    // one returned credit frees one waiting event on its own port
    for (int index = 0; index < 16; index++) begin
      longint start;
      snapshot[0] = env.port_events[0];
      snapshot[1] = env.port_events[1];
      env.arm_egress_probe(index % PORT_COUNT);
      start = env.cycle;
      while (!env.egress_probe_done() && env.cycle - start < 20) begin
        tick();
      end
      cycles(10);
      if (env.port_events[index % PORT_COUNT] - snapshot[index % PORT_COUNT] != 1 || env.port_events[1 - index % PORT_COUNT] != snapshot[1 - index % PORT_COUNT]) begin
        efe_log::error("egress: one returned credit did not free exactly one event on its port");
      end
    end
    efe_log::note($sformatf("egress credit to next event: at most %0d cycles from the credit's cycle", env.egress_probe_worst));
    env.scheduler[0].hold = 0;
    env.scheduler[1].hold = 0;
    drain(3000);
    read_counters();
  endtask

  // both ingress ports on one link, and the link out of peer credits
  task automatic test_ingress();
    longint count [PORT_COUNT];
    longint total;
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 6, 0, 0, 0);
    end
    for (int flow = 0; flow < 32; flow++) begin
      env.send_config(CMD_FLOW_WRITE, flow, flow_value(standard_tag(flow), 1, 1, 1));
    end
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, 2);
    sync0(0);
    env.tx_control[1].delay_min = 6;
    env.tx_control[1].delay_max = 8;
    for (int port = 0; port < PORT_COUNT; port++) begin
      env.gen_flows[port].clear();
      for (int flow = 0; flow < 16; flow++) begin
        env.gen_flows[port].push(port * 16 + flow);
      end
      env.gen_rate[port]   = 1000;
      env.gen_budget[port] = -1;
    end

    // equal classes alternate
    cycles(200);
    count[0] = env.port_link_events[0][1];
    count[1] = env.port_link_events[1][1];
    cycles(800);
    count[0] = env.port_link_events[0][1] - count[0];
    count[1] = env.port_link_events[1][1] - count[1];
    total    = count[0] + count[1];
    efe_log::note($sformatf("equal classes on link 1: %0d events from port 0, %0d from port 1", count[0], count[1]));
    if (total < 100 || count[0] * 100 < total * 35 || count[1] * 100 < total * 35) begin
      efe_log::error($sformatf("link 1: equal classes shared %0d and %0d events", count[0], count[1]));
    end

    // the higher class wins
    for (int flow = 0; flow < 16; flow++) begin
      env.send_config(CMD_FLOW_WRITE, flow, flow_value(standard_tag(flow), 1, 3, 1));
    end
    sync0(0);
    cycles(200);
    count[0] = env.port_link_events[0][1];
    count[1] = env.port_link_events[1][1];
    cycles(800);
    count[0] = env.port_link_events[0][1] - count[0];
    count[1] = env.port_link_events[1][1] - count[1];
    total    = count[0] + count[1];
    efe_log::note($sformatf("class 3 against class 1 on link 1: %0d events from port 0, %0d from port 1", count[0], count[1]));
    if (total < 100 || count[1] * 100 > total * 10) begin
      efe_log::error($sformatf("link 1: class 3 port took %0d events and class 1 port %0d", count[0], count[1]));
    end

    // out of peer credits: ingress must stop without losing a word
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, 8);
    env.send_config(CMD_CREDIT_LIMIT, 1, 64);
    sync0(0);
    env.tx_control[1].delay_min = 2;
    env.tx_control[1].delay_max = 4;
    env.peer[1].stall = 1;
    cycles(600);
    if (env.cycle - env.last_taken[0] < 100 || env.cycle - env.last_taken[1] < 100) begin
      efe_log::error("ingress: words still taken while their link was out of peer credits");
    end
    env.peer[1].stall = 0;
    cycles(600);
    drain(4000);
    read_counters();
  endtask

  // One phase of test_alternate: both ports hold a backlog for link 1 while
  // the link takes events under the given transmit credits.
  task automatic take_turns(int tx_limit, int delay_min, int delay_max, int window, bit every_cycle);
    longint events;
    longint checked;
    longint adjacent;
    env.send_config(CMD_TX_CREDIT_LIMIT, 1, tx_limit);
    sync0(0);
    env.tx_control[1].delay_min = delay_min;
    env.tx_control[1].delay_max = delay_max;
    for (int port = 0; port < PORT_COUNT; port++) begin
      env.gen_budget[port] = -1;
    end
    cycles(100);

    // consecutive ties
    env.watch_turns(1, 1);
    events = env.link_events[1];
    cycles(window);
    events   = env.link_events[1] - events;
    checked  = env.turn_checked[1];
    adjacent = env.turn_adjacent[1];
    env.watch_turns(1, 0);
    efe_log::note($sformatf("link 1 at TX_CREDIT_LIMIT %0d, credits back after %0d to %0d cycles: %0d events in %0d cycles, %0d ties followed by another event, %0d of them in the next cycle",
                            tx_limit, delay_min, delay_max, events, window, checked, adjacent));
    if (every_cycle && events * 100 < window * 99) begin
      efe_log::error($sformatf("link 1: %0d events in %0d cycles with credits to spare, one per cycle expected", events, window));
    end
    if (checked * 100 < events * 90 || (every_cycle && adjacent * 100 < events * 90)) begin
      efe_log::error($sformatf("bench: only %0d of %0d events on link 1 followed a tie (%0d in the next cycle)", checked, events, adjacent));
    end

    // queues emptied before the next limit
    env.gen_budget[0] = 0;
    env.gen_budget[1] = 0;
    wait_link_sent(1, 2000);
  endtask

  // equal classes from both ingress ports take turns on link 1, with the
  // link free in every cycle and then stalled between events
  task automatic test_alternate();
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 2, 0, 0, 0);
    end
    for (int flow = 0; flow < 32; flow++) begin
      env.send_config(CMD_FLOW_WRITE, flow, flow_value(standard_tag(flow), 1, 2, 1));
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      env.gen_flows[port].clear();
      for (int flow = 0; flow < 16; flow++) begin
        env.gen_flows[port].push(port * 16 + flow);
      end
      env.gen_rate[port] = 1000;
    end

    take_turns(255, 1, 1, 2000, 1);
    take_turns(1, 1, 4, 3000, 0);
    take_turns(3, 1, 8, 3000, 0);
    drain(4000);
    read_counters();
  endtask

  // two lanes at one event per cycle each
  task automatic test_twolane();
    longint snapshot [LINK_COUNT];
    longint window;
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 4, 0, 0, 0);
      env.tx_control[link].delay_min = 1;
      env.tx_control[link].delay_max = 2;
    end
    env.scheduler[0].delay_min = 1;
    env.scheduler[0].delay_max = 2;
    env.scheduler[1].delay_min = 1;
    env.scheduler[1].delay_max = 2;
    standard_flows();
    env.peer[0].rate   = 1000;
    env.peer[0].budget = -1;
    env.peer[2].rate   = 1000;
    env.peer[2].budget = -1;
    cycles(600);
    window = 2000;
    snapshot[0] = env.lane_events[0];
    snapshot[2] = env.lane_events[2];
    cycles(window);
    for (int link = 0; link < LINK_COUNT; link += 2) begin
      longint delivered;
      delivered = env.lane_events[link] - snapshot[link];
      efe_log::note($sformatf("lane %0d: %0d events in %0d cycles", link, delivered, window));
      if (delivered * 100 < window * 99) begin
        efe_log::error($sformatf("lane %0d: %0d events in %0d cycles, one per cycle expected", link, delivered, window));
      end
    end
    drain(3000);
    read_counters();
  endtask

  // sustained workload on all four links
  task automatic test_workload();
    longint  start_events;
    longint  start_cycle;
    longint  window;
    real     figure;
    env.no_replay = 1;
    for (int link = 0; link < LINK_COUNT; link++) begin
      fabric(link, 12, 200, 0, 0);
      env.send_config(CMD_TX_CREDIT_LIMIT, link, 16);
    end
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 0, 32);
    env.send_config(CMD_EGRESS_CREDIT_LIMIT, 1, 32);
    standard_flows();
    traffic(1000, 1000);
    cycles(2500);
    window       = 20000;
    start_events = env.egress_events;
    start_cycle  = env.cycle;
    cycles(window);
    figure = real'(env.egress_events - start_events) / (real'(env.cycle - start_cycle) * period_ns);
    $display("FIGURE egress_gevents_per_s %0.6f", figure);
    efe_log::note($sformatf("workload: %0d events on both egress ports in %0d cycles", env.egress_events - start_events, env.cycle - start_cycle));
    if (figure < 1.8) begin
      efe_log::error($sformatf("sustained egress rate %0.4f G events/s is below 1.8", figure));
    end
    drain(8000);
    read_counter(1);
    read_counter(6);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    efe_log::clear();
    clk       = 1'b0;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    high_ps   = 0;
    low_ps    = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      rx_valid[link]  = 1'b0;
      rx_flit[link]   = '0;
      tx_credit[link] = 1'b0;
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      in_valid[port]   = 1'b0;
      in_data[port]    = '0;
      out_credit[port] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "inorder";
    end
    if (!$value$plusargs("seed=%s", seed_list)) begin
      seed_list = "1";
    end
    if (!$value$plusargs("sack=%d", sack_window)) begin
      sack_window = 64;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    split_list(test_list, tests);
    split_list(seed_list, seeds);
    cycle_limit = 200000;
    low_ps  = int'(period_ns * 1000.0);
    high_ps = low_ps / 2;
    low_ps  = low_ps - high_ps;

    // A run may hold several tests, because the sign-off command allows
    // twelve runs. Each test gets new models, its seed and a reset.
    foreach (tests[index]) begin
      test_name = tests[index];
      seed      = index < seeds.size() ? seeds[index].atoi() : seeds[seeds.size() - 1].atoi() + index;
      env       = new(longint'(seed));
      if (!$value$plusargs("trace=%d", env.trace_link)) begin
        env.trace_link = -1;
      end
      if (tests.size() > 1) begin
        efe_log::note($sformatf("test %s, seed %0d", test_name, seed));
      end

      // power-on reset
      env.start_reset(12, 0);
      wait_reset();

      case (test_name)
        "inorder":    test_inorder();
        "disorder":   test_disorder();
        "loss":       test_loss();
        "sack":       test_sack();
        "config":     test_config();
        "reset":      test_reset();
        "resetflags": test_resetflags();
        "restart":    test_restart();
        "stuck":      test_stuck();
        "oldstream":  test_oldstream();
        "openedge":   test_openedge();
        "stall":      test_stall();
        "interval":   test_interval();
        "ingress":    test_ingress();
        "alternate":  test_alternate();
        "twolane":    test_twolane();
        "workload":   test_workload();
        default:      efe_log::error($sformatf("unknown test %s", test_name));
      endcase

      if (!env.drained()) begin
        env.report_leftovers();
      end
      efe_log::note($sformatf("%0d events delivered on egress, %0d ingress events sent on links, %0d cycles",
                              env.egress_events, env.link_events[0] + env.link_events[1] + env.link_events[2] + env.link_events[3], env.cycle));
      env.report_links();
      if (env.ack_probe_worst > 0) begin
        efe_log::note($sformatf("release to acknowledgment: at most %0d cycles from the flit's cycle", env.ack_probe_worst));
      end
    end
    if (efe_log::errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors, first at %s", efe_log::errors, efe_log::first);
    end
    $finish;
  end

endmodule
