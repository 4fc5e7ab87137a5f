.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ===========================================================================

=================================
Marietta-EFE interface datasheet
=================================

Marietta-EFE forwards events between four peer links and two scheduler
ports of one DPU die. On the receive side each link's flits arrive out of
order, are put back in sequence order by a receive lane and are delivered on
the two scheduler egress ports. On the transmit side events from the two
scheduler ingress ports are looked up in the flow table, numbered on their
destination link, kept until the peer acknowledges them and replayed when
acknowledgments stop. Everything here is what is seen at the ports of the
top level (``marietta_efe``) and of its two partitions (``efe_lane``,
``efe_tx``). Cycle counts are counted in rising edges of ``clk``.

1 Clock, reset and scan
=======================

1.1 Clock
---------

There is one clock, ``clk``. Every port is synchronous to its rising edge.
The functional period is 1.111 ns (900 MHz) and the scan shift period is
10 ns.

1.2 Reset
---------

``rst_n`` is active low and synchronous. It passes through two top-level
stations and then one input register in every partition, so logic in a
partition leaves reset three edges after the pin rises and the top's own
logic two edges after it.

The minimum reset length is 8 cycles of ``rst_n`` low, sampled by ``clk``.
The derivation is in section 9.

While the logic behind a port is in reset, and until it leaves reset, the
port accepts no transfer. The outputs go quiet three cycles after ``rst_n``
falls (two stations and the port register) and stay quiet until the logic
behind them is out of reset:

* ``schedP_in_ready`` is low,
* ``linkI_rx_credit``, ``linkI_tx_valid`` and ``schedE_out_valid`` are low,
* flits, words and credit pulses that arrive are ignored.

A reset restarts every sequence at 0. It clears the reorder buffers' valid
bitmaps, the release queues, the flow table valid flags, the outstanding
state of every link, all credit counts, all counters and every configurable
register to its reset value. The memories' contents are not cleared and are
never read before they are written.

The neighbours send no flit, valid or credit pulse before the fourth cycle
after ``rst_n`` rises. The engine's own first transfer is no earlier:
the first of the eight initial receive credits is on each
``linkI_rx_credit`` in the fifth cycle after the first cycle in which
``rst_n`` is high, and all eight follow on successive cycles (section 2.1).

A reset of the engine alone takes its four links down. Each peer closes
its link to the engine with the ``RESTART_LINK`` configuration command, the
fabric is drained before ``rst_n`` rises, and each peer opens its link
after that (section 6, condition 2). The scheduler side must be reset with the engine,
because the engine's egress credit counts start from zero.

1.3 Scan
--------

Each partition has full scan with rising-edge scan flops and no
asynchronous reset, and the chains invert. ``scan_en`` high selects shift in
every scan flop and opens every clock gate. In functional mode ``scan_en``
is held low.

Table 1 gives the scan ports of each level.

.. table:: Table 1. Scan ports

   ================  ======  ================================================
   Level             Chains  Ports
   ================  ======  ================================================
   ``marietta_efe``  8       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   ``efe_lane``      1       ``scan_en``, ``scan_in``, ``scan_out``
   ``efe_tx``        3       ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
   ================  ======  ================================================

At the top, chain ``k`` for ``k`` = 0 to 3 runs through ``u_laneK``,
and chains 4 to 6 run through ``u_tx`` chains 0 to 2; chain 7 holds top
registers only. The top's own registers are shared out so that the eight
chains come to about the same length, the shortest that takes them all. Before scan insertion each partition ties its own ``scan_out`` low,
so every top ``scan_out`` is low, and ``scan_in[7]`` drives nothing.

2 Top-level ports
=================

Table 2 lists the ports of ``marietta_efe``. ``I`` is a link number (0 to
3), ``P`` an ingress port (0 or 1) and ``E`` an egress port (0 or 1).

