Specification of the CMT engine
===============================

The compressed-memory translation (CMT) engine sits between the CXL.mem transaction layer and the media controller of our memory-expansion controller.
It takes a host line address and returns the media address of that line, where pages of 4 KB are stored compressed in 512-byte chunks.
The engine runs on ``clk_core`` at 1.125 GHz (888.8 ps) in ASAP7 and translates one line per cycle on hits, which is 1.125 G translations per second against the 1.0 G lines per second of the x16 link.

The top level ``cmt`` receives requests, hashes each page to one of eight slices, merges their media and repack commands onto the media ports, and owns the free-chunk allocator, the AXI4 port to media and the register port.
The slice ``cmt_slice`` is a hardened partition placed eight times.
Each slice caches the metadata of 256 pages, holds requests behind pages that are missing or being resized, and resizes a page when a write changes the size class of one of its lines.

Ports, formats, registers and the outcome of colliding requests are given in *Interface of the CMT engine*.

Pages and metadata
------------------

A page holds 64 lines of 64 bytes.
Every line has a 3-bit size class ``c`` and takes ``8 * (c + 1)`` bytes, and the lines are packed in line order.
The start of a line is therefore the prefix sum of the sizes of the lines before it, and the chunk and the offset in it follow from dividing that sum by 512 bytes.
A page uses one to eight chunks.
The exact arithmetic is in *Interface of the CMT engine*, section "Units and address arithmetic".

As an example, take a page whose lines 0 to 8 are class 6 (56 bytes) and whose line 9 is class 2 (24 bytes).
Line 9 starts at byte 504, so its first 8 bytes are at the end of the first chunk and its last 16 bytes at byte 0 of the second chunk.
We call such a line straddling.
It is still one media command, which carries both parts.

The metadata of a page holds eight chunk pointers of 28 bits (224 bits), 64 size classes of 3 bits (192 bits) and the chunk count (4 bits), 420 bits in all.
It is stored as four words of 120 data bits, each protected by a (128,120) SEC-DED code, so a page takes 512 coded bits (64 bytes) both in media and in the slice.
Words 0 and 1 hold the pointers, words 2 and 3 the size classes and the count.
The word layout and the code are in *Interface of the CMT engine*, section "Metadata format".

Names
-----

==================================  ==========================================================================
item                                name
==================================  ==========================================================================
top module and sign-off level       ``cmt``
partition module and level          ``cmt_slice``, placed 8 times
B0 ECO level                        ``cmt_b0``
clocks                              ``clk_core`` (1.125 GHz, 888.8 ps), ``clk_cfg`` (250 MHz, 4.0 ns)
resets                              ``rst_core_n``, ``rst_cfg_n``, low active, synchronized to their own clocks
modes                               ``func``, ``shift``
sizing parameter                    ``ORDER_ENTRIES``, ordering-table entries per slice, 8 (8 to 24 allowed)
macros                              ``fakeram_256x128`` (entry words), ``fakeram7_64x28`` (tag ways)
wrappers                            ``cmt_sram_*``, ``cmt_clock_gate``, ``cmt_sync``, ``cmt_reset_sync``
top port prefixes                   ``host_``, ``media_``, ``axi_``, ``repack_``, ``reg_``, ``scan_``
slice port prefixes                 ``req_``, ``cmd_``, ``meta_``, ``alloc_``, ``cfg_``, ``stat_``, ``scan_``, and the single inputs ``wake`` and ``rst_core_n``
==================================  ==========================================================================

Slices are numbered 0 to 7.
Slice ``s`` is placed in column ``s / 2`` (integer division) counted from the west, in the north row when ``s`` is even and in the south row when it is odd.

Pipeline and latency
--------------------

A hit passes thirteen registered stages, one a cycle, so it meets the 14-cycle latency bound with one cycle to spare.
In the terms of the interface, a hit accepted on ``host_`` at edge ``t`` is first presented on ``media_`` for edge ``t + 13``.

=====  ===========================  ======================================================================
cycle  place                        work
=====  ===========================  ======================================================================
1      top, west edge               host input register, a two-entry skid so that ``host_req_ready`` comes from a register
2      top, west end of the spine   page hash and slice select, credit check, broadcast register
3      top, spine at each column    column register, which drives the request and ``wake`` into the column's two slices
4      slice                        input port register
5      slice                        hazard check and entry allocation in the ordering table, tag SRAM read
6      slice                        tag compare in four ways, way select, entry SRAM read at {set, way}, lost-page check
7      slice                        SEC-DED syndrome and correction of the four words
8      slice                        size-class decode, first half of the prefix sum, size-change check of a write
9      slice                        second half of the prefix sum, chunk, offset and straddle
10     slice                        pointer select, media address, command format, output port register
11     top, spine at each column    merge of the column's north and south slice
12     top, east end of the spine   row merge, a west-to-east chain registered once at its east end
13     top                          media output register
=====  ===========================  ======================================================================

Two hops are long.
The broadcast from cycle 2 to cycle 3 runs up to about 545 um along the spine to the easternmost column, and the row merge from cycle 11 to cycle 12 runs about as far the other way.
Each is a single-cycle path on buffered M4 and M6 wire.

Flow control between the top and the slices uses credits, so every spine signal is launched and captured by a register and no ready signal crosses the spine.
A slice has eight request credits.
The loop from the ingress to the slice's input queue and back is planned at seven cycles, so eight credits let a single slice take one request per cycle.

