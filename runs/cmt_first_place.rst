First placements of cmt
=======================

The top synthesized to 43,178 cells with 9,491 flops (first top RTL), and 43,217 cells with 9,512 flops after the slice gained its repack acceptance port, against the plan's 14,000 cells.
It was placed with the slice's abstract from the slice's placed database, one Liberty view per corner.

Chain length (run 6).
The stitch stopped the first run after global placement:

.. code-block:: text

   [ERROR FLW-0904] clk_core needs chains of 300 flops, over 299.

The interface gives the top 30 chains for clk_core, and 9,003 clk_core flops need 301 flops in some chain.
This is a conflict between the top's size and the chain rule, which the flow cannot settle.
The stitch now warns (``FLW-0904``) and goes on, so that placement and the target check can still run, and the chains are listed in ``reports/scan_chains.txt``.
The two clk_cfg chains hold 249 and 248 flops.

Scan ports, legalization and placer mode (run 7).
With the chains stitched, the placed top failed legalization on one repair buffer that sat on a long wire over a slice, farther from a free row than the default reach:

.. code-block:: text

   [INFO DPL-0035]  wire18333
   [ERROR DPL-0036] Detailed placement failed.

Its timing after the placement's setup repair (read from the database before legalization) showed three kinds of miss.
The top's own scan pins sat together under the east strip, so chains that start or end in the west half of the spine ran 600 um to their pins, with 356 ps of port budget at the functional period (``scan_out`` paths at -968 ps).
``scan_en`` fans out to 9,500 flops and eight slices from one south-edge pin and must arrive within 465 ps at the functional period, which 10,000 endpoints missed by up to 450 ps.
``scan_mode`` reaches ``reg_ack``, ``reg_rdata`` and the AXI valid outputs through the reset synchronizers' bypass, and the 800 ps bound between the two clocks then applies to a path that starts with a clk_core input delay and ends with a clk_cfg output delay (-1,632 ps).
The last two come from the constraints, which leave scan free in the flow, and were reported.

We changed four things for run 8:

- Scan pins spread along the south edge on M7, each column carrying its two slices' chains and about a quarter of the top's clk_core chains, with the clk_cfg chains and the enables at the centre, next to the register block.
- Each chain starts at the end nearer to its ``scan_in`` pin.
- Legalization may move a cell 80 um (``DETAIL_PLACEMENT_ARGS``), enough to leave the middle of a slice.
- Routability-driven global placement is off at the top. Its estimate counts the slices' blocked layers, so 55 to 57% of its tiles overflowed in every iteration, and it only inflated cells and reverted until the run was stopped.

======================================  ==================  ==================
slow corner, placed                     run 7               run 8
======================================  ==================  ==================
legalized                               no (DPL-0036)       yes
WNS, all paths                          -1,632 ps           -1,449 ps
worst path not from scan ports          -380 ps             -155 ps
TNS                                     not measured        -2,225 ns
global placement                        467 s               598 s
======================================  ==================  ==================

Run 7 used the first top RTL and run 8 the second, so the rows compare the flow's behaviour, not the timing of one netlist.
The worst functional paths of run 8:

.. code-block:: text

     -154.6   206  u_cmd_merge.column_valid -> u_cmd_merge.u_merge.entries
      -77.5   100  repack_ready -> u_cmd_merge.media_data
      -69.4    80  repack_ready -> u_cmd_merge.repack_data
      -21.2    85  u_allocator.pending -> u_allocator.stack
      -15.4     1  u_core_reset_sync.stage2 -> axi_awvalid

``repack_ready`` enters with 400 ps of its budget gone and drives the load enable of 180 data registers in the east strip, so it has about 460 ps for a fanout of 180.
The slack figures rest on the slice's placed abstract and ideal clocks, and the SRAMs inside the slices have a typical view only, so they are estimates.
The top's own standard cells take 6,948 um2 and 45,275 cells after placement, 4.1% of them SLVT.