.. table:: Table 2. Top-level ports

   ==========================  ===  ====  ======  ======================================
   Port                        Dir  Bits  Budget  Function
   ==========================  ===  ====  ======  ======================================
   ``clk``                     in   1     clock
   ``rst_n``                   in   1     550 ps  synchronous reset, active low
   ``scan_en``                 in   1     550 ps  scan shift enable
   ``scan_in[7:0]``            in   8     550 ps  scan chain inputs
   ``scan_out[7:0]``           out  8     550 ps  scan chain outputs
   ``linkI_rx_valid``          in   1     400 ps  flit valid from link controller I
   ``linkI_rx_flit[159:0]``    in   160   400 ps  received flit
   ``linkI_rx_credit``         out  1     400 ps  one receive credit returned per pulse
   ``linkI_tx_valid``          out  1     400 ps  flit valid to link controller I
   ``linkI_tx_flit[159:0]``    out  160   400 ps  transmitted flit
   ``linkI_tx_credit``         in   1     400 ps  one transmit credit returned per pulse
   ``schedP_in_valid``         in   1     500 ps  ingress word valid
   ``schedP_in_data[127:0]``   in   128   500 ps  ingress word
   ``schedP_in_ready``         out  1     500 ps  ingress ready
   ``schedE_out_valid``        out  1     500 ps  egress word valid
   ``schedE_out_data[127:0]``  out  128   500 ps  egress word
   ``schedE_out_credit``       in   1     500 ps  one egress credit returned per pulse
   ==========================  ===  ====  ======  ======================================

Every input and output has one register stage in the top's port strip. The
budgets count from the mean clock arrival at the registers, with a minimum
delay of 0.

2.1 Handshakes
--------------

* Link receive: a flit is transferred in every cycle in which
  ``linkI_rx_valid`` is high. The link controller sends a flit only while it
  holds a credit. It starts with none; the engine returns eight after reset
  and one for every flit it takes, so the engine never stalls a link. A
  credit may be used from the cycle after its pulse.
* Link transmit: a flit is transferred in every cycle in which
  ``linkI_tx_valid`` is high. The engine counts its transmit credits in use,
  starting from zero at reset, and sends only while that count is below
  the link's ``TX_CREDIT_LIMIT``. A pulse on ``linkI_tx_credit`` frees one.
* Scheduler ingress: a word is transferred in a cycle in which both
  ``schedP_in_valid`` and ``schedP_in_ready`` are high. Ready may fall
  without a transfer. Valid may also fall, and the word change, in a cycle
  without a transfer. Ready is high whenever the queue has room for every
  word still on its way to it, so an idle engine holds it high. On
  ``sched0_in`` it also rises for a waiting ``RESTART_LINK`` (section 6).
* Scheduler egress: a word is transferred in every cycle in which
  ``schedE_out_valid`` is high. The engine counts the egress credits in use,
  starting from zero at reset, and sends only while that count is below the
  port's ``EGRESS_CREDIT_LIMIT``. A pulse on ``schedE_out_credit`` frees
  one. The scheduler sends no initial credits.

A credit pulse that would take a count in use below zero is ignored.

3 Formats
=========

3.1 Flit
--------

A flit is 160 bits. Table 3 gives its fields.

.. table:: Table 3. Flit fields

   ======  =====  ====================================================
   Bits    Width  Field
   ======  =====  ====================================================
   159:48  112    event
   47:32   16     flow tag; 16'hFFFF marks an acknowledgment-only flit
   31:16   16     sequence number
   15:0    16     cumulative acknowledgment
   ======  =====  ====================================================

Every flit, data or acknowledgment-only, carries in bits 15:0 the sequence
number of the last event that the sending engine's receive lane released in
order on that link (16'hFFFF before the first release after a reset or
restart).

3.2 Acknowledgment-only flit
----------------------------

An acknowledgment-only flit has flow tag 16'hFFFF. It uses no sequence
number and no peer credit. Its event and sequence fields carry 128
selective-acknowledgment flags. Flag ``k`` stands for sequence number
(cumulative acknowledgment + 1 + ``k``) and is set when the receiver holds
that flit. Flag ``k`` is flit bit 48 + ``k`` for ``k`` below 112 and flit
bit 16 + (``k`` - 112) above. A lane sets only its first ``SACK_WINDOW``
flags; the rest are 0.

3.3 Scheduler word
------------------

A scheduler word is 128 bits: the flow tag in 127:112 and the event in
111:0. On ingress, flow tags 0 to 127 are events, 16'hFFFE on ``sched0_in``
is a configuration packet and every other tag is an event of an invalid
flow. On egress, the flow tag is the one carried in the received flit, and
16'hFFFE on ``sched0_out`` is a counter read response.

3.4 Configuration packet
------------------------

A configuration packet is a word on ``sched0_in`` with flow tag 16'hFFFE.
It takes one ingress transfer and has the fields in table 4.

