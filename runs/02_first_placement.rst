First placement
===============

The first run of the project's own stages through global placement (``make place``), on the RTL of commit 11d274f with ``NUM_BANKS`` = 7 and an earlier edit of ``flow/floorplan.tcl`` than the one committed in 9786faf (the stage hashes show the difference, and this record was not rerun on the committed script). Timing is at the SS corner with 5% OCV and 28 ps of setup uncertainty, scan flops and clock gates in, ideal clocks, and parasitics estimated from placement (``estimate_parasitics -placement``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 163.89 x 213.03 um (34,913 um2), height over width 1.300
   * - Scan netlist area at the floorplan
     - 7,531 um2 of standard cells, 12,016 um2 of macros, 56.0%
   * - After placement
     - 8,310 um2 of cells and taps, 58.2%
   * - Placed instances
     - 70,385 (taps included)
   * - Setup WNS / TNS (SS)
     - -350.6 ps / -96.5 ns
   * - Hold WNS (FF, ideal clocks)
     - -15.5 ps
   * - RUDY congestion
     - worst bin 167%, 5.67% of bins above 100%
   * - Scan chains
     - seven core chains of 1,181 or 1,182 flops, the ring chain 171

The failing endpoints, grouped by start and end register (``report_checks`` over 3,000 endpoints, worst slack of each group):

.. code-block:: text

    -350.6  u_directory.g_copy[*].u_copy.u_regfile/rdata_out[*] -> u_alloc.pair[*]
    -222.7  g_read[*].u_port.locate_handle[*] -> g_read[*].u_port.match[*]
    -162.9  u_refcount.arrived[*] -> u_refcount.complete[*]
    -132.0  g_read[*].u_port.retry[*] -> u_write.head[*]
     -98.8  g_read[*].u_port.replay_send[*] -> g_read[*].u_port.head[*]
     -65.5  u_refcount.arrived[*] -> u_refcount.released[*]

By the plan's classes (review R8): bank to stage-5 register +456 ps, register to bank +378 ps, register to directory +175 ps, input to register +62 ps, register to output +203 ps. The directory-to-register class fails because the write's bank choice, made a cycle ahead (review R21), ranks the banks that the locate stage's requests can read, and so starts at the directory macro's output. The match loop (``locate_handle`` to the match register) and the completion path inside the reference counts (``arrived`` to ``complete``) are the other two deep classes.

What follows: the RTL is changed for these classes before the clock tree is built (target: no worse than -59 ps placed). The hold figure rests on ideal clocks and is not judged here.
