=======================
Erica-PB specification
=======================

``erica_pb`` is one slice of the multicast router's packet buffer. It stores cells of 248 bits, each written once and read one to four times, and serves one write port and four read ports in each cycle of an 850 MHz core clock. The chip carries 16 slices, one for each ingress port, all the same flat hard macro on the ASAP7 kit.

A write stores the cell in two rows of two different data banks and returns an 8-bit handle. A copy directory maps the handle to both rows, so a read can be served from whichever copy's bank is idle. Requests for the same handle in the same cycle share one bank read. Each handle carries reference counts set from the cell's fanout, and the handle and both rows are freed together after the last read. Every row carries eight interleaved parity bits, and a read that fails parity is answered from the other copy. Configuration and counters are reached over the chip's 16-bit register ring.

What is seen at the ports and registers is specified in ``interface.rst``, which binds the RTL and the testbench. The Murphi models of the handle life cycle, and what they found, are in ``handle_model.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock
     - ``core_clk``, 850 MHz (1,176 ps)
   * - Ring clock
     - ``ring_clk``, 200 MHz (5 ns), asynchronous to ``core_clk``
   * - Data banks
     - ``NUM_BANKS`` x ``fakeram7_64x256``, 7 by default, 7 to 10 allowed
   * - Directory
     - 4 x ``fakeregfile_128x64``, one copy per read port
   * - Resident cells
     - 224 at the default of 7 banks (256 with 8 to 10)
   * - Read latency
     - 7 cycles without bank conflict or parity retry
   * - Reads served in the cycle presented
     - at least 95% under the workload below
   * - Writes accepted
     - at least 99% of offered cycles under the workload below

Structure
=========

Data flows from west to east across five vertical zones. Writes and read requests enter on the west edge, cells are stored in two columns of data banks, and read data leaves on the east edge in port order.

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um, first estimate)
     - Contents
   * - West control
     - 40
     - input buffers of the write port and the four read ports, the four directory copies in a column, the matcher, the allocation maps, both reference counts, the replay queues, the registers, and the ring node at the south end
   * - Bank column A
     - 33.25
     - banks 0 to 3, stacked and mirrored so that their pins face east
   * - Spine
     - 38
     - write data fan-out, the read crossbar, the stage-5 registers and the parity check
   * - Bank column B
     - 33.25
     - banks 4 to 7, stacked with their pins facing west
   * - East output
     - 25.5
     - response registers, port 0 at the north

The directory copies, the matcher and the counts sit together in the west because the match is a one-cycle loop through all of them. Both bank columns face the spine, so bank b and bank b+4 present the same bit at the same height and the crossbar merges them locally. Signals that cross a bank column are registered on both sides of it, and each crossing has a cycle to itself.

Clocks and resets
=================

The block has two clocks. ``core_clk`` runs everything except the ring node, which runs on ``ring_clk``. Only two things cross between them: the register handshake (see Register ring node) and the core reset state seen by the ring node.

Each reset input is synchronized by two flops in its domain, followed by a third register. Flops use a synchronous reset, because the kit's scan flops have no asynchronous one, and the clocks must therefore run during reset. The readies (``wr_ready``, ``rdN_req_ready``) are cleared from the second synchronizer stage, and the rest of the logic from the third register. Counting edges of the domain's clock from the input change, the readies are low from edge 3 after the input falls, and the logic is in reset from edge 4 through edge 3 after the input rises. The readies are therefore low at each edge at which the logic behind them is in reset, and they stay register outputs. A transfer accepted at edge 3 after the fall enters logic that is reset at the next edge, and is lost like any cell in flight. The edge table is in ``interface.rst`` (Resets).

A reset input must stay low for at least 30 ns (six ring cycles). A shorter core reset can end before the ring node has seen it and withdrawn a pending request.

A core reset alone empties the buffer. All handles and rows are free, both counts are zero, and the pipelines, the counters and INJECT are cleared. The core's read-data register for the ring is not reset, because a core reset must not change a value that the ring node is capturing. The ring node keeps running. It sees a core flop that follows the third reset register by one cycle through a two-flop synchronizer on ``ring_clk``, answers frames for this slice with status 3 while that shows reset, and drops a request that is still pending.

A ring reset alone clears the ring node and its side of the handshake, and core traffic goes on. While the node is in reset ``ring_out_valid`` is low and passing frames are lost. An access whose request was already in the handshake takes effect as sent or not at all (review R23). After the reset the node ignores ring words until it sees an idle cycle, and it answers frames for this slice with busy until the acknowledge from the core is low.

Write pipeline
==============

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Zone
     - Work
   * - 0
     - accept
     - west
     - cell and fanout enter the two-entry input buffer
   * - 1
     - match
     - west
     - handle, banks and rows chosen, both counts set to ``wr_fanout + 1``, parity generated and INJECT applied to it. Cell and parity cross column A and are registered in the spine. Bank controls and the directory entry are registered in the west
   * - 2
     - write
     - spine, both columns, west
     - both banks and all four directory copies sample at the end of the cycle
   * - 3
     - respond
     - west
     - ``wr_resp_valid`` with the handle

