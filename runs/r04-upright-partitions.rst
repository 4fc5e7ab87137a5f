.. ===========================================================================
.. r04-upright-partitions.rst : partitions rebuilt on the upright floorplan
.. ===========================================================================

==================================================
Run r04: partitions rebuilt on the upright floorplan
==================================================

Run r03 stopped with the transmit partition in detailed routing, on a pin
of an outstanding table turned R90::

    [ERROR DRT-0073] No access point for g_link\[0\].u_replay.u_table.u_macro/rd_out[0] (fakeram_256x128)

The RAM's pins are 24 nm M4 squares on one long edge. Turned by 90 degrees
they lie along M4's preferred direction, so only a via from M5 can reach
them. The floorplan was therefore re-planned with every SRAM upright
(Marietta-EFE specification, section 3), and both partitions were rebuilt
on it with ``make LEVEL=... final`` at four threads.

1 Lane
======

The lane's core is 67.18 x 70.2 um, as tall as its two abutted regfiles
with their halos and as wide as the scan netlist needs at 52%. Its die is
68.256 x 71.28 um. The acknowledgment pins moved to the middle 20 um of
the north edge, the only part of a lane that lies under ``efe_tx`` in
every copy.

Three settings of the lane's own differ from the flow's defaults, for two
causes found in the reports.

* The first tree gave one macro a clock lead of 48 ps and three about
  24 ps, which spread the lane's clock pins over 75.9 ps. A macro's clock
  pin comes about 64 ps after its tap (the tap buffer drives two 25 fF
  pins), and in this three-level tree only the register tree's root gives a
  lead near 25 ps. ``MACRO_CLOCK_LEAD`` is 25 ps and ``MACRO_TAP_REACH``
  60 um, so that all four macros take the root. Every clock pin of the lane
  then lies within 31.7 ps at SS.
* ``HOLD_MARGIN`` is 8 ps, because r03 ended at +2.6 ps of hold at FF and
  flat timing reads hold inside a block 4 to 6 ps worse than the block
  alone.

Table 1 compares the lane with r03.

.. table:: Table 1. Lane figures

   ====================================  ===============  ===============
   Figure                                r03              r04
   ====================================  ===============  ===============
   die (um)                              56.16 x 86.94    68.256 x 71.28
   utilization at scan, after final      52.3%, 57.7%     51.9%, 57.8%
   placed setup slack, SS                +258 ps          +246.9 ps
   clock insertion, SS (published)       194.6 ps         190.6 ps
   clock skew, SS                        34.6 ps          25.4 ps
   macro clock leads, SS                 38.4 to 41.7 ps  15.9 to 24.4 ps
   hold buffers                          1.67%            2.60%
   SLVT cells                            0%               0%
   global route overflow                 0                0
   detailed route violations             0                0
   setup slack, SS (sign-off)            +223.4 ps        +208.5 ps
   hold slack, FF (sign-off)             +2.6 ps          +8.3 ps
   static IR drop                        0.65%            0.664%
   power (workload)                      36.5 mW          36.4 mW
   verdict                               FAIL (record)    SIGNOFF PASS
   ====================================  ===============  ===============

The whole sign-off run with ``--record`` passed every check and wrote the
lane's figures to ``runs/signoff.csv``::

    figures: ... setup_slack_ns=0.2085 hold_slack_ns=0.008342 timed_endpoints=11470 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS efe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The published insertion (the view's mean clock arrival, with the clock
port undriven) is 190.6 ps at SS, 141.6 ps at TT and 114.1 ps at FF.
Sign-off's 213.3 ps counts the port's driving cell.

2 Transmit partition
====================

The transmit partition was placed eight times and its tree built five
times in this run. It did not reach detailed routing: three routing runs
stopped in global routing with overflow. Table 2 follows the floorplans.