The sustained workload is read hits and writes that keep their size class, spread over all slices, with straddling lines at the rate that random size classes give.
Because a straddling line is one command, it takes one slot on ``media_`` like any other hit.

Memories
--------

The cache in each slice is 4-way set associative with 64 sets, 256 pages in all.
The set is ``page[8:3]`` and the tag ``page[36:9]``, as given in *Interface of the CMT engine*, section "Slice selection and cache index".

=================  ===================  ================  =========  ========  =================================================
memory             macro                size (um)         per slice  in total  contents
=================  ===================  ================  =========  ========  =================================================
tag way ``w``      ``fakeram7_64x28``   14.63 x 6.00      4          32        tag of way ``w`` for each of the 64 sets
entry word ``k``   ``fakeram_256x128``  16.72 x 84.00     4          32        word ``k`` of every entry, at address {set, way}
=================  ===================  ================  =========  ========  =================================================

Slicing the entry across four SRAMs by word lets one cycle read the whole 512-bit entry of the hit way.
Each word is checked and corrected on its own, and a metadata update writes whole words.
Valid bits (4 by 64) and the tree pseudo-LRU state (64 sets of 3 bits) are flip-flops, and so are the ordering table and the allocator's 32-entry pointer cache.

The platform's behavioural models of both macros are unusable.
The model of ``fakeram_256x128`` ORs every write into the old word, and ``fakeram7_64x28`` ships an empty stub, so we use our own models of both, which sign-off names.

Slice
-----

==================  ===========================================================================================
unit                contents
==================  ===========================================================================================
port registers      a register at every input and output behind the entry clock gate, except that the reset input register is on the ungated clock and ``wake`` has none
order table         ``ORDER_ENTRIES`` entries with a page CAM, one-cycle check and allocation with a same-cycle bypass
tag pipeline        four tag SRAMs, compare, pseudo-LRU
entry store         four entry SRAMs, SEC-DED encode and decode, word writes for metadata updates
layout unit         size-class decode, prefix sum, chunk and offset, straddle split, pointer select
miss unit           ``ORDER_ENTRIES / 4`` outstanding misses, metadata fetch and fill over ``meta_``
resize sequencer    chunk take or return, metadata write-back, repack command, release of held requests
lost-page table     4 pages whose write was poisoned and an overflow flag, compared at c6 beside the tag compare
==================  ===========================================================================================

Ordering.
Every miss and every resize holds an ordering entry for its page.
A later request to that page finds the entry in its hazard check and waits in a held entry until the miss or resize retires, then replays.
The check and the allocation happen in one cycle, and a page allocated in one cycle is seen by the check in the next, so requests to one page can issue back to back.

Resize.
A write changes the layout only when its new size class differs from the old one, and the old class is known only after correction, in cycle 8.
By then up to three younger requests to the same page are in cycles 5 to 7 and have passed, or are passing, the hazard check.
When the check in cycle 8 finds a size change, the write takes an ordering entry for its page, and every younger request to that page in cycles 5 to 7 is squashed into a held entry.
The squashed requests replay after the resize with the new layout, and older requests complete with the old layout.
The resize sequencer then works through these steps:

1. take a chunk from the allocator if the page grows (the page is unchanged if none is left, and the write is poisoned)
2. write the four new metadata words to media and wait for the write response
3. put the repack command into the slice's command stream, marked to return the freed chunk if the page shrank
4. put the write's own command into the stream and release the held requests

Replacement.
A way whose page holds an ordering entry is never chosen as victim.
A miss whose set has every way held waits until one is released.
The cache holds no dirty state, because every metadata change is written back when it is made.
A page is not fetched again until the write response of its last write-back has returned, because AXI does not order a read behind a write with another ID.

Errors.
A request that cannot be served is still issued, with the poison bit of its media command set, and counted.
This covers a growing write that finds no free chunk, an uncorrectable metadata word and an AXI error response, and keeps every request's place in the order of its page.
A write poisoned this way has not stored its line, so its page is entered in the slice's lost-page table of 4 pages, and later reads of the page are poisoned until software clears the table.
A table that has to take a fifth page sets its overflow flag instead, and the slice then poisons every read.
The full list of cases is in *Interface of the CMT engine*, section "Where requests meet".

Command stream.
A slice sends its media commands and its repack commands as one ordered stream on ``cmd_``.
The top keeps that order across the two output ports (see "Top" below), so a command of the page accepted after its repack sees the new layout and one accepted before it sees the old one.

Top
---

=================  ===========================================================================================
unit               contents
=================  ===========================================================================================
ingress            host skid register, request decode and range check, page hash, credits for eight slices, broadcast, ``wake`` for each slice
command merge      a queue for each slice at its column, column merge, west-to-east chain, and the split onto ``media_`` and ``repack_`` at the east end
AXI port           arbitration of the eight slices and the allocator, routing of R and B by ID, and 256-bit AXI beats carried on the spine as 128-bit beats (one word each)
chunk allocator    32-entry pointer cache, take and return arbitration, refill from and spill to the media free list
register block     ``clk_cfg`` register port, configuration, status and counters, handshake crossings to ``clk_core``, the core's STARTED flag
=================  ===========================================================================================

The east end of the command chain feeds one queue in acceptance order.
A repack at its head is presented on ``repack_`` and holds back every command behind it until it is accepted, and a media command at the head is presented on ``media_`` likewise.
This keeps each slice's stream in order across both ports, as *Interface of the CMT engine*, section "Where requests meet", requires.
A chunk returned by a shrink reaches the allocator from this split, when its repack is accepted.

