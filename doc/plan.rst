.. ===========================================================================
.. plan.rst : specification with floorplan and clocking
.. ===========================================================================

==========================
Marietta-EFE specification
==========================

Marietta-EFE is the ordered event forwarding engine of one DPU die. It
serves the four links from the die to its peer sockets. On the receive side
it puts each link's flits, which the fabric delivers out of order, back in
sequence and hands their events to two scheduler egress ports. On the
transmit side it looks up each event from two scheduler ingress ports in a
flow table, numbers it on its destination link, keeps it until the peer
acknowledges it and replays it when acknowledgments stop. The engine is
built in ASAP7 for one clock at 900 MHz. At its first placement it holds
89,636 cells and 22 SRAM macros.

Ports, formats, registers, protocol rules and latencies are given in the
Marietta-EFE interface datasheet.

1 Design overview
=================

1.1 Levels
----------

The engine is a top level with five hardened partitions, four copies of one
receive lane and one transmit partition. Table 1 lists the levels with
their cell counts at the first placement (section 9) and their macros.
The level, instance and mode names are used by the sign-off limits and
stay fixed.

.. table:: Table 1. Levels

   ==================  ================  ==========================  ==================  ==============================================
   Level               Module            Instances                   Cells as placed     Macros
   ==================  ================  ==========================  ==================  ==============================================
   top                 ``marietta_efe``  1                           16,723 of its own   none
   receive lane        ``efe_lane``      ``u_lane0`` to ``u_lane3``  9,451 each          4 ``fakeregfile_128x64``
   transmit partition  ``efe_tx``        ``u_tx``                    35,109              2 ``fakeregfile_128x64``, 4 ``fakeram_256x128``
   ==================  ================  ==========================  ==================  ==============================================

``fakeregfile_128x64`` has one read and one write port. ``fakeram_256x128``
is single-port, which suits an outstanding table because a link writes new
flits or reads for a replay, not both in one cycle. Both are the kit's
fakeram views, used in place. Both have typical-only Liberty, so the
figures that rest on them are estimates. Each is instantiated through a
wrapper (``efe_regfile_128x64``, ``efe_ram_256x128``) that has the
project's simulation model behind it. The flow table lookup needs two
behaviours of the 128x64 register file that only that model provides, and
any memory put in its place must have both: a read of the word written at
the same edge returns the old word, and the read data holds until the
next read.

1.2 Receive lane
----------------

A lane serves the receive path of one link. It takes one flit per cycle
and does not stall its input. Table 2 lists its units, one module each.

.. table:: Table 2. Receive lane units

   ================  ==========================================================================
   Unit              Function
   ================  ==========================================================================
   ``lane_rx``       input register, receive credit return, split of data and
                     acknowledgment-only flits, peer acknowledgments passed on to ``efe_tx``
   ``lane_window``   sequence window and duplicate check against the 256-bit valid bitmap
   ``lane_rob``      256 x 128-bit reorder buffer in four regfiles (slot bit 7 selects the
                     bank, bits 6:0 the word, one macro per 64-bit half)
   ``lane_release``  in-order release, credit check and grant in one cycle, then the buffer read
   ``lane_ack``      cumulative acknowledgment, ``SACK_WINDOW`` flags in flops, requests for
                     acknowledgment-only flits
   ``lane_queue``    release queue of ``RELEASE_QUEUE_DEPTH`` entries, popped by the merge
   ================  ==========================================================================

1.3 Transmit partition
----------------------

``efe_tx`` serves both ingress ports and all four transmit links. Table 3
lists its units.

.. table:: Table 3. Transmit partition units

   ===================  =======================================================================
   Unit                 Function
   ===================  =======================================================================
   ``tx_ingress``       one 8-entry queue per ingress port, ready held only while all words
                        in flight toward the queue have room; ``RESTART_LINK`` applied on
                        arrival, with a spare entry on ``sched0_in`` for a waiting restart
   ``tx_lookup``        flow table lookup, one table copy per ingress port, valid flags in
                        flops, drop of events held for a restarted link
   ``tx_steer``         two-by-four steering with one arbiter per link, class first and then
                        round robin
   ``tx_link`` (4)      sequence numbers, peer credits, outstanding table write, flit assembly,
                        transmit credits
   ``tx_replay`` (4)    replay timer and pointer, skip of flagged flits after the first,
                        outstanding table read
   ``tx_config``        credit limits, timers and flow table writes, applied in ``sched0_in``
                        order
   ===================  =======================================================================

1.4 Top
-------

The top holds the logic between the partitions and the pins. Table 4 lists
its units.

.. table:: Table 4. Top units

   ========================  ======================================================================
   Unit                      Function
   ========================  ======================================================================
   ``top_port_strip``        one register stage on each bit of the twelve wide ports
   ``top_ingress_station``   one station per ingress port ahead of ``efe_tx``
   ``top_config_decoder``    commands of ``sched0_in`` packets for the top and the lanes, counter
                             reads, a closed flag per link
   ``top_merge``             egress credit count and round-robin allocator per port, entry count
                             per lane, two AND-OR chains to the egress registers
   ``top_ack_station``       one spine station on each acknowledgment path between a lane and
                             ``efe_tx``, passing no pulse while the link is closed
   ``top_counter_station``   spine stations for the partition counters
   ``top_reset_tree``        two reset stations from ``rst_n``
   ========================  ======================================================================

The decoder watches the words that the ``sched0_in`` station passes to
``efe_tx`` and applies the commands for the top and the lanes. Every word,
configuration packets included, continues into the ``sched0_in`` ingress
queue of ``efe_tx``, which applies its own commands in order with the
events around them, except ``RESTART_LINK``, which it applies on arrival.

2 Clocking, resets and modes
============================

2.1 Modes
---------

There is one clock, ``clk``, and all ports are synchronous to it, so the
design has no clock-domain crossing. Sign-off reads the two modes
``func`` and ``shift``. The flow places and repairs in a third mode,
``flow``, so that one run also sees the scan paths. Table 5 gives the
modes.

.. table:: Table 5. Modes

   =========  ==================  ===========  =================================================
   Mode       ``clk`` period      ``scan_en``  Checked
   =========  ==================  ===========  =================================================
   ``func``   1.111 ns (900 MHz)  0            sign-off, setup at SS, hold at SS and FF
   ``shift``  10 ns (100 MHz)     1            sign-off, setup at SS, hold at SS and FF
   ``flow``   1.111 ns (900 MHz)  free         placement and repair in the flow, setup at SS
   =========  ==================  ===========  =================================================

