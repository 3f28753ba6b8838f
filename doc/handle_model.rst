=========================
Handle life cycle model
=========================

A handle is allocated by a write together with one row in each of two banks, read one to four times, possibly through a parity retry, and then freed and reused. Each handle has two counts, both set to the fanout when the write is matched:

* The reservation count is checked and decremented at the match by the number of ports of each granted group that get data. A read beyond the fanout is refused there with ``rdN_resp_error``, no bank read and normal latency. In a merged group with more ports than the count, the lowest-numbered ports get the reads. The count is read in the lookup stage and corrected in the locate, waiting and match registers for every count that a write or an earlier match registered (review R25).
* The completion count is decremented by the number of ports that got data or a double-error response. The completion is registered at the check stage, crosses to the west zone in the transport cycle and is applied in the cycle after. The handle and its two rows are freed when this count steps from nonzero to zero, and rejoin the free maps 7 cycles later.

This life cycle is model-checked in Murphi with rumur. The models were written alongside the RTL and finished after the count and retry RTL. ``handle_messages.m`` (under ``model/``) is untimed and lets every message of the life cycle arrive in any order. ``handle_pipeline.m`` steps the read and write pipelines one clock at a time with the RTL's registers: the allocation maps and candidates, the locate, waiting and match registers of each read port, the write's bank pair chosen a cycle ahead (review R21), the reservation count array and the counts carried with each request, the match candidates, the replay queues, the squash flags, the retry and transport registers and the quarantine. Both pass. The last section compares the models' decisions and counterexamples with the RTL and the testbench.

Running the models
==================

``make model`` builds both verifiers and runs them with four threads. It fails if rumur is not installed (Debian package ``rumur``), if a model reports an error, a deadlock or an uncovered ``cover``, or if a run takes more than 300 s.

.. list-table:: Run figures, rumur 2025.02.02, ``cc -std=c11 -O2 -mcx16``, 3 threads (``MODEL_THREADS=3``)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``handle_messages``
     - 2,090,630
     - 9,220,246
     - 159 s
   * - ``handle_pipeline``
     - 2,097,368
     - 6,326,320
     - 156 s

The machine was shared with flow runs, so the times can vary by a third. Generating and compiling the verifiers takes another 5 minutes, most of it for the pipeline model, and the whole ``make model`` took about 10 minutes. The waiting register adds few states, because with two reads in flight it fills only when both are on one port. About 100 s of the message model's time is rumur proving its liveness property.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Message model
     - Pipeline model
   * - Ownership
     - Every allocated row belongs to the cell that points at it, and rows follow their cell's state. A write never takes a row that a counted read still holds.
     - As in the message model. Also, a handle or row is never allocated while in use, and the two copies of a cell are in different banks.
   * - Counts
     - The completion count equals the reservation count plus the reads in flight that hold a reservation. A completion that finds fewer reads outstanding is an error.
     - As in the message model. Also, every request reaches the match with the count that all earlier matches left, merged requests carry the same count, an allocated handle always has reads left to complete, and no handle is freed with reservations left.
   * - Data
     - Every bank read is of a live row owned by the handle that the read reserved. Merged reads located the same rows.
     - As in the message model. Also, a read that can reserve always has a directory entry, no bank is read by two groups or read and written in one cycle, and a merged port always takes a row that its group reads.
   * - Order
     - Each port answers in request order, retries and replays included.
     - As in the message model, against a sequence number carried by every request. A response that the check stage drops is always waiting in the replay queue, and a request waiting there is never also answered. Every accepted read is in exactly one place in the pipeline, and a port's waiting register is full only while its match register is.
   * - Deadlock
     - No stuck state. From every state all requests can be answered and all handles freed (liveness).
     - No stuck state. A request never loses the match more than twice in a row, and every other stage moves each cycle, so every read is answered. A write waits while a handle is free only when a retry needs one of its banks, or when the handle or a row it needs rejoined the maps in the previous cycle.
   * - Allocation
     - Not modelled.
     - No bank holds more free rows than there are free handles, so a free handle always has free rows in two banks, and every bank whose free rows equal the free handles is in the write's pair.

