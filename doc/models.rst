Protocol models
===============

We check the page protocol of the engine with two small Murphi models before the slice RTL is written.
The first model follows the messages between the slices, the chunk allocator, AXI and the media controller.
The second follows one slice's pipeline clock by clock, with its ordering table, miss unit and resize sequencer.
Both run with rumur (``make model``), each in well under the five-minute limit, and every run in this document was made with rumur 2025.02.02 on four threads.

Message model
-------------

``model/page_protocol.m`` contains two slices with one page each, sharing the allocator.
A page has two lines with a size class of 0 or 1, and uses one chunk plus one for each line of class 1, so a page grows from one to three chunks.
There are four chunks in all: one for each page, one in the allocator's pointer cache and one in the media free list.
The host sends three requests, each a read or a write of either class to either line of either page.

Each slice serves its pages in request order, with one fetch and one take open at a time.
A write that changes a class takes or returns a chunk, writes the metadata back, waits for the write response, and then puts the repack and the write's own command on the slice's command stream.
The top presents the head of a slice's stream on ``media_`` or ``repack_`` only while no other entry of that slice is waiting on either port, and the media controller accepts from either port in any order.
A giving repack returns its chunk to the allocator when it is accepted.
The allocator holds two pointers, refills one group when it is empty and spills one when it is full, and a group holds one pointer.
AXI reads and writes complete in any order against each other, and a page can be evicted whenever no request of it is in the slice.
A fetch may return an error, and a metadata write may return an error with or without having written.

The model checks the following.

==============  ==========================================================================================
property        check
==============  ==========================================================================================
ownership       every free chunk is in exactly one place of the allocator, every chunk that a page's metadata, cached copy, media layout or command refers to is held by that page, a granted chunk is not held by a page, and no chunk of an undamaged page is lost
data            a command is computed from the layout its page has in request order, and when the media controller accepts it, its layout equals the media controller's layout of the page
repack          the old and new layouts that the media controller derives from a repack equal its current layout and the slice's new layout
order           per page, every command and repack is accepted in the order of the requests, with a write's repack just before its own command
progress        from every state, a state in which every request has issued can be reached (rumur liveness)
messages        a fetch response, take answer or write response that the state does not expect is an assertion failure
==============  ==========================================================================================

A page whose metadata write returned an error is marked damaged, and its data and leak checks are dropped, because its metadata in media is then unknown.

Pipeline model
--------------

``model/slice_pipeline.m`` fires one rule per clock.
It keeps the stages c5 to c10 of one slice (c7 and c9 only delay), the host input register in front of c5, a table of three ordering entries, one set of one way, two pages in that set, one outstanding miss and one resize sequencer.
A page's layout is its class and a version that every resize increments, and the host sends five requests, reads or writes of either class, with any number of idle cycles between them.
Each clock also chooses whether the command stream has a credit, whether an open fetch returns, and whether the resize sequencer finishes its take or its write-back.

Every request allocates an ordering entry when it enters c5 and frees it when it issues at c10.
Stage c5 compares the request with the older entries of its page as registered at the start of the clock and holds it if one of them is held, missing or resizing.
Stage c6 reads the metadata of the hit way, or marks the request missing and squashes a request of the same page in c5.
Stage c8 finds a size change, hands the write to the resize sequencer and squashes the requests of the same page in c5, c6 and c7.
The miss unit takes the oldest missing request, chooses a way whose page has no entry, clears its valid bit and fetches, and waits while every way of the set is held.
The resize sequencer takes a chunk, writes the metadata back, updates the way and sends the repack, which then replays the write.
Held entries replay into c5 ahead of new requests, oldest first, once no older entry of their page is out of the pipeline.
A clock without a credit stalls c5 to c10 together, while the miss unit and the resize sequencer go on.

======================  ==========================================================================================
property                check
======================  ==========================================================================================
stale layout            the layout a request issues with equals the layout its page has in request order
order                   a command or repack leaves only after every older request to its page has issued, and a resizing write only after its repack
ways                    while a request between c7 and c10 or a resize uses a way, the way holds its page
fetch after write-back  no page is fetched while its metadata write is open
table                   no more than three entries are live
progress                from every state, a state in which every request has issued can be reached
======================  ==========================================================================================

Results
-------

=================  ==========  ============  ============  ===========
model              states      rules fired   time          memory
=================  ==========  ============  ============  ===========
page_protocol      1,196,623   4,171,528     21 s          122 MB
slice_pipeline     1,923,291   4,835,364     107 s         113 MB
=================  ==========  ============  ============  ===========

These figures are from one run of each verifier that ``make model`` builds, and both models pass with the rules above.
Each found one fault in the rules as first written, and the contract needs a rule for each.

The message model's first run failed with ``repack new layout differs from the slice's``.
Page 1 grows (line 1 to class 1, taking chunk 3), and its repack waits on ``repack_``.
A second write puts line 1 back to class 0, and because the page is no longer busy, its shrink writes the metadata back and gets the response.
The media controller then accepts the first repack and reads the metadata now in media, which already has one chunk, so it moves the page's data to the wrong layout.
The fix is that a page's next resize starts only after the page's previous repack has been accepted.

The pipeline model's first run failed with ``repack passed an older request to its page``.
A write to page 0 that keeps its class is followed one clock later by a write that changes it.
The second write leaves at c8 while the first sits in c9, the command stream has no credit for two clocks, and the resize sequencer finishes its take and write-back during that stall.
When the credit returns, the repack takes the slot ahead of c10 and leaves before the first write's command.
The fix is that a repack takes the slot only once its write is the oldest entry of its page.