.. table:: Table 4. Configuration packet fields

   =======  =====  =========================================
   Bits     Width  Field
   =======  =====  =========================================
   127:112  16     16'hFFFE
   111:104  8      command
   103:96   8      index (link, port, lane, flow or counter)
   95:32    64     unused, ignored
   31:0     32     value
   =======  =====  =========================================

Table 5 lists the commands. A packet with an unknown command, an index out
of range or a value out of range is rejected: it changes nothing and adds
one to counter 0. A rejected packet still takes its ingress transfer.

.. table:: Table 5. Configuration commands

   =======  =======================  ==========  ===========  ===============================================
   Command  Name                     Index       Value range  Effect
   =======  =======================  ==========  ===========  ===============================================
   8'h01    ``CREDIT_LIMIT``         link 0-3    1 to 256     peer credit limit of the link
   8'h02    ``REPLAY_TIMEOUT``       link 0-3    16 to 65535  replay timer of the link, cycles
   8'h03    ``ACK_INTERVAL``         lane 0-3    16 to 65535  repeat interval of a blocked lane
   8'h04    ``EGRESS_CREDIT_LIMIT``  port 0-1    1 to 255     egress credit limit of the port
   8'h05    ``TX_CREDIT_LIMIT``      link 0-3    1 to 255     link-controller credit limit
   8'h06    ``FLOW_WRITE``           flow 0-127  see table 6  writes one flow table entry
   8'h07    ``RESTART_LINK``         link 0-3    bit 0        restarts one link; bit 0 set closes it (section 6)
   8'h08    ``READ_COUNTER``         0 to 9      ignored      returns one counter on ``sched0_out``
   =======  =======================  ==========  ===========  ===============================================

.. table:: Table 6. FLOW_WRITE value

   =====  =====  =============================================================
   Bits   Width  Field
   =====  =====  =============================================================
   15:0   16     flow tag sent on the link; 16'hFFFE and 16'hFFFF are rejected
   17:16  2      destination link
   19:18  2      class; a higher class wins link arbitration
   24     1      valid
   =====  =====  =============================================================

Bits of the value above those listed are ignored. A ``FLOW_WRITE`` whose
link tag is 16'hFFFE or 16'hFFFF is rejected whatever its valid bit.

3.5 Counter read response
-------------------------

``READ_COUNTER`` returns one word on ``sched0_out``: flow tag 16'hFFFE in
127:112, 8'h08 in 111:104, the counter index in 103:96, zeros in 95:16 and
the counter value in 15:0. The response takes an egress credit like an
event. The decoder holds one response at a time, from its packet until
the egress register takes the response. A ``READ_COUNTER`` whose transfer
at the pin comes more than 3 cycles before the previous response is on
``sched0_out`` is rejected, so a reader that waits for each response is
never rejected. A waiting response with no ``sched0_out`` credit free also
holds back lane events on that port; ``sched1_out`` keeps going. When one
lane alone has an event and both ports have a credit, ``sched0_out`` takes
it, unless a response takes ``sched0_out``; then the lane's event may leave
on ``sched1_out`` in the same cycle. Counter 1 counts an event when
``efe_tx`` looks it up, after every word ahead of it on its port, and
counters 6 to 9 count a replay when its timer expires, whether or not its
first flit leaves. A response includes every event counted at least 16
cycles before its packet was taken at the pin; after 16 cycles with no
transfer at the pins, empty ingress queues and no replay starting, it is
exact.

4 Registers and counters
========================

4.1 Configurable registers
--------------------------

Table 7 lists every configurable register with its reset value.

.. table:: Table 7. Configurable registers

   =======================  =========  ======  =======  ================================================
   Register                 Instances  Bits    Reset    Used by
   =======================  =========  ======  =======  ================================================
   ``credit_limit``         4 links    9       256      ``tx_link``: new flits while outstanding < limit
   ``replay_timeout``       4 links    16      1024     ``tx_replay``: cycles without progress
   ``ack_interval``         4 lanes    16      256      ``lane_ack``: repeat of a blocked head
   ``egress_credit_limit``  2 ports    8       16       top merge
   ``tx_credit_limit``      4 links    8       8        ``tx_link``: transmit credits in use
   flow table entry         128 flows  20 + 1  invalid  ``tx_lookup``
   =======================  =========  ======  =======  ================================================

A limit written below the count in use only holds back new transfers; the
count is never reloaded.

4.2 Counters
------------