In ``flow`` mode the paths from ``scan_en`` get a multicycle of 9 for
setup and 8 for hold. ``scan_en`` changes only between shift cycles of
10 ns, and sign-off times those paths at full length in ``shift`` mode.

2.2 Reset
---------

``rst_n`` is synchronous and active low. It is taken by two stations in the
spine and then by one input register in each partition, so the top's logic
leaves reset two edges after the pin rises and the partitions' logic three
edges after.

The minimum reset length is 8 cycles. It covers the distribution (two
stations and the partition input register, 3 cycles), the longest chain
from a partition's reset register to a top register that reads it
(partition output register, spine station and top input register, 3
cycles), one cycle in which all registers are in reset together, and one
cycle to spare. That is 3 + 3 + 1 + 1 = 8 cycles. What each port does
during and after reset is stated in the Marietta-EFE interface datasheet,
section 1.2.

2.3 Scan and clock gating
-------------------------

Each partition has full scan. The scan flops are ``SDFH`` cells, which
have an inverted output and no asynchronous reset, so the reset is
synchronous throughout and the chains invert. The top has eight chains, a
lane one and ``efe_tx`` three, as listed in the Marietta-EFE interface
datasheet, section 1.3. The chains are balanced by length across
partitions. In run r13, 21,120 flops over eight chains give 2,640 a
chain, which is the length of a lane's 2,482 with its share of the top's
3,865 registers. A chain through a partition starts and ends on a top
register beside its scan pins, so that each scan port meets a register a
few microns away and the wire across the die runs between registers, with
the whole cycle.

Clock gates are ``ICGx1_ASAP7_75t_R`` class cells behind the
``efe_clock_gate`` wrapper, with the test enable on ``scan_en``. In shift
mode all gates are open.

3 Floorplan
===========

3.1 Regions
-----------

The outline is a rectangle of about 2:1 whose long south edge abuts the
socket link controller, which carries both the link and the scheduler
traffic. Data moves north and south between the port strip and the
partitions, so the regions are stacked in strips. Every SRAM stands
upright (R0, MY, MX or R180), because the RAM's pins are 24 nm M4 squares
on one long edge, and only an upright RAM lets an M4 wire reach each pin
in M4's preferred direction. The outstanding tables are 84 um tall, which
sets the height of ``efe_tx`` at 87.48 um, and at 52% utilization it is
then 243.216 um wide, so it no longer spans the die. Table 6 gives the
regions, with x measured from the west edge and y from the south edge.

.. table:: Table 6. Regions

   ===============  ==============================  ===============  =================  ===============================================
   Region           x (um)                          y (um)           Size (um)          Contents
   ===============  ==============================  ===============  =================  ===============================================
   port strip       0-373.248                       0-10.80          373.248 x 10.80    one register on each bit of the twelve wide
                                                                                        ports
   lane I           78.288 I to 78.288 I + 68.256   10.80-82.08      68.256 x 71.28     ``u_laneI``, above the pins of link I
   lane channels    east of each lane               10.80-82.08      10.032 x 71.28     buses, reset and scan trees, clock branches to
                                                                                        the port strip
   east region      313.152-373.248                 10.80-82.08      60.096 x 71.28     scheduler stations, merge allocator, egress
                                                                                        registers
   spine            0-373.248                       82.08-103.68     373.248 x 21.60    merge chains, acknowledgment stations, clock
                                                                                        trunk, reset and scan distribution
   transmit block   29.808-273.024                  103.68-191.16    243.216 x 87.48    ``u_tx``
   north corners    west and east of ``u_tx``       103.68-191.16    29.808 and         north-edge pins, clock root, configuration
                                                                     100.224 wide       decoder and ingress stations (east corner)
   ===============  ==============================  ===============  =================  ===============================================

The port strip is 40 rows high and the spine 80 rows, at 0.27 um a row.
Both were widened from 30 and 60 rows after the top's global route
overflowed in them (run r04). The lane pitch is the lane's die width plus
a 10 um channel, rounded up to the 0.048 um M5 pitch, which gives
78.288 um and puts every lane's edge pins on the top's M5 tracks. The
lane row is then 3 x 78.288 + 68.256 = 303.120 um, and ``u_tx`` is centred
over it on the 0.432 um grid at x = 29.808 um. The die is as wide as the
lane row, one channel and the 60 um east region, rounded up to the
0.432 um grid, and as tall as the strip, the lanes, the spine and
``u_tx``, 10.80 + 71.28 + 21.60 + 87.48 = 191.16 um. The outline is
373.248 x 191.16 um (1.95:1, 71,350 um2), under the specification's limit
of 72,000 um2.

The north corners come to about 11,400 um2 (29.808 and 100.224 um wide,
87.48 um tall), far more than the top's own logic of about 2,200 um2 of
cells needs. They are the cost of upright tables under a 2:1 outline.
Making the lanes wider and shorter would only widen the outline and the
corners with it, so the corners are accepted, and the east corner takes
the north-edge pins, the clock root, the configuration decoder and the
ingress stations.

3.2 Partition areas
-------------------

Utilization is counted as standard cells plus macros over the partition
core. The flow sizes each core so that the synthesized cells, with their
flops swapped for scan flops, and the macros fill 52% of it, and snaps the
outline to the site and row grid. The 52% target is held at that scan
netlist. Placement, the clock tree and repair then add cells, and the
figure after the final stage is reported beside it. The macro areas follow
from the LEF sizes, 8.36 x 33.6 um (280.9 um2) for ``fakeregfile_128x64``
and 16.72 x 84 um (1,404.5 um2) for ``fakeram_256x128``. Table 7 derives
each core from the scan netlist of the synthesized RTL.

.. table:: Table 7. Partition areas

   ========================================  ===========================  ======================================
   Item                                      ``efe_lane``                 ``efe_tx``
   ========================================  ===========================  ======================================
   scan-swapped cells (um2)                  1,325.7                      4,680.9
   macros (um2)                              4 x 280.9 = 1,123.6          2 x 280.9 + 4 x 1,404.5 = 6,179.7
   core at 52% (um2)                         4,710                        20,886
   core height (um)                          70.2, two stacked regfiles   86.4, one upright table and its halos
   core width (um)                           67.1                         241.7, 242.14 on the grid
   die, with a 0.54 um margin (um)           68.256 x 71.28               243.216 x 87.48
   ========================================  ===========================  ======================================

The lane's height is set by its two abutted regfiles (2 x 33.6 um) with a
1.08 um halo at each end of the column, 69.36 um. The core of ``efe_tx``
is one table and its two halos, 84 + 2 x 1.08 = 86.16 um, rounded up to
whole row pairs, 86.4 um. Its width follows from its area at that height,
and its die width is a multiple of 0.432 um.

