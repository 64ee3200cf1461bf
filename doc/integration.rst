Integration of the CMT engine
=============================

The engine ``cmt`` sits between the CXL.mem transaction layer and the media controller, and reaches media for its own metadata and free list through an AXI4 subordinate.
Its ports, formats and registers are given in *Interface of the CMT engine*, and its floorplan and budgets in *Specification of the CMT engine*.
The engine relies on the chip around it and on the software that sets it up for the rules below.

Media controller
----------------

The media controller takes two command streams, media commands on ``media_`` and repack commands on ``repack_``.
It must execute them in the order in which it accepts them across both ports.
A media command accepted after a page's repack must see the new layout, and one accepted before it must see the old one.
It must accept on each port without waiting for the other.

For a repack, the media controller must read the page's new metadata from media before it accepts the command.
Once the repack is accepted, the engine may resize the same page again and write its metadata, so a later read could see the next layout instead.
The old layout follows from the new metadata and the repack's fields, as given in *Interface of the CMT engine*, section "Repack command".

The engine issues a repack only after the write response of the page's new metadata.
A write response from the AXI subordinate must therefore mean that the media controller's own reads see the written data.

A poisoned media command carries only its tag, write bit and poison bit.
The media controller must not access media for it and must hand it to the transaction layer with its tag.

AXI subordinate
---------------

The subordinate serves four-bit IDs, INCR bursts of one or two 32-byte beats with full strobes, and 48-bit addresses.
It may interleave responses of different IDs and must keep the order of responses within one ID.
It is reset with ``rst_core_n``, together with the media controller, so that no AXI transaction outlives a core reset on either side.

Transaction layer
-----------------

The transaction layer supplies the new size class of the line with every write, on ``host_req_size``.
It must hold each request until ``host_req_ready`` is high, which stays low during a core reset and until the engine has reloaded its configuration.
Tags are returned in the media commands, and commands of different pages can leave in any order, so completions must be matched by tag.

A poisoned command means the request could not be served.
The transaction layer completes a poisoned read with poisoned data and a poisoned write with an error, as CXL.mem provides.
A core reset drops every request that the engine has accepted and not yet issued, so the transaction layer must be reset with it or time those requests out.
The transaction layer must present no request until software has set the engine up.

Clocks and resets
-----------------

==============  ===========================================================================
signal          requirement
==============  ===========================================================================
``clk_core``    1.125 GHz (888.8 ps), running during reset
``clk_cfg``     250 MHz, asynchronous to ``clk_core``, running during reset
``rst_core_n``  low for at least two ``clk_core`` cycles, shared with the AXI subordinate and the media controller
``rst_cfg_n``   low for at least two ``clk_cfg`` cycles
``scan_mode``   0 outside test
``scan_en``     0 outside test
==============  ===========================================================================

Both resets may be asserted at any time and are synchronized inside.
The clocks must run while a reset is low, because every register behind the synchronizers resets synchronously.
In scan shift both clocks run at 100 MHz, with ``scan_mode`` and ``scan_en`` high.

Software setup
--------------

Every page that the host can reach must have valid metadata in media before its first access, with the SEC-DED words computed as given in *Interface of the CMT engine*, section "Metadata format".
A page's chunks must be its own, and none of them may be on the free list.
A fresh page can be stored uncompressed, with every line in class 7 and eight chunks, or as a page of small lines, with every line in class 0 and one chunk.
For 2\ :sup:`20` pages (4 GB of host space) the metadata takes 2\ :sup:`20` x 64 bytes = 64 MB of media.

The free list is built in groups of eight chunk pointers.
Software writes the full groups 0 to ``n - 1`` at ``FREE_BASE + 32 * g`` before it writes ``n`` to FREE_GROUPS.

At start-up, after both resets:

1. write the metadata of every page and the free list groups to media
2. write META_BASE_LO, META_BASE_HI, FREE_BASE_LO, FREE_BASE_HI and WATERMARK
3. write FREE_GROUPS last, since that write replaces the core's count
4. let the transaction layer present requests

Every register write sends the whole configuration to the core, so the core sees the values in between.
That does no harm only because no request is in the engine yet.

Quiesce.
Software quiesces the engine before any change of META_BASE, FREE_BASE or FREE_GROUPS, before it invalidates the caches, and before a planned core reset.
It sets QUIESCE in CONTROL and polls STATUS until one read shows both READY at 0 and IDLE at 1.
STATUS is a copy that can be about 64 core cycles old, and only READY at 0 shows that the quiesce has reached the core, so IDLE alone is not enough.
Software clears QUIESCE when it is done.

Low free list.
When LOW_FREE is set, software adds groups while the engine is quiesced.
It reads FREE_GROUPS (``n``), writes ``k`` new groups at ``n`` to ``n + k - 1``, and writes ``n + k`` to FREE_GROUPS.
WATERMARK is set so that the remaining chunks cover the writes that can grow while software reacts.

Metadata changed in media.
When software changes a page's metadata in media, for example to move the page, it must quiesce the engine first and write INVALIDATE in CONTROL afterwards, so that no slice keeps the old copy.

Core reset.
A core reset loses the allocator's cached pointers, up to 32 chunks, even when the engine was quiesced.
Software rebuilds the free list and writes FREE_GROUPS after every core reset.
Without a quiesce, a resize in flight is lost too, and the page being resized can be left with metadata that does not match its data, so an unplanned core reset can damage the pages that were being resized.

Cfg reset.
After a cfg reset alone the registers read 0, while the core keeps its configuration and traffic goes on.
Software must write the registers again, but each write sends the whole configuration, with zeros in the registers not yet written, and a write of QUIESCE is no exception.
The transaction layer must therefore hold its requests, and software must see IDLE in a STATUS read made at least 1 us after they stopped, before it writes CONTROL, META_BASE, FREE_BASE and WATERMARK again.
The delay covers the age of the STATUS copy.
FREE_GROUPS is not written, since a read already gives the core's count.

Bump map
--------

Supplies reach the die through bump pads over the whole area, each rail on its own grid.
The positions are written by the top's power grid script, and sign-off uses them as the sources of the grid.

======  ==============  =========  =============================
rail    pad             pitch      pads on the 660 x 330 um die
======  ==============  =========  =============================
VDD     16 x 16 um      50 um      about 78 (estimated)
VSS     16 x 16 um      50 um      about 78 (estimated)
======  ==============  =========  =============================

Pin order
---------

Pin order tables for A0 and B0 are generated by the top floorplan script.
The host request enters on the west edge at the height of the spine.
AXI and repack pins spread along the east edge, and in A0 the media command pins are there too, at spine height.
In B0 the media command pins move to the north edge above the north-east slice.
The clock, reset and register pins sit on the south edge at the centre channel, and the scan pins are spread along the rest of the south edge.
