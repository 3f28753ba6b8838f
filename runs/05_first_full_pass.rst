First full pass
===============

The first full pass took the frozen RTL (commit f6719dd) from a clean checkout through synthesis, scan, placement, the clock trees and global routing into detailed routing, with ``make finish ROUTE_MISSED_TIMING=1`` at 8 threads for the back end and 4 before it. The clock and routing stages stopped twice on faults of their own, which were fixed and committed, and each restart began at the stage that changed (commits a51ac46, 1fb0479 and ac3086d). Stages before the clock trees were not redone, since their inputs hash the same.

Placement
---------

Synthesis and placement of f6719dd, density 0.50, ideal clocks, SS corner with 5% OCV and 28 ps of setup uncertainty:

.. code-block:: text

    OUTLINE scan netlist 7382.2 um2, macros 12016.3 um2
    OUTLINE core 163.242 x 212.220 um, 34643.2 um2, aspect 1.3000, utilization 0.5600
    AREA core 34643.2 um2, cells and taps 7983.0 um2, macros 12016.0 um2, utilization 57.73 %
    TIMING slow corner setup WNS -51.2 ps, TNS -294.9 ps
    CONGESTION RUDY over 109330 bins: worst 139 %, 5.23 % of bins above 100 %
    SCAN 8295 core_clk and 171 ring_clk flops, 12 in synchronizers, 0 chain ends moved off a synchronizer

Setup is 11.8 ps worse than run 03 and the congestion estimate is higher (5.23% of bins against 3.03%), because the supply mesh is now twice as dense on M5 and M7 to M9 to hold the static drop near 3%. The worst path runs from the write port's head register through the match stage into read port 0's registered candidate.

Clock trees
-----------

The first attempt (f6719dd) balanced the register groups with one delay buffer per group and round. After twelve rounds the group under read port 3's match clock gate still arrived 216 ps before the latest group, and timing repair opened at -321 ps on that gate's enable (``g_read[3].u_port.u_match_gate.u_icg/ENA``). The run was stopped. From a51ac46 each round adds as many buffers as the gap needs, at the delay per buffer measured in the round before. The groups then came within 21 ps of each other (751 to 773 ps at the slow corner), and repair started at -208.5 ps on the write port's spare-register gate and ended at -2.2 ps.

After the trees (``4_cts_summary.rpt``, placement estimates):

.. code-block:: text

    corner  setup WNS   setup TNS    hold WNS    hold TNS   macro input hold
    slow         -2.2        -4.8        -7.1       -15.2               91.7
    fast        257.1         0.0        -9.1       -67.7               26.7

    corner  registers   macros   macro lead   macro spread
    slow        712.2    557.9        154.3          112.6
    fast        415.8    323.4         92.3           65.1

    clock     registers   port registers   slow: worst offset   fast: worst offset
    core_clk       8295             1632                 77.5                 40.8
    ring_clk        171               35                  3.1                  2.2

    standard cells 71266, SLVT 13.9%, hold buffers 4984, clock tree cells 803

The macro branch leads the registers by 92.3 ps at the fast corner, more than the 45 ps of review R12, and the worst macro input keeps 26.7 ps of hold slack there. Of the 1,632 port registers, 117 lie more than 30 ps from the mean arrival at the slow corner and two more than 58.8 ps (5% of the period): the scan chain heads in ``u_alloc.free_handles``, 77 ps late.

Global routing
--------------

Global routing left no overflowing gcell (usage M2 50%, M3 61%, M4 36%, M5 48%, M6 31%, M7 30%). M6 over the bank columns (review R14):

.. code-block:: text

    column at x 39.4 to 72.6 um: 977 wires cross on 2341 usable tracks (42%), 2925 tracks, straps cover 170
    column at x 106.1 to 139.3 um: 953 wires cross on 1754 usable tracks (54%), 2194 tracks, straps cover 130

The first attempt (a51ac46) then stopped in the clock balance on global routes:

.. code-block:: text

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

insert_buffer legalises the new buffer, and the detailed placer had not yet read the rows in that session. One ``detailed_placement`` ahead of the balance cured it (1fb0479). The second attempt balanced the groups on global routes from 762.6 to 868.0 ps up to 853.9 to 877.4 ps, but left the macro branch where it was, so that its lead at the fast corner grew to about 190 ps and hold repair opened at -178 ps on the bank read paths (``u_crossbar.g_port[3].stage_row[111]``). That run was stopped too. From ac3086d the macro branch follows: its lead went from 139.9 to 58.5 ps, and hold repair after global routing started at -47.0 ps and ended at +10.0 ps with 428 hold buffers.

