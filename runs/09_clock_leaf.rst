Port-register clock leaves, and the release rebuilt from a clean checkout
=========================================================================

Release 1.2 (run 08c) failed one sign-off item: 9 register clock pins over the 60 ps clock-pin slew limit at TT, the worst 129.5 ps at ``u_check.g_port[0].stored_cell[232]`` (``runs/08_eco_order.rst``). This record gives the moved port registers a buffer of their own at their cluster (run 09a, on run 06's routed database, as runs 08b and 08c were), and then rebuilds the release from a clean clone of the repository by make (run 09b).

Run 09a was built stage by stage in a copy of the checkout under ``/var/cache``, from the committed scripts, with the thread counts that make uses (8 for every stage after the tree, 4 for the views). Run 09b was built by make in a clean clone whose ``build/`` started empty, up to detailed routing. Run 09c is one ``make signoff`` in another clean clone, from synthesis to the own checks.

The cause and the change
------------------------

The ECO edit stage (``flow/eco_edit.tcl``) moves each port register whose clock arrives later than 16 ps inside sign-off's port-skew limit (58.8 ps from the mean) onto an earlier upstream clock net. Run 08c gave the registers fed from one upstream net one ``BUFx12f``, placed at that net's driver so that the upstream net gains only one load and a short stub (run 08b had shown what more load there does). That buffer then reached its 9 registers over one long wire: 129.5 ps of slew at TT.

Commit 6e585bd keeps the buffer at the driver and hangs the registers on a second buffer (``BUFx8``, a cell of the tree's own list) at the centre of each cluster of them, a cluster being the registers within 20 um (x plus y) of its first one. The long wire now has one load, a buffer input, and each register sees a short wire from a buffer beside it. The choice of upstream net adds 20 ps for the second buffer to its estimate. At its end the stage now reports each moved register's clock arrival against the mean (sign-off's measure, ``::clock_arrival::measure``) and its clock-pin slew, on placement estimates.

Run 09a: the ECO stage with the cluster buffers
-----------------------------------------------

Run 06's routed database (``5_2_route.odb``, flow 0c8343c, RTL 94aab6b) through the ECO stage of commit 6e585bd:

- Edit stage: 17 port registers moved (9 of ``u_check.g_port[0]``, 8 of ``u_check.g_port[1]``), now behind 3 buffers at upstream drivers and 5 at the registers; with the 20 ps added, the estimates chose ``clknet_0_u_check.g_port[0].cell_clk`` for 4 of ``u_check.g_port[0]``'s registers, where run 08c had chosen the leaf net below it for all 9. The cluster buffers sit 12.2 to 105.7 um from the buffer at the driver:

  .. code-block:: text

      clk_port_leaf30018 at (141.7, 116.6) um drives 5 registers, 50.9 um from clk_port30017
      clk_port_leaf30020 at (145.1, 149.2) um drives 8 registers, 12.2 um from clk_port30019
      clk_port_leaf30022 at (134.0, 67.9) um drives 1 registers, 105.7 um from clk_port30021
      clk_port_leaf30023 at (140.9, 96.9) um drives 2 registers, 69.7 um from clk_port30021
      clk_port_leaf30024 at (153.1, 70.3) um drives 1 registers, 86.5 um from clk_port30021

  On placement estimates at the end of the stage the moved registers' clock slew is 16.0 to 23.5 ps (the larger of the two corners, SS). Their arrivals are +31.1 to +40.8 ps from the mean at SS for ``u_check.g_port[0]`` and -6.3 to -7.3 ps for ``u_check.g_port[1]``: the estimate was right within 1 ps for the short wire (12 um) and 21 to 51 ps early for the long ones, since it counts one buffer delay for two buffers and a long wire. Slew repair, setup and hold repair and the second slew repair on placement estimates did as in run 08c (86 buffers inserted and 17 cells resized; 31 cells resized and 67 hold buffers; 92 buffers in 52 nets and 23 cells resized). On placement estimates at the end: setup -18.2 ps at SS, hold +1.1 ps at SS and -7.9 ps at FF (run 08c: -3.1 ps at SS and -7.9 ps at FF).
- Detailed route of the whole block on the guides: 0 violations after 8 iterations (33,559, 10,517, 9,460, 716, 106, 4, 4, 0), 1 h 25 min at 8 threads with other runs beside it, 29.5 GB peak.
- Swap stage: setup -31.9 ps at SS and hold -5.5 ps at FF with both corners loaded; 45 swaps in the main session (setup +13.0 ps), 27 cells made slower at FF alone in three rounds and ``clkbuf_leaf_8_u_write.spare_clk`` made SLVT (``u_write.spare[170]/D`` -0.5 to +2.3 ps), none at TT (+11.8 ps) and none for setup at SS alone (+13.0 ps): 73 swaps, every routed wire unchanged.
- Final report (``final_summary.rpt``, SPEF before SDC): setup +13.0 ps at SS, hold +9.9 ps at SS and +2.2 ps at FF, macro data inputs 12.1 ps at FF, no pin over a slew or capacitance limit, port registers within 45.1 ps of the mean at SS and 27.8 ps at FF, 73,356 standard cells with 4,988 hold buffers and 817 clock tree cells. Register insertion delay 688.8 ps at SS and 405.6 ps at FF.

Sign-off of run 09a and release 1.3
-----------------------------------

Run 09a's views were copied into ``release/``, the row ``erica_pb:clocks`` was taken out of ``signoff/pending``, and ``signoff run signoff/erica_pb.toml --record -j 6`` ran on it, beside run 09b's detailed route (1 h 30 min):

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 44.339 ps (at most 60), u_alloc.free_rows[0][335]$_SDFF_PN1_/CLK; 0 of 8626 pins over
            port_skew/func/SS/core_clk: 0.043668 ns (at most 0.0588), u_check.g_port[1].stored_cell[205]$_DFF_P_/CLK; 0 of 1628 over
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed   (the deck ran on 75 of the die's 374 windows)
    figures: ... cell_area_um2=8737.8 wire_length_um=9.8412e+05 power_mw=108.9 period_ns=1.176 setup_slack_ns=0.013039 hold_slack_ns=0.001436 ...
    SIGNOFF PASS erica_pb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst clock-pin slew at TT is now 44.3 ps on a register that the ECO did not move (run 08c: 129.5 ps), and the worst port register lies 43.7 ps from the mean at SS, an early one that the ECO leaves alone. Setup is +13.0 ps at SS (``u_crossbar.g_port[2].stage_row[99]`` to ``u_check.backlog[5][1]``) and hold +1.4 ps at FF (``wr_cell[163]`` to ``u_write.spare[170]``), where the flow's final report read +2.2 ps: the one item where the two differ, by 0.8 ps. Every other check passes too: LVS, routing, equivalence, gate-level simulation, IR drop (1.93% on VDD), power (108.9 mW at TT on the ``workload`` run), crossings, coverage, mutants and rebuilt. ``runs/signoff.csv`` holds the figures of this run.

The own checks (reset, scan shift through every chain, cell list with SLVT at 13.9%, layout and pin sides, abstracts against the block) passed on run 09a, and the hand-off checks failed on their bad inputs as they must (``abstract_spoiled``, ``pin_order_bad``, ``standalone_sdc_bad``). ``doc/pin_order.csv`` and the figure tables in ``doc/`` were regenerated from run 09a by the recipe of ``make handoff-docs``, run by hand in the run's copy of the checkout. The layout picture in the README is run 09a's, drawn by ``scripts/block_picture.sh``. These views, figures and tables are release 1.3.

Run 09b: the release rebuilt by make from a clean clone
-------------------------------------------------------

A clean clone of commit 5db1aee (``git clone``, ``build/`` a link to an empty folder under ``/var/cache``, an empty ``HOME``) was built by make in steps, so that its detailed route would not run beside run 09a's (each takes about 27 GB):

- ``make cts`` (synthesis, floorplan, pins, power grid, scan, placement, clock trees): ``3_place.odb``, ``4_cts.odb`` and the scan stage's and floorplan's databases have the MD5 checksums of run 06's files (its synthesis netlist differs only in the ``src`` attributes, which name the checkout's folder). Commit 5db1aee had first put ``flow/cts.tcl`` and ``flow/route.tcl`` back to run 06's order (the SDC before the placement estimates), since their reversal in commit 8212470 had never been run and a clean checkout must rebuild the database that the release is built on.
- ``make route`` stopped at the routing stage's gate: ``Error: route.tcl, 251 timing is not near closure at global route (setup -101.8 ps, hold 9.8 ps)``, as run 06 had read. Run 06 was routed with ``ROUTE_MISSED_TIMING=1``, and so is the release: ``make route ROUTE_MISSED_TIMING=1`` then gave a ``5_2_route.odb`` with the MD5 checksum of run 06's (0 violations after 10 iterations: 32,807, 9,946, 8,822, 565, 81, 10, 9, 2, 2, 0, as in run 06). The global routes' database (``5_1_grt.odb``) differs from run 06's file in its bytes, but a dump of every instance (master, location, orientation, status) and every net's route guides is the same for both.
- The release commit was then pulled into the clone (it changes ``flow/eco_edit.tcl`` among the stage inputs, and documents, views and records otherwise) and ``make signoff ROUTE_MISSED_TIMING=1`` started there: the ECO stage, fill, report, views, the whole sign-off and the own checks.

That run was still in its ECO route when the machine it ran on was replaced, and it ended there with no result.

Run 09c: one make signoff from a clean checkout
-----------------------------------------------

A clean clone of commit 906be38 (``build/`` a link to an empty folder under ``/var/cache``, an empty ``HOME``, only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment) ran ``make signoff ROUTE_MISSED_TIMING=1`` once, from synthesis to the own checks, in 4 h 28 min with nothing else beside it after the first 35 minutes (a CI dry run). Make exited with 0.

- Every database up to the ECO matched run 09a: ``5_2_route.odb`` has run 06's MD5 checksum (``ddda6860``), the edit stage moved the same 17 registers behind the same 8 buffers and ended at setup -18.2 ps at SS and hold -7.9 ps at FF on placement estimates, the ECO's detailed route took the same 8 iterations to 0 violations (33,559 at the first), and the swap stage made the same 73 swaps.
- The final report gives run 09a's figures: setup +13.0 ps at SS, hold +9.9 ps at SS and +2.2 ps at FF, macro input hold 12.1 ps at FF, insertion delay 688.8 ps at SS and 405.6 ps at FF, 73,356 standard cells with 4,988 hold buffers and 817 clock tree cells.
- The views that make wrote (LEF, Liberty at SS and FF, the two standalone SDCs) are byte for byte those in ``release/``.

Its sign-off run (``signoff run signoff/erica_pb.toml``, started by make):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1017 s
    PASS  gatesim      24 of 24 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  clocks       16 of 16 items passed, 1552 s
    PASS  routing      6 of 6 items passed, 1920 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=8737.8 wire_length_um=9.8412e+05 power_mw=108.9 period_ns=1.176 setup_slack_ns=0.013039 hold_slack_ns=0.001436 ...
    SIGNOFF PASS erica_pb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check held the run to ``runs/signoff.csv`` (run 09a's figures) and passed on all 19 items; setup (+13.0 ps at SS) and hold (+1.4 ps at FF) equal run 09a's to the last digit reported (0.013039 and 0.001436 ns). The lock check found no locked limits beside the clone and was not applicable there; in the project's working checkout, ``signoff run signoff/erica_pb.toml --only lock`` passes (2 of 2 items). The own checks then passed: ``XCHECK PASS``, ``SCAN PASS`` (chains of 1,207 or 1,208 flops and 171), ``check_cell_list: PASS``, ``check_floorplan: PASS`` on the routed layout, ``check_abstract: PASS``, and the hand-off checks caught their three bad inputs. Make printed ``OWN CHECKS PASS``.

This is the sign-off of release 1.3 from a clean checkout.

Clock tree insertion delay: a third attempt
-------------------------------------------

The targets of ``doc/spec.rst`` (Clock tree targets) are 500 ps at SS and 250 ps at FF; run 09a has 688.8 and 405.6 ps. Two attempts are in ``runs/06_match_loop_closure.rst``: the gates built at x4 (groups balanced at 666 to 691 ps on the tree stage's estimates, about 55 ps earlier, stopped before its timing repair) and one tree through the gates (stopped on the macro branch). Neither went into the flow.

On run 06's placed database, the large clock gates sit far from the registers that they gate, near their enable logic: ``u_check.g_port[0].u_cell_gate`` at (122, 64) um, its 248 registers centred at (154, 172); the four ``u_crossbar`` row gates at about (108, 63), their 256 registers each centred 25 to 90 um north-east. Their enables keep 355 to 996 ps of setup slack on placement estimates. The third attempt moved every gate with 100 registers or more and at least 300 ps of enable slack to the centre of its registers (9 gates; the ``u_write`` head and spare gates, with 215 to 228 ps, lost it all when moved in a first try and stayed), legalised, and ran ``flow/cts.tcl`` on it up to its tree report, at 4 threads (scripts under ``/var/cache/erica_pb/ctsx``, not committed). The enables kept 181 to 883 ps. The groups' mean arrivals at SS before the balance, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Groups
     - run 06's tree
     - gates at their registers
   * - zone groups (spine, west, east)
     - 372 to 432 ps
     - 389 to 493 ps
   * - latest gated groups (gates 7, 1, 11)
     - 626, 541, 570 ps
     - 635, 632, 600 ps
   * - all groups after the balance and the macro lead
     - about 730 ps, macro lead 78.8 ps at FF
     - 851 to 876 ps, macro lead 134.6 ps at FF (target 45 to 80)

The latest gated group came no earlier: what the gate's own tree saved, the longer run from the root at the south edge to the gate cost again, through the trunk's repeaters every 40 um. Every group then balanced about 130 ps later than run 06's, and the macro lead went past its target. The attempt is not in the flow. Three attempts have now left the insertion delay over its targets; the best figure remains run 09a's (688.8 ps at SS, 405.6 ps at FF), and ``signoff/pending`` keeps the row with that cause: the latest groups, gated or not, are those farthest from the root, and the balance brings every group to them.

What was not done
-----------------

No ``signoff run --release``. The clock tree's insertion delay targets are still missed (688.8 ps at SS and 405.6 ps at FF against 500 and 250). The estimate of the edit stage's choice of upstream net is 21 to 51 ps early where the cluster buffer sits 50 to 106 um from the driver; the moved registers still land within the limit (the worst port register at SS is an unmoved early one), but the model is not calibrated. Hold at FF keeps 1.4 ps on sign-off's timing.