A write that finds no handle free waits in the match stage, and ``wr_ready`` falls once the input buffer is full. The directory write uses the mask and writes only the half of the word that belongs to the handle. INJECT is captured with the first write accepted after the ring write to it takes effect. A flipped cell bit and a flipped parity bit of the same group fail the same check, so the design inverts parity bit (index mod 8) in the chosen copies and keeps the write data common to both banks. The outcome at the ports is the same as for the bit that INJECT names.

Read pipeline
=============

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Zone
     - Work
   * - 0
     - accept
     - west
     - request enters the port's two-entry input buffer
   * - 1
     - lookup
     - west
     - the handle addresses word h/2 of directory copy N, which samples at the end of the cycle
   * - 2
     - locate
     - west
     - half h mod 2 of the word is selected and registered
   * - 3
     - match
     - west
     - groups merged, counts checked, banks assigned. Bank controls and port selects registered in the west
   * - 4
     - bank
     - spine
     - controls cross column A, the bank samples at the end of the cycle
   * - 5
     - select
     - spine
     - per port, the granted bank's 256 bits pass the 8:1 select and are registered
   * - 6
     - check
     - spine, east
     - parity checked in the spine. The response crosses column B and is registered in the east zone, with its valid gated by the parity result. Completion or parity error registered in the spine
   * - 7
     - respond, transport
     - east, spine to west
     - ``rdN_resp_valid`` is high. The completion or retry crosses column A
   * - 8
     - update
     - west
     - the completion count is decremented, or the retry enters the match

A request that loses the match stays in the match register and competes again in the next cycle. The port's next request then moves from the locate stage into the port's waiting register, which holds one request beside the match register. The lookup and locate stages hold only while the waiting register is full, and ready falls when the input buffer is full, so a port accepts up to four requests behind a held one. The match register loads from the waiting register when that is full, and from the locate stage otherwise, so order is kept. Each port answers in the order it accepted requests. With no bank conflict a group reads the cell's first copy (bank A).

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - Holds
   * - locate
     - from the head of the input buffer, when the locate register or the waiting register is empty
     - handle, stale mark, late flag, reservation count, directory entry and its bank mask
   * - waiting
     - from the locate register, when it is empty and the match register does not take the locate request
     - handle, stale mark, reservation count, directory entry and its bank mask. The late flag is always set
   * - match
     - from the waiting register if it is full, else from the locate register, when the match register is empty or its request leaves
     - handle, refusal flag, late flag, reservation count and rows

The waiting register keeps the front of the port off the match result. Whether the locate stage moves is decided from the locate and waiting valid flags alone, so the input buffer, ``rdN_req_ready``, the directory read address and the locate register never wait on the one-cycle match loop. Only the waiting valid flag, the match register and the candidate depend on the match result.

A read may be presented in the cycle of its handle's ``wr_resp_valid``. The directory and both banks are written at the end of write cycle 2, and such a read does its lookup in write cycle 4 at the earliest, so there is one cycle of margin.

Matcher
=======

The match stage holds one request per read port, any parity retries, and one write. In one cycle it does the following.

1. Requests for the same handle are merged into one group that shares one bank read. The compare is made on the handles actually in the match stage in this cycle, because a held request and a new one can sit there together (review R1). Retries and replayed requests are never merged.
2. Each group's reservation count is checked (see Reference counts).
3. Groups are given distinct banks, each group one of its two candidates.
4. The write is given two banks.
5. The bank controls, port selects and count updates are registered in the west zone.

Groups are ranked in this order:

- parity retries, in port order
- the write, for a bank that it must take (below)
- groups that lost in the previous cycle, and replayed requests
- new groups, in port order starting from a pointer that advances by one port every cycle

A group takes the level of its highest-ranked request, and within its level the position of its lowest-numbered port. The assignment gives banks to as many groups as possible, and among the assignments that do, it prefers the higher-ranked groups. With four groups of two candidates each, the 16 combinations of copy choices are compared directly, not filled greedily. A group reads copy A unless bank A is needed by the write or by another group that would otherwise lose.

The write's banks follow one rule. With 7 or 8 banks the free rows add up to exactly twice the free handles, and the allocator keeps every bank's free rows at or below the number of free handles. To keep it so, a bank whose free rows equal the free handles is forced, and the write must take it. At most two banks can be forced, and whenever a handle is free at least two banks have a free row. With 9 or 10 banks there are always at least 64 + 2H free rows for H free handles, more than one bank can hold, and no bank is forced.

The write's two banks are chosen one cycle ahead of the match and registered, so the match cycle only has to keep reads off them. They are ranked forced banks first, then banks that no request in a locate or waiting register can read, then the banks with the most free rows. Ties go by two pointers that move only while reads are being matched, so after reset the lower bank numbers win. Reads other than parity retries never take the write's banks. A read whose copies both lie in them, or whose free copy another group takes, loses and counts in MATCH_LOSSES. A parity retry ranks above the write, which then waits that cycle. The write waits only while no handle is free, in the cycle after the only free handle (or the only free row of a bank it needs) rejoins the free maps, or in a cycle in which a retry needs one of its banks. Each cycle of waiting counts in WRITE_STALLS.

