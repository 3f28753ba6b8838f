=================
Timing exceptions
=================

``erica_pb`` is timed from one constraint file, ``flow/erica_pb.sdc``, which sign-off reads once per mode with ``SIGNOFF_MODE`` set to ``func`` or ``shift``. The flow reads it without a mode. Every path inside ``core_clk`` and inside ``ring_clk`` is timed at its full period in every mode. There is no multicycle path, no full false path, no clock group and no disabled arc. The exceptions below are the only ones. Each is written in the SDC with its reason beside it, and ``make views`` carries them unchanged into the standalone files ``erica_pb_func.sdc`` and ``erica_pb_shift.sdc``.

Case analysis
=============

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Reason
     - What covers it
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - In functional operation the chip holds ``scan_en`` low. Scan shift paths are timed in the ``shift`` mode instead.
     - The testbench ties ``scan_en`` low in every run. The gate-level runs and the equivalence check hold it low as the ``[[inserted]]`` entry in ``signoff/erica_pb.toml`` states, and sign-off's constrained check confirms that the ``shift`` mode frees it.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - During shift ``scan_en`` stays high, so only the scan path through each flop's ``SI`` pin is live, the clock gates are open and the macros are disabled.
     - ``scripts/scan_shift.sh`` shifts a pattern through every chain of the final netlist with ``scan_en`` high (``make own-checks``). Capture cycles, with ``scan_en`` low at 100 MHz, are not a mode of their own, because the ``func`` mode times the same paths at 1,176 ps.

Resets
======

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Reason
     - What covers it
   * - ``set_max_delay 1176 -ignore_clock_latency -from {core_rst_n ring_rst_n}``
     - all
     - Both resets are asynchronous and reach only the first flop of their domain's reset synchronizer (``u_core_reset.sample_n``, ``u_ring_reset.sample_n``). The bound keeps that wire within one core period, so the reset is seen within one edge of where the edge table in ``interface.rst`` (Resets) puts it.
     - Sign-off's crossings check finds exactly these two crossings, each ending on the synchronizer's first stage. The bound itself is met in the slack check at every corner.
   * - ``set_false_path -hold -from {core_rst_n ring_rst_n}``
     - all
     - The input changes at any time against the clock, so a hold check has no meaning. The two synchronizer flops resolve a late or early arrival into one edge more or less, which the 30 ns minimum reset pulse covers.
     - The bench runs ``core_reset`` and ``ring`` apply each reset alone, in mid-traffic, and check a transfer in the first cycle after each window. ``scripts/reset_xcheck.sh`` checks on the final netlist that no control output is unknown after reset. No formal proof covers the synchronizer.

Clock crossings
===============

``core_clk`` and ``ring_clk`` are asynchronous. Only the register ring handshake crosses between them: the request, the acknowledge and the core-active level through two-flop synchronizers (``erica_pb_sync2``), and the address, write flag, write data and read data, which are held stable while the request or acknowledge that qualifies them is high.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Reason
     - What covers it
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``core_clk`` to ``ring_clk`` and from ``ring_clk`` to ``core_clk``
     - all
     - A qualified bit is launched no later than its request or acknowledge, and the receiving side samples it only after two edges of its own synchronizer, at least one core period later. One core period on the wire, with clock latency left out, therefore keeps every held bit settled when it is sampled, in both directions.
     - Sign-off's crossings check, against the ``[[crossing]]`` entries in ``signoff/erica_pb.toml``: 3 synchronized crossings and 51 qualified ones in run 05, none unlisted. The bench runs ``ring`` and ``ring_abort`` exercise the handshake, the latter with a ring reset swept over a write one ring cycle at a time at two core periods. The bench keeps one phase between the clocks (first ring edge at 1.9 ns), so the phase is not swept. The ring handshake has no model check and no formal proof.
   * - ``set_false_path -hold`` from ``core_clk`` to ``ring_clk`` and from ``ring_clk`` to ``core_clk``
     - all
     - Between asynchronous clocks any edge can follow any other, so a hold check compares edges that have no fixed relation. A synchronizer's first stage can go metastable and resolves before its second stage samples it. A held bit does not change while it can be sampled.
     - As above.

Inside one clock
================

No exception applies to a path that both starts and ends on ``core_clk``, or on ``ring_clk``. No proof or bench assertion is therefore needed to justify one. The assertions in the RTL (``erica_pb_matcher``, ``erica_pb_refcount``, ``erica_pb_alloc``, ``erica_pb_read_port`` and ``erica_pb_bank_array``) check the function, not timing.

Flow mode
=========

Without ``SIGNOFF_MODE`` the SDC leaves ``scan_en`` free, so that placement, the clock trees and hold repair see the scan paths and the functional paths together. It then bounds ``scan_en`` by ``set_max_delay 1176 -ignore_clock_latency`` and cuts its hold check with ``set_false_path -hold``, because ``scan_en`` only changes while the test clocks are stopped or slow. That rests on the tester's procedure, and nothing in this repository checks it. Sign-off does not read this mode, and neither standalone SDC contains it.

Other settings
==============

These are not exceptions, but a reader of the SDC would not expect them.

- The port delays count from the register nearest the mean clock arrival (``set_input_delay -reference_pin``), because the budgets in ``spec.rst`` (Timing budget) are set against the registers' mean arrival. The standalone SDC names that register, chosen at both corners together.
- The SRAM macros have only a typical timing view, so their cell delays are derated by 10% early and late, twice the 5% on every other cell.
- In ``func`` mode the scan ports keep 30% of their chain's clock period as budget (352.8 ps on ``core_clk``, 1.5 ns on ``ring_clk``). Nothing samples them there, and the budget only keeps them constrained.
- The timing abstracts are written without driving cells, which the chip supplies.