Every counter is 16 bits, cleared at reset, and wraps.

.. table:: Table 8. Counters

   =====  ======================================================================================
   Index  Counts
   =====  ======================================================================================
   0      configuration packets rejected (any command)
   1      ingress events dropped because their flow is invalid or their tag is not 0-127, or by a restart of their link (section 6)
   2-5    flits dropped by lane 0 to 3: already held, beyond the window, or a duplicate below it
   6-9    replays started on link 0 to 3
   =====  ======================================================================================

5 Link protocol
===============

5.1 Receive lane
----------------

Lane ``I`` serves ``linkI_rx``. Its release head ``H`` is the next
sequence number to release in order; its cumulative acknowledgment is
``H - 1``. For a data flit with sequence number ``s`` let ``d = (s - H) mod
2^16``.

* ``d`` < 256 and slot ``s[7:0]`` not held: the flit is written to the
  reorder buffer at slot ``s[7:0]`` and marked held.
* ``d`` < 256 and the slot already held: a duplicate; dropped and counted.
* 256 <= ``d`` < 2^15: beyond the window; dropped and counted.
* ``d`` >= 2^15: a duplicate below the window; dropped, counted, and
  answered by an urgent acknowledgment-only flit.

Every flit (data or acknowledgment-only) also passes its cumulative
acknowledgment, and an acknowledgment-only flit its flags, to the transmit
side of the same link (section 5.2).

Release takes the head slot once it is held and the release queue has a
free entry. The lane releases at most one event per cycle, in sequence
order, and a released event's slot is free again in the same cycle. Each
release advances ``H`` and so the cumulative acknowledgment. The lane keeps
``SACK_WINDOW`` flags in flops, one for each sequence number ``H`` to ``H
+ SACK_WINDOW - 1``.

The lane asks its link's transmitter for an acknowledgment-only flit:

* as a normal request whenever its cumulative acknowledgment or its flags
  change; it is sent in a cycle in which the link has no other flit to send,
* as an urgent request when a duplicate below the window arrives, and every
  ``ack_interval`` cycles while the head is held but cannot be released for
  want of a release queue entry; it is sent ahead of new data. The first
  repeat comes ``ack_interval`` cycles after the head is first blocked. A
  count of blocked cycles that is already at or past a lowered
  ``ack_interval`` fires at once.

Requests that arrive while one is pending merge into it; the flit carries
the lane's state at the time it is formed.

5.2 Transmitter
---------------

Link ``I``'s transmitter keeps the next sequence number ``N`` (0 after reset
or restart) and the held acknowledgment ``A`` (16'hFFFF after reset or
restart). The outstanding count is ``(N - (A + 1)) mod 2^16``.

* New flit: sent when the outstanding count is below ``credit_limit``, no
  replay is in progress, and a transmit credit is free. It takes sequence
  number ``N``, is stored in the outstanding table at slot ``N[7:0]``, and
  ``N`` advances.
* Acknowledgment: a cumulative acknowledgment ``c`` from the peer (in any
  flit on ``linkI_rx``) is taken when ``(c - A) mod 2^16`` lies in 1 to
  2^15 - 1; ``A`` becomes ``c``. Others are ignored.
* Selective acknowledgment: the transmitter keeps the first
  ``SACK_WINDOW`` flags of the latest acknowledgment-only flit whose base
  (its cumulative acknowledgment + 1) is not behind the stored base, with
  that base. It discards them once ``A + 1`` is 128 or more ahead of the
  base.
* Replay timer: counts cycles while flits are outstanding and no replay is
  in progress. It restarts when ``A`` advances and when an
  acknowledgment-only flit arrives whose base is ``A + 1`` with flag 0 set
  (the peer holds the head but cannot release it). When it reaches
  ``replay_timeout`` a replay starts and counter 6 + ``I`` counts it. A
  timer already at or past a lower ``replay_timeout`` written to it
  expires at once.
* Replay: resends the outstanding flits from ``A + 1`` up to ``N - 1`` in
  order. The first, ``A + 1``, is always resent. Each later one is skipped
  when the stored flags mark it. An acknowledgment that arrives during the
  replay moves its start past the acknowledged flits. New flits on the link
  wait until the replay ends; the timer then restarts from zero.
* A replayed flit uses a transmit credit but no peer credit. It carries the
  current cumulative acknowledgment of lane ``I``.

