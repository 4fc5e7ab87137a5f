// ===========================================================================
// efe_ref_pkg.sv : reference model of the engine's neighbours
// ===========================================================================
package efe_ref_pkg;

  import efe_pkg::*;

  typedef logic [159:0] flit_t;
  typedef logic [127:0] word_t;
  typedef logic [111:0] event_t;
  typedef logic [127:0] flags_t;

  // ===========================================================================
  // Sizes and codes
  // ===========================================================================
  localparam int LINK_COUNT     = 4;
  localparam int PORT_COUNT     = 2;
  localparam int COUNTER_COUNT  = 10;
  localparam int RX_CREDITS     = 8;
  localparam int PEER_WINDOW    = 256;
  localparam int HALF_SPACE     = 32768;

  // owner of an event, in event bits 111:104
  localparam logic [7:0] MARK_PEER     = 8'hA0;
  localparam logic [7:0] MARK_INGRESS  = 8'hB0;
  localparam logic [7:0] MARK_INJECTED = 8'hC0;

  // ===========================================================================
  // Sequence arithmetic
  // ===========================================================================
  function automatic int unsigned seq_add(int unsigned value, int step);
    return (value + step) & 32'h0000_FFFF;
  endfunction

  function automatic int unsigned seq_diff(int unsigned later, int unsigned earlier);
    return (later - earlier) & 32'h0000_FFFF;
  endfunction

  // later is 1 to 2^15 - 1 ahead of earlier
  function automatic bit seq_ahead(int unsigned later, int unsigned earlier);
    int unsigned distance;
    distance = seq_diff(later, earlier);
    return distance != 0 && distance < HALF_SPACE;
  endfunction

  function automatic bit seq_not_behind(int unsigned later, int unsigned earlier);
    return seq_diff(later, earlier) < HALF_SPACE;
  endfunction

  // ===========================================================================
  // Flit, word and packet fields
  // ===========================================================================
  function automatic flit_t flit_make(event_t body, int unsigned tag, int unsigned seq, int unsigned cum);
    flit_t flit;
    flit[159:48] = body;
    flit[47:32]  = tag[15:0];
    flit[31:16]  = seq[15:0];
    flit[15:0]   = cum[15:0];
    return flit;
  endfunction

  function automatic flit_t ack_only_make(int unsigned cum, flags_t flags);
    flit_t flit;
    flit[159:48] = flags[111:0];
    flit[47:32]  = TAG_ACK_ONLY;
    flit[31:16]  = flags[127:112];
    flit[15:0]   = cum[15:0];
    return flit;
  endfunction

  function automatic int unsigned flit_tag(flit_t flit);
    return int'(flit[47:32]);
  endfunction

  function automatic int unsigned flit_seq(flit_t flit);
    return int'(flit[31:16]);
  endfunction

  function automatic int unsigned flit_cum(flit_t flit);
    return int'(flit[15:0]);
  endfunction

  function automatic bit flit_is_ack_only(flit_t flit);
    return flit[47:32] == TAG_ACK_ONLY;
  endfunction

  function automatic flags_t flit_flags(flit_t flit);
    return {flit[31:16], flit[159:48]};
  endfunction

  // same flow tag and event, whatever acknowledgment it carries
  function automatic bit flit_same_data(flit_t one, flit_t other);
    return one[159:16] == other[159:16];
  endfunction

  function automatic word_t config_make(logic [7:0] command, int unsigned index, int unsigned value);
    word_t word;
    word[127:112] = TAG_CONFIG;
    word[111:104] = command;
    word[103:96]  = index[7:0];
    word[95:32]   = '0;
    word[31:0]    = value;
    return word;
  endfunction

  function automatic int unsigned flow_value(int unsigned tag, int link, int class_level, bit valid);
    return (tag & 32'hFFFF) | ((link & 3) << 16) | ((class_level & 3) << 18) | (int'(valid) << 24);
  endfunction

  // ===========================================================================
  // Error log
  // ===========================================================================
  class efe_log;
    static int      errors;
    static string   first;
    static longint  cycle;

    static function void clear();
      errors  = 0;
      first   = "";
      cycle   = 0;
    endfunction

    static function void error(string text);
      if (errors == 0) begin
        first = $sformatf("cycle %0d: %s", cycle, text);
      end
      errors++;
      if (errors <= 25) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    static function void note(string text);
      $display("NOTE  cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // ===========================================================================
  // Queues kept in arrays
  // ===========================================================================
  // Arrays of queues are wrapped in objects and changed only through their
  // methods, because Verilator 5.046 loses queue updates made through a
  // variable array index.
  class efe_fifo;
    longint items[$];

    function void push(longint value);
      items.push_back(value);
    endfunction

    function longint pop();
      return items.pop_front();
    endfunction

    function longint front();
      return items[0];
    endfunction

    function longint at(int position);
      return items[position];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int find(longint value);
      foreach (items[position]) begin
        if (items[position] == value) begin
          return position;
        end
      end
      return -1;
    endfunction

    function void drop(int count);
      repeat (count) begin
        void'(items.pop_front());
      end
    endfunction
  endclass

  class efe_word_fifo;
    word_t items[$];

    function void push(word_t value);
      items.push_back(value);
    endfunction

    function word_t pop();
      return items.pop_front();
    endfunction

    function word_t front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int find(word_t value);
      foreach (items[position]) begin
        if (items[position] == value) begin
          return position;
        end
      end
      return -1;
    endfunction

    function void drop(int count);
      repeat (count) begin
        void'(items.pop_front());
      end
    endfunction
  endclass

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // The bench keeps its own generator so that its stimulus does not depend on
  // the simulator's seed.
  class efe_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      if (per_mille <= 0) begin
        return 0;
      end
      return below(1000) < per_mille;
    endfunction

    function logic [63:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // ===========================================================================
  // Fabric, one link direction
  // ===========================================================================
  class efe_fabric_item;
    flit_t  flit;
    longint key;
    longint enter;
    bit     done;
  endclass

  // Each flit gets the key (its entry count + a random shift up to the
  // disorder) and leaves in key order once the fabric has taken that many
  // flits, so no flit overtakes or falls behind another by more than the
  // disorder. A flit held longer than the hold time leaves anyway, which
  // drains the fabric when traffic stops.
  class efe_fabric;
    efe_random       random;
    efe_fabric_item  waiting[longint];
    efe_fabric_item  by_entry[$];
    longint          count_in;
    longint          serial;
    int              latency;
    int              disorder;
    int              hold;
    int              loss_per_mille;
    int              copy_per_mille;
    int              drop_seq[int];
    int              drop_ack_only;
    bit              cut;
    int              lost;
    int              copied;

    function new(efe_random random);
      this.random = random;
      latency  = 4;
      set_disorder(0);
      clear();
    endfunction

    function void set_disorder(int slots);
      disorder = slots;
      hold     = 2 * slots + 48;
    endfunction

    function void clear();
      waiting.delete();
      by_entry.delete();
      drop_seq.delete();
      count_in       = 0;
      serial         = 0;
      loss_per_mille = 0;
      copy_per_mille = 0;
      drop_ack_only  = 0;
      cut            = 0;
      lost           = 0;
      copied         = 0;
    endfunction

    function bit empty();
      return waiting.num() == 0;
    endfunction

    function void put(flit_t flit, longint now);
      int unsigned seq;
      seq = flit_seq(flit);
      if (cut) begin
        lost++;
        return;
      end
      if (flit_is_ack_only(flit)) begin
        if (drop_ack_only > 0) begin
          drop_ack_only--;
          lost++;
          return;
        end
      end
      else if (drop_seq.exists(int'(seq))) begin
        drop_seq.delete(int'(seq));
        lost++;
        return;
      end
      if (random.chance(loss_per_mille)) begin
        lost++;
        return;
      end
      add(flit, now);
      if (random.chance(copy_per_mille)) begin
        add(flit, now);
        copied++;
      end
    endfunction

    function void add(flit_t flit, longint now);
      efe_fabric_item item;
      longint shift;
      item       = new;
      shift      = disorder > 0 ? longint'(random.range(0, disorder)) : 0;
      item.flit  = flit;
      item.enter = now;
      item.done  = 0;
      item.key   = ((count_in + shift) << 20) | (serial & 64'hF_FFFF);
      count_in++;
      serial++;
      waiting[item.key] = item;
      by_entry.push_back(item);
    endfunction

    function void take(longint now, ref flit_t out[$]);
      longint key;
      efe_fabric_item item;

      // key order
      while (waiting.first(key)) begin
        item = waiting[key];
        if ((key >> 20) > count_in - 1 || item.enter + latency > now) begin
          break;
        end
        out.push_back(item.flit);
        item.done = 1;
        waiting.delete(key);
      end

      // flits held past the hold time
      while (by_entry.size() > 0) begin
        item = by_entry[0];
        if (!item.done) begin
          if (item.enter + latency + hold > now) begin
            break;
          end
          out.push_back(item.flit);
          item.done = 1;
          waiting.delete(item.key);
        end
        void'(by_entry.pop_front());
      end
    endfunction
  endclass

  // ===========================================================================
  // Link controller in front of a receive port
  // ===========================================================================
  // Sends a flit only with a credit that the engine returned.
  class efe_rx_control;
    efe_random  random;
    int         link;
    flit_t      queue[$];
    int         credits;
    int         returned;
    int         pause_per_mille;

    function new(efe_random random, int link);
      this.random  = random;
      this.link = link;
      pause_per_mille = 0;
      clear();
    endfunction

    function void clear();
      queue.delete();
      credits  = 0;
      returned = 0;
    endfunction

    function void enqueue(flit_t flit);
      queue.push_back(flit);
    endfunction

    function void credit();
      credits++;
      returned++;
      if (credits > RX_CREDITS) begin
        efe_log::error($sformatf("link %0d receive: the engine returned more than %0d credits", link, RX_CREDITS));
        credits = RX_CREDITS;
      end
    endfunction

    function bit send(output flit_t flit);
      flit = '0;
      if (queue.size() == 0 || credits == 0 || random.chance(pause_per_mille)) begin
        return 0;
      end
      flit = queue.pop_front();
      credits--;
      return 1;
    endfunction
  endclass

  // ===========================================================================
  // Credit return behind a transmit or egress port
  // ===========================================================================
  // Counts the transfers in use against the limit that the engine must keep
  // and returns each credit after a delay.
  class efe_credit_return;
    efe_random  random;
    string      name;
    int         in_use;
    longint     due[$];
    int         delay_min;
    int         delay_max;
    bit         hold;
    int         force_pulse;
    int         spurious;

    function new(efe_random random, string name);
      this.random  = random;
      this.name = name;
      delay_min = 2;
      delay_max = 4;
      clear();
    endfunction

    function void clear();
      in_use      = 0;
      due.delete();
      hold        = 0;
      force_pulse = 0;
      spurious    = 0;
    endfunction

    function void take(longint now, int limit);
      if (in_use >= limit) begin
        efe_log::error($sformatf("%s: transfer with %0d credits in use against a limit of %0d", name, in_use, limit));
      end
      in_use++;
      due.push_back(now + longint'(random.range(delay_min, delay_max)));
    endfunction

    // a spurious pulse comes only with nothing in use, and the engine must ignore it
    function bit pulse(longint now);
      if (due.size() == 0) begin
        if (spurious > 0) begin
          spurious--;
          return 1;
        end
        return 0;
      end
      if (force_pulse > 0) begin
        force_pulse--;
      end
      else if (hold || due[0] > now) begin
        return 0;
      end
      void'(due.pop_front());
      in_use--;
      return 1;
    endfunction
  endclass

  // ===========================================================================
  // Configurable register with its pending writes
  // ===========================================================================
  // A write to efe_tx is known to be in effect once a later sched0_in event
  // has left on a link. A write to the top or a lane is in effect 4 cycles
  // after its transfer at the pin, and a transfer decided just before that
  // can take up to 9 more cycles to reach its pin, so the bench allows 16.
  class efe_limit;
    int      reset_value;
    bit      in_order;
    int      values[$];
    longint  ordinals[$];
    longint  cycles[$];

    function new(int reset_value, bit in_order);
      this.reset_value = reset_value;
      this.in_order    = in_order;
      clear();
    endfunction

    function void clear();
      values.delete();
      ordinals.delete();
      cycles.delete();
    endfunction

    function void write(int value, longint ordinal, longint cycle);
      values.push_back(value);
      ordinals.push_back(ordinal);
      cycles.push_back(cycle);
    endfunction

    function bit settled(int index, longint now, longint emerged);
      if (in_order) begin
        return ordinals[index] < emerged;
      end
      return cycles[index] + 16 <= now;
    endfunction

    // the newest value known in effect, and every later one that may be
    function void candidates(longint now, longint emerged, ref int out[$]);
      int first;
      out.delete();
      first = -1;
      for (int index = values.size() - 1; index >= 0; index--) begin
        if (settled(index, now, emerged)) begin
          first = index;
          break;
        end
      end
      if (first < 0) begin
        out.push_back(reset_value);
        first = 0;
      end
      for (int index = first; index < values.size(); index++) begin
        out.push_back(values[index]);
      end
    endfunction

    function int most(longint now, longint emerged);
      int found[$];
      int result;
      candidates(now, emerged, found);
      result = found[0];
      foreach (found[index]) begin
        if (found[index] > result) begin
          result = found[index];
        end
      end
      return result;
    endfunction

    function int least(longint now, longint emerged);
      int found[$];
      int result;
      candidates(now, emerged, found);
      result = found[0];
      foreach (found[index]) begin
        if (found[index] < result) begin
          result = found[index];
        end
      end
      return result;
    endfunction

    // value seen by a sched0_in word of this ordinal
    function int for_ordinal(longint ordinal);
      int result;
      result = reset_value;
      foreach (values[index]) begin
        if (ordinals[index] < ordinal) begin
          result = values[index];
        end
      end
      return result;
    endfunction
  endclass

  // ===========================================================================
  // Flow table entry with its history
  // ===========================================================================
  class efe_flow_version;
    bit      valid;
    int      link;
    int      class_level;
    int      tag;
    longint  ordinal;
    longint  cycle;
  endclass

  class efe_flow;
    efe_flow_version versions[$];

    function new();
      clear();
    endfunction

    function void clear();
      efe_flow_version blank;
      blank = new;
      blank.valid       = 0;
      blank.link        = 0;
      blank.class_level = 0;
      blank.tag         = 0;
      blank.ordinal     = -1;
      blank.cycle       = -1;
      versions.delete();
      versions.push_back(blank);
    endfunction

    function void write(int unsigned value, longint ordinal, longint cycle);
      efe_flow_version entry;
      entry = new;
      entry.tag         = int'(value & 32'hFFFF);
      entry.link        = int'((value >> 16) & 3);
      entry.class_level = int'((value >> 18) & 3);
      entry.valid       = value[24];
      entry.ordinal     = ordinal;
      entry.cycle       = cycle;
      versions.push_back(entry);
    endfunction

    function efe_flow_version for_ordinal(longint ordinal);
      efe_flow_version result;
      result = versions[0];
      foreach (versions[index]) begin
        if (versions[index].ordinal < ordinal) begin
          result = versions[index];
        end
      end
      return result;
    endfunction

    // oldest version that a lookup at this time may still see
    function int settled_index(longint emerged);
      int result;
      result = 0;
      foreach (versions[index]) begin
        if (versions[index].ordinal < emerged) begin
          result = index;
        end
      end
      return result;
    endfunction
  endclass

  // ===========================================================================
  // Peer engine at the far end of one link
  // ===========================================================================
  // The transmitter numbers data flits, keeps a credit_limit window against
  // the engine's cumulative acknowledgments and replays on its own timer.
  // The receiver keeps a 256-slot window, delivers in order and answers with
  // cumulative and selective acknowledgments of its own SACK window.
  class efe_peer;
    efe_random     random;
    int            link;
    int            epoch;

    // transmitter
    int unsigned   next_seq;
    int unsigned   acked;
    int            credit_limit;
    flit_t         kept[int];
    bit            replaying;
    int unsigned   replay_seq;
    bit            replay_first;
    int            timer;
    int            replay_timeout;
    int            replays;
    flags_t        sack_flags;
    int unsigned   sack_base;
    bit            sack_held;

    // event source
    int            budget;
    int            rate;
    longint        made;
    bit            silent;
    word_t         created[$];

    // receiver
    int unsigned   head;
    flit_t         held[int];
    int            window;
    bit            stall;
    bit            ack_normal;
    bit            ack_urgent;
    int            ack_interval;
    int            blocked_for;

    function new(efe_random random, int link);
      this.random       = random;
      this.link      = link;
      credit_limit   = PEER_WINDOW;
      replay_timeout = 1024;
      window         = 64;
      ack_interval   = 256;
      rate           = 0;
      budget         = 0;
      made           = 0;
      epoch          = 0;
      restart(0);
    endfunction

    function void restart(int epoch);
      this.epoch   = epoch;
      next_seq     = 0;
      acked        = 16'hFFFF;
      kept.delete();
      replaying    = 0;
      replay_seq   = 0;
      replay_first = 0;
      timer        = 0;
      replays      = 0;
      sack_flags   = '0;
      sack_base    = 0;
      sack_held    = 0;
      budget       = 0;
      silent       = 0;
      created.delete();
      head         = 0;
      held.delete();
      stall        = 0;
      ack_normal   = 0;
      ack_urgent   = 0;
      blocked_for  = 0;
    endfunction

    function bit take_created(output word_t word);
      word = '0;
      if (created.size() == 0) begin
        return 0;
      end
      word = created.pop_front();
      return 1;
    endfunction

    function int outstanding();
      return int'(seq_diff(next_seq, seq_add(acked, 1)));
    endfunction

    function bit idle();
      return outstanding() == 0 && budget == 0 && !ack_normal && !ack_urgent && !replaying;
    endfunction

    // a flit from the engine
    function void receive(flit_t flit);
      int unsigned cum;
      int unsigned seq;
      int unsigned base;
      int unsigned distance;
      flags_t flags;

      // transmitter: cumulative acknowledgment
      cum = flit_cum(flit);
      if (seq_ahead(cum, acked)) begin
        for (int unsigned gone = seq_add(acked, 1); gone != seq_add(cum, 1); gone = seq_add(gone, 1)) begin
          kept.delete(int'(gone));
        end
        acked = cum;
        timer = 0;
        if (replaying && !seq_ahead(replay_seq, acked)) begin
          replay_seq   = seq_add(acked, 1);
          replay_first = 0;
        end
      end

      // transmitter: selective acknowledgment
      if (flit_is_ack_only(flit)) begin
        base  = seq_add(cum, 1);
        flags = flit_flags(flit);
        if (!sack_held || seq_not_behind(base, sack_base)) begin
          sack_flags = flags;
          sack_base  = base;
          sack_held  = 1;
        end
        if (base == seq_add(acked, 1) && flags[0]) begin
          timer = 0;
        end
        return;
      end

      // receiver
      seq      = flit_seq(flit);
      distance = seq_diff(seq, head);
      if (distance < PEER_WINDOW) begin
        if (!held.exists(int'(seq))) begin
          held[int'(seq)] = flit;
          if (distance < window) begin
            ack_normal = 1;
          end
        end
      end
      else if (distance < HALF_SPACE) begin
        efe_log::error($sformatf("link %0d: engine flit %0d lies beyond the peer's window (head %0d)", link, seq, head));
      end
      else begin
        ack_urgent = 1;
      end
    endfunction

    function flags_t current_flags();
      flags_t flags;
      flags = '0;
      for (int index = 0; index < window; index++) begin
        flags[index] = held.exists(int'(seq_add(head, index)));
      end
      return flags;
    endfunction

    function void step();
      // release in order
      if (!stall) begin
        while (held.exists(int'(head))) begin
          held.delete(int'(head));
          head       = seq_add(head, 1);
          ack_normal = 1;
        end
      end

      // blocked head repeats its acknowledgment
      if (stall && held.exists(int'(head))) begin
        blocked_for++;
        if (blocked_for >= ack_interval) begin
          ack_urgent  = 1;
          blocked_for = 0;
        end
      end
      else begin
        blocked_for = 0;
      end

      // stored flags expire
      if (sack_held && seq_diff(seq_add(acked, 1), sack_base) >= 128 && seq_diff(seq_add(acked, 1), sack_base) < HALF_SPACE) begin
        sack_held = 0;
      end

      // replay timer
      if (outstanding() == 0) begin
        timer = 0;
      end
      else if (!replaying) begin
        timer++;
        if (timer >= replay_timeout) begin
          replaying    = 1;
          replay_seq   = seq_add(acked, 1);
          replay_first = 1;
          replays++;
          timer        = 0;
        end
      end
    endfunction

    function bit flagged(int unsigned seq);
      int unsigned index;
      if (!sack_held) begin
        return 0;
      end
      index = seq_diff(seq, sack_base);
      return index < 128 && sack_flags[index];
    endfunction

    // at most one flit per cycle toward the engine
    function bit transmit(output flit_t flit);
      int unsigned cum;
      event_t body;
      int tag;
      flit = '0;
      cum  = seq_add(head, -1);
      if (silent) begin
        return 0;
      end

      // replay
      if (replaying) begin
        while (replay_seq != next_seq && !replay_first && flagged(replay_seq)) begin
          replay_seq = seq_add(replay_seq, 1);
        end
        if (replay_seq == next_seq) begin
          replaying = 0;
          timer     = 0;
        end
        else begin
          flit = kept[int'(replay_seq)];
          flit[15:0] = cum[15:0];
          replay_seq   = seq_add(replay_seq, 1);
          replay_first = 0;
          if (replay_seq == next_seq) begin
            replaying = 0;
            timer     = 0;
          end
          return 1;
        end
      end

      // urgent acknowledgment
      if (ack_urgent) begin
        flit       = ack_only_make(cum, current_flags());
        ack_urgent = 0;
        ack_normal = 0;
        return 1;
      end

      // new data
      if (budget != 0 && outstanding() < credit_limit && random.chance(rate)) begin
        body[111:104] = MARK_PEER | 8'(link);
        body[103:96]  = 8'(epoch);
        body[95:64]   = 32'(made);
        body[63:0]    = random.wide();
        // Tags take every value but the two reserved codes, so that each bit
        // of the reorder path carries data.
        tag           = random.below(int'(TAG_CONFIG));
        flit          = flit_make(body, tag, next_seq, cum);
        kept[int'(next_seq)] = flit;
        created.push_back({16'(tag), body});
        next_seq = seq_add(next_seq, 1);
        made++;
        if (budget > 0) begin
          budget--;
        end
        return 1;
      end

      // normal acknowledgment
      if (ack_normal) begin
        flit       = ack_only_make(cum, current_flags());
        ack_normal = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