Choosing the write's banks in the match cycle, after the reads, made the match loop too deep for one cycle (29 gate levels against about 22), and choosing them a cycle later stalled writes near full with handles free. Choosing them a cycle ahead costs read losses instead. The workload run still serves 99.3% of reads in the cycle presented.

Each read port offers the match one candidate: its parity retry, else its next replayed request, else the request in its match register. The candidate's kind, copy, retry group and banks are worked out in the cycle before, from the next state of those registers, and registered, so that the match loop starts from flops. The handle compares that the merge and the count correction make a cycle ahead use the handle that the match register loads, from the waiting register or from the locate stage. The handle, the rows and the reservation count are taken in the match cycle. The count comes with a zero flag that is found apart from its value, because whether a normal group leaves without a bank depends on it early in the loop.

A request in a group that is not given a bank counts once in MATCH_LOSSES for that cycle, whether it lost to another group or to the write. A request that is refused by its count, or held behind a retry on its port, is not a loss.

Allocation
==========

The allocation state is held in flops: a 256-bit free-handle map, a 64-bit free-row map for each bank and a free-row count for each bank. The two lowest free handles, and the two lowest free rows of each bank, are computed from the registered maps. A write takes the second when the first equals the handle (or, in a bank, the row) that the previous cycle's write took, so writes on consecutive cycles get distinct handles and rows (review R2). The first is compared with the entry actually taken, and not with which of the two was taken, because a handle or row that leaves the quarantine in between can be lower than both and become the new first (review R22).

A write's two banks become bank A (the lower number) and bank B of its directory entry. With 7 banks the 448 rows hold 224 cells, and after reset only handles 0 to 223 are in the free map. Freed handles and rows return to the maps after the quarantine.

Reference counts and free
=========================

Each handle has two 3-bit counts, both set to ``wr_fanout + 1`` when its write is matched.

- The **reservation count** is read in the lookup stage. The locate, waiting and match registers keep it up to date with the count that a write sets and with the decrements of every match of the same handle, so a request is checked against the count that all earlier matches left (review R25). It is checked and decremented in the match stage. A group whose remaining count is zero is refused at once and needs no bank, except that a group whose count the previous cycle's match cleared still takes part in the bank assignment and can keep another group from a bank in that cycle. A group that is given a bank takes as many reads as the count has left, the lowest-numbered ports first, and decrements the count by that number. Its other ports are refused. A refused request gets ``rdN_resp_error`` in its normal response cycle, has no bank read, and counts in PROTOCOL_ERRORS.
- The **completion count** is decremented in cycle 8 by the number of ports whose response left with the cell, or with the error of a double parity failure. When it steps to zero the handle and its two rows are freed and enter the quarantine.

Two counts are needed because the error flag must leave with the response in cycle 7, while a completion is known in the west only in cycle 8. A single count decremented at completion could not decide the error in time, and a single count decremented at the match would free rows while reads of them are still in flight (review R16). With the reservation taken at the match, reads beyond the fanout are caught before any bank read, so the counts cannot go below zero, and when the completion count reaches zero no read of the handle's rows is left in the pipeline.

A read belongs to the cell that held its handle when the read was accepted. A read accepted before the cycle of the ``wr_resp_valid`` that reallocated its handle is therefore a read beyond the fanout of the previous cell, and is refused even though the new cell's count is nonzero. In the cycle after a write's match, each request for that handle in an input buffer, in the lookup or locate stage, in a waiting or match register, or being accepted in that cycle, is marked and refused at the match. This also keeps the directory word that such a request may have sampled during the write from ever being used. A marked request takes part in no bank assignment.

Freed handles and rows pass a quarantine of Q cycles before they rejoin the free maps. Since nothing in the pipeline refers to a handle once its completion count is zero, the quarantine is a margin that the pipeline model checks, and Q is taken from that model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Quarantine depth Q
     - 7 cycles from the count update to the free maps. The release is found in the cycle after the update and registered, and then passes ``QUARANTINE_CYCLES`` = 5 stages, so a handle whose count steps to zero at the end of read cycle 8 is in the free maps from cycle 16, and a write waiting for it takes it in cycle 17. The pipeline model passes at 7 and also at 0 with two counts, so the depth is a margin of one match-to-update depth (5 cycles) and two more

Parity and retry
================

Parity bit k (k = 0 to 7) is the even parity of the 31 cell bits i with i mod 8 = k, so a burst of up to eight adjacent bit errors is detected. Parity is generated in write cycle 1 and checked in read cycle 6, in the spine.

