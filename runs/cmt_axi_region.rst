AXI port region at the top
==========================

In the first clean build of the flow (run 10), the placer pulled the AXI port's registers about 200 um into the spine, towards the slices they serve.
The AXI inputs, whose pins spread along the east edge, then travelled that far to their first register with 443 ps of the cycle left:

.. code-block:: text

   axi_rlast (660, 326) -> u_axi_port.reads_open[4] (463, 160)   slack -213.1 ps

The plan puts the AXI logic in the east strip, so run 11 held the AXI port's 2,742 flops there with an inclusive region (``odb::dbRegion_create``, ``dbGroup_create``), and the scan swap learned to keep a swapped flop in its group.

==========================================  =============  ==================
slow corner, after setup repair             run 10, free   run 11, region
==========================================  =============  ==================
``axi_rlast -> u_axi_port.reads_open``      -213.1 ps      -112.5 ps
``axi_rvalid -> u_axi_port.refill_data``    -24.9 ps       -222.1 ps
``u_axi_port.beat_half -> meta_rdata``      met            -222.6 ps
worst path not from scan ports              -218.1 ps      -222.6 ps
global placement                            314 s          808 s
detailed placement                          finished       stopped after 15 min
==========================================  =============  ==================

The region moved the misses from the pins to the far side of the AXI port, where its refill and metadata data leave for the allocator and the spine, and the worst path got no better.
Detailed placement then ran for 15 minutes without a line of progress and was stopped.
The region was removed.
Run 11's figures were read from its database after setup repair, before legalization, and the RTL of the two runs differs only in files outside the AXI port.
Keeping the AXI inputs short needs a register stage at the AXI pins in the RTL, which has been reported, rather than a fence.
