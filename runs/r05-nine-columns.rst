.. ===========================================================================
.. r05-nine-columns.rst : the transmit partition in nine columns
.. ===========================================================================

=================================================
Run r05: the transmit partition in nine columns
=================================================

In run r04 each outstanding table stood at the west end of its lane's
span, with the flow tables at the east edge. A table is 84 um tall in the
86.4 um core and obstructs M1 to M4, so link 3's pins, the ingress path
and the flow tables' nets all crossed table 3 on M6, and three variants
overflowed in global routing (1,368, 68 and 537 gcells). A fourth, with a
2.16 um band of rows under the tables and a soft blockage over it, routed
with zero overflow and zero DRC on an 89.64 um die, but its sign-off run
failed on hold at a table's write data input (-4.8 ps at FF), on 29 slew
misses at SS and on netlist name clashes.

``efe_tx`` is now laid out in nine columns on the 243.216 x 87.48 um die
(Marietta-EFE specification, section 3.3): link 0, tables 0 and 1 back to
back, link 1, the shared column, link 2, tables 2 and 3 back to back,
link 3. Each run below was made with ``make LEVEL=efe_tx ... OUT=...`` at
four threads, each in a folder of its own.

1 Floorplan at the place-stage global route
===========================================

The first placement (r05a, commit 009ff78) routed globally with zero
overflow on every layer, which no r04 variant had done before its band of
rows. ``make judge`` writes the congestion map over the placement
(``r05-tx-place-congestion.png``, of the final placement r05c). In both
the hot gcells lie along the south edge under the link columns, where the
pins stand 14.6 to the um. r05a's figures::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        428400   143228     33.43%          0
    M3        516678   174322     33.74%          0
    M4        445734    86420     19.39%          0
    M5        507431    40145      7.91%          0
    M6        509575   103647     20.34%          0

The floorplan check rejected that placement twice::

    FAIL: g_link\[0\].u_replay.u_table.u_macro has its logic centred at x = 44.78 um, outside link 0's column at 0.540 to 32.724 um (92 of 366 cells beyond its back edge)
    FAIL: g_link\[3\].u_replay.u_table.u_macro has its logic centred at x = 195.47 um, outside link 3's column at 210.492 to 242.676 um (124 of 330 cells beyond its back edge)

Global placement had left 81 of link 3's 128 replay read registers and the
drivers of table 3's address in link 2's column, and 48 of link 0's east
of tables 0 and 1, so both read paths crossed their tables. The ingress
queues had settled in link 3's column beside the ingress pins. 213 nets
crossed tables 0 and 1 and 586 crossed tables 2 and 3, against about 180
and 440 planned.

The fix holds the logic of links 0 and 3 to their outer columns during
global placement alone (``flow/levels/efe_tx/place.tcl``). Their
registers are found by name, every gate joins the group of the nearest
registers in nets, and the regions are removed after global placement, so
that repair, the tree and legalization are free. Only the outer links are
held, because the global placer treats a region as closed to every other
cell, and regions over every column left no room for the rest
(``GPL-0301``).

.. table:: Table 1. Placement of the nine columns

   ============================  ================  =================
   Figure                        r05a, free        r05c, links held
   ============================  ================  =================
   setup slack, SS (placed)      +8.8 ps           +42.8 ps
   utilization                   54.4%             54.4%
   global route overflow         0                 0
   nets across tables 0 and 1    213               214
   nets across tables 2 and 3    586               485
   floorplan check               2 failures        pass
   ============================  ================  =================

2 Clock tree and hold
=====================

The first tree on r05a repaired hold with the 15 ps margin that r04's
sign-off run had called for at the tables' inputs, and took the hold
buffers to 9.35% of the cell area (5,459), over the 8% limit::

    [INFO RSZ-0046] Found 5640 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5459 hold buffers.

The margin is now 5 ps at the flops, as before, and 15 ps at the macros'
data inputs alone, as a hold uncertainty of 20 ps on every macro clock pin
during repair (``MACRO_HOLD_UNCERTAINTY``). The hold buffers then came to
4.47% (2,474). The tree on the held placement came out 48 ps earlier at
the mean and 54 ps at the latest flop. The cause was not traced further.
A run with the links held but the pins not yet moved off the straps
(r05b) gave the same tree within 13 ps at the latest flop and was stopped
in detailed routing, to leave memory to the other runs.

.. table:: Table 2. Tree of efe_tx at SS, after hold repair

   ==========================  ==============  ==============
   Figure                      r05a            r05c
   ==========================  ==============  ==============
   mean flop insertion         340.6 ps        292.6 ps
   latest flop                 364.5 ps        310.8 ps
   skew                        43.4 ps         31.2 ps
   hold buffers                4.47%           4.05%
   setup slack (placement)     +2.5 ps         +12.3 ps
   ==========================  ==============  ==============

