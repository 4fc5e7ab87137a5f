.. ===========================================================================
.. r12-clean-rebuild.rst : every level rebuilt from a clean clone
.. ===========================================================================

==================================================
Run r12: every level rebuilt from a clean clone
==================================================

Run r12 rebuilds every level from synthesis in a fresh clone with an
empty build folder, and signs each one off on the testbench that gained
``test=resetflags`` and ``test=alternate``. The RTL, constraints and flow
are those of run r11. The layout was built by ``make signoff-build`` at
commit e52827f, whose layout inputs equal those of the landing commit.
The testbench commits were then pulled into the clone, and the sign-off
runs, ``make checks`` and ``make handoff`` read them. No layout input
changed in between.

1 Build and sign-off
====================

.. table:: Table 1. Times of run r12

   ======================================================  ==================
   Step                                                    End (UTC)
   ======================================================  ==================
   ``make signoff-build`` started                          18:31
   lane final (4 threads)                                  18:59
   ``efe_tx`` final and views (11 threads)                 20:01
   lane sign-off, plain, ``--record``, ``--release``       19:43, 20:03, 20:11
   top final (14 threads)                                  20:47
   ``efe_tx`` sign-off with ``--record`` (2 threads)       20:56
   top sign-off with ``--record`` (11 threads)             21:08
   ``efe_tx`` sign-off with ``--release`` (4 threads)      21:16
   top sign-off with ``--release`` (10 threads)            21:20
   ``make checks``                                         21:22
   ======================================================  ==================

Every level passed every check of the sign-off command, with
``--record`` and with ``--release``::

    SIGNOFF PASS efe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS efe_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS marietta_efe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``efe_tx`` came out equal to run r10 in every recorded figure. The lane
did not. Run r10 had rebuilt it from its clock tree on the placement of
an earlier build, and rebuilt from synthesis it comes out a little
different (6 um2 more cells); which input made the difference was not
traced. Its published insertion fell from 210.2 to 190.6 ps at SS, the
top's tree now spends about 240 ps to each lane's clock pin in place of
201 to 229 ps, and the top's worst setup path moved to lane 1's release
push.

.. table:: Table 2. Sign-off figures, run r10 and r11 against run r12

   ==========================  ====================  ====================
   Figure                      r10 and r11           r12
   ==========================  ====================  ====================
   lane setup slack, SS        +218.4 ps             +226.7 ps
   lane hold slack, FF         +7.8 ps               +6.6 ps
   lane cell area              1,578.5 um2           1,584.5 um2
   lane published insertion    210.2 ps SS           190.6 ps SS
   ``efe_tx`` setup, hold      +5.2 ps, +4.6 ps      +5.2 ps, +4.6 ps
   top setup slack, SS         +50.2 ps              +0.3 ps
   top hold slack, FF          +6.7 ps               +4.6 ps
   top static IR drop, VDD     1.693%                1.693%
   top power at the workload   221.19 mW             221.07 mW
   top's own hold buffers      9.55%                 9.68%
   mutants caught, top         30/30, 20/20          30/30, 20/20
   ==========================  ====================  ====================

The lane's draw caught 30 of 30 and 20 of 20, and ``efe_tx``'s 29 of 30
and 20 of 20, leaving the known ``remaining > LOOKAHEAD`` term. Every
gate-level run passed on the synthesized and final netlists of every
level, the two new tests among them.

2 Project checks
================

``make checks`` passed every check but flat timing::

    flat-timing FAIL: setup wns -11.8 ps, tns -82.3 ps

.. table:: Table 3. Project checks of run r12

   ==============================  ==========================================
   Check                           Result
   ==============================  ==========================================
   scan shift                      every chain of both levels shifts clean
   hold buffers                    lane 3.03%, ``efe_tx`` 4.88%, flat 4.86%
   SLVT                            0% at every level
   flat setup, func                -11.8 ps SS (lane 1's context), +350.5 ps FF
   flat hold, func                 +12.0 ps SS, +4.6 ps FF
   flat insertion, latest sink     491.5 ps SS, 308.1 ps FF
   flat skew                       82.5 ps SS, 58.5 ps FF
   flat setup, lane 0's context    +61.7 ps SS
   IR split, worst rail            2.351% (VDD: top 1.693%, lane 0.658%)
   ==============================  ==========================================

The failing paths all start at ``u_lane1/rel_push_reg`` and end at the
merge's egress credit counters in the east region::

    Startpoint: u_lane1/rel_push_reg
    Endpoint: u_merge.credit_used[8]_reg
     110.2  771.9 ^ place3556/Y (BUFx3_ASAP7_75t_R)
     124.2  896.1 ^ place3555/Y (BUFx5_ASAP7_75t_R)
     112.2 1008.3 v _08717_/Y (INVx1_ASAP7_75t_L)
           -11.8   slack (VIOLATED)

The lane's register is clocked at 476 ps and the counter at 404 ps, and
the push crosses about 200 um of spine through two placement buffers to
an INVx1 that fans it out to the counters. The top's own sign-off reads
the same path at +0.3 ps through the lane's timing view, and flat timing
on the lane's extracted routes reads it 12.1 ps worse. Hold and the other
three lane contexts pass. The miss stands in ``signoff/pending``.

3 What failed or went unchecked
===============================

- Flat setup misses by 11.8 ps at SS on lane 1's release push. No repair
  was made in this run.
- ``make signoff`` was run as its two halves, ``make signoff-build`` and
  the sign-off runs started by hand, each level's plain run followed by
  ``--record`` and ``--release``. ``efe_tx``'s record run used 2 threads
  beside the top's build, and the release runs 4 and 10 threads.
- The top's setup slack at sign-off is +0.3 ps, against +50.2 ps in run
  r11, on the same RTL and scripts.
- Every figure that rests on the SRAM macros uses the kit's typical-only
  models and is an estimate.
