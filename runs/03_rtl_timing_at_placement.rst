RTL timing at placement
=======================

Run 02 missed setup by 350.6 ps at global placement. The RTL was changed for its failing classes and the design placed again with ``make place FLOW_WORK=build/rtl2/flow`` after each round (SS corner, 5% OCV, 28 ps uncertainty, scan flops and clock gates in, ideal clocks, parasitics estimated from placement). The RTL of the last round is commit 7448ccb. The physical stages of those rounds were the working copies of ``flow/flow.mk``, ``flow/pdn.tcl`` and ``flow/place.tcl`` at the time, which differ from the committed ones in their reports and in the power grid, so the same RTL was also placed by CI with the committed stages (last row).

Over the rounds the RTL changed in three places, with no documented cycle moved: per-handle state (both counts, the free-handle map) is sized by the residency of 224 handles; the write's banks are ranked from a bank mask that each directory entry now stores in its spare bits [31:20], so no decoder follows the macro; and the completion path of the reference counts and the read ports' replay logic were restructured.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
   * - run 02, first placement
     - -350.6
     - -96.5
   * - round 1
     - -205.9
     - -1.84
   * - round 2
     - -157.1
     - -1.10
   * - round 3, the RTL of 7448ccb
     - -44.3
     - -1.03
   * - CI on 7448ccb, committed stages
     - -39.4
     - -0.31

Round 3 gave 57.7% utilization after placement (7,884 um2 of cells and taps in a core of 34,475 um2, the outline being recomputed from the smaller netlist) and a worst RUDY bin of 153%, with 5.43% of bins above 100%. The classes of the plan's timing table all pass: bank to stage-5 register +440 ps, register to bank +405 ps, directory to register +88 ps, register to directory +363 ps, input to register +110 ps, register to output +176 ps.

What still fails, grouped by start and end register, all inside the read ports:

.. code-block:: text

    -44.3  g_read[*].u_port.new_taken_hit[*] -> g_read[*].u_port.spare[*]
    -43.0  g_read[*].u_port.new_taken_hit[*] -> g_read[*].u_port.locate_handle[*]
    -34.9  g_read[*].u_port.new_taken_hit[*] -> g_read[*].u_port.locate[*]
    -33.9  g_read[*].u_port.new_taken_hit[*] -> g_read[*].u_port.head[*]
    -25.8  g_read[*].u_port.new_taken_hit[*] -> g_read[*].u_port.req_ready

This is the hold-or-advance decision of a read port: whether the match stage's request was taken decides, in the same cycle, whether the locate, lookup and input-buffer stages move. The target for this stage, -59 ps before the clock tree, is met. Timing repair after the clock tree is expected to take the rest, which the first full pass must confirm.

The CI run of 7448ccb through the committed stages (a clean clone, ``make test``) placed 64,385 standard cells, taps included, in a core of 162.86 x 211.68 um (height over width 1.300, 56.0% from the scan netlist's 7,290 um2 and 12,016 um2 of macros), 57.7% after placement. Its worst RUDY bin was 136%, with 3.03% of bins above 100%, and its scan chains held 1,176 or 1,177 flops in chains 0 to 6 and 171 in chain 7. ``signoff --early`` passed lock, placement, sdc, constrained and exceptions, and the floorplan check passed.

Not checked here: hold (ideal clocks) and the shift mode.