.. table:: Table 2. Transmit partition floorplans

   =====  ===========================================  =============  =========================================================
   Place  Tables                                       Placed WNS     Result
   =====  ===========================================  =============  =========================================================
   1      pairs back to back across two channels       +11.7 ps       three tables not over their own lanes (floorplan check)
   2      each at the west end of its lane's span      +33.3 ps       global route overflow 1,368, all east of table 3
   3      flipped (R180, MX), pins and clock at the    +15.0 ps       macro clock leads 39 to 57 ps, all early
          south
   5      acknowledgment pins over the lane's own      +60.6 ps       place-stage global route overflow 124, then 31 with M6
                                                                      kept free of reserve
   7      flit pins beside the acknowledgments         +15.2 ps       route stopped in global route, overflow 68 (table 2)
   8      a 2.16 um band of rows under the tables      +55.7 ps       place-stage global route overflow 6, but 537 after the
                                                                      tree (route 3 stopped)
   =====  ===========================================  =============  =========================================================

The lanes' spans over ``efe_tx`` decide its floorplan. The block is centred
over the lanes, so lane 0 and lane 3 each have only 38.4 um of it. Table 3
and the two flow tables fill lane 3's span, and table 3, 84 um tall in an
86.4 um core, walls the east edge off from the rest of the block on M1 to
M4. The first global route put all of its 1,368 overflowing gcells there::

    [WARNING GRT-0115] Global routing finished with congestion
    overflow M2 21, M4 189, M5 2, M6 1156, total 1368

The ingress pins moved beside the flow tables, the acknowledgment pins
over the lane's own, M6 kept its whole capacity and M2, M4 and M5 a 15%
reserve. The route on place 7 still stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Total          2411625        662088           27.45%             7 /  3 / 68

Of those gcells, 41 lie at table 3's south-east corner, where about 260 of
link 3's pins must come back west under the table through a band of rows
2.9 um deep. Place 8 adds 2.16 um of rows under every table, which makes
the die 243.216 x 89.64 um. Its place-stage global route overflows by 6,
all under table 0, but the route after its tree stopped with 537
overflowing gcells (16 horizontal and 11 vertical at most in one gcell),
so the band alone does not answer the cause. The tables fill the block's
height, so every net between a link's pins and logic on the far side of
its table must pass under the table or over it on M5 and M6. That is not
solved, and the next floorplan must give those nets a way that does not
cross a table.

The tree on place 7 reads 315.6 ps of mean insertion at SS (287.3 to
338.8 ps, 51.5 ps of skew) and 29.3 ps of skew at FF, with the macro clock
leads at 36.5 to 56.0 ps and 2,362 hold buffers, 4.32% of the cell area,
no SLVT. The tree builder's latency balancing pads the register tree by
about 68 ps toward the slowest gated branch, which sets a floor near
300 ps on this shape. That is over the 290 ps that the specification
expected, so the top's budget to ``efe_tx``'s clock pin shrinks to about
235 ps (specification, table 9).

3 Top
=====

The top was placed on views of the placed partitions while they were
rebuilt. The lane pitch is snapped to the M5 pitch, 78.288 um, because a
pitch of 78.3 um left lanes 1 to 3 off the M5 tracks and stopped pin
access::

    [ERROR DRT-0073] No access point for u_lane1/ack_cum[0] (efe_lane).

The port strip and the spine overflowed in global routing, because the
partitions' pin plans put each link's flit pins west of its port pins and
the lane's acknowledgment pins beside ``efe_tx``'s. The strip was given 40
rows and the spine 80, which made the outline 373.248 x 191.16 um
(71,350 um2) with the 87.48 um ``efe_tx``, and global routing then ran to
zero overflow on every layer (M2 17.5%, M3 19.6%, M4 17.6%, M5 11.0%, M6
15.7%, M7 6.8%). The top's tree on those views put ``efe_tx``'s clock pin
at 190.2 ps and every sink, flat, between 436.3 and 522.5 ps at SS (86.2 ps
of skew), with hold buffers at 7.60% of the top's own area. These figures
rest on placed views and are estimates.

With place 8's 89.64 um ``efe_tx`` the same strip and spine make the die
72,156 um2, over the specification's limit of 72,000 um2, so the spine is
given 72 rows for this commit (71,350 um2 again).

4 Not checked
=============

No final database of ``efe_tx`` or the top exists, so neither has a whole
sign-off run, and flat timing, the IR split and the scan shift simulation
of the transmit and top chains were not run on routed databases. The
lane's figures above are the only sign-off figures of this run.
