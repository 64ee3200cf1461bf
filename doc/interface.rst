Interface of the CMT engine
===========================

The engine translates host line addresses into media addresses for pages that are stored compressed.
This document gives every port of ``cmt`` and of its partition ``cmt_slice``, the formats that cross them, the registers, and the outcome wherever two requests can meet on one address or resource.
Bit 0 is the least significant bit of every field.
A transfer on a valid/ready port happens at a rising edge of its clock where both are high.

Units and address arithmetic
----------------------------

A page is 4 KB and holds 64 lines of 64 bytes.
The page number is ``page``, the line index in the page is ``line`` (0 to 63).
Each line has a 3-bit size class ``c``, and the line takes ``8 * (c + 1)`` bytes in the compressed page, so class 7 is an uncompressed line.
We count compressed positions in units of 8 bytes.

The lines of a page are packed in line order.
The position of line ``L`` is the prefix sum ``pos(L) = sum of (c(i) + 1) for i < L``, from 0 to 504 units.
A chunk is 512 bytes, 64 units, so the line starts in chunk slot ``pos(L) / 64`` at unit offset ``pos(L) % 64``.
The page total is ``pos(64)``, from 64 to 512 units, and the page uses ``count = ceil(pos(64) / 64)`` chunks, from 1 to 8.
A line whose last unit lies in the next slot straddles, and its second part starts at byte 0 of the next slot's chunk.
Because a line is at most 8 units and the total at most 512, the next slot always exists.

A chunk pointer is 28 bits and names a 512-byte chunk of media, so the media byte address of chunk ``p`` at unit offset ``u`` is ``p * 512 + u * 8``, 37 bits.

Slice selection and cache index
-------------------------------

The engine serves page numbers below 2\ :sup:`37`.
The host's page field is 46 bits wide, and a request whose ``page[45:37]`` is not zero is out of range.

================  ================================================
item              bits
================  ================================================
slice             ``page[2:0] ^ page[5:3] ^ page[8:6]``
set               ``page[8:3]``
tag               ``page[36:9]`` (28 bits, one 64x28 tag word)
================  ================================================

The slice index and the set together give back ``page[2:0]``, so the tag SRAM holds no more than ``page[36:9]``.
Valid bits are kept in flip-flops, 4 ways by 64 sets in each slice.

Metadata format
---------------

Each page has 420 bits of metadata, stored as four 128-bit SEC-DED words (512 bits, 64 bytes).

======  ==================================================================
word    120 data bits
======  ==================================================================
0       ``ptr[k]`` in bits ``28k+27 : 28k`` for k = 0 to 3, bits 119:112 zero
1       ``ptr[k]`` in bits ``28(k-4)+27 : 28(k-4)`` for k = 4 to 7, bits 119:112 zero
2       size class of line ``i`` in bits ``3i+2 : 3i`` for i = 0 to 39
3       size class of line ``i`` in bits ``3(i-40)+2 : 3(i-40)`` for i = 40 to 63, ``count`` in bits 75:72, bits 119:76 zero
======  ==================================================================

``count`` is the number of chunks in use, 1 to 8, and ``ptr[k]`` is meaningful for ``k < count``.
The engine writes unused pointers and the zero fields as zero, and ignores them on a read.

SEC-DED code.
Each word is a (128,120) extended Hamming code.
Bit ``j`` of the stored word is codeword position ``j``.
Positions 1, 2, 4, 8, 16, 32 and 64 hold check bits, and the 120 data bits fill the other positions from 3 to 127 in increasing order (data bit 0 at position 3, data bit 1 at position 5, data bit 2 at position 6, and so on).
Check bit ``2^m`` makes the XOR over every position ``j`` in 1 to 127 with bit ``m`` of ``j`` set equal to zero.
Position 0 makes the XOR of all 128 bits equal to zero.
On a read, the syndrome is the XOR of the indices of the set bits among positions 1 to 127, and the overall parity is the XOR of all 128 bits.

