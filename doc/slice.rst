Slice microarchitecture
=======================

A slice caches the metadata of 256 pages in four ways of 64 sets and turns each request into one media command.
Requests enter through a port register and an eight-entry queue, pass the ordering table, read the tag and entry SRAMs, and leave through the layout unit as a command.
A request that misses, or a write that changes its line's size class, leaves the pipeline and waits in the ordering table until its page is ready, then replays from c5.
Every port of the slice is a register, and the whole slice runs on a clock that is gated at its entry.

The RTL is in ``rtl/slice`` with the SRAM and clock gate wrappers in ``rtl/common``.

=====================  ============================================================
module                 contents
=====================  ============================================================
``cmt_slice``          port registers, reset chain, clock gate, pipeline control
``cmt_input_queue``    request port register and the eight-entry queue
``cmt_order_table``    ``ORDER_ENTRIES`` entries, page compare, ahead matrix, replay
``cmt_tag_store``      four 64x28 tag SRAMs, valid bits, tree pseudo-LRU
``cmt_entry_store``    four 256x128 entry SRAMs and the c7 SEC-DED decoders
``cmt_layout``         prefix sum, chunk slot, offset, straddle, pointer select
``cmt_miss_unit``      ``ORDER_ENTRIES/4`` open fetches, victim choice, fills, waiting miss
``cmt_resize_seq``     chunk take, metadata encode and write-back, repack
``cmt_lost_table``     four pages whose write was poisoned, overflow flag
``cmt_secded_enc``     (128,120) encoder, one per slice
``cmt_secded_dec``     (128,120) decoder, one per entry SRAM
=====================  ============================================================

Pipeline
--------

Each cycle's work ends in the register named after it.
A request captured by the port register at edge E is in the command register after edge E+6, and the top adds three registers on each side to give the 13 cycles from ``host_`` to ``media_``.

=====  ===================================================================  =========================
cycle  work                                                                 register at its end
=====  ===================================================================  =========================
4      capture at the port                                                  port register (edge E)
5      pick from fill, update, registered replay or new request, page       ``stage6``, tag SRAM
       compare, entry allocation, tag SRAM read at the set
6      four-way tag compare with the valid bits, entry SRAM read at         ``stage7``, entry SRAMs
       {set, way}, lost-page compare
7      syndrome and correction of the four words, decode of the line,       ``stage8``, corrected words
       pseudo-LRU touch of the hit
8      class decode, eight group sums, prefix inside the group,             ``stage9``
       size-change check, ECC outcome
9      prefix over the groups, slot, offset                                 ``stage10``
10     straddle, lengths, pointer select, media address, command credit     command register (E+6)
       check
=====  ===================================================================  =========================

The c5 slot goes, in this order, to a fetch word that has arrived, to a metadata update of the resize sequencer, to a replay, and to the head of the queue.
A new request also needs a free entry and at least one command credit, and it is not taken while a waiting miss holds its set (section Misses).
The replay is picked one cycle ahead from the table as registered, so that c5 only selects between two registers.
A fetch word or an update takes the c5 slot so that the entry SRAMs are free one cycle later, when that slot reaches c6, and the word or update is written then.
The last word of a fetch also writes the tag in its c5 slot.
A request is never stalled once it has left c5.

At 1.125 GHz every stage starts from a register or an SRAM output.
The SRAM's clock-to-output of about 240 ps at the slow corner is followed at c6 by a 28-bit compare and the address of the entry SRAMs, and at c7 by the syndrome tree of seven levels and the correction.
Several things are moved off these paths.
The valid bits of the set are read at c5 from their next state and registered, so c6 sees them as registered but without a 64-way multiplexer.
The set of a waiting miss is compared at the port register and at the queue head before the head multiplexer, so the compare runs beside the rest of the c5 pick and adds one gate to ``take_new``.
A hit touches the pseudo-LRU bits one cycle after the compare.
The line's group and place in the group are decoded at c7, so the c8 multiplexers take one-hot selects.
The prefix sum is split so that c9 only adds the groups before the line's group to the prefix inside it, and the straddle test and the lengths wait for c10, where the pointer select leaves room.
The registers of c6 to c10 load in every cycle, because a load enable taken from the late valid bits would add a multiplexer in front of each of them.

Ordering table
--------------

Every request takes an entry at c5 and frees it when its command enters the command register.
At c5 the page of a new request is compared against every entry, and the result, which is the set of older entries to the same page, is stored as the entry's row of the ahead matrix.
An entry is in one of these states:

==========  ============================================================================
state       meaning
==========  ============================================================================
free        no request
pipe        in c6 to c10
held        waiting to replay
miss        its page missed and its fetch is pending or open
resize      owns the resize sequencer
==========  ============================================================================

