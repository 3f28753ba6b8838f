ECO sessions that time the port budgets as sign-off does
========================================================

Run 07 left three sign-off items open on release 1.1 (run 07b): hold on input-port paths at FF, 20 pins over the slew limit and 2 over their capacitance limit, and three port registers' clock skew. This record finds the cause of the first, which also explains why the flow read +1.4 ps of hold where sign-off read -9.8 ps, and takes run 06's routed database (``5_2_route.odb``, flow 0c8343c, RTL 94aab6b) through the ECO stage again with the fixes (runs 08b and 08c). The stages ran at 4 threads (8 for the detailed route) in copies of the checkout under ``/var/cache``, from the committed scripts of their time.

The reference register of the port budgets
------------------------------------------

The SDC counts the port budgets from the register nearest the mean clock arrival (``at_mean_arrival`` of the sign-off command's SDC helper), and that register is chosen when the SDC is read. Sign-off's timing session reads the SPEF and then the SDC. Every ECO session read the SDC first, so the choice was made on arrivals without any wire. Run 07d's final database, timed at FF alone with the same SDC:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register (``core_clk``)
     - Hold WNS at FF
   * - sign-off's SPEF, then the SDC (sign-off's order)
     - ``u_matcher.taken[0]``
     - -4.36 ps, ``g_read[1].u_port.spare[4]/D``
   * - the flow's own extraction, then the SDC
     - ``u_matcher.taken[0]``
     - -4.36 ps, the same endpoint
   * - the SDC, then sign-off's SPEF (the ECO's order)
     - ``g_read[3].u_port.head[1]``
     - +1.37 ps

So the flow's extraction agrees with sign-off's, and the order alone made the 12 ps between the two reference registers that run 07 could not explain. The mean itself (406.0 ps at FF) is the same in all three. ``flow/eco_edit.tcl``, ``flow/eco.tcl`` and ``flow/eco_hold.tcl`` now read the SPEF before the SDC, and so do the extracted branch of ``flow/report.tcl`` and the timing views of ``flow/views.tcl`` (commit 429095f and the commit of this record). ``flow/cts.tcl`` and ``flow/route.tcl`` now make placement estimates before they read the SDC; those two changes were not run in this session.

Run 08a: the swap stage alone, in sign-off's order
--------------------------------------------------

Run 07b's ECO routes (``5_3_eco_route.odb``) went through the committed swap stage with the new order: 111 swaps in the main session (setup +11.2 ps at SS), then the FF hold session, which now saw what sign-off sees. It read -4.4 ps at FF alone and made 84 cells slower in six rounds (39, 19, 6, 10, 9 and 1), after which 70 register inputs stayed within its margins (3 ps, or 15 ps from an input port) with no cell before them left to slow: -4.3 ps. The TT session read +8.6 ps and made none. ``signoff run --only slack,clocks,electrical`` gave hold -5.6 ps at FF on 4 endpoints (``rd1_req_handle[1]`` to ``g_read[1].u_port.spare[4]``), setup passing, and electrical and clocks as in run 07b. Threshold swaps alone can't give these paths their last 6 ps: they need hold buffers, which only the edit stage places.

The flow's final report (``final_summary.rpt``, then still with the SDC first) read setup -20.0 ps at SS on run 08a, where the stage and sign-off read +11.2 ps: the same cause on the output side.

The edit stage (run 08b)
------------------------

Port registers. Sign-off measures each register's clock arrival midway between its early and late latency, and holds the registers on port paths within 5% of the period (58.8 ps) of the mean of all the clock's registers, at each corner. The edit stage now takes the same measure from the SDC helper (``::clock_arrival::measure``). On run 06's database it found the port registers from -42.7 to +85.1 ps of the mean at SS. Run 07b's ECO had left the registers of ``u_check.g_port[0]``'s late leaf 7 to 14 ps later than this measure found before its edits (``stored_cell[227]`` 49.3 to 62.7 ps, ``stored_cell[240]`` 48.6 to 62.0 ps, by this measure on run 06 and on run 08a's final database), so the stage now moves every port register later than 16 ps inside the limit, on a shared leaf net too: 17 registers (9 of ``u_check.g_port[0]``, 8 of ``u_check.g_port[1]``), each with a ``BUFx12f`` of its own fed from the upstream clock net whose estimate came nearest the mean (estimates -12.0 to +17.4 ps). Two repeaters left without a load were removed.