A group whose row fails parity is retried once from the other copy, ahead of every other request.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Failing group
     - Its ports
   * - 6
     - parity fails in the spine, and no response or completion is sent
     -
   * - 7
     - the error crosses column A to the west
     - the spine drops each later response of these ports until the retry's own response
   * - 8
     - the retry enters the match with only the other copy as a candidate
     - the ports' next requests fill their waiting registers and then hold in the locate and lookup stages, and a request already in the match stage waits behind the replayed ones
   * - 9 to 11
     - bank, select and check
     - replayed requests match one per cycle behind the retry
   * - 12
     - response, with the cell or with ``rdN_resp_error``
     - replayed responses follow in order

Each port keeps its matched requests in a replay queue of four entries, each for the four cycles after it leaves the match stage, which is as long as a parity failure of an older request of the port can still reach the west zone. The requests that the spine dropped are replayed from it in their original order. A replayed request keeps the reservation (or the refusal) from its first match, is matched again only for a bank, and is not counted again. A port's replayed requests match only after its retry has been given a bank, which keeps the port's responses in order.

When the retry passes, CORRECTED of the bank that failed increments once, and the group completes normally. When the other copy fails too, all ports of the group get ``rdN_resp_error``, the completion count decrements as for a good read, and UNCORRECTABLE increments once. Stored rows are not rewritten, and later reads of the bad copy are retried again.

Register ring node
==================

The ring node sits at the south end of the west zone, close to the ring pins. The frame format and status codes are in ``interface.rst`` (Register ring). Ring words pass through an eight-stage delay line of valid and 16 data bits, whose last stage drives ``ring_out``. The node decrements the hop count of each frame it forwards, a frame that it takes included, so a taken frame leaves with hop count 15 and is not taken again by the next 15 nodes (review R24). A run of valid words is judged when the idle cycle behind it, or its fourth word, is registered. For a three-word frame that is three edges after the header, which is then in the fourth stage, and a run of the wrong length is dropped from the delay line before its first word leaves. A three-word frame whose hop count arrived as zero is taken at that point.

A taken frame reaches the core through a four-phase handshake. The node raises a request with the address, the write flag and the write data held in its registers, which stay stable while the request is high. These registers have no reset and load only while the request and the synchronized acknowledge are both low. A ring reset that drops the request leaves them as sent while the core may still see the request, so the access takes effect as sent or not at all (review R23). The core synchronizes the request with two flops, performs the access, loads its read-data register and raises the acknowledge. The read data stays stable while the acknowledge is high. The node synchronizes the acknowledge with two flops, inserts the read data into the passing data word, lowers the request and waits for the acknowledge to fall.

Each phase of the handshake takes at most four ring edges. The core answers within four core cycles (4.7 ns, with one cycle for a first stage that resolves late), which is less than one ring cycle. The ring side then needs two edges for its synchronizer and one more when the first stage resolves late. Counting ring edges from the one that registers the header:

.. list-table::
   :header-rows: 1

   * - Ring edge
     - Event, at the latest
   * - 0
     - header registered in the first stage
   * - 3
     - idle cycle behind the frame registered, frame taken, or answered busy if the handshake is not idle
   * - 4
     - request raised
   * - 5
     - acknowledge raised (4.7 ns after the request)
   * - 8
     - acknowledge seen, read data inserted as the data word enters the last stage, request lowered
   * - 9
     - acknowledge lowered
   * - 12
     - acknowledge low seen, a new request can be raised

The data word follows the header by one edge and enters the last stage at edge 8, which is the latest edge at which the acknowledge is seen. A forwarding delay of eight ring cycles is therefore the shortest that carries the read data in the worst case. The handshake can take a new request at edge 12, so a frame whose header comes 12 ring cycles after the previous one finds it idle even at its header. Its own decision comes three edges later, and those three edges are kept as margin for the phase drift between the clocks. Frames to one slice at least 12 ring cycles apart never see busy while the core clock runs at its rated period.

The status is written into the frame as it leaves. A frame that is taken while the handshake is not idle gets status 2 (busy) and causes no access. A frame that is taken while the node sees the core in reset gets status 3, which takes precedence over busy. If the core enters reset before it acknowledges, the node drops the request, and the frame gets status 3 while the access may or may not have taken effect. An acknowledged access gets status 1 (done). An access that is still pending when the status word leaves, which needs a core clock well below its rated speed, or stopped, is reported busy and completes later. A read's data word carries the read data only with status 1. Frames with status 2 or 3 keep their data word unchanged.

Registers
=========

The register map and the meaning of each register are in ``interface.rst`` (Registers). The registers live in the core domain and are read and written through the handshake.

- A counter can rise by up to four in one cycle (READS_SERVED, READS_ON_TIME, MATCH_LOSSES, PROTOCOL_ERRORS).
- A ring write to a counter clears it, and the counter then holds the events of that same cycle, so none is lost.
- RESIDENT rises at the end of a write's match cycle and falls two cycles after the completion count steps to zero, once the release has been found and registered. Handles in quarantine are not counted.
- With 9 or 10 banks the CORRECTED registers reach address 0x11, which is why INJECT sits at 0x18.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Port budgets
   * - ``func``
     - 0
     - ``core_clk`` 1,176 ps, ``ring_clk`` 5 ns
     - see Timing budget
   * - ``shift``
     - 1
     - both 10 ns (100 MHz)
     - 3 ns in and out