``cover`` statements make sure that each run reaches a double error, a merged group retried as one, a replay, a read of a reallocated handle, and a merged group with more ports than the reservation count. The pipeline model also reaches a held request merged with a new one, a group refused at the match that still takes part in the bank assignment, a read kept off the write's banks, a request losing twice in a row, a write held back by a retry, a forced bank, writes in consecutive cycles, a dropped response, and a request that waits behind a held match register and is then loaded from the waiting register.

Each new check of the pipeline model was seen to fail on a broken copy of the model:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Check that failed
   * - count not corrected at the match, or not at the lookup
     - a request is checked against a stale reservation count
   * - replay window of 3 cycles
     - a response is dropped and never replayed
   * - no stale mark
     - a read that may reserve holds no directory entry
   * - no stale mark on a request entering the waiting register
     - a read that may reserve holds no directory entry
   * - reads allowed on the write's banks, or a write that ignores a retry on its bank
     - bank read and bank write in the same cycle
   * - no squash flag
     - response overtakes an older request of its port
   * - double error not counted as a completion
     - completion count is the reservation count plus counted reads in flight

A copy that lets a bank into the pair without a row left for the next write passed, because with two banks a bank runs out of rows only together with the handles. The earlier copies with replays that reserve again, a single count and the merge compare made one stage early (review R1) were not run again on this version.

Findings
========

No quarantine is needed
-----------------------

With two counts the least quarantine that the pipeline model shows safe is zero cycles (1,042,704 states). ``make model`` runs it at 7 cycles, the RTL's depth, counted from the count update to the free maps. Every read that passed the zero check holds the completion count above zero until it and any retry have completed, so the rows can be written again as soon as the count reaches zero. The message model delivers the quarantine expiry at any time, including at once, and finds no fault.

The completion count never finds fewer reads than a completion carries, in either model. The saturation at zero and the late protocol error of the one-count scheme are therefore not needed, though the RTL keeps an assertion there.

Stale directory entries need a mark
-----------------------------------

The design as first written let a read look up the directory before its handle was rewritten and reach the match after the new write had set the counts. The read then passed the zero check of the new cell and read the rows of the old one, or an entry the directory never held. No quarantine value helps, because the read can be presented at any time before the new write. Cases 1 and 2 below are the models' traces.

A read belongs to the cell that held its handle when the read was accepted. In the cycle that a write is matched and takes handle h, every read of h in the input buffer, in the lookup or locate stage, or in the waiting or match register is marked, and so is every read of h accepted in that cycle or the next. A marked read is answered at the match with ``rdN_resp_error``, without reservation or bank read, counts as a protocol error and is never merged. As seen at the ports, a read of h accepted before the cycle of the ``wr_resp_valid`` that reallocated h is refused, and a read accepted in that cycle or later reads the new cell. The mark also makes sure that the X locations of a lookup that sampled the directory at the edge that writes h are never used (review R15).

The count travels with the request
----------------------------------

The reservation count array is written a cycle after the match that decrements it, so a request reads it at lookup and then applies every count that a write or a match registers while it waits in the locate, waiting and match registers. A copy of the model that leaves out either correction reaches the match with a count that an earlier match has already used, and passes a read beyond the fanout (review R25).

A group whose count was cleared by the match in the previous cycle learns that only in its own match cycle. It is then refused and reads nothing, but it still takes part in the bank assignment and can take a bank that another group wanted. The RTL does this to keep the count off the front of the match loop, and the model follows it. With two banks it never costs another group its bank.

Allocation candidates
---------------------

The rule "take the second candidate when the previous cycle's write took the first" allocates a handle twice (cases 3 and 4). The candidates at cycle t are the two lowest free handles of the map as it was in cycle t-1, so they can hold the handle taken in t-1 in either place, and a handle that rejoined in t-1 can push it to the second place. The rule that holds takes the first candidate unless it equals the handle taken by the previous cycle's write, and the second candidate in that case (review R22). Rows are chosen the same way in each bank.

Replay window
-------------

A parity error is registered at the end of the check cycle and reaches the west zone at the end of the transport cycle. Each port keeps every request that leaves its match register for the four cycles after, and when the error arrives all of them are replayed behind the retry, while the check stage drops every response of the port until the retry's own. The model keeps the queue the same way and checks that the two rules agree. The request that the match grants in the transport cycle is the last one that needs the fourth cycle, and a window of three cycles loses it (case 5).

Merging
-------