A new request is held at c5 when its page has an entry that is held, missing or resizing, or when a request to its page misses at c6 or stops at c8 in the same cycle.
A held entry replays when none of its older entries to the page is held, missing or resizing, and no entry to its page is missing.
The first such entry by index is picked, so at most one entry of a page is eligible at a time and same-page requests leave in order.

The pick is registered and used by c5 in the next cycle.
An entry that c5 takes in the picking cycle counts as neither a candidate nor a blocker, so the next request of its page replays right behind it.
A hold, miss, squash or flush in the picking cycle can block an older entry of the picked page before c5 uses the pick, so after such a cycle the pick is dropped and c5 takes nothing.
While a pick is registered, c5 takes no new request, because the request register is selected by the pick's valid bit alone.

When a write finds at c8 that its line's class changes, it takes the resize sequencer, or is held with a flag that keeps it waiting until the sequencer is idle.
The younger requests to the same page at c5, c6 and c7 are put back into the held state in the same cycle, so none of them uses the old layout.
A miss at c6 does the same for a same-page request at c5.
A request that misses while another entry to its page is missing is held rather than starting a second fetch.

A command leaves only with a command credit, and the slice checks the credit at c10.
When the request at c10 finds no credit, every request in c6 to c10 is put back into the held state and later replays, and c5 takes nothing in that cycle.
New requests and replays are admitted only while the slice holds at least one credit, so replays do not spin while the top holds its credits back.
Checking at c5 instead would tie up five credits for requests still in flight and slow the single-page stream.
This is a different route from holding c5 to c10 together, which the pipeline model checks, and it keeps the same order because every flushed request replays in page order.

A way is never chosen as a victim while an entry records it.
An entry records its way at c6 on a hit, when its fetch reserves a victim, when a fill of its page completes, or at c5 from another entry to the same page.
The c6 record is kept when c10 flushes the pipeline in the same cycle, so a flushed request still holds its way.
Every entry keeps its way until its command leaves, so hits to four pages of one set at one per cycle keep all four ways recorded for as long as they come.

Misses
------

The miss unit picks a missing entry without a fetch, round robin, and registers the pick.
In the next cycle it chooses the victim in the pick's set: an invalid way if there is one, and otherwise the tree pseudo-LRU way, with a pair or a way that an entry records passed over.
The choice is dropped if the entry has meanwhile sent its fetch, and it notes whether a way was free and whether the request at c6 was in the same set.
In the cycle after the choice it reserves the victim, clears the way's valid bit and sends the fetch, provided that the choice found a free way and no request of the set at c6, a metadata credit is free, no resize write wants ``meta_req`` in that cycle, no fetch word is arriving, the request at c6 is not in the same set, it did not reserve in the cycle before, and no recorded miss of another entry keeps the last free fetch slot.
The round robin serves the misses of other sets while the oldest miss waits for a way, where the pipeline model serves the oldest first, and the order between pages is free.

The four words of the oldest open fetch are written raw into the entry SRAMs as they arrive, and the last one writes the tag, sets the valid bit and touches the pseudo-LRU bits.
The missing entry is then held and replays, and the requests behind it follow.
A second miss of a page is held at c6, so every fetch is the only one of its page, and a missing entry never finds its page cached when its turn comes.

A lookup at c6 records its way only at the end of its cycle, which is why a lookup of the same set beside the choice or the reservation stops the reservation.
Hits to the other pages of the set could therefore keep a miss waiting for as long as they come, because at one hit per cycle every way stays recorded, and at one hit every second cycle a lookup of the set meets either the choice or the reservation.
To bound that wait, the reservation stage records the first miss that it refuses for either reason when every other condition of the reservation holds, that is with a fetch slot and a metadata credit free, with its entry and its set, and keeps one such record at a time.
A miss that waits for a fetch slot or a credit is not recorded, since the requests to its set do not keep it waiting.
A choice in the cycle after a reservation is not recorded, because it can name the entry that has just reserved.
While the record stands, other misses reserve only while more than one fetch slot is free, so the last one stays with the recorded miss.
While the record stands, c5 takes no new request to that set, so such a request waits at the head of the queue, and the requests behind it wait as well.
The hold is a register, set in the cycle after the refusal and dropped in the cycle after the miss reserves.
It is also lifted for a cycle in which the miss could not reserve anyway: after a cycle with no metadata credit free, and in a cycle with a fetch word, which the unit sees one cycle early at the slice's ``meta_rvalid`` port.
The requests to the set that are already in the slice leave, or replay and leave, which frees their ways and ends their lookups, and the miss then reserves a way.
Replays are never held, because a held entry can be the one that holds the way, and the table holds at most ``ORDER_ENTRIES`` of them.
The wait of a recorded miss thus depends on the requests of its set that were in the slice when it was recorded or came in while the hold was lifted, but not on later requests.
A request to another set that is queued behind a held head waits as long as the hold stands.
When the requests of the set are hits, that is about a dozen cycles.
It grows by up to a metadata fetch when a fetch of the set holds a way, and to the rest of a resize when a resizing write holds a way that the miss needs.