Each cycle a link sends at most one flit, chosen in this order: replay,
urgent acknowledgment-only, new data, normal acknowledgment-only.

The following rules were settled by model checking (Marietta-EFE link
protocol models, section 4):

* "Always resent" applies to the ``A + 1`` of the moment the replay reaches
  it, so an acknowledgment that moves the replay's start makes the new
  ``A + 1`` always resent as well.
* With no flags stored (after reset, a restart or a discard), an
  acknowledgment-only flit's flags are kept whatever their base.
* An acknowledgment that arrives during a replay moves its start no later
  than 16 cycles after the flit carrying it is on ``linkI_rx``, so no flit
  that it acknowledges is replayed on ``linkI_tx`` in cycle ``n + 16`` or
  later, where ``n`` is that flit's cycle on ``linkI_rx``. A replay
  that has already passed the new ``A + 1`` goes on with the flags that it
  took at its start.
* An acknowledgment-only flit is applied in this order: its cumulative
  acknowledgment, then its flags, then the discard check.
* The half-space acceptance rule needs every flit to leave the fabric
  before its link has moved on by 2^15 sequence numbers. At one flit per
  cycle that is 32,768 cycles, about 36 us at 900 MHz, which is a
  condition of use on the fabric.

5.3 Flow lookup and steering
----------------------------

Each ingress port has an 8-entry queue in ``efe_tx`` and its own copy of
the flow table. The queue of ``sched0_in`` has one spare entry beyond the
eight (section 6). An event whose flow is invalid is dropped and counted. A
valid event goes to its entry's destination link with the entry's link tag
as its flow tag. Each link takes at most one event per cycle. When both
ports have an event for the same link, the higher class wins and equal
classes alternate round robin. The losing port's event waits at the head
of its queue, and the events behind it wait too. An event whose link cannot
take it, for want of a peer or transmit credit or during a replay, also
waits at the head of its queue with the events behind it, until the link
takes it or a restart of the link drops it (section 6).

5.4 Merge
---------

The release queue of each lane holds ``RELEASE_QUEUE_DEPTH`` (8) events.
Each cycle, each egress port with a free credit grants at most one lane
that has an event, round robin, and never the same lane to both ports. A
waiting counter read response takes ``sched0_out`` ahead of the lanes. An
event of lane ``I`` may leave on either egress port; a lane's events leave
in sequence order by cycle.

6 Link restart
==============

``RESTART_LINK`` with index ``I`` restarts link ``I`` at both of its ends in
this engine. Lane ``I`` sets ``H`` to 0, clears its valid bitmap and its
flags, and drops its pending acknowledgment requests; its release queue and
events already released are kept. Transmitter ``I`` sets ``N`` to 0 and
``A`` to 16'hFFFF, forgets its outstanding flits and stored flags, stops a
replay and clears its timer; its transmit credits in use are kept. Both
parts take effect within 4 cycles of the packet's transfer at the pin,
whatever the peers do. Where ``t`` is the packet's cycle on the pin, a
flit on ``linkI_rx`` from cycle ``t + 4`` meets the restarted lane, no
flit of the old stream is on ``linkI_tx`` from cycle ``t + 6``, and from
cycle ``t + 10`` every flit on ``linkI_tx`` carries the restarted lane's
cumulative acknowledgment; before that a flit may still carry the old one.

Every event for link ``I`` that the engine holds unsent when the restart
takes effect is dropped: each one taken on ``sched0_in`` before the
packet, and each one taken on ``sched1_in`` in cycle ``t`` or earlier.
Counter 1 counts each when ``efe_tx`` looks it up (section 3.5), which
can come later if it waits behind an event for another link. Events taken
on ``sched0_in`` after the packet, and on ``sched1_in`` after cycle ``t``,
are numbered from 0 on the restarted link. A restart raises no
acknowledgment request.

A ``RESTART_LINK`` does not wait behind events. When it is held on
``sched0_in`` with valid high while ready is low, ready rises for it no
later than the sixth cycle after the first such cycle, even when the
ingress queue is full, so the packet is taken however long the events
ahead of it wait. The bound holds for a scheduler that keeps each waiting
``RESTART_LINK`` on the pin until it is transferred. A word that replaces
it in the cycle in which ready rises is kept in a spare queue entry, and
the next waiting ``RESTART_LINK`` then waits until the queue moves.