Scan is full, so every flop is a scan flop. The chains are inserted after synthesis and ``scan_out`` is tied low in the RTL.

- There are eight chains. Chains 0 to 6 hold the core domain, about 1,100 flops each at the first estimate, and chain 7 holds the ring domain, about 250 flops. No chain changes clock.
- No chain ends on a synchronizer flop. A first stage's output also drives the scan input of the next flop in its chain.
- Clock gates are the kit's integrated clock gate (not SLVT) behind the ``erica_pb_clock_gate`` wrapper, with the test enable on ``scan_en``, so every gated flop shifts.
- The bank chip enables and the directory read and write enables are held low while ``scan_en`` is high, and shifting does not read or write a macro.

Clock gates sit on the wide data registers that load only with a valid: the write data register in the spine, the stage-5 select registers and the response registers, one gate per port and stage. Other held registers use enable multiplexers, since the kit has no enable flop.

Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
     - Use
   * - Data bank
     - ``fakeram7_64x256``, single port, 64 x 256
     - ``NUM_BANKS``
     - 33.25 x 46.80
     - row bits [247:0] hold the cell, [255:248] the parity, bit 248 + k for parity bit k
   * - Directory copy
     - ``fakeregfile_128x64``, one read and one write port, 128 x 64, write mask
     - 4
     - 8.36 x 33.60
     - word w holds handle 2w in bits [31:0] and handle 2w+1 in bits [63:32]

.. list-table::
   :header-rows: 1

   * - Directory entry bits
     - Field
   * - [5:0]
     - row A
   * - [9:6]
     - bank A
   * - [15:10]
     - row B
   * - [19:16]
     - bank B
   * - [31:20]
     - both banks again as a mask, bit b for bank b, so that a lookup needs no decoder after the macro

The directory's four read ports are four identical copies written in common, with the same address, data and mask, and copy N serves read port N only. Read ports made from copies written together, and parity interleaved across the bits of a word, follow "Register File Characterization" (F-RISC/G, Chapter Three) and "A 4R2W Register File for a 2.3GHz Wire-Speed POWER Processor with Double-Pumped Write Operation" (ISSCC 2011, paper 14.2).

The kit ships no behavioural model of either macro, and the project writes both (``macros/``). When a directory word is read and written at the same edge, the model returns X on the bits being written and the stored value on the rest. The design uses only the other half in that case (a lookup of handle h^1 while h is written, review R15), and a refused request does not use what it sampled. Any design error there shows up as X. The macros' timing views are typical only (218 ps clock to output, 50 ps setup and hold). Figures that rest on them are estimates, and sign-off derates them by 10%.

Size and bank count
===================

.. list-table::
   :header-rows: 1

   * - Part
     - Instances (first estimate)
   * - Flops (input buffers, pipelines, replay queues, stage-5 and response registers, allocation maps, both counts, registers)
     - about 7,800
   * - Enable multiplexers on held flops, synchronous reset gates
     - about 5,000
   * - Crossbar, 4 ports x 256 bits x 8:1
     - about 6,000
   * - Completion count update (four completions a cycle), free maps with up to eight rows freed a cycle
     - about 9,000
   * - Reservation count check and update, four ports at the match
     - about 5,000
   * - Parity trees, write fan-out, matcher, allocation
     - about 5,000
   * - Clock tree, hold and repair buffers, ties
     - about 10,000

This comes to about 47,800 placed instances at 8 banks, taps not counted, against the customer's estimate of 46,000. The second count adds about 5,800 of them. Each bank adds or removes roughly 1,500, so at this estimate 7 banks (about 46,300) would come nearer than 8.

The estimate was low. Run 06 (``runs/06_match_loop_closure.rst``) places 73,106 standard cells at 7 banks, taps and fill not counted, beside 11 macros. Synthesis gives 61,832 cells with 8,626 flops, so the logic alone is about 15,000 instances above the estimate, mostly in the two counts and the crossbar, which map into more small cells than assumed. Placement, the clock trees and routing add about 11,300: 4,921 hold buffers, 809 clock tree cells and about 5,500 repair and port buffers. The first estimate put the buffers at 10,000 in all, which was close, and the cell area (8,714 um2 with the scan flops) fits the fixed outline at 59% placed utilization.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Rows
     - Resident cells
     - Floorplan
   * - 7
     - 448
     - 224
     - columns of four and three banks
   * - 8
     - 512
     - 256
     - columns of four
   * - 9
     - 576
     - 256, limited by the 8-bit handle
     - a column of five (234 um) does not fit
   * - 10
     - 640
     - 256, limited by the 8-bit handle
     - a column of five leaves about 4 um

