ECO on the routed database
==========================

Run 06 ended with setup -105.6 ps at SS, hold -6.9 ps at FF, 56 to 125 pins over the slew limit, one port register 85.1 ps from the mean clock arrival, and no working ECO stage. This run takes run 06's routed database (``5_2_route.odb``, flow 0c8343c, RTL 94aab6b) through new attempts at the ECO stage. The stages ran at 6 or 8 threads in copies of the checkout under ``/var/cache``: run 07a with threshold swaps alone on run 06's wires, run 07b with edits, a new detailed route of the whole block and threshold swaps, and run 07c with run 07b's routes and the committed swap stage (``flow/eco.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_apply.tcl``).

Incremental routing of the touched nets (attempts 4 and 5)
----------------------------------------------------------

The detailed router routes every net that has route guides in the database, and keeps the wires of a net that has none. This was measured on run 06's database: with the wires of 8 nets taken away and the guides of every other net cleared, track assignment handled only those nets (``Done with 57 vertical wires ... 43 horizontal wires``); with every guide kept, it handled the whole block (``Done with 391170 vertical wires``). That explains attempt 1 of run 06, which kept every guide and so routed the whole block again.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 4: the wires of 8 nets taken away, every other net's guides cleared, ``detailed_route`` in a new session
     - the first two iterations each passed over the whole die (14 and 13 minutes, 27 GB), with 24 to 82 violations, and the third stopped: ``[ERROR DRT-1231] Pin u_ring_node.line_data\[0\]\[54\]$_DFF_P_/D does not have access point``, on a net that was not touched
   * - 5: the edits of run 07b (385 nets to route, the other 75,158 nets with their wires and without guides)
     - ``Completing 30% with 1732473 violations`` in the first iteration, 4,356,949 at its end, then ``Error: checkConnectivity break, net rd0_req_handle[5]``: a kept net, two pins and one wire, unchanged by the edits, which the router had ripped up beside a new cell and could not route again without guides

A kept net beside a new cell is ripped up by the router, and without guides it is left open. Routing only the touched nets is therefore not used. The edits are instead followed by a new detailed route of the whole block on its guides (run 07b).

Threshold swaps (run 07a)
-------------------------

Threshold flavours of a cell share its footprint and pin shapes, so a swap keeps every wire. The stage chooses the swaps in one session on parasitics extracted from the routed database (``flow/eco.tcl``) and makes them in a second session on a fresh copy of the database (``flow/eco_apply.tcl``), which checks each swap (same size, same pins, same place) and then that every routed net's wire is unchanged.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Estimate in the session
     - Extracted after the swaps
   * - 6: setup by ``repair_timing -sequence vt_swap`` (the resizer needs the global router open), slew and hold by the stage's own loops, with the typical corner loaded for hold
     - setup +10.3 ps at SS, hold +2.9 ps at FF
     - setup -31.5 ps at SS: the resizer timed the nets of its swaps on global routes, since opening the router drops their wires
   * - 7: setup by the stage's own loop (each failing endpoint's path traced back through the input of least slack, each cell on it made a flavour faster), no resizer and no global router; typical corner loaded
     - setup +5.1 ps, hold +2.9 ps
     - setup -34.2 ps at SS, on ``rd2_req_handle[1]`` to ``g_read[2].u_port.lookup_handle[1]``. The SDC counts port budgets from the mean clock arrival at the corners loaded, and with the typical corner loaded the hold swaps on the read request inputs looked free
   * - 8: as 7, with the slow and fast corners only, as in every other stage
     - setup +5.1 ps, hold +3.0 ps
     - setup +5.1 ps at SS, hold +3.0 ps at FF and +14.6 ps at SS

Attempt 8 made 281 swaps: 262 for setup in three rounds (64, 26 and 3 endpoints within 5 ps), 16 drivers of nets over the slew limit made faster (11 more drivers had no faster flavour), and 11 cells made slower for hold. ``5_3_eco_apply`` confirmed the wires of all 75,431 routed nets unchanged. Path reports (``get_property $path points``) crashed the session (signal 11 and 6 in ``PathExpanded::expand``) once cells had been swapped, so the loops read pin slacks and fan-in instead.

The swap list check was seen to fail on a spoiled list: a swap to a wider cell (``BUFx5_ASAP7_75t_L and BUFx6f_ASAP7_75t_L differ in size``) and a list naming the wrong present cell (``place23125 is BUFx5_ASAP7_75t_L, not BUFx4_ASAP7_75t_L``). The wire check first failed on every net because ``dbWire getLength`` returns a pointer in Tcl; it now compares each wire's data size and instruction count, and passed.

Edits and a new detailed route (run 07b)
----------------------------------------

