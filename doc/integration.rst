.. ===========================================================================
.. integration.rst : outline, pins, clock, power and reset for integration
.. ===========================================================================

=================================
Marietta-EFE integration notes
=================================

Marietta-EFE is the ordered event forwarding engine of one DPU die,
delivered as the hard block ``marietta_efe`` in ASAP7 for one clock at
900 MHz. Its south edge abuts the socket link controller, which carries
the four peer links and the two scheduler ports. Inside, four receive
lanes stand in a row above a strip of port registers, and the transmit
partition stands north of them. Ports, formats and the link protocol are
given in the Marietta-EFE interface datasheet, and the derivations of the
sizes and budgets below in the Marietta-EFE specification.

The figures below are those of run r13, the layout that a clean build of
this revision gives. Every level passes the sign-off command and flat
timing passes at both corners, so the block is signed off. Each figure
names the run that gave it. Pin positions and the outline follow from the floorplan and are frozen
with the RTL at commit 94360df (Marietta-EFE specification, section 3.4).

1 Outline and pins
==================

1.1 Outline
-----------

Table 1 gives the outline of the block. It holds 22 SRAM macros inside its
partitions and none at the top level.

.. table:: Table 1. Outline

   ==========================  ====================================================
   Item                        Value
   ==========================  ====================================================
   die                         373.248 x 191.16 um (1.95:1)
   area                        71,350 um2, against a limit of 72,000 um2
   signal layers               M1 to M7
   power layers                M8 and M9 mesh over the whole die
   signal pins                 M5, south and north edges only
   supply pins                 ``VDD`` and ``VSS`` on M9
   ==========================  ====================================================

The block uses every layer up to M9, so no chip-level net may cross it.
The outline is that of the routed top (runs r06b to r08) and is frozen.

1.2 South edge
--------------

The twelve wide ports are on the south edge in the link controller's
order, west to east: each link's receive port then its transmit port,
links 0 to 3, then ``sched0_in``, ``sched1_in``, ``sched0_out`` and
``sched1_out``. Within a port the pins run bit by bit, the valid bit
first, then the flit or data bits from bit 0 up, then the credit or ready
bit. Link I's 324 pins lie under lane I, spread over its 68.256 um at a
pitch of 0.192 or 0.240 um. The 520 scheduler pins lie east of lane 3,
over 70.128 um at a pitch of 0.096 or 0.144 um. Every pin is on the
0.048 um M5 track grid. Table 2 gives the x of the first and last pin
centre of each port.

.. table:: Table 2. South-edge pins, west to east

   ==============  ====  ===============  ===============  =================================
   Port            Pins  First pin x      Last pin x       Order
   ==============  ====  ===============  ===============  =================================
   ``link0_rx``    162   0.108 um         34.044 um        ``valid``, ``flit[0:159]``,
                                                           ``credit``
   ``link0_tx``    162   34.236 um        68.172 um        ``valid``, ``flit[0:159]``,
                                                           ``credit``
   ``link1_rx``    162   78.396 um        112.332 um       as ``link0_rx``
   ``link1_tx``    162   112.524 um       146.460 um       as ``link0_tx``
   ``link2_rx``    162   156.684 um       190.620 um       as ``link0_rx``
   ``link2_tx``    162   190.812 um       224.748 um       as ``link0_tx``
   ``link3_rx``    162   234.972 um       268.908 um       as ``link0_rx``
   ``link3_tx``    162   269.100 um       303.036 um       as ``link0_tx``
   ``sched0_in``   130   303.180 um       320.604 um       ``valid``, ``data[0:127]``,
                                                           ``ready``
   ``sched1_in``   130   320.700 um       338.124 um       as ``sched0_in``
   ``sched0_out``  130   338.268 um       355.644 um       ``valid``, ``data[0:127]``,
                                                           ``credit``
   ``sched1_out``  130   355.788 um       373.164 um       as ``sched0_out``
   ==============  ====  ===============  ===============  =================================

1.3 North edge
--------------

Clock, reset and scan enter on the north edge in the north-east corner,
east of the transmit partition, where the top owns every layer. The 19
pins lie between x = 277.024 and 297.024 um, 4 um east of the transmit
partition, at a pitch of about 1.056 um. Table 3 gives them west to east.

