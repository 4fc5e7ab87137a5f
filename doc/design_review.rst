.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

==========================
Marietta-EFE design review
==========================

The specification was reviewed before design work by reviewers who had no
part in writing it and who were given only the requirements and the
specification. They worked concrete cases through it and reported only
faults that they could show with a failing case. Rows R1 to R13 are that
review. Rows R14 to R17 come from a second review after the specification
work changed the architecture, and rows R18 to R20 were found by the
specification work itself.

Table 1 gives each finding with its severity, the fix or the reason for
none, and the run that covers it. A run named ``test=NAME`` is a run of
the top-level testbench.

.. table:: Table 1. Review findings

   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | No.   | Failing case                                       | Severity  | Fix or reason for none                             | Covered by                               |
   +=======+====================================================+===========+====================================================+==========================================+
   | R1    | A 6-entry release queue was shorter than its loop  | serious   | ``RELEASE_QUEUE_DEPTH`` is 8, one above the loop   | ``test=twolane``, ``test=stall`` (single |
   |       | of 7 cycles (grant, read, read register, queue     |           | as built. The merge keeps an entry count per lane, | events into empty queues)                |
   |       | write, merge grant, lane input register, pop), so  |           | raised by ``rel_push`` and lowered by each grant,  |                                          |
   |       | a lane gave 6/7 event per cycle and two lanes      |           | and grants only against it.                        |                                          |
   |       | 1.54 G events/s. Grants on a non-empty flag also   |           |                                                    |                                          |
   |       | spent egress credits on empty queues.              |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R2    | Ingress ready fell about six words late. A word    | serious   | ``tx_ingress`` has an 8-entry queue per ingress    | ``test=ingress``                         |
   |       | that lost link arbitration was known only after    |           | port and holds ready only while all words in       |                                          |
   |       | the lookup, 5 to 6 edges after the port register   |           | flight toward it have room.                        |                                          |
   |       | took it, and plain stations could not hold the     |           |                                                    |                                          |
   |       | words behind it.                                   |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R3    | At one flit per cycle and 200 slots of disorder a  | serious   | No design change, because the window is the        | ``test=workload``, 1.80018 G events/s at |
   |       | lane holds 200 flits, so the 256-slot window       |           | 256-slot reorder buffer. The round trip is stated, | the egress ports                         |
   |       | leaves 56 cycles for the credit round trip, about  |           | and the sustained workload drives all four links   |                                          |
   |       | 39 after the engine's share of 17. Two lanes at 2  |           | at half a flit per cycle each.                     |                                          |
   |       | events per cycle need a fabric that fast.          |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R4    | After a reset of the engine alone the peers kept   | serious   | Every sequence restarts at 0. A reset of the       | ``test=reset`` (mid-traffic, peers       |
   |       | their sequence state. Flits of the old stream      |           | engine takes its four links down, and the peers    | restarted with the engine)               |
   |       | inside the new window were taken as new, and the   |           | are restarted and the fabric drained before        |                                          |
   |       | engine's acknowledgments meant nothing to the      |           | ``rst_n`` rises. The behaviour of each port in and |                                          |
   |       | peers.                                             |           | after reset is specified.                          |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R5    | Credits that a neighbour sent in its first cycles  | serious   | Neighbours send nothing before the fourth cycle    | ``test=reset`` (access in the first      |
   |       | were lost while the 3-stage reset distribution was |           | after ``rst_n`` rises. The engine starts its       | allowed cycle, three resets at the       |
   |       | still clearing, so the link ran short of credits   |           | receive credits and ready only once out of reset,  | minimum length from random states)       |
   |       | until the next reset.                              |           | and its credit counts need no initial credits      |                                          |
   |       |                                                    |           | (R15).                                             |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R6    | ``credit_limit`` written as 300 let 300 flits      | serious   | Writes outside 1 to 256 are rejected and counted.  | ``test=config``                          |
   |       | share 256 outstanding slots, and a limit written   |           | A new flit needs an outstanding count below the    |                                          |
   |       | below the outstanding count broke the window rule. |           | limit, so a lower limit only holds new flits back. |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R7    | Peer acknowledgments arrive as out of order as the | serious   | An acknowledgment is taken only when it is 1 to    | ``test=disorder``, ``test=loss``, the    |
   |       | flits that carry them. A stale one (900 after 905) |           | 2^15 - 1 ahead of the held one. Selective flags    | Murphi link model (``make model``)       |
   |       | stepped the held acknowledgment back, by 65,531 if |           | are kept with their own base.                      |                                          |
   |       | taken as a difference.                             |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R8    | The outstanding tables (16.72 x 84 um) did not fit | serious   | Replaced by the floorplan revision (table 2). The  | placed ``efe_tx`` and top (first         |
   |       | a 46 um strip upright, and turned R90 they were    |           | R90 tables with pins facing south failed detailed  | placement, flow at commit 5f01534);      |
   |       | wider (84 um) than the lane pitch.                 |           | routing (DRT-0073, run r03), and every SRAM now    | the revision's rows F1 to F13            |
   |       |                                                    |           | stands upright.                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R9    | With 712 macro inputs at 50 ps hold and about five | serious   | Macro clock pins hang on the tree of their driving | hold-buffer share per partition after    |
   |       | buffers each, the hold buffers came to about 10.7% |           | registers about 40 ps early, and hold buffers per  | the final stage (make checks): lane      |
   |       | of the ``efe_tx`` cell area against 8%.            |           | macro input are budgeted in the area.              | 2.58%, efe_tx 4.68% (r06), flat 4.58%    |
   |       |                                                    |           |                                                    | (r08 top)                                |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R10   | An IR split of 1.0% per partition and 2.0% top     | serious   | 0.75% per partition and 2.25% top. Bumps at 50 um  | sign-off static IR at both levels: lane  |
   |       | left the top too little. At 2.5 W/mm2 with bump    |           | or less per rail, each modeled as the strap points | 0.664%, efe_tx 0.727% (r06); top 1.687%  |
   |       | sources, an estimate scaled from the kit put the   |           | under its pad.                                     | VDD, 1.437% VSS from the bumps (r08); IR |
   |       | mesh alone near 2%.                                |           |                                                    | split 2.407% at worst (make checks on    |
   |       |                                                    |           |                                                    | the final databases of r06 and r08)      |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R11   | The replay timer fired when egress backpressure,   | minor     | An acknowledgment-only flit that flags the head    | ``test=stall``                           |
   |       | not loss, held the acknowledgment back, and        |           | restarts the timer, and a lane whose head is held  |                                          |
   |       | replays of held flits repeated for the whole       |           | and blocked repeats it every ``ack_interval``      |                                          |
   |       | stall.                                             |           | cycles.                                            |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R12   | A flow table entry could carry link tag 16'hFFFF,  | minor     | A ``FLOW_WRITE`` with link tag 16'hFFFE or         | ``test=config``                          |
   |       | so each data flit of that flow looked like an      |           | 16'hFFFF is rejected and counted.                  |                                          |
   |       | acknowledgment-only flit at the peer.              |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R13   | Lane 0 is about 240 um further from the merge than | minor     | One set of lane budgets takes setup from the       | flat timing of the four lane contexts    |
   |       | lane 3, so the release sides of the lanes do not   |           | context of lane 0 and hold from that of lane 3.    | (make checks, run r13): setup worst in   |
   |       | see the same surroundings.                         |           |                                                    | lane 0's context, +25.7 ps at SS; hold   |
   |       |                                                    |           |                                                    | in the lane contexts +17.5 ps at FF at   |
   |       |                                                    |           |                                                    | worst; every context met                 |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R14   | With ``credit_limit`` at 1 and no reverse traffic, | serious   | A replay always resends the first unacknowledged   | ``test=loss`` (``credit_limit`` = 1 on   |
   |       | the peer held flit 0 behind blocked egress and     |           | flit (A + 1), flagged or not, and the duplicate    | all four links), ``test=sack +sack=128`` |
   |       | flagged it, then released it, and its              |           | below the peer's window draws a fresh              | (a full turn of the sequence, about      |
   |       | acknowledgment was lost. The replay skipped        |           | acknowledgment. Stored flags are dropped once      | 66,000 flits, with stale stored flags),  |
   |       | flagged flits, so nothing was sent and the link    |           | A + 1 passes their window, so they cannot match    | ``make model``                           |
   |       | hung.                                              |           | after the sequence wraps.                          |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R15   | The egress and link transmit credit counts were    | serious   | Counts of credits in use start at zero. A transfer | ``test=config`` (limit changes with      |
   |       | loaded from their limits at reset, but the limits  |           | is allowed while the count is below the current    | credits in use)                          |
   |       | are written in-band after reset. A later write     |           | limit, and a lower limit only holds transfers      |                                          |
   |       | either had no effect or let 21 events into 16      |           | back.                                              |                                          |
   |       | slots.                                             |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R16   | A ``FLOW_WRITE`` could overtake events taken       | serious   | Configuration packets travel in order through the  | ``test=config`` (flow writes among       |
   |       | before it on ``sched0_in``, because the decoder    |           | ``sched0_in`` ingress queue to ``efe_tx``, which   | events)                                  |
   |       | sat ahead of the ingress queue, and an event just  |           | applies flow table writes at the lookup stage in   |                                          |
   |       | behind the first write of a flow could be looked   |           | order. Order against ``sched1_in`` is free.        |                                          |
   |       | up before it and dropped.                          |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R17   | A reset of one engine needs its peers to restart   | serious   | The ``RESTART_LINK`` command restarts one link at  | ``test=restart``                         |
   |       | only their links to it, but a peer had only a      |           | both of its ends in one engine (interface          |                                          |
   |       | whole-engine reset, which would spread through     |           | datasheet, section 6), with no new port. The steps |                                          |
   |       | every connected socket.                            |           | that software follows are stated there, and their  |                                          |
   |       |                                                    |           | safe order in R20.                                 |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R18   | A link restart left the work in flight undefined.  | serious   | The release queue and the transmit credits in use  | ``test=restart``, including a restart    |
   |       | Clearing the release queue would lose events       |           | are kept. Both parts of the restart take effect    | during a replay with the link's transmit |
   |       | already released in order, clearing the transmit   |           | within 4 cycles of the packet's transfer. Each     | credits in use and events waiting behind |
   |       | credits in use would overrun the link controller,  |           | event that ``efe_tx`` still holds for the link is  | the packet                               |
   |       | and an event near the restart packet on            |           | dropped and counted, so earlier events belong to   |                                          |
   |       | ``sched0_in`` could be numbered on either side of  |           | the old sequence or are dropped, and later ones go |                                          |
   |       | it.                                                |           | to the new (row H1).                               |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R19   | With credit counts in use starting from zero, a    | serious   | Such a pulse is ignored. The scheduler and the     | ``test=config``, ``test=reset``          |
   |       | credit pulse that arrives with nothing in use,     |           | link controllers are reset with the engine and     |                                          |
   |       | from a neighbour that was not reset with the       |           | send no initial credits.                           |                                          |
   |       | engine or that sends initial credits, would take   |           |                                                    |                                          |
   |       | the count below zero and wrap it.                  |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | R20   | Section 6 of the interface datasheet asked only    | serious   | ``RESTART_LINK`` with value bit 0 set closes the   | ``test=oldstream``: an old               |
   |       | that the peer restart and the fabric drain before  |           | link: the lane stays in restart and drops every    | acknowledgment and an old data flit      |
   |       | either end sends again, with the drain after the   |           | flit whole, and no acknowledgment or request       | reaching a closed end, then the new      |
   |       | restarts. A stale flit that reaches a restarted    |           | reaches ``efe_tx``, until a ``RESTART_LINK`` with  | stream from 0; ``test=openedge``: an old |
   |       | lane with a sequence number from 0 to 255 is taken |           | bit 0 clear opens it. A link in use is closed at   | acknowledgment in the opening cycle;     |
   |       | as new, a stale acknowledgment can move A of a     |           | both ends, the fabric is drained, and both ends    | ``test=restart`` for a quiet link        |
   |       | restarted transmitter past N, and a peer that is   |           | are opened before new events. An engine reset      |                                          |
   |       | still replaying keeps the fabric from draining.    |           | alone holds ``rst_n`` low while its peers close    |                                          |
   |       |                                                    |           | their links and the fabric drains.                 |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+