Bit 0 of the packet's value decides what follows the restart. With bit 0
clear the link runs on at once. With bit 0 set the link is closed: lane
``I`` stays in restart, so that it writes no flit and raises no
acknowledgment request, and no acknowledgment of a flit on ``linkI_rx``
reaches transmitter ``I``. A flit on ``linkI_rx`` from cycle ``t + 4`` is
dropped whole and not counted; its receive credit is returned as usual.
The link stays closed until a ``RESTART_LINK`` for link ``I`` with bit 0
clear, on the pin in cycle ``t'``, restarts it again and opens it. A flit on
``linkI_rx`` up to cycle ``t'`` is still dropped whole, and one from cycle
``t' + 3`` meets the open lane. A flit in cycle ``t' + 1`` or ``t' + 2`` is
dropped, but its acknowledgment reaches the transmitter, so none may arrive
then (condition 1 keeps them out). A closed transmitter sends no data or replayed
flit from cycle ``t + 6``. From cycle ``t + 10`` it sends at most one more
flit, an acknowledgment-only flit requested before the close, and only
while a transmit credit is free. An event for a closed link that reaches
``efe_tx`` is still numbered and sent, and is then replayed every
``replay_timeout`` cycles until the link opens, so software sends none.

A restart with bit 0 clear on a link in use leaves no time for the drain:
a flit of the old stream that arrives afterwards can be taken as new, or
can move ``A`` past ``N``. A link in use is therefore restarted by closing
both ends, draining the fabric and opening both ends. The hardware does not
enforce the order, so it is a condition of use:

1. To restart one link without a reset, both ends stop new events for that
   link, and each end's software sends ``RESTART_LINK`` with value bit 0
   set, which closes its end. Once both ends are closed, the fabric is
   drained: it holds no flit of the link, and each end's link controller
   has returned every transmit credit of the link and seen no flit from
   its engine for 8 cycles since. Each end then sends ``RESTART_LINK`` with
   bit 0 clear, which opens its end, and new events for the link are sent
   only after both ends are open.
2. When an engine is reset alone, it holds ``rst_n`` low, so it sends
   nothing while the fabric drains. Each peer closes its link to that
   engine with ``RESTART_LINK`` with bit 0 set. Once the fabric is drained
   as in condition 1, the engine's ``rst_n`` rises, each peer then opens
   its link with ``RESTART_LINK`` with bit 0 clear, and new events for the
   link are sent only after that.

Under either condition a flit of the old stream reaches an end only before
that end is open again, where it is dropped or belongs to the old stream,
and each end sends nothing after its close that can reach the other end
once it is open. Both directions then start from sequence number 0 with
16'hFFFF as the acknowledgment, and the new stream is delivered once and in
order. A restart of one engine's link leaves its other three links
running.

7 Where requests meet
=====================

Table 9 gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Table 9. Outcomes of meeting requests

   =================================================  ============================================================================================================================================
   Case                                               Outcome
   =================================================  ============================================================================================================================================
   reorder slot written and its release due           the slot is released no earlier than the cycle after its write; release never bypasses the buffer
   reorder slot released and rewritten by a new flit  a flit for sequence ``s + 256`` is beyond the window until ``s`` is released, so it cannot meet ``s``
   flow table write and lookup of one entry           a lookup in the write's cycle gets the old entry; ``sched0_in`` events after the packet always see the new one
   ``FLOW_WRITE`` against ``sched0_in`` events        in packet order: every earlier event is looked up before the write, every later one after
   ``FLOW_WRITE`` against ``sched1_in`` events        free until the write is applied, which waits for every ``sched0_in`` word ahead of the packet; ``sched1_in`` events never see the old entry after the new one
   other configuration against traffic                takes effect within 4 cycles of the packet's transfer, counted inside the engine (top and lanes), or in ``sched0_in`` order (``efe_tx``); order against other ports free. At the pins, where ``t`` is the packet's cycle on the pin, a flit on ``linkI_rx`` from cycle ``t + 4`` meets the restarted lane, and words on ``schedE_out`` from cycle ``t + 9`` are sent under the new ``EGRESS_CREDIT_LIMIT``
   ``RESTART_LINK`` against events of its link        both parts within 4 cycles of the transfer; every unsent event of the link taken on ``sched0_in`` before the packet, or on ``sched1_in`` in its cycle or earlier, is dropped and counted
   ``RESTART_LINK`` waiting on a full ingress queue   ready rises for the packet no later than the sixth cycle after it first waits on the pin
   closed link against flits on ``linkI_rx``          every flit from cycle ``t + 4`` of the closing packet to cycle ``t'`` of the opening one is dropped whole and not counted; no acknowledgment of it reaches the transmitter
   closed link against events for it                  numbered and sent as usual, then replayed every ``replay_timeout`` cycles until the link opens; software sends none (section 6)
   both egress ports and one lane                     a lane is granted to one port per cycle at most
   counter read response and lane events on port 0    the response goes first
   replay against new flits on one link               replay first; new flits wait until it ends
   urgent acknowledgment against new data             acknowledgment first
   acknowledgments out of order                       only one ahead of ``A`` by 1 to 2^15 - 1 is taken; stale ones are ignored
   selective acknowledgment with an older base        ignored
   credit pulses in the first cycles after reset      the neighbours send none before the fourth cycle after ``rst_n`` rises; any earlier pulse is ignored
   credit pulse with nothing in use                   ignored
   two ingress ports for one link                     class first, then round robin; the loser waits
   =================================================  ============================================================================================================================================

