Placement density of cmt_slice
==============================

At a target density of 0.55 the global placer spread the slice's 42,000 cells evenly over all the free area.
Each unit ended up scattered: the layout unit's flops spanned 126 um east to west (x from 3.7 to 129.5 um), and the order table's 100 um.
The critical paths then carried up to 8 buffers each, and the placer's routing estimate showed 5.28% of its tiles overflowed.

We raised ``PLACE_DENSITY`` to 0.70, which lets each unit gather near its SRAM channel and the pin edge and leaves the outer strips beside the entry SRAMs mostly empty.
Same RTL, same synthesis, with setup repair at placement in both runs:

=========================  ==================  ==================
slow corner, placed        density 0.55        density 0.70
=========================  ==================  ==================
WNS                        -84.8 ps            -50.5 ps
TNS                        -101.6 ns           -9.5 ns
WNS before setup repair    -297.5 ps           -248.9 ps
overflowed tiles (GPL)     5.28%               3.28%
standard cells             42,022              41,564
utilization                61.5%               61.2%
=========================  ==================  ==================

The denser placement was better on every count, so 0.70 stays.
The remaining misses were still logic depth:

.. code-block:: text

     -50.5  levels 19  buffers  8  u_table.entry_fetching -> u_miss.reserve_way
     -47.1  levels 21  buffers  2  u_layout.group_sum9 -> u_resize.new_count
     -37.8  levels 12  buffers  2  u_entries ... u_macro/rd_out -> u_entries.word
     -34.8  levels 23  buffers  5  u_layout.group_sum9 -> u_layout.length0

These paths, with those of the first placement, went back to the RTL, which was then cut into more stages in the miss unit, the resize sequencer, the replay pick and the layout unit, and brought to ``ORDER_ENTRIES`` 8.
With that RTL and the same flow the slice placed at -3.5 ps (see the synthesis-target record).
