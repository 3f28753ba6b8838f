=========================
Handle life cycle model
=========================

A handle is allocated by a write together with one row in each of two banks, read one to four times, possibly through a parity retry, and then freed and reused. Each handle has two counts, both set to the fanout at the write's match:

* The reservation count is decremented at the match by the number of ports of each granted group. The zero check at the match uses it, so a read beyond the fanout is refused there with ``rdN_resp_error``, no bank read and normal latency. In a merged group with more ports than the reservation count, the lowest-numbered ports get the reads.
* The completion count is decremented by the number of ports that got data or a double-error response. The completion is registered at the check stage, crosses to the west zone in the transport cycle and is applied in the cycle after. The handle and its two rows are freed when this count steps from nonzero to zero.

We model-checked this life cycle in Murphi with rumur. The models were written alongside the RTL and were finished after the count and retry RTL. They check the rules of this note, which include the RTL's stale mark and quarantine depth, and the last section gives where they still differ from the RTL. There are two models under ``model/``. ``handle_messages.m`` is untimed and lets every message of the life cycle arrive in any order. ``handle_pipeline.m`` steps the read and write pipelines one clock at a time, with the allocation maps, candidate registers, both counts, the quarantine, the retry and transport registers and the replay queues. Both pass with the rules in this note.

Running the models
==================

``make model`` builds both verifiers and runs them with four threads. It fails if rumur is not installed (Debian package ``rumur``), if a model reports an error, a deadlock or an uncovered ``cover``, or if a run takes more than 300 s.

.. list-table:: Run figures, rumur 2025.02.02, ``cc -O2 -mcx16``, 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``handle_messages``
     - 2,090,630
     - 9,220,246
     - 128 s
   * - ``handle_pipeline``
     - 4,993,468
     - 14,295,652
     - 164 s

Generating and compiling each verifier takes another minute or so. About 100 s of the message model's time is rumur proving its liveness property.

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
     - As in the message model. Also, an allocated handle always has reads left to complete, and no handle is freed with reservations left.
   * - Data
     - Every bank read is of a live row owned by the handle that the read reserved. Merged reads located the same rows.
     - As in the message model. Also, a read never reserves without a directory entry, and no bank is read twice, or read and written, in one cycle.
   * - Order
     - Each port answers in request order, retries and replays included.
     - As in the message model, checked against a sequence number carried by every request.
   * - Deadlock
     - No stuck state. From every state all requests can be answered and all handles freed (liveness).
     - No stuck state. A port with reads outstanding never goes more than 12 cycles without a response. A write waits while a handle is free only in a cycle in which a retry takes a bank, or in which the handle or row it needs rejoined the maps only in the previous cycle.
   * - Allocation
     - Not modelled.
     - A free handle always has free rows in two banks, because no bank holds more free rows than there are free handles.

``cover`` statements make sure that each run reaches a double error, a merged group retried as one, a replay, a read marked stale, a merged group with more ports than the reservation count, and in the pipeline model also a held request merged with a new one, a read group losing the match, a forced write bank, writes in consecutive cycles and a squash of a younger read.

We saw each check fail on a deliberately broken copy of its model: no stale mark, replays that reserve again, no squash, a squash window one cycle short, a single count, a double error left uncounted, and the merge compare made one stage early (review finding R1).

Findings
========

No quarantine is needed
-----------------------

With two counts the least quarantine that the models show safe is zero cycles. The pipeline model passes with ``QUARANTINE`` at 0 (3,350,968 states), 2 (3,706,216 states) and 6, and ``make model`` runs it at 6. Counted the same way, the RTL's depth is 7, because it finds the release a cycle after the count update, so the RTL has one cycle more margin than the model checks. Every read that passed the zero check holds the completion count above zero until it and any retry have completed, so the rows can be written again as soon as the count reaches zero. With a zero quarantine the freed handle is in the map in the cycle after the count update and can be taken by a write one cycle later. The message model delivers the quarantine expiry at any time, including at once, and finds no fault.

The completion count never finds fewer reads than a completion carries, in either model. The saturation at zero and the late protocol error of the one-count scheme are therefore not needed, though the RTL may keep an assertion there.

Stale directory entries need a mark
-----------------------------------

The design as first written let a read look up the directory before its handle was rewritten and reach the match after the new write had set the counts. The read then passed the zero check of the new cell and read the rows of the old one, or an entry the directory never held. No quarantine value helps, because the read can be presented at any time before the new write. Cases 1 and 2 below are the models' traces.

A read belongs to the cell that held its handle when the read was accepted. In the cycle that a write is matched and takes handle h, every read of h in the input buffer or in the lookup, locate or match stage is marked stale, and so is every read of h accepted in that cycle or the next. A stale read is answered at the match with ``rdN_resp_error``, without reservation or bank read, and counts as a protocol error. It is never merged. Both models check this rule, which is the one in ``interface.rst`` and the RTL, and find no fault with it.

