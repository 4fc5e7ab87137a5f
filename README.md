# Marietta-EFE

Marietta-EFE is the ordered event forwarding engine of a multi-socket DPU,
built in ASAP7 for a 900 MHz clock. It takes the out-of-order flits of four
peer links, puts each link's events back in sequence order in a 256-slot
reorder buffer and delivers them on two scheduler egress ports at up to two
events a cycle. In the other direction it looks up each scheduler event's
flow, numbers it on its destination link, keeps it until the peer
acknowledges it and replays it when acknowledgments stop. The design is a
top level with four receive lanes (`efe_lane`) and one transmit partition
(`efe_tx`), 22 SRAM macros in all.

![Routed top with its five partitions and their macros (run r12)](runs/r12-top-routed.png)

**Status.** Every level of this revision gives `SIGNOFF PASS`, but the
project's flat timing check misses setup by 11.8 ps, so the design is not
signed off (`signoff/pending`). The revision mends the release 1.0 faults
of the link restart and the blocked-head repeat (Marietta-EFE design review, table 4) and closes the
gap that an old-stream flit left after a restart: `RESTART_LINK` with
value bit 0 set closes a link, so that its lane drops every flit whole and
no acknowledgment reaches the transmitter, until a `RESTART_LINK` with bit
0 clear opens it. A link in use is restarted by closing both ends,
draining the fabric and opening both ends (interface datasheet, section
6). Run r12 rebuilt every level from synthesis in a clean clone
(`runs/r12-clean-rebuild.rst`). Every level gives `SIGNOFF PASS` with
`--record` and with `--release`, and `make checks` passes scan shift
through every chain, the shares and the IR split. Flat timing fails at
SS on lane 1's release push into the merge's egress credit counters
(-11.8 ps, where the top's sign-off on the lane's timing view reads
+0.3 ps). `make handoff` writes every view with its manifest, which
carries that verdict. Run r11's layout, whose flat timing passed, was
built on older partition databases and is not what the repository
rebuilds. What is weak is listed under "What is closed and what is
open".

## Targets and results

Every figure comes from run r12's databases; level figures are
sign-off's, recorded in `runs/signoff.csv`, and flat figures come from
`make checks` on those databases. Throughput and the loops come from the sign-off command's
bench, which CI runs at every landing. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV,
35 ps setup and 10 ps hold uncertainty, on extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup: lane +226.7 ps, transmit +5.2 ps, top +0.3 ps; flat **-11.8 ps, missed** | r12 |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um) | r12 |
| Partition utilization | 52% | lane 52.3% at scan, 57.8% routed; transmit 54.4% placed, 57.3% routed | r12 |
| Clock insertion | at most 595 ps | flat 491.5 ps SS, 308.1 ps FF to the latest sink | r12, flat timing |
| Clock skew | at most 100 ps flat | lane 25.9 ps, transmit 42.5 ps, top's own 53.7 ps; flat 82.5 ps SS, 58.5 ps FF | r12 |
| Hold buffers | under 8% a partition, 10% flat | lane 3.03%, transmit 4.88%, flat 4.86%; the top's own 9.68% of its cells | r12, shares check |
| SLVT cells | at most 25% | 0% | r12 |
| Static IR drop | at most 0.75% a partition, 2.25% in the top, 3% a rail | lane 0.664%, transmit 0.416%, top 1.693%; worst rail 2.351% with the levels added | r12 |
| Hold at the fast corner | met | lane +6.6 ps, transmit +4.6 ps, top +4.6 ps; flat +4.6 ps | r12 |
| Slew | at most 0.32 ns | met at every level | r12 |
| Port budgets | specification, table 18 | held at each partition, the lane's configuration inputs at 0.55 T | r12 |

## Size

`SACK_WINDOW`, the lane's sizing parameter, is 128, the end of its range
nearest the planned lane size. The lane maps to 5,379, 5,611 and 6,066
cells at windows of 32, 64 and 128, far below the 20,000 planned, so the
plan's sizes were corrected to the measured ones. Nothing was padded and
no function was cut.

