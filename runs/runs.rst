.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=================
Marietta-EFE runs
=================

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV derates and the setup uncertainty of
35 ps. Before the clock tree, clocks are ideal and hold is an estimate.
Areas are standard-cell areas without the macros. A dash means that the
run did not reach the stage that gives the figure.

.. table:: Table 1. Runs

   ====  =======  ============  =======  ========  =======  =============  ========  =====  ==========
   Run   Commit   Level         Stage    WNS (ps)  TNS      Hold WNS (ps)  Overflow  DRC    Area (um2)
   ====  =======  ============  =======  ========  =======  =============  ========  =====  ==========
   r01   080e81c  efe_lane      place    +258.0    0        +16 (ideal)    -         -      1,468
   r01   080e81c  efe_tx        place    +19.9     0        +16 (ideal)    -         -      5,162
   r01   080e81c  marietta_efe  place    +17.6     0        -              -         -      2,199
   r02   94360df  efe_tx        place    +58.8     0        -              -         -      5,161
   r02   94360df  marietta_efe  place    +84.1     0        -              -         -      2,201
   r03   ec88fe6  efe_lane      final    +223.4    0        +2.6 (FF)      0         0      1,581
   r03   ec88fe6  efe_tx        groute   +4.5      0        +4.8 (FF)      0         -      -
   r04   2fb7687  efe_lane      final    +208.5    0        +8.3 (FF)      0         0      1,581
   r04   -        efe_tx        groute   +55.7     0        +2.5 (FF)      537       -      -
   r04   -        marietta_efe  groute   +63.2     0        +2.9 (FF)      0         -      -
   r05a  009ff78  efe_tx        droute   -6.8      -15.6    +1.4 (FF)      0         2      -
   r05c  a705337  efe_tx        final    -24.2     -24.8    -4.2 (FF)      0         0      5,750
   r05   -        marietta_efe  droute   +10.1     0        +1.7 (FF)      0         2      -
   r06   67e610c  efe_lane      final    +205.0    0        +7.8 (FF)      0         0      1,581
   r06   bf98e41  efe_tx        eco      +36.1     0        +4.2 (FF)      0         0      5,686
   r06a  2299244  marietta_efe  final    +25.4     0        -1.9 (FF)      0         0      2,289
   r06b  3b8f71e  marietta_efe  eco      +25.2     0        +1.4 (FF)      0         0      2,317
   r07   44d5dca  marietta_efe  eco      +27.5     0        +6.9 (FF)      0         2      2,398
   r08   70eb909  marietta_efe  eco      +17.9     0        +5.6 (FF)      0         0      2,402
   r08b  3492107  marietta_efe  eco      +17.9     0        +5.6 (FF)      0         0      2,402
   r09   3492107  efe_lane      final    +205.0    0        +7.8 (FF)      0         0      1,581
   r09   3492107  efe_tx        eco      +36.1     0        +4.2 (FF)      0         0      5,686
   r09   3492107  marietta_efe  eco      +17.9     0        +5.6 (FF)      0         0      2,402
   r10a  9edeaae  efe_tx        place    +2.2      0        -              -         -      -
   r10b  9edeaae  efe_lane      final    +217.3    0        +7.5 (FF)      0         0      1,578
   r10b  4149716  efe_tx        eco      +13.8     0        +3.4 (FF)      0         0      5,815
   r10b  9afcf97  marietta_efe  place    -         -        -              -         -      -
   r10   3697093  efe_lane      final    +218.4    0        +7.8 (FF)      0         0      1,578
   r10   3697093  efe_tx        eco      +5.2      0        +4.6 (FF)      0         0      5,815
   r10   3697093  marietta_efe  eco      +33.8     0        +0.3 (FF)      0         -      2,404
   r11a  5f0a82a  marietta_efe  groute   -56.5     -56.5    +4.2 (FF)      0         -      -
   r11c  130f987  marietta_efe  place    +1.1      0        -              -         -      -
   r11   86f5c62  marietta_efe  eco      +50.2     0        +6.7 (FF)      0         0      2,410
   r12   e52827f  efe_lane      final    +226.7    0        +6.6 (FF)      0         0      1,585
   r12   e52827f  efe_tx        eco      +5.2      0        +4.6 (FF)      0         0      5,815
   r12   e52827f  marietta_efe  eco      +0.3      0        +4.6 (FF)      0         0      2,394
   r13   538f21c  efe_lane      final    +218.4    0        +7.8 (FF)      0         0      1,578
   r13   e52827f  efe_tx        eco      +5.2      0        +4.6 (FF)      0         0      5,815
   r13a  -        marietta_efe  route    +31.4     0        -15.3 (FF)     0         0      -
   r13b  -        marietta_efe  groute   +21.6     0        +3.5 (FF)      0         -      -
   r13   538f21c  marietta_efe  eco      +48.9     0        +6.5 (FF)      0         0      2,376
   ====  =======  ============  =======  ========  =======  =============  ========  =====  ==========

