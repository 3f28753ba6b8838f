=================
Integration notes
=================

``erica_pb`` is delivered as one flat hard macro, placed sixteen times on the chip, once for each ingress port. These notes give what the chip team needs to place, connect, time and power it. The ports and their behaviour are in ``interface.rst``, and the design is in ``spec.rst``.

Figures measured on a layout are generated from that run's reports by ``make handoff-docs`` and name the run they come from. Where this text quotes one, it names the run too.

Views
=====

``make views`` writes the views from ``build/flow/final.odb`` into ``build/views/``, and ``make signoff`` runs it after the flow. The five small views of the released database are committed in ``release/``, and sign-off checks that a rebuild writes the two abstracts and the LEF again unchanged. The first line of each names what wrote it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/flow/final.gds``
     - with the two SRAM macros as empty cells, to be replaced by the memory compiler's layout
   * - Abstract
     - ``erica_pb.lef``
     - pins, and every routing layer that the block uses blocked over the whole core (``write_abstract_lef -bloat_occupied_layers``)
   * - Timing
     - ``erica_pb_slow.lib``, ``erica_pb_fast.lib``
     - functional mode at SS and FF, each written in a session with only its own corner loaded, on the extracted parasitics and without driving cells
   * - Constraints
     - ``erica_pb_func.sdc``, ``erica_pb_shift.sdc``
     - plain SDC, one per mode, written by ``write_sdc`` from ``flow/erica_pb.sdc``. They need none of this repository's tools and no environment variable
   * - Netlist
     - ``build/flow/final.v``
     - without fill and tap cells
   * - Parasitics
     - ``build/views/erica_pb_slow.spef``, ``erica_pb_fast.spef``
     - ASAP7 has one RC set, so both hold the same extraction
   * - Pin order
     - ``doc/pin_order.csv``
     - every signal port with its edge, order, layer and position

Outline and pins
================

The outline was fixed at RTL freeze: the core is 163.242 x 212.220 um and the die 165.402 x 214.920 um, with 1.08 um between core and die at the sides and 1.35 um at the top and bottom. Pins lie on three edges, placed by ``flow/pins.tcl`` and listed in ``pin_order.csv``, which ``scripts/pin_order.tcl`` writes from the final database.

- West: the write port (``wr_*``) spread over the height of the bank columns, with the four read request ports (``rdN_req_*``) inside it, each level with its directory copy, port 0 northmost.
- East: the four read responses, port 0 northmost, the valid, the error and then the cell bits ascending from north to south within each port.
- South: the ring, ``ring_clk`` and ``ring_rst_n`` at the west end, ``core_clk`` and ``core_rst_n`` below the spine, and the scan ports to the east.

The north edge has no pins, so slices can be stacked in a column with the queue manager to the west and the output stage to the east. West and east pins alternate between M4 and M6, and south pins are on M5. Each pin reaches 0.4 um into the die. Signals are routed on M2 to M7, with pin access on M1. M8 and M9 carry only the supply mesh, and the chip's grid connects to the block's VDD and VSS pins on M9.

.. include:: integration_figures.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1,176 ps
     - a register tree, and an earlier branch for the eleven SRAM macros that leads the registers, for the macros' input hold
   * - ``ring_clk``
     - 5,000 ps
     - asynchronous to ``core_clk``. Every crossing inside the block is synchronized
   * - both, in ``shift``
     - 10,000 ps
     - 

The insertion delay that the port budgets count from is the mean clock arrival at the block's registers, given in the figures above at SS and FF. The timing abstracts also carry the earliest and the latest arrival at any sink, macros included, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and ``ring_clk``, for a chip clock tree that balances the block's pin against its own registers.

Port budgets
============

Port budgets are counted from the mean clock arrival at the block's registers, not from the clock pin. A chip that times the block with its timing abstract gets this directly, because the abstract's checks and clock to output include the insertion delay. A chip that budgets by number must deliver ``core_clk`` to the block's pin early by the insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``wr_*``
     - 530 ps
     - 530 ps
   * - ``rdN_req_*``
     - 645 ps
     - 645 ps
   * - ``rdN_resp_*``
     -
     - 590 ps
   * - ``ring_*``
     - 2 ns on ``ring_clk``
     - 2 ns on ``ring_clk``
   * - scan ports, in ``shift``
     - 3 ns
     - 3 ns