The allocator refills a group of eight pointers from the media free list when its cache runs low and spills a group when the cache runs high.
It starts no refill until the write response of an earlier spill has returned, so a refill never reads a group that is still being written.

Clocks
------

``clk_core`` enters at the south edge in the centre channel and runs north to the spine centre, with a buffer at the pin, one halfway and one at the centre.
There an H-tree along the spine feeds four taps, one under the pair of slice clock pins of each column, through one buffer at the end of each arm.
Each tap drives only its column's two slice clock pins.
Because the slice array is centred on the centre channel, the tree is symmetric.
The clock pin sits 0.9 um west of the channel's centre line, which makes the two arms differ by less than 2 um.
Each slice clock pin sees about the same route: 172 um of trunk, 157 um and 79 um of H-tree, and 26 um from the tap to the pin, about 434 um in all.

The top's registers are sorted by place into six groups.
The spine, the channels and the west strip are split among the four columns, with the limits halfway between the taps, so the ingress joins column 0.
The east strip (AXI port, command merge, allocator) holds about two thirds of the top's registers, and as one group its tree came out three stages deeper than a column's, so it is split at the spine's centre line into a north and a south group.
Each group has two roots, one for its free-running registers and one for its clock gates, each at the middle of its sinks.
With the gates on the same root as the free registers, the registers behind a gate came a gate and a subtree later than their free neighbours, and no delay ahead of the root could balance both.
A buffer at the spine centre feeds the column groups' roots and one at the east arm's end feeds the east strip's, so that their long wires do not load the H-tree.
The roots thus branch off at the spine centre, two stages ahead of the taps, because the trees that the tree builder makes below them are deeper than the slices' own.
The tree builder works only below these roots, below every clock gate and on ``clk_cfg``.

After the tree is built, every root gets delay buffers ahead of it, one at a time, until the mean clock arrival at its registers is less than 10 ps ahead of one target.
A root whose registers already arrive later gets none.
For a gates root, the registers behind its gates are counted, not the gates themselves.
The target is the latest arrival at any slice clock pin plus the slice's mean latency from its clock pin to its registers, which the slice's build writes with its timing views.
All roots share that target because port registers sit in every group, and sign-off holds the clock arrivals at the port registers within 5% of the period (44.4 ps) of each other.
Targets for each column were 24 ps apart in run 20, which together with each tree's own skew used up that window.

Each slice gates its own clock with one ``cmt_clock_gate`` at its clock pin.
The gate's enable is ``wake | busy | reset``:

- ``wake`` comes from the top's column register, about 20 um away, in the same cycle as the request or other transfer that the slice must capture at the next edge
- ``busy`` is set while the slice has any outstanding work, and this includes credits that the top still owes it, so that no credit can reach a closed gate
- ``reset`` is set while any stage of the slice's reset path is asserted

The top raises ``wake`` with every transfer that it presents to a slice, so nothing reaches a closed slice unseen.
``wake`` goes to the gate's enable without a port register, because a register behind the gate could never open it.

The slice's insertion includes the gate, so the gate sees the clock about 300 ps before the slice's registers do.
Its enable still has most of a cycle.
For ``wake``, launched from a column register balanced to the slice's sinks, the gate's setup check leaves about 888.8 ps minus 300 ps minus 27 ps of uncertainty, about 560 ps, for clock-to-output and 20 um of wire (estimated before placement).

=================================================  ===============  ==========================
item                                               figure           status
=================================================  ===============  ==========================
insertion, pin to any ``clk_core`` sink, slow      595 ps           target
top trunk and H-tree, pin to the slice clock pins  about 250 ps     planned
slice, clock pin to its sinks, gate included       at most 330 ps   planned
insertion margin                                   15 ps            planned
skew across all ``clk_core`` sinks, flat           100 ps           target
H-tree, mismatch between slice clock pins          20 ps            planned
inside one slice                                   50 ps            planned
top registers against the slices' sinks            30 ps            planned
=================================================  ===============  ==========================

The three planned parts of the skew add up to the 100 ps target.
Insertion and skew are measured flat at the slow corner.

``clk_cfg`` serves only the register block at the spine centre.
It enters beside ``clk_core`` in the centre channel and has its own small tree.

Crossings.
Configuration crosses from ``clk_cfg`` to ``clk_core`` by a four-phase request/acknowledge handshake, with the data held stable from the request until the acknowledge.
The core keeps its own copy, loaded only by a completed handshake, and asks for a reload of the whole configuration when it leaves reset.
Status and counter values cross back the same way.
Request and acknowledge pass through ``cmt_sync`` (two flops).
Every path between the two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of 800 ps, inside one ``clk_core`` cycle, and has no hold check.
That bound is safe in both directions, because the receiving side loads the data at least one full cycle of its own clock after the request has passed its two flops.
Because the handshake is four-phase, a reset of either side returns its flags to rest and the other side finishes or restarts cleanly, and no partial transfer is ever loaded.

Resets
------

Each reset pin drives only the D input of the first flop of a ``cmt_reset_sync``, a plain two-flop synchronizer in its own domain, so both the assertion and the release of a reset happen at clock edges.
Behind the synchronizers every register is reset synchronously, and no flop has an asynchronous set or clear, because ASAP7 has no scan flop with one.
A synchronizer that cleared its flops from the pin would pass an assertion to those synchronous resets at any time in the cycle, on a path that no clock edge times.
Because the pin is only sampled, a reset must be held low for at least 4 cycles of its clock, so that the synchronizer sees it at two edges or more.
The synchronized core reset reaches the slices through registers along the spine.
In the slice it is captured by a reset input register on the ungated clock, ahead of the gate, and the gate stays open while either reset register is asserted.
Each slice reports ``stat_reset_done`` once its reset has completed.

