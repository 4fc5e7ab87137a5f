.. ===========================================================================
.. r13-one-layout.rst : one layout from every clean build
.. ===========================================================================

===========================================
Run r13: one layout from every clean build
===========================================

Run r12 and a clean build of the same commit on another machine gave two
layouts. The lane came out with a published insertion of 190.6 ps at SS
against 210.2 ps, and the top's sign-off read setup +0.3 ps against
+50.2 ps. Flat setup missed by 11.8 ps in run r12 and passed by 8.6 ps in
the other build. Run r13 finds the input that made the two lanes and
removes it, gives the top's repair a margin for what flat timing takes
from the paths out of the partitions, and signs off the layout that the
checkout now rebuilds.

1 The input that made two lanes
===============================

``make signoff-build`` starts the lane's and ``efe_tx``'s builds side by
side. ``efe_tx``'s floorplan reads the lane's outline, and its make builds
the lane's floorplan itself when the file is missing. In run r12 both
makes found it missing, and the build log shows the lane's floorplan made
twice, at the lane's 4 threads and at ``efe_tx``'s 11::

    openroad ... -threads 4 -log build/efe_lane/logs/2_floorplan.log flow/scripts/floorplan.tcl
    openroad ... -threads 11 -log build/efe_lane/logs/2_floorplan.log flow/scripts/floorplan.tcl

The second copy was made in ``efe_tx``'s environment, which holds
``efe_tx``'s own settings. One of them is ``M5_STRAPS``, and with it set
the lane's pin rows keep off an M5 strap pattern that the lane does not
draw. The lane went on from whichever copy was written last. Table 1
compares the lane's floorplan database, byte for byte, as made here in
fresh clones of commit 36070f6.

.. table:: Table 1. The lane's floorplan database, fresh clones of 36070f6

   ================================================  ===========================
   Made by                                           Result
   ================================================  ===========================
   the lane's make, 4 threads                        reference
   the lane's make, 4 threads, a longer clone path   equal to the reference
   the lane's make, 11 threads                       equal to the reference
   the lane's make with ``efe_tx``'s ``M5_STRAPS``   equal to run r12's
   ``efe_tx``'s make, after the mend                 equal to the reference
   ================================================  ===========================

Run r12's floorplan differs from the reference only in the positions of
the north-edge pins (``ack_cum[10]`` at x = 24.924 um against 24.972 um,
and so on along the row). Placement then diverged from the first
iteration of the initial placement. Which copy lands depends on how the
two makes are timed on the machine, which is why one commit gave two
layouts.

The mend is in the flow's makefiles (commit f2676e1). A level's make
drops every setting that the make which started it added for its own
level, before it reads its own, and ``make signoff-build`` makes the
lane's floorplan alone before both partitions start. The lane built from
its own floorplan equals run r10's lane in every recorded figure (setup
+218.4 ps, hold +7.8 ps, 1,578.5 um2 of cells, published insertion
210.2 ps), and ``efe_tx`` equals runs r10 and r12, whose floorplan reads
only the lane's width.

2 The top's repair and flat timing
==================================

The top's flow and its sign-off time each partition through its timing
view, and flat timing reads the partitions' own cells on their extracted
routes. To see where the two disagree, every endpoint's setup slack at SS
and hold slack at FF was read in a session of OpenSTA over the flat
netlists, set up as ``make checks`` sets up flat timing, and compared with
the slack of the same endpoint in the top's sign-off run. For a
partition's input pin the flat figure is that of the worst path through
the pin. The comparison was run by hand and is not part of the flow.
Table 2 gives it for run r12.

.. table:: Table 2. Flat slack less the top's slack through the views, run r12

   ==============================  =========  ====================  ====================  ==============
   Paths                           Endpoints  Setup, SS (ps)        Hold, FF (ps)         Worst flat
                                              worst, median         worst, median         setup, hold
   ==============================  =========  ====================  ====================  ==============
   out of a lane, into top         1,318      -12.3, -8.5           -7.7, -4.6            -11.8, +10.8
   out of ``efe_tx``, into top     724        -10.6, -5.6           -10.4, -7.4           +427.4, +14.5
   top into a lane                 724        -28.2, -18.1          -15.2, -12.4          +287.0, +51.5
   top into ``efe_tx``             1,435      -47.8, -21.0          -18.7, -12.2          +149.2, +29.5
   top to top                      5,691      -9.6, 0.0             -3.6, 0.0             +106.6, +4.6
   ==============================  =========  ====================  ====================  ==============

Every path that leaves or enters a partition reads worse in flat timing
than through the view, for setup and for hold. The paths into the
partitions have 149 ps or more of setup and 29 ps or more of hold in flat
timing, so the gap does not matter there. The paths out of the lanes are
the ones that set the top's setup slack. Lane 1's release push read
+0.3 ps through the view and -11.8 ps flat.