As seen at the ports, a read of h accepted before the cycle of the ``wr_resp_valid`` that reallocated h is refused, and a read accepted in that cycle or later reads the new cell and counts against the new fanout. The mark also settles a case that review finding R15 assumed away. An over-read of h itself can sample the directory at the edge that writes h, and the mark makes sure that its X locations are never used.

Allocation candidates
---------------------

The rule "take the second candidate when the previous cycle's write took the first" allocates a handle twice (cases 3 and 4). The candidates at cycle t are the two lowest free handles of the map as it was in cycle t-1, so they can hold the handle taken in t-1 in either place, and a handle that rejoined in t-1 can push it to the second place.

The rule that holds takes the first candidate unless it equals the handle taken by the previous cycle's write, and the second candidate in that case. Rows are chosen the same way in each bank, against the row the previous cycle's write took in that bank. A write waits when the free-handle count is zero or the chosen candidate is empty, which happens for one cycle after the only free handle rejoins.

Squash window
-------------

A parity error is registered at the end of the check cycle and reaches the west zone at the end of the transport cycle. The requests of the failing ports granted in the four cycles after the failing group's grant must all be squashed. These are the requests in the bank, select and check stages during the transport cycle, and the request the match grants in the transport cycle, which the west zone cannot yet see. The last one is killed in the bank stage in the next cycle. Leaving it out lets it answer before the retry (case 5).

Merging
-------

Requests of one handle in the match stage in one cycle must always merge. Two groups of one handle in one cycle would each pass the zero check against the same count, which the early-compare variant of case 6 shows. Retries and replays hold a reservation already and never merge, so they may share a cycle with a new group of the same handle.

Write waits
-----------

A write is not always answered in cycle 3 when a handle is free. It waits in a cycle in which a retry takes one of its banks, and for one cycle after the only free handle (or the only free row of a bank it needs) rejoins the maps, because the candidates lag the maps by a cycle. The pipeline model checks that a write never waits with a handle free for any other reason.

Latency figures
---------------

With no contention a read corrected from the other copy, or answered as a double error, responds 12 cycles after it is presented, five more than a normal read. Its port's younger reads follow in order after it.

Decisions
=========

The text left these points open, and the models use them. The last section gives where the RTL chose otherwise.

* A request that is in the match stage but not yet granted when a retry arrives stays there. The port's retry and then its replay queue go ahead of it, and its lookup and locate stages hold.
* A replayed request competes for either copy like a new one. It skips the zero check, takes no reservation and is never merged.
* A squashed request that had been refused at the match (zero count or stale) is replayed as an error, without a new zero check.
* A merged group's split into readers and refused ports is made when the group wins a bank. A group that loses holds all its ports. A group whose reservation count is zero needs no bank and is answered at once.
* The ports of one check-stage bank read form the failing group. Ports of that group whose own older read failed earlier are already squashed and leave the group.
* Retries are assigned first, ahead of the write and its forced bank. When two retries want one bank, the one that includes the rotation port wins.
* A write with a forced bank (free rows equal to free handles) is placed after the retries and before the reads. If only one bank is forced, its second bank is the idle bank with most free rows. If either bank is taken by a retry or has no row candidate, the write waits and the reads use all banks. Without a forced bank the write takes the two banks with most free rows left idle by the reads, the lower bank first on a tie.
* Copy A of a cell is in the lower-numbered of its two banks.
* The forced-bank compare uses the registered free counts, which include the previous cycle's write and rejoin.
* Among read groups the matcher serves the most groups, then prefers groups that lost in the previous cycle, then the rotating port order, then copy A. The rotation advances in each cycle in which a group loses.
* The completion count is updated at the end of the cycle after the transport cycle. A handle freed there is in the free map from the next cycle on when there is no quarantine, and Q cycles later with a quarantine of Q cycles.

What the models leave out
=========================

The message model has no timing. Bank conflicts, the copy choice and whether two requests merge are free choices, and so are the delays of completions and quarantine expiry. Its sizes are two handles, two banks of two rows, fanout one or two, two reads outstanding on port 0 and one on port 1, one corrupted write (copy A or both copies) and one over-read per run. A group's bank read and parity check are one step, and so are a write's bank and directory writes and its response. It takes the lowest free handle, so it leaves the candidate registers to the pipeline model.

The pipeline model was cut down to finish within five minutes. It leaves out:

* More than two reads in flight over both ports. A parity error therefore squashes at most one younger read, the replay queue holds at most one entry, and a merged group never runs together with a third read.
* More than two banks. With two banks of two rows every bank is forced at every write, so the write's choice of the two banks with most free rows and the matcher's choice among more than two banks are not exercised. An earlier version of the model with four banks of one row exercised them and passed, but no two reads could collide there, so the model now uses two banks of two rows.
* More than two handles. Case 3 needs three and was found with a larger copy of the model (three handles, three banks of two rows), which does not finish within five minutes with the fixed rule.
* Fanout three and four, copy B corrupted alone, and more than one corrupted write or over-read per run.
* The directory's two handles per word, the register ring, resets and counters.

