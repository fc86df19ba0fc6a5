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
an outline sized for 51%, and its placed timing is within the trial
netlist's margin on commit `0d4dab7` (R17). The placement of commit
`33bbb62` (RTL as at `2694190`) has been taken through every stage to a
routed GDS with the flow of `82486be` (R18), and the sign-off has run on it
in parts. The route is not clean and timing is not met, so nothing is
signed off yet. Figures below name their run record in `runs/` and the
commit they come from. The layout picture is the placement of `0d4dab7`
(R17). The open items stand in `signoff/pending` with their figures.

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
- placed timing within 5% of the period: WNS -0.228 ns on `0d4dab7`, with
  the floorplan and scan check 8 of 8 on its global placement (R17)
- the flow through placement on the designed floorplan, with a keep-out
  beside the bank row (R11), every macro capture register held at its pin
  (R13) and chains of repair buffers removed after repair (R16), and the
  stages from clock tree to GDS (`make gds`), with `make signoff`
- a clock tree of its own below the H-tree (R14), within 3.0 ns and 0.6 ns
  on the extracted first routed database (1.582 ns, 0.414 ns, R18), and
  three bounded passes of setup repair after it (R16)
- the flow from RTL to a routed GDS, run once to its end (R18)
- the project's own checks, each with a failing case: floorplan and scan
  (8 of 8 on the global placement of `ef77d8c`), clock insertion delay and
  skew, scan shift through all eight chains (on the final netlist of the
  first routed database, every chain at its traced length with no bit in
  error, check of `ce63020`), and the four-state reset simulation of the
  synthesized netlist

Open:
- timing: the placement of `0d4dab7` reaches WNS -0.228 ns and TNS
  -6.05 ns (R17), inside the -0.42 ns allowed for the trial netlist, and
  -0.388 ns after the tree and repair; 87 endpoints still fail, by 0.23 ns
  at most, and on global-route parasitics setup reads -1.361 ns and hold
  -0.294 ns. This placement has not been routed yet
- routing: the first routed database (R18) has 28,303 router violations
  after one antenna round, 5,431 before it, half of them in the crossbar
  band north of the middle banks; the global route after the tree
  overflows by 823 (R17)
- antennas: 121 nets still break the rule after one round of repair on the
  detailed routes (1,121 before), and that round rerouted the whole design
  (R18)
- sign-off of the first routed database (R18): gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, corners, parasitics,
  power (198.4 mW), ir (0.052%), clocks, sdc, constrained and exceptions
  pass. Size, antenna, electrical (1,108 pins over slew, 573 over
  capacitance), slack (setup -6.593 ns and hold -0.142 ns, with no setup
  repair after the tree) and lvs (1,551 shorts from the router's
  violations, with opens, ports and devices passing), routing (most
  Metal2 shorts and spacing) and drc (10 rules, M2.b 3,379 markers) fail
- the design is over four times the planned size (R05, R12), so the sign-off
  size check fails
- RTL freeze is not declared
- four mutant survivors stay (mutant run on `abae0e0`: 27 of 30 over all
  modules, 19 of 20 in control logic). They change nothing that the
  specification defines (a read-word clock gate enable, the queue
  head-load arbiter's order, the interrupt synchronizer's reset and an
  egress context's `cell_valid` reset), so no test can catch them. The
  filter run now catches a stream table hit written into both header slots
  of a port on every port and slot (R16)
- the bench's twelve runs took 28.4 s together on `abae0e0` and 44.6 s on
  `5bd9234` with the machine under a load of about 25 (46.1 s for
  `f9d170d` under the same load), against a limit of 40 s
- interface section 8.1 now states the gate event rule for events three
  cycles apart across 2^32 ns, for the spacing and carry delays together,
  for an event at 2^32 ns, and for steps of `ptp_time`, and the gates run
  checks each case to the edge (`862ade6`, `c13421c`). Two faults remain:
  a list change requested after a backward step of `ptp_time` is committed
  but runs 65,536 ns late for good when its change time lies before the end
  of the entries already read ahead, and the model's own gate event timing
  (`event_edges` in `model/bridge_model_pkg.sv`) disagrees with the RTL and
  with section 8.1 in 450 of 2,220 placements of two or three events near
  2^32 ns, so the new cases time the events by their own rule

## Targets and results

The targets of the specification are compared with the measured figures in
the following table.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns, WNS >= 0 (placed: >= -0.42 ns) | WNS -0.228 ns, TNS -6.05 ns after placement, commit `0d4dab7`; -0.388 ns after the tree and repair; -1.361 ns on global-route parasitics | R17 |
| hold | >= 0 | +0.005 ns after the tree and hold repair, commit `0d4dab7`; -0.294 ns on global-route parasitics | R17 |
| size | 32,000 cells planned, 64,000 ceiling | 149,770 cells (29,513 flops), commit `0ab336a` | R12 |
| starting utilization | 51% | 51.0% at global placement, commit `0d4dab7` | R17 |
| outline | about 2:1 | core 3,873.60 x 1,935.36 um (7.50 mm2), not frozen | R12 |
| frame interval, 64-byte frames on six ports | <= 32.0 cycles | 28.5 cycles | test=workload, `0d4dab7` |
| gate opening to first egress word | <= 7 cycles | 7 cycles | test=latency, `0d4dab7` |
| global route overflow | 0 | 823 after the tree, commit `0d4dab7`; 829 on the placement of `33bbb62` | R17, R16 |
| detailed route violations | 0 | 28,303 after the antenna round (5,431 before), placement of `33bbb62` | R18 |
| routed timing, slow and fast corners | setup and hold >= 0 | setup -6.593 ns, hold -0.142 ns (no setup repair after the tree) | R18 |
| clock insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 1.582 ns, 0.414 ns on the extracted first routed database | R18 |
| static IR drop | <= 2% per rail | 0.052% (0.618 mV) at 198.4 mW, first routed database, fed over the block's TopMetal1 pins | R18 |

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