8 Latencies and credit loops
============================

Latencies are given in cycles on the pins. An input on its pin in cycle
``n`` is taken by the port strip's register at the end of cycle ``n``; an
output taken by a port register at the end of cycle ``m`` is on its pin in
cycle ``m + 1``. Table 10 gives the latencies as built and the limits that
the requirements set, which count the cycle of the cause as the first.

.. table:: Table 10. Latencies

   ===========================================================  ============  ============
   From (on the pin in cycle n)                                 Built         Limit
   ===========================================================  ============  ============
   egress credit, to the next waiting event on that port        cycle n + 7   cycle n + 8
   in-order data flit into an idle lane, to its release grant   end of n + 4
   in-order data flit into an idle lane, to its acknowledgment  cycle n + 10  cycle n + 11
   ingress word, to its flit on an idle link                    cycle n + 8
   ===========================================================  ============  ============

The first limit is the requirement that a returned egress credit frees the
next event within 9 cycles. The third follows from the requirement that a
released event's acknowledgment leaves on its link within 8 cycles of the
release grant, which is made at the end of cycle ``n + 4``. An
acknowledgment leaves in a data flit or in an acknowledgment-only flit,
whichever the link sends first, so the third row holds while the link has
a transmit credit free and is not replaying.

9 Parameters and derived sizes
==============================

.. table:: Table 11. Parameters

   =======================  =====  =======================================
   Parameter                Value  Range
   =======================  =====  =======================================
   ``SACK_WINDOW``          128    32 to 128
   ``RELEASE_QUEUE_DEPTH``  8      at least the queue loop of 7 cycles + 1
   ingress queue depth      8
   =======================  =====  =======================================

The minimum reset length of 8 cycles covers the reset distribution (two top
stations and a partition input register, 3 cycles) and the longest chain of
registers from a partition's reset register to a top register that reads
it (partition output register, spine station and top input register, 3
cycles), plus one cycle in which every register is in reset together, with
one cycle to spare.

10 Partition ports
==================

Every partition output is driven by a register, and every partition input
is taken by a register, except where table 12 or 13 says otherwise. ``W``
is ``SACK_WINDOW``.

10.1 Receive lane
-----------------

.. table:: Table 12. ``efe_lane`` ports

   ====================  ===  ====  =====  ==========================================================================
   Port                  Dir  Bits  Edge   Function
   ====================  ===  ====  =====  ==========================================================================
   ``clk``               in   1     north  clock
   ``rst_n``             in   1     north  reset from the top's second station, taken by the lane's input register
   ``scan_en``           in   1     north  scan shift enable
   ``scan_in``           in   1     north  scan chain input
   ``scan_out``          out  1     north  scan chain output
   ``rx_valid``          in   1     south  flit valid from the port strip
   ``rx_flit``           in   160   south  flit from the port strip
   ``rx_credit``         out  1     south  credit pulse to the port strip
   ``cfg_ack_interval``  in   16    north  ``ack_interval`` of this lane, static between writes
   ``cfg_restart``       in   1     north  restart the link; held high while the link is closed (section 6)
   ``rel_push``          out  1     north  high in the first cycle in which a new entry is in the release queue
   ``rel_pop``           in   1     north  merge grant; the lane pops one entry per cycle in which it is high
   ``rel_data``          out  128   north  the popped entry, two cycles after the cycle in which ``rel_pop`` was high
   ``ack_cum``           out  16    north  cumulative acknowledgment ``H - 1``
   ``ack_flags``         out  W     north  selective-acknowledgment flags of ``H`` to ``H + W - 1``
   ``ack_req``           out  1     north  one-cycle pulse: normal acknowledgment-only request
   ``ack_urgent``        out  1     north  one-cycle pulse: urgent acknowledgment-only request
   ``peer_ack_valid``    out  1     north  one-cycle pulse: a flit arrived; ``peer_ack_cum`` holds its acknowledgment
   ``peer_ack_cum``      out  16    north  cumulative acknowledgment of that flit
   ``peer_sack_valid``   out  1     north  one-cycle pulse: an acknowledgment-only flit arrived
   ``peer_sack_flags``   out  W     north  its first W flags, valid with ``peer_sack_valid``
   ``drop_count``        out  16    north  counter 2 + lane
   ====================  ===  ====  =====  ==========================================================================

