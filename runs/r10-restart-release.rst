.. ===========================================================================
.. r10-restart-release.rst : the restart mend laid out anew
.. ===========================================================================

==========================================
Run r10: the restart mend laid out anew
==========================================

Run r10 lays out the RTL revision that mends four faults of release 1.0
(Marietta-EFE design review, table 4): a link restart that could not
pass ``sched0_in`` behind a link whose peer had stopped, the blocked-head
repeat after a lowered ``ACK_INTERVAL``, the lane's configuration inputs
held to a looser budget than the specification's, and an IR split that
took an incomplete top run. The RTL changes touch ``efe_tx`` (a restart
applied on arrival, held events of the restarted link dropped, a spare
ingress entry and the new input ``in0_waiting``), the lane (one compare)
and the top's port strip, so every level was built again from the RTL
with ``make signoff`` in a fresh clone, at the thread counts of
``flow/signoff.mk`` (lane 4, ``efe_tx`` 11, top 14). Three attempts were
made; r10a and r10b stopped on the way, and r10 reached a routed top.

1 r10a: a new path through the steering grant
=============================================

The first ``efe_tx`` placement (commit 9edeaae) met timing only after
repair. Before repair every one of its 44 misses, down to -221.8 ps,
ended at the new counts of words older than a restart, through the
steering grant and a subtract that carried ``result_pop``::

    Startpoint: u_lookup.g_port[1].older[1]_reg
    Endpoint: u_lookup.g_port[0].older[15]_reg
        2.2   slack (MET)   (after repair, 5_place)

The counts were rewritten so that both outcomes and a flag per link are
formed first and ``result_pop`` only selects (commit 4149716), and the run
was stopped at the clock tree and started again.

2 r10b: IR drop of efe_tx and the top's port registers
======================================================

With the rewritten counts the lane and ``efe_tx`` routed and closed
timing, but ``efe_tx``'s sign-off run failed its IR check, and the top
stopped in placement.

.. table:: Table 1. efe_tx in run r10b

   ==========================  ==================================================
   Figure                      Value
   ==========================  ==================================================
   setup slack, SS             +13.8 ps (sign-off)
   hold slack, FF              +3.4 ps (sign-off)
   static IR drop              0.793% VDD, 0.848% VSS, against 0.75% (fail)
   power at the workload       61.53 mW
   ==========================  ==================================================

The sign-off command's IR script was run again by hand on the routed
database with grid variants (in a scratch folder, with the same currents
and sources). The worst VSS node was the port 1 flow table's own supply
terminal. A flow table (``fakeregfile_128x64``) is 8.36 um wide and draws
about 5 mW, and the core's M5 straps at a 5.4 um pitch cross it only once
or twice, so its current gathers on one or two straps. The worst VDD
nodes were the two macro clock buffers of the flow tables, placed beside
the tables' clock pins at the west and east ends of a row segment
between the tables, 4.1 and 4.8 um of thin M1 and M2 rail away from the
nearest M5 strap of that segment.

.. table:: Table 2. Worst static drop of r10b's efe_tx with grid variants

   ===============================================================  =========  =========
   Variant                                                          VDD        VSS
   ===============================================================  =========  =========
   as routed (repeats the sign-off figures)                         0.793%     0.848%
   three M5 pairs over each flow table                              0.791%     0.675%
   the same, one macro clock buffer moved to its strap, legalized   0.681%     0.819%
   ===============================================================  =========  =========

The third row moved only one of the two buffers, and its legalization
moved neighbouring cells onto the other rail end, so it shows the
mechanism, not a result. The fix put into the next attempt does both: a
macro grid for the flow tables with three M5 pairs of their own
(``flow/levels/efe_tx/pdn.tcl``), and each macro clock buffer centred on
the nearest VDD strap of its own row segment (``flow/scripts/cts.tcl``,
all levels).

The top's placement stopped with::

    Error: place.tcl, 18 no port register for 1 wide port bits, such as sched0_in_valid

The new waiting flag made ``sched0_in_valid`` feed two gates, so the
strip placement found no single register for the pin. The port strip now
registers each valid pin alone, beside the ready that was on the pin,
and forms the transfer and waiting flags after the registers (commit
3697093).

3 r10: the release build
========================

