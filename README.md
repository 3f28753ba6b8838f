# Erica-PB

Erica-PB is the replicated-write multicast packet buffer slice of a multicast router chip, one flat hard macro (`erica_pb`) on the ASAP7 kit at an 850 MHz core clock. It stores up to 224 cells of 248 bits (256 at eight banks), each written once into two rows of two data banks and read one to four times. One write port returns an 8-bit handle per cell, and four read ports each take a handle and return the cell, seven cycles later when nothing conflicts. A copy directory held in four identical register files, one per read port, maps handles to rows. A one-cycle matcher merges reads of one handle and spreads the groups over idle banks, reference counts free a cell after its last read, and every row carries eight interleaved parity bits with a retry from the other copy. Counters and the parity injection control sit on the chip's 16-bit register ring.

![Layout of erica_pb, release 1.4 (run 11)](doc/images/routed.png)

The routed block of release 1.4 (run 11, `runs/11_route_repair.rst`), drawn by `scripts/block_picture.sh` without wiring: the directory copies on the west edge, bank column A (banks 0 to 3), the spine, bank column B (banks 4 to 6) and the east response zone, with the standard-cell density shaded.

## Release 1.4

Release 1.4 is the database of run 11 (`runs/11_route_repair.rst`), built by make from synthesis to GDS with the flow of this branch and no flag: the routing stage repairs setup and hold on global routes before its gate (-25 ps setup, -10 ps hold), which its global routes passed at +3.5 ps setup at SS; detailed routing, the ECO stage (`flow/eco_edit.tcl`, `flow/eco_route.tcl`, `flow/eco.tcl`, `flow/eco_hold.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`), fill, the final report and the views (`flow/finish.tcl`, `flow/report.tcl`, `flow/views.tcl`) followed. Its views are in `release/` (the LEF abstract, Liberty at SS and FF for the `func` mode, and a standalone SDC per mode) and replace release 1.3's (run 09a); the LEF is byte for byte release 1.3's. Its full sign-off run (`signoff run --record`, figures in `runs/signoff.csv`) gave **SIGNOFF PASS** with 29 checks passing and 5 not applicable (frozen, antenna, levels, faults, record), and the own checks passed. No `signoff run --release` was made.

Run 11 was built over two sessions in one build folder. Between them, commit 031d028 changed comments only in `flow/cts.tcl` and `flow/route.tcl`; make recomputed the tree, routing and ECO stages' stamps for it, and the ECO stage's last five sessions and the later stages were run at this branch's files, as `runs/11_route_repair.rst` sets out. `make signoff` at commit def7a23, in that build folder, redid no stage and ended in **SIGNOFF PASS** (30 checks passing, the record check holding the design to `runs/signoff.csv`) with the own checks passing. No `make signoff` from a clean checkout of this branch has been run to its end: it takes about 6 h 40 min here, longer than a session allows next to the other work.

## Targets and results

