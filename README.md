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

![Routed top with its five partitions (run r09, release 1.0)](runs/r09-top-routed.png)

**Release 1.0** is commit 3492107, built and signed off by run r09
(`runs/r09-release.rst`): `make signoff` from a clean checkout rebuilt
every level from the RTL to GDS in 3 hours 27 minutes, and the sign-off
command gives `SIGNOFF PASS` for `efe_lane`, `efe_tx` and `marietta_efe`,
both in that run and with `--release`. The project's own checks pass on
the same databases: scan shift at every level, the hold-buffer and SLVT
shares, flat timing across both levels (setup +4.5 ps, hold +4.6 ps) and
the IR split (2.407% at worst). `make handoff` builds every hand-off view
from them. The run's databases equal those of runs r06 (partitions) and
r08 (top) byte for byte. The RTL is frozen at commit 94360df with the
outline and the south-edge pin order (Marietta-EFE specification,
section 3.4). `signoff/pending` is empty. What is still weak is listed
under "What is closed and what is open".

## Targets and results

Every figure comes from run r09, the release run (`runs/r09-release.rst`):
the sign-off command's runs on each level and the project's flat timing
and checks on the same databases. Its figures equal those recorded in
`runs/signoff.csv` from runs r06 and r08, and the source column names the
run that first gave each one. Throughput and
the loops come from the sign-off command's bench, which CI runs at every
landing. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with 5% OCV, 35 ps setup and 10 ps hold
uncertainty, on extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup: lane +205.0 ps, transmit +36.1 ps, top +17.9 ps; flat +4.5 ps | r09 (r06, r08), flat |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um) | r06b |
| Partition utilization | 52% | lane 51.9% at scan, 57.8% routed; transmit 54.4% placed, 57.2% routed | r06, shares |
| Channels between partitions | at most 12 um | 10.03 um | r06b floorplan |
| Clock insertion | at most 595 ps | flat 505.9 ps at SS (latest sink); published lane 190.7 ps, transmit 257.8 ps | flat r08, r06 |
| Clock skew | at most 100 ps flat | flat 86.5 ps at SS, 68.4 ps at FF; lane 25.4 ps, transmit 42.1 ps | flat r08, r06 |
| Hold buffers | under 8% a partition, 10% flat | lane 2.60%, transmit 4.69%, top's own 9.61%; flat 4.58% | r06, r08 |
| SLVT cells | at most 25% | 0% | r06, r08 |
| Static IR drop | at most 0.75% a partition, 2.25% in the top, 3% a rail | lane 0.664%, transmit 0.727%; top 1.687% VDD from bumps; split 2.407% | r06, r08 |
| Hold at the fast corner | met | lane +7.8 ps, transmit +4.2 ps, top +5.6 ps; flat +4.6 ps | r06, r08, flat |
| Slew | at most 0.32 ns | met at every level | r06, r08 |

## Size

`SACK_WINDOW`, the lane's sizing parameter, is 128, the end of its range
nearest the planned lane size. The lane maps to 5,379, 5,611 and 6,066
cells at windows of 32, 64 and 128, far below the 20,000 planned, so the
plan's sizes were corrected to the measured ones. Nothing was padded and
no function was cut.

| Level | Planned cells | Synthesized | Placed (with buffers and taps) |
|---|---|---|---|
| `efe_lane` (x 4) | 20,000 | 7,277 | 9,451 |
| `efe_tx` | 20,000 | 29,054 | 35,144 |
| `marietta_efe`, own logic | 12,000 | about 5,200 | 16,835 |
| Flat | about 112,000 | | 89,783 and 22 macros |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and two Murphi models of the link
  protocol and the lane pipeline (`doc/protocol_model.rst`).
- The RTL of every unit and all 22 macros at full size, each memory and
  clock gate behind a wrapper, frozen at commit 94360df with the outline
  and the south-edge pin order.
- The self-checking top-level testbench: 12 runs, about 4 s on the RTL,
  100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught.
- Every level routed and signed off from a clean checkout by `make
  signoff`, and `signoff run --release` passed on each (run r09, release
  1.0).
- `make handoff` in full on run r09's databases: every level's GDS (the
  top with the partitions merged in), netlists and the flat netlist, SPEF
  at three corners, SDC in both modes, the partitions' abstracts,
  Liberty, port budgets and latency, and the flat timing reports.
- The stage code that the partition and top scripts share (placement
  repair, repair on the tree, detailed routing, the final stage, the scan
  walk, the wire figures) is in one set of procedures in
  `flow/scripts/common.tcl`.

Open and weak, none of which the sign-off command fails:

- The release run's mutant draws left survivors in the partitions: lane
  29 of 30 and 20 of 20 caught, `efe_tx` 26 of 30 and 17 of 20 (the top
  30 of 30 and 20 of 20). Six of the eight got better tests after the
  release (commit dd069c9), and the same draws then catch lane 30 of 30 and
  20 of 20, `efe_tx` 29 of 30 and 19 of 20, with the bench, coverage and
  gate-level runs passing on the release netlists. Two stay: a
  `remaining > LOOKAHEAD` term in `tx_replay` whose effect a replay's
  reload always overwrites, and the reset of `word_valid` in `tx_ingress`,
  which the top's reset order (the ingress station one cycle ahead) keeps
  from ever mattering; a partition-level bench would need `in1_valid`
  raised during reset, which the interface forbids. There is no check of
  the transmit rate of new flits, and the top bit of the sequence counter
  is tested by a full turn on links 0 and 1 only.
- The top's own hold buffers take 9.61% of its cell area against the
  flow's 10% cap (4.58% flat).
- Every figure that rests on the SRAM macros uses the kit's typical-only
  models and is an estimate (`doc/integration.rst`, section 7).
- Flow weaknesses found by reading the scripts, left alone so that the
  release databases stay as built: a partition's hold repair after
  routing and in the ECO stage has no buffer-share limit (the 8% share is
  held only at the clock tree stage, and the shares check reads 2.58% and
  4.68%); the top's hold repair takes any error as the share limit, not
  only the resizer's share message; the placed partitions' views use the
  kit's wire figures without the M5 clock figures; the floorplan check
  walks at most 6 repair buffers to a scan input, where the flow walks 12.
- The comment above `efe_tx`'s scan constraints calls its edge north; the
  pins are on the east edge. It stays until the constraints change next,
  because the hand-off refuses constraints that differ from those that
  sign-off read.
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