With r05c's latest sink, the top may spend 566.7 - 310.8 = 255.9 ps on
its path to the clock pin of ``efe_tx`` (specification, section 4).

3 Detailed routing
==================

r05a's detailed routing stalled at two shorts from the 5th iteration to
the 25th, where it was stopped::

    violation type: Short
        srcs: net:ack1_cum[8] net:clknet_leaf_290_clk_regs
        bbox = (71.0890, 0.9120) - (71.2010, 0.9360) on Layer M4
    violation type: Short
        srcs: net:g_link\[1\].u_link.ack_flit\[8\] net:VDD
        bbox = (71.1870, 2.9530) - (71.1900, 2.9870) on Layer M3

Every early violation lay at x = 70.2 to 71.6 um, y = 0.8 to 5.4 um, where
an M5 supply pair crosses link 1's pins. A pin under a strap can be
reached only around the strap's via stack. The south-edge pins now keep
off the straps' tracks (``M5_STRAPS``, 138 pins had stood under a strap),
and the flow continued from the new placement as r05c.

.. table:: Table 3. efe_tx after routing, run r05c (commit a705337)

   ======================================  ==============================
   Figure                                  r05c
   ======================================  ==============================
   global route overflow                   0
   detailed route violations               0 (from 16,507 at iteration 0)
   cells, cell area                        40,827, 5,749.8 um2
   utilization after routing               57.0%
   hold buffers                            4.27% of cell area
   SLVT cells                              0%
   published insertion, SS / TT / FF       257.8 / 192.3 / 155.0 ps
   clock skew, sign-off                    38.2 ps
   static IR drop, sign-off                0.727% (0.75% allowed)
   setup slack, SS (sign-off)              -24.2 ps, 2 of 14,980 endpoints
   hold slack, FF (sign-off)               -4.2 ps, 6 endpoints
   slew, SS (sign-off)                     11 pins, up to 0.3395 ns (0.32)
   ======================================  ==============================

4 Sign-off
==========

``signoff run signoff/efe_tx.toml --record`` on r05c's final database
(figures in ``signoff.csv``)::

    SIGNOFF FAIL efe_tx (not signed off): 25 passed; failed: slack, electrical
    fail setup/func/SS: -0.024153 ns (at least 0), u_lookup.g_port[1].result_invalid_reg/QN to u_ingress0.count[3]_reg/D; 2 of 14980 endpoints miss
    fail hold/func/FF: -0.004243 ns (at least 0), g_link[0].sack_flags[111]_reg/QN to g_link[0].u_replay.stored_flags[111]_reg/D; 6 of 14980 endpoints miss
    fail slew/func/SS: 11 pins over; worst _47163_/A 0.3395 ns (at most 0.32)

DRC, LVS, antennas, routing, IR, equivalence, gate-level simulation,
clocks, constraints, crossings and mutants pass. The flow's own figures
at global route had read setup +7.1 ps and hold +2.6 ps at FF, so the
extracted wires cost about 31 ps of setup and 7 ps of hold.

An ECO round on the routed database was tried and is not in the flow. On
its own extraction it read the same misses as sign-off (-24.2 ps and
-4.2 ps), but the repair stopped twice: with the placement estimate set
before reading the extracted parasitics, ``[ERROR EST-0104] inconsistent
parasitics state``; without it, OpenROAD crashed in the resizer's first
resize (``Signal 11``, in ``grt::GlobalRouter::addDirtyNet`` under
``odb::dbInst::swapMaster``). The misses stand in ``signoff/pending``.

5 Lane and top
==============

The lane was rebuilt with the committed stage scripts in a folder of its
own. It came out as in r04 (insertion 190.7 ps, hold buffers 2.60%, zero
DRC), so its recorded figures stand.

The top was placed on the placed views of the nine-column ``efe_tx``
(outline 373.248 x 191.16 um, 71,350 um2, the spine back at 80 rows). A
placed view carries no clock tree, so its clock pin loads the top's tap
with 2.2 pF, and the top now leaves such a partition out of its balancing
and times none of its arcs. Its tree reached the lanes' clock pins at
261.3 to 273.4 ps and put every flop and lane sink between 432.9 and
488.5 ps at SS (55.6 ps of skew), with 7.09% hold buffers. Global routing
gave zero overflow, and detailed routing ended with 2 violations: an
ingress net had gone up M7 just inside ``efe_tx`` and run on M6 through
its keep-out. M7 is now blocked over the whole of ``efe_tx``. The rerun
with that fix was killed for memory beside two ``efe_tx`` routes of about
17 GB each and was not repeated, so the top has no routed database with
zero DRC, and no run on routed views.