The bound of 12 cycles in the deadlock check holds for this configuration only, and the testbench measures the real one.

Testbench cases
===============

Cycles count from the first cycle of each case. "Presented" means the request's valid and ready are both high in that cycle.

Case 1, stale read of a handle not yet written
   From reset, port 1 presents a read of handle 0 in cycle 1, before any write. In cycle 2 a write with fanout 1 is presented, and port 1's read samples the empty directory entry. In cycle 3 the write is matched and takes handle 0 with both counts at 1. In cycle 4 the read is in the match while the write is stored. Without the mark it passed the zero check and reserved with no directory entry. Expected: ``rd1_resp_error`` in cycle 8, PROTOCOL_ERRORS +1, and a read of handle 0 presented in the cycle of the write response (cycle 5) or later gets the cell.

Case 2, stale read of a reused handle
   Handle 0 is written with fanout 1 and read once, and all other handles are allocated, so that the next write must reuse handle 0. Port 0's read is presented in cycle 0 and answered in cycle 7. Port 1 presents an over-read of handle 0 in cycle 8, 9, 10 or 11, while a write waits for a handle. Handle 0 is freed at the end of cycle 8, the write takes it in cycle 10, is stored in cycle 11 and answered in cycle 12. Without the mark an over-read presented in cycle 8, 9 or 10 took the new cell's reservation with the old cell's rows. Expected: error on port 1 with normal latency, PROTOCOL_ERRORS +1, and the new cell's fanout reads all get data. A read of handle 0 presented in cycle 12 is a read of the new cell.

Case 3, three writes in consecutive cycles
   From reset, three writes are presented in cycles 1, 2 and 3 and matched in cycles 2, 3 and 4. The literal rule gave handles 0, 1 and 1. Expected: three different handles, and each cell reads back. Repeat at steady state with a few handles free.

Case 4, handles rejoining in consecutive cycles
   All handles are allocated and two writes wait. The last read of handle 1 is applied in cycle n and the last read of handle 0 in cycle n+1, so handle 1 is freed one cycle before handle 0. In cycle n+2 the first write takes handle 1. In cycle n+3 the candidates are handles 0 and 1, and the literal rule took handle 1 a second time. Expected: the two writes get handles 0 and 1 and both cells read back. At full size the pair is any two free handles with the higher one freed first.

Case 5, read granted in the transport cycle
   Handle A is written with copy A corrupted. Port 0 presents a read of A in cycle 0 and a read of another handle B in cycle 4. The read of A is matched in cycle 3 and fails parity in cycle 6. The read of B is granted in cycle 7, the transport cycle. Expected: A's corrected cell in cycle 12, then B's cell after it, CORRECTED of A's bank +1. Repeat with B presented in cycles 1, 2 and 3, and with another port reading A in the same cycle as port 0 so that the merged group is retried as one.

Case 6, held request and a new request of one handle
   Handle 0 is written with fanout 1. Port 0 presents a read of it in cycle 0 and port 1 in cycle 1. Port 0's read loses the match in cycle 3 and holds. In the model a write presented in cycle 2 takes both banks, and at full size reads of other cells in the same two banks can do the same. In cycle 4 both reads are in the match. With the merge decided from the locate stage a cycle earlier, they were not merged and both passed the zero check against a count of 1. Expected: port 0 gets the cell, port 1 gets ``rd1_resp_error``, and handle 0 is freed once.

Case 7, double error
   A cell of fanout 2 is written with both copies corrupted and read by two ports in the same cycle. Expected: both ports get ``rdN_resp_error`` 12 cycles after the request, UNCORRECTABLE +1, and the handle is freed and reused by the next write.

Where the RTL differs
=====================

The decisions above were compared with ``spec.rst`` and the RTL for the points below. The cases above have not each been matched to a testbench run.

* Stale reads and the candidate rule are the same in the models and the RTL. The RTL's quarantine is one cycle longer than the model's 6 cycles (see No quarantine is needed). The RTL takes the second candidate when the first equals the handle (or row) it has just taken, in ``erica_pb_alloc.sv``, which is the rule that holds.
* The RTL chooses the write's two banks one cycle ahead of the match (review R21) and keeps every read except a retry off them. The pipeline model places a write with a forced bank before the reads and any other write after them. With two banks both are forced at every write, so in the model's configuration both place the write on both banks ahead of the reads, and the difference is not exercised.
* The RTL ranks retries in port order, turns its new-group pointer every cycle and ranks replayed requests with the groups that lost. The model turns its pointer only in a cycle in which a group loses, breaks a tie between retries by that pointer, and ranks a replayed request like a new one unless it lost. This changes which request waits, not what the checks cover, but the bounds in the deadlock check belong to the model's order.
* The RTL keeps every matched request in a replay queue of four entries for the four cycles after it leaves the match stage, and the spine drops the later responses of the failing ports until the retry's own response. The model moves the requests granted in the four cycles after the failing grant into its replay queue. Both replay the same requests in the same order.
