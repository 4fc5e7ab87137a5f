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

![Routed top with its five partitions (run r10, the new revision, before its last repair round)](runs/r10-top-routed.png)

**Status.** The RTL revision at commit 3697093 mends four faults of
release 1.0 (commit 3492107; Marietta-EFE design review, table 4): a
`RESTART_LINK` is now taken and applied within 4 cycles whatever the
peers do, and the events that the engine still holds for the restarted
link are dropped and counted; a count of blocked cycles past a lowered
`ACK_INTERVAL` fires at once; the lane's `cfg_ack_interval` and
`cfg_restart` are constrained and signed off at the specification's
0.55 T; and the IR split refuses a top run whose levels check failed.
Run r10 (`runs/r10-restart-release.rst`) rebuilt every level from the RTL
with `make signoff` in a fresh clone. Both partitions give `SIGNOFF PASS`,
in a run with `--record` and again with `--release`. The top is routed
and its timing passes the sign-off command at every corner, but its
electrical check fails on two pins over the slew limit, so the top and
the new revision are **not signed off**, and release 1.0 stays the last
signed-off release. The two pins stand in `signoff/pending`, and the
top's full sign-off run, `make checks` and `make handoff` on the new
layout are still to be made. What else is weak is listed under "What is
closed and what is open".

## Targets and results

The partition figures come from run r10's sign-off runs, recorded in
`runs/signoff.csv`. The top's figures come from its final stage in run
r10 and from a partial sign-off run (slack and electrical) on the same
database; flat timing, the IR split and the top's IR drop have not been
run on the new layout, and their last figures are release 1.0's (run
r09). Throughput and the loops come from the sign-off command's bench,
which CI runs at every landing. Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner (FF) for hold, with 5% OCV, 35 ps
setup and 10 ps hold uncertainty, on extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup: lane +218.4 ps, transmit +5.2 ps; top passes at every corner (+33.8 ps in its final stage) | r10 |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um) | r10 |
| Partition utilization | 52% | lane 52.3% at scan, 57.7% routed; transmit 54.4% placed, 57.3% routed | r10 |
| Clock insertion | at most 595 ps | published lane 210.2 ps, transmit 259.2 ps (slow views); flat not run on r10 | r10 views |
| Clock skew | at most 100 ps flat | lane 27.5 ps, transmit 42.5 ps; flat not run on r10 | r10 |
| Hold buffers | under 8% a partition, 10% flat | transmit 4.83% at routing; top's own 9.96%; shares check not run on r10 | r10 |
| SLVT cells | at most 25% | 0% | r10 |
| Static IR drop | at most 0.75% a partition, 2.25% in the top, 3% a rail | lane 0.664%, transmit 0.416%; top and split not run on r10 | r10 |
| Hold at the fast corner | met | lane +7.8 ps, transmit +4.6 ps; top passes (+0.3 ps in its final stage) | r10 |
| Slew | at most 0.32 ns | met in both partitions; the top has 2 pins over (0.3472 ns at `link3_tx_flit[134]_reg/D`, 0.1076 ns against 0.1 at `u_lane0/scan_in`) | r10 |
| Port budgets | specification, table 18 | held at each partition, the lane's configuration inputs at 0.55 T | r10 |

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
| `marietta_efe`, own logic | 12,000 | about 5,200 | 17,280 |
| Flat | about 112,000 | | 93,932 and 22 macros |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and two Murphi models of the link
  protocol and the lane pipeline (`doc/protocol_model.rst`).
- The RTL of every unit and all 22 macros at full size, each memory and
  clock gate behind a wrapper, with the outline and the south-edge pin
  order frozen at commit 94360df.
- The self-checking top-level testbench: 12 runs, 14 tests, about 6 s on
  the RTL, 100% line and branch coverage. `test=stuck` and `test=interval`
  fail on the RTL of release 1.0 and pass on this one. The lane's mutant
  draw catches 30 of 30 and 20 of 20, and `efe_tx`'s 29 of 30 and 20 of
  20 (run r10 and commit 7fef71e).
- Both partitions of the new revision routed from a clean checkout by
  `make signoff` and signed off, with `--record` and with `--release` (run
  r10); the lane at the specification's 0.55 T budget for its
  configuration inputs.
- Release 1.0 (commit 3492107, run r09): every level signed off, also with
  `--release`, and `make handoff` in full. It is the last signed-off
  release.
- The IR split takes the top's figures only from a run whose levels check
  passed for every partition, and `make checks` shows it refusing a top
  run whose levels item for `efe_tx` failed.

Open:

- The top of the new revision is not signed off. Its ECO stage left two
  pins over the slew limit (the port register of `link3_tx_flit[134]`,
  0.3472 ns against 0.32 ns at SS, and lane 0's scan input, 0.1076 ns
  against the 0.1 ns that the lane's timing view allows), and its hold
  repair stopped at the top's 10% hold-buffer share (9.96% after it). One
  more repair round on the routed top, its full sign-off run with
  `--record` and `--release`, `make checks` and `make handoff` are due.
  Until then the top's rows in `runs/signoff.csv` are release 1.0's.

Weak, none of which the sign-off command fails:

- The restart keeps two gaps that the conditions of use leave open
  (interface datasheet, section 6). An acknowledgment of the old stream
  that reaches a restarted transmitter while the fabric drains can move
  its `A` past `N`, and the engine does not detect it; no test sends one.
  Flits on `linkI_tx` up to 9 cycles after the packet may still carry the
  lane's old cumulative acknowledgment, and `tx_link` keeps an
  acknowledgment-only request that it took before the restart. The bound
  on ready for a waiting `RESTART_LINK` holds only for a scheduler that
  keeps the packet on the pin until it is taken.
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
- Flow weaknesses found by reading the scripts, not mended in this
  revision: a partition's hold repair after routing and in the ECO stage
  has no buffer-share limit (the 8% share is held only at the clock tree
  stage); the top's hold repair takes any error as the share limit, not
  only the resizer's share message; the placed partitions' views use the
  kit's wire figures without the M5 clock figures; the floorplan check
  walks at most 6 repair buffers to a scan input, where the flow walks 12.
- The comment above `efe_tx`'s scan constraints calls its edge north; the
  pins are on the east edge. It was not corrected with this revision's
  constraint change and stays until the next, because the hand-off
  refuses constraints that differ from those that sign-off read.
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
