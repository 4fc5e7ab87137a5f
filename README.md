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

![Routed top with its five partitions and their macros (run r13)](runs/r13-top-routed.png)

**Status.** The design is signed off: every level of this revision gives
`SIGNOFF PASS` with `--record` and with `--release`, and `make checks`
passes every project check, flat timing at both corners among them (run
r13, `runs/r13-one-layout.rst`). The revision mends the release 1.0 faults
of the link restart and the blocked-head repeat (Marietta-EFE design review, table 4) and closes the
gap that an old-stream flit left after a restart: `RESTART_LINK` with
value bit 0 set closes a link, so that its lane drops every flit whole and
no acknowledgment reaches the transmitter, until a `RESTART_LINK` with bit
0 clear opens it. A link in use is restarted by closing both ends,
draining the fabric and opening both ends (interface datasheet, section
6). Two clean builds here gave the same lane, and the same routed
`efe_tx`, byte for byte, and the top's repair times the partitions' arcs with 5% more
derate than sign-off, to keep in hand what flat timing takes from the
paths out of a partition. `make handoff` writes every view with
its manifest. What is weak is listed under "What is closed and what is
open".

## Targets and results

Every figure comes from run r13's databases; level figures are
sign-off's, recorded in `runs/signoff.csv`, and flat figures come from
`make checks` on those databases. Throughput and the loops come from the sign-off command's
bench, which CI runs at every landing. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV,
35 ps setup and 10 ps hold uncertainty, on extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup: lane +218.4 ps, transmit +5.2 ps, top +48.9 ps; flat +8.6 ps, lane contexts +25.7 ps at worst | r13 |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um) | r13 |
| Partition utilization | 52% | lane 52.3% at scan, 57.7% routed; transmit 54.4% placed, 57.3% routed | r13 |
| Clock insertion | at most 595 ps | flat 514.0 ps SS, 317.3 ps FF to the latest sink | r13, flat timing |
| Clock skew | at most 100 ps flat | lane 27.5 ps, transmit 42.5 ps, top's own 61.0 ps; flat 91.0 ps SS, 62.5 ps FF | r13 |
| Hold buffers | under 8% a partition, 10% flat | lane 2.61%, transmit 4.88%, flat 4.67%; the top's own 9.64% of its cells | r13, shares check |
| SLVT cells | at most 25% | 0% | r13 |
| Static IR drop | at most 0.75% a partition, 2.25% in the top, 3% a rail | lane 0.664%, transmit 0.416%, top 1.693%; worst rail 2.351% with the levels added | r13 |
| Hold at the fast corner | met | lane +7.8 ps, transmit +4.6 ps, top +6.5 ps; flat +5.7 ps | r13 |
| Slew | at most 0.32 ns | met at every level | r13 |
| Port budgets | specification, table 18 | held at each partition, the lane's configuration inputs at 0.55 T | r13 |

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
| `marietta_efe`, own logic | 12,000 | about 5,200 | 17,195 |
| Flat | about 112,000 | | 93,847 and 22 macros |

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
  at `efe_tx` (run r13).
- Every level of this revision given `SIGNOFF PASS` by the sign-off
  command, with `--record` and with `--release`, and every project check
  passed on the same databases, flat timing at both corners and in all
  four lane contexts among them (run r13).
- A level's make drops the settings that the make which started it
  added, and `make signoff` makes the lane's floorplan before both
  partitions start, so a level's build does not depend on which make
  wrote a shared file (run r13, section 1).
- Release 1.0 (commit 3492107, run r09): every level signed off, also with
  `--release`, and `make handoff` in full.
- The IR split takes the top's figures only from a run whose levels check
  passed for every partition; `make checks` shows it refusing a top run
  whose levels item for `efe_tx` failed, and it read run r13's real top
  run.

Open: none; `signoff/pending` has no row and is removed.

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
- The top's repair keeps about 19 ps in hand on a lane's release push,
  but flat timing reads the push of lanes 0 and 1 up to 25.0 ps slower
  than their views do. Those lanes' clock pins hang on the trunk with
  78 ps of slew, and a view's arcs hold for a sharp clock at the pin.
  Flat timing still passes the push at +25.7 ps. A tap buffer of its own
  at each lane's clock pin, tried against that part of the gap, took the
  top's hold buffers past its share and left hold at FF at -15.3 ps on
  the extracted routes before the ECO stage (run r13, section 3).
- The paths into a partition read up to 35.0 ps worse for setup and
  24.2 ps worse for hold in flat timing than through the views, and the
  repair's derate does not reach the views' checks. They are held by
  their flat slack alone: 224.5 ps of setup and 16.3 ps of hold at worst
  (run r13).
- The top's hold buffers stand at 9.64% of its own cell area, near the
  10% share at which its repair stops.
- Run r13 did not run `make signoff` as one command to its end. A clean
  run of commit 538f21c was stopped after the lane and `efe_tx`'s route
  stage, both equal byte for byte to the databases signed off; the top
  was built by its make target on them, and each sign-off run was started
  by hand, at thread counts other than those of `flow/signoff.mk`.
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
