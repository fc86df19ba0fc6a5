# Matariki-TSN bridge core

The six-port TSN bridge core of an automotive zonal Ethernet switch, in IHP
SG13G2 at 120 MHz. Frames from six 2.5 Gb/s MACs on 32-bit AXI4-Stream are
stored in a shared 32 KiB buffer of eight SRAM banks, queued in eight traffic
classes per port and sent by six egress schedulers with IEEE 802.1Qbv gate
control lists, credit-based shaping, strict priority and express or
preemptable marking. Configuration is over AHB-Lite on a 60 MHz fabric clock.
Revision A (`tsn_bridge`) stores and forwards; revision B adds cut-through on
express queues in the same outline and pins.

![Routed layout of revision A (R50, RTL of 46a5d9a): eight banks turned in pairs along the south edge, list memories in the north band, logic in the pockets beside the bank row](runs/r50_routed.png)

## Status

Nothing is signed off. The RTL is that of `46a5d9a` (revision B's patch of
the same commit). R50 (`runs/r50_gate_engine_clock_gates.rst`) lays it
out from synthesis with the flow of `7eecae4`, whose synthesis puts the
gate engines' enable registers behind clock gates too, so that revision A
starts at 54.0% of the free core, within its 51% +/- 3 at the edge of the
band (55.2% before, which failed CI's floorplan and scan check); R50 reaches its
GDS with one ECO round (the capacitance repair of `f84900e` included):
setup -0.144 ns (TNS -0.574 ns) at the slow corner, at the enable of a
gate engine clock gate that `7eecae4` adds, hold -0.008 ns at the fast
corner, 53 antenna nets, core_clk skew 0.639 ns (section below); it has
not been signed off. The last signed-off layout is
R48 (RTL of `81818ee`, flow of `decf072`; section below). R49, a layout
of the RTL of `3838d34` (the gate engine mends without the survey of the
admin list of `46a5d9a`) with the flow of `a826530`, reached its GDS with
setup -0.006 ns and hold -0.004 ns in its finish stage, and has not been
signed off (`runs/r49_short_gate_entries.rst`). The figures
of this section come from the commit that carries this README unless
named. Open for both revisions: setup and hold closure, antenna nets, one
capacitance pin and the `rtl` check (revision A's sign-off of R48; 6,388
of 32,258 registers differ on R50's floorplan database), the core_clk
skew (0.620 ns against 0.6 ns on R48), revision B's starting utilization
(60.3% against 55% +/- 3 at the start of R50B), revision B's layout and
sign-off, and the CI time.
The RTL mends, in both revisions, the host port around a fabric reset (the
first access after the release is performed, and a reset during a write
no longer moves the write to the next address), receive ready after a core
reset (no stall when all six ports start at line rate as receive opens),
the gate control lists after a forward step of `ptp_time` (the list is
back on its schedule within 100 + 8 L cycles, whatever the step, also for
a step at the edge of a gate event and for a step to a time before a
committed change), closes beyond the look-ahead ring (a second reader of
the list finds them), and lists of entries shorter than the engine's own
reads: the search after a step always ends, so a change commits whatever
the entries, a queue that no entry closes keeps its time to close while
the list is behind or searched, and a probe of the ring no longer starts
again at every pop, so long frames are started through entries of 100 to
199 ns (`3838d34` and the two commits before it), and
drops the unused `port_select` (RTL freeze table below). The time to
close is not exact for every list: with entries shorter than 200 ns it
can read less than the close (interface section 8.1), never more.
Revision B also mends a cut-through frame that left cut off with bytes
past its end when the next frame of its stream followed close behind
(`cd079c1`). Each mend has a testbench check or a directed run that failed
on the RTL before it. On the sources of `12a64a5` the sign-off's
function checks pass for revision A (`signoff run --only
lock,design,bench,coverage,mutants`: bench 16 of 16, coverage 99.4% of
lines and 98.5% of branches, mutants 90.0% of all and 90.0% of control,
survivors 0, 10, 29, 96 and 107; the bench's runs took 59 s against the
40 s aim) and for revision B (bench 16 of 16, coverage 99.6% and 98.7%, mutants
86.7% and 90.0%, survivors 0, 1, 11, 22, 96 and 107; its runs took
100 s against 60 s). Survivor 96, new with the
mends, keeps queue 1's close start of port 0's gate engine overwritten by
the slot after the head, so a close in the next entry reads one entry
late. From `87ced9e` the gates run holds a port 0 frame of queue 1 that
fits only before the later entry (close_in_next_entry), which fails on a
copy of the RTL with that condition stuck for queue 1 of every port ("800-byte
frame 95 of queue 1 started at edge 90884, before its opening at edge
91355") and passes on the RTL. With it revision A's mutants are 90.0% of
all and 95.0% of control, survivors 0, 10, 29 and 107 (`signoff run
--only bench,coverage,mutants` on `46698db`), and revision B's 86.7% of
all and 95.0% of control, survivors 0, 1, 11, 22 and 107, with bench 16
of 16 and coverage 99.6% and 98.7% (`make ci-function-revb` on the
sources of `7eecae4`, RTL of `46a5d9a`, bench of `87ced9e` with the signatures of `6ffc35e`; its
runs took 108 s against 60 s). `make revb-directed` passes seed 1 on `12a64a5`.

R45 (`runs/r45_gate_engine_mapping.rst`) found why the mends left
placement 4.7 ns short (R44): the ABC pass inside Yosys's `synth` script
mapped every Han-Carlson adder back into a ripple chain, so from `b1d5446`
synthesis leaves it out, and with the gate engine's carry trees
(`81818ee`) and clock gates for enable registers of eight flops or more,
revision A's RTL of `81818ee` starts at 53.4% of the free core. R46
(`runs/r46_current_rtl_layout.rst`) routed it clean but at -1.568 ns, its
worst paths in a gate engine that the placer spread over 1 mm. R47
(`runs/r47_timing_driven_placement.rst`) turns on the placer's
timing-driven mode (`7c7e237`, +0.004 ns at placement) and routes clean in
68 minutes; its finish stage reads setup -0.317 ns (TNS -4.7 ns) and hold
-0.125 ns at the slow corner, 52 antenna nets after one ECO round, and on
its final database sign-off's electrical and clock checks fail only on the
host port's three clock gates on `fabric_clk`, which drove their 94
registers without a tree (2.28 ns of clock slew, port skew 0.675 ns
against 0.5 ns), and on one capacitance pin; the project's clock script
reads 2.822 ns of insertion delay (passes) and 0.657 ns of skew (fails).

R50 (`runs/r50_gate_engine_clock_gates.rst`) first looks for area in
synthesis: ABC's mapping options move it by under 0.4%, while clock gates
for the gate engines' enable registers, which hold a third of the block's
flops, take 69,000 um2 (570 gates instead of 336), so `7eecae4` gates them
and maps with pin permutation: 2,639,010 um2 at synthesis against
2,711,712. Revision A's floorplan and scan check then passes 9 of 9 at
54.0% (3,112,378 um2 of cells at the start). On the floorplan database
the sign-off's `gatesim` passes (24 of 24, both netlists) and its `rtl`
check reads 6,388 differing registers of 32,258 (4,671 points in the gate
engines, 1,411 only behind registers without a partner). The layout
(`make detail_route DESIGN=tsn_bridge FLOW_THREADS=8`, cores 0 to 7, the
detailed route on 0 to 11) places at -0.089 ns (TNS -0.619 ns; R49
-0.026 ns), ends the tree's repair at -0.073 ns with hold +0.044 ns, and
its global route overflows by 0 and writes -1.006 ns (TNS -9.76 ns; R49
-0.426 and -37.4 ns) with hold -0.090 ns and 387 antenna nets at 64.5%
utilization, its worst path into port 4's `change_due` through an
`sg13g2_o21ai_1`, which has no stronger drive, taking 1.9 ns. Revision B
(R50B, seven threads on cores 8 to 14) starts at 60.3%, places at
-0.087 ns, and its global route overflows by 0 and writes -1.480 ns (TNS
-388.8 ns) with hold +0.006 ns and 387 antenna nets at 72.3%
utilization; it was stopped there, to give revision A's detailed route
the cores.
Revision A's detailed route ends with 0 violations in 111.5 minutes and
521 antenna nets; its ECO round reads setup -1.350 ns and hold -0.333 ns
on the extracted wires, sizes 40 cells (to -1.065 ns) and the one driver
over its capacitance limit, puts in 42 hold buffers, 2 setup buffers and
583 diodes, and routes clean in 30.9 minutes with 53 antenna nets left.
Its finish stage reads setup -0.144 ns (TNS -0.574 ns) at the slow corner,
the three worst endpoints being clock gating checks at port 4's gate
engine gate enabled from its `sync_state`, and hold -0.008 ns at the fast
corner, at 64.6% utilization. On the final database the project's clock
script reads 2.909 ns of insertion delay (passes) and 0.639 ns of skew
(fails), the scan trace finds all 32,589 flops on the eight chains, and
a partial sign-off (`--only timing,antenna,routing`) finds the 53
antenna nets; its other checks and the whole sign-off had not ended
when this README was written.

R49 (`runs/r49_short_gate_entries.rst`) lays out the RTL of `3838d34`
from synthesis with the flow of `a826530` (eight threads). Its placement
reads -0.026 ns (TNS -0.087 ns), the tree's repair +0.034 ns with hold
+0.043 ns, and its global route overflows by 0 and writes -0.426 ns (TNS
-37.4 ns) with hold -0.010 ns and 390 antenna nets at 65.5% utilization,
against R48's -0.386 ns; it starts at 55.0% of the free core, over its
51% +/- 3. Its detailed route ends with 0 violations in 146.9 minutes
and 502 antenna nets, and its ECO stage (one round, `ECO_ROUNDS=1`)
sizes 35 cells (setup -0.435 to -0.028 ns on the extracted wires), puts
in 47 hold buffers and 563 diodes, and routes clean with 57 antenna nets
left. Its finish stage reads setup -0.006 ns (TNS -0.008 ns) at the slow
corner and hold -0.004 ns at the fast corner (R48: -0.290 and -0.018 ns)
at 65.6% utilization. On its final database the project's clock script
reads 2.843 ns of insertion delay (passes) and 0.622 ns of skew (fails
by 0.022 ns), and a partial sign-off (`--only timing,antenna,routing`)
finds the 57 antenna nets (ratio up to 237 against 200), one pin over
the capacitance limit (314.4 fF against 300 fF) and the same slack as
the finish stage: setup -0.0058 ns at 3 endpoints (port 2's ingress into
bank 7's station) and hold -0.0044 ns at 2 scan inputs in port 4's gate
engine. Its whole sign-off has not run (its RTL
lacks the survey of `46a5d9a`, and its synthesis the clock gate mend of
`194337e`). Revision B's R49B on the same RTL
starts at 61.2% and was stopped after its global placement, to free its
cores for the function checks.

R48 (`runs/r48_fabric_trees_and_eco_sizing.rst`) takes R47's placement
through the flow of `decf072`: the tree builder gets the nets behind the
fabric gates, the tree's repair keeps 0.6 ns of setup in hand and the
repair on the global routes covers every endpoint, and each ECO round sizes
cells on failing setup paths in the database and puts a buffer beside a
weak driver that has no stronger drive. Its global routes meet setup
before the antenna repair (-0.002 ns) and read -0.386 ns after it (the
jumpers and 916 diodes cost 0.38 ns), the detailed route ends with 0
violations in 77.7 minutes, and the first ECO round sizes 42 cells (setup
-0.228 to -0.170 ns on the extracted wires), puts in 43 hold buffers and
552 diodes, and leaves 56 antenna nets after a clean route. Its second round stopped on congestion at the end of its incremental
global route (the ECO stage now allows it, `6b331ae`), so its finish stage
takes round 1's database: setup -0.290 ns (TNS -1.916 ns) at the slow
corner, still through an `sg13g2_nand4_1` that has no stronger drive, hold
-0.018 ns at one fast-corner endpoint, no pin over the flow's fanout or
capacitance limits, 56 antenna nets, 63.5% utilization. The project's
clock script reads 2.803 ns of insertion delay (passes) and 0.620 ns of
skew (fails by 0.020 ns); the scan shift through all eight chains, the
four-state reset and the floorplan and scan check pass. Its sign-off
(SIGNOFF FAIL, 25 checks passed) passes routing, drc, lvs, ir, clocks,
gatesim, equiv and every function check, leaves open setup (8 endpoints),
hold (1 endpoint), 56 antenna nets and one capacitance pin, and fails
`rtl`: 9,408 registers' next states differ from the RTL, first those behind
a clock gate that synthesis infers, while outputs, clocks and resets are
proved equal and the bench passes on both netlists; the cause is not found
(`signoff/pending`).
Revision B (R48B) runs the same flow from its placement of the current
RTL: 70.8% utilization and -0.719 ns on its global routes. Its detailed route ends with 0 violations in 145.3 minutes (six cores)
and 581 antenna nets; its first ECO round reads setup -0.449 ns and hold -0.361
ns on the extracted parasitics of the detailed route, sizes 149 cells in
six passes (setup -0.449 to -0.122 ns on those wires), and puts in
29 hold buffers, 3 setup buffers and 640 diodes; its route, the later
rounds, the finish stage and revision B's sign-off had not ended when this
README was written.
Revision B starts at 59.4% against its 55% +/- 3, a miss listed in
`signoff/pending`.
A clock leaf balance on the global routes, meant to bring the skew under
0.6 ns, was tried and taken out again (R48, section 1): the resizer stops
on inconsistent parasitics after buffers made in the database, and its own
`insert_buffer` crashes there.
The layouts named below R46 are of the RTL before the mends (commit
`1c8845c`).
Revision B's sign-off configuration has both modes, the scan entry, the
crossings and the allowed inputs of revision A's, the scan shift and
four-state reset checks take either revision's netlist, and CI runs
revision B's function checks beside revision A's.

R42 (`runs/r42_route_abstracts_and_hold_eco.rst`) is the first detailed
route of the route stage over SRAM abstracts without their Metal4 bars,
on the RTL before the mends: the first global route overflows by 0, the
detailed route ends at 0 violations in 76.1 minutes, and the ECO round,
which since `6cd185e` also repairs hold (66 hold buffers and 509 diodes,
a clean route in 19.9 minutes), leaves hold met at every corner (+0.108,
+0.061 and +0.005 ns at the slow, typical and fast corners in the finish
stage) and setup at -0.791 ns (TNS -28.3 ns) at the slow corner, with 63
antenna nets. Its worst setup path is a weak gate on a long routed wire
into port 1's `rx1_tready` register, which the ECO cannot size (R41). Its
sign-off (SIGNOFF OPEN, 25 passed) passes routing, drc, lvs, ir, clocks,
power (207.4 mW) and every function check, meets hold at every corner and
mode, and leaves open setup (-0.791 ns, 192 endpoints), 63 antenna nets
and 15 slew and 2 capacitance pins, all in `signoff/pending`. The
project's clock script passes on it (2.900 ns of insertion delay, 0.592
ns of skew), as do the floorplan and scan check, the scan shift and the
four-state reset.

The figures of the next paragraph come from R39 and
R40 (`runs/r39_shorter_first_route.rst`, `runs/r40_revb_shorter_first_route.rst`),
on commit `35a1856` for R39 and `b1b60fe` for R40 and for the second route
stage of revision A named below. R39
rebuilds revision A from synthesis on a new machine, with the first global
route cut from 60 to 25 congestion iterations: the route stage takes 65
minutes (R37: about 2 hours), its first route overflows by 26 (a probe of
60 iterations on the same machine gave R34's 33 and R34's timing
exactly), and the database it writes reads -0.865 ns and hold -0.043 ns.
The detailed route ends at 0 violations in 81.2 minutes, and one ECO
round takes the antenna nets from 468 to 23 with a clean route. R39's
sign-off (`make signoff-run DESIGN=tsn_bridge ECO_ROUNDS=1
SIGNOFF_ARGS=--record`, with the other steps of `make signoff` beside
it) passes routing, drc, lvs, ir, clocks and the function checks, and
leaves open setup (-0.986 ns at the slow corner, TNS -57.27 ns, port 5's
ingress into the filter's decision), hold (-0.135, -0.109 and -0.100 ns
on 2 to 5 bank data inputs), 23 antenna nets and 23 slew and 10
capacitance pins, all in `signoff/pending`; the project's clock script
reads 3.034 ns of insertion delay and 0.709 ns of skew (limits 3.0 and
0.6 ns), and the floorplan and scan check, the scan shift and the
four-state reset pass. The walls of global cells with no Metal5 track
over the banks (R37) are found to come from the SRAM abstracts' Metal4
obstruction bars, which the global router reads as closing Metal5 above
them, while the layout has no Metal5 there. From `b1b60fe` the route
stage routes over run-time copies of the abstracts without the bars and
gives the macros their kit masters back before it writes the database:
revision B's first route then overflows by 3 where it overflowed by 654
(R40), and reads -6.783 ns against -12.021 ns before repair, and the
database that R40's route stage writes reads -4.225 ns (TNS -1,352.6 ns),
hold -0.064 ns and 404 antenna nets at 70.3% utilization, revision B's
first global route database since R30. On revision A's tree the whole
stage of `b1b60fe` overflows by 0 and writes -0.891 ns (TNS -91.4 ns) and
hold -0.003 ns in 24 minutes, against R39's 26, -0.865 ns, -114.1 ns and
-0.043 ns in 65 minutes (R39's record, section 4.2); its detailed route
and sign-off have not run yet.
A hold repair trial on R39's final database outside the flow (R41,
`runs/r41_hold_eco_trial.rst`) put in 16 hold buffers whose nets the
router's incremental pass routed clean in 16.4 minutes, and read hold
+0.030 ns with setup unchanged, so the hold misses can be repaired on the
routed database; the ECO stage does not do it yet. The paragraphs below
describe the runs before R39.

Before R39, the last routed and signed-off database of revision A was R33's
(`runs/r33_open_pockets_and_rail_stacks.rst`, `make signoff
DESIGN=tsn_bridge ECO=0 SIGNOFF_ARGS=--record` from synthesis in a clean
clone of `bb10bd2` with the scripts of `f96d02f`). Its detailed route
stage ends at 0 violations inside make, and its sign-off (SIGNOFF FAIL, 22
checks passed, the others failing only on stale pending rows of the
clone) passes routing, DRC, LVS, clocks and the static drop. Open are
slack (setup -1.753 ns at the slow corner only, hold -0.025 ns at the fast
corner only), electrical (303 slew and 158 capacitance pins at the slow
corner, 233 ports without a buffer) and antenna (493 nets); the project's
clock script reads 2.968 ns of insertion delay (passes) and 0.625 ns of
skew (0.6 ns limit). R32 (`runs/r32_routed_to_zero_violations.rst`) was
the first route with no violation, on R31's placement. The sign-off's own
slack equals the flow's in every mode and corner. The whole sign-off
before them that passed routing is R19 (`make signoff` from a clean
checkout at commit `4ac4420`, RTL of `0d4dab7`). Since R19 the RTL has
gained four changes after the freeze (table below), the flow has been
reworked class by class for closure, and revision B has been written as a
patch with its own testbench, equivalence runs, flow and hand-off views.
The figures of this status come from R33 and R32 unless named.

The ECO stage now finishes (`3e7abeb`, R35): on R33's route, antenna
diodes in two rounds, with the port and macro pin nets routed again,
took the antenna nets from 493 to 36 and then 7, each round's route
ending at 0 violations; repair on the routed database is left out of it,
because the router's first pass failed on the resizer's changes. R34
(`runs/r34_main_flow_with_port_buffers.rst`) runs `main`'s flow of
`7744fa8` from synthesis in a clean clone, with the port buffers and the
Metal5 estimate that R33 lacked: every port has a buffer of its own after
placement, the tree's repair ends at -0.648 ns (R33: -0.944 ns), and the
first global route overflows by 33, but it reads -2.359 ns and a hold
miss of 0.732 ns into the banks' data inputs on the new estimate, so the
route stage's repairs ran 92 and 59 minutes. The database that the stage
wrote reads -1.093 ns (TNS -143.4 ns), hold -0.146 ns and 356 antenna
nets; its worst path runs from the port `tx0_tready` through a hold delay
cell that the repair put ahead of the port's buffer. Its detailed route
stage ends at 0 violations in 85.0 minutes with 468 antenna nets, and its
ECO stage (one round, `ECO_ROUNDS=1`) is the first to finish inside make:
517 diodes, a route ending at 0 violations in 21.1 minutes, 20 antenna
nets. On the extracted parasitics of that database the finish stage reads
setup -0.804 ns (TNS -66.9 ns) at the slow corner and +1.446 and +2.184
ns at the others, hold +0.016, -0.003 and -0.035 ns, and 19 slew and 5
capacitance pins over their limits at the slow corner (R33: -1.753 ns,
-297.9 ns, 303 and 158). R34's sign-off had not ended when its machine was
replaced (see above). Revision B's second run, R36
(`runs/r36_revb_second_route.rst`), halves R30's first route overflow to
376, with -12.597 ns on it before repair.

The closure runs since then (R22 to R29) have worked through the classes
of R19's violations. R23 and R27 were stopped at the global route: R23 on
the receive ready paths, which the RTL change `a0c74c6` (R24) took out of
the filter's and the buffer manager's same-cycle grants, and R27 because
its final global route detoured the long nets that the repair on the
first route had judged. R28 (a clean clone of `4cef27c`) reached WNS
-0.794 ns and TNS -39.0 ns after the tree's repair with hold at +0.044 ns,
and its global routes overflowed by only 27, then 23, but read -6.888 ns:
the north half of the core is evenly near capacity, the congestion
iterations take out the overflow by detours, and the repair at the Liberty
limits followed by a full second route left 184 pins over the slew limit.
Trials on R28's tree showed that the repair has to run inside the router's
incremental mode, which routes again only the nets that it touched (R28).
R29 (`make signoff SIGNOFF_ARGS=--record` in R28's clone brought to
`ebbc318`, earlier stages kept by content) repairs there with a fifth of
the slew and capacitance limits in hand and four setup passes, and
reached the detailed route with overflow 27 and WNS -1.468 ns, TNS -266.7
ns and hold -0.393 ns on the global routes. Its detailed route did not
end: the machine that ran it was replaced in the router's third
iteration (the first two ended with 144,095 and 59,234 violations), and
every database went with it. R31 (a clean clone of `32efec5`) gave R28's
figures to the tree's repair again, and tried on the global routes a hold
repair and a legalisation that does not hold the unchanged cells: the
legaliser then moved 13,552 cells, and the incremental route detoured
their nets in the crowded north half, so WNS went to -10.236 ns (hold
-0.125 ns). Antenna diodes inside the router's incremental mode took the
antenna nets from 592 to 41 there. R31 went on to the detailed route with
those diodes. The global route stage of `9788b23` holds the unchanged cells
again, repairs hold in a window of its own after the repaired nets are
routed and keeps the diodes: on R31's tree it gives WNS -1.468 ns, TNS
-269.2 ns, hold +0.021 ns and 325 antenna nets (a trial outside make,
R31). Until `3e7abeb` the ECO stage did not finish on any database, so
R32 and R33 took the finish stage from the detailed route (`make signoff
ECO=0`).

R32 routed that global route. The stage's four router iterations left
3,941 violations (R31: 4,988), and twelve more on the stored route left
none, in 18.4 minutes: R31's violations were the stage's iteration limit,
and the stage now runs twenty (`df8e8c0`). Timed on the database that it
wrote, the global route stage's own result was -6.215 ns, not the -1.468
ns of its report, which it took before its jumper and diode windows; those
windows routed nets again with detours of millimetres in the crowded north
half, and the routed design misses setup by 10.987 ns on them. The stage
now reports the routes that it writes (`0a0ac7d`). R33 then opens the
bank row's keep-out beside the row for revision A as for revision B,
keeps the rail stacks over the cells on one strap in four (freeing 8% more
Metal2 and 9% more Metal4 tracks), and steps the clock trunk every 800 um:
the middle and north band place at 0.675 and 0.646 density against 0.780
and 0.756, and the first global route's 38 overflows all lie over the bank
row, none in the north half (runs/r33_open_pockets_and_rail_stacks.rst).
Its global route database reads -0.516 ns (R32's: -6.215 ns), its
detailed route stage ends at 0 violations inside make (85.1 minutes), and
the routed design misses setup by 1.753 ns at the slow corner only (TNS
-297.9 ns) and hold by 25 ps at the fast corner only, with 493 antenna
nets. Its sign-off passes clocks too (clock slew 125.3 ps, port skew
0.252 ns), and the project's script reads 2.968 ns of insertion delay and
0.625 ns of skew on its extracted parasitics (R32: 3.984 and 1.652 ns).
Figures below name their run record in `runs/` and the commit that they
come from; the open items stand in `signoff/pending` with their figures.
The layout picture is R33's routed layout (scripts of `f96d02f`), drawn from its final DEF by `make picture`.

Closed:
- specification, interface, design review and integration documents
  (`doc/`), with the planned size corrected to the first synthesis
  (153,000 cells for revision A, 165,000 for revision B; the sign-off's
  size check passes at 150,192 of 306,000 cells, R19, and 153,147 on the
  RTL of `a0c74c6`)
- the RTL of every unit, integrated; the sign-off's function checks pass on
  the RTL of `525db6a`: all twelve testbench runs and the two R16 runs,
  coverage 99.09% of lines and 98.42% of branches, mutants 27 of 30 over
  all modules and 19 of 20 in control logic, frame interval 28.49 cycles
  and gate latency 7 cycles (`signoff run --only
  lock,design,bench,coverage,mutants`); CI runs these checks
- the receive ready decision (design review R20): on the synthesized
  netlist with no wires the worst slack into the ready registers goes from
  0.842 ns through 44 cells from the filter to 2.674 ns through 30 cells
  from the port's own state, with the bench's figures unchanged (R24)
- the egress read gap of design review R16: the directed run
  test=express_start failed on the RTL before `2199697` (first beats up to
  28 cycles after the gate edge against 19) and passes on it (12 cycles);
  test=preemptable_resume passes on both
- four-state reset: `tx<p>_tlast` was unknown after reset on R19's netlist;
  since `224e9d2` the check gives 0 unknown of 41 control outputs over
  1,000 cycles, and its failing case is still rejected
- scan shift and four-state reset of revision B: since `2e882b7` both
  checks instantiate the netlist's own top module. On revision B's
  synthesized netlist the four-state reset gives 0 unknown of 41 control
  outputs, and on its global placement the scan shift passes all eight
  chains (seven of 4,717 flops on `core_clk`, one of 95 on `fabric_clk`);
  every failing case of both checks is rejected there, as on revision A's
- mutant 25 of revision A and 26 of revision B (bit 0 of `grant - 1`
  stuck at 0 in the queue head-load arbiter) lets port 0 win every head
  load after a grant to a higher port. Since `d5b092d` the queues run
  catches it in both revisions: port 5's head loads wait behind a burst
  of new queues on ports 0 to 4 in three rounds, and the second queue 3
  frame must leave before the queue 1 frame. Mutants 28 of 30 and 19 of
  20 in revision A, 27 of 30 and 19 of 20 in revision B (`signoff run
  signoff/tsn_bridge.toml --only mutants`, and the same for
  `tsn_bridge_revb.toml`). In that sequence the unmutated RTL loads port
  5's heads 5, 6 and 8 cycles after the dequeue is served, where section
  2.3 of the specification gave 4, so the section now allows the round
  robin's wait of up to 5 more cycles
- three of revision A's four mutant survivors are proved by formal
  equivalence to change no output: the interrupt synchronizer's reset and
  an egress context's `cell_valid` reset (`tb/formal/reset_mutants.py`)
  and port 2's read-word clock gate enable stuck at 1
  (`tb/formal/gate_mutants.py`, induction of length 2 with the test enable
  low); each proof has a nearby mutant that the same script shows to differ
- the bench's twelve runs take 23.3 s (`86f7026`), against a limit of 40 s
- the flow's final timing: each mode and corner in a session of its own on
  that corner's scaled parasitics, which gives the sign-off's figures to
  the picosecond on R19's database (setup -3.302 ns, hold -0.042, -0.120
  and -0.139 ns), where the old report read -2.229 ns
- hand-off views: `make views` builds the GDS, an abstract LEF, a Liberty
  model for each corner (one corner loaded in each session, from
  constraints without the port driving cell), SPEF for each corner, the
  netlist and the SDC of each mode, and checks them; on R19's database all
  16 items pass, and on R39's all 17 (in a checkout of `1e842f4`, with the
  check that counts an output behind a port buffer from a tie cell as tied,
  which it failed on before: the six `tx<p>_tuser[1]` of revision A), and
  `make test-views-check` shows the check rejecting a fast model written
  with the slow corner loaded and a netlist whose port buffer of a
  constant output is fed from logic in place of its tie cell
  (`tests/cases/views_untied_port.py`; on R39's views: `no arcs on
  tx0_tuser[1]`)
- CI: `.ci/run` with an empty HOME in a clean clone of `d31a30c` passed
  its five steps in 841 s (14.0 minutes) beside the layout runs, and in a
  clean clone of `8fd0f5f` on a new machine in 1,228 s (20.5 minutes)
  with `CI_CORES=5`, beside two layout runs, and in a clean clone of
  `95ef17b` in 2,485 s (41.4 minutes) with `CI_CORES=3`, beside a
  detailed route at twelve threads and an ECO trial at three, which is
  over the 20-minute aim (a first run on `d0ac5a8` failed in synthesis,
  because the placement's new port buffer setting had taken the name of
  the synthesis output buffer; fixed in `95ef17b`); and in a clean clone
  of `ee86c07` in 1,653 s (27.6 minutes) with `CI_CORES=5`, beside a
  placement trial at eight threads; and in a clean clone of `b4cc67a` in
  1,560 s (26.0 minutes) with `CI_CORES=5`, beside R34's global route and
  R36's
- revision B: one patch against revision A's RTL (`eco/revb.patch`,
  applied with no fuzz), with make targets that build it (`make revb-rtl`,
  `revb-lint`, `revb-synth`), its testbench (all twelve runs and the
  review's cases pass on `71fe088`, express latency 52 cycles cut through
  against 604 stored), its equivalence with revision A with the bit clear
  in simulation (every egress pin equal in all twelve runs; R21, and again
  on the receive ready change), and its layout stages from the same
  scripts (`make DESIGN=tsn_bridge_revb <stage>`), whose floorplan and grid
  equal revision A's in every die, row, track, pin, macro and supply shape,
  and in every blockage but the bank row's keep-out, which revision B opens
  beside the row (`scripts/compare_floorplans.tcl`, R25, R26)

- routing, DRC and LVS of revision A: on R32's routed database the
  router ends at 0 violations, and the sign-off's routing (0 shorts, 0
  opens), drc (590 KLayout rules) and lvs (405,083 instances, 197,042 nets
  and 751 ports) items all pass; R19's 5,819 and R31's 4,988 router
  violations were left by the stage's limit of four iterations (R32).
  On R33 the stage's twenty iterations end at 0 inside make, and routing,
  drc and lvs pass again
- the sign-off's clocks check of revision A on R33: clock slew 125.3 ps at
  the typical corner (150 ps) and port skew 0.252 ns (0.5 ns), after the
  trunk step of 800 um and the region inverter on the clock-gate level

Open:
- layout of the current RTL (`46a5d9a`): R50 (revision A) reached its
  GDS with setup -0.144 ns, hold -0.008 ns, 53 antenna nets and 0.639 ns
  of skew, and has not been signed off; revision B's R50B was stopped
  after its global route (-1.480 ns). The gate engine clock gates of
  `7eecae4` put the worst setup paths at a gate's enable, which the ECO
  stage does not repair
- time to close with short entries (`3838d34`): exact only while every
  entry lasts 200 ns or more. With shorter entries it can read less than
  the close for up to 48 cycles after a close of the queue takes effect,
  and a close beyond the entries read ahead reads as their end: on the
  unit bench of the commit messages, with 64 entries of 44 ns and one
  queue closed in the last of them, it reaches 2,608 ns where the close
  lies 2,752 ns ahead, and 3,896 of 4,012 ns with entries of 64 ns. With
  entries shorter than the fetch's read (42 ns, 50 ns while a change is
  pending) the list falls behind and is found again as after a step, and
  meanwhile the queues that the list closes start no frame and the gate
  states lag by up to 512 ns plus a search. With entries shorter than
  256 ns, a queue that closes twice less than 6,000 ns apart with more
  than 22 entries between makes the other queues read short for up to 30
  cycles, an accepted change request for up to 23 cycles, and a forward
  step for one cycle (interface section 8.1). That a scout record and a
  probe never meet on one queue in one cycle rests on an argument and on
  the unit bench's random runs, not a proof. The bench has no list of
  32,768 ns or more with short entries, so the scout's saturated
  remainder branch is not covered. The interface description gives no
  bound on how much less than the close it reads with entries shorter
  than 200 ns, and the runs gcl_34_to_48ns and gcl_100_to_199ns check
  that frames leave only for their own lists. No run of the top-level
  bench has entries shorter than two core cycles (17 ns); the unit bench
  has lists of 1 to 16 and 1 to 20 ns
- the gates run's checks of the close scout and of the two step faults
  cover one port, one queue and one frame length for the scout, two step
  sizes at one phase for the step at a gate event, and six step moments on
  ports that share list memories for the step before a committed change;
  the scout check's edges rest on the argument in its comment, not on a
  reference run
- mutant survivors on `12a64a5` (`signoff run --only mutants`):
  revision A's 0 (bit 3 of `covered` in the scout's loss test), 10 (the
  read-word clock gate enable of port 2, proved to change no output), 29
  (the interrupt synchronizer's reset, proved), 96 (queue 1's close start
  write condition in port 0's gate engine stuck at 1: a close in the next
  entry reads one entry late; caught from `87ced9e` by the gates run's
  close_in_next_entry in revision A's mutant check on `46698db`) and 107 (an egress
  context's `cell_valid` reset, proved), revision B's 0 (a header tag bit of port 2's ingress), 1 (as
  revision A's 0), 11 and 22 (the transmit error count's reset), 96 and
  107; revision B's 96 is caught by close_in_next_entry too (mutant check
  on the sources of `7eecae4`: survivors 0, 1, 11, 22 and 107). The
  bench's runs take 59 s (revision A) and 100 to 108 s (revision B) on a
  loaded machine, against 40 and 60 s
- revision B's directed cut-through run (`make revb-directed`) checks
  back-to-back express frames of one stream at the egress ports. It failed
  on the patch before `cd079c1` (seed 1: 15 misses, a frame that arrived
  whole left cut off with bytes past its end) and passes seeds 1, 2 and 3
  after it. It is not part of `make test`. It cannot tell a late
  cut-through claim from a stored frame at the ports, so it accepts a
  cut-off whenever the transmit MAC was fast or the receive paused. With
  the mend the last word of a cut-through frame waits for its end record,
  so an end record held at the filter longer than the frame's remaining
  lead cuts the frame off at its last word (not seen at line rate in the
  directed runs), and the link walk is not bounded by the next frame's
  base (a stale link read past the end is tolerated by the release)
- timing: R39's sign-off (the last) misses setup by 0.986 ns at the slow
  corner only (324 endpoints) and hold by 0.135, 0.109 and 0.100 ns at the
  slow, typical and fast corners (2 to 5 bank data inputs); a hold repair
  trial on its routed database read +0.030 ns with a clean route (R41).
  Before it: R32's sign-off setup -10.987, -3.488 and +0.602 ns at the
  slow, typical and fast corners (3,183 of 61,878 endpoints at the slow
  one), hold -0.207, -0.314 and -0.332 ns into a staging register of bank
  7's station, and an output hold miss of 11 ps at `tx5_tkeep[0]`;
  recovery passes. The setup misses are nets that the global route
  stage's jumper and diode windows routed again with detours in the
  crowded north half (a net of about 300 um between its pins over 4.7 mm
  of guides). R33's placement takes the north half from 0.756 to 0.78 of
  density down to about 0.65 to 0.68, and its global route has no
  overflow there. R33's routed design misses setup by 1.753 ns at the
  slow corner only (hold by 25 ps at the fast corner only), on the
  crossbar's long Metal5 nets, which the
  platform's estimates read at 0.41 of their extracted capacitance; from
  `73bb290` the estimates take the extracted Metal5 value (on R33's global
  routes WNS then reads -1.393 ns), so the next run's repair sees them.
  R34, with that value, reads -0.804 ns (TNS -66.9 ns) at the slow corner
  and hold -0.003 and -0.035 ns at the typical and fast corners in the
  finish stage, on port 0's egress contexts, not yet signed off
- ECO stage (`flow/eco.tcl`, since `3e7abeb`; on R39 one round took 468
  antenna nets to 23 with a clean route): antenna diodes on the
  routed database in rounds, each in a session of its own, with the nets
  of the new diodes and every port and macro pin net routed again. On
  R33's route two rounds took the antenna nets from 493 to 36 and then 7,
  each route ending at 0 violations (26.9 and 31.4 minutes; R35). The
  router's incremental mode takes the stored wires of the other nets as
  they are, but refuses those that end on a port or macro pin with an
  extension of 0 (DRT-1010), which is why those nets are routed again.
  Since `6cd185e` each round also repairs hold on its input's extracted
  parasitics, under the global router's incremental mode (R42: 66 hold
  buffers, a clean route, hold met at every corner). Setup and electrical
  repair on the routed database is left out: with the resizer's changes of
  R35 the router's first pass jumped to about 957,000 violations, and on
  a database read back from disk sizing crashes the global router's
  callback and buffering stops on guides that no longer reach every pin
  (R41). The 7 nets left
  after two rounds, and the routes with diodes, have not been through
  the finish stage or the sign-off
- port budgets: on R19 the tx tready and ptp_time inputs failed at the slow
  corner in func; global placement now counts the port nets, not yet
  routed
- clock tree: on R39's extracted parasitics the project's script reads
  3.034 ns of insertion delay and 0.709 ns of skew, both over their
  limits. Before it: R19's leaf across a list SRAM (3.182 ns and 1.174 ns) is
  split by the tree script, and a balance of regions and leaves holds the
  estimated spread to 0.40 ns; on R31's repaired tree the project's script
  reads 3.156 ns of insertion delay (over the 3.0 ns limit) and 0.389 ns of
  skew on placement estimates, with 2.27 ns in the 21 trunk and H-tree
  inverters, and on R31's extracted parasitics 3.760 ns and 1.387 ns (the
  latest sink behind a clock gate of bank 7's station); R32's routes of
  the same tree read 3.984 ns and 1.652 ns. R33's trunk and H-tree step
  every 800 um (12 inverters to the last nodes against 18) reads 3.301 ns
  and 0.416 ns on placement estimates, whose clock wire has 2.49 ohm a
  micrometre against 0.63 to 0.68 on Metal4 and Metal5. On its extracted
  parasitics the script reads 2.968 ns of insertion delay, within the
  limit, and 0.625 ns of skew, 25 ps over it; the sign-off's clocks check
  passes on R33 (clock slew 125.3 ps, port skew 0.252 ns)
- antennas: 23 nets on R39 after one ECO round (468 after its detailed
  route); 853 nets on R19; on R31's global routes 41 nets after jumpers
  and 650 diodes inside the incremental route, but 188 nets after its
  detailed route; 359 on R32 and 493 on R33 (sign-off `antenna`,
  cumulative ratio up to 814.95 against 200 on R33), and 468 on R34, which
  one round of the ECO stage took to 20
- electrical: 23 slew and 10 capacitance pins at the slow corner on R39
  (sign-off); 303 slew and 158 capacitance pins at the slow corner on
  R33 (839 and 337 on R32, worst the detoured nets), worst bank 7's data
  inputs and the forwarding request's port registers, and 233 ports that
  meet logic with no buffer between (231 on R32); the placement stage buffers
  every port since `01d73bd` (on R33's global placement, a trial of the
  stage's first part left none without a buffer after repair_design, which
  inserted 19,390 buffers against 19,434, and a legal placement). R34
  ran it through the route: no port without a buffer, and 19 slew and 5
  capacitance pins at the slow corner in the finish stage
- the queues run's head-load check depends on the time from a frame's end
  to its enqueue: an RTL change that moves it by more than about 10 cycles
  would let mutant 25 (26 in revision B) pass again without the run
  failing, and the check does not run in revision B's `+revision_a_part`
  mode, which only records signatures
- the directed R16 runs are a second bench, which the sign-off's coverage
  and mutant checks run but its bench check does not (the bench holds
  twelve runs at most), and which does not count at a release
- revision B: four of its five mutant survivors are proved to change no
  output (`tb/formal/gate_mutants.py`, `reset_mutants.py`,
  `tag_mutants.py`; two of them rest on a stated argument about the
  surrounding logic). Its runs take 36.5 s of processor time against 38.3
  s before, and the bench check read 37.6 s on `5a57009` but 40.9 s at a
  load of 15 on `86f7026`, against the 40 s aim. On `5a57009` its
  function checks pass with coverage 99.29% and 98.73% and mutants 26 of
  30 and 19 of 20 (`signoff run signoff/tsn_bridge_revb.toml --only
  lock,design,bench,coverage,mutants`), and on `d5b092d` its mutants
  are 27 of 30 and 19 of 20 with survivor 26 caught. The equivalence
  proof by induction leaves 877 of 97,202 bits undecided with the 552 bits
  of revision B's own registers that are proved constant with the bit
  clear tied (`make equiv-constants`, `make equiv-proof` on `02f4ace`;
  1,969 without them), in the release fields while no release is
  requested, the register read data, the counter bank and one filter
  event bit, so only the simulation shows equal streams. Its stored revision A stream signatures
  must be recorded again whenever revision A's RTL or testbench changes
  (`scripts/revb_signatures.sh` prints them; done for the RTL and the
  bench of `46a5d9a`)
- revision B layout: R40's route stage over SRAM abstracts without their
  Metal4 bars writes its global route database (overflow 3, -4.225 ns,
  hold -0.064 ns, 70.3% utilization); no detailed route yet. Before it:
  its global placement reaches 58.2% utilization,
  which fails the floorplan and scan check (55% planned, 174,673 cells
  against 165,000). With the bank row's keep-out opened beside the row
  (revision B since R26, revision A since `f96d02f`), every port slice places at 0.673 to 0.739 density
  against 0.85, the trial route overflows by 263 and placed WNS is
  -0.975 ns (R26, on the RTL of `1fe0a0c`; B5 closed, where R25 at
  revision A's keep-out gave 0.94, 229,244 and -9.379 ns). In R30 (a clean
  clone of `042a184`) placement reaches 66.4% with WNS -1.129 ns and a trial
  overflow of 269, the tree's repair 68.9% with -1.990 ns, TNS -428.4 ns
  and hold +0.042 ns, and the first global route overflows by 733. On its
  global routes setup is -2.131 ns (TNS -133.8 ns), through 27 cells of
  the cut-through state from an express context's `cells_moved` to the
  buffer manager's `u_link.forward`, and hold -0.436 ns. R36 (the flow of
  `7744fa8`, with R33's changes and the port buffers) places at 66.65%
  with WNS -1.039 ns and a trial overflow of 166, reaches -1.616 ns after
  the tree, and its first global route overflows by 376 with -12.597 ns
  on the Metal5 estimate before repair. No revision B detailed route,
  sign-off or views exist yet
- release 1.0 has not been made

## RTL freeze

RTL freeze is declared on the RTL of commit `0d4dab7`, which the
clean-checkout run R19 took to GDS. The outline and pin placement are fixed
from here for both revisions, and a later RTL change needs a reason from a
report, a review or a failing test. The frozen design is given in the
following table.

| item | value | source |
|---|---|---|
| RTL commit | `0d4dab7` (unchanged up to `4ac4420`) | R19 |
| synthesized cells | 1.5019e5, buffers and ties aside (317,272 mapped cells, 29,467 flops, 15 SRAMs) | sign-off `size` and `runs/signoff.csv`, R19 |
| `CBS_PER_PORT` | 1 | R05 |
| die | 3,893.76 x 1,958.04 um, 7.624 mm2 | `scripts/check_floorplan.tcl`, R19 |
| core | 3,873.60 x 1,935.36 um, 7.497 mm2 (1.731 mm2 of it SRAMs) | `scripts/check_floorplan.tcl`, R19 |
| starting utilization | 51% (revision A), 55% (revision B), +/- 3 in the floorplan check | revision A 53.4% at global placement on the RTL of `81818ee` with the synthesis of `b1d5446` (52.97% at the scan stage on `eb8bc97`, 57.3% on `3dff25b`, 51.5% on `1c8845c`); revision B missed: 59.4% at global placement on the RTL of `81818ee` with the same synthesis (58.3% without the close scout), 59.34% at the scan stage on `eb8bc97` | R45, R44, R43, R39 |

Changes after the freeze are listed in the following table.

| commit | change | reason |
|---|---|---|
| `5a2653c` | the gate engine trims entries read ahead past a change time after a backward step of `ptp_time` | the gates run case of `14cf763` fails on the frozen RTL with 4 mismatches; the list otherwise ran 65,536 ns late for good |
| `224e9d2` | the transmit multiplexer loads `tx_tlast` only from a context with a beat ready | the four-state reset check fails on R19's netlist (`tx<p>_tlast` unknown for 998 cycles on all ports) |
| `2199697` | slot rules of the egress reads: the express start and the preemptable resume are bounded (section 8.1.2) | the directed run test=express_start fails on the frozen RTL (first beats up to 28 cycles after the gate edge against 19); +1,003 cells, 153,228 in all |
| `a0c74c6` | the receive ready registers are decided as if no header, frame end or link were taken in that cycle, so the filter's and the buffer manager's grants leave their cone (section 2.1); 153,147 cells | the placed database of `8d639a9` (R23) misses setup by 1.70 ns on paths from the filter's decision state to every port's `rx<p>_tready`, and its setup repair stops there (design review R20, R24) |
| `35bf64d` | the AHB slave loads the request fields only as it raises a request, from address registers that the fabric reset leaves alone, so a reset during a write cannot move the write to the next address phase | test=resets of `bb0303c`: a fabric reset falling during a write to port 4 wrote port 0's `MAC_LATENCY` in 28 of 49 falls |
| `8995063` | the AHB slave is reset straight from `fabric_rst_n`, and the master keeps `htrans` IDLE while it is low (interface section 5.2), so the first access after the release is performed | test=resets of `36d9ca8`: an access in the first fabric cycle after the release ended with a zero-wait OKAY and was lost (a write of 0x6a read back 0) |
| `b241944` | receive opens once every port holds its first cell after a core reset (529 cycles after the release, 515 before) | test=resets of `81f37f0`: `rx1_tready` to `rx5_tready` fell for 21 port-cycles when all ports started at line rate as receive opened |
| `337254d` | `rtl/port_select.sv` removed | neither top instantiated it |
| `e98ce3f` to `3dff25b` | the gate engine finds the entry that holds the new time within 100 + 8 L cycles after a forward step of `ptp_time` instead of running the skipped entries, skips long entries by chunk arithmetic, and takes the time to close from a ring of 22 slots with a probe; 163,968 cells (`make synth`) | test=gates of `fcc2954`: after a 20 ms step `tx1_hold` disagreed with the list in 1,248 of 2,501 edges, and a step into a 4.19 ms entry took 262 edges; test=hold of `b946fcb`: a queue open in every 200 ns entry sent none of three 1,000-byte frames |
| `b9759db` | the gate engine loads each look-ahead slot through a clock gate, and reads the admin base time, cycle time and length from the register file instead of a copy (interface section 8.2 forbids writing them while a change is pending) | `make check-floorplan` fails on the RTL of `3dff25b`: 57.3% of the free core at global placement against 51% +/- 3 (R43); 53.3% after, with area mapping in synthesis (R44) |
| `eb8bc97` | the gate engine keeps one copy of `now` a port instead of four, and computes the pop once; 134,757 instances and 31,275 scan flops with ABC's delay-constrained mapping | the area mapping of `b9759db` left placement at -6.093 ns over 5,474 endpoints (R44); with the delay-constrained mapping alone the check reads about 54.1%, 52.97% after (R44) |
| `81818ee` | the gate engine's division step takes its operand selects from flops of their own, and the landing test of the walk, the cut of an entry at the cycle end and the low compares of the trim are written as carry trees; same behaviour | placement of `eb8bc97` misses setup by 4.734 ns with 2,868 failing endpoints in the gate engines, the worst through a 3.2 ns decode fan-out into the division's subtractor (R44, R45) |
| `81818ee` | the forward step test compares against the new head in the cycle after a pop | check step_short_of_event of test=gates (`81818ee`), on the RTL before it: a step of 700 ns at the edge of a gate event moved `tx4_hold`'s fall from 38 to 84 edges after the event and held the time to close at 0 |
| `81818ee` | no push is armed in the first cycle of a search after a step | check step_before_committed_change of test=gates (`81818ee`), on the RTL before it: after a step to 3,500 ns before a committed change, `tx2_hold` disagreed with the new list in 70 of 652 edges |
| `81818ee` | a second reader of the list (the close scout) finds a queue's close beyond the look-ahead ring, so the time to close reaches it or saturates whatever the lengths of the entries; 53 flops a port | check long_frames_through_short_entries of test=gates (`81818ee`), on the RTL before it: three 1,400-byte frames of a queue closed only in entry 63 of 64 entries of 200 ns never left |
| `2ed7400` | the search after a forward step lands at a fixed time, (L + 12) x 64 ns ahead, instead of chasing the running time; the fit test's unknown flag is kept for each queue, so a queue that no entry closes keeps its time to close while the list is behind or searched; the fetch reads the next entry straight after a push (5 cycles an entry); a pop of a close during a probe leaves the queue waiting instead of starting the probe again; the scout keeps a later close for a queue that has a close or a probe; 145 flops a port (31,617 to 32,487 flops in `make synth`) | the runs test=gcl_under_34ns, test=gcl_34_to_48ns and test=gcl_100_to_199ns on the RTL of `a826530`: a change to a list of 29-ns entries never committed, frames of a queue open in every 34-ns entry never left, and 1,400-byte frames through 164-ns entries were held |
| `0db93be` | the close scout takes a read only if the near flag formed during the read holds | gate engine unit bench (`make -f Makefile -f scripts/checks.mk gate-engine-unit`) on `2ed7400` and `a826530`: with entries of 200 to 3,000 ns a queue's time to close read 0 for up to 1,004 cycles with its close 5,500 ns or more ahead |
| `3838d34` | the landing time is registered as the search starts, and the search keeps its three-bit state | synthesised netlist of `0db93be`: the four-bit state decode made the worst gate engine path 2.4 ns longer before placement |
| `46a5d9a` | the engine reads each entry of the admin list once while a change is pending, in cycles that the fetch leaves free, and a commit takes the queues that any entry closes from it; 17 flops a port | check step_into_entry of test=gates, adapted so that queue 5, which no entry of the new list closes, must take the line during the search after a forward step in the list's first cycle: on `3838d34` it failed with "held back queue 5, which no entry closes, in the search after a step forward" |
| `cd079c1` | revision B: a cut-through frame's stored words count only below the base of its receiving port's next frame, so the last word waits for the end record (`eco/revb.patch`: `egress_context`, `port_egress`, `port_ingress`, `tsn_bridge`) | `make revb-directed` on the patch before it: frame 2028 (333 bytes, rx5 to tx1) left cut off with bytes past its end, 15 misses on seed 1, 24 and 22 on seeds 2 and 3 |

## Targets and results

The targets of the specification are compared with the measured figures in
the following table.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns, WNS >= 0 | missed: WNS -0.144 ns, TNS -0.574 ns on R50's final database (finish stage, RTL of `46a5d9a`, not signed off), at the enable of a gate engine clock gate; R48 -0.290 ns (RTL of `81818ee`), R47 -0.317 ns | R50, R48, R47 |
| core clock, typical and fast corners | WNS >= 0 | +1.820 and +2.636 ns (finish stage), met | R48 |
| hold, every corner | >= 0 | missed: +0.122, +0.040 and -0.008 ns at the slow, typical and fast corners (R50's finish stage); R48 -0.018 ns at one fast-corner endpoint; R47 -0.125 ns at every corner, behind the fabric clock gates that had no tree | R50, R48, R47 |
| size | 153,000 cells planned, 306,000 ceiling | 150,192 cells (sign-off `size`, R19); 153,147 on the RTL of `a0c74c6` (sign-off `size`); 131,264 instances after scan insertion on the RTL of `81818ee` with the synthesis of `b1d5446` (31,617 scan flops, 675 clock gates), buffers removed; 134,757 on `eb8bc97`, 171,494 on `3dff25b` | R19, R24, R44, R45 |
| starting utilization | 51% (revision A), 55% (revision B), +/- 3 in the floorplan check | revision A 54.0% (53.98%) at the start (power grid stage's cells) on the RTL of `46a5d9a` with the synthesis of `7eecae4`, floorplan and scan check 9 of 9, at the edge of the band (R50; 55.0% and 8 of 9 on `3838d34`, R49; 53.4% on `81818ee`, R48); revision B missed: 60.3% on `46a5d9a` (R50B; 61.2% on `3838d34`, 59.4% on `81818ee`). The gate engine mends add 145 flops a port and 82,700 um2 of synthesized area, the gate engines' clock gates take 69,000 um2 | R50, R50B, R49, R48 |
| outline | about 2:1 | core 3,873.60 x 1,935.36 um (7.497 mm2), frozen | R19 |
| frame interval, 64-byte frames on six ports | <= 32.0 cycles | 28.49 cycles | test=workload, `903877d` |
| gate opening to first egress word | <= 7 cycles | 7 cycles | test=latency, `903877d` |
| cut-through start, revision B | a frame may be chosen once its first cell (8 words) is stored | missed: a frame is chosen only with 12 words (96 bytes) stored (`CUT_MIN_WORDS`, specification section 5.3), which adds about 12.3 cycles (102 ns) on the express path at line rate; kept for the margin that design review B1 asks for, since a frame chosen earlier can run dry inside its burst | specification 5.3, design review B1 |
| die area | <= 7,624,200 um2 | 7,624,138 um2 | R19 |
| global route overflow | 0 | 0 on the first route (R48); revision B 0 (R48B) | R48 |
| detailed route violations | 0 | 0 inside the stage (111.5 minutes) and after ECO round 1 (R50); R48 0 in 77.7 minutes | R50, R48 |
| antenna | 0 nets | missed: 53 nets after one ECO round (521 after the detailed route, sign-off antenna check on R50); R48 56, R47 52 | R50, R48, R47 |
| clock insertion delay, skew | <= 3.0 ns, <= 0.6 ns | 2.909 ns (passes) and 0.639 ns (misses) on extracted parasitics (`scripts/clock_tree_report.tcl` on R50's final database); R48 2.803 and 0.620 ns, R47 2.822 and 0.657 ns | R50, R48, R47 |
| power on the workload | none set | 207.4 mW (typical corner, sign-off `power`) | R42 |
| CI time | about 20 minutes | missed: 1,768 s (29.5 minutes) for the CI run of the last landing, with both revisions' function checks; the timing-driven global placement of `7c7e237` is in CI's flow steps and its time there is not measured apart | CI of the last landing |
| static IR drop | <= 2% per rail | passes (sign-off `ir`, each rail fed over its 339 TopMetal1 pin shapes); 0.248% and 0.242% on R33 | R39, R33 |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs: the sign-off's function checks on the sources of both revisions (design, bench, coverage and mutants, revision B's on the testbench of `make revb-bench`), revision A's flow through global placement, the floorplan and scan check with its failing case, and the early sign-off on the placed database |
| `make synth`, `make floorplan`, `make scan`, `make pdn`, `make global_place`, `make place` | one flow stage each, restarting from the stage whose inputs changed |
| `make cts`, `make cts_repair`, `make global_route`, `make detail_route`, `make eco`, `make finish`, `make gds` | the stages from clock tree to GDS; `eco` sizes cells on failing setup paths, puts a buffer beside a weak driver that has no stronger drive, and puts hold buffers and antenna diodes into the routed database in rounds (`ECO_ROUNDS`, three by default), each on its input's extracted parasitics; with `ECO=0` the finish stage takes the detailed route and the ECO stage is left out |
| `make revb-rtl`, `make revb-lint`, `make revb-synth` | revision B's RTL built from revision A's with `eco/revb.patch` applied (no fuzz, so a drifted revision A refuses it), its lint, and its synthesis in `build/tsn_bridge_revb` |
| `make revb-bench`, then `signoff run signoff/tsn_bridge_revb.toml --only design,bench` | revision B's testbench and model, patched from revision A's, and its runs |
| `make revb-directed` (`REVB_DIRECTED_SEED=N`) | revision B's directed cut-through run: back-to-back express frames of one stream with cut-through on, every frame's bytes, length and `tlast` checked at the egress ports; it passes seeds 1, 2 and 3 and is not part of `make test` |
| `make equiv-sim`, `make test-equiv-sim` | revision A and revision B side by side on every run of revision A's bench, with every output compared at both clock edges, and the same on a deliberately changed copy, which must differ |
| `make equiv-proof`, `make equiv-units` | equivalence by register correspondence of the whole design and of each changed module, with their failing cases (`test-equiv-proof`, `test-equiv-units`) |
| `make signoff` | for each revision in turn (revision A, then B, whose frozen outline and pins are compared with revision A's final database), rebuilds every stage whose inputs changed up to the GDS, then runs `signoff run signoff/<design>.toml` and the project's own checks; `make signoff DESIGN=tsn_bridge` signs off one revision; takes hours |
| `make signoff SIGNOFF_ARGS=--record` | the same, and the sign-off writes its figures to `runs/signoff.csv`; run from a checkout beside the locked limits, or the lock check is not applicable |
| `python3 scripts/worst_paths.py --timing DIR --output FILE --source RUN` | the worst setup and hold path of each mode and corner from a sign-off timing folder, as in `runs/reports/r19_worst_paths.rpt` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make clock-tree-report` | insertion delay and skew of `core_clk` over every sink, SRAMs included, at the slow corner |
| `make -f Makefile -f scripts/checks.mk scan-shift` | shifts a pattern through each of the eight scan chains of the final netlist (`DESIGN=tsn_bridge_revb` for revision B's; the testbench instantiates the netlist's own top module) |
| `make -f Makefile -f scripts/checks.mk reset-four-state` | four-state simulation (Icarus) of the synthesized netlist, of either revision as for the scan shift; no control output may be unknown after reset |
| `make -f Makefile -f scripts/checks.mk gate-engine-unit` | the gate engine unit bench (`tb/unit/gate_engine_tb.sv`) on eleven fixed and 60 random lists: the time to close never above the close, a queue that no entry closes at 8,191 ns, the gate states against the list, every change committed, and the bound after a forward step; `test-gate-engine-unit` shows it failing on an engine whose scout takes far reads. It is not part of `make test` |
| `scripts/revb_signatures.sh` (after `make revb-bench`) | revision A's stream signatures of every run, from revision B's testbench on `rtl/` with the top renamed and `+revision_a_part`, printed as the table in `eco/tb/tsn_bridge_revb_tests.svh`, which must be brought up to date whenever `rtl/` or the testbench changes |
| `make early` | `signoff run --early` on the placed database |
| `make DESIGN=tsn_bridge_revb <stage>`, `FLOW_THREADS=4 make ...` | the layout stages of revision B from its own synthesis, with revision A's scripts, outline, pins, macros and grid, in `build/tsn_bridge_revb`; `FLOW_THREADS` sets OpenROAD's thread count |
| `FIRST_DB=... SECOND_DB=... openroad -no_init -exit scripts/compare_floorplans.tcl` | compares two databases' die, rows, tracks, pins, macros, blockages and supply shapes, failing on the first difference in each group |
| `make views`, `make views DESIGN=tsn_bridge_revb` | the views that chip integration takes, built from the final database in `build/<design>/views` and checked against the netlist: GDS, abstract LEF, a Liberty timing model and SPEF for each of the slow, typical and fast corners, the netlist, and the SDC of each mode (`doc/integration.rst`, section 8) |
| `make test-views-check` | the views check on a fast model written with the slow corner loaded and on a netlist whose constant output is fed from logic, both of which it must reject |

The tools that the project needs are the machine's `signoff` command (the
project's sign-off, 1.6 or later), Yosys with `read_slang`, OpenROAD,
Verilator 5 with a C++ compiler, Icarus Verilog, KLayout, Python 3 and GNU
make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform
files in `$FLOW_HOME`. `.ci/run` installs make, g++, Python 3 and Tcl from
Debian where they are missing, stops when another tool or a kit folder is
missing, and runs `make test`. There the function checks of revision A and
those of revision B run beside revision A's flow, so that a change to
revision A's RTL is tried on revision B's patched RTL and testbench too, and
the three checks of the placed database run side by side once global
placement has ended. Every step is counted, a check of the placed database
counts as failed when global placement has failed, and a failing step fails
the test. The two function steps share the cores that `CI_CORES` gives (by
default every core that the job may use), half each (`CI_FUNCTION_CORES`),
and each step's log, exit code and times are kept in `build/ci`. On four
cores of a shared machine, `make test` took 25.1 minutes at commit
`7972ff7`, where the same steps one after another had taken 38.3 minutes at
`007f4c0` (`.ci/run` in a clean clone with an empty HOME, at a mean load of
16 and 17 on the machine's 15 cores). With revision B's function checks
added, `make test` misses the 20-minute aim: `.ci/run` with an empty HOME
in a clean clone of `46ae6e0`, on the machine's 15 cores with no layout
run beside it, took 1,685 s (28.1 minutes), of which the two mutant checks
took 1,530 and 1,684 s at half the cores each. Five steps passed there, and
the floorplan and scan check failed on the current RTL's utilization
(57.3%, R43). `build/` is a work area and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `model/`, `tb/` | the frame-level reference model and the self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings by stage |
| `scripts/` | the project's own checks (floorplan and scan, clock tree, scan shift, four-state reset) and the layout picture |
| `signoff/` | sign-off configuration of both revisions, locked limits and the open items in `signoff/pending` |
| `eco/` | revision B as a patch: RTL, testbench and model patches, their make rules, and the equivalence runs |
| `doc/` | specification, interface, design review and integration data |
| `runs/` | the run table, run records and report excerpts |
| `tests/cases/` | the bad inputs on which each of the project's own checks must fail |
