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

![Routed transmit partition in nine columns (run r05c)](runs/r05-tx-routed.png)

The design is **not signed off**. The receive lane gives `SIGNOFF PASS`
(run r04, its figures in `runs/signoff.csv`). The transmit partition is
laid out in nine columns (Marietta-EFE specification, section 3.3), routes
with zero DRC, and its whole sign-off run passes every check but slack
and slew: setup misses by 24.2 ps on 2 endpoints at SS, hold by 4.2 ps on
6 endpoints at FF, and 11 pins exceed the slew limit by up to 6% (run
r05c, recorded). The top is placed, has its clock tree and routes globally
with zero overflow on the placed views of `efe_tx`, but it has no routed
database with zero DRC and no run on routed views yet, so flat timing and
the top's sign-off run are open. The RTL is not frozen. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

The lane's figures come from its sign-off run r04 (commit 2fb7687), the
transmit partition's from its sign-off run r05c (commit a705337), and the
top's from run r05 on placed views (global-route estimates). Throughput
and the loops come from the sign-off command's bench, which CI runs at
every landing. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 35 ps setup uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | lane +208.5 ps; transmit -24.2 ps (2 endpoints); top +10.1 ps at global route, placed views | r04, r05c, r05 |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um), top not yet routed | r05 |
| Partition utilization | 52% | lane 51.9% at scan, 57.8% after final; transmit 54.4% placed, 57.0% after routing | r04, r05c |
| Channels between partitions | at most 12 um | 10.03 um | r05 top floorplan |
| Clock insertion | at most 595 ps | lane 190.6 ps, transmit 257.8 ps published at SS; flat not measured | r04, r05c |
| Clock skew | at most 100 ps flat | lane 25.4 ps, transmit 38.2 ps; top 55.6 ps on placed views without the transmit tree | r04, r05c, r05 |
| Hold buffers | under 8% a partition, 10% flat | lane 2.60%, transmit 4.27%; top's own 7.09% on placed views | r04, r05c, r05 |
| SLVT cells | at most 25% | 0% | r04, r05c |
| Static IR drop | at most 3% per rail (0.75% a partition) | lane 0.664%, transmit 0.727%; top not measured | r04, r05c |
| Hold at the fast corner | met | lane +8.3 ps; transmit -4.2 ps (6 endpoints) | r04, r05c |
| Slew | at most 0.32 ns | lane met; transmit 11 pins up to 0.3395 ns | r04, r05c |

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

Closed at this milestone:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and two Murphi models of the link
  protocol and the lane pipeline (`doc/protocol_model.rst`).
- The RTL of every unit and all 22 macros at full size, each memory and
  clock gate behind a wrapper.
- The self-checking top-level testbench: 12 runs, about 4 s on the RTL,
  100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught.
- Every level synthesized, scan-inserted and placed on its floorplan, with
  placed setup slack positive at every level.

Open, in the order of the next work (each miss is listed in
`signoff/pending`):

- The transmit partition's last setup, hold and slew misses, by an ECO
  stage on the routed database. A first ECO script stopped on an OpenROAD
  crash in its first resize (run r05).
- The top on the routed `efe_tx` views: tree, detailed route with zero
  DRC, final database and its whole sign-off run.
- Flat timing across both levels and the IR split, on the routed top.
- RTL freeze with the south-edge pin order and the outline.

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
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level and the project's checks (hours) |
| `make checks` | the project's own checks on final databases: scan shift, shares, flat timing, IR split |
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