Figures are release 1.4's, from run 11 (the flow files of commit 550dce2; release and record committed at def7a23), timed on parasitics extracted from the routed layout, unless a row says otherwise. `runs/signoff.csv` holds the figures of its sign-off run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup | 1,176 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS +14.1 ps at SS (+3.5 ps on global routes after their repair, -14.6 ps extracted before the ECO); sign-off's setup items pass in both modes at every corner | run 11 |
| Hold | SS, TT and FF, 8 ps uncertainty | sign-off: +15.1 ps at SS, +12.4 ps at TT and +1.9 ps at FF; the flow's final report read +17.3 ps at SS and +1.9 ps at FF; every hold item passes | run 11 |
| Slew and capacitance | 320 ps, Liberty capacitance | no pin over either limit at any corner (sign-off `electrical`) | run 11 |
| Reads served in the cycle presented | at least 95% | 99.27% | bench `workload` |
| Writes accepted at full rate | at least 99% | 100% | bench `workload` |
| Read latency without contention | at most 7 cycles | 7 | bench `latency` |
| Outline | 1.3 times taller than wide, 56% starting utilization, die at most 35,549 um2 | core 163.242 x 212.220 um, die 165.402 x 214.920 um (35,548.2 um2), fixed at RTL freeze; 56.3% with the waiting register | run 06 |
| Placed instances | about 46,000 (estimate) | 73,368 standard cells without taps and fill (4,995 hold buffers, 818 clock tree cells), and 11 macros | run 11 |
| Pin edges and order | as in `doc/spec.rst` | pass on the final database (own checks); table in `doc/pin_order.csv` | run 11 |
| Cell list | no banned cell, SLVT at most 28% | none banned, SLVT 13.8% (own checks) | run 11 |
| Layers and routing | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 or M9; detailed routing and the ECO's detailed route end with no violation; sign-off's DRC (on 75 of the die's 374 windows, which its run draws), routing and LVS pass | run 11 |
| IR drop | 3% per rail | 1.93% on VDD, 1.20% on VSS (sign-off `ir`, static, fed at the M9 pins) | run 11 |
| Power | (workload, measured) | 108.9 mW at TT on the `workload` run (sign-off `power`) | run 11 |
| Scan | full scan, eight chains, shift at 100 MHz | 8,626 scan flops in chains of 1,207 or 1,208 (0 to 6) and 171 (7); shift simulated through every chain of the final netlist, no control output unknown after reset (own checks) | run 11 |
| Clock tree | targets in `doc/spec.rst` | insertion delay 688.5 ps at SS and 405.4 ps at FF (targets 500 and 250, missed); spread of the register groups' mean arrivals 40.9 ps at SS (target 20, missed); launch to capture skew inside the match loop 139.3 ps at SS, 67.4 ps between flops (target 25, missed); macro lead 53.0 ps at FF (45 to 80); macro input hold 12.1 ps at FF (at least 10) | run 11 (final report and `make clock-targets`) |
| Port registers' clock skew and clock-pin slew | 5% of the period (58.8 ps) from the mean; 60 ps at a register clock pin at TT | worst port register 43.2 ps from the mean at SS, 34.8 ps at TT, 30.0 ps at FF; worst clock-pin slew 45.4 ps at TT (sign-off `clocks`) | run 11 |
| Timing abstracts | agree with the block | setup and hold within 2 ps, clock to output within 15 ps at SS and FF (own checks) | run 11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passing, 5 not applicable (`signoff run --record`), own checks passing; then `make signoff` at def7a23 in the same build folder: SIGNOFF PASS, 30 checks passing with the record check, own checks passing | run 11 |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), integration notes (`doc/integration.rst`), timing exceptions (`doc/timing_exceptions.rst`), cell list (`doc/cell_list.rst`) and the review table (`doc/design_review.rst`, findings R1 to R27).
- RTL at full size with `NUM_BANKS` = 7, frozen at f6719dd and changed once since, at 94aab6b, with run 05's setup report as the reason. The change was reviewed (R26) and the bench gained runs for it.
- Testbench of twelve runs written from the specification, with a transaction-level reference model. Bench, coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20 in control logic) pass in CI.
- Every physical stage to GDS, with the outline fixed at freeze, a gap between the banks of a column, placement parasitics fitted to extraction, setup and hold repair on global routes before the routing stage's gate, and a router that stops on its own. On run 11 the repair took the global routes from setup -98.6 ps and hold -17.4 ps to +3.5 ps at SS and +9.8 ps at FF in one round, and `make` passes the gate without a flag.
- The ECO stage on the routed database (`flow/eco_edit.tcl`, `flow/eco_route.tcl`, `flow/eco.tcl`, `flow/eco_hold.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`). Every ECO session, the final report and the timing views now read the SPEF before the SDC, as sign-off does, so the port budgets count from the same reference register and the flow's slack equals sign-off's (`runs/08_eco_order.rst`). A moved port register hangs on a buffer at its cluster, fed from a buffer at the upstream net's driver (`runs/09_clock_leaf.rst`). On run 11 it took setup at SS from -14.6 ps to +14.1 ps and hold at FF from -5.1 ps to +1.9 ps (extracted), and closed slew and capacitance, the port registers' clock skew and clock-pin slew, and the macro input hold margin.
- Sign-off of release 1.4: SIGNOFF PASS with the own checks passing, on run 11 (`signoff run --record`), and again from `make signoff` at def7a23 in run 11's build folder.
- Hand-off views in `release/` (release 1.4), checked against the block (own checks), the pin table (`doc/pin_order.csv`) and the figure tables in `doc/`, all from run 11; the hand-off checks were seen to fail on their bad inputs on run 11.

