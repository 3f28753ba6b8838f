# Erica-PB

Erica-PB is the replicated-write multicast packet buffer slice of a multicast router chip, one flat hard macro (`erica_pb`) on the ASAP7 kit at an 850 MHz core clock. It stores up to 224 cells of 248 bits (256 at eight banks), each written once into two rows of two data banks and read one to four times. One write port returns an 8-bit handle per cell, and four read ports each take a handle and return the cell, seven cycles later when nothing conflicts. A copy directory held in four identical register files, one per read port, maps handles to rows. A one-cycle matcher merges reads of one handle and spreads the groups over idle banks, reference counts free a cell after its last read, and every row carries eight interleaved parity bits with a retry from the other copy. Counters and the parity injection control sit on the chip's 16-bit register ring.

![Layout of erica_pb, release 1.0 (run 06)](doc/images/routed.png)

The routed block of release 1.0 (run 06, `runs/06_match_loop_closure.rst`), drawn by `scripts/block_picture.sh` without wiring: the directory copies on the west edge, bank column A (banks 0 to 3), the spine, bank column B (banks 4 to 6) and the east response zone, with the standard-cell density shaded.

## Release 1.0

Release 1.0 is the routed database of run 06, with the RTL of 94aab6b (the frozen RTL of f6719dd with one change after freeze, the read ports' waiting register). Run 06 was built stage by stage in a copy of the checkout while the flow changed, not by one `make signoff` from a clean checkout: its stage scripts are those of 0c8343c, with the differences that `runs/06_match_loop_closure.rst` lists, and its views and sign-off those of the release commit. Its views are in `release/`: the LEF abstract, the Liberty timing abstracts at SS and FF for the `func` mode, and a standalone SDC for each mode. The layout, netlist and parasitics are rebuilt by `make signoff` (`build/flow/final.gds`, `build/flow/final.v`, `build/views/*.spef`). **The block is not signed off.** The release run, `signoff run signoff/erica_pb.toml --release` on commit 0dcdf59 in run 06's build, gave SIGNOFF FAIL with 27 checks passing (among them rebuilt, which found the views in `release/` written again unchanged, routing, DRC, LVS, equivalence, gate-level simulation, IR drop and record) and slack, clocks and electrical failing, since a release allows nothing open. Setup, hold, slew, one port register's clock skew and the clock tree targets are open (below, and in `signoff/pending`).

## Targets and results

Figures are from run 06, timed on parasitics extracted from the routed layout, unless a row says otherwise. `runs/signoff.csv` holds the figures of its sign-off run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup | 1,176 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS -105.6 ps, TNS -2.1 ns on 32 endpoints (parity check into the corrected-error counters, 128 ps of clock skew); the match loop of run 05 (-267.2 ps) passes | run 06 |
| Hold | SS, TT and FF, 8 ps uncertainty | +9.9 ps at SS; -6.9 ps at FF on 6 scan-in paths; -0.05 ps at TT on one input | run 06 |
| Slew and capacitance | 320 ps, Liberty capacitance | 56 to 125 pins over 320 ps (worst 387 ps), one output 0.4 fF over its limit | run 06 |
| Reads served in the cycle presented | at least 95% | 99.27% | bench `workload`, run 06 |
| Writes accepted at full rate | at least 99% | 100% | bench `workload`, run 06 |
| Read latency without contention | at most 7 cycles | 7 | bench `latency`, run 06 |
| Outline | 1.3 times taller than wide, 56% starting utilization, die at most 35,549 um2 | core 163.242 x 212.220 um, die 165.402 x 214.920 um (35,548.2 um2), fixed at RTL freeze; 56.3% with the waiting register | run 06 |
| Placed instances | about 46,000 (estimate) | 73,106 standard cells without taps and fill (4,921 hold buffers, 809 clock tree cells), and 11 macros | run 06 |
| Pin edges and order | as in `doc/spec.rst` | pass on the final database (`make own-checks`); table in `doc/pin_order.csv` | run 06 |
| Cell list | no banned cell, SLVT at most 28% | none banned, SLVT 13.9% (`make own-checks`) | run 06 |
| Layers and routing | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 or M9; detailed routing ends with no violation, DRC and LVS clean | run 06 |
| IR drop | 3% per rail | 1.93% (13.5 mV) on VDD and 1.20% on VSS, fed at the M9 pins | run 06 |
| Power | (workload, measured) | 108.9 mW at TT on the `workload` run, of which macros 80.2 mW and clock 5.8 mW | run 06 |
| Scan | full scan, eight chains, shift at 100 MHz | 8,626 scan flops in chains of 1,207 or 1,208 (0 to 6) and 171 (7); shift simulated through every chain of the final netlist, no control output unknown after reset (`make own-checks`) | run 06 |
| Clock tree | targets in `doc/spec.rst` | insertion delay 689.0 ps at SS and 405.9 ps at FF (targets 500 and 250); macro lead 53.3 ps at FF (45 to 80); macro input hold 5.0 ps at FF (at least 10) | run 06 |
| Timing abstracts | agree with the block | setup and hold within 2 ps, clock to output within 15 ps at SS and FF (`make check-abstract`) | run 06 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (among them DRC, LVS, equivalence, gate-level simulation, IR drop, power, crossings, coverage and mutants); slack and electrical are open; clocks fails on one port register (85.1 ps from the mean, limit 58.8 ps); routing failed only because its run 05 row was still in the pending list (the row is gone) | run 06 |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), integration notes (`doc/integration.rst`), timing exceptions (`doc/timing_exceptions.rst`), cell list (`doc/cell_list.rst`) and the review table (`doc/design_review.rst`, findings R1 to R27).
- RTL at full size with `NUM_BANKS` = 7, frozen at f6719dd and changed once since, at 94aab6b, with run 05's setup report as the reason. The change was reviewed (R26) and the bench gained runs for it.
- Testbench of twelve runs written from the specification, with a transaction-level reference model. Bench, coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20 in control logic) pass in CI.
- Every physical stage to GDS from a clean checkout, with the outline fixed at freeze, a gap between the banks of a column, placement parasitics fitted to extraction, and a router that stops on its own. Run 06 routed with no violation, and sign-off's DRC, LVS, equivalence, gate-level simulation and IR drop checks pass.
- Hand-off views in `release/`, checked against the block (`make check-abstract`), and the pin table (`doc/pin_order.csv`).