The clone was brought to commit 3697093 and ``make signoff`` started at
14:30 UTC. The lane was rebuilt from its clock tree (``cts.tcl``
changed), ``efe_tx`` from its power grid, and the top from synthesis.
The testbench commits that followed (399651b, 7fef71e) were pulled into
the clone before the sign-off runs that read them; they change no
layout input.

.. table:: Table 3. Times of run r10

   ======================================================  ==================
   Step                                                    End (UTC)
   ======================================================  ==================
   lane final (from its clock tree, 4 threads)             15:04
   lane sign-off with ``--record``, then ``--release``     15:21, 15:46
   ``efe_tx`` final (from its grid, 11 threads)            16:23
   ``efe_tx`` sign-off with ``--record``, ``--release``    16:50, 17:23
   top final (14 threads)                                  17:48
   ======================================================  ==================

Both partitions passed every check of the sign-off command::

    SIGNOFF PASS efe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS efe_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. table:: Table 4. Partition figures of run r10 (sign-off)

   ==========================  ==================  ==================
   Figure                      ``efe_lane``        ``efe_tx``
   ==========================  ==================  ==================
   setup slack, SS             +218.4 ps           +5.2 ps
   hold slack, FF              +7.8 ps             +4.6 ps
   static IR drop, worst rail  0.664%              0.416% (0.848% in r10b)
   power at the workload       36.51 mW            61.53 mW
   clock skew                  27.5 ps             42.5 ps
   published insertion, SS     210.2 ps            259.2 ps
   mutants caught              30/30, 20/20        27/30, 20/20
   ==========================  ==================  ==================

The lane's worst setup path is now ``cfg_restart`` to its input register,
+217.3 ps against the specification's 0.55 T budget. ``efe_tx``'s IR
drop fell to about half of r10b's with the flow-table straps and the
macro clock buffers on their straps. Its draw left three survivors: the
known ``remaining > LOOKAHEAD`` term of ``tx_replay`` and two that got
tests afterwards (commit 7fef71e), after which the same draw catches 29
of 30 and 20 of 20. The release runs of the partitions were made before
that commit.

The top's ECO stage read hold -4.0 ps at FF and 57 pins over the slew
limit on its own extraction, buffered 311 transmit bus bits in the spine
and inserted 106 hold buffers before the resizer stopped at the top's
hold-buffer share::

    [ERROR RSZ-0060] Max buffer count reached.
    after        hold wns -1.3 ps (margin 0 ps); 2 pins over the slew limit

The top's final stage reads setup +33.8 ps at SS and hold +0.3 ps at FF,
with its hold buffers at 9.96% of its cell area. A partial sign-off run
(slack, electrical, clocks) passed slack at every corner and failed the
slew limit on two pins::

    fail slew/func/SS: 2 pins over; worst link3_tx_flit[134]_reg/D 0.3472 ns (at most 0.32), u_lane0/scan_in 0.1076 ns (at most 0.1)


4 The IR split on an incomplete top run
=======================================

The check was shown failing on hand-made runs (``tests/cases/ir_split_levels``,
a top run whose levels item for ``efe_tx`` failed, in ``make checks``'s
fault targets): it refuses the run and names the item::

    FAIL: no sign-off run of marietta_efe has an IR figure on its current database with every partition passed: tests/cases/ir_split_levels/marietta_efe/report.json did not pass levels for every partition (its levels check is fail; levels item efe_tx is fail: build/signoff/efe_tx: no finished run; power taken from its Liberty estimate)

It has not yet been run on a real top run of the new layout, whose full
sign-off run is still to be made. The items of a real levels check are
assumed to name each partition in their name or text; if they do not,
the split fails, which shows at the first real run.


5 What failed or went unchecked
===============================

- The top is not signed off: two pins over the slew limit, listed in
  ``signoff/pending``, and its full sign-off run, the project's checks on
  the new layout (scan shift, shares, flat timing, IR split) and the
  hand-off views were not made before the session ended.
- The partitions' release runs were made on the testbench before commit
  7fef71e, whose tests catch two of ``efe_tx``'s survivors.
- The first transmit partition run (r10a) and the r10b top were stopped;
  their figures are in ``runs.rst`` only as far as they reached.

