Top closing stage on run 28 (run 31)
====================================

Run 31 is run 28's finished top (``6_1_finish.odb``, the finish stage's output before the final report) taken through a closing ECO stage, ``flow/cmt/eco_close.tcl`` and ``flow/cmt/eco_close_route.tcl``, on eight threads.
It was written for the three classes that run 28's sign-off left open: ``slack``, ``clocks`` and ``electrical``.

Port budgets as sign-off counts them
------------------------------------

The flow and sign-off disagreed on run 28's port paths by far more than the usual few picoseconds.
The flow read the ``axi_awaddr`` outputs at -11.9 ps where sign-off read -67.7 ps, and the host inputs' hold at +37 ps where sign-off read -0.5 ps.
The data paths agree to 0.1 ps; the difference is the reference register of the port budgets.
Sign-off picks one in a session of its own for each corner, and in run 28 it took ``u_axi_port.u_landing.gen_entry[2].stored[40]`` at the slow corner (490.3 ps, 35.6 ps after the mean of 454.7 ps) and ``u_status.count_range[20]`` at the fast corner (273.5 ps, 20.9 ps before the mean).
The flow, with both corners loaded, picked ``u_cmd_merge.column_entry[394]`` at 501.0 ps, and a session reading the constraints before the parasitics picked a register at 546 ps.
The closing stage therefore rewrites the SDC's reference pins to sign-off's two picks, max delays from the slow one and min delays from the fast one.
With that, the flow read run 28 at -67.7 ps on ``axi_awaddr[40]``, as sign-off did.
At the fast corner sign-off's own extraction still reads the host input hold paths 7 ps worse than the flow, so input paths keep 12 ps of hold margin in the stage.

The flow's clock arrivals stand 29 to 42 ps above sign-off's midway values at the slow corner for every one of the 9,261 clk_core sinks (mean 488.6 ps against 454.7 ps), so the stage judges port skew against its own mean.

Port links
----------

