Clock tree targets: group spread and match loop skew
====================================================

``doc/spec.rst`` (Clock tree targets) sets five targets for ``core_clk`` on the routed database with extracted parasitics. The final report gave three of them (insertion delay, macro branch lead, macro input hold). The spread of the register groups' mean arrivals (at most 20 ps at SS) and the launch to capture skew inside the match loop (at most 25 ps at SS) had no measurement. This record measures both on release 1.3's database. Both are missed, and nothing in the layout was changed.

How they are measured
---------------------

``scripts/clock_targets.tcl`` (``make clock-targets``, part of ``make own-checks``) loads the final database, the SS libraries alone, the hand-off SPEF at SS and the SDC in functional mode, with propagated clocks. Every figure is the late clock arrival at a register's clock pin, with the 5% late derate on every stage, as the tree and routing stages balance and as sign-off's port skew counts.

- A register group is the set of registers whose clock path passes one group entry of the tree stage (``clk_*_entry``): the west, spine and east zones and the 15 clock gates, 8,455 registers in 18 groups. The spread is the latest group mean less the earliest.
- The match loop is the register fence of ``flow/loop.tcl`` (1,287 registers). A pair is a loop register whose output reaches the ``D`` pin of a loop flop or the enable of a loop clock gate, found from the fanin of every such pin (114,090 pairs). The skew of a pair is the launch arrival less the capture arrival. A clock gate captures at its own clock pin.

The script stops with an error on a database without detailed routing, on a driver with a load and no parasitics in the SPEF (the 40 unused directory read-data outputs drive nothing and are passed over), on a register below no group entry, on fewer than 100 loop registers and on a loop with no pair. ``make test`` runs it on the placed database and expects it to fail with ``has no detailed routing``. It did in CI dry run ci20 on commit 12894ef. On the final database with a copy of the SPEF that lacks its first three nets, it stopped with ``3 loaded drivers and 0 partially have no parasitics``.

The database (run 10)
---------------------

The machine had been replaced, so the release database was rebuilt by ``make finish views ROUTE_MISSED_TIMING=1`` in the working checkout at commit 740000c, with ``build/`` a link to an empty folder under ``/var/cache``, in 2 h 59 min. No flow input has changed since commit 906be38.

- ``5_2_route.odb`` has run 06's MD5 checksum (``ddda6860``), and the ECO edit stage ended at setup -18.2 ps at SS and hold -7.9 ps at FF on placement estimates, as in runs 09a and 09c.
- The final report gives run 09a's figures: setup +13.0 ps at SS, hold +9.9 ps at SS and +2.2 ps at FF, insertion delay 688.8 ps at SS and 405.6 ps at FF, 73,356 standard cells.
- The LEF, the Liberty at SS and FF and the two standalone SDCs are byte for byte those in ``release/``.

A second make was started by mistake in the same build folder after the views were written. It redid synthesis to the tree stage and was stopped in global routing. It rewrote the databases up to ``4_cts.odb`` and the stamps of the routing, ECO and finish stages, which were put back to their content. The routed, ECO and final databases and the views kept their dates, and the views were compared with ``release/`` after it.

Results
-------

``build/checks/clock_targets.rpt``:

.. code-block:: text

    core_clk register groups, mean clock arrival at SS (ps, late), on build/views/erica_pb_slow.spef
      clk_spine_entry24562           1728 registers    739.7
      clk_west_entry24563            1906 registers    733.9
      clk_east_entry24564            1917 registers    738.6
      clk_gate12_entry24576            28 registers    713.3
      clk_gate8_entry24572            248 registers    716.8
      clk_gate4_entry24568            256 registers    699.7
      ...
    group spread 40.0 ps, target at most 20.0 ps: missed

    match loop: 1287 registers, 114090 register pairs joined by a data path
    worst launch to capture skew 140.2 ps (g_read[3].u_port.replay_ready$_SDFF_PN0_ to g_read[3].u_port.u_match_gate.u_icg), target at most 25.0 ps: missed
    worst between flops 66.5 ps (g_read[3].u_port.retry_bank[6]$_SDFFCE_PP0P_ to g_read[0].u_port.candidate[38]$_DFF_P_)
    pairs over 25 ps: 14351 (13745 between flops)
    worst loop setup path: slack 29.3 ps, g_read[3].u_port.candidate[39]$_DFF_P_/QN to g_read[2].u_port.u_match_gate.u_icg/ENA, clock skew as timed 223.0 ps

The spread at each stage of the same database, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Earliest group (ps)
     - Latest group (ps)
     - Spread (ps)
   * - tree stage, ``4_cts_tree.rpt``
     - placement estimates
     - 721.7
     - 745.3
     - 23.6
   * - routing stage after its balance, ``5_1_clock_balance.rpt``
     - global routes
     - 727.4
     - 747.9
     - 20.5
   * - final database, ``clock_targets.rpt``
     - extraction of the routed layout
     - 699.7
     - 739.7
     - 40.0

Cause
-----

The groups are balanced twice, on placement estimates and on global routes, each time to within 15 ps of the latest group, and both end with a spread above 15 ps (23.6 and 20.5 ps). Nothing balances them after detailed routing. On the extraction three gated groups came out 16 to 28 ps earlier than on global routes (gate 4 from 727.4 to 699.7 ps, gate 8 from 742.2 to 716.8 ps, gate 12 from 729.1 to 713.3 ps), while the three zone groups came out 6 to 8 ps earlier. Without gate 4 the spread is still 26.4 ps.

The balance works on group means only. The loop's registers lie in seven groups: 1,023 in the spine group, whose arrivals run from 708.1 to 781.3 ps, 87 in the east group (716.6 to 776.2 ps), 61 in the west group (700.8 to 772.7 ps), and the four match gates with their registers, whose gates clock at 628.8 to 650.1 ps. The worst pair between flops launches from ``g_read[3].u_port.retry_bank[6]`` in the east group at 776.2 ps, at (114.5, 26.2) um, and captures at ``g_read[0].u_port.candidate[38]`` in the spine group at 709.7 ps, at (89.9, 48.1) um. The worst pair of all ends at a match gate's enable, captured at the gate's clock pin, which lies ahead of its registers in the tree.

Setup in the loop still closes: its worst path keeps 29.3 ps at SS, and the block's worst path (+13.0 ps) lies outside the loop.

Not done
--------

No layout was changed. Meeting the two targets would need the loop's registers balanced as a set of their own at the tree stage and a balance on the routed clock wires. Neither was tried. The skew is taken with late arrivals at both ends. As timed, a path sees a late launch and an early capture less the common path credit, which the last line of the report gives for the loop's worst path only.
