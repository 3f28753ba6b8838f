First synthesis and the bank count
==================================

The full RTL was synthesized with the flow's settings (``flow/config.mk``: slang front end, ``CORNER = WC``, LVT RVT SLVT, no adder map, ``-noabc``, the generated cell list) twice from the same RTL snapshot, with ``NUM_BANKS`` at 7 and at 8 through ``VERILOG_TOP_PARAMS``. Counts are instances in ``1_2_yosys.v``, read by a short script that sorts them by cell name.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - Logic
     - Flops
     - Inverters
     - Buffers
     - Clock gates, ties
     - Macros
     - Total
     - Area (um2, macros included)
   * - 7
     - 46,731
     - 8,438
     - 8,217
     - 5,545
     - 12
     - 11
     - 68,954
     - 18,884
   * - 8
     - 49,145
     - 8,549
     - 8,769
     - 5,791
     - 12
     - 12
     - 72,278
     - 20,663

Both counts lie far above the estimate of 46,000 placed instances, before scan, taps, the clock tree and hold buffers. A bank costs about 3,300 instances here, roughly twice the plan's figure, because its write fan-out and crossbar inputs are 256 bits wide. No legal bank count comes near the estimate, so the estimate is corrected rather than the design, and nothing is added or removed to reach a number.

Where the count comes from:

- About 8,200 inverters sit mostly on flop outputs. The kit's flops that have scan twins have only an inverted output, and a register that feeds another register directly keeps its inverter.
- About 5,500 buffers are mostly HB1xp67 cells that the mapper uses as buffers on wide fan-outs (write data, crossbar selects, the free maps).
- The two reference counts (256 handles, two 3-bit counts each, four updates a cycle) and the free maps with their lowest-two search make up most of the control logic.

Decision
--------

The specification sets ``NUM_BANKS`` within 7 to 10 to come nearest the estimate, provided the floorplan holds it. Seven banks come nearest (68,954 against 72,278), and a column of four banks plus a column of three fit the planned outline, so ``NUM_BANKS`` is 7. Residency is then 224 cells, and the directory and bank columns hold eleven macros. The testbench's capacity follows the same figure.

What was not checked here: timing (the synthesis slack rests on an unplaced netlist and is not recorded), and the placed count, which the first placement records.