Timing on global-route parasitics before detailed routing (``5_1_timing.rpt``):

.. code-block:: text

    slow setup WNS   -270.0 ps  TNS   -19223.7 ps  hold WNS     12.9 ps  TNS        0.0 ps
    fast setup WNS    185.0 ps  TNS        0.0 ps  hold WNS      9.4 ps  TNS        0.0 ps

Setup is far from the 25 ps that the routing stage asks for before detailed routing, and the pass went on only because it was asked to (``ROUTE_MISSED_TIMING=1``). Read on placement estimates, the same database misses by 129.7 ps, and every one of the 40 worst endpoints is in the read ports' match loop (``spare``, ``lookup_handle``, ``locate``, ``head`` and the match clock gates' enables). The worst path starts at read port 0's registered candidate at the north end of the spine, crosses about 150 um of wire (143.6 ps in one repeater) to the matcher, and ends at read port 1's ``spare`` register behind an 88.5 ps hold buffer that the repair after global routing put on its D pin.

Detailed routing
----------------

Detailed routing took 2 h 3 min (14 h 15 min of CPU at 8 threads, 31.5 GB at its peak) and left 998,000 um of wire and 963,689 vias. Its violations fell from 33,613 after the first pass to 5 by the fourth iteration, and the remaining 60 iterations did not move them:

.. code-block:: text

    violation type: Metal Spacing
        srcs: inst:u_banks.g_bank\[1\].u_bank.u_ram net:u_banks.g_bank\[0\].u_bank.rdata\[0\]
        bbox = (72.5800, 166.7520) - (72.6160, 166.8000) on Layer M4
    Error: route.tcl, 259 detailed routing leaves 5 violations, see build/flow/reports/5_2_route_drc.rpt

Each is the wire into ``rdata[0]``, the lowest pin of a data bank, which lies 48 nm from the bank abutting it below. The banks of a column abut, as the floorplan planned, and the pin is too close to the next macro's obstruction for any access. The stage stopped on them and wrote only ``5_2_route_failed.odb``. So that the rest could be measured, that database was taken as the routed one, which is what the stage does since 7c03e6f when it is run with ``ROUTE_MISSED_TIMING=1``. Sign-off then ran from ``make signoff ROUTE_MISSED_TIMING=1`` in the same checkout, updated to c043da6, whose changes since ac3086d touch no stage that had run. One of them is design.json, a synthesis input, where only the bench's list of runs changed. The synthesis stamp was given back its date instead of synthesizing again.

Routed timing
-------------

The fill stage's report on extracted parasitics (``final_summary.rpt``, one SPEF for both corners, as ASAP7 has one RC set):

.. code-block:: text

    corner  setup WNS   setup TNS    hold WNS    hold TNS   macro input hold
    slow       -267.2    -18005.7        -0.3        -0.3               51.6
    fast        167.8         0.0       -11.5       -36.6                5.6

    corner  registers   macros   macro lead   macro spread
    slow        815.7    729.5         86.2          122.5
    fast        474.8    418.8         56.0           68.3

    clock     registers   port registers   slow: worst offset   fast: worst offset
    core_clk       8295             1632                 61.0                 42.0
    ring_clk        171               35                  4.5                  3.5

    standard cells 71961, SLVT 13.8%, hold buffers 5412, clock tree cells 865

The worst path (``final_setup_slow.rpt``) is the match loop again, from read port 0's candidate to read port 3's locate stage:

.. code-block:: text

                          867.1  867.1   clock network delay (propagated)
                                 867.1 ^ g_read[0].u_port.candidate[18]$_DFF_P_/CLK
         6   21.7   51.7  128.6 1134.6 v wire26121/Y (BUFx6f_ASAP7_75t_L)
         6   14.0   47.8  196.1 2129.0 v place13533/Y (BUFx5_ASAP7_75t_L)
                                2186.7   data arrival time
                          773.0 1949.0   clock network delay (propagated)
                                -267.2   slack (VIOLATED)

Three things add up on it. The launch register is clocked 94 ps after the capture register, both in the spine group, whose tree spans the spine's height. Two wires, from port 0 at the north end to the matcher and from the matcher to port 3 at the south end, take 325 ps. The logic between them is about 20 cells deep. Hold misses by 11.5 ps at the fast corner, and the worst macro input keeps 5.6 ps of hold slack there, down from 26.7 ps after the trees.

