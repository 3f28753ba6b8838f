=====================
Erica-PB interface
=====================

This note gives what is seen at the ports and registers of ``erica_pb``, fully enough to verify the block from. Cycle numbers count rising edges of ``core_clk``. "Cycle n" is the clock period that ends at edge n, and a transfer "in cycle n" is one whose valid and ready are both high during cycle n, so the block samples it at the end of cycle n. On the write and read ports a valid, once high, stays high with its data until the transfer.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - core
     - write handshake
   * - ``wr_cell``
     - in
     - 248
     - core
     - cell: [239:0] payload, [245:240] byte count, [246] start of packet, [247] end of packet. Stored as given, no field is checked
   * - ``wr_fanout``
     - in
     - 2
     - core
     - number of reads the cell will get, minus one (0 to 3)
   * - ``wr_resp_valid``
     - out
     - 1
     - core
     - one-cycle pulse per accepted write, no ready
   * - ``wr_resp_handle``
     - out
     - 8
     - core
     - handle of the written cell, valid with ``wr_resp_valid``
   * - ``rdN_req_valid``, ``rdN_req_ready``
     - in, out
     - 1, 1
     - core
     - read request handshake, port N = 0 to 3
   * - ``rdN_req_handle``
     - in
     - 8
     - core
     - handle to read
   * - ``rdN_resp_valid``
     - out
     - 1
     - core
     - one-cycle pulse per request, no ready
   * - ``rdN_resp_cell``
     - out
     - 248
     - core
     - the cell, valid with ``rdN_resp_valid`` when ``rdN_resp_error`` is low
   * - ``rdN_resp_error``
     - out
     - 1
     - core
     - valid with ``rdN_resp_valid``. The cell field is then undefined
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - register ring words from the upstream slice
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - register ring words to the downstream slice
   * - ``scan_en``
     - in
     - 1
     - async
     - scan shift enable. Held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``. Connected in the back end. The RTL ties ``scan_out`` low

Outputs undefined while their valid is low are ``wr_resp_handle``, ``rdN_resp_cell``, ``rdN_resp_error`` and ``ring_out_data``.

Write port
==========

A write is accepted in cycle 0 and answered with ``wr_resp_valid`` and its handle in cycle 3, unless the write waits in the match stage. It waits while no handle is free, in the cycle after the only free handle (or the only free row of a bank it needs) rejoins the free maps, and in a cycle in which a parity retry in the match stage needs one of the two banks chosen for the write. ``wr_ready`` is a register output and falls when the two-entry input buffer is full. Writes are answered in the order they were accepted. The handle is any free handle. The testbench must not assume which one.

A write sets the reference count of its handle to ``wr_fanout + 1``. The handle stays allocated until that many reads have completed, and is then free again after a quarantine. At most 256 handles are allocated at once with eight to ten data banks. With seven banks, the design's default, only handles 0 to 223 are used and at most 224 are allocated. While all handles are allocated the write waits in the match stage, which holds the first entry of the two-entry input buffer, so one more write is accepted behind it before ``wr_ready`` falls, and the WRITE_STALLS counter counts each cycle of waiting. After a core reset, and until the first read is accepted, a write takes the two banks with the most free rows, the lower bank numbers winning ties.

Read ports
==========

A request for handle h may be presented in the cycle of h's ``wr_resp_valid`` or later. It is accepted in cycle 0 and, with no bank conflict and no parity error, answered in cycle 7 (``rdN_resp_valid`` high in cycle 7). Each port answers its requests in the order it accepted them. ``rdN_req_ready`` is a register output and falls when the port's two-entry input buffer is full. While a request of the port is held in the match stage, up to four more are accepted behind it.

