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
an outline sized for 51%. The stages after placement have run through the
clock tree and the global route on the placement of commit `41e73cb`, and
its detailed route is the next result. Nothing is signed off yet. Figures
below name their run record in `runs/` and the commit they come from. The
layout picture is the placement of `41e73cb` (R13). The open items stand in
`signoff/pending` with their figures.

Closed:
- specification, interface and design review documents (`doc/`)
- the RTL of every unit, integrated; all twelve testbench runs pass in the
  sign-off's bench check on commit `5f53634`, with the RTL's own assertions
  on, and each assertion added in the third timing rework was seen to fail
  on a bad copy of the RTL (R13)
- coverage (99.1% of lines, 98.4% of branches) and mutants (27 of 30 over all
  modules, 18 of 20 in control logic) pass their bars on commit `a4838d9`;
  both run in CI
- constraints by mode, passing the early sign-off (`sdc`, `constrained`,
  `exceptions`) on the placed database of `70b993b`
- the flow through placement on the designed floorplan, with a keep-out
  beside the bank row (R11) and every macro capture register held at its pin
  (R13), and the stages from clock tree to GDS (`make gds`), with `make
  signoff`
- a clock tree of its own below the H-tree (R14)
- the project's own checks, each with a failing case: floorplan and scan
  (8 of 8 on the global placement of `ef77d8c`), clock insertion delay and
  skew, scan shift through all eight chains, and the four-state reset
  simulation of the synthesized netlist

Open:
- placed timing is 1.914 ns short on commit `41e73cb` (R13), against
  -0.42 ns; the best placement so far is -1.009 ns on `70b993b` (R12). The
  worst groups are port paths whose registers stand far from their pins
  (port 1's transmit data registers 1,500 um away). With the port
  registers held at their pins, and also in one run without, timing repair
  stayed in its first iteration for 13 to 45 minutes, for a reason not yet
  known (R13). A placement of `33bbb62` was running at this commit.
- setup is not repaired after the clock tree (-2.258 ns after the tree, R15)
- routing: the global route after the tree overflows by 338 on the placement
  of `41e73cb` (R15), from 16,001 on `70b993b` (R11); its detailed route had
  174,459 violations after the first of ten iterations (79 minutes at eight
  threads) and was still running at this commit
- antennas: 1,178 nets break the rule at the global route, and one round of
  repair failed with GRT-0232 after 90 minutes (R15)
- the clock tree reaches 3.220 ns of insertion delay and 0.667 ns of skew on
  the placement of `41e73cb` against 3.0 and 0.6 ns, on estimated parasitics
  (R14, R15)
- the design is over four times the planned size (R05, R12), so the sign-off
  size check fails
- no finished routed database or GDS yet, so every layout and decks check
  is open, and RTL freeze is not declared
- four mutant survivors change nothing that the specification defines (a
  read-word clock gate enable, the queue head-load arbiter's order, the
  interrupt synchronizer's reset and an egress context's `cell_valid`
  reset), so no test can catch them; a fifth, on commit `a4838d9`, lets a
  stream table hit mark both header slots of a port, and the filter run now
  catches it on a mutated copy (the mutant run itself was not repeated); the bench takes about 25 s alone and
  35 s under load, close to its 40 s limit
- the gate event rule of interface section 8.1 leaves three cases unstated
  (a gap of exactly three cycles, a carry cycle on an event already delayed
  by the spacing, an event exactly at a multiple of 2^32 ns), and the bench
  does not exercise them or steps of `ptp_time`

## Targets and results

The targets of the specification are compared with the measured figures in
the following table.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns, WNS >= 0 | WNS -1.914 ns, TNS -761.7 ns after placement, commit `41e73cb`; best -1.009 ns on `70b993b` | R13, R12 |
| hold | >= 0 | +0.005 ns after the tree and hold repair, placement of `41e73cb` | R15 |
| size | 32,000 cells planned, 64,000 ceiling | 149,770 cells (29,513 flops), commit `0ab336a` | R12 |
| starting utilization | 51% | 51.0% at global placement, commit `41e73cb` | R13 |
| outline | about 2:1 | core 3,873.60 x 1,935.36 um (7.50 mm2), not frozen | R12 |
| frame interval, 64-byte frames on six ports | <= 32.0 cycles | 28.51 cycles | test=workload, `5f53634` |
| gate opening to first egress word | <= 7 cycles | 7 cycles | test=latency, `5f53634` |
| global route overflow | 0 | 338 after the tree, placement of `41e73cb` | R15 |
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