| Level | Planned cells | Synthesized | Placed (sign-off's count for the partitions, the placement report for the top) |
|---|---|---|---|
| `efe_lane` (x 4) | 20,000 | 7,235 | 9,496 |
| `efe_tx` | 20,000 | 29,526 | 38,668 |
| `marietta_efe`, own logic | 12,000 | about 5,200 | 17,281 |
| Flat | about 112,000 | | 93,933 and 22 macros |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and two Murphi models of the link
  protocol and the lane pipeline (`doc/protocol_model.rst`).
- The RTL of every unit and all 22 macros at full size, each memory and
  clock gate behind a wrapper, with the outline and the south-edge pin
  order frozen at commit 94360df.
- The self-checking top-level testbench: 12 runs, 18 tests, about 7 s on
  the RTL, 100% line and branch coverage. `test=resetflags` sends
  acknowledgment-only flits on every link up to the cycle before `rst_n`
  falls and requires the first replay after the reset to resend every
  outstanding flit; it fails when the transmitter's register of the
  selective-acknowledgment pulse loses its reset. `test=alternate` holds
  both ingress ports backlogged at equal class on one link and requires
  strict turns; it fails when the link's round-robin bit moves in cycles
  without a send instead of at each send. Both faults pass every other
  run. `test=oldstream` works an old
  acknowledgment and an old data flit that reach a closed link, and the
  edges of the closed window; it fails on the RTL before the closed link
  (commit 9f0784d), and `test=openedge` on the RTL before the stations
  gated on the lane's restart (commit 13a98de). `test=stuck` and
  `test=interval` fail on the RTL of release 1.0. The mutant draws catch
  30 of 30 and 20 of 20 at the top and the lane, and 29 of 30 and 20 of 20
  at `efe_tx` (run r12).
- Every level of this revision rebuilt from synthesis in a clean clone and
  given `SIGNOFF PASS` by the sign-off command, with `--record` and with
  `--release` (run r12), on the final testbench.
- Release 1.0 (commit 3492107, run r09): every level signed off, also with
  `--release`, and `make handoff` in full.
- The IR split takes the top's figures only from a run whose levels check
  passed for every partition; `make checks` shows it refusing a top run
  whose levels item for `efe_tx` failed, and it read run r12's real top
  run.

Open:

- Flat setup at SS misses by 11.8 ps (TNS -82.3 ps) in run r12, on lane
  1's release push (`u_lane1/rel_push_reg`) into the merge's egress credit
  counters: the push crosses about 200 um of spine through two placement
  buffers to an INVx1 that fans it out. The top's own sign-off reads the
  path at +0.3 ps through the lane's timing view, so the top's ECO stage
  does not see it. No repair has been made; the miss stands in
  `signoff/pending`, and the design is not signed off until it passes.

Weak, none of which the sign-off command fails:

- The closed link is safe only under the conditions of use of section 6:
  software closes both ends, the fabric drains and both ends open before
  new events. The hardware does not enforce the order, and a restart with
  bit 0 clear on a link in use still lets a late old-stream flit be taken
  as new or move `A` past `N`. A flit in cycle `t' + 1` or `t' + 2` after
  the opening packet loses its event but not its acknowledgment; the
  conditions keep such flits out. The bound on ready for a waiting
  `RESTART_LINK` holds only for a scheduler that keeps the packet on the
  pin until it is taken.
- `test=loss` fails with seed 604 (not a bench seed): its step that moves
  a replay's start after an acknowledgment did not get its acknowledgment
  in time, because the peer model sends new data at a random rate behind
  urgent acknowledgments. The trace shows the design keeping section 5.2;
  the step's timing is not controlled, and a few percent of seeds fail
  the same way.
- `efe_tx`'s draw leaves the `remaining > LOOKAHEAD` term of `tx_replay`
  alive, because a replay's reload always overwrites its effect. The
  reset of `word_valid` in `tx_ingress`, which survived release 1.0's
  draw, cannot matter at the top, whose reset order puts the ingress
  station a cycle ahead.
- There is no check of the transmit rate of new flits, and the top bit of
  the sequence counter is tested by a full turn on links 0 and 1 only.
- Every figure that rests on the SRAM macros uses the kit's typical-only
  models and is an estimate (`doc/integration.rst`, section 7).
- The top's sign-off holds the partitions' scan inputs at 0 in its
  functional comparison, because each chain now enters its partition from
  a top register beside the scan pins; the chains are checked by the
  project's scan shift simulation only.
- The top's hold buffers stand at 9.68% of its own cell area, near the
  10% share at which its repair stops, and its own setup slack at
  sign-off is +0.3 ps.
- Run r12 ran `make signoff` as its two halves: `make signoff-build`, then
  each level's sign-off run by hand, with `--record` and `--release` as
  separate runs, at thread counts other than those of `flow/signoff.mk`.
- Flow weaknesses found by reading the scripts, not mended in this
  revision: a partition's hold repair after routing and in the ECO stage
  has no buffer-share limit (the 8% share is held only at the clock tree
  stage); the top's hold repair takes any error as the share limit, not
  only the resizer's share message; the placed partitions' views use the
  kit's wire figures without the M5 clock figures; the floorplan check
  walks at most 6 repair buffers to a scan input, where the flow walks 12.
  A chain's report line in the top's placement log counts its tail
  register twice.
- The sign-off command's mutant bench once failed to start in CI with
  "Text file busy" (run again, it passed); that is the command's, not the
  design's.

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage and mutants at the top; lock, design and bench for each
partition), places all three levels, runs the early sign-off check on each
placed database, holds the placed lane to its floorplan and scan targets
(and shows that check rejecting a lane with a pin on the wrong edge), and
runs the four-state reset check in Icarus. It also runs the scan shift
simulation of the placed lane and shows the floorplan and scan checks
rejecting a moved pin, a turned table, a link pin behind its table and
swapped scan inputs.