The merge may grant against a new entry at the end of the cycle in which
``rel_push`` is high. ``rel_pop`` is high in at most as many cycles as
``rel_push`` pulses have been seen. ``peer_sack_valid`` comes with
``peer_ack_valid`` in the same cycle.

10.2 Transmit partition
-----------------------

``I`` is a link number, 0 to 3. Each link's transmit and acknowledgment
pins lie on the south edge in that link's own column. The clock, reset and
counter pins lie on the south edge in the shared column, the ingress pins
on the east edge on M6, and the scan pins at the north end of the east
edge.

.. table:: Table 13. ``efe_tx`` ports

   ====================  ===  ====  =====  ===================================================
   Port                  Dir  Bits  Edge   Function
   ====================  ===  ====  =====  ===================================================
   ``clk``               in   1     south  clock
   ``rst_n``             in   1     south  reset from the top's second station
   ``scan_en``           in   1     east   scan shift enable
   ``scan_in``           in   3     east   scan chain inputs
   ``scan_out``          out  3     east   scan chain outputs
   ``in0_valid``         in   1     east   ingress word valid from the ``sched0_in`` station
   ``in0_waiting``       in   1     east   the word on ``in0_data`` waited on the pin with ready low
   ``in0_data``          in   128   east   ingress word
   ``in0_ready``         out  1     east   ingress ready toward the station
   ``in1_valid``         in   1     east   as ``in0_valid`` for ``sched1_in``
   ``in1_data``          in   128   east
   ``in1_ready``         out  1     east
   ``txI_valid``         out  1     south  flit valid toward link I's port strip register
   ``txI_flit``          out  160   south  flit
   ``txI_credit``        in   1     south  transmit credit pulse from the port strip
   ``ackI_cum``          in   16    south  lane I's ``ack_cum`` after one spine station
   ``ackI_flags``        in   W     south  lane I's ``ack_flags`` after one spine station
   ``ackI_req``          in   1     south  lane I's ``ack_req`` after one spine station
   ``ackI_urgent``       in   1     south  lane I's ``ack_urgent`` after one spine station
   ``peerI_ack_valid``   in   1     south  lane I's ``peer_ack_valid`` after one spine station
   ``peerI_ack_cum``     in   16    south
   ``peerI_sack_valid``  in   1     south
   ``peerI_sack_flags``  in   W     south
   ``flow_drop_count``   out  16    south  counter 1
   ``replay_countI``     out  16    south  counter 6 + I
   ====================  ===  ====  =====  ===================================================

``inP_valid`` is high only for a word that was transferred at the pin.
``in0_waiting`` is high instead for a word that was on the pin with valid
high and ready low; ``efe_tx`` uses it only to raise ``in0_ready`` for a
waiting ``RESTART_LINK``.
``inP_ready`` is driven by a register. It is taken by the top's station
and then by the port register, so it is on the top pin two cycles after
``efe_tx`` drives it. A word transferred at the top pin is taken by the
port register, the station and ``efe_tx``'s input register on the next
three edges. ``efe_tx`` counts every word that this round trip can still
deliver when it decides ``inP_ready``, so that no word is lost.
Configuration packets of ``sched0_in`` enter ``efe_tx``
on ``in0`` like events, so that ``efe_tx`` applies its part of them in
order. ``RESTART_LINK`` is the exception: ``efe_tx`` applies it on arrival
and does not queue it.
