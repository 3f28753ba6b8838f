# Erica-PB

Erica-PB is the replicated-write multicast packet buffer slice of a multicast router chip, one flat hard macro (`erica_pb`) on the ASAP7 kit at an 850 MHz core clock. It stores up to 224 cells of 248 bits (256 at eight banks), each written once into two rows of two data banks and read one to four times. One write port returns an 8-bit handle per cell, and four read ports each take a handle and return the cell, seven cycles later when nothing conflicts. A copy directory held in four identical register files, one per read port, maps handles to rows. A one-cycle matcher merges reads of one handle and spreads the groups over idle banks, reference counts free a cell after its last read, and every row carries eight interleaved parity bits with a retry from the other copy. Counters and the parity injection control sit on the chip's 16-bit register ring.

![Routed layout of erica_pb, run 05](doc/images/routed.png)

The routed layout of the first full pass (`runs/05_first_full_pass.rst`, RTL frozen at f6719dd, flow of c043da6), drawn by `flow/finish.tcl` without fill and supplies and reduced to 16 colours: the directory copies on the west edge, bank column A (banks 0 to 3), the spine, bank column B (banks 4 to 6) and the east response zone, under M6 (blue) and M7 (pink) wiring.

## Targets and results

The block is **not signed off**. The figures come from run 05 unless a row says otherwise, timed on parasitics extracted from the routed layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock setup | 1,176 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS -267.2 ps, TNS -18.0 ns (read ports' match loop) | run 05 |
| Hold | SS and FF, 8 ps uncertainty | WNS -0.3 ps at SS, -11.5 ps at FF | run 05 |
| Reads served in the cycle presented | at least 95% | 99.35% | bench `workload` |
| Writes accepted at full rate | at least 99% | 100% | bench `workload` |
| Read latency without contention | at most 7 cycles | 7 | bench `latency` |
| Outline | 1.3 times taller than wide, 56% starting utilization | core 163.242 x 212.220 um, die 165.402 x 214.920 um, fixed at RTL freeze | run 05 |
| Placed instances | about 46,000 (estimate) | 71,961 standard cells without taps and fill, and 11 macros | run 05 |
| Pin edges and order | as in `doc/spec.rst` | east, west and south edges and the east order pass the layout check on the final database (`make own-checks`) | run 05 |
| Cell list | no banned cell, SLVT at most 28% | final netlist: none banned, SLVT 13.8% (`make own-checks`) | run 05 |
| Layers | signals M1 to M7, M8 and M9 power only | signals routed on M2 to M7 with pin access on M1, none on M8 or M9; 5 routing violations left at the banks' `rdata[0]` pins | run 05 |
| IR drop | 3% per rail | 1.90% (13.3 mV) on each rail at 108.9 mW of workload power, fed at the M9 pins | run 05 |
| Scan | full scan, eight chains, shift at 100 MHz | 8,466 scan flops in chains of 1,185 (0 to 6) and 171 (7); shift simulated through every chain of the final netlist, and no control output unknown after reset (`make own-checks`) | run 05 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, among them DRC, LVS, equivalence, gate-level simulation, IR drop and clocks; routing, electrical (slew) and slack miss, and crossings and record failed on the configuration and were mended after the run | run 05 |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the review table (`doc/design_review.rst`, findings R1 to R25).
- RTL at full size with `NUM_BANKS` = 7, frozen at commit f6719dd. A later RTL change needs a reason from a report, a review or a failing test.
- Testbench of twelve runs written from the specification, with a transaction-level reference model. Bench, coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20 in control logic) pass in CI.
- Constraints for the `func` and `shift` modes, the cell list, synthesis, and every physical stage to GDS, with `signoff --early` passing on the placed design in CI.
- One pass of `make signoff` from a clean checkout to GDS, the hand-off views (GDS, LEF, Liberty at SS and FF, SPEF, `final.v`), the whole sign-off and the project's own checks (run 05). The routing stage stopped on its five violations and its database was kept by hand, as the stage now does itself with `ROUTE_MISSED_TIMING=1`.

Open (each in `signoff/pending` where sign-off judges it):
- Setup: the read ports' match loop misses by up to 267 ps. Its registers sit in each port's quarter of the spine, so the loop crosses the spine's height twice, and the spine's clock tree spreads over 94 ps along it.
- Hold at the fast corner (-11.5 ps) and the macro inputs' hold margin (5.6 ps).
- Five routing violations where a bank's lowest pin meets the bank abutting it.
- Slew: 414 pins over the 320 ps limit at SS, worst 459 ps, to be repaired on extracted parasitics.
- The Murphi models (`make model`) follow the RTL and agree with it case by case (`doc/handle_model.rst`), but two of their cases have no bench run yet, and they were finished after the RTL they check.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the project's checks on good and bad inputs, synthesis and the flow through global placement, `signoff --early` on the placed design, and the floorplan check |
| `make place` | synthesis, floorplan, pins, power grid, scan and global placement, each stage redone when its inputs change |
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off and the project's own checks on the final netlist and layout (`ROUTE_MISSED_TIMING=1` routes and measures a design that misses timing) |
| `make model` | the Murphi models (outside CI) |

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
| `runs/` | the run table and records |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