Floorplan revision
==================

Row R8's fix failed in the first routing of ``efe_tx``. No access point was
found for a pin near a corner of an R90 outstanding table (DRT-0073, run
r03), because the RAM's M4 pins, turned by 90 degrees, lie along M4's
preferred direction. The floorplan was re-planned with every SRAM upright
(Marietta-EFE specification, sections 3 to 5). Rows F1 to F5 come from a
review of the revised plan, and rows F6 to F13 from one further reviewer
who was given only the requirements and the revised specification, read
for about ten minutes and reported only faults shown with a failing case.
Table 2 gives the findings.

.. table:: Table 2. Floorplan revision findings

   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | No.   | Failing case                                       | Severity  | Fix or reason for none                             | Covered by                               |
   +=======+====================================================+===========+====================================================+==========================================+
   | F1    | The revised cores were taken from the first run's  | minor     | Each core is sized from the scan netlist at 52%    | floorplan check on each placed level;    |
   |       | scan-netlist cores, but with the placed cell area  |           | (specification, table 7) and the figure after the  | utilization after final in r04           |
   |       | a 68 x 70 um lane holds 54.6% and a 245 x 87 um    |           | final stage is reported beside it.                 |                                          |
   |       | efe_tx 53.7%, not 52%.                             |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F2    | efe_tx's own tree, scaled from 329.8 ps on the 380 | serious   | Each partition publishes its measured insertion    | flat timing, insertion and skew per      |
   |       | um strip, is near 290 ps on the new block. With a  |           | and the top tree absorbs it, with a top budget per | partition and per macro at SS (r05)      |
   |       | 300 ps top trunk the path is 590 ps nominal and    |           | partition (specification, table 12). The macro     |                                          |
   |       | about 620 ps with the late derate, over 595 ps.    |           | offset counts in the skew.                         |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F3    | The mesh was sized for 2.5 W/mm2 from the die      | serious   | Straps and mesh are sized region by region from    | static IR at both levels and the IR      |
   |       | average, while a lane's regfiles alone put about   |           | each partition's power report with the workload's  | split: lane 0.664%, efe_tx 0.727% (r06), |
   |       | 2.4 W/mm2 over its core and a table column about   |           | activity (specification, section 5).               | top 1.687% (r08), split 2.407%           |
   |       | 3.6 W/mm2.                                         |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F4    | With efe_tx at the west end, link 3's transmit bus | serious   | Replaced by the transmit partition revision (table | top global route overflow and congestion |
   |       | and lane 3's acknowledgment bus turned east in the |           | 3). With each table at the west end of its lane's  | map (r05); the revision's rows G1 and G2 |
   |       | spine beside the merge chains, about 650 to 710    |           | span, link 3's pins and the ingress path crossed   |                                          |
   |       | horizontal nets against about 580 M4 and M6        |           | outstanding table 3 on M6 and the global route of  |                                          |
   |       | tracks.                                            |           | efe_tx overflowed (run r04). efe_tx stays centred  |                                          |
   |       |                                                    |           | over the lanes, now in nine columns.               |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F5    | The north corners come to about 11,000 um2 against | minor     | None. The corners are the cost of upright tables   | die-area limit of the top (r05)          |
   |       | about 2,200 um2 of top cells, and making the lanes |           | under a 2:1 outline and hold the north-edge pins,  |                                          |
   |       | wider and shorter only widens the outline and the  |           | the clock root, the decoder and the ingress        |                                          |
   |       | corners.                                           |           | stations.                                          |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F6    | Table 12 added the top tree to the partition's     | serious   | The budget is held at the latest sink: the top     | flat timing, insertion per partition     |
   |       | mean insertion, but the limit binds every sink.    |           | spends at most 336 ps to a lane and 261 ps to      | (r05)                                    |
   |       | With 15 ps of spread above the mean, (565 + 15) x  |           | efe_tx (specification, table 12). These figures    |                                          |
   |       | 1.05 = 609 ps, over 595 ps.                        |           | are replaced by row G1.                            |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F7    | The skew parts added to exactly 100 ps nominal,    | minor     | The parts add to 95 ps nominal, 100 ps with the    | flat timing, skew (r05)                  |
   |       | and the 5% late derate turns that into 105 ps.     |           | derate (specification, table 13).                  |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F8    | The text put window and release logic south and    | minor     | Text corrected: the two regfiles of a column abut, | floorplan check on the placed lane (r04) |
   |       | north of the regfile columns, but two haloed       |           | halos only at its ends, and the logic lies in the  |                                          |
   |       | regfiles take 69.4 of the lane's 70.2 um.          |           | middle column.                                     |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F9    | A 50 um bump cell over a lane channel holds two    | serious   | The mesh is sized for the worst bump cell, about   | static IR of the top with bump sources   |
   |       | regfile columns, 8.9 mW of macros alone, 14.2 mA.  |           | 11.4 mW, which allows about 0.78 ohm               | at 50 um a rail: VDD 1.687%, VSS 1.437%  |
   |       | At the 1.4 ohm allowed, that is 19.8 mV, over the  |           | (specification, section 5.3).                      | (r08)                                    |
   |       | top's 14.2 mV.                                     |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F10   | The north corners were given as about 18,000 um2,  | minor     | Corrected to about 11,400 um2.                     | none, a document fix                     |
   |       | while the regions of table 6 give 11,371 um2.      |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F11   | efe_tx covers lane-local x 29.81 to 68.26 over     | minor     | The acknowledgment pins take the middle 20 um of   | top global route overflow and congestion |
   |       | lane 0 and 0 to 38.12 over lane 3, so one          |           | the lane's north edge, so the jog is at most about | map (r05)                                |
   |       | unmirrored lane has only 8.3 um under efe_tx in    |           | 6 um at the outer lanes.                           |                                          |
   |       | every copy, less than the 292 acknowledgment pins  |           |                                                    |                                          |
   |       | need, and the outer lanes' buses would jog along   |           |                                                    |                                          |
   |       | the spine.                                         |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F12   | Table 17 and the status of R8 still reported the   | minor     | Table 17 is marked as the old floorplan's and is   | none, a document fix                     |
   |       | placement of the old floorplan.                    |           | replaced by the first pass's figures; R8 is marked |                                          |
   |       |                                                    |           | replaced.                                          |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | F13   | Section 7 put the ingress stations and decoder in  | minor     | Corrected to the east corner, the east edge, 71 um | none, a document fix                     |
   |       | the east region, efe_tx's scan on its north edge,  |           | and 235 um, with the release route up to about 330 |                                          |
   |       | the links across 87 um of lane and lane 0 about    |           | um.                                                |                                          |
   |       | 200 um from the merge, all against the new section |           |                                                    |                                          |
   |       | 3.                                                 |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+