Open (each in `signoff/pending`):
- Setup at SS misses by 105.6 ps on 32 endpoints, on clock skew inside the tree.
- Hold at FF misses by 6.9 ps on 6 scan-in paths.
- Slew on 56 to 125 pins and one capacitance limit, which need a repair on extracted parasitics.
- The ECO stage: three attempts failed (`runs/06_match_loop_closure.rst`), so `make signoff` runs no ECO (`ECO ?= 0`).
- The clock tree targets: insertion delay and the macro input hold margin.
- The Murphi models agree with the RTL, but were finished after it and have two banks; mutant 30 survives a compare that no reachable cycle uses.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl. `make model` also needs Debian's `rumur`, and the layout picture ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the project's checks on good and bad inputs, synthesis and the flow through global placement, `signoff --early` on the placed design, and the floorplan check |
| `make place` | synthesis, floorplan, pins, power grid, scan and global placement, each stage redone when its inputs change |
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off and the project's own checks on the final netlist and layout (`ROUTE_MISSED_TIMING=1` routes and measures a design that misses timing) |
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
| `scripts/` | the project's own checks (cell list, floorplan, reset, scan shift) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, models |
| `runs/` | the run table and records, and `signoff.csv`, the figures that sign-off's record check holds the design to |
| `release/` | the views of release 1.0 |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
