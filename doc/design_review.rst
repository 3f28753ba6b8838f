===================
Design review
===================

The design was reviewed from the requirements and the specification alone, before any design work, by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and the budgets. Findings R1 to R15 came from that review. R16 to R21 came from the same kind of review of the refined specification while the RTL was being written, and are recorded here in the same form. R22 to R25 came from a second review of the plan after the RTL had passed its testbench. R26 and R27 came from a review of the RTL change after freeze. Each of R1 to R25 was run as a directed test on the RTL, none needed an RTL change, and the specification now states the rule that each depends on. Each finding has the case that fails, its severity, the fix and the test or run that covers it. Testbench runs are named as in the specification (Verification), and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 0 holds handle 10 in the match stage while ports 0 and 1 carry handle 50 in locate, and "port 0 equals port 1" is registered. Next cycle the stale flag merges 10 with 50. One port gets the other's cell, handle 50 is decremented twice and freed early, and handle 10 never frees.
     - serious
     - The merge compares the handles actually in the match stage, in the match cycle.
     - ``merge``, Murphi pipeline model
   * - R2
     - Writes matched in two consecutive cycles both take the lowest free handle from a map that does not yet show the first one taken. The same happens to a bank's lowest free row.
     - serious
     - The two lowest free handles and rows are precomputed, and a write takes the second when the previous cycle's write took the first.
     - ``alloc``, Murphi pipeline model
   * - R3
     - Handle 9 has fanout 1 and two ports read it together, so its 3-bit count wraps to 7 and never frees. An over-read that completes after the free decrements the count of the next cell in that handle and frees rows another cell owns.
     - serious
     - The count cannot go below zero, a free happens only on a step to zero, freed handles and rows pass a quarantine, and a read beyond the fanout gets ``rdN_resp_error`` (refined by R16).
     - ``overread``, Murphi models
   * - R4
     - Injection flipped a bit on the next write to a chosen bank. Both copies of a cell could not be corrupted, and the testbench could not tell which cell was hit or whether a read would use the bad copy.
     - serious
     - INJECT holds a bit index and a copy select (first, second or both) for the next accepted write. Without contention a read uses the first copy.
     - ``parity``
   * - R5
     - A node released in the middle of a passing frame takes the data word for a header and performs an access that was never sent. A node in reset drops words and leaves half frames downstream.
     - serious
     - A frame is exactly three consecutive valid words with idle cycles around it. Runs of another length are dropped, a node leaving reset waits for an idle cycle, and frames through a node in reset are lost.
     - ``ring``
   * - R6
     - A second frame to the same slice arrives while the first is still in the handshake (6 to 8 ring cycles) and is dropped without a status, so the master takes it as done.
     - serious
     - Busy status, a minimum spacing of 12 ring cycles between headers, and a forwarding delay of 8 ring cycles that covers the worst-case access.
     - ``ring``
   * - R7
     - "Nearest 46,000" picks 10 banks whenever 8 banks count below about 44,500. A column of five banks (234 um) does not fit the core at 9 banks and leaves almost nothing at 10, and banks beyond 8 add no residency. The first estimate also left out about 10,000 instances.
     - serious
     - Estimate corrected, a count of 9 or 10 needs a new floorplan before it is chosen, and residency is stated for each count.
     - first synthesis and placement records in ``runs/``
   * - R8
     - The match loop budget left out clock to output and put the match output registers 150 um away in the spine. The completion path from the check stage to the counts summed to about 1,180 ps with derate and uncertainty.
     - serious
     - Match outputs registered in the west zone, parity check in the spine, and a transport cycle before completions and retries reach the west zone. Every budget row includes clock to output and setup.
     - placed timing at the slow corner
   * - R9
     - Two handles are free, with free rows in bank 0 (two), 1 and 2. A read holds bank 0 and the write takes banks 1 and 2, which leaves one free handle whose free rows are both in bank 0. Writes stall and residency stops at 255.
     - minor
     - A bank whose free rows equal the number of free handles must be taken by the write, and it wins over reads.
     - ``fill``
   * - R10
     - Behind a two-flop synchronizer the readies stay high for up to three edges after ``core_rst_n`` falls, and transfers are accepted and silently dropped.
     - minor
     - Readies are cleared from the second synchronizer stage and the logic from a third register, so no transfer is accepted while the logic is in reset. Both windows are stated.
     - ``core_reset``, ``ring``
   * - R11
     - The core raises the acknowledge with a counter value, and a core reset clears the read-data register just before the ring node captures it.
     - minor
     - The core's read-data register for the ring is not cleared by the core reset.
     - ``core_reset``
   * - R12
     - An early macro clock of 60 ps at the slow corner is about 33 ps at the fast one, where LVT SDFHx4 launches miss the 50 ps macro hold by 4 ps. The directory macros (576 inputs) were left on the register tree.
     - minor
     - At least 45 ps at the fast corner (about 80 ps at the slow), on a branch split near the bank columns that feeds all twelve macros.
     - hold at the fast corner after the tree
   * - R13
     - The kit has NAND5xp2 and NOR5xp2 (drive 0.2), which a list written from "xp33 and xp25" lets through.
     - minor
     - The drive strength is read from every cell name.
     - the cell-list check, seen to fail on a netlist with a NAND5xp2
   * - R14
     - East-west wires over the bank columns were put on M5 and M7, which run north-south.
     - minor
     - M6 only, about 1,860 usable tracks over a column against about 1,100 needed, with M6 straps kept sparse there.
     - global-route congestion over the bank columns
   * - R15
     - A lookup of handle 7 samples word 3 at the edge that writes handle 6 into it, on 1 to 14% of cycles. A model that returns the old word would hide any design error there.
     - minor
     - The directory model returns X on the bits being written and the stored value on the rest, and the design uses only the other half.
     - ``dircollide``
   * - R16
     - Handle 9 has fanout 1. Port 0 reads it in cycle 0 and port 1 in cycle 1. Port 1's response leaves in cycle 8 and needs its error flag at the end of cycle 7, but port 0's completion reaches the single count only at the end of cycle 8, after check and transport. Port 1 gets the cell with no error.
     - serious
     - Two counts per handle. A reservation count is checked and decremented at the match, where reads beyond the fanout get the error with no bank read, and in a merged group with too few reads left the lowest-numbered ports get them. A completion count is decremented after transport, and the handle and rows are freed when it steps to zero, then quarantined.
     - ``overread``, ``parity``, Murphi models
   * - R17
     - Handle h is freed and given to a new cell. A read of h accepted before the new write's response looks up the old directory entry, but reaches the match after the new write has set the counts, so it reads the old rows and takes one of the new cell's reads.
     - serious
     - A read of h accepted before the cycle of the ``wr_resp_valid`` that reallocated h is refused with ``rdN_resp_error``. The write's handle is compared with the handles held in every read port's stages from acceptance to the match.
     - ``overread``, ``core_reset`` (reads of handle 0 at every lag from three cycles before the first write after a reset to its response). ``core_reset`` is seen to fail when the locate register does not take the mark of a write matched in its load cycle. The ``waiting_stale`` section of ``overread`` has two back-to-back writes take the handles of reads that enter or wait in the waiting register (handle model case 8), and is seen to fail when the waiting register takes no mark on loading or while it holds
   * - R18
     - Five handles are free, bank 0 holds five free rows (so it is forced), bank 1 three and bank 2 two. Two reads whose copies both lie in banks 1 and 2 leave the write a single bank, so it stalls with handles free, against R9's promise.
     - minor
     - When the reads would leave the write fewer than two banks with a free row, the write's banks are chosen first.
     - ``fill``
   * - R19
     - A parity retry has one candidate bank. If the write wins a forced bank, that bank can stay forced for up to about 64 cycles under continuous writes and block the retry as long.
     - minor
     - A retry wins over the write, and the write waits one cycle.
     - ``parity``
   * - R20
     - With 9 or 10 banks, CORRECTED_8 falls on address 0x10, where INJECT sat.
     - minor
     - INJECT moved to 0x18, and CORRECTED_b occupies 0x08 to 0x11 at most.
     - ``parity``, ``ring``
   * - R21
     - Choosing the write's banks in the match cycle after the reads, with the forced-bank and two-banks-left rules of R9 and R18, put 29 gate levels in the one-cycle match loop against a budget of about 22.
     - serious
     - The write's two banks are chosen one cycle ahead and registered, and reads other than retries keep off them. Reads lose more often, and the served share is measured again.
     - ``workload``, ``fill``, placed timing at the slow corner
   * - R22
     - Handles 5, 6 and 7 are free in cycle 9, so the precomputed pair for cycle 10 is (5, 6). Handle 2 leaves the quarantine at the end of cycle 9, which makes the pair for cycle 11 (2, 5). The write in cycle 10 takes 5. If the write in cycle 11 took the second because the previous write took the first, it would get 5 again and overwrite the first cell's directory entry and counts. A row freed below the taken one in a bank would put two live cells in one row in the same way.
     - serious
     - None needed. A write takes the second only when the first equals the handle or row actually taken in the previous cycle, so the write in cycle 11 takes 2. The specification now gives the reason for that compare.
     - ``lowfree`` (in ``review``), also seen to fail on an RTL that takes the second whenever the first is not above the last taken handle or row
   * - R23
     - A ring reset lands while a ring write is in the handshake. If it also cleared the node's address, write flag and data registers, the core, which sees the request for about two more core cycles, could sample zeros or a mix of old and cleared bits and write a register or value that was never sent, for example INJECT with both copies armed.
     - serious
     - None needed. The node's address, write flag and write-data registers have no reset and load only while the request and the synchronized acknowledge are both low. The specification now says that such an access takes effect as sent or not at all.
     - ``ring_abort`` (in ``review``), at the stated core clock and at 3 ns, where the core first samples the request after the reset has acted. It is seen to fail when the address and data registers are reset
   * - R24
     - A write frame to slice 3 of 16 arrives there with hop count 0 and is taken. If it left with hop count 0, slices 4 to 15 would each take it again, repeat the write and replace its status. A testbench with one slice cannot show this.
     - serious
     - None needed. Every forwarded frame is decremented modulo 16, the taken one included, so it leaves with 15 and passes the other 15 slices untouched. The interface now limits the ring to 16 nodes that count hops.
     - ``answered`` (in ``review``), which feeds a taken frame back to the slice fifteen times as the next slices see it. It is seen to fail when a taken frame keeps hop count 0
   * - R25
     - Handle h has fanout 1. Port 0's read is accepted in cycle 0 and an excess read on port 1 in cycle 1. With a single count that completions clear, port 1 still sees 1 at its match in cycle 4, port 0's completion clears the count only in cycle 8, and port 1's response leaves in cycle 8 without the ``rd1_resp_error`` that it needs.
     - serious
     - None needed, as R16 already fixed it. The reservation count is read at lookup and corrected for every later match of the handle, so port 0's match in cycle 3 leaves it at zero and port 1 is refused at its own match in cycle 4, with the error in its normal response cycle. The specification now says where the count is read.
     - ``excess`` (in ``review``), ``overread``. ``excess`` is seen to fail when the match ignores the count update of the previous match. The ``waiting_count`` section of ``overread`` holds a read in the waiting register while another port's group of its handle is matched, and is seen to fail when the waiting register keeps its count uncorrected
   * - R26
     - The read ports' waiting register (the RTL change after freeze, run 06) was reviewed from the specification and the change alone, by working cases through it cycle by cycle: order through stalls with the waiting register full, a parity retry arriving with the match, waiting and locate registers all full, replays of a request that had waited, count updates and writes while a request waits, a count reaching zero there, the stale mark in the cycles a request enters and leaves, the precompares for the handle that actually loads, and the directory word of a request that stays in locate.
     - none found
     - None needed. The waiting register loads only while empty, so it never empties and refills at one edge, and every precompare uses the handle that the match register loads.
     - 21 simulations of the bench and of a stress run outside the project, with event counters for each case. ``overread`` now holds reads in the waiting register while the count falls (``waiting_count``) and while the handle is reallocated (``waiting_stale``), and each section is seen to fail on an RTL copy without the count correction or the stale mark there. A reset with the waiting register full was never reached and is not covered
   * - R27
     - A read of a handle that was never written since power-up is refused by its zero count, but its unknown directory word still reaches the write's bank ranking through the locate (and now the waiting) bank mask. In a four-state simulation the write's bank pair, ``wr_ready`` and ``wr_resp_valid`` then go unknown. In silicon the word is some pattern of bits that only reorders a valid ranking.
     - weakness
     - Left as is, since it predates the change and sign-off's simulations are two-state. Clearing a request's bank mask when its count is zero would remove it.
     - not covered by a project run; ``scripts/reset_xcheck.sh`` reads no unwritten handle

The review also worked through the following and found them sound: the seven-cycle latency, write-then-read ordering, bank sharing between the reads and the write in one match, freeing after the last read, the macro and outline areas, pin counts per edge, port budgets and IR drop. A behavioural model of the matcher and allocator, which is not part of the project, served 99.7 to 99.98% of reads in the cycle presented at 7 and 8 banks and accepted 99.2 to 100% of writes. The ``workload`` run measures both figures again.