Sign-off
--------

``signoff run signoff/erica_pb.toml`` in full (``build/signoff/full``, 23 min):

.. code-block:: text

    PASS  size, structure, design, placement, grid, equiv, lvs, bench, coverage, macros,
          parasitics, corners, power, gatesim, drc, mutants, ir, rtl, exceptions, clocks,
          constrained, sdc, goals
    FAIL  crossings    6 of 7 items passed
    FAIL  routing      5 of 6 items passed
    FAIL  electrical   7 of 13 items passed
    OPEN  slack        29 of 36 items passed
    ERROR record       runs/signoff.csv has no row for erica_pb: run once with --record, and commit it
    SIGNOFF FAIL erica_pb (not signed off)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT, FF (func)
     - -267.2, +43.7, +159.4 ps
   * - hold slack at SS, TT, FF (func and shift)
     - -0.3, -0.5, -11.5 ps
   * - setup slack in shift at SS
     - +954.6 ps
   * - clock latency, skew, port skew, clock slew
     - 815.7 ps, 254.7 ps, 56.4 ps, 45.0 ps
   * - static IR drop
     - 1.90% (13.3 mV), with ideal supplies on the 15 M9 pin shapes of each rail
   * - power on the workload
     - 108.9 mW, of which macros 80.2 mW and clock 5.8 mW
   * - placed standard cells, cell area, utilization
     - 71,961, 8,573.1 um2, 59.9% with taps and macros
   * - wire length
     - 997,942 um (M2 105,783, M3 267,964, M4 157,059, M5 224,277, M6 127,863, M7 114,996)
   * - DRC, LVS
     - no violation, all pins on their nets

The crossings failure came from the configuration, not the layout: a second reset entry for the shift mode matched nothing, because sign-off does not search the shift mode for crossings. It was removed. The routing failure is the five bank pins above. The slew failures are 414 pins at SS (102 at FF) over the 320 ps limit, worst 459 ps, on nets such as the loads of the reservation-count flops (``u_refcount.reserve``), which the repairs before routing judged on estimates. The record check had no ``runs/signoff.csv`` yet. A second run with ``--record`` and the crossing entry removed (``build/signoff/record``) wrote it. In that run crossings passed, 24 checks passed in all, routing and electrical failed and slack was open, as in the first.

The project's own checks on the final netlist and layout (``make own-checks``):

.. code-block:: text

    XCHECK PASS
    SCAN chain 0 length 1185 compared 256 polarity 1
    SCAN chain 7 length 171 compared 1270 polarity 1
    SCAN PASS
    SLVT share 13.8% (cap 28%)
    check_cell_list: PASS
    outline          165.40 x 214.92 um, ratio 1.299, start utilization 0.560, placed utilization 0.599 without fill
    wires            74286 routed nets, signal wires on M1 M2 M3 M4 M5 M6 M7
    check_floorplan: PASS
    OWN CHECKS PASS

Every chain shifts, none of the control outputs is unknown after reset, no banned cell is in the final netlist (71,961 standard cells: 21,939 buffers, 15 clock gates, 41,541 logic cells, 8,466 scan flops), and pins, macros, layers and chains match the floorplan targets. ``make signoff`` then exited with status 1 for the SIGNOFF FAIL.

What follows
------------

- The match loop spans the spine's height, because each read port's registers sit in that port's quarter of it. The loop's registers of all four ports need to sit together beside the matcher, in one clock group of their own, and a hold fix must not land on the loop's D pins.
- The group balance on global routes makes every register about 100 ps later to meet one late group (the crossbar's port 0 row gate), which costs insertion delay and clock power.
- The banks of a column need a gap, or a keep-out at their lowest pin, so that ``rdata[0]`` can be reached.
- The ECO stage needs a ``repair_design`` step on extracted parasitics for the slew misses, ahead of its timing repair.

Not run in this pass: the ECO stage (``ECO=0``), since the misses are far beyond what an ECO is for. The routing stage's own timing gate was passed over by ``ROUTE_MISSED_TIMING=1``. The lock check was N/A in the run's checkout, which has no lock folder beside it, and passed in the working checkout. The hand-off views (LEF, Liberty at SS and FF, SPEF) were built by ``make views`` but are not compared with anything, as no ``[[rebuilt]]`` view is listed.