=================  ===========================================================================  =====================================================
reset alone        what is reset and lost                                                       what is kept
=================  ===========================================================================  =====================================================
``rst_core_n``     every request in the engine, every cache, the allocator's pointer cache,     the register block and its values
                   resizes in flight, the counters, the core's copy of the configuration,
                   the STARTED flag, the lost-page tables
``rst_cfg_n``      the register block and the ``clk_cfg`` side of both crossings                the core's copy of the configuration and all traffic, the STARTED flag
=================  ===========================================================================  =====================================================

The AXI subordinate and the media controller are reset with ``rst_core_n``, so no AXI transaction outlives a core reset on either side.
After a core reset the core asks for the configuration again, and ``host_req_ready`` stays low until that reload has completed, every slice has reported its reset done, and software has written START.
A core reset clears the core's STARTED flag, and the reload never sets it again, so no request is accepted before software has rebuilt the free list that the reset took from the allocator.
The reload carries no FREE_GROUPS count either, so the allocator reads nothing from the free list until software writes FREE_GROUPS after the reset.
This way the first request accepted already sees the programmed configuration.

No port accepts a transfer while the logic behind it is in reset.
``host_req_ready``, ``axi_rready``, ``axi_bready`` and every valid output of clk_core are gated with the second flop of the core's synchronizer, which also resets the logic behind them, and ``reg_ack`` is gated with the second flop of the cfg synchronizer in the same way.
If a reset pin falls between edges 0 and 1 of its clock, these outputs read low at edge 3, where that logic is cleared, so edge 2 is the last edge at which a port can transfer.
What software sees and must do after each reset is in *Interface of the CMT engine*, section "Resets".

Modes and scan
--------------

======  =============  =============  =============  ===========
mode    ``clk_core``   ``clk_cfg``    ``scan_mode``  ``scan_en``
======  =============  =============  =============  ===========
func    888.8 ps       4.0 ns         0              0
shift   10 ns          10 ns          1              1
======  =============  =============  =============  ===========

``scan_mode`` and ``scan_en`` are set by case analysis in each mode.
In ``shift``, ``scan_mode`` holds the reset synchronizers released and ``scan_en`` opens every clock gate through its SE input, the slices' entry gates included.

Scan uses mux-D flops (``SDFHx*``).
They are swapped in by an odb script, since ``scan_replace`` fails on ASAP7.
Chains hold fewer than 300 flops, stay in one clock domain and one level, and are stitched in placement order after global placement.
No chain crosses a partition boundary, so each slice has its own 32 chains on its own scan ports, declared in its RTL.
The top has 38 ``clk_core`` chains and two ``clk_cfg`` chains, so with the slices' 256 there are 296 chains at the top's pins.
The top holds about 9,000 ``clk_core`` flops (first top placement), which 30 chains could not take under 300 flops each, so the top has 38.

Floorplan
---------

Size.
The first estimate was 24,000 cells for a slice and 14,000 for the top, so 8 x 24,000 + 14,000 = 206,000 cells for the engine.
At ``ORDER_ENTRIES`` = 8, the smallest setting allowed, the slice synthesizes to 29,689 cells and the top to 43,675, so the engine comes to 8 x 29,689 + 43,675 = 281,187 cells, about 281,000, as synthesized.
As placed, with scan, the clock tree, repair and taps, the slice holds 33,907 cells and the top 52,808 logic cells, about 324,000 for the engine (runs 18 and 20).
These are the planned sizes from here on.
The slice carries the function of this document at its smallest ordering table, and most of the top's growth is in its 9,800 flip-flops, which buffer commands and AXI data for the eight slices (counted by unit in *Top level of the CMT engine*).
We keep the function rather than trim it to the first estimate.

Slice.
Taking an average of 0.15 um\ :sup:`2` a cell, the first estimate of 24,000 cells needed 3,600 um\ :sup:`2`, and scan, the clock tree and repair brought that to about 4,300 um\ :sup:`2`.
The eight SRAMs cover 4 x 16.72 x 84.00 + 4 x 14.63 x 6.00 = 5,618 + 351 = 5,969 um\ :sup:`2`.
Utilization here means standard cells, taps and macros over the core area after placement.
At 52% the estimate called for (4,300 + 5,969) / 0.52 = 19,750 um\ :sup:`2`, and the first outline was a square of 140 um with a 137.84 um core.