The ``axi_awaddr`` registers stand in the spine at x = 545 to 562 um and their pins on the east edge near the south corner.
Their repeaters ran down the channel west of the south-east slice to the south edge and then across that slice, about 400 um, with one wire of 139 ps (``wire18408`` to ``wire18407``, 150 um, 40.6 fF).
The spine and the east strip give 262 um.
The finish stage had counted the crossing as a way round by the spine and so found no detour on these links.
The closing stage spreads the repeaters of every port link whose path is within 10 ps of a miss, or whose repeaters see more than 290 ps of slew, evenly along the planned path by the lanes and the spine, and adds repeaters in front until none is more than 70 um from the next.
That took 37 links (the ``axi_awaddr`` and two ``axi_awid`` outputs, and nine ``scan_out`` links that the flow's own budgets flag) and added 7 repeaters.

Long wires and the clock
------------------------

Other nets whose sinks saw more than 290 ps got a buffer for their far sinks halfway along the planned path (21 nets, ``scan_mode``'s at 756 ps among them).

Port skew was 65.6 ps against 44.4 ps from late registers.
The stage finds the port registers through the logic cones of the ports (999 of them), and changes the clock cells above the late ones to SLVT, from the leaf up, where no register under a cell is early, and the leaves of early ones to slower Vt where none under them is late.
Forty-one clock cells changed, the read address, repack and status snapshot clock gates among them.
In the flow the port registers went from 442.0 to 557.7 ps (mean 488.3 ps) to 452.4 to 522.3 ps (mean 487.1 ps).

``u_reg_block.reg_ack`` had 217 ps of clock slew in sign-off because the finish stage's clock buffer for the register block's slow pins took it along, 140 um from the others, beside its logic.
The stage moves a register whose clock pin sees more than 90 ps and lies over 40 um from its leaf driver next to that driver, which moved ``reg_ack`` only.

Hold
----

With the fast reference, 58 host inputs (``u_ingress`` skid registers) read under 12 ps and got a ``BUFx2`` of the slow Vt at their register, and 11 other pins under 5 ps got one too (69 in all).

Route
-----

The database was read from a DEF in the finish stage and has no guides.
Every net was therefore routed globally again with CUGR as in B0's stage (congestion allowed on its grid), and the first try routed only the 2,029 nets without wires in detail, around the held wires of the others: 427 changed nets and 1,602 whose M1 to M3 shapes lie over a moved or new cell.

.. code-block:: text

   eco: 324 cells moved, new or resized; 427 nets changed and 1602 more have wires over them
   held route: 56980 nets held with 1010584 shapes, 76469 of them patches; 2029 nets to route
   [INFO DRT-0199]   Number of violations = 2421.

Its first pass took 58 minutes on eight threads and ended at 2,421 violations, and the second stood at 2,267 after 20% and ten minutes, so it was stopped.
B0's held route of 102 nets took six minutes for its first pass, so the time grows with the number of nets routed beside the million held shapes.
The stage now routes every signal net again from a new global route (``CMT_CLOSE_ROUTE_ALL``, which the Makefile sets), as the finish stage did.
Run 31's route ran alongside the first try on six threads, where make gives eight.

The new route took 2 hours and 17 minutes on six threads, from 18,198 violations after the first pass to none after the ninth.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18198.
   [INFO DRT-0199]   Number of violations = 2502.
   [INFO DRT-0199]   Number of violations = 1658.
   [INFO DRT-0199]   Number of violations = 53.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Run 31 in the flow
------------------

On the new route's extraction, with sign-off's reference registers, the flow read:

.. code-block:: text

   axi_awaddr[39] (output)               909.7 1077.4 -167.7 (VIOLATED)
   axi_awaddr[42] (output)               909.7 1001.5  -91.8 (VIOLATED)
   axi_awaddr[22] (output)               909.7  951.2  -41.6 (VIOLATED)
   u_axi_port.axi_araddr[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1283.6 1276.7    6.9 (MET)

Every other ``axi_awaddr`` output now passes.
Bits 39 and 42 got worse because their links hold a ``CKINVDC`` inverter, which the link search did not take for a repeater.
The stage spread only the part from the inverter, at the channel's south end, to the pin, so the signal ran down the channel from the spine, back up it and along the spine.
Bit 22 was not among the links within 10 ps before the route, and the new route took its last wire across the south-east slice again (122 ps).
The slew check read 56 pins over the limit, among them the moved ``reg_ack``'s own output (456 ps), whose loads stayed 140 um away.

Sign-off of run 31
------------------

Run 31 went through the final report, GDS and a whole sign-off run (``signoff run signoff/cmt.toml``, six jobs).

=====================================  ==================================  ==================================
item                                   run 28                              run 31
=====================================  ==================================  ==================================
output setup, slow corner              -67.7 ps, 31 ``axi_awaddr`` bits    -168.6 ps, 3 bits (39, 42, 22)
output setup, typical / fast           -20.8 ps / met                      -87.3 ps / -42.3 ps
hold, fast corner                      -0.5 ps, 3 host inputs              -5.2 ps, 5 scan paths in the snapshot
port skew, slow / typical / fast       65.6 / 54.3 / 49.8 ps (88 over)     67.6 / 52.7 / 46.5 ps (1, 1, 5 over)
clock slew, typical corner             217 ps at ``reg_ack``               met
slew pins, slow corner                 24, worst 0.757 ns                  45, worst 0.518 ns
=====================================  ==================================  ==================================

The one register over at the slow corner is ``u_axi_port.meta_rdata[115]``, which heads scan chain 37 and takes ``scan_in[37]`` on its scan input.
The stage looked for port registers through data inputs only and found 999 of sign-off's 1,033; the missing ones are the chains' first registers.
The hold misses are scan paths between registers of the status snapshot, whose clock gate and buffers took SLVT for port skew; the stage's hold pass ran before the route, on the old parasitics.
The worst slew pins are the loads and the scan enable of the moved ``reg_ack``, whose own output now runs 140 um back to its logic.
Every other class that run 28 passed passes again, DRC among them, except ``levels``.
That run wrote under ``build/signoff``, where an older run of the slice (FAIL) stood, and sign-off looks there for the slice's own run, so ``levels`` failed and power and IR drop counted the slices with no power of their own (12.6 mW for the whole top).
With run 27's slice run in its place, a run of ``levels``, ``power`` and ``ir`` alone (``--only``, its own folder) gave: power 282.05 mW with each slice at its own run's 33.68 mW, IR drop 1.80% on VDD and 1.75% on VSS (as in run 28), and ``levels`` passes.
``runs/signoff.csv`` holds run 31's figures from the whole run, with the power of the second.
The IR sum of both levels passes at 2.53% and 2.46% (``tests/ir_sum.py``).

Own checks on run 31
--------------------

=====================  =================================  =================================
check                  run 28                             run 31
=====================  =================================  =================================
flat setup, func slow  -96.6 ps                           -143.8 ps (top into a slice)
flat setup, func fast  +2.3 ps                            -43.6 ps
flat hold, func fast   +1.5 ps                            -7.7 ps
insertion, skew        622.0 ps, 182.5 ps                 624.7 ps, 180.5 ps
SLVT share, top        5.7%                               5.9%
idle power, top cells  44.1%                              44.1%
=====================  =================================  =================================

The scan shift passes through all 296 chains of run 31 and the slices (144 to 268 flops), and the floorplan check of ``cmt`` passes.

Second round (run 32)
---------------------

The stage now counts ``CKINVDC`` inverters as repeaters, leaves alone links whose repeaters already stand on their planned points, counts scan chain heads among the port registers and judges port skew at the fast corner too.
A second round of the same stage on run 31 (the Makefile's ``6_6_close``) spread four links (``axi_awaddr`` 22, 39 and 42, and ``reg_ack``), buffered 21 long wires, made one clock cell faster and added 20 hold buffers; 71 cells moved, were added or resized, and 796 nets lost their wires.
Its held route stood at 1,844 violations after the first pass (52 minutes) and was stopped, so run 32 has no route and no sign-off. Both rounds now route every net again.
``flow/cmt/eco_close_vt.tcl``, the Vt-only port skew pass that now follows the second round's route, was tried on run 31's database: with the chain heads counted it found all 1,033 port registers and changed eight clock cells, and the worst hold stayed at -5.19 ps.

The picture of run 31 as routed is ``img/cmt_close.png`` (``make figures-layout-top``); at this scale it matches run 28's.