We then removed each rule of the plan and of the decisions below from a copy of the model, one at a time, to see that the checks find its absence.
The search runs on four threads, so the first failure found, and the state count at which it is found, can differ between runs.

=======================================================  ==========================================================
rule removed                                              failure found
=======================================================  ==========================================================
one entry of a slice on the ports at a time               a page's command accepted ahead of its own write's repack
refill waits for the spill's write response               a free chunk in two places (the refill reads a stale group)
no spill while a refill is open                           a free chunk in two places
no chunk returned after a write-back error                a chunk held by one page and referred to by another
next resize waits for the page's repack                   repack new layout differs from the slice's
c8 squash reduced to c5 and c6, or to c6 and c7           request used a stale layout
c5 hazard check                                           a command passed an older request to its page
victim never has an entry                                 way replaced under a request
replay ahead of new requests                              progress violated with a full table
repack waits until its write is oldest of its page        repack passed an older request
c6 miss squashes c5                                       none
reserved cache slot for an open refill                    none
=======================================================  ==========================================================

Without the c6 squash, the second request of the page misses one clock later and is held by the miss unit, so with one outstanding miss nothing goes wrong.
We keep the squash so that a page never has two misses open when the slice has several.
The reserved slot matters only when two chunks return while a refill is open, which three requests cannot produce.

Decisions
---------

The models had to fix these points, which the contract and the RTL follow.

#. The media controller derives a repack's layouts from the metadata in media when it accepts the repack, so a slice starts a page's next resize only after the page's previous repack has been accepted on ``repack_``. The top reports the acceptance to the slice with ``cmd_repack_done``, and a slice keeps one repack open at a time.
#. After a metadata write-back error, the resize still sends its repack, but with ``cmd_give`` low, so no chunk of it goes back to the allocator. The page's contents are undefined after such an error, and the chunk that a shrink would have returned stays with the page, so it is lost rather than shared.
#. A fetch error poisons every request waiting for that fetch, and the next request to the page fetches again.
#. The allocator starts no spill while a refill is open and no refill until the last spill's write response has returned.
#. The allocator keeps a cache slot free for each open refill, and a giving repack is presented only while the allocator can take its chunk.
#. A take is answered empty only when the pointer cache is empty, FREE_GROUPS is 0 and no refill is open. Otherwise it waits.
#. Every request holds an ordering entry from c5 until it issues at c10, and a new request waits before c5 while the table is full.
#. The c5 hazard check reads the table as registered. A miss found at c6 squashes a request of its page in c5, and a size change found at c8 squashes the requests of its page in c5, c6 and c7, all into held entries.
#. Held entries replay into c5 ahead of new requests and need no new entry. A held entry replays once no older entry of its page is held, missing or resizing, so the missing or resizing request replays first.
#. The resizing write replays after its repack and issues as a write that keeps its class, with the new layout.
#. A repack takes the command slot ahead of c10, which stalls for that clock, but only once its write is the oldest entry of its page.
#. A way is chosen as a victim only if its page has no entry. Its valid bit is cleared when it is chosen, and c6 reads the valid bits as registered. The oldest miss is served first and waits while every way of its set is held.
#. A miss whose page is cached by the time the miss unit reaches it is held without a fetch.
#. A stall for a command credit holds c5 to c10 together.

Cases for the testbench
-----------------------

Each failure above is a case that the testbench runs on the RTL.

#. A page of one chunk gets a growing write and then a shrinking write to the same line, with ``repack_ready`` low until well after the second write's metadata request has been sent. The second write-back must not reach AXI before the first repack is accepted, and both repacks must carry the layouts of their own writes.
#. A read of a page waiting on ``media_`` with ready low while ``repack_ready`` is high and a shrink of the same page follows. The repack appears only after the read is accepted.
#. Spill and then refill with the spill's write response held back. No refill read is sent until the response returns.
#. A refill read held back while shrinks return chunks and fill the pointer cache. No spill is sent while the refill is open.
#. A shrinking write whose metadata write gets SLVERR. The write is poisoned and counted in COUNT_AXI, FREE_CACHED does not grow, and the chunk is never granted afterwards.
#. A write that changes a class, followed by a read of the same page zero, one and two clocks later. Each read uses the new layout.
#. Four misses to one set while a hit to each of its ways is between c7 and c10. No way is replaced under a hit.
#. ORDER_ENTRIES requests to one page held behind a resize, with one more request waiting at the slice input. Every request issues.
#. A write that keeps its class, followed by one that changes it, with ``media_cmd_ready`` low long enough to use up the slice's command credits during the resize. The repack follows the first write's command.

What the models leave out
-------------------------

The message model has a single page per slice, so it does not check that AXI writes of one ID complete in order, or that two pages of one slice share its fetch and take.
It gives a free-list group one pointer and the pointer cache two, so the reserved refill slot is not exercised, and it leaves out AXI errors on refills and spills, whose outcome the contract does not yet state.
The pipeline model has one way, one outstanding miss and one resize at a time, so it does not check victim choice between several ways, or two misses of one page.
It leaves out uncorrectable ECC errors, poison, cache invalidation and the SRAM read latency, and it takes the tag compare against valid bits as registered.
Larger sizes did not fit the five-minute limit.
The pipeline model with three pages in two ways explored 7 million states in 94 s, and its liveness pass then proved about 8,000 states a second with 5.6 million left, so we stopped it.
The message model with four requests passed 10 million states in two minutes without finishing its search, and we stopped it too.

Neither model checks fairness.
A miss waiting for a way while hits keep its set held, or a new request waiting before c5 while held entries replay, is shown to be able to finish, but not that it always will.