Requests of one handle in the match stage in one cycle must always merge. Two groups of one handle in one cycle would each pass the zero check against the same count, which the early-compare variant of case 6 shows. Retries and replays hold a reservation already and never merge, so they may share a cycle with a new group of the same handle.

The waiting register
--------------------

The waiting register lets the locate stage move on registered state alone. A request that enters it in the cycle that a write takes its handle must be marked as in the locate stage. A copy without that mark let a read of a handle not yet written reach the match with the new cell's count and no directory entry (case 8).

With two reads in flight the waiting register fills only while the match register holds the other read of the same port. The locate stage then never holds behind it, and no other match can change the count of a waiting request. Copies that load the locate request ahead of the waiting one, or that leave the waiting count uncorrected, therefore pass. The testbench checks the first rule. An RTL copy that loads the locate request first fails ``workload``, ``peak``, ``alloc`` and ``fill`` with wrong cells. A count that is too high changes an outcome only for a read beyond the fanout that waits in the register while another port matches the same handle, which no run did at first. The ``waiting_count`` section of ``overread`` now makes that case, and an RTL copy with the waiting count left uncorrected fails it. A probe that compared every waiting count of the RTL with the count array in every bench run at seed 1 found 799 counts and none wrong, and it found 33 wrong in that copy.

Write waits and read losses
---------------------------

The write's two banks are chosen a cycle ahead, and reads other than retries keep off them while the write is pending, also in a cycle in which a retry needs one of them and holds the write back. With two banks every write takes both, so a read can lose two matches in a row, once to a write held by a retry and once to the write itself. That is the longest run of losses the model finds.

The write waits with a handle free only in a cycle in which a retry needs one of its banks, and for one cycle after the only free handle, or the only free row of a bank, rejoins the maps, because the candidates and the pair lag the maps by a cycle.

Latency figures
---------------

With no contention a read corrected from the other copy, or answered as a double error, responds 12 cycles after it is presented, five more than a normal read. Its port's younger reads follow in order after it.

What the models leave out
=========================

The message model has no timing. Bank conflicts, the copy choice and whether two requests merge are free choices, and so are the delays of completions and quarantine expiry. Its sizes are two handles, two banks of two rows, fanout one or two, two reads outstanding on port 0 and one on port 1, one corrupted write (copy A or both copies) and one over-read per run. A group's bank read and parity check are one step, and so are a write's bank and directory writes and its response. It takes the lowest free handle, so it leaves the candidate registers to the pipeline model.

The pipeline model was cut down to finish within five minutes. It has two read ports, two handles, two banks of two rows, fanout one or two, and at most two reads in flight over both ports. It leaves out:

* More than two banks. With two banks both banks are forced at every write and the pair is always both of them, so the ranking of the other banks (the banks that the locate and waiting registers read, free rows, the pointer) and the choice among more than two banks in the match are coded but not exercised. A copy with four banks of one row was stopped after 27 minutes with more than 28 million states.
* More than two reads in flight. A parity error therefore replays at most one younger read, the replay queue never holds more than two entries, and a merged group never runs together with a third read. The locate stage never holds behind a full waiting register, which needs three reads on one port.
* More than two handles. Case 3 needs three and was found with a larger copy of an earlier version of the model (three handles, three banks of two rows), which does not finish within five minutes.
* Fanout three and four, copy B corrupted alone, and more than one corrupted write or over-read per run.
* The directory's two handles per word, the register ring, resets, counters and the late flag of the served-read count.

The model keeps a replay queue entry for three cycles instead of four, because the RTL drops it at the end of the fourth cycle whatever happens. It holds no directory entry for a free handle, where the RTL keeps the old one, which only the pair ranking reads. The bound of two losses in the deadlock check holds for this configuration only.

Testbench cases
===============

Cycles count from the first cycle of each case. "Presented" means the request's valid and ready are both high in that cycle.

Case 1, stale read of a handle not yet written
   From reset, port 1 presents a read of handle 0 in cycle 1, before any write. In cycle 2 a write with fanout 1 is presented, and port 1's read samples the empty directory entry. In cycle 3 the write is matched and takes handle 0 with both counts at 1. In cycle 4 the read is in the match while the write is stored. Without the mark it passed the zero check and reserved with no directory entry. Expected: ``rd1_resp_error`` in cycle 8, PROTOCOL_ERRORS +1, and a read of handle 0 presented in the cycle of the write response (cycle 5) or later gets the cell.

