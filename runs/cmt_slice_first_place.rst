First placement of cmt_slice
============================

The first synthesis of the slice (RTL of the first slice commit, ``ORDER_ENTRIES`` 16) gave 38,774 standard cells and 5,237 flops, against the plan's 24,000 cells.
Private synthesis runs with ``ORDER_ENTRIES`` at 8 and 24 gave 30,929 and 47,079 cells, so each ordering-table entry costs about 1,000 cells.
Placed in the 140 x 140 um outline, the slice filled 61.3% of the core, against the plan's 52%.

The placement stage of the flow repairs only slew, capacitance and fanout, so its slack mixes what sizing can fix with real logic depth.
We added setup repair (``repair_timing``) after the design repair of the placement stage (``flow/lib/repair_place.tcl``), with the clock still ideal, so that the placed slack shows what the RTL and the floorplan allow.

=========================  ==================  ==================
slow corner, placed        design repair only  with setup repair
=========================  ==================  ==================
WNS                        -295.7 ps           -84.8 ps
TNS                        -428.3 ns           -101.6 ns
standard cells             41,901              42,022
SLVT share                 6.7%                11.6%
utilization                61.3%               61.5%
=========================  ==================  ==================

The repair took 512 s of the 9.5 minutes of the step.
After it, the worst paths were deep logic, with 18 to 23 cell levels each and up to 8 buffers on the high-fanout order-table state:

.. code-block:: text

     -84.8  levels 21  buffers  7  u_table.state -> u_miss.reserve_way
     -76.9  levels 23  buffers  6  u_layout.group_sum9 -> u_resize.new_count
     -71.8  levels 23  buffers  7  u_layout.group_sum9 -> u_layout.length0
     -68.2  levels 18  buffers  7  u_table.state -> u_table.request        (890 endpoints)
     -66.0  levels 12  buffers  2  u_entries ... u_macro/rd_out -> u_entries.word
     -64.3  levels 14  buffers  2  u_tags ... u_macro/rd_out -> u_tags.lru

Wires add little to these paths, so the floorplan alone cannot close them, and the paths were reported for the RTL.
The global placer's routing estimate showed 5.28% of its tiles overflowed (``GPL-0042``).
Hold was not judged: the clock is ideal until the tree is built.