Slew. The resizer times the nets that it makes with no wire (``EST-0027 no estimated parasitics. Using wire load models``), which is how run 07b's repeaters came to drive 26.7 fF. Three ways to give those nets a wire were tried on run 06's database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - placement estimates made before the edits, the SPEF read over them, so that the resizer estimates each net it changes
     - ``repair_design`` ran, and ``repair_timing -setup`` then stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``; the same with the shared-leaf moves left out
   * - after the edits, every net on global-route parasitics and ``repair_design`` again
     - global-route parasitics read hold -119.8 ps at SS and -76.8 ps at FF where extraction read +12.2 and +8.1, and ``repair_design`` stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes``
   * - after the edits, placement estimates, the SPEF read again over them, ``repair_design`` again
     - the old SPEF still holds the whole wire of each net that a new buffer split; the second repair changed 11 cells, left the same 9 pins over the limit and read setup -158.0 ps
   * - after the edits, every net on placement estimates (``flow/wire_rc.tcl``) and ``repair_design -slew_margin 20 -cap_margin 20`` (kept)
     - 65 slew violations found, 23 cells resized and 92 buffers inserted in 52 nets; no pin over the limits on the estimates afterwards

The 20% margin is what run 07b's new repeater nets needed: placement estimates read ``wire30034``'s net at about 21.8 fF, extraction at 26.7 fF.

Setup and hold are repaired before the second slew repair, on extracted parasitics, with the budgets in sign-off's order: setup +16.2 ps at SS, hold +12.2 ps at SS and +8.1 ps at FF after the edits, with their new nets still without wires. On placement estimates of every net the block read hold -41.3 ps at FF at the end, on registers of ``u_check.g_port[0]``'s late leaf, since the estimates put that leaf about 80 ps after the mean; with the extracted parasitics read over the old nets and estimates on the new ones, the worst was +2.0 ps.

Run 08b: the first edit stage with one buffer a register
---------------------------------------------------------

The edits above, on run 06's database, then the ECO's full detailed route (0 violations after 8 iterations: 27,819, 10,035, 9,370, 649, 55, 4, 4, 0; 1 h 14 min at 8 threads, 28.7 GB), the swap stage, fill and the final report. The swap stage read setup -24.7 ps at SS and hold -41.3 ps at FF on the new routes, found no driver over a slew or capacitance limit, and made 126 swaps in its main session (setup +6.5 ps) and 102 more in its FF hold session, which held the macro data inputs to 12 ps and ran out of cells to slow on 76 register inputs. ``signoff run --only slack,clocks,electrical``:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row erica_pb:electrical: remove the row
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.026153 ns (at least 0), u_crossbar.g_port[0].stage_row[190]$_DFF_P_/QN to u_check.g_port[0].stored_cell[190]$_DFF_P_/D; 20 of 19633 endpoints miss
            fail hold/func/TT: -0.002179 ns (at least 0), the same path; 1 of 19633 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.075161 ns (at most 0.0588), u_check.g_port[1].stored_cell[31]$_DFF_P_/CLK at 0.7647, mean 0.6896; 29 of 1628 port registers over
            fail port_skew/func/TT/core_clk: 0.06116 ns (at most 0.0588), u_check.g_port[0].stored_cell[231]$_DFF_P_/CLK; 2 of 1628 port registers over
    figures: period_ns=1.176 setup_slack_ns=0.006557 hold_slack_ns=-0.026153

Every slew and capacitance item passes: the second slew repair closed them. No input-port path misses hold any more, and the flow's own final report now reads what sign-off reads (hold -26.2 ps at FF against -26.153; setup +6.6 ps against +6.557). The macro data inputs keep 12.1 ps of hold at FF (run 07b: 5.3 ps).

The hold misses and the new port skew have one cause, which the hold path shows: the 9 new buffers and their wires on ``clknet_1_0__leaf_u_check.g_port[0].cell_clk`` load its driver (``clkbuf_1_0__f_u_check.g_port[0].cell_clk``, now 15 loads) with 62 fF, the leaf buffer after it (``clkbuf_leaf_11_u_check.g_port[0].cell_clk``) takes 84 ps, and the registers left on that leaf capture about 60 ps later than before, 41 ps after data launched from ``u_crossbar.g_port[0].stage_row[190]``. The 8 buffers on ``net24601`` did the same to ``u_check.g_port[1]``'s other registers (``stored_cell[31]`` 75.2 ps from the mean). The edit session did not see it, since the new wires had no parasitics there. Placement estimates of every net did: they read -41.3 ps at FF, the figure that extraction gave after routing. So the stage now gives the registers fed from one upstream net one buffer between them, placed at that net's driver (run 08c). A version with one buffer for each pair of old and upstream net, at the registers, read -20.1 ps on placement estimates and was not routed; the kept version read -7.9 ps.

Run 08c: one buffer for each upstream net, and the swap sessions at one corner each
-----------------------------------------------------------------------------------