.. table:: Table 3. North-edge pins, west to east

   ==============================  ====  ============================
   Pins                            Bits  Pin centre x
   ==============================  ====  ============================
   ``scan_in[0]`` to ``[7]``       8     277.548 to 284.940 um
   ``scan_en``                     1     285.948 um
   ``rst_n``                       1     287.004 um
   ``clk``                         1     288.060 um
   ``scan_out[0]`` to ``[7]``      8     289.116 to 296.508 um
   ==============================  ====  ============================

2 Timing
========

2.1 Clock
---------

There is one clock, ``clk``, at 1.111 ns (900 MHz) in functional mode and
10 ns in scan shift. Every port is synchronous to its rising edge, so the
block has no clock-domain crossing. The clock root sits in the north-east
corner, and a trunk along the spine feeds each partition's clock pin and
the top's own registers. Every flop and macro clock pin of both levels
must end within 595 ps of the ``clk`` pin at SS with the 5% late derate,
and within 100 ps of every other.

Each partition publishes its insertion delay, the mean clock arrival at
its registers, in the timing view that the top reads, and the top tree
absorbs it. The top may spend at most about 360 ps to a lane's clock pin
and 228 ps to the transmit partition's (Marietta-EFE specification,
section 4). Table 4 gives the figures of the routed databases.

.. table:: Table 4. Clock latency

   ==============================================  ===============================  ===================================
   Path                                            Figure                           Source
   ==============================================  ===============================  ===================================
   ``efe_lane``, published insertion               210.2 ps SS, 125.0 ps FF         run r13, final database with
                                                                                    extracted parasitics
   ``efe_lane``, skew of its own sinks             27.5 ps SS                       run r13, sign-off
   ``efe_tx``, published insertion                 259.2 ps SS, 155.9 ps FF         run r13, after its ECO stage
   ``efe_tx``, skew of its own flops               42.5 ps SS                       run r13, sign-off
   top tree, ``clk`` to a lane clock pin           208.0 to 223.7 ps SS             run r13, top's final stage,
                                                                                    extracted routes
   top tree, ``clk`` to ``efe_tx`` clock pin       198.9 ps SS                      run r13, extracted routes
   top's own flops, mean                           424.4 ps SS, 61.0 ps spread      run r13, top's final stage
   flat, ``clk`` to the latest sink                514.0 ps SS, 317.3 ps FF         run r13, flat timing
   flat skew                                       91.0 ps SS, 62.5 ps FF           run r13, flat timing
   ==============================================  ===============================  ===================================

