# Erica-PB

Erica-PB is the replicated-write multicast packet buffer slice of a multicast router chip, one flat hard macro (`erica_pb`) on the ASAP7 kit at an 850 MHz core clock. It stores up to 224 cells of 248 bits (256 at eight banks), each written once into two rows of two data banks and read one to four times. One write port returns an 8-bit handle per cell, and four read ports each take a handle and return the cell, seven cycles later when nothing conflicts. A copy directory held in four identical register files, one per read port, maps handles to rows. A one-cycle matcher merges reads of one handle and spreads the groups over idle banks, reference counts free a cell after its last read, and every row carries eight interleaved parity bits with a retry from the other copy. Counters and the parity injection control sit on the chip's 16-bit register ring.

![Layout of erica_pb, release 1.3 (run 09a)](doc/images/routed.png)

The routed block of release 1.3 (run 09a, `runs/09_clock_leaf.rst`), drawn by `scripts/block_picture.sh` without wiring: the directory copies on the west edge, bank column A (banks 0 to 3), the spine, bank column B (banks 4 to 6) and the east response zone, with the standard-cell density shaded.

## Release 1.3

Release 1.3 is the database of run 09a (`runs/09_clock_leaf.rst`): run 06's routed database (RTL 94aab6b, flow 0c8343c) after the ECO stage of commit 6e585bd, that is its edits (`flow/eco_edit.tcl`), a new detailed route of the whole block (`flow/eco_route.tcl`) and threshold swaps (`flow/eco.tcl`, `flow/eco_hold.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`), then fill, the final report and the views (`flow/finish.tcl`, `flow/report.tcl`, `flow/views.tcl`). Its views are in `release/` (the LEF abstract, Liberty at SS and FF for the `func` mode, and a standalone SDC per mode) and replace release 1.2's (run 08c). Run 09a was built stage by stage in a copy of the checkout, with the scripts and thread counts that make uses. Its full sign-off run (`signoff run --record`, figures in `runs/signoff.csv`) gave **SIGNOFF PASS** with 29 checks passing and 5 not applicable (frozen, antenna, levels, faults, record). The ECO's port-register clock buffers now drive a second buffer at each cluster of their registers, which took the worst clock-pin slew at TT from 129.5 ps (release 1.2) to 44.3 ps. No `signoff run --release` was made.

Release 1.3 was signed off from a clean checkout of commit 906be38, whose routing stage had no setup repair on global routes. One `make signoff ROUTE_MISSED_TIMING=1` in a clean clone of that commit, with an empty `build/` and an empty `HOME` (run 09c, `runs/09_clock_leaf.rst`), rebuilt run 09a from synthesis to GDS in 4 h 28 min: run 06's routed database to the checksum, the final report's figures of run 09a, and the views of `release/` byte for byte, then **SIGNOFF PASS** (29 checks passing, the record check holding it to `runs/signoff.csv`) and the own checks passing.

## State of main

The routing stage changed at commit c3fe739 (issue 22, `runs/11_route_repair.rst`): it now repairs setup on global routes before its gate, where it repaired only slew, capacitance and hold. Release 1.3 was built with `ROUTE_MISSED_TIMING=1` past that gate, on run 06's global routes, which read setup -101.8 ps at SS; `make signoff` without the flag stopped there. From this commit, `make signoff` builds a new database, run 11's: its global routes read +3.5 ps at SS after one round of repair, the gate passes with no flag, and detailed routing ends with 0 violations. Extracted, that routed database reads setup -14.6 ps at SS and hold -5.1 ps at FF before the ECO (run 06's, release 1.3's base: setup -105.6 ps at SS).

What is not done at this commit: run 11 was stopped inside its ECO stage, after the ECO's detailed route (0 violations) and its first swap session, which read setup +14.1 ps at SS and hold -0.8 ps at FF on the flow's own extraction. It has no final database, views or sign-off run. `release/` and `runs/signoff.csv` still hold release 1.3 (run 09a). A `make signoff` here rebuilds run 11's database and then judges it against them: the rebuilt check compares its views with release 1.3's and the record check its figures with run 09a's, and either may fail until run 11's views are committed as release 1.4 and recorded by `signoff run --record`. Issue 22 stays open until a `make signoff` from a clean checkout ends in SIGNOFF PASS.