The first synthesis of the slice gave 38,800 cells with 16 ordering entries and 30,900 with 8, so ``ORDER_ENTRIES`` is 8, the setting nearest the estimate.
After the stage cuts of the second RTL pass the slice synthesized to 27,800 cells and placed at 53.4% (private placement run of that pass, recorded with the slice's microarchitecture).
With the later review changes (START, the lost-page table and the reset synchronizers) it synthesizes to 29,689 cells, 24% over the first estimate, and on the first outline it placed at 56.7% (run 21).

The outline at RTL freeze is sized from that run.
Placed, the slice's standard cells with the tree, repair and taps take 4,790 um\ :sup:`2` and its SRAMs 5,969 um\ :sup:`2`, so at 52% the core needs (4,790 + 5,969) / 0.52 = 20,690 um\ :sup:`2`, or 143.84 um square.
The core is inset by 1.08 um (four rows) on every side for pin access, which makes the die at least 146.0 um wide.
We round the side up to 146.016 um, the next multiple of 0.432 um, because the top places its slices on that grid (see "Top" below).
The core is then 143.856 um wide and holds 532 rows, 143.64 um, or 20,663 um\ :sup:`2`, which run 21's cells and SRAMs would fill to 52.1%.
The utilization is checked on each placed design with its own cell area.

Every pin of the slice sits on one edge, the spine edge, on M3 and M5, with the port registers lined up behind it.
There are 582 pins (269 inputs and 313 outputs) on 146 um.
The west half (x = 2 to 71 um) takes ``cmd_``, ``alloc_``, ``cfg_``, ``stat_``, ``scan_`` and ``req_``, and the east half (x = 75 to 144 um) takes ``meta_``.
``wake``, ``clk_core`` and ``rst_core_n`` sit in the middle (x = 71.5 to 74.5 um) on M5, with the entry gate right behind them.
The slice routes and places its straps on M1 to M6 only, and its supply pins are its M6 straps.

The entry SRAMs stand along the edge away from the spine, in two facing pairs, each with a logic channel between its pin edges.
Words 0 and 1 (pointers) form the west pair and words 2 and 3 (size classes) the east pair.
The outer SRAM of each pair stands against the core's west or east edge, and the two inner SRAMs stand back to back at the middle, 4 um apart to leave room for the rows' halo.
On the first outline the outer SRAMs stood about 11 um in from the core's edges, and the first routed slice (run 21) placed nothing behind them, so that area now widens each logic channel to about 36.5 um.
The SRAMs stay R0 or MY, because their pins are on M4 along one long edge and M4 runs horizontally, so the west SRAM of each pair is mirrored.
The tag SRAMs stand in two facing columns under the middle of the entry SRAMs, with a 12 um channel for the tag compare between them.
Positions are those of the slice's floorplan database, in the slice's own frame with the spine edge at y = 0, for the lower left corner of each macro.

==========  ===================  ======  ========  ========  ============================
instance    macro                orient  x (um)    y (um)    pins face
==========  ===================  ======  ========  ========  ============================
entry 0     ``fakeram_256x128``  MY      1.080     60.480    east, into the west channel
entry 1     ``fakeram_256x128``  R0      54.270    60.480    west, into the west channel
entry 2     ``fakeram_256x128``  MY      75.006    60.480    east, into the east channel
entry 3     ``fakeram_256x128``  R0      128.196   60.480    west, into the east channel
tag 0       ``fakeram7_64x28``   MY      52.326    50.256    east, into the tag channel
tag 1       ``fakeram7_64x28``   MY      52.326    41.328    east, into the tag channel
tag 2       ``fakeram7_64x28``   R0      79.002    50.256    west, into the tag channel
tag 3       ``fakeram7_64x28``   R0      79.002    41.328    west, into the tag channel
==========  ===================  ======  ========  ========  ============================

The entry SRAMs end 0.24 um below the top of the core, and the layout is symmetric about x = 73.008 um within the site grid.
Each macro has a 2 um halo.
The strip between the spine edge and the tag SRAMs holds the port registers, the order table and the tag pipeline.
The two entry channels hold the SEC-DED and layout logic.

Top.
The die is a 2:1 rectangle, with the slices in two rows of four along an east-west spine.
Every slice corner lies on a grid of 0.432 um across and 0.048 um up, so that the slice's sites and tracks line up with the top's.
Across, 0.432 um is the smallest step on both the site grid (8 sites of 0.054 um) and the M4 and M5 track grid (9 tracks of 0.048 um).
The macro placer snaps a location to a grid of its own, which gave a 12.06 um channel on the first outline (run 20), so the floorplan script places the slices through the database and stops on any corner off the grid or any channel over 12 um.

- The column pitch is the largest multiple of 0.432 um that fits a slice and a 12 um channel, 365 x 0.432 = 157.68 um, which leaves channels of 157.68 - 146.016 = 11.664 um.
- The height is two slices and a spine of at least 50 um. It must be a whole number of rows (0.27 um), so that the core is the whole die, and of 0.048 um, so that the north row's corner lies on the grid. That makes it a multiple of 2.16 um, and the first one above 2 x 146.016 + 50 = 342.03 um is 159 x 2.16 = 343.44 um, which leaves a spine of 51.408 um.
- The width is twice the height, 686.88 um, which is a whole number of sites. It holds a 19.872 um west strip (46 x 0.432 um, the nearest to 20 um), four slices and three channels (3 x 157.68 + 146.016 = 619.056 um), and a 47.952 um east strip.

The north row is placed R0 with its pins facing south, and the south row MX with its pins facing north.
Both rows are flush with the die's north and south edges, so the spine runs from y = 146.016 um to y = 197.424 um, and the north row starts 4,113 tracks of 0.048 um up.
The 11.664 um channels are the gaps between neighbouring slices of a row, and the spine is the top's own region, not a channel.
The centre channel lies between columns 1 and 2, from x = 323.568 um to x = 335.232 um, and its centre line (x = 329.4 um) is also the centre of the slice array.
The two lowest rows of the channels and strips (below y = 0.54 um) are removed, because the power grid drops no via stack onto the two rails nearest the south edge, and cells there would float (run 20).

The top's 52,808 placed logic cells need about 7,900 um\ :sup:`2` at 0.15 um\ :sup:`2` a cell (estimate).
The die leaves 235,900 - 8 x 21,321 = 65,300 um\ :sup:`2` outside the slices, so the top fills about 12% of that and is sized by the slices and by its wiring, not by its own cells.

=================================================  =============================================================
top unit                                           place
=================================================  =============================================================
host input register, ingress                       west strip and west end of the spine
column registers, slice queues, column merges      spine, at each column's clock tap
register block, counters, crossings                spine centre, reached from the south edge through the centre channel
end of the command chain, ``media_`` registers     spine under the north-east slice
AXI port, allocator, ``repack_`` registers         east strip
=================================================  =============================================================

The ``media_`` output registers sit in the spine under the north-east slice, about 120 um from the A0 pins on the east edge at spine height and about 150 um from the B0 pins on the north edge above that slice.

===========================  ============================================  =====  =============
edge                         ports                                         pins   layers
===========================  ============================================  =====  =============
west, at spine height        ``host_``                                     74     M4, M6
east, at spine height (A0)   ``media_``                                    102    M4, M6
east, south of the spine     ``axi_`` write and response, ``repack_``      448    M4, M6
east, north of the spine     ``axi_`` read                                 332    M4, M6
north, above NE slice (B0)   ``media_``                                    102    M7
south, centre channel        clocks, resets, ``reg_``                      77     M3, M5
south, free spans            ``scan_``                                     594    M3, M5, M7
===========================  ============================================  =====  =============

In B0 the east edge keeps 780 pins.
The clocks and resets take the middle 2.4 um of the centre channel on M5, with the ``reg_`` inputs west of them and the outputs east.
The scan pins share four spans of the south edge, one for each column: the west strip, the two outer channels and the east strip.
The centre channel is left to the register port, the clocks and the resets.
The pin order of each revision is read from its routed database into a table when the hand-off is built, as *Integration of the CMT engine*, section "Hand-off", describes.

The top routes on M1 to M7, with its clock nets on M5 to M7.
Every east-west wire of the top runs in the spine, because the slices take M1 to M6 and M7 is vertical.
M7 over the slices carries the top's vertical crossings.
The scan nets do not cross the south row, because the global router found no way up over those slices from pins under them.
Each scan net instead climbs its channel or strip to the spine.
Over the north-east slice, a corridor of M7 from x = 557.92 um to x = 573.92 um (16 um, 250 tracks at 64 nm) is kept free in A0 for the B0 command bus of 102 signals, about twice the width that the bus needs.
The top's M7 power straps keep out of it but for one strap of each rail over the north-east slice (x = 563.6 and 569.0 um), which the slice's M6 pins need, and which leave 228 of the 250 tracks free.
The M8 and M9 mesh above carries the supply across.

Spine wires.
The table counts the wires that cross the spine at each cut, from the widths in *Interface of the CMT engine* and the places of the top's units above.
Cut ``k`` is the vertical line on the west side of column ``k``, and cut 4 is the east end of the rows.
A signal for one slice crosses only the cuts between that slice's column and the other end of its path.
The counts are planned, and the top's global route checks them.

================================================================  ======  ======  ======  ======
wires                                                             cut 1   cut 2   cut 3   cut 4
================================================================  ======  ======  ======  ======
request broadcast (64 payload, invalidate, clear, slice valids)   72      70      68      0
request credits, one per slice east of the cut                    6       4       2       0
command chain (100 data, repack, give, valid), column grants      104     105     106     107
metadata requests (39 bits, 3 slice) and their credits            45      48      51      54
metadata write words (valid, 128 data), a grant per slice         131     133     135     137
read words and write responses, to every column                   138     138     138     138
allocator grants (valid, 3 slice, 28 chunk, empty), takes         35      37      39      41
configuration, status, reset, invalidate                          23      0       175     159
total                                                             554     535     714     636
================================================================  ======  ======  ======  ======

The spine has 1,071 horizontal tracks on M4 (48 nm) and 803 on M6 (64 nm) in its 51.408 um, 1,874 in all.
The top's M6 power straps keep the slice's pairs on a 5.4 um pitch and block about 115 of the M6 tracks (estimated), which leaves about 1,760.
The busiest cut is cut 3, between columns 2 and 3, at 714 wires, or 41% of the usable tracks.
It carries the most because the core's copy of META_BASE, FREE_BASE, WATERMARK and FREE_GROUPS (128 bits) and the allocator's status (33 bits) run between the spine centre and the east strip there.
We hold every cut under 60%, so any change to the spine's traffic must keep a cut below about 1,050 wires.

Power
-----

=========  ==============  ============================================================================
level      layers          use
=========  ==============  ============================================================================
slice      M1, M2          rails along the cell rows
slice      M5, M6          straps, where the M6 straps are the slice's supply pins and the SRAMs' M4 supply pins join the M5 straps above them
top        M1, M2, M5, M6  rails and straps in the top's own cell area (strips, spine and channels)
top        M7              straps over the whole die, one of each rail in the B0 corridor, joined to the slices' M6 pins
top        M8, M9          mesh under the bumps, with straps added in the finish stage
=========  ==============  ============================================================================

Supplies enter through 16 um bump pads on a 50 um pitch for each rail, VDD at x = 17.5 + 50i um and VSS 25 um east of it, in rows at y = 15 + 50j um.
The die takes seven rows of 14 VDD bumps (98) and of 13 VSS bumps (91), because a fourteenth VSS column would fall at x = 692.5 um, outside the die.
An M9 strap runs under every column of bumps from edge to edge, and M8 straps cross them every 25 um, alternating between the rails.
That grid alone dropped 30.1 mV on VDD and 55.3 mV on VSS (run 26), because the M7 straps carried each slice's current up to 25 um to an M8 strap of their rail, and because the VSS bumps sit on the VDD M8 strap of their row.
The top's finish stage therefore adds ten 2.0 um M8 straps in every 50 um band, two of them VSS straps under the VSS bumps, four more M9 straps of the same rail beside each bump column, and the two M7 straps in the B0 corridor (run record "Top finish stage on run 26").
Sign-off takes three points across each bump on its M9 strap as the sources of the top's grid.

The static IR drop limit is 3% per rail, and the drops of the two levels add.
We give 2.0% to the top, from the bumps to the slices' supply pins and the top's cells, and 1.0% to the slice, from its pins to its cells and SRAMs.
Sign-off holds each level to its own share, and a script of ours adds the two levels' drops for each rail and holds the sum to 3%.
Each ``fakeram_256x128`` counts 3 mW and each ``fakeram7_64x28`` 0.5 mW, 14 mW for a slice and 112 mW for the engine.

Idle power.
The card is passively cooled and mostly idle, so the standard cells' idle power must be at most 15% of their power at full load.
An idle slice has its entry gate closed, so its tree and registers do not toggle.
The top's register groups that load only on an event sit behind clock gates of their own, listed in *Top level of the CMT engine*, section "Clock gating".
What remains is leakage, the trunk, the H-tree and the trees down to the gates, and the top's free-running registers.
SLVT cells are used only on critical paths and are at most 35% of cells at each level, which also bounds leakage.
Idle and full-load power are both taken at the typical corner, from the bench's workload run and an idle run.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the block's registers.
Inside the block a path then has 888.8 ps less the budget and 27 ps of setup uncertainty.
Where an interface has one figure, it binds both directions, the ready signal included.

=============================  =====  ========  ========  ==================
ports                          dir    A0        B0        left inside in B0
=============================  =====  ========  ========  ==================
``host_`` request              in     356 ps    462 ps    399.8 ps
``host_req_ready``             out    356 ps    356 ps    505.8 ps
``media_`` command             out    356 ps    445 ps    416.8 ps
``media_cmd_ready``            in     356 ps    356 ps    505.8 ps
``axi_``                       both   445 ps    445 ps    416.8 ps
``repack_``                    both   400 ps    400 ps    461.8 ps
``reg_`` (``clk_cfg``)         both   1.8 ns    1.8 ns    2.173 ns
every port in ``shift``        both   4.0 ns    4.0 ns
=============================  =====  ========  ========  ==================

A0 is signed off against its own figures, but we implement it against the tighter B0 figures for the host inputs (462 ps) and the media outputs (445 ps).
The ECO then only has to move the command pins, and the host path needs no change at all.

In B0 the command outputs run about 150 um from their registers to the north pins, of which 146 um is M7 over the north-east slice with no room for a buffer.
That wire is estimated at about 190 ps against the 416.8 ps left.
``media_cmd_ready`` comes the same way and keeps 505.8 ps for the wire and its fanout into the output stage.

Slice.
The slice's budget is 250 ps in and out, set from the path outside it.
Every slice pin connects to a register of the top at its column, about 20 um away.
Outside the slice, such a path spends the skew between that register and the slice's registers (up to the 100 ps target), the top register's clock-to-output or setup, and a buffer with 20 um of wire, estimated at well under 250 ps together.
That leaves 888.8 - 250 - 27 = 611.8 ps inside the slice, far more than a port register right behind its pin needs.
The top is timed with the slice's Liberty views, so it sees what the slice really uses.
``wake`` has the same budget, checked at the entry gate instead of a register.
Arriving 250 ps after the sinks' mean clock, it is at the pin about 550 ps after the gate's clock edge, which leaves about 888.8 - 550 - 27 = 311.8 ps, less the gate's setup, from the pin to the gate.

Implementation
--------------

The flow is a Tcl library driven by make, with setup, floorplan, clock and ECO files for ``cmt_slice`` and for ``cmt``.
The slice is built first.
Its synthesis maps the register arrays to flip-flops ahead of the coarse pass.
Otherwise the memory pass joins neighbouring words into wider ones, and the flops take names that point at other slots, which defeats the comparison with the RTL (run record "Register names of the slice's arrays").
Its LEF and its Liberty views, one for each corner, each written in a session with that corner alone loaded and without a driving cell on the clock, feed the top, and so does the slice's mean clock latency at the slow corner, for the top's clock balance.
The top is synthesized with the slice as a black box, from views of the placed slice, so that it can run while the slice is routed.
Its floorplan and every later stage take the routed slice's views.

Both levels then go through a timing ECO on the routed database, with parasitics extracted from it, in place of the flow's own fill step:

1. every data input gets a buffer of its own at the pin, unless it already drives a single buffer
2. setup, hold and slew repair, each followed by detailed placement, once at the slice and twice at the top, where legalization can move a repeater placed over a slice up to 80 um into the nearest free rows, and the second round mends the wire that it leaves
3. global and detailed routing again, of every signal net at the slice and of only the nets whose pins changed or moved at the top

The slice routes every net again, because rerouting only the changed ones stopped on a pin without an access point on a net that the repair had not touched.
The top routes only the changed nets, because a whole detailed route of the top takes an hour.
Fill follows in a session of its own.

The top then goes through two more stages on its routed database.
The finish stage spreads the repeaters of detoured port links, sizes up weak drivers, buffers slow clock leaves, routes every net again, reads the top over the slice's current LEF and adds the grid's straps (run record "Top finish stage on run 26").
The closing stage times the ports against the reference registers that sign-off picks on the same parasitics, spreads the repeaters of port links that miss or whose pins see too much slew along the lanes and the spine, buffers long wires and the slower half of near high-fanout nets, gives a clock pin far from its leaf clock buffers, changes the Vt of the clock cells above late and early port registers, and buffers hold paths.
It routes globally with CUGR, as the B0 ECO does, since the finished database has no guides, and detail-routes every net again, or only the changed nets around the others' held wires when there are at most 200 of them (run record "Top closing stage on run 28").
It runs in two rounds, each ending in a pass on the routed parasitics that picks sign-off's reference registers again and swaps Vt alone for port skew, a far clock pin's slew, setup and port hold.
A third round takes small margins (3 ps of setup and hold, 5 ps of port hold, 300 ps of slew, 75 ps of clock slew at the slow corner) and always routes around the held wires, so that it changes few nets and leaves the other nets' wires, and their timing, as the second round left them; a fourth repeats it for what the third one's route left.
A fifth and last round adds a clock floor and ceiling for the flat clock skew: the top's registers are held to 482 to 578 ps at the slow corner, inside the 491 to 579 ps span of the slices' registers that flat timing read, by slower Vt and delay buffers on the early branches of the top's tree and faster Vt ahead of late ones, each move kept only if the launch setup slack and the ceiling allow it; hold paths then get Vt swaps before any hold buffer (run record "Top closing stage on run 28", run 39).
A closing-stage clock buffer above a port register that is still more than 40 ps late is hung one level up the tree.
When a held route leaves violations, the nets near them lose their wires and are routed again in a session of their own, up to twice; if no net's wires lie within 0.5 um of them, the round stops with an error.
A round whose ECO changed no wire has no net to route, and the detailed router, which stops with DRT-0626 when no net has guides, is not started: every net keeps the wires of the round before, and the round's fill, extraction and Vt pass follow as usual.

B0 ECO
------

For the B0 stepping the media controller moves its command port, so ``media_`` moves to the eastern half of the north edge, above the north-east slice.
The transaction layer's revised outputs also tighten the host input budget to 462 ps, which A0 is already implemented against.
The ECO works on A0's routed top database under these rules:

- the RTL is unchanged and the clock tree is frozen
- the partitions are untouched and every other pin is kept
- at most 4% of the top's instances are added or moved
- any new flop sits on an existing clock leaf and in an existing scan chain
- the latency bound is kept

The ECO removes the corridor's obstruction and moves the 102 ``media_`` pins onto M7 on the north edge, inside the corridor with 0.5 um to spare on each side.
It keeps A0's extracted parasitics for every net it does not change, and puts one ``BUFx12f`` for each media port in the spine at the corridor's south end, with A0's cells locked.
Timing on placement estimates of the whole top had sent repair all over the design in a trial, so repair is kept to the media paths, where failing cells take their SLVT twins, which have the same layout.
The stock global router gives M7 over a slice no usable capacity while the slice's LEF obstructs M6 beneath it, and in trials on the placed top it took only 1 of the 102 media nets through the corridor.
The ECO therefore routes globally with CUGR, which took all 102 there, with a temporary guard that blocks M7 across the north row outside the corridor and M2 to M6 over the other slices.
It then detail-routes only the 102 media nets, while every other net lends its wires to the router as fixed shapes (run record "B0 corridor over the north-east slice").
On run 26's A0 that added 102 buffers and resized 132 cells of 56,401, 0.18% against the 4% limit.
The real limit is counted on A0's database by the ECO's own sign-off configuration, which has a ``[frozen]`` table and the B0 budgets, and by a rules script of ours that compares the two databases.

Verification
------------

A Python reference model comes before the RTL and gives the expected media and repack commands, AXI transactions and register values of every run.

The page protocol is model-checked in Murphi before the slice RTL is written, and ``make model`` runs both models:

- a message model of the slice, the allocator and media, with take, return, repack and metadata write-back, and AXI responses that may reorder across IDs
- a cycle-by-cycle model of the slice pipeline, with the hazard check, the ordering table, miss fill, resize and replay, and only the stalls and bypasses given here

They check chunk ownership, the layout that each command uses, command order and deadlock.

The top-level testbench is self-checking and written from this document and *Interface of the CMT engine*.

====================  ================================================================================
run                   covers
====================  ================================================================================
``test=workload``     sustained hits over all slices, ``FIGURE hit_translations_per_kcycle``, activity for power
``test=latency``      unloaded hit latency, straddling lines included, ``FIGURE hit_latency_cycles``
``test=resize``       resizes in both directions, back-to-back same-page writes that change the class, write then read
``test=order``        backpressure on every output, with ``media_`` and ``repack_`` held apart during resizes
``test=misses``       misses with full sets, a stalled resize with four misses to its set
``test=credits``      isolated requests to one slice with idle gaps, more than its queue depth
``test=freelist``     empty free list, refill and spill
``test=errors``       single and double ECC errors, AXI error responses
``test=resets``       each reset alone in mid-traffic, an access in the first ready cycle, core reset while slices are gated
``test=registers``    the register port
====================  ================================================================================

Besides the bench, a scan shift simulation runs through every chain, a four-state simulation checks that no control output is unknown after reset, and a flat timing run covers the paths across the slice boundary.