A request is *served in the cycle presented* when its response appears exactly seven cycles after the first cycle in which its valid was high. The testbench measures this figure at the ports.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several ports request the same handle and are in the match stage in the same cycle
     - They are merged into one group and share one bank read. Every port gets the cell. The count falls by the number of ports in the group
   * - A request held in the match stage and a newer request on another port for the same handle
     - Merged when both are in the match stage in the same cycle (the compare uses the handles in that stage, review R1). Every port gets its own correct cell
   * - More groups than idle banks, or two groups whose copies share banks
     - The assignment gives banks to as many groups as possible. A group that loses stays in the match stage and competes again. Its port's later requests wait behind it. Which group loses is free, but a group that lost in the previous cycle wins ahead of new ones, and ties rotate over the ports (a merged group ranks as its lowest-numbered port)
   * - Reads and the write want the same bank
     - The write's two banks are chosen a cycle ahead, forced banks first, then banks that the next requests will not read, then the banks with most free rows. Reads other than parity retries never take them, so a read whose copies both lie in them, or whose free copy another group takes, loses and counts in MATCH_LOSSES. A parity retry wins over the write
   * - Handle h is read in the cycle its neighbour h^1 is written
     - The read returns h's correct cell (directory words hold two handles, review R15)
   * - A read of a handle whose remaining count is zero when it reaches the match (free, in quarantine, or all its reads already matched)
     - ``rdN_resp_error`` high, no bank read, PROTOCOL_ERRORS +1. The response keeps its normal timing and order. A read whose count the previous cycle's match cleared can still cost another group its bank in that cycle
   * - A merged group with more ports than the remaining count
     - The remaining reads go to the group's ports in ascending port order. The other ports get ``rdN_resp_error`` and PROTOCOL_ERRORS +1 each
   * - Over-reads in flight together with the last legal read
     - Reads are counted against the fanout in the order they win the match, so the legal reads always get data and only reads beyond the fanout get errors. Without contention they win in the order they were accepted. The error is decided at the match, against the count that every earlier match left, and leaves in the read's normal response cycle. The handle and its rows are freed once, after every counted read of the handle has completed, retries included
   * - A read of handle h accepted before the cycle of the ``wr_resp_valid`` that gave h to a new cell
     - ``rdN_resp_error`` high and PROTOCOL_ERRORS +1, since it is a read beyond the old cell's fanout. It never takes a read from the new cell
   * - A read of h accepted in the cycle of that ``wr_resp_valid`` or later
     - It is a read of the new cell

Parity
------

Every stored row carries eight parity bits. Bit k is the even parity of cell bits i with i mod 8 = k. A read whose row fails parity is retried once from the other copy, ahead of all other requests, and the port's younger requests are replayed after it, so the port's responses stay in order. A corrected read returns the right cell later than cycle 7, and the CORRECTED counter of the failing bank increments once per failing bank read. If the other copy fails too, every port of the group gets ``rdN_resp_error``, the count decrements as for a good read, and UNCORRECTABLE increments once. With no bank conflict a read uses the cell's first copy.

Parity errors can only be made by injection (register INJECT). The testbench writes INJECT, then issues one write, and reads its handle.

Register ring
=============

The ring carries 16-bit words with a valid bit on ``ring_clk``. A frame is exactly three consecutive valid words with at least one idle cycle (valid low) before and after it.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - 0, header
     - [15:12]
     - hop count
   * -
     - [11]
     - 1 = write, 0 = read
   * -
     - [10:8]
     - reserved, forwarded unchanged
   * -
     - [7:0]
     - register address
   * - 1, data
     - [15:0]
     - write data, or the read data returned by the target
   * - 2, status
     - [1:0]
     - sent as 0. 1 = done, 2 = busy, 3 = core in reset. Bits [15:2] are forwarded unchanged

Every word leaves ``ring_out`` exactly eight ring cycles after it arrived on ``ring_in``. The slice decrements the hop count of every frame it forwards (modulo 16). A frame whose hop count arrives as zero is taken: the slice performs the access and writes the read data (reads only) and the status into the frame as it leaves. A taken frame is decremented too and leaves with hop count 15, so the next 15 nodes forward it without acting on it. The ring must therefore hold at most 16 nodes that count hops. The status word plays no part in whether a frame is taken. A run of valid words of any length other than three is discarded and not forwarded, and causes no access.