The edit session (``flow/eco_edit.tcl``; run 07b ran the version of that time, which also listed the nets to route for attempt 5) timed the routed database on extracted parasitics and made four kinds of edit with the global router open:

- Port register clock. Sign-off's clocks check holds every register on a port path within 5% of the period (58.8 ps) of the mean clock arrival of those registers. The session finds them by query (registers reached from a data input, or reaching an output, through combinational cells only): 1,628 on ``core_clk``, as sign-off counts, with a mean late arrival of 731.0 ps at SS. ``u_check.g_port[0].stored_cell[224]`` arrived 94.6 ps after it, behind three repeaters that reach it 73 um from its group. It got a ``BUFx12f`` of its own, fed from ``clknet_0_u_check.g_port[0].cell_clk``, the upstream clock net whose arrival plus one buffer delay and the Elmore delay of the new wire came nearest the mean (estimate 10.7 ps before it), and the last repeater was removed. Only a register that its clock net serves alone is moved this way: a first version that also moved registers on shared leaf nets re-hung 33 registers, emptied a leaf buffer and cost 33 ps of hold.
- Slew and capacitance: ``repair_design`` found 70 violations and inserted 58 buffers in 67 nets and resized 17 cells.
- Setup: ``repair_timing -setup`` resized 49 cells (12 larger, 37 faster flavours) and swapped the inputs of 2; estimate +13.5 ps at SS.
- Hold: ``repair_timing -hold -hold_margin 8`` inserted 54 hold buffers; estimate +8.1 ps at FF.

171 cells were new, resized or moved (legalised with every other cell locked), and one was removed. Every wire was then taken away and the block routed again on its guides (``flow/eco_route.tcl``; run 07b ran the same ``detailed_route`` call from a scratch script without the stage's checks): 0 violations after 10 iterations (33,013, 9,804, 8,866, 645, 99, 11, 4, 3, 3, 0), 1 h 18 min at 8 threads, 29.0 GB at the peak.

The new routes read setup -46.3 ps at SS (TNS -0.24 ns) and hold -6.5 ps at FF. The swap stage then made 70 cells faster for setup (21 endpoints), 10 drivers faster for slew and 3 cells slower for hold: 82 swaps.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ``final_summary.rpt``)
     - Run 06
     - Run 07a
     - Run 07b
   * - setup WNS at SS (ps)
     - -105.6
     - +5.1
     - +10.5
   * - hold WNS at FF, at SS (ps)
     - -6.9, +14.6
     - +3.0, +14.6
     - +1.4, +15.7
   * - pins over a slew or capacitance limit at SS (``final_electrical.rpt``), worst slew (ps)
     - 131, 387.0
     - 93, 387.0
     - 22, 439.6
   * - worst port register offset from the mean at SS, by the stage's own count (ps)
     - 91.4
     - 91.4
     - 72.5
   * - macro input hold at FF (ps)
     - 5.0
     - 5.0
     - 5.3
   * - register insertion delay at SS, FF (ps)
     - 689.0, 405.9
     - 689.0, 405.9
     - 689.7, 406.0
   * - standard cells, hold buffers
     - 73,106, 4,921
     - 73,106, 4,921
     - 73,218, 4,975

The slew repair of the edit session timed its new buffers' nets without parasitics, since opening the global router drops their wires, and some of them now drive long wires: ``wire30034/Y`` drives 26.8 fF (limit 23.04) and its loads see 434 ps. The worst slews of run 07b are on those nets.

The swap stage with the hold sessions (run 07c)
-----------------------------------------------

Run 07a's sign-off found hold -6.3 ps at FF on ``rd0_req_valid`` to ``g_read[0].u_port.head[0]``, where the stage had read +3.0 ps with the slow and fast corners loaded together. The stage now ends with a hold pass in a session of its own for FF and one for TT (``flow/eco_hold.tcl``), which makes slower only cells with at least 40 ps of setup slack at SS as the main session listed them. On run 07b's routes the FF session read +1.4 ps alone as well, and made one swap; the TT session read +3.5 ps and made none. So loading one corner does not reproduce sign-off's hold on that input here, and its cause is not found. The full sign-off run on run 07c (``signoff run --record -j 4``, its views in a copy of ``release/``) gave SIGNOFF OPEN with 26 checks passing, as run 07b: hold -7.5 ps at FF on 6 endpoints (``rd1_req_valid`` to ``g_read[1].u_port.spare[1]``) with TT passing, and electrical and clocks as in run 07b. Release 1.1 and ``runs/signoff.csv`` stay with run 07b.

Sign-off and release 1.1
------------------------

``signoff run signoff/erica_pb.toml --record -j 6`` on run 07b, with its views copied into ``release/``, which now hold them as release 1.1, and its figures in ``runs/signoff.csv``:

.. code-block:: text

    OPEN  electrical   5 of 13 items passed
            fail slew/func/SS: 20 pins over; worst _061475_/B 0.4396 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst wire30034/Y 26.71 fF (at most 23.04)
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.00979 ns (at least 0), rd1_req_valid to g_read[1].u_port.spare[1]$_DFF_P_/D; 10 of 19633 endpoints miss
            fail hold/func/TT: -0.002644 ns (at least 0), rd1_req_valid to g_read[1].u_port.spare[1]$_DFF_P_/D; 1 of 19633 endpoints miss
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.068059 ns (at most 0.0588), u_check.g_port[0].stored_cell[232]$_DFF_P_/CLK at 0.7578, mean 0.6897; 3 of 1628 port registers over
    figures: ... cell_area_um2=8725.1 wire_length_um=9.8448e+05 power_mw=108.89 setup_slack_ns=0.011177 hold_slack_ns=-0.00979 ...
    SIGNOFF OPEN erica_pb (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every setup item passes, and DRC (on 75 of the die's 374 windows, as the run draws them), LVS, routing, equivalence, gate-level simulation, IR drop, power, crossings, coverage, mutants and rebuilt pass. The same run on run 07a (threshold swaps only) gave setup passing too, hold -6.3 ps at FF on ``rd0_req_valid`` to ``g_read[0].u_port.head[0]`` (6 endpoints) and -0.05 ps at TT, 76 pins over the slew limit at SS, and run 06's port register still at 85.1 ps.

Sign-off's hold path on run 07b counts the input's budget from ``u_matcher.taken[0]``, whose clock arrives at 381.1 ps at FF; the flow's session, with the same SDC and one corner loaded, counts it from a register at 393.4 ps, and reads +4.8 ps on the same path. The reference register is chosen by the SDC's ``at_mean_arrival`` in each session, and the two sessions choose differently. Why was not found.

Hold on input ports with a margin (run 07d)
-------------------------------------------

``flow/eco_hold.tcl`` now holds register inputs on paths from an input port to 15 ps of hold slack at FF and TT, and 3 ps elsewhere. Run 07d took run 07b's routes through the committed swap stage again with it: the FF session brought 27 such inputs down to 9, which kept less than 15 ps because every cell before them that may be slowed had been slowed once; the TT session made 3 cells slower. 113 swaps in all; the flow's timing read setup +8.8 ps at SS and hold +1.4 ps at FF and +15.7 ps at SS. Its first pass stopped in ``flow/eco_apply.tcl``: ``the swap list names u_write.spare[124]$_DFF_P_, which is not in the database``, since the hold session wrote the timer's name of an instance where the list holds the database's, with escaped brackets. The hold session now writes the database's name.

``signoff run --only slack,clocks,electrical`` on run 07d:

.. code-block:: text

    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.004362 ns (at least 0), rd1_req_handle[1] to g_read[1].u_port.spare[4]$_DFFE_PP_/D; 2 of 19633 endpoints miss
            fail hold/shift/FF: the same path
    OPEN  electrical   5 of 13 items passed
    OPEN  clocks       15 of 16 items passed   (the same three port registers as run 07b)
    figures: period_ns=1.176 setup_slack_ns=0.011177 hold_slack_ns=-0.004362

Hold at TT passes, and at FF two endpoints miss by 4.4 ps (run 07b: ten by 9.8 ps). Run 07d had no full sign-off and is not the release.

What was not done or not checked
--------------------------------

- No run went from a clean checkout through the ECO stage by one ``make signoff``. Runs 07a to 07d are stage by stage from run 06's routed database, and none ran a release check (``signoff run --release``); run 07b's edit session ran the script of its time, which also wrote the list of nets for attempt 5, and its detailed route ran from a scratch script with the same ``detailed_route`` call as ``flow/eco_route.tcl``, without the stage's checks.
- The own checks of the Makefile's ``own-checks`` ran by hand on runs 07b and 07c (reset, scan shift through all chains, cell list, layout, abstract at SS and FF), since those runs' stamps are not current for ``make``: all passed. The hand-off checks on their bad inputs (``test-handoff-checks``) were not rerun after run 06.
- ``doc/pin_order.csv``, ``doc/integration_figures.rst``, ``doc/cell_list_figures.rst`` and ``doc/abstract_timing.rst`` still hold run 06's figures; ``make handoff-docs`` was not run on run 07b.
- The layout picture in the README is run 07b's, drawn by ``scripts/block_picture.sh``.
- The eco_apply wire check was not seen to fail on a spoiled database; it failed, wrongly, on every net while it compared ``getLength`` pointers, and was then corrected.