==================  ===========  =========================================================
syndrome            parity       outcome
==================  ===========  =========================================================
0                   0            no error
any                 1            single error at the syndrome's position (0 means bit 0), corrected and counted
not 0               0            uncorrectable, the request is poisoned and counted
==================  ===========  =========================================================

In media, page ``P``'s metadata lies at ``META_BASE + 64 * P``.
Word ``w`` takes bytes ``16w`` to ``16w + 15``, bit ``j`` in byte ``16w + j / 8``, bit ``j % 8``.
On the 256-bit AXI bus, beat 0 carries words 0 and 1 (word 0 in bits 127:0), and beat 1 carries words 2 and 3.

Free list format
----------------

The media free list is a stack of groups.
A group is one 32-byte beat holding 8 chunk pointers, pointer ``k`` in bits ``32k+27 : 32k`` with bits ``32k+31 : 32k+28`` zero.
Group ``g`` lies at ``FREE_BASE + 32 * g``, and groups 0 to ``FREE_GROUPS - 1`` are full.
A refill reads group ``FREE_GROUPS - 1`` and decrements the count, and a spill writes group ``FREE_GROUPS`` and increments it.
The count is 26 bits wide, so it holds every group that 28-bit chunk pointers can fill (2\ :sup:`25`), and a list that software has built can never carry it to its largest value, 0x3FFFFFF.
Only a write can set that value, and no spill is made while the count stands there, so once the stack is full, a write that returns a chunk and every media command behind it wait until a core reset.

Top-level ports (``cmt``)
-------------------------

Clocks and resets
^^^^^^^^^^^^^^^^^

==============  =====  ===========================================================
port            dir    meaning
==============  =====  ===========================================================
``clk_core``    in     core clock, 1.125 GHz (888.8 ps)
``clk_cfg``     in     register port clock, 250 MHz, asynchronous to ``clk_core``
``rst_core_n``  in     core reset, low active, synchronized to ``clk_core``
``rst_cfg_n``   in     register port reset, low active, synchronized to ``clk_cfg``
==============  =====  ===========================================================