The same edits with the grouped clock buffers: 17 port registers moved behind 2 new ``BUFx12f`` (9 of ``u_check.g_port[0]`` from ``clknet_1_0__leaf_u_check.g_port[0].cell_clk``, 8 of ``u_check.g_port[1]`` from ``net24601``), three repeaters left without a load removed; ``repair_design`` inserted 86 buffers and resized 17 cells, ``repair_timing`` resized 31 cells and inserted 67 hold buffers, and the second slew repair on placement estimates inserted 92 buffers in 52 nets and resized 23 cells. The detailed route ended with 0 violations after 8 iterations (27,798, 9,601, 9,138, 684, 41, 7, 7, 0; 1 h 14 min at 8 threads, 28.6 GB).

On the new routes the swap stage read setup -22.8 ps at SS and hold -7.2 ps at FF with both corners loaded, and no driver over a slew or capacitance limit. Its first pass, with the committed hold session of that time (15 ps of margin on input-port paths, each cell slowed by up to two flavours), left hold at FF alone at -0.7 ps on ``wr_cell[163]`` to ``u_write.spare[170]`` (both cells before it already RVT hold buffers), and timed at SS alone the final database read setup -10.3 ps on ``rd0_req_handle`` to ``g_read[0].u_port.lookup_handle[6]``: the hold swaps had slowed several cells of one input path, each within its own 40 ps of setup slack. The stage was changed and run again on the same routes (commit eb2df9a):

- ``flow/eco_hold.tcl`` holds input-port paths to 3 ps like the others (the 15 ps margin stood for the reference mismatch that this record explains), slows a cell once, and makes the clock buffer of a capture register faster when no data cell is left and no hold slack at its corner ends lower;
- ``flow/eco_setup.tcl``, a last session at SS alone, makes the cells on each path within 5 ps of setup a flavour faster.

The second pass: 37 swaps in the main session (setup +9.4 ps, hold +0.4 ps at FF with both corners), 34 cells slowed at FF alone and ``clkbuf_leaf_8_u_write.spare_clk`` made SLVT (``u_write.spare[170]/D`` -0.7 to +2.2 ps; hold +0.5 ps at FF alone), none at TT (+11.9 ps), and none for setup at SS alone (+9.4 ps). 72 swaps in all, and every routed net's wire unchanged. The final report (``final_summary.rpt``, both corners, SPEF before SDC): setup +9.4 ps at SS, hold +5.4 ps at SS and +0.5 ps at FF, macro data inputs 12.1 ps at FF, no pin over a slew or capacitance limit (``final_electrical.rpt``), 73,350 standard cells with 4,988 hold buffers and 811 clock tree cells. Sign-off's port-register measure, taken with the SDC helper on the final database and its extraction, put every port register within 43.9 ps of the mean at SS and 34.3 ps at TT.

Sign-off of run 08c and release 1.2
-----------------------------------

The views of run 08c were copied into ``release/``, and ``signoff run signoff/erica_pb.toml --record -j 12`` ran on it (a first run without the copy failed ``rebuilt`` on release 1.1's views and was stopped):

.. code-block:: text

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 129.51 ps (at most 60), u_check.g_port[0].stored_cell[232]$_DFF_P_/CLK; 9 of 8626 pins over
            fail slew/shift/TT: the same
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed   (the deck ran on 75 of the die's 374 windows)
    figures: ... cell_area_um2=8736.7 wire_length_um=9.8389e+05 power_mw=108.89 period_ns=1.176 setup_slack_ns=0.009442 hold_slack_ns=0.000547 ...
    SIGNOFF FAIL erica_pb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every slack, electrical and port-skew item passes, and so do DRC, LVS, routing, equivalence, gate-level simulation, IR drop, power, crossings, coverage, mutants and rebuilt; sign-off's setup (+9.4 ps) and hold (+0.5 ps) equal the flow's final report. The one failing item is the clock-pin slew at TT: ``stored_cell[232]`` is one of the 9 port registers of ``u_check.g_port[0]`` that now hang on one ``BUFx12f`` placed at the upstream net's driver, which reaches them over one long wire. The other 8 pins over the limit were not read from the report. The row ``erica_pb:clocks`` was added to ``signoff/pending`` after this run. The next step is a repeater at the registers fed from the buffer at the driver, which needs the edit stage and a new detailed route again.

The own checks (reset, scan shift through every chain, cell list, layout, abstracts) passed on run 08c, and the hand-off checks failed on their bad inputs as they must (``abstract_spoiled``, ``pin_order_bad``, ``standalone_sdc_bad``). ``doc/pin_order.csv`` and the figure tables in ``doc/`` were regenerated from run 08c by the recipe of ``make handoff-docs``, run by hand in the run's copy of the checkout (its make targets would have rebuilt the stages there). The layout picture in the README is run 08c's, drawn by ``scripts/block_picture.sh``.

What was not done: no ``make signoff`` from a clean checkout; no ``signoff run --release``; the placement estimates ahead of the SDC in ``flow/cts.tcl`` and ``flow/route.tcl`` were not run; the clock tree's insertion delay targets are unchanged.