## Targets and results

Figures are release 1.3's, from run 09a, timed on parasitics extracted from the routed layout, unless a row says otherwise. They are not figures of the database that `make signoff` builds at this commit (see "State of main"). `runs/signoff.csv` holds the figures of its sign-off run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup | 1,176 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS +13.0 ps at SS (run 06: -105.6 ps); sign-off's setup items pass in both modes at every corner | run 09a |
| Hold | SS, TT and FF, 8 ps uncertainty | sign-off: +10.2 ps at SS, +13.0 ps at TT and +1.4 ps at FF; the flow's final report read +9.9 ps at SS and +2.2 ps at FF; every hold item passes in both modes | run 09a |
| Slew and capacitance | 320 ps, Liberty capacitance | no pin over either limit at any corner (sign-off `electrical`) | run 09a |
| Reads served in the cycle presented | at least 95% | 99.27% | bench `workload` |
| Writes accepted at full rate | at least 99% | 100% | bench `workload` |
| Read latency without contention | at most 7 cycles | 7 | bench `latency` |
| Outline | 1.3 times taller than wide, 56% starting utilization, die at most 35,549 um2 | core 163.242 x 212.220 um, die 165.402 x 214.920 um (35,548.2 um2), fixed at RTL freeze; 56.3% with the waiting register | run 06 |
| Placed instances | about 46,000 (estimate) | 73,356 standard cells without taps and fill (4,988 hold buffers, 817 clock tree cells), and 11 macros | run 09a |
| Pin edges and order | as in `doc/spec.rst` | pass on the final database (own checks); table in `doc/pin_order.csv` | run 09a |
| Cell list | no banned cell, SLVT at most 28% | none banned, SLVT 13.9% (own checks) | run 09a |
| Layers and routing | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 or M9; the ECO's detailed route ends with no violation; sign-off's DRC (on 75 of the die's 374 windows, which its run draws), routing and LVS pass | run 09a |
| IR drop | 3% per rail | 1.93% on VDD, 1.20% on VSS (sign-off `ir`, static, fed at the M9 pins) | run 09a |
| Power | (workload, measured) | 108.9 mW at TT on the `workload` run (sign-off `power`) | run 09a |
| Scan | full scan, eight chains, shift at 100 MHz | 8,626 scan flops in chains of 1,207 or 1,208 (0 to 6) and 171 (7); shift simulated through every chain of the final netlist, no control output unknown after reset (own checks) | run 09a |
| Clock tree | targets in `doc/spec.rst` | insertion delay 688.8 ps at SS and 405.6 ps at FF (targets 500 and 250, missed); spread of the register groups' mean arrivals 40.0 ps at SS (target 20, missed); launch to capture skew inside the match loop 140.2 ps at SS, 66.5 ps between flops (target 25, missed); macro lead 53.2 ps at FF (45 to 80); macro input hold 12.1 ps at FF (at least 10) | run 09a; spread and loop skew run 10 (`make clock-targets` on the rebuilt release database) |
| Port registers' clock skew and clock-pin slew | 5% of the period (58.8 ps) from the mean; 60 ps at a register clock pin at TT | worst port register 43.7 ps from the mean at SS, 34.4 ps at TT, 29.8 ps at FF; worst clock-pin slew 44.3 ps at TT (release 1.2: 129.5 ps) (sign-off `clocks`) | run 09a |
| Timing abstracts | agree with the block | setup and hold within 2 ps, clock to output within 15 ps at SS and FF (own checks) | run 09a |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passing, 5 not applicable (`signoff run --record`); the same from one `make signoff` in a clean checkout of 906be38, own checks passing | runs 09a and 09c |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), integration notes (`doc/integration.rst`), timing exceptions (`doc/timing_exceptions.rst`), cell list (`doc/cell_list.rst`) and the review table (`doc/design_review.rst`, findings R1 to R27).
- RTL at full size with `NUM_BANKS` = 7, frozen at f6719dd and changed once since, at 94aab6b, with run 05's setup report as the reason. The change was reviewed (R26) and the bench gained runs for it.
- Testbench of twelve runs written from the specification, with a transaction-level reference model. Bench, coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20 in control logic) pass in CI.
- Every physical stage to GDS, with the outline fixed at freeze, a gap between the banks of a column, placement parasitics fitted to extraction, and a router that stops on its own.
- The ECO stage on the routed database (`flow/eco_edit.tcl`, `flow/eco_route.tcl`, `flow/eco.tcl`, `flow/eco_hold.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`). Every ECO session, the final report and the timing views now read the SPEF before the SDC, as sign-off does, so the port budgets count from the same reference register and the flow's slack equals sign-off's (`runs/08_eco_order.rst`). A moved port register hangs on a buffer at its cluster, fed from a buffer at the upstream net's driver (`runs/09_clock_leaf.rst`). On run 09a it took setup at SS from -105.6 ps to +13.0 ps and closed hold at every corner, slew and capacitance, the port registers' clock skew and clock-pin slew, and the macro input hold margin.
- Sign-off of release 1.3: SIGNOFF PASS with the own checks passing, on run 09a and again on run 09c, one `make signoff ROUTE_MISSED_TIMING=1` from a clean checkout of commit 906be38.
- Hand-off views in `release/` (release 1.3), checked against the block (own checks), the pin table (`doc/pin_order.csv`) and the figure tables in `doc/`, all from run 09a; the hand-off checks were seen to fail on their bad inputs on run 09a.