3.3 Macro placement
-------------------

In a lane the four regfiles stand in two columns against its west and east
edges, two abutted regfiles to a column, with halos only at the ends of
the column. Each column holds one 64-bit half of both banks. The pins face
the logic in the middle column with the read data uppermost, and that
column holds the window logic toward the receive pins in the south and the
release and acknowledgment logic toward the north.

An outstanding table is 84 um tall in the 86.4 um core of ``efe_tx``, and
its obstruction covers M1 to M4, so it is a wall that only M5 and M6
cross. ``efe_tx`` is therefore laid out in nine columns, west to east:
link 0, tables 0 and 1 back to back, link 1, the shared column, link 2,
tables 2 and 3 back to back, and link 3. Two rules set the arrangement.
No link's pins lie on the far side of its table from its logic, and only
one counted bus crosses each pair of tables, on M6.

A link column is sized by the pins on its south edge, not by its logic.
It carries 454 pins: 162 of the transmit port, 146 of the lane's
acknowledgment and 146 of the peer acknowledgment. At the lane's routed
pin density on M5, 292 pins in 20 um or 14.6 pins/um, they need
454 / 14.6 = 31.1 um, which is 31.104 um on the 0.054 um grid. The link's
own logic would fill only about 19 um at 52%. The replay counters are
moved out of the link columns so that the group stays at 454 pins. Each
table is 16.72 um wide with a 1.08 um halo on the side that faces its
link, and the two tables of a pair abut. The columns are laid from the
core's west edge (x = 0.540 um) eastward up to link 1, and from its east
edge (x = 242.676 um) westward up to link 2. The shared column takes the
46.52 um that remain. Table 8 gives the columns in the coordinates of
``efe_tx``.

.. table:: Table 8. Transmit partition columns

   ============  ===============  ==========  =================================================================
   Column        x (um)           Width (um)  Holds
   ============  ===============  ==========  =================================================================
   link 0        0.540-31.644     31.104      ``tx_link`` and ``tx_replay`` of link 0, link 0's pins
   table 0       32.724-49.444    16.72       outstanding table of link 0, facing west (MX)
   table 1       49.444-66.164    16.72       outstanding table of link 1, facing east (R180)
   link 1        67.244-98.348    31.104      ``tx_link`` and ``tx_replay`` of link 1, link 1's pins
   shared        98.348-144.868   46.52       both flow tables, ``tx_ingress``, ``tx_lookup``, ``tx_steer``,
                                              ``tx_config``, clock and reset entry, counter pins
   link 2        144.868-175.972  31.104      ``tx_link`` and ``tx_replay`` of link 2, link 2's pins
   table 2       177.052-193.772  16.72       outstanding table of link 2, facing west (MX)
   table 3       193.772-210.492  16.72       outstanding table of link 3, facing east (R180)
   link 3        211.572-242.676  31.104      ``tx_link`` and ``tx_replay`` of link 3, link 3's pins
   ============  ===============  ==========  =================================================================

The outstanding tables are flipped, which puts their clock, address and
control pins at the south end, near the logic along the south edge and
the clock entry. They stand against the north edge of the core
(y = 2.904 to 86.904 um), so a band of rows runs under each pair. Both
flow tables stand upright against the north edge of the shared column,
at y = 52.248 to 85.848 um. Port 0's stands at its west side
(x = 99.468 to 107.828 um, R180) facing east, and port 1's at its east
side (x = 135.378 to 143.738 um, MX) facing west. The lookup logic lies
between and below them, with the ingress queues, the steering and the
configuration.

The bus that crosses a table pair runs on M6. Over the tables' 84 um, M6
has 1,312 tracks at its 0.064 um pitch. The partition's M6 straps, a
0.288 um VDD and VSS pair every 5.4 um, take 199 of them with their
0.072 um spacing, which leaves 1,113. Link 0's share of the steering
output, the configuration and the counters is planned to cross tables 0
and 1 (about 180 nets). Link 3's share (about 180 nets) and the ingress
path (131 and 130 nets), which enters on M6 at the east edge, are planned to
cross tables 2 and 3. Table 9 gives the signal nets of the placed database
of run r05c that have pins on both sides of each pair.

.. table:: Table 9. Nets across the table pairs, run r05c

   ===============  =================  ===========  ===========  ===================  =========
   Pair             x (um)             Planned      Placed       M6 tracks, straps    Share
                                                                 excluded
   ===============  =================  ===========  ===========  ===================  =========
   tables 0 and 1   32.724-66.164      about 180    214          1,113                19%
   tables 2 and 3   177.052-210.492    about 440    485          1,113                44%
   ===============  =================  ===========  ===========  ===================  =========

Left free, global placement put half of link 3's replay read registers and
the drivers of its table's address in link 2's column, and part of link
0's logic east of tables 0 and 1, so that both read paths crossed their
tables and 586 nets crossed tables 2 and 3 (run r05a). The logic of links
0 and 3 is therefore held to the outer columns during global placement
alone. Their registers are found by name, each gate joins the group of
the nearest registers, and the regions are removed before repair and the
clock tree. Links 1 and 2 are not held, because they touch the shared
column, and the global placer closes a region to every cell outside its
group. Both pairs are within M6's capacity, and the placed block routes
globally with zero overflow.

3.4 Pins
--------

The twelve wide ports are on the south edge in the link controller's
order, west to east: link 0 receive, link 0 transmit, and so on to link 3
transmit, then ``sched0_in``, ``sched1_in``, ``sched0_out`` and
``sched1_out``. Within a port the valid bit comes first, then the data
bits from bit 0 up, then the credit or ready bit. Each link's two ports lie
under its lane, and the scheduler ports under the last channel and the
east region. The pins are on M5.

Clock, reset and scan enter on the north edge in the east corner, east of
``u_tx``, where the top owns every layer. No top net needs to cross
``u_tx`` to reach them.

Partition pins face their neighbours. The lane's receive pins are on its
south edge, and its release, acknowledgment, clock, reset and scan pins on
its north edge. Because ``u_tx`` is centred over the four lanes, it covers
lane-local x from 29.808 to 68.256 um over lane 0 and from 0 to 38.160 um
over lane 3, so only the middle of a lane's north edge lies under it in
every copy. The 292 acknowledgment pins take the middle 20 um of the north
edge (lane-local x = 24.128 to 44.128 um), the release and configuration
pins the west part and clock, reset and scan the east part.