Case 2, stale read of a reused handle
   Handle h is written with fanout 1 and all other handles are allocated, so that the next write must reuse h. Port 0's read of h is presented in cycle 0 and answered in cycle 7. A write is presented in cycle 2 and waits for a handle. Port 1 presents an over-read of h in a cycle from 8 to 18. Handle h is freed at the end of cycle 8 and rejoins the maps in cycle 16, and the write takes it in cycle 17, is stored in cycle 18 and answered in cycle 19. Without the mark an over-read presented while the write waited took the new cell's reservation with the old cell's rows. Expected: error on port 1 with normal latency, PROTOCOL_ERRORS +1, and the new cell's fanout reads all get data. A read of h presented in cycle 19 or later is a read of the new cell.

Case 3, three writes in consecutive cycles
   From reset, three writes are presented in cycles 1, 2 and 3 and matched in cycles 2, 3 and 4. The literal rule gave handles 0, 1 and 1. Expected: three different handles, and each cell reads back. Repeat at steady state with a few handles free.

Case 4, handles rejoining in consecutive cycles
   All handles are allocated and two writes wait. Handle 1 rejoins the maps one cycle before handle 0. The first write takes handle 1, and in the next cycle the candidates are handles 0 and 1, and the literal rule took handle 1 a second time. Expected: the two writes get handles 0 and 1 and both cells read back. At full size the pair is any two free handles with the higher one back first, and review R22 is the same case with a handle that rejoins below two free ones.

Case 5, read granted in the transport cycle
   Handle A is written with copy A corrupted. Port 0 presents a read of A in cycle 0 and a read of another handle B in cycle 4. The read of A is matched in cycle 3 and fails parity in cycle 6. The read of B is granted in cycle 7, the transport cycle. Expected: A's corrected cell in cycle 12, then B's cell in cycle 13, CORRECTED of A's bank +1. Repeat with B presented in cycles 1, 2 and 3, and with another port reading A in the same cycle as port 0 so that the merged group is retried as one.

Case 6, held request and a new request of one handle
   Handle h is written with fanout 1. Port 0 presents a read of it in cycle 0 and port 1 in cycle 1. Port 0's read loses the match in cycle 3 and holds. In the model the pending write's banks keep it off, and at full size reads of other cells in the same two banks do the same. In cycle 4 both reads are in the match. With the merge decided from the locate stage a cycle earlier, they were not merged and both passed the zero check against a count of 1. Expected: port 0 gets the cell in cycle 8, port 1 gets ``rd1_resp_error`` in cycle 8, and handle h is freed once.

Case 7, double error
   A cell of fanout 2 is written with both copies corrupted and read by two ports in the same cycle. Expected: both ports get ``rdN_resp_error`` 12 cycles after the request, UNCORRECTABLE +1, and the handle is freed and reused by the next write.

Case 8, stale read in the waiting register
   From reset, a write with fanout 1 is presented in cycle 1 and takes handle 0. Port 0 presents a read of handle 0 in cycle 4 and a read of handle 1, not yet written, in cycle 5. A second write is presented in cycle 6. In cycle 7 the read of handle 0 loses the match and holds, the read of handle 1 moves from the locate stage into the waiting register, and the second write is matched and takes handle 1. In the model the pending write's banks keep the first read off, and at full size reads of other cells in the same two banks do the same. Without the mark the read of handle 1 passed the zero check against the new cell's count with no directory entry. Expected: port 0 gets handle 0's cell, then ``rd0_resp_error`` for the read of handle 1 with PROTOCOL_ERRORS +1, and a read of handle 1 presented in the cycle of the second write's response or later gets the new cell.

Comparison with the RTL and the testbench
=========================================

