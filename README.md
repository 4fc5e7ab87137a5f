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

![Routed receive lane, SIGNOFF PASS (run r04)](runs/r04-lane-routed.png)

The design is **not signed off**. The floorplan was re-planned with every
SRAM upright (Marietta-EFE specification, section 3). On it the receive
lane is routed and gives `SIGNOFF PASS` with its figures recorded in
`runs/signoff.csv` (run r04). The transmit partition is placed with its
tables upright and has a clock tree, but its global route still overflows
where link pins pass under the tables, so it has no routed database. The
top is placed on the placed partitions' views and routes globally with no
overflow on them, but it cannot be finished before a routed `efe_tx`
exists. The RTL is not frozen yet. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

The lane's figures come from run r04 (its whole sign-off run, flow at
commit 2fb7687). The other figures come from run r04's partial runs of
`efe_tx` and the top (no commit, see `runs/runs.rst`), runs r01 to r03 on
the earlier floorplan, and the sign-off command's function checks,
which CI runs at every landing. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | lane +208.5 ps setup at SS (sign-off); transmit +55.7 ps and top +63.2 ps placed | r04 |
| Egress throughput | at least 1.8 G events/s | 1.80018 G events/s | bench, `test=workload` |
| Egress credit loop | within 9 cycles | 8 cycles | bench assertion |
| Release to acknowledgment | within 8 cycles | 7 cycles | bench assertion |
| Die area | at most 72,000 um2 | 71,350 um2 (373.248 x 191.16 um), top placed only | r04 |
| Partition utilization | 52% | lane 51.9% at scan, 57.8% after final; transmit 53.0% placed | r04 |
| Channels between partitions | at most 12 um | 10.03 um | r04 top floorplan |
| Clock insertion | at most 595 ps | lane 213.3 ps at SS; transmit 315.6 ps mean after its tree; flat not measured | r04 |
| Clock skew | at most 100 ps flat | lane 25.4 ps; transmit 51.5 ps after its tree; top 86.2 ps on placed views | r04 |
| Hold buffers | under 8% a partition, 10% flat | lane 2.60%; transmit 4.32% after its tree; top's own 7.60% on placed views | r04 |
| SLVT cells | at most 25% | 0% | r04 |
| Static IR drop | at most 3% per rail (0.75% a partition) | lane 0.664%; others not measured | r04, lane sign-off run |
| Hold at the fast corner | met | lane +8.3 ps; others not measured | r04, lane sign-off run |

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

- The lane's run record (`signoff run --record`), pin access to the
  outstanding tables' read pins in R90 so that the transmit partition
  routes, and the top's routing, whose global route overflows over the
  transmit partition (run r03).
- Flat timing across both levels, with insertion and skew per partition.
- The scan shift simulation, the IR split between levels and the other
  scripts of the project's own for the targets that the sign-off command
  does not measure.
- Coverage is already in CI; RTL freeze and the frozen pin order follow the
  first routed run.

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage and mutants at the top; lock, design and bench for each
partition), places all three levels, runs the early sign-off check on each
placed database, holds the placed lane to its floorplan and scan targets
(and shows that check rejecting a lane with a pin on the wrong edge), and
runs the four-state reset check in Icarus.

Other targets:

| Command | Does |
|---|---|
| `make place-efe_lane`, `make place-efe_tx` | a partition through placement, into `build/LEVEL/` |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level and the project's checks (hours) |
| `make checks` | the project's own checks on final databases: scan shift, shares, flat timing, IR split |
| `make LEVEL=LEVEL placed-views` | a partition's views from its placed database, which CI's top placement reads |
| `make place-marietta_efe` | the top through placement on the partitions' views |
| `make check-LEVEL` | the constraint, supply and floorplan checks on a placed level |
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