Records:

* r01: first placement of every level (``r01-first-placement.rst``).
* r02: a third scan chain in ``efe_tx`` to balance the chains (``r02-balanced-chains.rst``).
* r03: clock tree, routing and the lane's sign-off run (``r03-lane-signoff.rst``).
* r04: both partitions rebuilt on the upright floorplan, the lane signed off
  (``r04-upright-partitions.rst``, ``r04-lane-routed.png``). The rows of
  ``efe_tx`` and the top were run on uncommitted, changing floorplans, so
  they name no commit; the top was placed on the placed partitions' views,
  and its figures are estimates.
* r05: ``efe_tx`` in nine columns, held outer links, routed with zero DRC
  and its whole sign-off run (``r05-nine-columns.rst``,
  ``r05-tx-place-congestion.png``, ``r05-tx-routed.png``). r05a was
  stopped in detailed routing. The top row was run on the placed views of
  ``efe_tx`` with uncommitted top scripts (committed in d4cc2ba), and its
  figures are global-route estimates.
* r06: every level rebuilt from the committed files after the build folder
  was lost, with efe_tx repaired on its global routes with margins, the
  ECO stage on the extracted routes, and the top routed on the final views
  (``r06-eco-closure.rst``, ``r06-top-routed.png``). The partitions signed
  off. r06a is the top's first sign-off run, before its ECO round. Slack
  in these rows is sign-off's, on the extracted routes.
* r07 and r08: the top rebuilt with M7 strap pairs over the partitions'
  centres, bump sources at sign-off, a 100 ps input slew limit in the
  partitions' views and the ECO held to M7 (``r07-top-grid-views.rst``,
  ``r08-top-routed.png``). r07 failed DRC on 1.6 um M7 straps (2 markers)
  and one bus at 0.3201 ns; r08 passed every check of sign-off but the
  stale pending row of its slew miss.
* r08b: run r08's databases with the top's layout merged once (the
  merge had added each cell's shapes once for each file that held it),
  signed off whole:
  ``SIGNOFF PASS`` (``r07-top-grid-views.rst``, section 7).
* r09: release 1.0, ``make signoff`` from a clean checkout, the release
  runs and ``make handoff`` (``r09-release.rst``). Every level gives
  ``SIGNOFF PASS``, and every database equals that of run r06 or r08
  (``r09-top-routed.png``).
* r10: the restart mend, the lowered-interval repeat, the lane's 0.55 T
  configuration budget and the IR split's levels check, laid out anew by
  ``make signoff`` in a fresh clone (``r10-restart-release.rst``,
  ``r10-top-routed.png``). r10a was stopped at the clock tree when
  ``efe_tx``'s placement showed a new path through the steering grant.
  r10b signed off the lane, failed ``efe_tx``'s IR check (0.848% on VSS)
  and stopped in the top's placement on a valid pin with two registers.
  In r10 both partitions are signed off, also with ``--release``; the
  top's row is from its final stage, and its sign-off fails two pins over
  the slew limit (``signoff/pending``).
* r11: the closed link, in the top alone, on run r10's partitions
  (``r11-closed-link.rst``, ``r11-top-routed.png``). r11a stopped after
  its route stage on lane 0's scan input, fed from the north-east corner;
  r11b was stopped at its clock tree for the opening-cycle fix; r11c's
  placement reached a head register through global placement's buffers.
  In r11 every level is signed off, also with ``--release``.
* r12: every level rebuilt from synthesis in a clean clone and signed off
  on the testbench with ``test=resetflags`` and ``test=alternate``, also
  with ``--release`` (``r12-clean-rebuild.rst``, ``r12-top-routed.png``).
  ``efe_tx`` equals run r10; the lane and the top differ, and flat timing
  misses setup by 11.8 ps on lane 1's release push.
* r13: one layout from every clean build, and the top's repair with more
  derate on the partitions' arcs (``r13-one-layout.rst``,
  ``r13-top-routed.png``). The lane is built from its own floorplan and
  equals run r10's; ``efe_tx`` is run r12's, which a clean build of
  538f21c repeated byte for byte through routing. r13a gave each lane's
  clock pin a tap of its own and failed hold at FF on its extracted routes
  at the top's hold-buffer share; r13b allowed a larger share and was
  stopped in its routing stage. Every level is signed off, also with
  ``--release``, and flat timing passes.