A frame taken while the previous access of this slice is still in its handshake gets status 2 (busy) and causes no access. Frames to one slice whose headers are at least 12 ring cycles apart never see busy while the core clock runs at its rated period. A frame taken while the core is in reset gets status 3 and causes no access. If the core enters reset while the access of a taken frame is pending, the request is withdrawn and the frame gets status 3. The data word is replaced only for a read with status 1 and is otherwise forwarded unchanged. If the core clock is much slower than 1.176 ns, a frame can leave before its access completes. It then gets status 2, the access stays pending and takes effect later, and frames taken in the meantime get status 2.

Registers
=========

All registers are 16 bits and live in the core domain. Counters wrap. A ring write of any value clears a counter, which then holds only the events of the cycle in which the write takes effect. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - CELLS_WRITTEN
     - counter
     - write responses
   * - 0x01
     - READS_SERVED
     - counter
     - read responses with ``rdN_resp_error`` low
   * - 0x02
     - READS_ON_TIME
     - counter
     - read responses with error low that came exactly seven cycles after acceptance
   * - 0x03
     - MATCH_LOSSES
     - counter
     - sum over cycles of the read requests in the match stage that were not assigned a bank, losses to the write included. Requests refused for a zero count and requests held behind a retry on their own port are not counted
   * - 0x04
     - UNCORRECTABLE
     - counter
     - groups whose retry from the other copy failed parity too
   * - 0x05
     - PROTOCOL_ERRORS
     - counter
     - read responses with error caused by a zero count
   * - 0x06
     - WRITE_STALLS
     - counter
     - cycles in which a write waited in the match stage
   * - 0x07
     - RESIDENT
     - read only
     - handles allocated now (0 to 256)
   * - 0x08 + b
     - CORRECTED_b
     - counter
     - retries that returned good data after a parity error in bank b, b = 0 to ``NUM_BANKS`` - 1 (0x08 to 0x0E at the default of seven banks, 0x08 to 0x11 at ten). A double error is not counted here
   * - 0x18
     - INJECT
     - read, write
     - [7:0] bit of the stored row to flip (0 to 247 cell, 248 to 255 parity), [9:8] copy: 0 off, 1 first, 2 second, 3 both. A value with copy 1 to 3 is applied to the next accepted write and then cleared to 0. With copy 0 nothing is applied and the value is kept. A ring write in the cycle the injection is applied wins, and INJECT then holds the written value. Bits [15:10] read 0

Resets
======

Each reset input is synchronized in its own domain. A reset input must stay low for at least 30 ns (six ``ring_clk`` cycles). A shorter core reset can end before the ring node has seen it and withdrawn a pending request. With the input changing between clock edges, count edges of that domain's clock from the change (edge 1 is the first). In hardware the window can start or end one edge later.

.. list-table::
   :header-rows: 1

   * - Event
     - Edges after the input falls
     - Edges after the input rises
   * - Readies low (``wr_ready``, ``rdN_req_ready``)
     - from edge 3
     - until edge 3, high again after it if there is room
   * - Logic held in reset
     - edge 4 onward
     - through edge 3, normal from edge 4
   * - First transfer accepted after the window
     -
     - edge 4 at the earliest

A transfer accepted at edge 3 after the fall is lost in the reset. A core reset alone empties the buffer: every handle and row is free, counts are zero, and pipelines, counters and INJECT are cleared. The ring node is not affected, and frames taken for this slice get status 3 while the core is in reset. Frames taken up to one core cycle and two ring cycles after the core's window ends can still get status 3. The core's read-data register for the ring is not cleared by the core reset. A frame in its handshake when a core reset starts gets status 1 if the core had acknowledged it and status 3 otherwise, and its access may or may not take effect.

A ring reset alone clears the ring node and its side of the handshake. Core traffic goes on. While the ring node is in reset ``ring_out_valid`` is low and passing frames are lost. An access in progress takes effect as sent or not at all, and never with another address or value. A ring reset needs the core clock running with a period of at most 5 ns. With a slower or stopped core clock, an access that the core has taken but not yet acknowledged can be acknowledged to the first frame taken after the reset, which then gets status 1 and that access's read data, while its own access is not made. After the window the node ignores ring words until it has seen an idle cycle. An idle cycle that ends at edge 3 counts, so a frame whose header arrives in the first cycle after the window is taken.