Every output is driven from a register, and every input goes to a register through at most a buffer and the skid buffer's multiplexer. The registers at the ports are not all clocked at the mean. Sign-off holds each of them within 5% of the period (58.8 ps) of the mean, and the measured worst offset is given in the figures above at each corner. Sign-off times each port path to or from its own register, with the delay counted from the mean, so a register clocked off the mean takes the difference out of the block's side of the budget and the budgets above hold at the ports as stated.

Timing abstracts
================

``write_timing_model`` turns the block's own paths into Liberty checks and arcs at the clock pins. ``scripts/check_abstract.py`` (``make check-abstract``) holds the abstract to the block at each corner. It times the final database on its SPEF with the mode's standalone SDC, and the abstract alone in a top module with the same SDC, both with zero port delays, no driving cells, no derates and no clock uncertainty, which is how the abstract is written, and with the SDC's 5 fF on every output. It fails when a port's setup or hold differs by more than 2 ps, or its clock to output by more than 15 ps. Setup and hold are copied from the block's own paths. The clock to output adds the output load at the driver and leaves out the resistance of the wire from the driver to the pin, so it reads a few ps early on the longest output wires. The table is generated by ``make handoff-docs``, and ``make test-handoff-checks`` shows the check failing on an abstract with one setup and one clock to output moved.

.. include:: abstract_timing.rst

The abstracts leave out the following, which the chip must supply or allow for.

- OCV. The abstracts are written without the block's 5% derates. The last column but one gives the block's own figures with them. Setup and hold at the inputs are single values, which a derate on the instance does not reach, so the chip must allow for the difference between the two columns.
- The minimum clock to output. Each output has one clock to output, the block's latest, and the chip's hold check on it would be optimistic. The block's earliest clock to output is in the table.
- Clock uncertainty and the driving cells at the inputs, which the chip sets.
- The resets. The block bounds ``core_rst_n`` and ``ring_rst_n`` by a maximum delay from the pin to the first synchronizer stage. The abstract holds them as a setup check at the clock pin. The chip must treat both as asynchronous and keep them away from ``core_clk`` edges only as far as that bound asks.
- The scan mode. The abstracts are of functional mode only, where ``scan_en`` is held low and has no arc. Shift is timed with the block's netlist and ``erica_pb_shift.sdc``.
- The supplies. ``VDD`` and ``VSS`` appear in the Liberty files as plain input pins without arcs.
- The SRAM macros have only a typical timing view. The abstracts rest on it, so their figures for paths through a macro are estimates.

Resets
======

Both resets are asynchronous inputs, active low, and are synchronized inside the block by two flops and a third register. The flops use a synchronous reset, so the domain's clock must run during reset. Each reset must be held low for at least 30 ns. The readies go low one edge before the logic is reset and rise again only after it is released, so no port accepts a transfer while the logic behind it is in reset. The edge windows are in ``interface.rst`` (Resets). A reset of one domain leaves the other domain working. A ring reset needs ``core_clk`` running with a period of at most 5 ns, or the first frame taken after it can get the result of an earlier access instead of its own.

Register ring
=============

Slices are chained on the ring in any order, and a ring can hold at most 16 slices. Each slice decrements the hop count of every frame it forwards and takes the frame whose hop count reaches it at zero, so no slice needs a strap. A slice adds eight ring cycles of delay. The ring master must space frames to one slice at least 12 ring cycles apart, and must treat status 2 (busy) and 3 (core in reset) as not done. The frame format is in ``interface.rst`` (Register ring).

Test
====

Scan is full, in eight chains. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``ring_clk``, each from ``scan_in[N]`` to ``scan_out[N]``, and their lengths are given in the figures above. ``scan_en`` high selects shift, disables the SRAM chip enables and opens the clock gates. Shift is timed at 10 ns on both clocks, with 3 ns budgets at the scan ports. The scan stage writes the chain lists to ``build/flow/scan_chains.txt``, with the flops whose output is inverted along the chain marked.

Power
=====

The block's supplies are VDD and VSS, fed at the block's M9 pins. The static IR drop limit of 3% per rail is the block's own share, analysed with 5 mW per data bank and 2 mW per directory macro on top of the workload's power, and measured from those pins. The drop on each rail and what it leaves of the 3% are in the figures above. The chip's grid must keep its own drop to the block's M9 pins within the rest of the chip's budget, because the two add. The workload power is that of the testbench's sustained workload at TT.
