.. ===========================================================================
.. r09-release.rst : release 1.0, make signoff from a clean checkout
.. ===========================================================================

=====================================================
Run r09: release 1.0 from a clean checkout
=====================================================

Run r09 is ``make signoff`` as one command in a fresh clone with an empty
build folder. It rebuilt every level from the RTL to GDS, ran the
sign-off command on each level and the project's own checks, and was
followed by ``signoff run --release`` on each level and ``make
handoff``. It is the first run of the shared stage procedures
(``flow/scripts/common.tcl``) through every stage, and of the pinned
thread counts of ``flow/signoff.mk`` (lane 6, ``efe_tx`` 8, the top 8).

1 What was built
================

The clone was taken at commit 34f97ff and started at 11:14 UTC. At 11:57,
with the lane finished and ``efe_tx`` in detailed routing, it was brought
to commit 3492107, which changes only the layout merge
(``flow/scripts/gds.py``, run r08b). ``efe_tx`` and the top wrote their
GDS with the new merge. The lane's GDS was written before it; the new
merge on the same DEF gives the same cells and shapes (85 cells, M1 XOR
empty), since a partition reads each cell's layout from one file only.
The run therefore stands for commit 3492107.

Table 1 gives the times.

.. table:: Table 1. Times of run r09

   ===================================================  ==================
   Step                                                 End (UTC)
   ===================================================  ==================
   lane final (synthesis to views, 6 threads)           11:37
   ``efe_tx`` final (8 threads)                         13:13
   top final (8 threads)                                13:58
   sign-off runs, lane and ``efe_tx`` side by side      14:14
   sign-off run, top                                    14:27
   ``make checks``                                      14:41
   ===================================================  ==================

``make signoff`` took 3 hours 27 minutes.

Every stage report of every level equals that of the recorded runs byte
for byte (lane and ``efe_tx`` of run r06, the top of run r08), and so do
the final DEF files of all three levels. The shared stage procedures
therefore change no result, including the ECO stages of the top and of
the partitions, which run r06 and run r08 had built with the earlier
scripts. The top's ECO stage read the same misses as in run r08 (hold
-11.0 ps, 107 slew pins before, none after).

2 Sign-off
==========

Each level's sign-off run ended::

    SIGNOFF PASS efe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS efe_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS marietta_efe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal ``runs/signoff.csv`` (the record check passed at
every level), so no run was made with ``--record``. ``make checks``
passed every check: scan shift on each level, the shares, flat timing
and the IR split.

.. table:: Table 2. Main figures of run r09

   ======================================  ==================================================
   Figure                                  Value
   ======================================  ==================================================
   setup slack, SS                         lane +205.0 ps, ``efe_tx`` +36.1 ps, top +17.9 ps
   hold slack, FF                          lane +7.8 ps, ``efe_tx`` +4.2 ps, top +5.6 ps
   flat setup, SS                          +4.5 ps (lane 0's context, scan input)
   flat hold                               +4.6 ps FF, +6.8 ps SS
   flat insertion to the latest sink       505.9 ps SS, 318.2 ps FF
   flat skew                               86.5 ps SS, 68.4 ps FF
   static IR                               lane 0.664%, ``efe_tx`` 0.727%, top 1.687%
   IR split, worst rail                    2.407%
   hold buffers                            lane 2.58%, ``efe_tx`` 4.68%, flat 4.58%
   SLVT cells                              0% at every level
   power at the workload                   220.75 mW (lane 36.44 mW, ``efe_tx`` 61.43 mW)
   die area                                71,350 um2
   ======================================  ==================================================

Table 3 gives the worst path of each level in ``func`` from its sign-off
run (shift mode relaxes setup by its slower clock and keeps the same hold
paths). The layout of the top (``r09-top-routed.png``, written from this
run's final DEF with ``scripts/layout_picture.py``) is that of run r08.

.. table:: Table 3. Worst paths of run r09, func

   ==============  ==========  =========  =============================================================
   Level           Check       Slack      Path
   ==============  ==========  =========  =============================================================
   ``efe_lane``    setup, SS   +205.0 ps  ``data_sequence[3]_reg`` to ``u_rob.g_bank[0].u_high.wr_en_reg``
   ``efe_lane``    hold, FF    +7.8 ps    ``u_rob.bank_entry[148]_reg`` to ``peer_sack_flags[2]_reg``
   ``efe_tx``      setup, SS   +36.1 ps   ``tx3_flit[60]_reg`` to the output port ``tx3_flit[60]``
   ``efe_tx``      hold, FF    +4.2 ps    ``g_link[3].u_link.ack_flit[87]_reg`` to ``tx3_flit[87]_reg``
   top             setup, SS   +17.9 ps   ``u_lane0`` (its timing view) to ``u_merge.g_lane[2].fill[6]_reg``
   top             hold, FF    +5.6 ps    ``tx_data[126]_reg`` to ``strip_ready_reg`` of ingress station 1
   flat            setup, SS   +4.5 ps    ``scan_in[0]`` to ``u_lane0/rel_data[87]_reg/SI``
   flat            hold, FF    +4.6 ps    ``u_tx/g_link[2].replay_entry[124]_reg`` to ``u_tx/tx2_flit[156]_reg``
   ==============  ==========  =========  =============================================================

3 Release runs
==============

``signoff run --release`` was run on each level on the databases of
this run. The first release run of the lane was made where sign-off
found no specification lock to compare (``lock`` not applicable); it was
run again with the lock in place, and the release runs below all
compared it.

::

    SIGNOFF PASS efe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS efe_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS marietta_efe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs' figures equal those of the sign-off runs above. The
project lists no fault of its own for sign-off to plant (``faults`` not
applicable), and ``antenna`` is not applicable because the kit has no
antenna rules.

4 Hand-off
==========

The first ``make handoff`` on this run stopped in its constraint
comparison::

    FAIL: build/handoff/sdc/efe_tx_func.sdc differs from build/signoff/efe_tx/timing/func/SS/effective.sdc:
          set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

Sign-off had written the two macros' derates in the other order than in
run r06, which the comparison took line by line. It now takes sign-off's
lines of one command in the written order when no two of them set the
same thing (commit def5eb4). A derate changed from 0.90 to 0.80 in the
written constraints still fails it.

``make handoff`` then ran whole at commit def5eb4, whose flow files equal
those of commit 3492107, with the manifest reporting no changed file.
Every level's constraints matched sign-off's in both modes, with the
slack of sign-off (``efe_tx`` func setup +36.1 ps, hold +4.2 ps; top
func setup +17.9 ps, hold +8.6 ps at SS), the top's layout holds each
partition equal to its own, the flat netlist links, and the four flat
timing reports give PASS. The manifest lists 56 files, and the database
checksums equal those of the hand-off of run r08b, since the databases
are the same.

5 What was not checked
======================

The partitions' mutant draws passed their bars with survivors: lane 29
of 30 and 20 of 20 caught, ``efe_tx`` 26 of 30 and 17 of 20 (the top 30
of 30 and 20 of 20). Six of them got better tests after this run, which
change only the testbench; on this run's databases the same draws then
catch lane 30 of 30 and 20 of 20 and ``efe_tx`` 29 of 30 and 19 of 20,
and bench, coverage and gate-level simulation pass at every level
(``signoff run --only design,bench,coverage,mutants,gatesim``). The two
survivors left are listed in the README with the reason no top-level
test reaches them. The sign-off runs took
their SRAM figures from the kit's typical-only models, so every figure
that rests on the macros is an estimate (Marietta-EFE integration notes,
section 7).