Open:
- A `make signoff` from a clean checkout of this branch has not been run to its end (about 6 h 40 min here). Release 1.4 was built by make in one build folder over two sessions (`runs/11_route_repair.rst`).
- The clock tree's insertion delay targets (`signoff/pending`, `clock_tree`): 688.5 ps at SS and 405.4 ps at FF against 500 and 250 (run 11). Three attempts have not met them (`runs/06_match_loop_closure.rst`, `runs/09_clock_leaf.rst`); the latest groups are those farthest from the root, and the balance brings every group to them.
- The clock tree's group spread and match loop skew targets (`signoff/pending`, `clock_group_spread` and `match_loop_skew`, `runs/10_clock_targets.rst`): 40.9 ps against 20 and 139.3 ps (67.4 ps between flops) against 25 at SS (run 11). The groups are balanced by their means on placement estimates and global routes only (20.5 ps on run 11's global routes), and not after detailed routing. No attempt has been made on either.
- Hold at FF is thin: +1.9 ps at sign-off on `u_write.store_cell[209]` to the scan input of `u_check.completed[54]` (run 11), with the swap stage's 3 ps margin read on the flow's own extraction.
- The Murphi models agree with the RTL, but were finished after it and have two banks; mutant 30 survives a compare that no reachable cycle uses (`signoff/pending`).

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl. `make model` also needs Debian's `rumur`, and the layout picture ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the project's checks on good and bad inputs, synthesis and the flow through global placement, `signoff --early` on the placed design, and the floorplan check |
| `make place` | synthesis, floorplan, pins, power grid, scan and global placement, each stage redone when its inputs change |
| `make signoff` | the flow to GDS with the ECO stage, the hand-off views, the whole sign-off and the project's own checks on the final netlist and layout (`ECO_REROUTE=0` makes threshold swaps only, `ECO=0` no ECO; `ROUTE_MISSED_TIMING=1` routes a design whose global routes miss the routing stage's gate of -25 ps setup or -10 ps hold, to measure it). The routing stage repairs setup on global routes, and its gate passes without the flag (run 11: +3.5 ps at SS). Run 11, release 1.4, was built with no flag |
| `make clock-targets` | the clock tree's group spread and match loop skew at SS on the final database and its SPEF (`build/checks/clock_targets.rpt`), each against its target in `doc/spec.rst`; part of the own checks, it fails only when it cannot measure, and a missed target stays in `signoff/pending` |
| `make model` | the Murphi models (outside CI) |
| `make views` | the LEF, Liberty at SS and FF, SPEF and standalone SDCs in `build/views` |
| `make handoff-docs FIGURES_RUN=...` | the pin table and the figure tables in `doc/` from the final database |

`build/` holds every result and is rebuilt from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the testbench and its reference model |
| `flow/` | constraints, cell list, synthesis settings and the physical stages |
| `scripts/` | the project's own checks (cell list, floorplan, reset, scan shift, clock tree targets) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, models |
| `runs/` | the run table and records, and `signoff.csv`, the figures that sign-off's record check holds the design to |
| `release/` | the views of release 1.4 |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