Open:
- Issue 22: `make signoff` at this commit builds run 11's database, which has not yet been taken through the whole ECO stage, sign-off and the own checks, and whose views are not in `release/`. Its last reading, before the ECO's hold swaps, is hold -0.8 ps at FF on the flow's own extraction (see "State of main", `runs/11_route_repair.rst`).
- The clock tree's insertion delay targets (`signoff/pending`, `clock_tree`): 688.8 ps at SS and 405.6 ps at FF against 500 and 250. Three attempts have not met them (`runs/06_match_loop_closure.rst`, `runs/09_clock_leaf.rst`); the latest groups are those farthest from the root, and the balance brings every group to them.
- The clock tree's group spread and match loop skew targets (`signoff/pending`, `clock_group_spread` and `match_loop_skew`, `runs/10_clock_targets.rst`): 40.0 ps against 20 and 140.2 ps (66.5 ps between flops) against 25 at SS. The groups are balanced by their means on placement estimates and global routes only, and the loop's registers spread over 73 ps inside the spine group alone. No attempt has been made on either.
- Hold at FF is thin: +1.4 ps on `wr_cell[163]` to `u_write.spare[170]`, with the swap stage's 3 ps margin read on the flow's own extraction.
- The Murphi models agree with the RTL, but were finished after it and have two banks; mutant 30 survives a compare that no reachable cycle uses (`signoff/pending`).

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl. `make model` also needs Debian's `rumur`, and the layout picture ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the project's checks on good and bad inputs, synthesis and the flow through global placement, `signoff --early` on the placed design, and the floorplan check |
| `make place` | synthesis, floorplan, pins, power grid, scan and global placement, each stage redone when its inputs change |
| `make signoff` | the flow to GDS with the ECO stage, the hand-off views, the whole sign-off and the project's own checks on the final netlist and layout (`ECO_REROUTE=0` makes threshold swaps only, `ECO=0` no ECO; `ROUTE_MISSED_TIMING=1` routes a design whose global routes miss the routing stage's gate of -25 ps setup or -10 ps hold, to measure it). The routing stage repairs setup on global routes, and its gate passes without the flag (run 11: +3.5 ps at SS). The database that it builds is not release 1.3's: see "State of main" above |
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
| `release/` | the views of release 1.3 |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