Transmit partition revision
===========================

Row F4's fix failed in the global route of ``efe_tx`` (run r04). With each
outstanding table at the west end of its lane's span and the flow tables
at the east edge, every table was a wall on M1 to M4 in an 86.4 um core.
Link 3's pins, the ingress path and the flow tables' nets crossed
outstanding table 3 on M6 alone, about 800 nets, and global routing
overflowed by 1,368, 68 and 537 gcells on three floorplans. ``efe_tx`` was re-planned in nine
columns (Marietta-EFE specification, section 3.3), so that no link's pins
lie on the far side of its table and one counted bus crosses each pair of
tables. Rows G1 and G2 come from a review of the revised specification
against the budgets, made with only the requirements and that
specification. Table 3 gives the findings.

.. table:: Table 3. Transmit partition revision findings

   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | No.   | Failing case                                       | Severity  | Fix or reason for none                             | Covered by                               |
   +=======+====================================================+===========+====================================================+==========================================+
   | G1    | Table 12 let the top spend up to 261 ps to the     | serious   | The top spends on its path to a partition's clock  | flat timing with insertion to the latest |
   |       | efe_tx clock pin, against a tree of about 290 ps.  |           | pin at most 566.7 ps less that partition's latest  | sink per partition and per macro (make   |
   |       | The 595 ps limit includes the 5% late derate, so   |           | measured sink, about 228 ps to efe_tx and about    | checks, r06 and r08 databases): latest   |
   |       | the latest sink may take 566.7 ps nominal. The     |           | 360 ps to a lane (specification, table 12).        | sink 505.9 ps at SS, skew 86.5 ps at SS  |
   |       | tree of efe_tx put its latest sink at 338.8 ps at  |           |                                                    | and 68.4 ps at FF                        |
   |       | SS (r04, place 7), which leaves 227.9 ps. With 261 |           |                                                    |                                          |
   |       | ps the latest sink came to 599.8 ps nominal and    |           |                                                    |                                          |
   |       | 629.8 ps derated.                                  |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | G2    | The link columns were to be sized by area at the   | serious   | Each link column is sized by its pins, 31.104 um   | efe_tx place-stage global route with no  |
   |       | target density, about 19 um each, but each carries |           | for 454 pins at 14.6 pins/um, and the replay       | overflow and the pin plan per column of  |
   |       | 454 to 470 pins on its south edge (transmit 162,   |           | counters leave from the shared column. The shared  | the specification (table 10), then       |
   |       | lane acknowledgment 146, peer acknowledgment 146,  |           | column takes the rest of the 52% core, 46.52 um.   | detailed routing with no DRC violation   |
   |       | replay counter 16). On M5 less its straps they     |           | If it does not route, the block widens to about    | (r05c, r06)                              |
   |       | need 24 um at one pin per usable track and 31 um   |           | 252 um and its utilization is listed               |                                          |
   |       | at the lane's routed pin density, so they do not   |           | (specification, tables 8 and 10).                  |                                          |
   |       | fit in 19 um. A 200 um block would also move the   |           |                                                    |                                          |
   |       | columns of links 0 and 3 off their lanes'          |           |                                                    |                                          |
   |       | acknowledgment pins by about 28 um.                |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+