Most of the gap on the paths out of a lane comes from the clock. A
partition's view gives each output as one clock-to-output table over the
output's load, written with the partition's clock pin undriven, so it
holds for a sharp clock at the pin. In flat timing the clock's slew at
the pin slows the partition's first clock buffer, and the output's first
top cell sees the slew of the partition's own output buffer over the top
wire instead of the table's. In run r12 lane 1's clock pin had a delay
buffer of its own, with 31 ps of slew. In the top of run r13 lanes 0
and 1 needed no delay buffer, hung on their trunk's long net with 78 ps
of slew, and their release push read 23.1 ps slower flat than through the
view.

3 The mend and the runs that tried it
=====================================

The top's constraints now time the partitions' own arcs, in the flow's
mode only, with 5% more derate either way than sign-off: late 1.10 and
early 0.90 (commit 538f21c). Every repair stage of the top reads that
mode, so the top's repair closes every partition output path with about
19 ps in hand on a lane's 380 ps release push at SS, and its hold with
about 10 ps at FF. Sign-off and flat timing keep the specification's 5%.
Table 3 gives the figures of the three tops that were built on the
rebuilt lane.

.. table:: Table 3. Tops built on the rebuilt lane

   ==========================================  ===============  ===============  ===============
   Figure                                      r13, derate      r13a, taps       r13b, taps, 12%
   ==========================================  ===============  ===============  ===============
   hold buffers after the tree                 7.48%            8.95%            8.95%
   hold buffers after the route stage          9.76%            10.43%, stopped  11.71%
   hold at FF after the route stage's repair   +7.2 ps          +2.4 ps          +3.5 ps
   hold at FF on the extracted routes          +4.4 ps          -15.3 ps         not reached
   setup at SS, flow's mode, final stage       +29.3 ps         not reached      not reached
   flat setup, lane 0's context                +25.7 ps         not reached      not reached
   ==========================================  ===============  ===============  ===============

r13a gave each lane's clock pin a tap buffer of its own in the spine, so
that the pin always sees a sharp clock, with the balancing delay ahead of
the tap. The lanes' groups then arrived at 381 to 383 ps in the tree's
balancing, about 17 ps later than on the trunk, and the tree's target
rose from 366.5 to 383.0 ps. Flat timing was not run on it. The hold
repair needed more buffers than the top's 10% share of its own cells,
stopped there, and the routed top read -15.3 ps of hold at FF on its
extracted routes before its ECO stage. r13b allowed 12% and was
stopped in its routing stage, at 11.71% with +3.5 ps of hold on the global
routes against the 12 ps that the stage repairs to. Neither was carried
further, and the lanes' clock pins stay on the trunk. The layout of run
r13 is the first column.

4 Build and sign-off
====================

The layout of run r13 was built in three steps, each restarting from the
stage whose inputs changed. The lane was built from synthesis in a fresh
clone of 36070f6, whose lane inputs equal those of the landing commit.
``efe_tx`` is run r12's, whose inputs did not change. The top was built
from synthesis on them at commit 538f21c's content, at the 14 threads of
``flow/signoff.mk``. A clean ``make signoff`` of commit 538f21c, started
beside them, repeated the lane byte for byte (its databases, netlist,
views and abstract; the SPEF and GDS differ only in their date stamps)
and ``efe_tx``'s routed database byte for byte, and was then stopped to
leave the cores to runs r13a and r13b.

.. table:: Table 4. Times of run r13

   ======================================================  ==================
   Step                                                    End (UTC)
   ======================================================  ==================
   lane final (4 threads)                                  04:33
   lane sign-off with ``--record`` (2 threads)             04:55
   top final (14 threads)                                  05:37
   flat timing on the final databases                      05:45
   ``efe_tx`` sign-off with ``--record`` (2 threads)       05:55
   clean ``make signoff`` of 538f21c: lane final           06:03
   top sign-off with ``--record`` (6 threads)              06:23
   clean ``make signoff`` of 538f21c: ``efe_tx`` route     06:33
   lane sign-off with ``--release`` (3 threads)            07:46
   ``make checks`` (4 threads)                             07:47
   top sign-off with ``--release`` (8 threads)             07:48
   ``make handoff`` (4 threads)                            07:53
   ``efe_tx`` sign-off with ``--release`` (4 threads)      07:55
   ======================================================  ==================

Every level passed every check of the sign-off command, with
``--record`` and then with ``--release``, whose record check compares the
run with the figures just recorded::

    SIGNOFF PASS efe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS efe_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS marietta_efe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote every view and its manifest, with the flat timing
verdicts PASS in both modes at both corners. The manifest names commit
f2676e1 with the top's constraints, ``runs/signoff.csv`` and
``signoff/pending`` differing from it, which is the content of the
landing commit.

