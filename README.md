# Matariki-TSN bridge core

The six-port TSN bridge core of an automotive zonal Ethernet switch, in IHP
SG13G2 at 120 MHz. Frames from six 2.5 Gb/s MACs on 32-bit AXI4-Stream are
stored in a shared 32 KiB buffer of eight SRAM banks, queued in eight traffic
classes per port and sent by six egress schedulers with IEEE 802.1Qbv gate
control lists, credit-based shaping, strict priority and express or
preemptable marking. Configuration is over AHB-Lite on a 60 MHz fabric clock.
Revision A (`tsn_bridge`) stores and forwards; revision B adds cut-through on
express queues in the same outline and pins.

![Placed layout of revision A: eight banks turned in pairs along the south edge, list memories in the north band](runs/placement.png)

## Status

Revision A is written at full size and placed on the designed floorplan in
an outline sized for 51%. The placement of commit `33bbb62` (RTL as at
`2694190`) is being taken through the detailed route with the flow of
`82486be`, and no routed database or GDS has been finished yet. Nothing is
signed off yet. Figures below name their run record in `runs/` and the
commit they come from. The layout picture is the placement of `33bbb62`
with the repair's buffer chains removed (R16). The open items stand in `signoff/pending` with their figures.

Closed:
- specification, interface and design review documents (`doc/`)
- the RTL of every unit, integrated; all twelve testbench runs pass in the
  sign-off's bench check on commit `0d4dab7`, with the RTL's own assertions
  on (R16)
- coverage (99.1% of lines, 98.4% of branches) and mutants (27 of 30 over all
  modules, 19 of 20 in control logic) pass their bars on commit `abae0e0`;
  both run in CI (R16)
- constraints by mode, passing the early sign-off (`sdc`, `constrained`,
  `exceptions`) on the placed database of `70b993b`
- the flow through placement on the designed floorplan, with a keep-out
  beside the bank row (R11), every macro capture register held at its pin
  (R13) and chains of repair buffers removed after repair (R16), and the
  stages from clock tree to GDS (`make gds`), with `make signoff`
- a clock tree of its own below the H-tree (R14), and three bounded passes
  of setup repair after it (R16)
- the project's own checks, each with a failing case: floorplan and scan
  (8 of 8 on the global placement of `ef77d8c`), clock insertion delay and
  skew, scan shift through all eight chains, and the four-state reset
  simulation of the synthesized netlist

Open:
- placed timing is 1.163 ns short on the placement of `33bbb62` once the
  repair's buffer chains are removed (R16), against -0.42 ns. Every path of
  the worst groups crossed from a bank station's staging flag through the
  filter's frame arbiter to another port's receive ready in one cycle.
  Commit `0d4dab7` registers the port's offer to the filter to cut them,
  and its placement was running at this commit.
- setup after the tree: -2.374 ns without setup repair on `33bbb62`, and
  -1.147 ns with the three passes that the flow now runs (R16)
- routing: the global route after the tree of `33bbb62` overflows by 829,
  735 of it on Metal5, with the new derates (R16); the detailed route ended
  its first iteration with 127,875 violations (174,459 in R15), mostly
  shorts and spacing on Metal2 and shorts on Metal5, and was still running
  at this commit
- antennas: 1,186 nets break the rule at the global route of `33bbb62`;
  they are now repaired on the detailed routes, which has not run yet
- the clock tree reaches 3.220 ns of insertion delay and 0.667 ns of skew on
  the placement of `41e73cb` against 3.0 and 0.6 ns, on estimated parasitics
  (R14, R15)
- the design is over four times the planned size (R05, R12), so the sign-off
  size check fails
- no finished routed database or GDS yet, so every layout and decks check
  is open, and RTL freeze is not declared
- four mutant survivors stay (mutant run on `abae0e0`: 27 of 30 over all
  modules, 19 of 20 in control logic). They change nothing that the
  specification defines (a read-word clock gate enable, the queue
  head-load arbiter's order, the interrupt synchronizer's reset and an
  egress context's `cell_valid` reset), so no test can catch them. The
  filter run now catches a stream table hit written into both header slots
  of a port on every port and slot (R16)
- the bench takes 28.4 to 34.5 s for its twelve runs (`abae0e0`, `0d4dab7`), close to its 40 s limit
- the gate event rule of interface section 8.1 leaves three cases unstated
  (a gap of exactly three cycles, a carry cycle on an event already delayed
  by the spacing, an event exactly at a multiple of 2^32 ns), and the bench
  does not exercise them or steps of `ptp_time`

## Targets and results

The targets of the specification are compared with the measured figures in
the following table.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns, WNS >= 0 | WNS -1.163 ns, TNS -29.5 ns after placement, commit `33bbb62` with the repair's buffer chains removed; -1.147 ns after the tree with setup repair | R16 |
| hold | >= 0 | +0.005 ns after the tree and hold repair, placement of `33bbb62`; -0.117 ns on global-route parasitics | R16 |
| size | 32,000 cells planned, 64,000 ceiling | 149,770 cells (29,513 flops), commit `0ab336a` | R12 |
| starting utilization | 51% | 51.0% at global placement, commit `0d4dab7` | R16 |
| outline | about 2:1 | core 3,873.60 x 1,935.36 um (7.50 mm2), not frozen | R12 |
| frame interval, 64-byte frames on six ports | <= 32.0 cycles | 28.5 cycles | test=workload, `0d4dab7` |
| gate opening to first egress word | <= 7 cycles | 7 cycles | test=latency, `0d4dab7` |
| global route overflow | 0 | 829 after the tree, placement of `33bbb62` | R16 |
| detailed route violations | 0 | 127,875 after the first iteration, placement of `33bbb62` | R16 |
| clock insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 3.220 ns, 0.667 ns on the placement of `41e73cb` | R14, R15 |
| static IR drop | <= 2% per rail | not analysed | |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs: the sign-off's function checks on the sources (design, bench, coverage and mutants), the flow through global placement, the floorplan and scan check with its failing case, and the early sign-off on the placed database |
| `make synth`, `make floorplan`, `make scan`, `make pdn`, `make global_place`, `make place` | one flow stage each, restarting from the stage whose inputs changed |
| `make cts`, `make cts_repair`, `make global_route`, `make detail_route`, `make finish`, `make gds` | the stages from clock tree to GDS |
| `make signoff` | rebuilds every stage whose inputs changed up to the GDS, then runs `signoff run signoff/tsn_bridge.toml` and the project's own checks; takes hours |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make clock-tree-report` | insertion delay and skew of `core_clk` over every sink, SRAMs included, at the slow corner |
| `make -f Makefile -f scripts/checks.mk scan-shift` | shifts a pattern through each of the eight scan chains of the final netlist |
| `make -f Makefile -f scripts/checks.mk reset-four-state` | four-state simulation (Icarus) of the synthesized netlist; no control output may be unknown after reset |
| `make early` | `signoff run --early` on the placed database |

The tools that the project needs are the machine's `signoff` command (the
project's sign-off, 1.6 or later), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and
the OpenROAD flow platform files in `$FLOW_HOME`. `.ci/run` checks for them and
runs `make test`. `build/` is a work area and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `model/`, `tb/` | the frame-level reference model and the self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings by stage |
| `scripts/` | the project's own checks (floorplan and scan, clock tree, scan shift, four-state reset) and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the open items in `signoff/pending` |
| `doc/` | specification, interface and design review |
| `runs/` | the run table, run records and report excerpts |
| `tests/cases/` | the bad inputs on which each of the project's own checks must fail |