Each link's pins on ``efe_tx`` lie in its own column. The acknowledgment
pins stand over the lane's own at the same density, centred on the middle
of the lane below, which lies at x = 78.288 I + 34.128 - 29.808 um in the
coordinates of ``efe_tx``, and moved inward where the column ends first.
The transmit pins take the rest of the column, split over both sides of
the acknowledgments in proportion to the room there, in bit order from
west to east. Table 10 gives the pin plan of ``efe_tx``.

.. table:: Table 10. Transmit partition pins

   =====================  ===================================================  =====  =============================  =====
   Edge and column        Pins                                                 Count  Span (um)                      Layer
   =====================  ===================================================  =====  =============================  =====
   south, link 0          ``ack0_*``, ``peer0_*`` (lane middle at 4.320)       292    x = 0.540-20.540               M5
   south, link 0          ``tx0_*``                                            162    x = 20.540-31.644              M5
   south, link 1          ``tx1_*``, first bits                                78     x = 67.244-72.608              M5
   south, link 1          ``ack1_*``, ``peer1_*`` (lane middle at 82.608)      292    x = 72.608-92.608              M5
   south, link 1          ``tx1_*``, last bits                                 84     x = 92.608-98.348              M5
   south, shared          ``replay_count0``, ``replay_count1``                 32     x = 112.608-119.608            M5
   south, shared          ``clk``, ``rst_n``                                   2      x = 120.608-122.608            M5
   south, shared          ``replay_count2``, ``replay_count3``,                48     x = 123.608-133.608            M5
                          ``flow_drop_count``
   south, link 2          ``tx2_*``, first bits                                88     x = 144.868-150.896            M5
   south, link 2          ``ack2_*``, ``peer2_*`` (lane middle at 160.896)     292    x = 150.896-170.896            M5
   south, link 2          ``tx2_*``, last bits                                 74     x = 170.896-175.972            M5
   south, link 3          ``tx3_*``                                            162    x = 211.572-222.676            M5
   south, link 3          ``ack3_*``, ``peer3_*`` (lane middle at 239.184)     292    x = 222.676-242.676            M5
   east                   ``in0_*``, south half of outstanding table 3         131    y = 2.904-44.904               M6
   east                   ``in1_*``, north half of outstanding table 3         130    y = 44.904-83.904              M6
   east, north end        ``scan_en``, ``scan_in``, ``scan_out``               7      y = 84.404-86.980              M4
   =====================  ===================================================  =====  =============================  =====

The acknowledgment pins of links 1 and 2 lie exactly over the lanes' own.
Those of links 0 and 3 are moved inward by 6.2 and 6.5 um, which is the
jog of their buses in the spine. The clock and reset enter in the middle
of the shared column, where the tree's root is shortest, and the counters
leave there for the top's counter station in the spine below. The
ingress words enter on M6, which crosses tables 2 and 3 to the shared
column, and are spread over the height of the tables so that they use M6
tracks at every height.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 94360df, the last that changed it: no run,
review row or failing test since has called for an RTL change, and the
transmit partition's last setup, hold and slew misses are mended in its
ECO stage on the routed database. With the RTL, the top's outline
(373.248 x 191.16 um) and its south-edge pin order are frozen: links 0 to
3, each receive then transmit, then ``sched0_in``, ``sched1_in``,
``sched0_out`` and ``sched1_out``, west to east, bit by bit as above. The
partitions' outlines (``efe_lane`` 68.256 x 71.28 um, ``efe_tx``
243.216 x 87.48 um) and pin sides are frozen with them. A later change to
any of these is a new revision of this specification.

3.5 Routing layers
------------------

Table 11 gives the layers of each level.

.. table:: Table 11. Routing layers

   ==========================  =====================================  ===================================================
   Level                       Signals                                Power
   ==========================  =====================================  ===================================================
   ``efe_lane``, ``efe_tx``    M1 to M6                               rails on M1 and M2, straps to M6, supply pins on M6
   ``marietta_efe``            M1 to M7, over partitions on M7 only   mesh on M8 and M9, via stacks to the partitions'
                                                                      M6 pins and the top's rows
   ==========================  =====================================  ===================================================

M7 is vertical in this kit and M8 carries power, so a top net crosses a
partition only north to south and never turns over one. The top keeps the
full capacity of M7 over the partitions. The receive bus of link I is
short and vertical. The transmit bus of link I leaves the south edge of
``efe_tx`` from link I's column and drops straight across lane I on M7 to
the port strip. Lane I's acknowledgment bus rises from the middle of its
north edge to its station in the spine and on into the same column. The
link columns cover lane-local x from about 30 to 61, 19 to 50, 18 to 49
and 7 to 38 um, so no transmit or acknowledgment bus turns in the spine.
The spine's horizontal tracks on M4 and M6, about 580 of them, are then
left to the two merge chains, the clock trunk and the control nets. The
only other wide horizontal bus of the top is the ingress path, in the east
region and the east corner.

4 Clock distribution
====================

The clock enters on the north edge in the east corner, where the top's
root buffer sits, and runs as a trunk along the spine. Taps from the trunk
feed the clock pin of ``efe_tx`` in the middle of its shared column on its
south edge, the lanes' clock pins on their north edges, and the top's own
registers in the spine and the east region. Branches run down the lane
channels to the port strip.

Each partition publishes its insertion delay, the mean clock arrival at
its registers measured on its final database with extracted parasitics,
in the view that the top reads. The top tree delays each tap so that every
flop and macro clock pin of both levels ends within 595 ps at SS with the
5% late derate and within 100 ps of every other. The limit binds the
latest sink, not the mean, so the latest sink may arrive at most
595 / 1.05 = 566.7 ps after the north pin, nominal. The top may therefore
spend on its path to a partition's clock pin at most 566.7 ps less that
partition's latest measured sink.

A lane publishes 190.6 ps at SS (run r04), and its latest sink is about
16 ps later, so the top may spend about 360 ps to a lane's clock pin. The
tree of ``efe_tx`` on its 243 x 87 um block read 315.6 ps of mean
insertion at SS, with its sinks from 287.3 to 338.8 ps (run r04). Its
latest sink leaves the top about 228 ps to the clock pin of ``efe_tx``.
The top's tree on the placed views reached that pin at 190.2 ps (run
r04). Table 12 splits the insertion limit.

.. table:: Table 12. Insertion budget at SS

   ==================================================  ===============  ===============
   Part                                                To a lane        To ``efe_tx``
   ==================================================  ===============  ===============
   top tree, north pin to the partition's clock pin    at most 360 ps   at most 228 ps
   partition tree, clock pin to mean sink              190.6 ps         315.6 ps
   latest sink after the mean                          about 16 ps      23.2 ps
   nominal total to the latest sink                    566.7 ps         566.7 ps
   5% late derate                                      28.3 ps          28.3 ps
   total                                               595 ps           595 ps
   ==================================================  ===============  ===============