If any word of a fetch comes with ``meta_rerror``, nothing is validated.
The missing entry and every held entry to its page are poisoned and replay without a lookup.

A page is not fetched again while its metadata write is open, because the resizing write holds its way until the write response has returned.

Resizes
-------

The sequencer takes the write's page, line, way and corrected words at c8, and registers the page total from c9 in the next cycle.
In the cycle after that, the new total is the old one less the old class plus the new class, and the count grows when the new total is above 64 times the old count and shrinks when it is at most 64 times the old count less one.
Only one resize is open in a slice at a time, from the c8 hand-over until the top reports with ``cmd_repack_done`` that its repack has been accepted on ``repack_``.
A write that changes a class while the sequencer is busy is held until it is free, so the next metadata write of any page follows the media controller's read of the metadata for the previous repack.

1. A growing page asks the allocator for one chunk.
   With ``alloc_empty`` the write is poisoned (``stat_nospace``), the page is left unchanged and the write is released.
2. The new class is written at the line and the new count into word 3.
   A grown page gets the new chunk at slot ``old count``, and a shrunk page clears slot ``new count`` and keeps that pointer for the repack.
3. The four words are encoded, one per cycle.
4. The sequencer waits until every older request to the page has left the slice, then writes the four words into the entry SRAMs through a c5 slot.
   Waiting here, and not just before the repack, also keeps the older requests on the old layout.
5. It sends ``meta_req`` with the write bit, and after ``meta_wgrant`` sends the four words in the following four cycles.
6. It waits for ``meta_bvalid``.
   With ``meta_berror`` the write is poisoned (``stat_axi``) and the resize goes on.
7. It stops c5 until c10 is empty and sends the repack with a command credit.
   ``cmd_give`` is set when the count shrank and the write-back had no error.
   After an error the repack still names the freed chunk, but the chunk stays with the page, because media may still hold the old metadata that lists it.
8. The write is released, replays with the new layout, and the held requests follow it.
9. The sequencer waits for ``cmd_repack_done`` before it takes the next resize.

Command data
------------

``cmd_data`` packs the fields of a media command, and of a repack command in bits 79:0, from bit 0 upward in the order of their tables in *Interface of the CMT engine* (sections Media command and Repack command).

====================  ==========  ====================  ==========
media command         bits        repack command        bits
====================  ==========  ====================  ==========
``tag``               15:0        ``page``              36:0
``write``             16          ``line``              42:37
``poison``            17          ``old_size``          45:43
``size``              20:18       ``new_size``          48:46
``addr0``             57:21       ``chunk``             76:49
``len0``              64:58       ``count``             79:77
``chunk1``            92:65       (zero)                99:80
``len1``              99:93
====================  ==========  ====================  ==========

ECC and status pulses
---------------------

A request needs all four words of its entry.
Every corrected word of every read gives one ``stat_corrected`` pulse.
The pulses are counted in the slice and sent one per cycle, so four corrected words read in one cycle appear over four cycles.
The count saturates at 1,020 pending pulses, which only a long run of back-to-back reads of a page with several corrected words can reach.
An uncorrectable word poisons the request and clears the way's valid bit at c8, and the requests to the page that are already past their tag compare read the same words and are poisoned too.
``stat_ecc``, ``stat_axi``, ``stat_nospace`` and ``stat_lost`` pulse with the poisoned command itself.
A request that arrives with ``req_poison`` passes without a lookup and gives no pulse.

Lost pages
----------

A write that leaves poisoned for any cause other than its range has not stored its line, so we keep its page in a table of four and poison later reads of it.
The write enters its page in the edge at which its command enters the command register, which is the edge that frees its ordering entry.
The page comes from that entry, so it is not carried down the pipeline.
A page that is already in the table is not entered twice, and a write that finds the table full sets the overflow flag instead, which makes every read of the slice count as lost.
``cfg_clear_lost`` empties the table and clears the flag at the edge after its input register has captured it, and a reset does the same.
``stat_lost_pages`` is the registered state of the table, set while it holds a page or the flag is set.

