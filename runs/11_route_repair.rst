Setup repair on global routes, and the routing stage's gate without a flag
==========================================================================

``make signoff`` from a clean checkout of commit f775a7c stopped at the routing stage::

    fast setup WNS    240.8 ps  TNS        0.0 ps  hold WNS      9.8 ps  TNS        0.0 ps
    Error: route.tcl, 251 timing is not near closure at global route (setup -101.8 ps, hold 9.8 ps)

The stage's gate lets detailed routing start only when the global routes read setup of -25 ps or better and hold of -10 ps or better. Release 1.3 was built with ``ROUTE_MISSED_TIMING=1``, which routes past the gate, and ``make signoff`` without it could not reach sign-off. The gate is unchanged. This record gives the stage the setup repair that it lacked and measures the result (run 11).

The cause and the change
------------------------

On global routes the stage repaired slew, capacitance and hold, and left setup to the tree stage (on placement estimates) and to the ECO stage (on extracted parasitics). The tree stage ends with setup met on its estimates, but the global routes of run 06 read -101.8 ps at SS, on a crossbar row register to corrected-error counter path that fails on 128 ps of skew inside the tree (``runs/06_match_loop_closure.rst``).

Commit c3fe739 adds up to three rounds to the stage's repair on global routes: ``repair_timing -setup -setup_margin 15 -repair_tns 100``, then ``repair_timing -hold -hold_margin 10``, then legalisation and an incremental global route of the moved cells' nets, after which the figures are read on global routes again (``5_1_repair.rpt``). Rounds end once setup is -10 ps or better, or gains less than 5 ps. The gate, the overflow check and the router's violation check are as before.

Run 11
------

Run 11 was built by make at 8 threads for every stage after placement, with ``build/`` a link to an empty folder under ``/var/cache``, an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, over two sessions in one build folder:

- First session, at commit c3fe739: ``make cts``, ``make route`` and ``make -j2 finish views``, stopped at the end of the session in the final stage. The ECO stage had ended by then: its logs show every session run and ``5_3_eco.odb`` written before the final stage started.
- Commit 031d028 then changed comments only in ``flow/cts.tcl`` and ``flow/route.tcl`` (``git diff c3fe739 031d028 -- flow`` shows comment lines only), which changes the tree and routing stages' hashes.
- Second session, at commit 550dce2 and its files: make recomputed the stamps (``make build/flow/stamps/eco.sha256``: the tree, routing and ECO stamps changed, no other), the databases of those stages were dated in stage order, and ``5_3_eco.odb`` was removed so that the ECO stage's last sessions ran again at this branch's files. The ECO stage's last five sessions (``flow/eco.tcl``, ``flow/eco_hold.tcl`` at FF and at TT, ``flow/eco_setup.tcl``, ``flow/eco_apply.tcl``) were run on ``5_3_eco_route.odb`` through the stage's own ``run_backend`` calls (``make --eval``), in 10 minutes; then ``make finish views`` (18 minutes), ``signoff run signoff/erica_pb.toml --record`` and ``make own-checks``. The swap session repeated the first session's figures to the tenth of a ps.

- ``make cts`` (synthesis to the tree stage) took 46 minutes. Its summary gives run 06's figures: 72,840 standard cells, 4,719 hold buffers, 790 clock tree cells, SLVT 13.9%.
- ``make route`` took 2 h 35 min, with no flag. Global routing left 0 overflowing gcells. One round of repair on global routes took 4 minutes and ended the rounds (``5_1_repair.rpt``):

  .. code-block:: text

      on global routes, before the timing repair:
      slow setup WNS    -98.6 ps  TNS    -1745.0 ps  hold WNS    -14.1 ps  TNS     -109.6 ps
      fast setup WNS    241.9 ps  TNS        0.0 ps  hold WNS    -17.4 ps  TNS     -302.9 ps

      on global routes, after round 1 (4 min):
      slow setup WNS      3.5 ps  TNS        0.0 ps  hold WNS     11.3 ps  TNS        0.0 ps
      fast setup WNS    242.0 ps  TNS        0.0 ps  hold WNS      9.8 ps  TNS        0.0 ps

  Setup repair found 34 violating endpoints at SS and resized 36 cells (26 of them to a faster threshold), inserted 3 buffers and removed 1; hold repair then inserted 171 buffers. The gate passed, and detailed routing ended with 0 violations at its 10th iteration (32,398, 9,906, 8,740, 612, 71, 9, 7, 2, 2, 0), in 2 h 05 min, of which the first three iterations took 101 minutes.
- The ECO stage's first session extracted the routed database and read, before any edit:

  .. code-block:: text

      extracted, before the ECO
        slow setup WNS    -14.6 ps  TNS      -20.1 ps  hold WNS      7.7 ps  TNS        0.0 ps
        fast setup WNS    252.8 ps  TNS        0.0 ps  hold WNS     -5.1 ps  TNS      -14.5 ps

  against -105.6 ps at SS on run 06's routed database, the base of release 1.3. The edits moved 23 port registers (17 in run 09a) behind 3 buffers at upstream drivers and 6 at the registers, and the session ended at setup -37.4 ps at SS and hold -10.2 ps at FF on placement estimates (run 09a: -18.2 and -7.9), which the new detailed route and the threshold swaps that follow are there to close.