On the nine columns (run r05c) ``efe_tx`` publishes 257.8 ps at SS from
its extracted final database, and its sign-off run reads 38.2 ps of skew,
so the top may spend about 270 ps to its clock pin. Table 12 keeps the
r04 figures as the bound it was planned with. On the routed views (run
r08, the top's final stage at SS) the top reaches a lane's clock pin at
224.8 to 239.9 ps and that of ``efe_tx`` at 190.8 ps, inside both
budgets, and flat timing puts the latest sink of both levels at 505.9 ps
(``efe_tx``) against the 566.7 ps nominal bound. Each
top budget is taken again from the latest sink that the partition
publishes with its final database, and a partition whose latest sink
comes out later takes the difference from its top budget.

Macro clock pins are taken off the tree of the registers that drive them,
about 40 ps ahead of those registers. This eases the macros' 50 ps input
hold and helps their read paths (section 6). The skew limit of 100 ps is
counted flat across all flops and macro clock pins of both levels, so the
macro offset uses part of it, and the 5% late derate widens the nominal
spread, so the parts add up to 95 ps. Table 13 gives the split.

.. table:: Table 13. Skew budget

   ================================================  ========
   Part                                              Budget
   ================================================  ========
   macro clock pins ahead of their registers         40 ps
   spread of sinks inside a partition                30 ps
   spread between partition roots and top sinks      25 ps
   total, nominal                                    95 ps
   total with the 5% late derate                     100 ps
   ================================================  ========

5 Power
=======

5.1 IR drop
-----------

Static IR drop is limited to 3% per rail. The drops of the top and of a
partition add, so the limit is shared between the levels as table 14
shows. The top takes the larger share because its M8 and M9 mesh carries
the current of the whole die to the bumps.

.. table:: Table 14. IR drop budget at 0.63 V

   ================  =======  ========
   Level             Share    Drop
   ================  =======  ========
   each partition    0.75%    4.7 mV
   top               2.25%    14.2 mV
   total per rail    3%       18.9 mV
   ================  =======  ========

5.2 Macro power and density
---------------------------

Each 128x64 regfile is counted at 3 mW and each 256x128 RAM at 5 mW. These
are estimates on abstract models. Table 15 gives the total.

.. table:: Table 15. Macro power

   ========================  =====  ========  ========
   Macro                     Count  Each      Total
   ========================  =====  ========  ========
   ``fakeregfile_128x64``    18     3 mW      54 mW
   ``fakeram_256x128``       4      5 mW      20 mW
   all macros                22               74 mW
   ========================  =====  ========  ========

Over the die (373.248 x 191.16 um, 0.0714 mm2) the macros alone draw
74 mW / 0.0714 mm2 = 1.04 W/mm2. Locally the density is far higher. A
lane's four regfiles put 12 mW over its core of 4,710 um2, 2.55 W/mm2,
and an outstanding table's 5 mW over its own 1,404.5 um2 is 3.56 W/mm2,
before any logic. The straps and the mesh are therefore sized region by
region from each partition's power report, with the macros at the counts
above and the logic at the sustained workload's activity, not from the die
average.

5.3 Mesh and sources
--------------------

The sign-off sources are bumps at a pitch of 50 um or less per rail. Each
is modeled as the strap points under its pad, not as all strap ends. The
mesh is sized for the worst bump cell, not the average one. A 50 x 50 um
cell over a lane channel can hold the east regfile column of one lane and
the west column of the next, 28 um apart, which is 2 x (50 / 33.6) x 3 mW
= 8.9 mW of macros, and about 2.5 mW of lane logic at 1 W/mm2, an
estimate until the workload's power report replaces it. The cell then
draws about 11.4 mW, 18 mA at 0.63 V, and the top's 14.2 mV share allows
about 0.78 ohm of effective mesh resistance from a bump to the farthest
point of its cell.

The bumps stand on a 25 um checkerboard, ``VDD`` and ``VSS`` alternating,
so each rail's bumps are 50 um apart along rows and columns: 14 columns
and 7 rows centred on the die, 49 bumps a rail. Each pad is 16 um square
and feeds its rail's M9 straps under it at two points a strap, 4 um above
and below the pad's centre. The sign-off configuration lists these points.

The drop analysis feeds a hardened partition's whole current into each of
its supply pins at the partition's centre, so the top's M7 straps pick up
the partitions there. A ``VSS`` and a ``VDD`` strap stand side by side over
the centre of every partition. The lanes' pairs repeat at a seventh of the
lane pitch, 11.184 um, across the die, and ``efe_tx``, whose centre falls
between two of them, has a pair of its own, 1.6 um wide, for its 88 mA.
With M7 straps at a plain 10.8 um pitch, run r06b read 3.06% on ``VDD`` at
the centre of ``efe_tx``, 4.3 um along an M6 pin from the nearest strap.

6 Timing budgets
================

Table 16 gives the timing targets and the margins that follow from them.
The top port budgets count from the mean clock arrival at the port
registers, with a minimum delay of 0.

.. table:: Table 16. Timing targets

   ===================================  ==================================  ===========================================
   Item                                 Target                              Consequence
   ===================================  ==================================  ===========================================
   period                               1,111 ps (``func``), 10 ns
                                        (``shift``)
   setup uncertainty                    35 ps                               1,076 ps usable in a cycle
   hold uncertainty                     10 ps
   OCV                                  5% on cells and nets
   setup corner                         SS, 0.63 V, 100 C
   hold corners                         SS and FF (0.77 V, 0 C)
   link ports                           400 ps in and out                   676 ps between pin and port register
   scheduler ports                      500 ps in and out                   576 ps between pin and port register
   reset and scan ports                 550 ps in and out                   526 ps to the first register
   macro clock-to-output                218 ps typical                      240 ps with the 10% derate for a typical view
   macro setup and hold                 50 ps each, at all corners
   hold buffers                         under 8% of cell area per
                                        partition, 10% flat
   SLVT cells                           at most 25% of cells
   ===================================  ==================================  ===========================================

The macros' clock-to-output comes from a typical view only, so it is
derated by 10% either way, and each read is registered before any
logic. A buffer read therefore takes one whole cycle.

Each macro input has a 50 ps hold time. Because the macro clock pin is
about 40 ps ahead of its driving registers, such a path needs only about
50 + 10 - 40 = 20 ps of data delay at FF, and most of it comes from the
clock-to-output of the driving register before any hold buffer is added.
The paths from registers into the macros give up the same 40 ps of setup
and keep 1,076 - 50 - 40 = 986 ps. ``efe_tx`` has 712 macro inputs (138 on
each outstanding table and 80 on each flow table, with the write masks
tied), and its hold buffers are budgeted per macro input in its area.

Flops and the clock tree use LVT cells, logic uses RVT and LVT, and SLVT is
used only where repair needs it.

The top's flow times each partition through its timing view, whose
clock-to-output tables hold for a lumped load and a sharp clock at the
partition's clock pin. Flat timing on the extracted routes read the paths
out of a partition up to 12.3 ps slower for setup and 10.4 ps faster for
hold than the views did (run r12), and up to 25.0 ps slower on lanes
whose clock pins hang on the spine trunk (run r13). The top's repair
therefore derates the partitions' arcs by 10% either way, 5% more than
sign-off, which keeps about 19 ps of setup in hand on a lane's 380 ps
release push at SS and about 10 ps of hold at FF. The views' setup and
hold checks take no derate, and the paths into the partitions keep more
than 200 ps of setup and 16 ps of hold in flat timing (run r13).

Table 17 gives the setup timing of the first placement (flow at commit
5f01534, on the floorplan before every SRAM stood upright) in ``flow`` mode, at SS with 5% OCV and the setup uncertainty,
with the scan flops in. The top is timed with the partitions' slow views
from their placement.

.. table:: Table 17. Setup timing after placement

   ================  =========  ===  ===========================================================
   Level             WNS        TNS  Worst path
   ================  =========  ===  ===========================================================
   ``efe_lane``      +258 ps    0
   ``efe_tx``        +19.9 ps   0    ``g_link[0].u_link.restart_reg`` to
                                     ``g_link[0].next_seq[14]_reg``, 19 cells
   ``marietta_efe``  +79.3 ps   0
   ================  =========  ===  ===========================================================

Hold, the FF corner, the clock tree, routing and extracted parasitics are
not in these figures, because the levels have not been built past
placement.

7 Partition port budgets
========================

Each partition port is registered inside the partition near its pin, so
the partition's part of a path between levels is a clock-to-output or a
setup time and a short route. The rest of the cycle goes to the top, whose
share depends on where the other register sits. The budgets are stated as
fractions of the period T, count from the mean clock arrival like the top
ports, and scale with the period in shift mode.

Setup budgets are taken from the context with the longest top wires. For
the release ports that is lane 0, which is 3 x 78.288 = 235 um further from
the merge than lane 3. The minimum delay is 0 on all partition ports, which
is below the shortest top path of any lane, lane 3's included, so each
level closes hold without help from the other. Table 18 gives the budgets.

.. table:: Table 18. Partition port budgets

   ==============  ======================================  ===========================  ========  ========  ===========
   Partition       Ports                                   Top side of the path         Input     Output    Left inside
   ==============  ======================================  ===========================  ========  ========  ===========
   ``efe_lane``    ``rx_valid``, ``rx_flit``,              port strip register one      0.35 T    0.35 T    687 ps
                   ``rx_credit``                           hop south
   ``efe_lane``    ``rel_pop``, ``rel_push``,              merge in the east region,    0.55 T    0.60 T    465 ps in,
                   ``rel_data``                            up to 330 um for lane 0                          409 ps out
   ``efe_lane``    ``cfg_ack_interval``,                   configuration decoder in     0.55 T              465 ps
                   ``cfg_restart``                         the east corner
   ``efe_lane``    ``ack_*``, ``peer_*``,                  spine stations above the     0.45 T    0.45 T    576 ps
                   ``drop_count``, ``rst_n``               lane
   ``efe_lane``    ``scan_en``, ``scan_in``,               spine                        0.50 T    0.50 T    520 ps
                   ``scan_out``
   ``efe_tx``      ``inP_*``                               ingress stations in the      0.45 T    0.45 T    576 ps
                                                           east corner
   ``efe_tx``      ``txI_*``                               port strip, across a lane    0.55 T    0.55 T    465 ps
                                                           on M7
   ``efe_tx``      ``ackI_*``, ``peerI_*``,                spine stations below the     0.45 T    0.45 T    576 ps
                   ``replay_countI``,                      block
                   ``flow_drop_count``, ``rst_n``
   ``efe_tx``      ``scan_en``, ``scan_in``,               north-edge pins in the east  0.50 T    0.50 T    520 ps
                   ``scan_out``                            corner
   ==============  ======================================  ===========================  ========  ========  ===========

The last column is T less the budget and the 35 ps setup uncertainty, at
T = 1,111 ps. The release outputs get the largest top share because
``rel_data`` runs from lane 0 along the spine and through the AND-OR chain
to the egress register in one cycle. The transmit links cross about 71 um
of lane on M7, where the top can place no repeater.

8 Credit loops
==============

The requirements fix two loops. A credit returned on an egress port must
free the next event on that port within 9 cycles, and an event's release
must show as an acknowledgment on its link's transmit port within 8
cycles. Cycles are counted on the pins as in the Marietta-EFE interface
datasheet, section 8. An input on its pin in cycle ``n`` is taken by the
port register at the end of cycle ``n``, and the limits count the cycle of
the cause as the first, so 9 cycles from cycle ``n`` end in cycle ``n + 8``.
Each stage below is a register that takes the edge at the end of its
cycle. Table 19 follows the egress loop for an event that is already
waiting in a lane's release queue.

.. table:: Table 19. Egress credit loop as built

   =========  ===========================================================  ==============
   Cycle      Stage                                                        Place
   =========  ===========================================================  ==============
   ``n``      port register takes the credit from ``schedE_out_credit``    port strip
   ``n + 1``  egress credit count                                          east region
   ``n + 2``  allocator grant, driving ``rel_pop``                         east region
   ``n + 3``  lane input register                                          lane
   ``n + 4``  queue pop, driving ``rel_data``                              lane
   ``n + 5``  egress register, through the AND-OR chain                    east region
   ``n + 6``  port register                                                port strip
   ``n + 7``  event on ``schedE_out_data``                                 pin
   =========  ===========================================================  ==============

The event is on the pins in cycle ``n + 7`` against the limit of
``n + 8``. Table 20 follows the acknowledgment loop from an in-order data
flit into an idle lane, with the link holding a transmit credit and not
replaying.

.. table:: Table 20. Release to acknowledgment loop as built

   ==========  ===========================================================  ==============
   Cycle       Stage                                                        Place
   ==========  ===========================================================  ==============
   ``n``       port register takes the flit from ``linkI_rx_flit``          port strip
   ``n + 1``   lane input register                                          lane
   ``n + 2``   window decision                                              lane
   ``n + 3``   reorder buffer write and valid bit                           lane
   ``n + 4``   release grant (credit check and grant)                       lane
   ``n + 5``   acknowledgment register, driving ``ack_cum``                 lane
   ``n + 6``   spine station                                                spine
   ``n + 7``   ``efe_tx`` input register                                    link I's column
   ``n + 8``   flit register, driving ``txI_flit``                          link I's column
   ``n + 9``   port register                                                port strip
   ``n + 10``  flit carrying the new acknowledgment on ``linkI_tx_flit``    pin
   ==========  ===========================================================  ==============

The release grant is made in cycle ``n + 4``, so the 8 cycles of the
requirement end in cycle ``n + 11``. The acknowledgment is on the pins in
cycle ``n + 10``. Each loop has one cycle to spare, which is room for one
more station if placement needs it. The testbench measures both loops at
these cycles (``test=stall`` and ``test=inorder``), and the first
placement needed no extra station.

A release queue entry is held from the release grant until the merge pops
it, and its credit is used again in the following cycle. Table 21 counts
that loop from a grant in cycle ``g``.

.. table:: Table 21. Release queue loop

   =========  ===========================================================
   Cycle      Step
   =========  ===========================================================
   ``g``      release grant against a free queue entry
   ``g + 1``  buffer read
   ``g + 2``  read register
   ``g + 3``  queue write, ``rel_push`` high in the next cycle
   ``g + 4``  merge grant against the lane's entry count
   ``g + 5``  lane input register takes ``rel_pop``
   ``g + 6``  pop, the entry is free for a grant in cycle ``g + 7``
   =========  ===========================================================

A lane that releases one event per cycle therefore needs 7 entries.
``RELEASE_QUEUE_DEPTH`` is 8, one above the loop as built, and it is kept
at least one above the loop if a station is added. The lane pipeline model
showed that the pop could return its credit one edge earlier, which would
make the loop 6 cycles. The design does not use this, and the loop stays
at 7.

9 Sizing
========

The levels were first estimated at 12,000 cells for the top's own logic
and 20,000 each for a lane and ``efe_tx``, 112,000 cells as placed. Those
estimates are corrected here with the counts of the first synthesis and
placement (flow at commit 5f01534). Synthesis maps to the ASAP7 cells,
and placement adds scan flops, repair buffers and tap cells. Macros are
counted apart. Table 22 gives the partitions.

.. table:: Table 22. Partition cell counts

   ===================================  ============  ============
   Item                                 ``efe_lane``  ``efe_tx``
   ===================================  ============  ============
   earlier estimate                     20,000        20,000
   synthesized cells                    7,273         29,048
   logic, buffers included              4,779         21,854
   flops                                2,482         7,162
   clock gates                          12            32
   synthesized cell area (um2)          1,145         4,159
   placed cells                         9,451         35,109
   buffers after placement              2,085         7,235
   taps                                 826           1,576
   ===================================  ============  ============

The top's own logic maps to about 5,160 cells with the partitions as black
boxes. Placed, it has 16,723 cells, including 7,409 buffers and 4,018
taps. Table 23 adds up the levels.

.. table:: Table 23. Cell counts by level

   ==================  ========  ============  ======  =============  ==============
   Level               Estimate  Placed        Copies  Placed in all  Sign-off limit
   ==================  ========  ============  ======  =============  ==============
   ``marietta_efe``    12,000    16,723 own    1       16,723         24,000
   ``efe_lane``        20,000    9,451 each    4       37,804         40,000
   ``efe_tx``          20,000    35,109        1       35,109         40,000
   total               112,000                         89,636
   ==================  ========  ============  ======  =============  ==============

A lane is about half of its estimate, buffers and taps included.
``efe_tx`` is about 1.75 times its estimate, because most of its 7,162
flops are the stored flags of the four replay units at a window of 128,
the ingress queues and the flit registers. The top's own logic is about
5,200 cells before the placement buffers, against 12,000. The design is
not padded toward the estimates, and no function was cut to meet them.
The sign-off limits keep their own cell figures, and every measured count
is within them.

The parameters that set the main sizes are listed in table 24.

.. table:: Table 24. Sizing parameters

   =========================  =====  ============  ================================================
   Parameter                  Value  Range         Sets
   =========================  =====  ============  ================================================
   ``SACK_WINDOW`` (W)        128    32 to 128     flag window of each lane, flag buses, stored
                                                   flags of each link
   ``RELEASE_QUEUE_DEPTH``    8      loop + 1      release queue of each lane (section 8)
   ingress queue depth        8      8             ``tx_ingress`` queues
   =========================  =====  ============  ================================================

``SACK_WINDOW`` moves the size most. Each flag costs about seven flops per
link, counting the window and flag output of the lane, two places in the
spine stations, two input registers in ``efe_tx`` and the stored copy. At
W = 128 that is about 3,600 flops over four links. Throughput does not
depend on W.

W was planned at 64. A lane synthesized alone with Yosys and ABC to the
ASAP7 RVT cells at SS, with the regfiles as black boxes, maps to 5,379,
5,611 and 6,066 cells at windows of 32, 64 and 128, all far below the
20,000 planned. The requirements set the sizing parameter within its range
nearest the estimate, so W is 128. A wider window also flags more held
flits, so a replay after a loss resends fewer of them.

10 Verification
===============

A reference model of the engine is written from this specification and
the Marietta-EFE interface datasheet before the RTL. The self-checking
top-level testbench is written from the same documents by an engineer
other than the RTL's author, and it compares each egress word, link flit
and counter with the model. Its runs are selected with ``test=NAME``.

The link protocol is model-checked in Murphi with ``rumur`` before its RTL
is written, at the smallest size at which requests collide. One model
covers the messages between the two ends of a link over a fabric that
reorders, loses and copies flits. A second follows the lane pipeline cycle
by cycle with its tables and only the stalls and bypasses specified here.
The models check ownership, data, order and deadlock. ``make model`` runs
them outside CI, and each counterexample becomes a testbench run. The
Marietta-EFE link protocol models document states what each model leaves
out.

Mutants and coverage are run in CI from the first landing whose
testbench passes. Short project scripts add a scan shift
simulation through all eight chains, a four-state simulation in Icarus in
which no control output is unknown after reset, and flat timing across
both levels with insertion and skew reported per partition and macro.

Reset is tested in mid-traffic, three times at the minimum length of 8
cycles from a random start state, and with an access in the first cycle
that the neighbours may use, the fourth after ``rst_n`` rises. It is also
tested with acknowledgment-only flits on every link in the last cycles
before ``rst_n`` falls, whose flags must not survive into the first replay
after the reset.
``RESTART_LINK`` is tested on one link while the others run, once on a
quiet link and once during a replay. A closed link is tested with an old
acknowledgment and an old data flit that reach it before it opens, and at
the edges of its closed window. The design has one clock, so there is no
transfer between clocks to test.

The testbench has twelve runs, four of which hold more than one test. Table
25 lists them with the other checks and the design review rows that each
covers.

.. table:: Table 25. Runs and review rows

   ============================  ==============================================================  ================  ============
   Run                           Covers                                                          Review rows       Status
   ============================  ==============================================================  ================  ============
   ``test=inorder``              in-order traffic, release to acknowledgment loop, window                          passes
                                 edges, invalid events, rejected packets, counter reads, an
                                 urgent acknowledgment held for a transmit credit
   ``test=disorder``             200-slot disorder and copies in both directions                 R7                passes
   ``test=loss``                 loss in both directions, lost acknowledgment of a released      R7, R14           passes
                                 flit at a credit limit of 1 on all four links, a replay of
                                 130 flits past the peer's flags
   ``test=sack +sack=32``        selective acknowledgments with the peer's window at 32                            passes
   ``test=sack +sack=128``       the same at 128, a full turn of the sequence on links 0 and 1   R14               passes
                                 (about 66,000 flits each) and stale stored flags
   ``test=config``               rejected writes, limits below the count in use, reserved        R6, R12, R15,     passes
                                 tags, flow writes among events, credit pulses with nothing      R16, R19
                                 in use, a credit limit reached by back-to-back flits
   ``test=reset``                reset in mid-traffic, three resets at the minimum length from   R4, R5, R19       passes
                                 random states, access in the first allowed cycle
   ``test=resetflags``           acknowledgment-only flits up to the cycle before ``rst_n``      R4                passes
                                 falls, then a first replay with no flags stored on all four
                                 links, three resets (in the run of ``test=reset``)
   ``test=restart``              restart of one quiet link while the others run, restart         R17, R18, R20,    passes
                                 during a replay with events held before the packet dropped,     H1
                                 each followed by a replay on fresh flags
   ``test=stuck``                restart of a link whose peer is silent at its credit limit,     H1                passes
                                 with the ingress queue full, a restart behind a stalled link,
                                 two restarts back to back (in the run of ``test=restart``)
   ``test=oldstream``            an old acknowledgment that reaches a link held closed past      R20               passes
                                 ``replay_timeout``, an old data flit that reaches a closed
                                 link, the edges of the closed window, an acknowledgment-only
                                 flit left waiting at the close (in the run of
                                 ``test=restart``)
   ``test=openedge``             an old acknowledgment in the cycle of the opening packet (in    R20               passes
                                 the run of ``test=restart``)
   ``test=stall``                egress stall without replay, single events in empty queues,     R1, R11           passes
                                 egress credit loop
   ``test=interval``             ``ACK_INTERVAL`` lowered below a lane's count of blocked        H2                passes
                                 cycles, exact repeat periods at 63, 65 and 3000, the first
                                 repeat of a head blocked again after one release (in the run
                                 of ``test=stall``)
   ``test=ingress``              both ingress ports on one link, a link out of peer credits      R2                passes
   ``test=alternate``            equal classes from both ingress ports taking strict turns on                      passes
                                 link 1, with the link free in every cycle and stalled for
                                 transmit credits (in the run of ``test=ingress``)
   ``test=twolane``              two lanes at one event per cycle each                           R1                passes
   ``test=workload``             four links, 200-slot disorder, stated fabric round trip         R3                passes
   ``make model``                link protocol and lane pipeline models                          R7, R14           clean
   floorplan check               placed ``efe_tx`` and top against the floorplan targets         R8                placed
   sign-off                      hold-buffer share per partition, static IR at both levels       R9, R10           met, r13
   ``efe_tx`` routing            place-stage global route with no overflow and the pin plan of   G2                met, r05c
                                 table 10, then detailed routing with no DRC violation
   flat timing                   the four lane contexts across both levels, insertion to the     R13, G1           met, r13
                                 latest sink per partition and per macro at SS with derates
   ============================  ==============================================================  ================  ============

The last three were met on the routed databases of release run r09, and
run r13 meets them again on the layout that a clean build of this
revision gives. Table 26 gives the results of the first runs, all on the
RTL at commit 5f01534.

.. table:: Table 26. Verification results

   ====================================  ===============================================================
   Check                                 Result
   ====================================  ===============================================================
   testbench, twelve runs in Verilator   all pass, about 4 s in all
   ``test=workload`` egress rate         ``egress_gevents_per_s`` 1.80018 (40,000 events in 20,000
                                         cycles at 1.111 ns)
   line coverage                         100% of 626 lines
   branch coverage                       100% of 224 branches
   mutants at the first run              29 of 30 and 19 of 20 caught
   ``efe_link.m``                        10.3 M states in 181 s, no error
   ``efe_lane.m``                        0.81 M states in 40 s, no error
   model fault switches                  each reproduces the counterexample of its model
   ====================================  ===============================================================

Both mutants that survived the first run were in ``tx_replay``. The
top's draw in release run r09 is caught in full (30 of 30 and 20 of 20),
and the partitions' own draws leave the survivors that the README lists.
The scan shift simulation, the four-state simulation and flat timing are
not in these results.

11 Hand-off views
=================

The Makefile builds the hand-off views listed in table 27 from the routed
databases.

A partition's timing model gives scalar setup and hold arcs at its inputs,
taken at the sharp slew of the input's driving cell, so a slower slew at
the top makes the first cell inside slower than the model says. Each input
but the clock therefore carries a ``max_transition`` of 100 ps, which the
top's repair and sign-off hold. In run r06b, before the limit, lane 0's
scan input arrived at 200 ps and flat timing read its path 58 ps worse
than the top's sign-off.

.. table:: Table 27. Hand-off views

   =====================  ======================================  =====================================================
   View                   Levels                                  Content
   =====================  ======================================  =====================================================
   GDS                    ``marietta_efe``                        merged layout with the partitions and macros
   LEF                    ``efe_lane``, ``efe_tx``,               abstracts with pins, blockages and supply pins
                          ``marietta_efe``
   Liberty                ``efe_lane``, ``efe_tx``                timing models with the published clock latency,
                                                                  each input held to a 100 ps transition
   netlist                ``marietta_efe``                        flat netlist of both levels
   SPEF                   all three                               extracted parasitics
   SDC                    all three, ``func`` and ``shift``       constraints with the port budgets of section 7
   timing report          flat                                    setup and hold at both corners with extracted
                                                                  parasitics, insertion and skew per partition
                                                                  and macro
   =====================  ======================================  =====================================================