Host request (``host_``, clk_core, west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======================  =====  =====  ========================================================
port                     dir    width  meaning
=======================  =====  =====  ========================================================
``host_req_valid``       in     1      request present
``host_req_ready``       out    1      request accepted at this edge if valid; driven by a register
``host_req_tag``         in     16     transaction tag, returned in the media command
``host_req_write``       in     1      1 for a write
``host_req_size``        in     3      new size class of the line, for a write
``host_req_page``        in     46     page number
``host_req_line``        in     6      line in the page
=======================  =====  =====  ========================================================

The payload is 72 bits.
``host_req_size`` is ignored for a read.

Media command (``media_``, clk_core, east edge in A0, north edge in B0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A media command describes one line access.
A line that straddles two chunks is one command with a second part.

=======================  =====  =====  ========================================================
port                     dir    width  meaning
=======================  =====  =====  ========================================================
``media_cmd_valid``      out    1      command present
``media_cmd_ready``      in     1      media controller accepts
``media_cmd_tag``        out    16     the request's tag
``media_cmd_write``      out    1      1 for a write
``media_cmd_poison``     out    1      the request could not be served
``media_cmd_size``       out    3      the line's size class (new class for a write)
``media_cmd_addr0``      out    37     media byte address of the first part
``media_cmd_len0``       out    7      bytes in the first part, 8 to 64
``media_cmd_chunk1``     out    28     chunk pointer of the second part, which starts at its byte 0
``media_cmd_len1``       out    7      bytes in the second part, 0 when the line does not straddle
=======================  =====  =====  ========================================================

The payload is 100 bits.
For a line at unit offset ``u`` of slot ``s`` with ``n = c + 1`` units: ``addr0 = ptr[s] * 512 + u * 8``, ``len0 = 8 * min(n, 64 - u)``, ``len1 = 8 * n - len0``, and ``chunk1 = ptr[s + 1]`` when ``len1`` is not zero, else 0.
A poisoned command carries its tag, write bit and poison bit, and every other field is 0.

Repack command (``repack_``, clk_core, east edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A repack tells the media controller that one line of a page changed its size class.
It is issued after the page's new metadata has been written to media and its write response has returned.

=======================  =====  =====  ========================================================
port                     dir    width  meaning
=======================  =====  =====  ========================================================
``repack_valid``         out    1      command present
``repack_ready``         in     1      media controller accepts
``repack_page``          out    37     page number
``repack_line``          out    6      the line whose class changed
``repack_old_size``      out    3      its old class
``repack_new_size``      out    3      its new class
``repack_chunk``         out    28     chunk taken (count grew) or returned (count shrank), else 0
``repack_count``         out    3      the page's new chunk count minus one
=======================  =====  =====  ========================================================

The payload is 80 bits.
The media controller moves the data of lines ``line + 1`` to 63 from the old layout to the new one.
The new layout is the page's metadata as now in media.
The old layout has ``old_size`` at ``line``, and its chunk list is the new one without its last pointer (count grew), with ``repack_chunk`` appended (count shrank), or the same.

AXI4 manager (``axi_``, clk_core, east edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A standard AXI4 manager with a 256-bit data bus and 48-bit addresses.
The signals are ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[47:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``, and the same for AR and R (``axi_arvalid`` to ``axi_arburst``, ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``), 697 pins.

==============================  ======  =====  =====================================================
transaction                     ID      len    address
==============================  ======  =====  =====================================================
metadata fetch of slice ``s``   ``s``   1      ``META_BASE + 64 * page``
metadata write of slice ``s``   ``s``   1      ``META_BASE + 64 * page``
free list refill                8       0      ``FREE_BASE + 32 * (FREE_GROUPS - 1)``
free list spill                 8       0      ``FREE_BASE + 32 * FREE_GROUPS``
==============================  ======  =====  =====================================================

Every burst is INCR with 32-byte beats (``axsize`` 5) and full strobes.
Responses of one ID return in order, as AXI4 requires, and responses of different IDs may interleave.
A response other than OKAY (``resp[1]`` set) is an error.
``axi_rready`` and ``axi_bready`` are low while the core is in reset.

Register port (``reg_``, clk_cfg, south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A four-phase request/acknowledge port.
The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the engine raises ``reg_ack`` with ``reg_rdata`` valid for a read, the requester drops ``reg_req``, and the engine drops ``reg_ack``.
Inputs are held stable from ``reg_req`` rising until ``reg_ack`` falls.

=================  =====  =====  ==================================================
port               dir    width  meaning
=================  =====  =====  ==================================================
``reg_req``        in     1      request
``reg_write``      in     1      1 for a write
``reg_addr``       in     6      word address
``reg_wdata``      in     32     write data
``reg_ack``        out    1      acknowledge
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is high
=================  =====  =====  ==================================================

Scan (``scan_``, south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
port               dir    width  meaning
=================  =====  =====  ==================================================
``scan_en``        in     1      shift enable, 0 in functional mode
``scan_mode``      in     1      test mode: holds the reset synchronizers released; 0 in functional mode
``scan_in``        in     296    chain inputs
``scan_out``       out    296    chain outputs
=================  =====  =====  ==================================================

Chains 0 to 37 are the top's ``clk_core`` chains, 38 and 39 the top's ``clk_cfg`` chains, and chains ``40 + 32 s`` to ``71 + 32 s`` belong to slice ``s``.

Registers
---------

Addresses are word addresses on ``reg_addr``.
A read of an unlisted address returns 0, and a write to it is acknowledged and ignored.
Bits outside the listed fields read 0 and are ignored on a write, and a write to a ro register is acknowledged and ignored.

=======  ===============  ======  ======================================================================
address  name             access  contents
=======  ===============  ======  ======================================================================
0        CONTROL          rw      bit 0 QUIESCE: the ingress accepts no request; bit 1 INVALIDATE: write 1 to invalidate every slice's cache, reads 0; bit 2 START: write 1 to let host requests in, reads 0; bit 3 CLEAR_LOST: write 1 to empty every slice's lost-page table, reads 0
1        STATUS           ro      bit 0 READY (the ingress may accept, so 0 while STARTED is 0), bit 1 IDLE (no request in the engine and no AXI transaction open, refills and spills included), bit 2 LOW_FREE, bit 3 CORE_RESET (the core is in reset), bit 4 STARTED (the core's STARTED flag), bit 5 LOST (some slice's lost-page table holds a page or has overflowed)
2        META_BASE_LO     rw      bits 31:6 of the metadata base address, bits 5:0 read 0
3        META_BASE_HI     rw      bits 47:32 in bits 15:0
4        FREE_BASE_LO     rw      bits 31:5 of the free list base address, bits 4:0 read 0
5        FREE_BASE_HI     rw      bits 47:32 in bits 15:0
6        FREE_GROUPS      rw      bits 25:0: a write sets the count of full groups in media; a read gives the core's count
7        WATERMARK        rw      bits 15:0: LOW_FREE is set while cached pointers plus 8 * FREE_GROUPS, a sum of up to 30 bits, is below this
8        FREE_CACHED      ro      bits 5:0: pointers in the allocator's cache, 0 to 32
9        COUNT_NOSPACE    ro      growing writes poisoned because no chunk was left
10       COUNT_ECC        ro      requests poisoned by an uncorrectable metadata word
11       COUNT_AXI        ro      requests poisoned by an AXI error response
12       COUNT_RANGE      ro      requests poisoned because the page was out of range
13       COUNT_CORRECTED  ro      metadata words corrected
14       COUNT_LOST       ro      reads poisoned because their page was lost (see "Poison")
=======  ===============  ======  ======================================================================

Every register resets to 0 on ``rst_cfg_n``.
The counters are 32 bits, count in the core, wrap, and reset on ``rst_core_n``.
The read-only values and FREE_GROUPS are a copy that the core sends to the register block about every 64 core cycles, so a read can be that old.
CORE_RESET is not part of that copy, and READY, STARTED and LOST read 0 while CORE_RESET reads 1.

Configuration transfer.
The core keeps its own copy of CONTROL, META_BASE, FREE_BASE and WATERMARK, loaded only by a completed handshake across the clock domains.
Every write to a rw register starts a transfer of the whole configuration, with a mask of the registers written since the last cfg reset, and the core loads only the masked ones.
A cfg reset clears the mask, so that rewriting one register after it cannot load zeros into the others.
A write to FREE_GROUPS also replaces the core's count when its transfer completes, under the same rules as an action.
When the core leaves reset it asks for a transfer of the whole configuration, which we call the reload.

INVALIDATE, START and CLEAR_LOST are actions, which take effect when the core loads a transfer that carries them.
Only a write made while CORE_RESET reads 0 carries an action or a FREE_GROUPS count, and a write made while CORE_RESET reads 1 is acknowledged and its actions and count are dropped.
The reload never carries either, and one written while the reload is still open goes with the next transfer, so the core never acts on a write, or loads a count, that was made before its reset ended.

Starting the engine.
The core keeps a STARTED flag, which a core reset clears and a cfg reset leaves as it is.
STARTED is set when the core loads a transfer that carries START.
``host_req_ready`` is high only while every one of these holds: the core is out of reset, the reload has completed, every slice has reported its reset done, STARTED is set and QUIESCE is clear.
After power-up or a core reset, software waits until CORE_RESET reads 0, writes the configuration, rebuilds the free list in media, writes FREE_GROUPS, and then writes CONTROL with START set.
For example, after a core reset under load no host request is accepted until START has been written again, even though QUIESCE is 0 throughout.

Resets
------

Each reset pin feeds the D input of a two-flop synchronizer on its own clock, and no register in the engine has an asynchronous set or clear, so every register enters and leaves reset at clock edges.
A reset must be held low for at least 4 cycles of its clock.
In scan mode (``scan_mode`` = 1) both synchronizers hold their outputs released.

A core reset alone drops every request in the engine, invalidates every slice's cache, empties the allocator's pointer cache, sets the core's FREE_GROUPS count to 0, so that no refill starts before software writes it, and clears the counters.
It loses any resize in flight, and the media side is reset with it, so no AXI transaction survives.
The register block keeps its values and reloads the core when the reset ends.
Software rebuilds the free list and writes FREE_GROUPS after such a reset, or sets QUIESCE and waits for IDLE before it to lose no request.
The pointers in the allocator's cache are lost in either case.

A cfg reset alone resets the register block and both sides of the crossings that belong to clk_cfg.
The core keeps its copy of the configuration and all traffic goes on.
The registers read 0 afterwards, and software writes them again.

No port accepts a transfer while the logic behind it is in reset.
``host_req_ready``, ``axi_rready``, ``axi_bready`` and every valid output of clk_core are gated with the synchronizer's second stage, so they read low from the third ``clk_core`` edge after ``rst_core_n`` falls.
They stay low until the reset has ended and the release sequence has run: two edges for the synchronizer, eight more cycles in which the top holds its own logic in reset, and then the reload, the slices' reset done and START for ``host_req_ready``.
For example, if ``rst_core_n`` falls between edges 0 and 1, the synchronizer takes the low level at edges 1 and 2, and the outputs read low at edge 3 and after.
Edge 2 is the last edge at which a clk_core port can transfer, and a transfer at edge 1 or 2 is lost, like every other request in flight.
In the same way ``reg_ack`` reads low from the third ``clk_cfg`` edge after ``rst_cfg_n`` falls, and the second edge is the last at which an access can be acknowledged.

Latency and throughput
----------------------

A read hit, or a write hit that keeps its class, to a slice with an empty input queue and with ``media_cmd_ready`` high appears on ``media_`` 13 cycles after it is accepted: accepted at edge ``t``, its command is first presented for edge ``t + 13``.
This holds for straddling lines too, and for every request that no waiting miss holds (Same set, under Where requests meet).
The engine sustains one such translation per cycle when the requests spread over the slices, and also when they all go to one page.
A miss adds the metadata fetch, and a resize adds a chunk take, a metadata write and its response.

Where requests meet
-------------------

Same page, and so same line.
The media commands of requests to one page leave in the order in which the requests were accepted on ``host_``.
A write that changes a line's size class resizes the page: its repack leaves after every command of an earlier request to that page, and before the write's own command and every command of a later one.
Earlier requests use the old layout and later ones the new layout.
A write that keeps the class is an ordinary hit.

Same slice, other pages.
The order is free.
A miss or a resize holds only the requests to its own page in the slice, apart from the hold of a waiting miss on its set (Same set).

Other slices.
The order is free.

Same set.
A way is never replaced while a request to its page is in the slice.
A miss whose set has every way held, or whose set is being looked up, waits until it can reserve a way.
When the slice refuses such a miss while a fetch slot and a metadata credit are free for it, it records the miss, one at a time, and keeps one fetch slot for it, so other misses of the slice take only the other slots.
While the record stands, the slice takes no new request to that set, and the requests behind one in the slice's input queue wait with it, except in cycles in which the miss could not send its fetch anyway, because no metadata credit is free or a fetch word is arriving.
The record ends when the miss sends its metadata fetch.
A miss that waits only for a fetch slot, a metadata credit or fetch words therefore holds no request.
The miss waits for the requests to its set that were in the slice when the hold began, or that came in while it was lifted, plus at most one metadata fetch of the set or the rest of a resize that holds the way, and not for later requests to the set's other pages.
A fill takes the lowest invalid way of its set, and otherwise the way that a tree pseudo-LRU names among the ways that are not held.
The tree has one bit that points at the pair of ways to replace and one bit in each pair that points at its way, and every hit and every fill turns the bits on its path away from its own way.
Where a bit points at a pair or way that is held, the other side is taken.
For example, with pages A, B, C and D filled in that order into an empty set and then touched in the same order with no request held, the next miss of the set replaces A, and B, C and D still hit.
A page is fetched only when it misses, so a page that is still cached is never fetched again.

Fetch after write-back.
A page is fetched again only after the write response of its last metadata write has returned.

Media against repack.
Each slice's media and repack commands form one stream, which leaves on the two ports in its own order.
A repack is presented only after every earlier command of its slice has been accepted on ``media_``, and the slice's later commands are presented only after the repack is accepted.
While a repack waits for ``repack_ready``, the later commands of every slice wait too.

Resize after resize.
A page's next resize starts only after the repack of its previous resize has been accepted on ``repack_``, because the media controller reads the page's metadata when it accepts a repack and a later write-back must not overtake that read.
A slice therefore keeps one repack open at a time.

Same chunk.
A chunk returned by a shrink goes back to the allocator only after its repack has been accepted, and can then be handed to any slice.
A chunk is held by at most one page at a time.

Allocator take against return.
A take and a return in the same cycle are both served.
Which pointer a take receives is free.
A growing write receives a chunk or, with the pointer cache and the media free list both empty, is poisoned and counted in COUNT_NOSPACE, leaving the page unchanged.

Register writes against traffic.
A configuration change takes effect when its transfer completes, and requests in flight can see the old or the new value.
Software sets QUIESCE and waits for IDLE before it changes META_BASE, FREE_BASE or FREE_GROUPS, or invalidates the caches.

Poison.
A request is poisoned when its page is out of range, when a metadata word it needs is uncorrectable, when its page's metadata fetch returns an AXI error, when it is a growing write with no chunk left, or when it is a read of a lost page (see below).
A write whose metadata write-back gets an error response is poisoned and counted in COUNT_AXI.
Its repack is still sent, so that the media controller and the cache agree on the new layout, but a chunk that the shrink frees is not returned, because media may still hold the old metadata that names it.
The chunk is lost until software rebuilds the free list.
A poisoned request keeps its place in its page's order.
An uncorrectable word also invalidates its way, so the next request to the page fetches it again, while requests to that page already past the tag compare are poisoned too.
A corrected word stays as stored until its page is replaced or resized, and is corrected and counted at every read, but a slice drops corrections while 1,020 are waiting to be counted.

Lost pages.
A write that is poisoned for any reason other than an out-of-range page has not stored its line, so later reads of that page must not return stale data.
Each slice keeps a lost-page table of 4 page numbers (37 bits each) and an overflow flag.
Such a write puts its page into its slice's table unless the page is already there, and with the table full it sets the overflow flag instead.
A read of a page in the table that was accepted on ``host_`` after the failed write is poisoned and counted in COUNT_LOST.
While a slice's overflow flag is set, every read to that slice is poisoned and counted in the same way.
Writes are never poisoned by the table, and reads accepted before the failed write are not affected by its page's entry, but an overflow can poison any read of the slice still in flight (see below).
A read that is poisoned for another reason as well (for example an uncorrectable word) is counted under that reason only.
A read that the table poisons may leave without a metadata fetch of its page, so a page that is listed is not always fetched again after an uncorrectable word.

A read of another page of the slice that is in flight when the overflow flag is set can be poisoned or not.
A read of that slice accepted after the overflowing write's command has been presented on ``media_`` is always poisoned.
CLEAR_LOST empties every slice's table and clears its overflow flag when its transfer completes, and a core reset does the same.
Requests in flight at that moment may see the table before or after the clear, so software sets QUIESCE and waits for IDLE first when it needs an exact outcome.
STATUS.LOST is set while any slice's table holds a page or has overflowed.
Software learns which lines were lost from the poisoned write commands, which the media controller returns with their tags.

Partition ports (``cmt_slice``)
-------------------------------

Every input is captured by a register at the port and every output is driven by a register, except ``clk_core`` and ``wake``.
Pulses are one cycle long.

=========================  =====  =====  ==================================================================
port                       dir    width  meaning
=========================  =====  =====  ==================================================================
``clk_core``               in     1      the slice's clock, gated inside at its entry
``rst_core_n``             in     1      synchronous reset from the top, registered on the ungated clock, its only load
``wake``                   in     1      the top presents a transfer in this cycle, captured at the next edge (drives the entry clock gate's enable directly)
``req_valid``              in     1      request
``req_tag``                in     16     tag
``req_write``              in     1      write
``req_size``               in     3      new class for a write
``req_page``               in     37     page number
``req_line``               in     6      line
``req_poison``             in     1      out of range: issue poisoned, without a lookup
``req_credit``             out    1      pulse: one input queue slot freed (8 credits after reset)
``cmd_valid``              out    1      command or repack
``cmd_repack``             out    1      the entry is a repack
``cmd_give``               out    1      a repack that returns ``repack_chunk`` to the allocator
``cmd_data``               out    100    media command, or repack command in bits 79:0
``cmd_credit``             in     1      pulse: the top freed one slot of this slice's command queue (4 after reset)
``cmd_repack_done``        in     1      pulse: a repack of this slice was accepted on ``repack_``
``meta_req_valid``         out    1      metadata fetch or write
``meta_req_write``         out    1      a write, whose four words follow after its grant
``meta_req_page``          out    37     page number
``meta_wvalid``            out    1      write word present
``meta_wdata``             out    128    words 0 to 3 in order, in the four cycles that follow the cycle in which the slice's input register holds ``meta_wgrant``
``meta_req_credit``        in     1      pulse: one request slot freed in the top (2 after reset)
``meta_wgrant``            in     1      pulse: send the four words of the oldest write that has not sent its words
``meta_rvalid``            in     1      fetch word present
``meta_rdata``             in     128    words 0 to 3 of the oldest open fetch, in order
``meta_rerror``            in     1      the fetch got an error response
``meta_bvalid``            in     1      write response of the oldest open write
``meta_berror``            in     1      the write got an error response
``alloc_req``              out    1      pulse: take one chunk (one open at a time)
``alloc_grant``            in     1      pulse: answer to the take
``alloc_chunk``            in     28     the chunk
``alloc_empty``            in     1      no chunk was left, ``alloc_chunk`` is 0
``cfg_invalidate``         in     1      pulse: invalidate every way
``cfg_clear_lost``         in     1      pulse: empty the lost-page table and clear its overflow flag
``stat_reset_done``        out    1      the slice has left reset
``stat_idle``              out    1      no request and no open transaction in the slice
``stat_corrected``         out    1      pulse: a metadata word was corrected
``stat_ecc``               out    1      pulse: a request was poisoned by an uncorrectable word
``stat_axi``               out    1      pulse: a request was poisoned by an AXI error
``stat_nospace``           out    1      pulse: a growing write found no chunk
``stat_lost``              out    1      pulse: a read was poisoned by the lost-page table
``stat_lost_pages``        out    1      the lost-page table holds a page or has overflowed
``scan_en``                in     1      shift enable
``scan_in``                in     32     chain inputs
``scan_out``               out    32     chain outputs
=========================  =====  =====  ==================================================================

``cmd_data`` packs the fields of the media or repack command in the order of their port tables, the first field at bit 0.
A media command has ``tag`` in bits 15:0, ``write`` in 16, ``poison`` in 17, ``size`` in 20:18, ``addr0`` in 57:21, ``len0`` in 64:58, ``chunk1`` in 92:65 and ``len1`` in 99:93.
A repack has ``page`` in bits 36:0, ``line`` in 42:37, ``old_size`` in 45:43, ``new_size`` in 48:46, ``chunk`` in 76:49 and ``count`` in 79:77, with bits 99:80 zero.

Credits replace ready on every spine path, so no ready crosses the spine.
Metadata write words share one chain along the spine, so the top grants one slice's write at a time with ``meta_wgrant``, and the slice answers in fixed cycles.
The top sends a request to a slice only while it holds a credit for it, and the slice sends a command or a metadata request only while it holds one from the top.
Range errors are counted by the top when it accepts the request.