Cells are counted at the first synthesis, and ``NUM_BANKS`` is then set within 7 to 10 to come nearest 46,000, provided the floorplan holds that count. A count of 9 or 10 needs a new floorplan before it is chosen. If the count is still off, the estimate is corrected and nothing is added to reach it. The choice and its reason are recorded in ``runs/``. With 7 banks only three banks are idle after four reads, which is still enough for the write.

The first synthesis counted 68,954 instances at 7 banks and 72,278 at 8, macros included and before scan, taps and the clock tree (``runs/01_first_synthesis.rst``). Neither is near the estimate, which is corrected, and 7 banks come nearer, so ``NUM_BANKS`` is 7 and the slice holds 224 cells.

Floorplan
=========

The outline is a rectangle 1.3 times taller than wide at 56% utilization. The first estimate at 8 banks is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 data banks, 33.25 x 46.80
     - 12,449
   * - 4 directory copies, 8.36 x 33.60
     - 1,124
   * - Standard cells (7,800 scan flops at about 0.37 um2, 40,000 other cells at about 0.11 um2, rounded up)
     - about 7,500
   * - Total
     - about 21,070
   * - Core at 56%
     - about 37,630

With height 1.3 times the width, the core is about 170 um wide and 221 um tall. The outline is fixed at RTL freeze from the measured area of the scan netlist, and the limits take it then. The same rule gives about 163 x 212 um at 7 banks, 177 x 230 um at 9 and 183 x 238 um at 10.

RTL freeze
----------

The RTL was frozen at commit f6719dd. Its scan netlist measures 7,382.2 um2 of standard cells beside 12,016.3 um2 of macros, so at 56% the core is 163.242 x 212.220 um (34,643.2 um2, height over width 1.300) and the die, with 1.08 um at the sides and 1.35 um at top and bottom for the pins, is 165.402 x 214.920 um (35,548.2 um2). The sign-off configuration holds the core to these figures as goals. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

The RTL changed once after freeze, in the read ports. The routed setup report of the first full pass (``runs/05_first_full_pass.rst``, Routed timing) misses by 267.2 ps at the slow corner, and its worst paths run from one port's registered candidate through the matcher and the match result into another port's locate register, input buffer and ``rdN_req_ready``. The match result fanned out into every port's front stages, because the locate stage moved only when the match register was freed. The waiting register was added (see Read pipeline), so the front stages move on registered state and the loop ends at the match registers, the waiting valid flags and the candidates. The latency without contention, the order of responses and the rules for their outcomes are unchanged. A port now accepts one request more behind a held request before ``rdN_req_ready`` falls, and the write's bank ranking also keeps out of the banks of a waiting request. The scan netlist grows from 7,382.2 to 7,485.3 um2 (45 flops per port and their compares), and the outline stays as fixed at freeze, which puts the starting utilization at 56.3%.

The floorplan script places the core at these figures (3,023 sites by 786 rows) and only reports the utilization that the netlist gives. The banks of a column stand 1.08 um apart. Each bank's lowest output pin (``rd_out[0]``) lies 48 nm above its bottom edge, and in the first full pass its M4 wire broke the spacing rule to the bank abutting below in every column, which detailed routing could not mend. No row reaches into the gap, so it is routing space only. A column of four banks is then 190.44 um tall, which leaves 21.78 um at the south for the clock entry, the ring node and the south pins. Every macro has a halo of 20 sites by 4 rows (1.08 um), and a soft blockage 4 um wide lies outside the halo along each pin edge. Column A is mirrored about its vertical axis (its pins face east), and column B is placed unmirrored (its pins face west). The directory copies stand in a column in the north of the west zone, copy 0 northmost, mirrored so that their pins face east toward the matcher. The read request pins of port N face copy N, and the write port pins take the west edge below the directory column, where write data runs east without crossing a macro.

The zone widths follow from what each zone has to hold.

- The west zone holds about 4,600 flops and 17,000 other cells (about 3,600 um2) beside the 8.4 um directory column. At about 60% local density over 221 um this needs about 27 um, or 40 um with the directory column and its keep-outs.
- The spine is set by wires, not cells. Each port's stage-5 registers sit in that port's quarter of the height, so each horizontal cut through the spine carries one 256-bit bus for each port (1,024 wires), plus the 256 write data wires fanned out to both columns. These run north-south on M5 (48 nm pitch) and M7 (64 nm pitch), about 36 tracks per um. At 38 um and about 80% use after straps, M5 and M7 give about 1,100 tracks, and M3 between the cells takes the rest.
- The east zone takes the remaining 25.5 um. Its response registers and output buffers need about 500 um2. It is lightly filled and is the first place to give width to the spine or the west zone if placement asks for it.

Signals use M1 to M7, and M8 and M9 carry only power. The macros block M1 to M4. East-west wires cross the bank columns on M6 only, because M5 and M7 run north-south. M6 offers 2,925 tracks over a column (187.2 um at 64 nm), and with the M6 straps kept sparse there about 1,860 are counted on. About 500 wires cross column A (write data and parity, bank controls, port selects, completions and retries) and about 1,000 cross column B (the four responses).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - West
     - 301: write port and response (261), four read request ports (40)
     - request ports north, port 0 first, write port below the directory column
   * - East
     - 1,000: four read responses of 250
     - port 0 northmost, bits ascending north to south within a port
   * - South
     - 55: ring (34), clocks and resets (4), scan (17)
     - ring and scan near the ring node at the west end