Each decision and each case was compared with the RTL (``rtl/``) and counted, with probes on the RTL in every bench run at seed 1, how often each run reaches it. The pipeline model now follows the RTL for the write's banks, the retry and group ranking, the replay queue, the count carried from lookup, the late refusal of a cleared count and the quarantine depth. Its earlier version, which chose the write's banks as before review R21, differed from the RTL on those rows. Cases 1, 2, 5 and 6 were also run on the RTL as directed simulations outside the bench, with the outcomes given above. The waiting register came after freeze and was compared in the same way. Case 8 was not run as a directed simulation, and its bench run is given in the table.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 18 10

   * - Decision or case
     - Model
     - RTL
     - Bench run
     - Verdict
   * - Request held in the match when a retry arrives
     - stays, retry and replays go first, the next request moves into the waiting register
     - the same (``from_match`` only with no retry and no replay waiting)
     - none
     - agrees
   * - Waiting register
     - takes the locate request that the match register cannot take, goes into the match ahead of the locate request, count corrected and stale mark set as in the locate stage. Never full together with the locate register
     - the same (``waiting``), and the locate stage holds behind it
     - ``workload``, ``peak``, ``merge``, ``alloc``, ``fill``. A count corrected while waiting in ``peak``, ``merge``, ``alloc`` and ``fill``. ``overread`` (``waiting_count``, ``waiting_stale``) holds reads there while the count falls and while their handle is reallocated
     - agrees
   * - Replayed request
     - either copy, no zero check or reservation, never merged, ranked with groups that lost
     - the same (``KIND_RESERVED``)
     - ``parity``
     - agrees
   * - Refused request caught by a parity error
     - replayed as an error
     - the same (``replay_error``)
     - ``parity`` (refused reads behind a retry)
     - agrees
   * - Merged group split and zero count
     - readers split when the group wins a bank, a count known zero a cycle earlier needs no bank, a count cleared in the previous cycle takes part and reads nothing
     - the same
     - ``overread``, ``excess``, ``parity``
     - agrees
   * - Failing group
     - the ports of one bank read that were not already dropped
     - the same (``group & failed``)
     - ``parity``
     - agrees
   * - Retry order
     - retries first, in port order, above the write
     - the same
     - ``parity`` for a retry above the write, none with two retries in one match
     - agrees
   * - Write's banks
     - pair chosen a cycle ahead, forced banks first, reads kept off it while the write is pending, kept when a retry holds the write. Ranking beyond forced banks not exercised
     - the same
     - ``fill``, ``workload``, ``alloc``, ``parity``
     - agrees
   * - Copy A
     - lower-numbered bank
     - the same
     - ``banks_after_reset`` in ``core_reset``
     - agrees
   * - Forced-bank compare
     - counts after the pending write and this cycle's releases
     - the same (``rows_ready``, ``handles_ready``, ``handles_short``)
     - ``fill``
     - agrees
   * - Group ranking
     - most groups, then retries, then lost and replayed, then new from a pointer that turns every cycle, then the first copy assignment
     - the same
     - ``merge``, ``workload``
     - agrees
   * - Count update and quarantine
     - completion applied in cycle 8, in the free maps 7 cycles later
     - the same (release found a cycle after, then 5 stages)
     - ``overread``, ``fill``
     - agrees
   * - Case 1
     - error in cycle 8, later read gets the cell
     - the same
     - ``core_reset``, with reads of handle 0 accepted from three cycles before the first write after a reset in mid-traffic to one cycle after its response
     - agrees
   * - Case 2
     - over-reads in cycles 8 to 18 refused, write answered in cycle 19
     - the same
     - ``overread``
     - agrees
   * - Case 3
     - three different handles
     - the same (``handle_repeat``)
     - ``alloc`` and every run with back-to-back writes
     - agrees
   * - Case 4
     - compare with the handle taken, not with the place
     - the same
     - ``lowfree`` (in ``review``), ``workload``, ``alloc``
     - agrees
   * - Case 5
     - B's cell in cycle 13, after A's in cycle 12
     - the same
     - ``parity``, with the younger read presented one to five cycles after the failing one, and once with a merged group
     - agrees
   * - Case 6
     - merged, port 1 refused
     - the same
     - ``merge`` for held and new requests, none with a count below the group
     - agrees
   * - Case 7
     - both ports refused in cycle 12, handle freed
     - the same
     - ``parity``
     - agrees
   * - Case 8
     - the read in the waiting register refused, later read gets the new cell
     - the same (``waiting.stale`` takes the mark on loading and while it holds)
     - ``overread`` (``waiting_stale``), where two back-to-back writes hold the read ahead for two cycles. Of 8 reads of reallocated handles, 4 enter the waiting register at the edge of the write's match and 4 wait there through it, and all are refused
     - agrees

Every row agrees. Case 6 has no bench run with an over-read, and no run holds a request in the match behind a retry or brings two retries into one match. A group refused by a count cleared in the previous cycle took a bank 70 times in the bench and never cost another group its bank.