The port budgets of section 2.2 count from the mean clock arrival at the
port registers, not from the ``clk`` pin. The chip's clock tree must
therefore allow for the block's own insertion, about 399 to 460 ps at SS
on the routed databases (run r13, top's final stage), when it times the
paths to the link controller and the scheduler.

2.2 Port budgets
----------------

Each wide port has one register stage in the top's port strip, so every
input goes straight to a register and every output comes from one. The
budgets are the input and output delays outside the block, counted from
the mean clock arrival at the port registers, with a minimum of 0 for
hold. They are the same in both modes. Table 5 gives them by interface.

.. table:: Table 5. Port budgets

   ==================  ==================================================  ==========  ===================
   Interface           Ports                                               Outside     Left to the block
   ==================  ==================================================  ==========  ===================
   link receive        ``linkI_rx_valid``, ``linkI_rx_flit`` in,           400 ps      676 ps
                       ``linkI_rx_credit`` out
   link transmit       ``linkI_tx_valid``, ``linkI_tx_flit`` out,          400 ps      676 ps
                       ``linkI_tx_credit`` in
   scheduler ingress   ``schedP_in_valid``, ``schedP_in_data`` in,         500 ps      576 ps
                       ``schedP_in_ready`` out
   scheduler egress    ``schedE_out_valid``, ``schedE_out_data`` out,      500 ps      576 ps
                       ``schedE_out_credit`` in
   reset and scan      ``rst_n``, ``scan_en``, ``scan_in`` in,             550 ps      526 ps
                       ``scan_out`` out
   ==================  ==================================================  ==========  ===================

The last column is the 1,111 ps period less the budget and the 35 ps
setup uncertainty. The block is timed with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 3 fF, which stands for
the abutting controller's input and a short wire. Hold uncertainty is
10 ps, and on-chip variation is 5% on cells and nets (10% on the
macros). Setup is checked at SS (0.63 V, 100 C), and hold at SS and at FF
(0.77 V, 0 C).

3 Power
=======

3.1 Grid
--------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are
the straps of the M9 mesh. The current passes down from the M9 and M8
mesh to M7 straps that cross the whole die, and from there through V6
arrays into the partitions' M6 straps, which are their supply pins, and
into the top's own M6 and M5 straps and rails. Inside each partition, M5
and M6 straps feed the M1 and M2 rails, and the M4 supply bars of each
upright SRAM meet the M5 straps above it. Table 6 gives the top's grid.

.. table:: Table 6. Top power grid

   =====  ==========  ==========  =====================================================
   Layer  Width       Pitch       Use
   =====  ==========  ==========  =====================================================
   M9     1.6 um      5.4 um      mesh and supply pins, ``VDD`` and ``VSS`` alternating
   M8     1.6 um      5.4 um      mesh, ``VDD`` and ``VSS`` alternating
   M7     0.544 um    11.184 um   straps across the die in ``VSS`` and ``VDD`` pairs, one
                                  pair over the centre of each lane, picking up the
                                  partitions' M6 supply pins
   M7     1.6 um      one pair    ``VSS`` and ``VDD`` over the centre of ``efe_tx``
   M6     0.288 um    5.4 um      straps of the top's own rows
   M5     0.12 um     5.4 um      straps of the top's own rows
   M1-M2  0.018 um    0.54 um     rails under every row
   =====  ==========  ==========  =====================================================

The pitch is that of one net, so ``VDD`` and ``VSS`` alternate at half of
it on M8 and M9. The mesh takes about 30% of both layers for each rail.

3.2 Bumps and IR drop
---------------------

The sign-off sources are ``VDD`` and ``VSS`` bumps on a 25 um checkerboard,
so each rail's bumps stand 50 um apart, 49 a rail. Each is modeled as two
points on every M9 strap of its rail under its 16 um pad. The
analysis takes the bumps as ideal sources, so any drop ahead of them is
outside the figures here. Static IR drop is limited to 3% per rail,
shared as table 7 shows.

.. table:: Table 7. IR drop budget at 0.63 V

   ================  =======  ========  ===========================
   Level             Share    Drop      Measured
   ================  =======  ========  ===========================
   each partition    0.75%    4.7 mV    ``efe_lane`` 0.664%,
                                        ``efe_tx`` 0.416% (r13)
   top               2.25%    14.2 mV   1.693% VDD, 1.441% VSS
                                        (r13, from the bumps)
   total per rail    3%       18.9 mV   2.351% (r13, levels added)
   ================  =======  ========  ===========================

The mesh is sized for the worst bump cell, which draws about 11.4 mW
(18 mA at 0.63 V) and allows about 0.78 ohm from its bump to the farthest
point of the cell. A lane draws 36.5 mW at the sustained workload,
the transmit partition 61.5 mW (run r13), and the whole block 220.8 mW
(run r13, sign-off's estimate with typical-only SRAM models).

4 Reset and start-up
====================

4.1 Reset sequence
------------------

``rst_n`` is synchronous and active low, so ``clk`` must run while it is
low. It passes through two stations in the top and one input register in
each partition. The top's logic leaves reset two edges after the pin
rises and the partitions' logic three edges after. The minimum reset
length is 8 cycles of ``rst_n`` low, sampled by ``clk`` (Marietta-EFE
specification, section 2.2). Table 8 gives the sequence, where cycle
``r`` is the first cycle in which ``rst_n`` is high.

.. table:: Table 8. Reset sequence

   ========================  ==========================================================================
   Cycle                     Event
   ========================  ==========================================================================
   ``rst_n`` falls           outputs go quiet three cycles later: ``schedP_in_ready``,
                             ``linkI_rx_credit``, ``linkI_tx_valid`` and ``schedE_out_valid`` low
   at least 8 cycles low     every sequence restarts at 0, all credit counts and counters clear,
                             every register takes its reset value
   ``r``                     first cycle with ``rst_n`` high
   ``r`` to ``r + 3``        outputs stay quiet, and the neighbours send nothing
   ``r + 4``                 first cycle in which the neighbours may send a flit, word, valid or
                             credit pulse
   ``r + 5`` to ``r + 12``   the eight initial receive credits on each ``linkI_rx_credit``, one a
                             cycle
   ========================  ==========================================================================

The hardware does not enforce the following conditions of use.

* The scheduler and the link controllers are reset with the block. They
  send no initial credits, and the block's counts of credits in use start
  at zero. A credit pulse with nothing in use is ignored.
* The block sends up to ``tx_credit_limit`` flits on a link and up to
  ``egress_credit_limit`` words on an egress port before it needs a credit
  back, 8 and 16 after reset. The link controller and the scheduler must
  have room for that many, or a lower limit must be written first.
* A reset of the block alone takes its four links down. Each peer closes
  its link to the block, and the fabric is drained, before ``rst_n``
  rises (section 4.2, condition 2).

4.2 Link restart
----------------

``RESTART_LINK`` restarts one link at both of its ends in the block,
and a peer restarts its own link to the block in the same way without
resetting its other links (Marietta-EFE interface datasheet, section 6).
Both ends of the link in the block restart within 4 cycles of the
packet's transfer at the pin, whatever the peers do, and every event for
that link that the block still holds unsent is dropped and counted in
counter 1. A ``RESTART_LINK`` never waits behind events: held on
``sched0_in`` while ready is low, it raises ready for itself within 6
cycles. With bit 0 of its value set it also closes the link: the lane
drops every flit of the link whole and no acknowledgment reaches the
transmitter, until a ``RESTART_LINK`` with bit 0 clear opens the link.
The hardware does not enforce the order of the two ends, so it is a
condition of use.

1. To restart one link without a reset, both ends stop new events for
   that link and close it. Once both ends are closed and the fabric is
   drained (no flit of the link in it, and every transmit credit of the
   link returned to each end with no flit for 8 cycles since), each end
   opens the link, and new events are sent only after both ends are open.
2. When the block is reset alone, it holds ``rst_n`` low, so it sends
   nothing while the fabric drains. Each peer closes its link to the
   block, ``rst_n`` rises once the fabric is drained, and each peer then
   opens its link.

The fabric must also deliver every flit before its link has moved on by
2^15 sequence numbers, which at one flit per cycle is 32,768 cycles or
about 36 us. A link at one flit per cycle with 200 slots of disorder
leaves the fabric about 39 cycles of credit round trip, because the
reorder window is 256 slots and the block's own share is 17 cycles
(Marietta-EFE design review, row R3).

5 Configuration
===============

The block is configured in band. A configuration packet is a word on
``sched0_in`` with flow tag 16'hFFFE in bits 127:112, the command in
111:104, the index in 103:96 and the value in 31:0. The transmit
partition applies its commands in order with the events of ``sched0_in``,
except ``RESTART_LINK``, and the top and the lanes apply theirs within 4
cycles of the packet's transfer at the pin, as the transmit partition does
``RESTART_LINK``. A packet with an unknown
command or an index or value out of range is rejected and counted in
counter 0. Table 9 gives the registers with their reset values.

.. table:: Table 9. Configuration defaults

   =======================  ========  =========  ============  ===============================================
   Register                 Command   Reset      Range         Use
   =======================  ========  =========  ============  ===============================================
   ``credit_limit``         8'h01     256        1 to 256      flits outstanding per link toward the peer
   ``replay_timeout``       8'h02     1024       16 to 65535   cycles without progress before a replay
   ``ack_interval``         8'h03     256        16 to 65535   repeat of a lane's blocked head, cycles
   ``egress_credit_limit``  8'h04     16         1 to 255      egress credits per scheduler egress port
   ``tx_credit_limit``      8'h05     8          1 to 255      link-controller credits per link
   flow table entry         8'h06     invalid                  destination link, class and link tag of a flow
   =======================  ========  =========  ============  ===============================================

Every flow is invalid after reset, so an event is dropped and counted in
counter 1 until a ``FLOW_WRITE`` makes its flow valid. ``RESTART_LINK``
(8'h07) restarts a link and, with value bit 0 set, closes it, and ``READ_COUNTER`` (8'h08) returns one of the
ten 16-bit counters on ``sched0_out``. The formats and the counters are
given in the Marietta-EFE interface datasheet, sections 3.4 and 4.

6 Modes and scan
================

Sign-off reads two modes, given in table 10.

.. table:: Table 10. Modes

   =========  ==================  ===========  ===========================================
   Mode       ``clk`` period      ``scan_en``  Checked
   =========  ==================  ===========  ===========================================
   ``func``   1.111 ns (900 MHz)  0            setup at SS, hold at SS and FF
   ``shift``  10 ns (100 MHz)     1            setup at SS, hold at SS and FF
   =========  ==================  ===========  ===========================================

Every partition and the top have full scan. The scan flops (``SDFH``) have
an inverted output and no asynchronous reset, so data inverts along each
chain. ``scan_en`` high selects shift in every scan flop and opens every
clock gate, and it is held low in functional mode. Table 11 gives the
eight chains, which are balanced by length.

.. table:: Table 11. Scan chains

   =====================  ======================================  ===============
   Chains                 Runs through                            Flops a chain
   =====================  ======================================  ===============
   0 to 3                 a top register beside the scan pins,    2,640
                          ``u_lane0`` to ``u_lane3``, one each,
                          top registers, a top register beside
                          the scan pins
   4 to 6                 the same, through ``u_tx`` chains 0     2,640
                          to 2
   7                      top registers only                      2,640
   =====================  ======================================  ===============

The lengths are those of run r13's layout. The scan shift simulation
shifts through all eight chains of the routed netlists of both levels
and passes (``make checks``, run r13). In the RTL before scan insertion
every ``scan_out`` is low and ``scan_in[7]`` drives nothing.

7 Estimates and open figures
============================

Both SRAM types, ``fakeregfile_128x64`` and ``fakeram_256x128``, are the
kit's fakeram views with typical-only Liberty. Their clock-to-output is
derated by 10% either way, and every figure that rests on them is an
estimate. Table 12 lists them.

The flow table lookup relies on two behaviours of the 128x64 register file
behind ``efe_regfile_128x64`` that only the project's simulation model
provides: a read of the word written at the same edge returns the old
word, and the read data holds until the next read. Any memory put in its
place must do both. The kit's own view of this macro is single-port and
drives unknown data without a read.

.. table:: Table 12. Estimates

   ============================================  ==============================  ========  ===========================
   Figure                                        Value                           Run       Rests on
   ============================================  ==============================  ========  ===========================
   macro clock-to-output                         218 ps typical, 240 ps derated            typical-only SRAM models
   macro setup and hold                          50 ps each, at all corners                typical-only SRAM models
   macro power                                   3 mW a regfile, 5 mW a RAM,               typical-only SRAM models
                                                 74 mW for all 22
   lane setup slack, SS                          +218.4 ps                       r13       typical-only SRAM models
                                                                                           on its macro paths
   lane hold slack, FF                           +7.8 ps                         r13       typical-only SRAM models
                                                                                           on its macro paths
   lane power at the workload                    36.5 mW                         r13       typical-only SRAM models
   transmit partition power at the workload      61.5 mW                         r13       typical-only SRAM models
   top power at the workload, with partitions    220.8 mW                        r13       typical-only SRAM models
   static IR drop: lane, transmit, top           0.664%, 0.416%, 1.693% (VDD)    r13       typical-only SRAM models
   worst bump cell                               about 11.4 mW                             typical-only SRAM models
   die area                                      71,350 um2                      r13       routed top
   top setup and hold slack, sign-off            +48.9 ps SS, +6.5 ps FF         r13       partitions' timing views
   flat setup and hold slack                     +8.6 ps SS, +5.7 ps FF          r13       extracted routes of
                                                                                           both levels
   flat clock insertion and skew                 table 4                         r13       typical-only SRAM models
   ============================================  ==============================  ========  ===========================

Every figure here is from the routed databases of run r13, whose levels
each pass the sign-off command and whose flat timing passes.
