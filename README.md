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
an outline sized for 51%; the stages after placement have run as far as
global route on an earlier netlist. Nothing is signed off yet. Figures below
name their run record in `runs/` and the commit they come from (the newest
are from commit `70b993b`, R12). The open items stand in `signoff/pending`
with their figures.

Closed:
- specification, interface and design review documents (`doc/`)
- the RTL of every unit, integrated; all twelve testbench runs pass in the
  sign-off's bench check on commit `e3599d4`, with a strict check that fails
  on any gap inside an egress frame at line rate and a check of gate openings
  around a 2^32 ns carry
- coverage (99.1% of lines, 98.5% of branches) and mutants (26 of 30 over all
  modules, 16 of 20 in control logic) pass their bars on commit `0ab336a`;
  both run in CI
- constraints by mode, passing the early sign-off (`sdc`, `constrained`,
  `exceptions`) on the placed database of `70b993b`
- the flow through placement on the designed floorplan, with a keep-out
  beside the bank row (R11), and the stages from clock tree to GDS
  (`make gds`), with `make signoff`
- the project's own checks, each with a failing case: floorplan and scan
  (8 of 8 on the global placement of `70b993b`), clock insertion delay and
  skew, scan shift through all eight chains, and the four-state reset
  simulation of the synthesized netlist

Open:
- placed timing is 1.009 ns short at the slow corner (R12, commit `70b993b`),
  against -0.42 ns; about 400 endpoints in 36 register groups are worse than
  -0.42 ns, led by the filter's decide stage, the release slot, the gate
  engine's change-time compare and the `ptp_time` input
- routing: the global route after the tree overflows by 16,001 on commit
  `70b993b` with the bank row keep-out, from 42,352 on `b41ef80` (R11); no
  detailed route yet
- the clock tree reaches 3.835 ns of insertion delay and 1.302 ns of skew
  against 3.0 and 0.6 ns (R11, `70b993b`)
- the design is over four times the planned size (R05, R12), so the sign-off
  size check fails
- antenna repair at global route did not end within an hour (R11)
- no routed database or GDS yet, so every layout and decks check is open
- the gate event rule of interface section 8.1 leaves three cases unstated
  (a gap of exactly three cycles, a carry cycle on an event already delayed
  by the spacing, an event exactly at a multiple of 2^32 ns), and the bench
  does not exercise them or steps of `ptp_time`

## Targets and results

The targets of the specification are compared with the measured figures in
the following table.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns, WNS >= 0 | WNS -1.009 ns, TNS -297.9 ns after placement, commit `70b993b` | R12 |
| hold | >= 0 | -0.506 ns after placement, before the clock tree | R12 |
| size | 32,000 cells planned, 64,000 ceiling | 149,770 cells (29,513 flops), commit `0ab336a` | R12 |
| starting utilization | 51% | 51.0% at global placement, commit `70b993b` | R12 |
| outline | about 2:1 | core 3,873.60 x 1,935.36 um (7.50 mm2), not frozen | R12 |
| frame interval, 64-byte frames on six ports | <= 32.0 cycles | 28.51 cycles | test=workload, `e3599d4` |
| gate opening to first egress word | <= 7 cycles | 7 cycles | test=latency, `e3599d4` |
| global route overflow | 0 | 16,001 after the tree, commit `70b993b` | R11 |
| clock insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 3.835 ns, 1.302 ns on the placement of `70b993b` | R11 |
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