Clock structure
===============

``core_clk`` enters at the south and splits near the bank columns into two branches. The register branch feeds the core flops. The macro branch feeds all eleven macros (the bank clocks and the directory read and write clocks) and arrives early, at least 45 ps before the registers' mean at the fast corner and about 80 ps at the slow corner.

The early branch is there for the macros' 50 ps input hold. The fastest launch into a macro pin is an LVT flop at the fast corner with a short wire, about 20 ps, and hold has 8 ps of uncertainty. Against the 10% derate on the macro hold (55 ps), that needs an offset of about 43 ps, so the target is at least 45 ps at the fast corner. The offset comes from buffer delay, which is about 1.8 times slower at the slow corner, hence about 80 ps there. Fixing the same hold with buffers would put hold buffers on about 2,700 macro inputs (264 per bank and 144 per directory copy) in the channels that are already crowded. The cost of the early branch is paid on register-to-macro setup paths, which have the slack (see Timing budget), and macro-to-register paths gain the same amount.

``ring_clk`` enters at the south and feeds only the ring node and its synchronizers, a tree of about 250 flops.

Clock tree targets
------------------

The targets below are for ``core_clk`` and are measured on the routed database with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - insertion delay, port to register clock pin, mean
     - at most 500 ps at SS and 250 ps at FF
     - the 5% derate costs about 10% of the clock path below the last common buffer, so 500 ps costs about 50 ps of each cycle, within the Timing budget's 60 ps
   * - spread of the register groups' mean arrivals
     - at most 20 ps at SS
     - the balance aims at 15 ps on placement estimates, and global routes moved groups by about 5 ps beyond it
   * - launch to capture skew inside the match loop
     - at most 25 ps at SS
     - the loop has no slack to spare, and run 05 lost 94 ps to skew along the spine on its worst path
   * - macro branch lead at FF
     - 45 to 80 ps
     - see above
   * - hold slack at the macro inputs at FF
     - at least 10 ps
     - it covers the difference between the flow's and sign-off's extraction, which was 4 ps in run 05

A gated group whose gate drives about 250 registers over 100 um is 150 to 250 ps later than a zone group, and the balance delays every other group to meet it. This is where the insertion delay comes from, and the targets were missed in run 05 (815.7 ps at SS) and in run 06 (see ``runs/``).

Power
=====

The standard-cell rails run on M1 and M2. Straps on M5 and M6 tie them to a mesh on M8 and M9, which carries the current and is fed at the block's M9 pins. M5 and M6 straps are kept sparse over the spine and the bank columns to leave room for signals. Each macro gets M5 straps over it that reach its M4 supply stripes.

The static drop must stay within 3% per rail, about 21 mV at the typical 0.7 V. The block is a single level, and the whole 3% belongs to it, measured from its M9 pins.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current at 0.7 V (mA)
   * - 8 data banks at 5 mW
     - 40
     - 57
   * - 4 directory macros at 2 mW
     - 8
     - 11
   * - Standard cells under the workload (first estimate, measured at sign-off)
     - about 25
     - about 36
   * - Total
     - about 73
     - about 104

The 21 mV is split into three roughly equal parts: the M8 and M9 mesh, the M5 and M6 straps with their vias, and the M1 and M2 rails together with the macro straps. A bank draws about 7 mA through its straps, and its path from M8 down to its M4 stripes must therefore stay below about 1 ohm.

Timing budget
=============

Every core path at the slow corner (0.63 V, 100 C) loses 28 ps of setup uncertainty, about 60 ps of derate (5% OCV), 70 to 90 ps of clock to output in the launching LVT or RVT flop (there are no SLVT flops) and 15 to 25 ps of setup in the capturing flop.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed part
     - Left for logic and wire (ps)
   * - bank to stage-5 register (8:1 select, up to 100 um of spine)
     - 240 ps derated clock to output, 80 ps gained from the early macro clock
     - about 900
   * - register to macro input (bank controls across column A, write data in the spine)
     - 55 ps derated setup, 80 ps lost to the early macro clock
     - about 850
   * - directory to locate register
     - 240 ps, 80 ps gained
     - about 900
   * - match loop, register to register in the west zone (count read and update, both assignments, write banks)
     - none
     - about 980
   * - completion and retry transport, spine to west zone
     - none
     - about 980
   * - parity check to response valid (spine, across column B)
     - none
     - about 980