.. table:: Table 5. Sign-off figures, runs r11, r12 and r13

   ==========================  ================  ================  ================
   Figure                      r11               r12               r13
   ==========================  ================  ================  ================
   lane setup slack, SS        +218.4 ps         +226.7 ps         +218.4 ps
   lane hold slack, FF         +7.8 ps           +6.6 ps           +7.8 ps
   lane cell area              1,578.5 um2       1,584.5 um2       1,578.5 um2
   lane published insertion    210.2 ps SS       190.6 ps SS       210.2 ps SS
   ``efe_tx`` setup, hold      +5.2, +4.6 ps     +5.2, +4.6 ps     +5.2, +4.6 ps
   top setup slack, SS         +50.2 ps          +0.3 ps           +48.9 ps
   top hold slack, FF          +6.7 ps           +4.6 ps           +6.5 ps
   top wire length             413,753 um        398,859 um        368,914 um
   top static IR drop, VDD     1.693%            1.693%            1.693%
   top power at the workload   221.19 mW         221.07 mW         220.82 mW
   top's own hold buffers      9.55%             9.68%             9.64%
   mutants caught, top         30/30, 20/20      30/30, 20/20      30/30, 20/20
   ==========================  ================  ================  ================

The lane's figures equal run r11's, whose lane was run r10's. The top
differs from run r11's, since its repair now reads the new derate. The
lane's draw caught 30 of 30 and 20 of 20, and ``efe_tx``'s 29 of 30 and
20 of 20, leaving the known ``remaining > LOOKAHEAD`` term. Every
gate-level run passed on the synthesized and final netlists of every
level.

5 Project checks
================

``make checks`` passed every check on the final databases::

    flat-timing            pass      the final database of every level
    ir-split               pass      sign-off runs under build/signoff

.. table:: Table 6. Project checks of run r13

   ==============================  ==========================================
   Check                           Result
   ==============================  ==========================================
   scan shift                      every chain of both levels shifts clean
   hold buffers                    lane 2.61%, ``efe_tx`` 4.88%, flat 4.67%
   SLVT                            0% at every level
   flat setup, func                +8.6 ps SS, +385.0 ps FF
   flat hold, func                 +9.7 ps SS, +5.7 ps FF
   flat insertion, latest sink     514.0 ps SS, 317.3 ps FF
   flat skew                       91.0 ps SS, 62.5 ps FF
   flat setup, lane contexts       +25.7, +29.0, +166.4, +244.3 ps SS
   flat hold, lane contexts        +36.9, +33.2, +17.5, +19.8 ps FF
   IR split, worst rail            2.351% (VDD: top 1.693%, lane 0.658%)
   ==============================  ==========================================

The worst flat setup path lies inside ``efe_tx``, from
``g_link[3].u_link.restart_reg`` to the enable of a flow table's read
gate, which ``efe_tx``'s own sign-off reads at +5.2 ps. The worst path
out of a lane is lane 0's release push into the merge's credit counters,
at +25.7 ps.

6 The gap after the mend
========================

Table 7 repeats table 2 on run r13's databases, against the top's
sign-off run of run r13, whose timing is the specification's 5% without
the flow's extra derate.

.. table:: Table 7. Flat slack less the top's slack through the views, run r13

   ==============================  =========  ====================  ====================  ==============
   Paths                           Endpoints  Setup, SS (ps)        Hold, FF (ps)         Worst flat
                                              worst, median         worst, median         setup, hold
   ==============================  =========  ====================  ====================  ==============
   out of a lane, into top         1,297      -25.0, -20.4          -7.1, -4.2            +25.7, +17.5
   out of ``efe_tx``, into top     726        -10.4, -5.3           -10.8, -7.8           +435.6, +36.3
   top into a lane                 724        -27.0, -11.1          -24.2, -15.7          +224.5, +33.9
   top into ``efe_tx``             1,435      -35.0, -18.3          -16.8, -13.4          +278.9, +16.3
   top to top                      5,710      -23.1, 0.0            -1.1, 0.0             +78.2, +6.5
   ==============================  =========  ====================  ====================  ==============

The repair's extra derate gives the paths out of the partitions about
19 ps for setup at SS and 10 to 11 ps for hold at FF, 5% of a view's
clock-to-output of about 380 ps and 210 to 230 ps. That is more than the
gaps of ``efe_tx``'s outputs and of the lanes' hold, but less than the
25.0 ps by which flat timing reads the release push of lanes 0 and 1
slower than their views, because those lanes' clock pins hang on the
trunk with 78 ps of slew (section 2). The paths into the
partitions are not reached by the derate, since it acts on the views'
delays and not on their checks; they keep 224.5 ps of setup and 16.3 ps
of hold in flat timing.

7 What failed or went unchecked
===============================

- ``make signoff`` was not run as one command to its end. The clean run
  of 538f21c was stopped after the lane and ``efe_tx``'s route stage,
  whose databases equal those signed off. The sign-off runs were started
  by hand, at 2 to 8 threads, beside other runs.
- The comparisons of tables 2 and 7 were made by hand with a session of
  OpenSTA and are not part of the flow.
- Runs r13a and r13b were stopped before their ECO stage finished, so
  whether lane taps with a larger hold-buffer share would close is not
  known.
- Builds on other machines were not run here. The figures of the clean
  build of commit 36070f6 on another machine are those of run r11; the
  lane built here from its own floorplan repeats them.
- Every figure that rests on the SRAM macros uses the kit's typical-only
  models and is an estimate.
