Top timing pass
===============

Run 10 left the top with four functional misses once the scan-control paths were set aside, the worst in the west-to-east command chain:

.. code-block:: text

     -154.6   u_cmd_merge.column_valid -> u_cmd_merge.u_merge.entries
      -77.5   repack_ready -> u_cmd_merge.media_data
      -21.2   u_allocator.pending -> u_allocator.stack
      -15.4   u_core_reset_sync.stage2 -> axi_awvalid

The chain grant read all four column registers and loaded the east-end buffer in the same cycle, so one path crossed the spine twice.
The grant is now decided a cycle ahead from each column's next valid bit and registered beside its column, and the east-end buffer has three entries, so neither the push nor the ready inputs reach the grant.
``media_`` has an output register and a spare, so ``media_cmd_ready`` drives only a load enable and two valid bits, and the ``repack_`` register loads only while empty.
The outputs that were ANDed with the synchronized reset now come straight from registers, which clear at the first edge of a core reset; the interface says so.
The flow keeps ``scan_mode`` at its mode's value and leaves ``scan_en`` out of setup at the functional period, since both are static in func and the shift mode times them at 10 ns.

Both runs are private placements of the top with the project's flow on four threads, with the slice's views from run 9.

=====================================  ==========  ==========  ==========
slow corner, placed, ideal clocks      run 10      run 12      run 13
=====================================  ==========  ==========  ==========
WNS, all paths                         -1,441 ps   -119.5 ps   -93.3 ps
functional endpoints below 0           4           13          1
worst functional path                  -154.6 ps   -51.9 ps    -19.1 ps
cells after synthesis                  43,184      42,932      43,069
=====================================  ==========  ==========  ==========

In run 13 the one functional miss is ``host_req_valid`` to ``host_req_ready`` through the skid count (-19.1 ps), within 5% of the period.
The rest of its WNS is on ``scan_out`` ports, whose chains ended up to 600 um from their pins, and the stitch now runs each chain out on its even flops and back on its odd ones, so that it ends next to where it starts.
That change was placed in run 15 (``make place`` on the landed RTL), where only four endpoints miss:

.. code-block:: text

   scan_out[18] (output)                 505.8  558.4  -52.6 (VIOLATED)
   u_ingress.host_req_ready/D            810.0  845.3  -35.3 (VIOLATED)
   scan_out[34] (output)                 505.8  528.7  -22.9 (VIOLATED)
   scan_out[17] (output)                 505.8  505.9   -0.1 (VIOLATED)

The host ready path (the skid count) and three chains that still end away from their pins are the next work.
The two placements of one RTL differ by up to 140 ps on the chain grant, since the placer puts the grant registers away from their columns, and the repair stops just above 0 ps.
