.. ===========================================================================
.. r07-top-grid-views.rst : the top's grid, bumps, view slews and its ECO
.. ===========================================================================

=====================================================================
Run r07: the top's grid and bumps, the partitions' input slews, flat
=====================================================================

Run r06b left the top with three sign-off misses (a VDD drop of 3.06% over
``efe_tx``, three nets on M8, one slew pin) and flat timing with two (one
scan-input path in lane 0's context and the gated registers in shift).
Run r07 rebuilds the top from its floorplan on the partitions of run r06,
whose databases and sign-off runs are unchanged, with four changes, each
from a report of run r06b.

1 The drop over efe_tx
======================

Sign-off's drop analysis feeds a hardened partition's whole current into
each of its supply pins at the partition's centre. The drop files of run
r06b show it: the worst ``VDD`` node was ``u_tx`` at (151.4, 145.6 um),
and the largest currents ran along ``efe_tx``'s M6 supply pins from
x = 151.416 um, the centre of its outline, to the nearest ``VDD`` strap on
M7, 4.3 um east::

    M6,151.4160,148.3170,M6,155.7440,148.3170,3.223e-03

Lane 1, whose centre had an M7 strap 0.13 um away, dropped 0.59%. The top
now sets a ``VSS`` and a ``VDD`` strap side by side over the centre of
every partition, with positions taken from the placed partitions: the
lanes' pairs at a seventh of the lane pitch (11.184 um) across the die,
and one pair of its own, 1.6 um wide, over ``efe_tx``.

The specification also states the sources, bumps at 50 um or less a rail
modeled as the strap points under each pad, and the sign-off
configuration had none, so the whole M9 mesh fed the grid. The
configuration now lists them (``scripts/bump_sources.py``): a 25 um
checkerboard of ``VDD`` and ``VSS`` bumps, 49 a rail, each feeding its
rail's M9 straps under a 16 um pad at two points a strap.

A probe in the pdn stage's database, with each partition's power from run
r06 at its centre and the same layer resistances as sign-off, gave:

.. table:: Table 1. Static drop of the partitions' power alone, pdn stage

   ======================================  =========  =========
   Grid and sources                        VDD        VSS
   ======================================  =========  =========
   r06b grid, whole M9 mesh as source      3.06%      2.18%
   pairs over the centres, whole mesh      1.19%      0.92%
   pairs over the centres, bumps           1.99%      1.46%
   with efe_tx's pair 1.6 um wide, bumps   1.61%      1.45%
   ======================================  =========  =========

The first row equals sign-off's figures of run r06b, so the probe reads
the grid as sign-off does. The probe is a scratch script and not a check
of the project.

2 The partitions' input slews
=============================

Flat timing of run r06b failed by 33.1 ps on ``scan_in[0]`` to
``u_lane0/rel_data[87]_reg/SI``, where the top's sign-off read +25.4 ps.
The reference registers differ by 18.7 ps (the top's at 444.9 ps, flat
timing's at 463.6 ps), and the rest lies in the lane's view. Its setup
arcs are scalar, taken at the sharp slew of the input's driving cell::

    pin("scan_in") ... timing_type : setup_rising;
        rise_constraint(scalar) { values("-21.06406"); }
        fall_constraint(scalar) { values("-3.43175"); }

while the top delivered the input with a 200 ps slew over a 130 um wire,
and the lane's scan-input hold buffer took 232.7 ps flat, its input wire
included, against 103.1 ps in the lane's own run. In run r06b 1,046
partition input pins had a slew over 60 ps, 176 over 100 ps and 72 over
150 ps, the worst
``u_lane0/rel_pop`` at 710 ps, over the kit's 320 ps limit at the first
cell inside, which neither level's sign-off sees.

Each partition's view now gives every input but the clock a
``max_transition`` of 100 ps (``VIEW_INPUT_SLEW``), which the top's
repair and its sign-off hold. The views were written again from the same
databases and differ from run r06's in that attribute alone. The top's
placement repaired 549 slew violations with 1,059 buffers where run r06b
had 5,953 buffers placed; it now has 6,534.

3 The top's ECO round
=====================

The ECO stage of commit 3b8f71e stopped on ``[ERROR DRT-0510]
-top_routing_layer is deprecated``. The round now holds the detailed
router to M7 with ``set_routing_layers``, as the route stage does.

4 Flat timing in shift
======================

OpenSTA drops a clock gate's only rising ``CLK`` to ``GCLK`` arc while
its ``SE`` is held at 1, so in run r06b 10,574 register clock pins had no
clock arrival in the shift sessions. Flat timing now sets the gates'
``SE`` pins don't-care before it reads the constraints, so the clock
passes while every scan flop still reads ``scan_en`` at 1. On the
databases of run r06b both shift sessions then passed with every register
clocked (20,948 of 20,948) and func was unchanged. A lane netlist with one
gate's clock input tied low still fails, with 512 pins unclocked. The
hand-off constraints of shift are written the same way and now take
sign-off's reference pin.

5 Sign-off of run r07
=====================

The top was rebuilt from its floorplan (``make LEVEL=marietta_efe final``
at eight threads) and run whole through sign-off with ``--record``:
**SIGNOFF FAIL**, 25 passed. Slack passed at every corner in both modes
(setup +27.5 ps at SS, hold +6.9 ps at FF), as did LVS, power (220.5 mW),
levels and the bench. The round read, on its extracted routes::

    before       hold wns -1.1 ps (margin 5 ps); 81 pins over the slew limit
    bus buffers  197 transmit buses buffered in the spine
    port buffers 4 output ports buffered
    hold repair stopped at the hold buffer share: RSZ-0060
    after        1 pins over the slew limit

and sign-off:

* IR: ``VDD`` 1.57% and ``VSS`` 1.44% from the bumps, under the top's
  2.25%; routing passed with every signal net on M7 or below. Both checks
  failed only on their pending rows, which then had nothing under them.
* DRC: ``M7.W.2``, 2 markers, "Max. horizontal width of M7 : 640nm", at
  (150.25, 93.34) and (152.58, 94.97 um), on ``efe_tx``'s 1.6 um centre
  straps where they cross the spine. The deck ran on 152 of the die's
  760 windows.
* Slew: ``link3_tx_flit[107]_reg/D`` at 0.3201 ns against 0.32 ns, a
  transmit bus that read under the round's 256 ps threshold before the
  round routed the top again. Every partition input met its 100 ps limit.

Flat timing in func at SS on these databases passed, with lane 0's
context at +12.7 ps setup where run r06b had -33.1 ps.

Two changes followed. ``efe_tx``'s centre now has two pairs of 0.544 um
straps (the probe read ``VDD`` 1.73% and ``VSS`` 1.45% at the pdn stage),
and the round buffers the transmit buses from 200 ps, the limit over 1.6,
since a bus under 256 ps came out 38% slower in run r06b and 25% slower
here. A round with that threshold on this run's routed database, in a
scratch folder, buffered 350 buses and ended with no miss on its
extraction; it was not signed off, since the grid under it changed.

6 Run r08
=========

The top was rebuilt from its floorplan at commit 70eb909 (eight threads).
Its ECO round read, on its extracted routes::

    before       hold wns -11.0 ps (margin 5 ps); 107 pins over the slew limit
    bus buffers  347 transmit buses buffered in the spine
    port buffers 3 output ports buffered
    after        no miss

Sign-off with ``--record``: 28 checks passed, among them slack (setup
+17.9 ps at SS, hold +5.6 ps at FF), IR, routing, DRC and LVS. The one
failure was electrical's pending row, which had nothing under it any more,
so the verdict was **SIGNOFF FAIL** on that row alone. The row was removed
afterwards; sign-off was not run again, so the top has no ``SIGNOFF
PASS`` yet.

``make checks`` on the final databases of every level (the check targets
run one by one, then ``make checks-summary``) passed every check::

    scan-sim-efe_lane      pass
    scan-sim-efe_tx        pass
    scan-sim-marietta_efe  pass
    shares-efe_lane        pass
    shares-efe_tx          pass
    shares-marietta_efe    pass
    flat-timing            pass
    ir-split               pass

.. table:: Table 2. Figures of run r08

   ====================================  =========================
   Figure                                Value
   ====================================  =========================
   flat setup, func, SS                  +4.5 ps (lane 0's context)
   flat hold, FF                         +4.6 ps
   flat insertion, latest sink           505.9 ps SS, 318.2 ps FF
   flat skew                             86.5 ps SS, 68.4 ps FF
   static IR, top                        1.687% VDD, 1.437% VSS
   IR split, worst                       2.407%
   hold buffers, flat                    4.58%
   hold buffers, top's own cells         9.61%
   power at the workload                 220.75 mW
   ====================================  =========================

7 Run r08b: the top's layout merged once, and its sign-off run again
=====================================================================

The first whole ``make handoff`` on these databases stopped in its layout
check (``scripts/handoff/check_gds.py``): every standard cell and via
under both partitions held three times the shapes of the partition's own
layout, for example::

    FAIL: cell AND2x2_ASAP7_75t_L under efe_lane differs between
          build/handoff/gds/marietta_efe.gds and build/handoff/gds/efe_lane.gds

The layout merge (``flow/scripts/gds.py``) read the kit's layouts and
then each partition's own, and KLayout's default merge adds a second
file's shapes to a cell of the same name, so the top's copy of each cell
got them once from the kit and once from each partition. The shapes lie
on top of each other, which is why DRC and LVS of run r08 passed. The
merge now reads the cleared cells as ghost cells and skips any later copy
of a cell (commit 3492107). The top's GDS was written again from run
r08's final DEF with that script: the standard cell ``AND2x2_ASAP7_75t_L``
went from 240 to 80 shapes, the top cell kept its 208,791 shapes, and the
layout check passed for both partitions (efe_lane 85 cells, 116,376
shapes; efe_tx 117 cells, 469,672 shapes, each equal to its own layout).

Sign-off of the top was then run again, whole, with the pending list
empty and without ``--record`` (run r08b: run r08's databases and this
GDS)::

    SIGNOFF PASS marietta_efe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal run r08's: setup +17.906 ps, hold +5.623 ps, power
220.75 mW, cell area 2,401.7 um2, 21,586 endpoints timed.

``make handoff`` (two threads) then built every view from these
databases and their sign-off runs, at commit e7592ee with this record
not yet committed: the GDS of each level with the layout check passing
for both partitions in the top, each level's netlist and the flat
netlist (linked in OpenSTA), the SPEF of each level at SS, TT and FF, the
SDC of each level in ``func`` and ``shift`` with its slack equal to the
sign-off run's, each partition's LEF abstract, Liberty at three corners,
port budgets and published latency, and the flat timing reports (func
and shift, SS and FF, each PASS). Its manifest lists 56 files.