- The ECO stage's new detailed route of the whole block (``flow/eco_route.tcl``) ended with 0 violations at its 15th iteration (33,578, 10,260, 9,022, 626, 64, 6, 6, then 1 for seven iterations, then 0), in 1 h 53 min. The swap sessions then read, on the flow's own extraction (``5_3_eco.rpt``):

  .. code-block:: text

      extracted, before the ECO
        slow    setup WNS     -9.5 ps  TNS      -48.2 ps  hold WNS     10.5 ps  TNS        0.0 ps
        fast    setup WNS    252.2 ps  TNS        0.0 ps  hold WNS     -5.9 ps  TNS       -6.6 ps
      after the slew and hold swaps
        slow    setup WNS     14.1 ps  TNS        0.0 ps  hold WNS     10.5 ps  TNS        0.0 ps
        fast    setup WNS    252.2 ps  TNS        0.0 ps  hold WNS     -0.8 ps  TNS       -0.8 ps
      fast corner alone, after its hold swaps: hold WNS 1.3 ps
      typical corner alone, after its hold swaps: hold WNS 11.5 ps
      slow corner alone, after its setup swaps: setup WNS 14.1 ps, hold WNS 17.4 ps
      threshold swaps made on the routed database: 54; the wires of all 75693 routed nets are unchanged

- The final report (``final_summary.rpt``, extracted parasitics):

  .. code-block:: text

      corner  setup WNS   setup TNS    hold WNS    hold TNS   macro input hold
      slow         14.1         0.0        17.3         0.0               59.2
      fast        252.3         0.0         1.9         0.0               12.1

      corner  registers   macros   macro lead   macro spread
      slow        688.5    602.7         85.7           95.3
      fast        405.4    352.5         53.0           55.7

      standard cells 73368, SLVT 13.8%, hold buffers 4995, clock tree cells 818

- The views: the LEF is byte for byte release 1.3's; the Liberty and the standalone SDCs differ. They are release 1.4 in ``release/``.

Sign-off and own checks
-----------------------

``signoff run signoff/erica_pb.toml --record --out build/signoff/full`` on run 11 gave::

    SIGNOFF PASS erica_pb: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 48 minutes, and wrote its 17 figures to ``runs/signoff.csv`` (setup slack 14.1 ps, hold slack 1.9 ps). From its report: hold +15.1 ps at SS (``wr_cell[184]`` to ``u_write.spare[191]``), +12.4 ps at TT and +1.9 ps at FF (``u_write.store_cell[209]`` to the scan input of ``u_check.completed[54]``) in both modes; port registers' clock skew 43.2 ps from the mean at SS, 34.8 ps at TT and 30.0 ps at FF (limit 58.8 ps); worst clock-pin slew 45.4 ps at TT (limit 60 ps); IR drop 1.93% on VDD and 1.20% on VSS; power 108.9 mW at TT; DRC on 75 of the die's 374 windows. ``make own-checks`` passed: reset, scan shift through all eight chains, cell list (SLVT 13.8%), layout (pin edges and order), clock targets (measured), the abstracts against the block, and each hand-off check on its bad input.

``make clock-targets`` (``build/checks/clock_targets.rpt``) measured, at SS:

.. code-block:: text

    group spread 40.9 ps, target at most 20.0 ps: missed
    worst launch to capture skew 139.3 ps (g_read[3].u_port.replay_ready$_SDFF_PN0_ to g_read[3].u_port.u_match_gate.u_icg), target at most 25.0 ps: missed
    worst between flops 67.4 ps (g_read[3].u_port.retry_bank[6]$_SDFFCE_PP0P_ to g_read[0].u_port.candidate[28]$_DFF_P_)
    pairs over 25 ps: 14686 (14080 between flops)
    worst loop setup path: slack 28.5 ps, g_read[3].u_port.candidate[39]$_DFF_P_/QN to g_read[3].u_port.u_match_gate.u_icg/ENA, clock skew as timed 224.4 ps

These and the insertion delays stay in ``signoff/pending`` (``clock_group_spread``, ``match_loop_skew``, ``clock_tree``) with run 11's figures.

make signoff at def7a23
-----------------------

After release 1.4 was committed (def7a23), ``make signoff`` in run 11's build folder, with the same environment, redid no stage of the flow (every stamp matched) and ran the whole sign-off and the own checks::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS erica_pb: 30 passed; not applicable: frozen, antenna, levels, faults
    OWN CHECKS PASS

and make exited 0, in 61 minutes.

What was not run
----------------

No ``make signoff`` from a clean checkout of a commit with this routing stage has been run to its end: here it takes about 6 h 40 min (46 minutes to the tree, 2 h 35 min of routing, 2 h 10 min of ECO, 20 minutes to the views and about an hour of sign-off). The evidence that such a run repeats run 11:

- ``make cts`` in a clean clone of def7a23, with an empty build folder and an empty ``HOME`` (1 h 03 min, beside nothing else), gave ``3_place.odb`` and ``4_cts.odb`` identical to run 11's by SHA-256 (``da5f2ba0...`` and ``f4c2becc...``); the synthesis netlists differ only in the checkout's path inside the ``src`` attributes.
- The tree stage of run 11, from an empty build folder, gave run 06's figures; the ECO's swap session repeated its figures in the second session; the LEF came out byte for byte release 1.3's.

The routing, ECO and final stages were not repeated from a clean clone.

CI dry runs
-----------

``.ci/run`` passed (exit 0) in a clean clone of commit c3fe739, of commit 031d028 and of commit def7a23 (in 51 minutes, beside make signoff), each with an empty ``HOME`` and only ``PATH`` and ``CI`` in the environment, beside run 11.
