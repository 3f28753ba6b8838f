Setup repair on global routes, and the routing stage's gate without a flag
==========================================================================

``make signoff`` from a clean checkout of commit f775a7c stopped at the routing stage (issue 22)::

    fast setup WNS    240.8 ps  TNS        0.0 ps  hold WNS      9.8 ps  TNS        0.0 ps
    Error: route.tcl, 251 timing is not near closure at global route (setup -101.8 ps, hold 9.8 ps)

The stage's gate lets detailed routing start only when the global routes read setup of -25 ps or better and hold of -10 ps or better. Release 1.3 was built with ``ROUTE_MISSED_TIMING=1``, which routes past the gate, and ``make signoff`` without it could not reach sign-off. The gate is unchanged. This record gives the stage the setup repair that it lacked and measures the result (run 11).

The cause and the change
------------------------

On global routes the stage repaired slew, capacitance and hold, and left setup to the tree stage (on placement estimates) and to the ECO stage (on extracted parasitics). The tree stage ends with setup met on its estimates, but the global routes of run 06 read -101.8 ps at SS, on a crossbar row register to corrected-error counter path that fails on 128 ps of skew inside the tree (``runs/06_match_loop_closure.rst``).

Commit c3fe739 adds up to three rounds to the stage's repair on global routes: ``repair_timing -setup -setup_margin 15 -repair_tns 100``, then ``repair_timing -hold -hold_margin 10``, then legalisation and an incremental global route of the moved cells' nets, after which the figures are read on global routes again (``5_1_repair.rpt``). Rounds end once setup is -10 ps or better, or gains less than 5 ps. The gate, the overflow check and the router's violation check are as before.

Run 11
------

Run 11 is ``make cts``, then ``make route`` and ``make -j2 finish views``, in the working checkout at commit c3fe739 on a replaced machine, with ``build/`` a link to an empty folder under ``/var/cache``, an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, at make's thread counts (8 for every stage after placement).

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
- The ECO stage's new detailed route of the whole block (``flow/eco_route.tcl``) ended with 0 violations at its 15th iteration (33,578, 10,260, 9,022, 626, 64, 6, 6, then 1 for seven iterations, then 0), in 1 h 53 min. The swap session (``flow/eco.tcl``) extracted it and read setup -9.5 ps at SS and hold -5.9 ps at FF, and after its 18 threshold swaps setup +14.1 ps at SS and hold -0.8 ps at FF, on the flow's own extraction. The hold swap sessions at FF and TT, the setup swap session at SS and the session that applies the swaps were still to run.

The run was stopped there, at the end of the session, at about 20:20 UTC. It has no final database, no GDS, no views and no sign-off run, and its last figures are the swap session's above, which are not sign-off's. The routing stage's gate and the detailed routes are the parts of issue 22 that this record shows working.

The comments of ``flow/cts.tcl`` and ``flow/route.tcl`` on the order of the SDC and the parasitics were reworded at commit 031d028, after run 11 had hashed its stages; they change no command, but they change the stages' hashes, so a make in run 11's build folder would redo the flow from the tree stage.

What remains for issue 22
-------------------------

- Finish the flow from run 11's routed database (the ECO's hold, setup and apply sessions, fill, the final report, GDS and views), or rebuild it by ``make finish views``; the routed databases should repeat at 8 threads.
- Copy the views into ``release/`` as release 1.4, run ``signoff run signoff/erica_pb.toml --record`` and the own checks, and bring the figures in the README, ``doc/`` (``make handoff-docs``), the layout picture and the rows of ``signoff/pending`` (``clock_tree``, ``clock_group_spread``, ``match_loop_skew``, measured on release 1.3) to that database, listing every missed figure.
- Run ``make signoff`` from a clean checkout of the resulting commit, which must end in SIGNOFF PASS with the own checks passing.

CI dry runs
-----------

``.ci/run`` passed (exit 0) in a clean clone of commit c3fe739 and again of commit 031d028, each with an empty ``HOME`` and only ``PATH`` and ``CI`` in the environment, beside run 11.