Other targets:

| Command | Does |
|---|---|
| `make place-efe_lane`, `make place-efe_tx` | a partition through placement, into `build/LEVEL/` |
| `make LEVEL=LEVEL eco` | the ECO stage on a level's routed database: repair on its own extraction and route again, or pass it on |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level and the project's checks (hours) |
| `make checks` | the project's own checks on final databases: scan shift, shares, flat timing, IR split |
| `make handoff` | the hand-off views from the final databases and their sign-off runs, into `build/handoff/` |
| `make LEVEL=LEVEL placed-views` | a partition's views from its placed database, which CI's top placement reads |
| `make place-marietta_efe` | the top through placement on the partitions' views |
| `make check-LEVEL` | the constraint, supply and floorplan checks on a placed level |
| `make LEVEL=LEVEL judge` | a global route of the placed level and its congestion picture |
| `make early-LEVEL` | `signoff run --early` on a placed level |
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |

`build/` is ignored by git. Every result is rebuilt from the committed files.

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command. It is the project's sign-off: only its
  `SIGNOFF PASS` counts as signed off. Configurations are in `signoff/`,
  with the specification's limits in `signoff/*.limits.toml`.
- OpenROAD and OpenSTA, Yosys (with `read_slang`), Verilator, Icarus
  Verilog and KLayout, with the ASAP7 platform under `$FLOW_HOME`.
- `rumur` (Debian package) for `make model`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the memory models |
| `tb/` | the reference model and the testbenches |
| `model/` | Murphi models of the protocol |
| `constraints/` | SDC of each level, by mode |
| `flow/` | synthesis and physical flow, one script per stage |
| `scripts/` | the floorplan check and the layout picture |
| `designs/`, `signoff/` | the sign-off command's design descriptions and configurations |
| `doc/` | specification, interface datasheet, review table, model report |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs that the project's own checks use |