Port budgets are set in functional mode against ``core_clk``. Outputs mirror the input budget of their interface, because the same wires run back to the same neighbour. All outputs, the readies among them, are driven from registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
     - Left inside (ps)
   * - write port in, ``wr_ready`` and write response out
     - west
     - 530 ps
     - about 510 in, about 440 out
   * - read requests in, ``rdN_req_ready`` out
     - west
     - 645 ps
     - about 400 in, about 320 out
   * - read responses out
     - east
     - 590 ps
     - about 380
   * - ring in and out
     - south
     - 2 ns on ``ring_clk``
     - about 2,800
   * - all ports in ``shift``
     - any
     - 3 ns on a 10 ns clock
     - about 6,800

Inputs subtract the budget, the uncertainty, the setup and about 80 ps of derate from the period, and take no credit for the clock insertion. Outputs subtract the budget, the uncertainty, the clock to output and about 100 ps of clock insertion and derate. The port registers sit at the pins.

The two clock domains meet only in synchronizers and in data that the handshake holds stable. Each such path, and each reset input to its first synchronizer stage, is held to a maximum delay of one core period (1,176 ps) with the reason written beside it in the constraints.

Verification
============

The self-checking testbench (``tb/erica_pb_tb.sv``) is written from this note and ``interface.rst`` against a reference model (``tb/erica_pb_model.sv``). It has the following runs. The sign-off takes at most twelve runs of a bench, so its bench check runs the four directed cases through ``review`` and not alone.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - random multicast traffic at full write rate. Prints ``FIGURE served_read_pct`` (at least 95) and ``FIGURE write_accept_pct`` (at least 99), and gives the activity for power
   * - ``latency``
     - single uncontended reads. Prints ``FIGURE read_latency_cycles`` (at most 7)
   * - ``peak``
     - one write and four reads offered in every cycle
   * - ``merge``
     - same-handle requests merged across held and new requests (R1)
   * - ``alloc``
     - writes on consecutive cycles from reset and at steady state (R2)
   * - ``overread``
     - reads beyond the fanout, merged, in flight and after the free, each followed by writes that reuse the handle (R3, R16). Two sections hold a read in the waiting register for two cycles behind a read that two back-to-back writes keep off its banks. In ``waiting_count`` another port's group of the same handle is matched meanwhile and takes the count down, and the waiting read must be served or refused as the count left says (R25). In ``waiting_stale`` the two writes reallocate the handles of two such reads, one moving into the waiting register at the edge of its write's match and one already there, and both must be refused (R17, handle model case 8). Each section can also be run alone
   * - ``parity``
     - single-copy and double errors by INJECT, with other ports reading the same handle (R4, R16). The ``transport`` section, which can also be run alone, presents a younger read on the failing port one to five cycles after the failing read, so that one of them is granted in the cycle in which the failure reaches the west zone, and repeats that lag with a merged failing group (handle model case 5)
   * - ``fill``
     - fill to full residency under reads that keep hitting the fullest bank, and each bank in turn becoming forced only after the write in the match stage has taken its handle (R9, R18)
   * - ``core_reset``
     - core reset in mid-traffic and against ring reads, and a transfer in the first cycle after the window (R10, R11). The ``stale_reset`` section, which can also be run alone, accepts reads of the handle that the first write after a reset in mid-traffic takes, from three cycles before that write to one cycle after its response, and then fills the buffer (R17, handle model case 1). The first writes after a reset must take the banks with the most free rows, the lower numbers first
   * - ``ring``
     - frames back to back and at the minimum spacing, ring reset in the middle of frames, and a frame in the first ring cycle after the window (R5, R6, R10)
   * - ``dircollide``
     - a read of handle h^1 in the cycle in which h's directory entry is written (R15)
   * - ``review``
     - the four directed cases below, in one run, each of which can also be run alone
   * - ``lowfree``
     - a lower handle and its rows freed between two back-to-back writes, with the free at every lag from before the first match to after the second (R22)
   * - ``excess``
     - one read beyond the fanout, at lags from two cycles before the last legal read to nine after it, fanouts 1 to 3, every response on time (R25)
   * - ``ring_abort``
     - a ring reset swept over a ring write to INJECT at the stated core clock and at 3 ns (R23)
   * - ``answered``
     - a taken write frame and a taken read frame fed back fifteen times, as the next slices of the ring see them (R24)

In the workload run a write is offered in each cycle, with ``wr_fanout`` uniform over 0 to 3. The reads of a cell go to distinct read ports chosen at random, and each becomes due at a delay uniform over 0 to 127 cycles after the cell's ``wr_resp_valid``. A port presents its due reads oldest first, each as soon as the previous one is accepted. The shares are measured over 10,000 cycles after a warm-up of 1,000. ``served_read_pct`` is the share of read requests whose response came exactly seven cycles after the first cycle in which their valid was high, and ``write_accept_pct`` is the share of cycles with ``wr_valid`` high in which a write was accepted.

The handle life cycle (allocate, merged read, reservation, parity retry with squash and replay, free, quarantine and reuse) is model-checked in Murphi, with one model of the messages and one of the pipeline, cycle by cycle. ``make model`` runs them outside CI. The models were finished after the count and retry RTL. Their size, what they leave out, the counterexamples and the known differences from the RTL are in ``handle_model.rst``.