Release 1.0 findings
====================

Four faults were found in release 1.0 (commit 3492107) after it was made:
two in the RTL, one port budget looser than the specification's, and
one project check that accepted an incomplete run. They were mended
together and laid out anew in run r10. Table 4 gives the findings.

.. table:: Table 4. Release 1.0 findings

   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | No.   | Failing case                                       | Severity  | Fix or reason for none                             | Covered by                               |
   +=======+====================================================+===========+====================================================+==========================================+
   | H1    | A link whose peer had stopped (an engine held in   | serious   | ``efe_tx`` applies ``RESTART_LINK`` when it        | ``test=stuck`` (a silent peer at its     |
   |       | reset, or a scheduler that no longer returned      |           | arrives and never queues it. Each event that it    | credit limit, and a restart behind a     |
   |       | egress credits) held ``sched0_in``. The lookup     |           | still holds for the link is dropped and counted in | stalled link), ``test=restart`` (events  |
   |       | kept an event at its result stage until steering   |           | counter 1. A ``RESTART_LINK`` that waits on        | held before the packet dropped); both    |
   |       | granted it, and the link offered nothing at its    |           | ``sched0_in`` with ready low raises ready for      | fail on the RTL of release 1.0           |
   |       | credit limit, so the queue and ready stopped       |           | itself within 6 cycles, through a flag from the    |                                          |
   |       | behind it. ``RESTART_LINK``, applied by ``efe_tx`` |           | port strip (``in0_waiting``) and a spare ninth     |                                          |
   |       | in queue order and seen by the decoder only once   |           | entry in the queue (interface datasheet, sections  |                                          |
   |       | transferred, could then never pass, and a          |           | 5.3 and 6, table 9).                               |                                          |
   |       | transferred restart waited without bound behind    |           |                                                    |                                          |
   |       | events of another stalled link while the old       |           |                                                    |                                          |
   |       | stream went on replaying.                          |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | H2    | After ``ACK_INTERVAL`` was lowered below a lane's  | minor     | The lane compares its count with ``>=``, so a      | ``test=interval``, which fails on the    |
   |       | count of blocked cycles, the blocked-head repeat   |           | count already past a lowered interval fires at     | RTL of release 1.0                       |
   |       | waited until the 16-bit count wrapped, about       |           | once (interface datasheet, section 5.1).           |                                          |
   |       | 64,000 cycles, while a peer with a shorter replay  |           |                                                    |                                          |
   |       | timer replayed needlessly.                         |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | H3    | The lane's ``cfg_ack_interval`` and                | minor     | Both inputs are constrained and signed off at 0.55 | lane sign-off, port budgets and slack    |
   |       | ``cfg_restart`` were constrained and signed off at |           | T (0.611 ns outside, 465 ps inside) in the lane's  | (run r10)                                |
   |       | 0.45 T outside the lane, with ``rst_n``, although  |           | SDC and sign-off configuration, and the published  |                                          |
   |       | the specification gives them 0.55 T because the    |           | budgets are rebuilt.                               |                                          |
   |       | decoder sits up to 330 um from lane 0. The         |           |                                                    |                                          |
   |       | hand-off published the looser budget.              |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+
   | H4    | The IR split took the top's figures from any top   | minor     | The split takes the top's figures only from a run  | make checks (ir-split-fault, a hand-made |
   |       | run with an IR figure on the current databases. A  |           | whose levels check passed for every partition, and | top run with ``efe_tx``'s levels item    |
   |       | top run started before ``efe_tx``'s run had        |           | fails with the reason otherwise.                   | failed), and the top run of run r11      |
   |       | finished counted ``efe_tx`` at its Liberty         |           |                                                    |                                          |
   |       | estimate and failed levels, yet the split passed   |           |                                                    |                                          |
   |       | on it.                                             |           |                                                    |                                          |
   +-------+----------------------------------------------------+-----------+----------------------------------------------------+------------------------------------------+

All twelve runs of the top-level testbench pass on the RTL at commit
130f987 with the testbench of run r12, and both Murphi models run clean
(Marietta-EFE link protocol models, section 3). ``test=resetflags`` adds
to R4 a reset that meets acknowledgment-only flits in flight. The placed
``efe_tx`` and top cover R8. R9, R10, F3, F9 and G1 are covered by the
routed databases of run r13, through their sign-off runs and the
project's own checks on their final databases (``make checks``). R13 is
covered by run r13's flat timing, which passes in all four lane contexts
at SS. The tightest is lane 0's, at +25.7 ps on the lane's release push
into the merge's credit counters, where the top's sign-off through the
lane's timing view reads +48.9 ps. G2 is
covered by run r05c: the nine-column ``efe_tx`` routed globally with zero
overflow at placement and after its tree, and in detail with zero
violations, with the pin plan per column in the specification. R20 is
covered by ``test=oldstream`` on the closed link. The figures
behind R9 and R10 rest on abstract macro models with typical-only timing
and power, and are estimates.