The check is made at c6 from the page in the ``stage6`` register, against the four entries and the overflow flag, and its result is carried down as a bit.
It is a separate cone beside the tag compare, so it adds nothing to the SRAM path.
A read can pass c6 while the failed write of its page is still ahead of it in the ordering table, for example when the read replays one cycle behind a write whose write-back failed.
The check therefore also asks the ordering table whether an older entry to the same page (a bit in the entry's row of the ahead matrix) is a write that is poisoned for a cause other than its range.
That entry is poisoned before the read can pass c6: at the failed fetch, in the sequencer before it releases the write, or at c8, where the younger requests already past their tag compare read the same uncorrectable words and are poisoned for that reason.
Between the two sources there is no gap, because the table takes the page at the same edge that frees the write's entry.
A read that finds its page lost is poisoned at c8, unless it is poisoned there already, and only then pulses ``stat_lost`` with its command.
Older reads of the page never see a younger write in their row of the ahead matrix, and they all issue before the write enters the table.

Clock gate and reset
--------------------

``rst_core_n`` is registered twice on the ungated clock, and the second register gives the synchronous reset of every other register.
The first register is the pin's only load.
A third register on the ungated clock drives ``stat_reset_done``.
The clock gate at the clock pin is enabled by ``wake``, by ``wake`` registered once, by a registered ``busy``, and by either reset register being low.
The pin itself is not needed there, because the gated registers need their first reset edge only after the second reset register has fallen, and the first one has opened the gate a cycle before that.
``busy`` covers the queue, every entry and pipeline register, open fetches, the resize sequencer up to the acceptance of its repack, any output pulse or input pulse register that is set, pending corrected pulses, credits that the top still owes, and a change of the lost-page table that ``stat_lost_pages`` has not yet shown.
It is registered, and a request captured after a single ``wake`` cycle is still covered because the registered ``wake`` also keeps ``busy`` set for a cycle.
``stat_idle`` is the registered inverse of ``busy``.
Scan enable holds the gate open, and ``scan_out`` is tied low until the chains are stitched after placement.

Figures for verification
------------------------

=========================================  =============================
item                                       value
=========================================  =============================
port register to command register          6 edges
same-page hits                             one per cycle
request credits after reset                8 (queue depth 8)
command credits after reset                4
metadata request credits after reset       2
ordering entries                           ``ORDER_ENTRIES``, 8
open fetches                               ``ORDER_ENTRIES/4``, 2
open resizes, up to the repack's accept    1
lost-page table                            4 pages and an overflow flag
=========================================  =============================

Size and checks run
-------------------

Yosys with ``read_slang``, ``synth -flatten`` and ABC mapping to the ASAP7 RVT cells at the slow corner gives these counts, with the SRAMs read as black boxes from their Liberty files.
The cell area counts each flip-flop as the kit's DFFHQx4, so it is only good for comparing sizes.

===================  ========  ==========  ==================
``ORDER_ENTRIES``    cells     flip-flops  cell area (um2)
===================  ========  ==========  ==================
8                    22,149    4,501       3,114
16                   29,297    5,387       3,934
24                   36,573    6,405       4,790
===================  ========  ==========  ==================

The table predates the lost-page table and the record of a waiting miss.
In a generic Yosys synthesis (``synth -flatten`` without the ASAP7 mapping) the table took the slice from 24,276 to 25,763 cells and from 4,501 to 4,661 flip-flops, so about 6% more, and the mapped counts above have not been taken again.

The project flow (``flow/cmt_slice``) was run through detailed placement at the default of 8 entries.
Timing is at the slow corner with ideal clocks and placement parasitics, and the SRAMs have a typical view only, so these figures are estimates.

=================================  ===========
item                               value
=================================  ===========
cells after synthesis              27,822
standard cells placed, with taps   28,080
scan flip-flops                    4,511
utilization                        53.4%
worst setup slack                  -3.5 ps
total negative slack               -17.2 ps
=================================  ===========

The worst paths left run from the entry SRAMs through the syndrome tree and the correction into the c7 registers.
Hold is not repaired at this stage, and no clock tree or routing has been run on this RTL.

The RTL is clean under ``verilator --lint-only -Wall``, apart from the unused scan inputs and the data positions of the encoder output, which are waived where they are declared.
A short directed bench of the slice alone was run on Verilator for 8, 16 and 24 entries.
It covers hits, misses with more pages than ways in one set, growing and shrinking resizes with requests right behind them, a second resize waiting for the sequencer, ECC single and double errors, a fetch error, an empty allocator, a write response error, withheld command credits and the gate closing when idle.
It also runs the cases of the protocol models that reach a single slice: a grow and then a shrink of one line with the repack accepted late, a shrink whose write-back fails, and a write that keeps its class followed by one that changes it while the command credits run out.
The bench measures 6 edges from the port register to the command register and one command per cycle for 40 hits to one page.
