Top at the freeze outline (runs 23 and 24)
==========================================

Run 23 is the top on the outline of 686.88 x 343.44 um with the routed views of slice run 22, the top's clock gates and the registered spill request, from synthesis on twelve threads.
It is the first top whose floorplan read the routed slice's LEF, so its database carries the same slice abstract as sign-off's ``[[macro]]``.

Floorplan and grid.
The slices are placed through the database on the 0.432 x 0.048 um grid, and the floorplan script checks every corner and every channel (11.664 um).
The grid check of run 20 had found the lowest row of each channel and strip cut off.
On a trial floorplan of the new outline, ``check_power_grid`` showed why: the M5 straps in the channels start at y = 0.252 um (VDD) and 0.517 um (VSS), with no via stack onto the rails at y = 0 and 0.27 um.

.. code-block:: text

   violation type: Unconnected shape
     srcs: net:VDD
     bbox = (166.9140, 0.2610) - (176.5260, 0.2790) on Layer M2

With the two rows at the south edge removed from the channels and strips, the same check listed no unconnected rail in any channel; the only instances it still listed were cells not yet placed, which sit at the origin during the floorplan.

Synthesis.
With the clock gates the top synthesizes to 36,844 cells (43,675 in run 20): the load enables of 7,952 gated flops leave their muxes.

Placement.
Placed freely, the AXI write address registers went to the channel between columns 2 and 3 at the south edge (x = 491 um), 195 um from their pins on the east edge with slice 7 in between, and ``axi_awaddr[42]`` missed its output budget by 276.3 ps at placement with ideal clocks.
We held the AXI port and the allocator to the east strip with an inclusive region, as run 11 had done for the AXI port alone.
Global placement kept them there (3,288 of 3,766 cells inside, the rest on its edge), but the detailed placer then ran for over 20 minutes on one thread without a line of progress, as it had in run 11.
With the region removed after global placement, legalization took two minutes, and the clock tree was built, but the global route overflowed:

==========================================  =====================
place (x, y in 50 um bins)                  overflowing edges
==========================================  =====================
600, 100 and 600, 200 (east strip)          6,084 vertical
600, 100 and 600, 150                       4,184 horizontal
550, 100 and 550, 200 (over slices 5 to 7)  2,942 vertical
all                                         19,555
==========================================  =====================

The nets on them were the AXI port's own, the metadata requests, ``scan_out``, ``repack_`` and ``media_``: with the AXI port packed into the strip, every wire between it and the eight slices funnels into the east end of the spine, and the stock global router cannot use M7 over the slices (``cmt_corridor.rst``).
Run 20, with no region, had no overflow.
The global route was stopped after six of thirty extra iterations, at about two minutes each, and the region was backed out.
The AXI write address outputs therefore stay open; the way out that run 11's record gives, a register stage at the AXI pins in the RTL, still holds.

Clock tree.
The tree of run 23 was built with a root for each register group's free registers and one for its clock gates, all balanced to the latest slice registers (551.0 ps at the slow corner with placement parasitics).
The roots whose balance lines we read before the log was overwritten ended 0 to 15 ps late, and hold repair after the tree inserted 6,450 buffers, against 10,643 when synthesis inferred the gates (``cmt_idle_gating.rst``); the hold misses were on scan inputs between flops of different gate roots (``u_allocator.group[0][36]/SI`` at -55.8 ps).

Scan outputs.
After the tree, setup missed by 245.8 ps on ``scan_out`` ports in the functional mode.
The chains are cut from a column-by-column walk over all flops, while their pins sit in four spans of the south edge in equal numbers, so a chain can end far from its pin: ``scan_out[16]`` leaves the spine at x = 512 um for its pin at x = 167 um.
The port buffer stands at the flop and the wire to the pin had no repeater.
On a copy of the database, ``repair_design -max_wire_length 100`` (4,457 buffers on 3,871 nets) took ``scan_out[16]`` to -25.6 ps and the worst setup path to -145.9 ps, with hold at -76.5 ps before the hold repair.
That repair now follows the balance in ``flow/cmt/clock_balance.tcl``.
The lasting fix is to share out the scan pins among the spans in proportion to the flops near each, which is not done.

Run 24
------

Run 24 is the top again from its floorplan with no region and the repeaters after the tree, on twelve threads.
Placement came out as run 23's first placement, with ``axi_awaddr[42]`` at -276.3 ps.
The first tree run stopped in legalization, because one repeater over the middle of a slice lay beyond the legalizer's default reach (``DPL-0036``); the second, with a reach of 80 um, finished:

=================================================  =================  ====================
after the tree (flow's figures, placement RC)      run 23             run 24
=================================================  =================  ====================
repeaters for long wires                           none               3,135 on 2,709 nets
hold buffers                                       6,450              10,244
setup, slow                                        -245.8 ps          -22.5 ps
hold                                               +12.0 ps           +12.0 ps
register roots' mean arrival                       551 to 566 ps (*)  543.6 to 599.0 ps
=================================================  =================  ====================

The target was the latest slice registers at 551.0 ps; (*) marks the roots read in run 23, not all of them.
Group 3's gates root ended at 599.0 ps, 48 ps late, because its subtree is already deeper than the target allows and the balance only adds delay; that is 4 ps over the insertion limit of 595 ps, as an estimate.
The repeaters cost 3,794 more hold buffers.

Global route.
Run 24's global route ended with no overflow (15.0% of the resources used, M7 at 0.56%), where run 23 had overflowed with the region.
The flow's repair after it (global-route parasitics) left setup at -134.5 ps on 19 endpoints, all top-to-slice scan paths into ``scan_in`` pins of the slices (worst ``gen_slice[5].u_slice/scan_in[5]``), and hold at +12.0 ps after 807 more hold buffers.
Those paths are timed because the flow's constraints leave ``scan_en`` free; sign-off holds it at 0 in the functional mode, and whether the slice's view keeps their arcs there has not been read.
Detailed routing was not started in this session, since it takes about an hour and would not have left time for sign-off; the database stands at global route.

