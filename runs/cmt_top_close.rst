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

Run 33: the closing stage again on run 28
-----------------------------------------

Run 33 is the closing stage's first round (the Makefile's ``6_5_close``) again on run 28's finished top, with the scripts of commit fddb2a7 on eight threads.
Against run 31 it counts ``CKINVDC`` inverters as repeaters, leaves links on their planned points alone, counts the scan chain heads among the port registers, judges port skew at the fast corner too, and gives a register far from its clock leaf clock buffers every 50 um along the planned path instead of moving it (``reg_ack``: three buffers over 173 um from ``eco_clock_6``).

.. code-block:: text

   eco: 1033 port registers of 9261 clk_core registers, mean 486.5 ps (272.5 ps fast), from 450.4 to 522.3 ps, 3 late, 1 early
   eco: 46 clock cells of another Vt
   eco: 37 port links spread, 1 repeaters added
   eco: 21 long wires buffered
   eco: 68 hold buffers
   eco: 323 cells moved, new or resized; 424 nets changed and 1542 more have wires over them

The ECO took 5 minutes and the route of every net 1 hour 48 minutes, from 18,324 violations after the first pass to none after the seventh.
On the new extraction, with run 28's reference registers, the flow read setup -40.9 ps on ``axi_awaddr[22]`` (-28.5 ps after the Vt swaps of the route session), hold -7.2 ps on 12 endpoints (55 under 5 ps, 223 under 10 ps), and 40 slew pins over 0.32 ns.
``axi_awaddr[22]`` was not spread: its link met the 10 ps margin on run 28's parasitics, and the new route took its last wire 150 um along the south edge across the south-east slice (191 ps in ``wire18036``).
The slew pins are the far loads of a long-wire buffer that the round placed between two groups of sinks (``_42768_`` and ``_37568_``, 0.414 ns), 53 loads of ``place15492``, a ``BUFx12f`` driving 107 sinks within 12 um in the spine (up to 0.355 ns), and a few single long wires.
The 45 slew pins at ``reg_ack``'s loads in run 31 are gone.

Sign-off of run 33
------------------

Run 33 went through the final report and GDS and a whole sign-off run (``signoff run signoff/cmt.toml``, six jobs, 85 minutes), with run 27's slice run in place under ``build/signoff``.
It ended ``SIGNOFF FAIL``: 26 classes passed, DRC, LVS, ``levels``, power (282.05 mW) and IR drop (1.80%) among them; ``record`` failed only because ``runs/signoff.csv`` still held run 31's setup slack (now replaced with run 33's figures); ``slack``, ``clocks`` and ``electrical`` are open.

=====================================  ==================================  ==================================
item                                   run 31                              run 33
=====================================  ==================================  ==================================
output setup, slow corner              -168.6 ps, 3 bits (39, 42, 22)      -41.7 ps, ``axi_awaddr[22]`` (one more by 2.4 ps)
setup, typical / fast                  -87.3 ps / -42.3 ps                 +16.1 ps / +49.4 ps
hold, fast corner                      -5.2 ps, 5 endpoints                -7.2 ps, 14 endpoints
port skew, slow / typical / fast       67.6 / 52.7 / 46.5 ps (1, 1, 5)     44.6 / 49.6 / 55.0 ps (1, 8, 44)
clock slew, typical corner             met                                 62.3 ps at ``u_cmd_merge.repack_give``
slew pins, slow corner                 45, worst 0.518 ns                  26, worst 0.414 ns
=====================================  ==================================  ==================================

Sign-off picked ``u_axi_port.gen_slot[3].u_slot.gen_entry[1].stored[29]`` as its slow reference register and ``u_cmd_merge.gen_queue[3].u_queue.gen_entry[1].stored[2]`` as its fast one; the stage had timed the ports from run 28's picks, whose slow one now lies 13 ps later, so the flow read ``axi_awaddr[22]`` at -28.5 ps where sign-off read -41.7 ps.
``flow/cmt/budgets.tcl`` now finds the picks as sign-off does: a session that reads the SDC without its port delays, then the parasitics, and takes the register nearest the mean midway latency at each corner with the sign-off helper's own functions.
On run 33's database and extraction it picked both of sign-off's registers and read ``axi_awaddr[22]`` at -41.7 ps.
The hold misses are scan paths in the status snapshot and the command queues, the ``quiesce`` flag's scan input, and one ``scan_in`` input into a queue 7 entry.
The late port registers at the fast corner are the queue 7 entries and the ``axi_araddr`` registers under ``clkbuf_1_0_0_clk_gates_3_net``, a ``BUFx8`` that drives 17 clock gates (62 fF, 51 ps of slew at the fast corner).

Own checks on run 33:

=====================  =================================  =================================
check                  run 31                             run 33
=====================  =================================  =================================
flat setup, func slow  -143.8 ps (top into a slice)       -128.7 ps (``scan_in[201]`` into slice 5)
flat setup, func fast  -43.6 ps                           +44.6 ps
flat hold, func fast   -7.7 ps                            -7.3 ps
insertion, skew        624.7 ps, 180.5 ps                 601.7 ps, 156.0 ps
SLVT share, top        5.9%                               5.9%
=====================  =================================  =================================

The flat setup miss is the wire from ``scan_in[201]``'s repeater round gen_slice[5] to its ``scan_in[1]`` (390 um on M2 and M3, 790 ps of slew at that pin in run 31).
Sign-off times the slice from its Liberty view and read that path at +29.8 ps in run 31 (the flow's timing of the same view read +16.4 ps, with 106.8 ps of setup at the pin), while the flat check times the slice's own cells behind the pin. The closing stage never spread input links, because its search stopped after their first repeater; that is fixed for the next round.
The floorplan check of ``cmt`` passes (40 chains traced, 9,790 scan flops), the scan shift passes through all 296 chains of run 33 and the slices, the IR sum of both levels passes at 2.53% and 2.46%, and the top's own cells still idle at 44.1% of full load.

Run 34: the second round on run 33
----------------------------------

Run 34 is the closing stage's second round (the Makefile's ``6_6_close``) on run 33, with the scripts of commit 8a59765: input links followed to their first real pin, a 10 ps hold margin, and a buffer for the slower half of a net of eight or more near sinks over the slew target.

.. code-block:: text

   eco: 1033 port registers of 9261 clk_core registers, mean 493.1 ps (277.2 ps fast), from 457.6 to 544.9 ps, 91 late, 0 early
   eco: 1033 port registers of 9261 clk_core registers, mean 492.4 ps (277.1 ps fast), from 457.6 to 538.9 ps, 85 late, 0 early
   eco: 10 port links spread, 9 repeaters added
   eco: 11 long wires buffered
   eco: 222 hold buffers
   eco: 270 cells moved, new or resized; 478 nets changed and 1708 more have wires over them

The 2,186 nets to route are over the 200 of the held route, so every net was routed again.
That route reached no violations after seven passes in 1 hour 41 minutes, and on its extraction, still with run 28's reference registers and before any Vt swap, the flow read setup -6.9 ps (``scan_out[219]``), hold -4.2 ps on two endpoints and 30 slew pins (0.367 ns at worst).
The session then stopped at its Vt step, before writing its database: the route script was changed while the session ran, to share its Vt swaps with the last Vt pass, and the session met the changed script's call to a procedure that it had not loaded.
The route was started again on eleven threads from the same ECO database (commit f042dc4's route script, with the shared Vt swaps), and the session took 1 hour 10 minutes, through the same violation counts as the first to none after the seventh pass.
The route session's Vt swaps, still against run 28's picks, left setup at +6.3 ps; 198 cells on port hold paths took the slow Vt.
The last Vt pass (``eco_close_vt.tcl`` of commit d56a878) then found sign-off's picks on the new parasitics, ``u_cmd_merge.gen_queue[6].u_queue.gen_entry[3].stored[14]`` at the slow corner and ``u_cmd_merge.column_entry[162]`` at the fast one, and read:

.. code-block:: text

   worst slack max 9.4996
   worst slack min -4.2259
   eco: clkbuf_3_6__f_u_cmd_merge.repack_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for u_cmd_merge.repack_give$_DFF_P_/CLK, clock slew 87.9 ps before, 84.8 ps after
   eco: 1033 port registers of 9261 clk_core registers, mean 487.6 ps (273.8 ps fast), from 455.9 to 522.3 ps, 6 late, 0 early
   u_cmd_merge.gen_merge_entry[2].stored[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  479.1  474.9   -4.2 (VIOLATED)
   u_cmd_merge.gen_merge_entry[0].stored[66]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  477.2  476.6   -0.6 (VIOLATED)

In the flow, run 34 meets setup at every port and register path with sign-off's picks, misses hold on two scan paths in the merge entries (-4.2 ps), and keeps 30 slew pins over 0.32 ns at the slow corner (0.367 ns at ``place15563``, then 0.33 to 0.32 ns at inputs of ``_40388_``, ``_41150_`` and other cells of that range); six port registers stand over 36 ps after the flow's mean, and ``repack_give``'s clock pin reads 84.8 ps at the slow corner.
Run 34 went on through the final report and GDS, and a sign-off run of three classes alone (``signoff run signoff/cmt.toml --only slack,clocks,electrical``, twelve jobs, its own folder) read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 23 pins over; worst place15563/A 0.3671 ns (at most 0.32), wire18042/A 0.3457 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
         fail hold/func/SS: -0.004226 ns (at least 0), u_cmd_merge.gen_queue[7].u_queue.gen_entry[2].stored[58]$_DFF_P_/QN to u_cmd_merge.gen_merge_entry[2].stored[27]$_DFF_P_/SI; 2 of 21719 endpoints miss
   OPEN  clocks       13 of 16 items passed
         fail slew/func/TT: 79.701 ps (at most 60), u_cmd_merge.repack_give$_DFF_P_/CLK; 1 of 9806 pins over
         fail port_skew/func/FF/clk_core: 0.046519 ns (at most 0.04444), u_axi_port.axi_araddr[5]$_SDFF_PN0_/CLK at 0.3415, mean 0.2949; 4 of 1033 port registers over
   figures: period_ns=0.8888 setup_slack_ns=0.0095 hold_slack_ns=-0.004226

Setup is met at every corner, and sign-off's +9.5 ps is the last Vt pass's own figure with the picks of ``budgets.tcl``.
Port skew passes at the slow and typical corners.
The clock pin of ``repack_give`` got worse with the new route (84.8 ps in the flow's slow corner before its driver's swap, 70.0 ps in run 33), so its wire, 57 um from its leaf, needs a buffer, not a Vt.
Run 34's whole sign-off run (``signoff run signoff/cmt.toml``, six jobs, 98 minutes, with DRC the last to end, while other runs shared the machine) then gave:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        28 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  clocks       13 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.0095, recorded as -0.041744 (within 0.0178)
   SIGNOFF FAIL cmt (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The three open classes read as in the three-class run.
Power is 282.05 mW and IR drop 1.80% (12.6 mV), as in run 33.
``record`` failed only on the setup slack that ``runs/signoff.csv`` held from run 33.

Own checks on run 34 (``make -k figures-flat-timing figures-clock-skew``, three threads a session):

.. code-block:: text

   func   slow       -65.59    -949.46     -4.23     -4.82       -65.59       68.94
   func   fast        87.18       0.00      3.35      0.00       135.80       17.46
   shift  slow       619.12       0.00     18.88      0.00      9190.00      142.50
   shift  fast       706.65       0.00     11.21      0.00      9549.00       75.35
   max insertion       596.74  (limit 595)
   skew                141.36  (limit 100)

Flat setup improves from -128.7 to -65.6 ps.
Its worst path now starts at ``scan_in[252]``, whose budget counts from a reference register inside ``gen_slice[4]`` at 531 ps, and ends in ``gen_slice[6]`` after 290 ps of top link and 160 ps of the slice's own hold buffers on its ``scan_in[20]``.
Insertion is 596.7 ps against 595 ps (601.7 ps in run 33), and skew 141.4 ps (156.0 ps), since the top's own sinks still start at 455 ps and the slices at 491 to 515 ps.

Run 36: a last round on run 34
------------------------------

Run 36 is the closing stage's third round (the Makefile's ``6_7_close``) on run 34, with the scripts of commit f0ceb90 and the last round's margins: 3 ps of setup and hold, 5 ps of port hold, 300 ps of slew and 75 ps of clock slew at the slow corner.
A preview of the same ECO with a clock slew threshold of 62 ps (``make``-less, its own folder) also buffered four ``reg_rdata`` clock pins at 64 to 70 ps, which sign-off had passed on run 34, so the threshold went to 75 ps, just under ``repack_give``'s 85 ps.
The closing stage's clock buffer ``eco_clock_0``, which drove the four late port registers 94 um from its leaf driver, is now hung one level up the tree.

.. code-block:: text

   eco: margins setup 3, port hold 5, hold 3 ps; slew 300, clock slew 75 ps
   eco: 1033 port registers of 9261 clk_core registers, mean 487.6 ps (273.8 ps fast), from 455.9 to 522.3 ps, 6 late, 0 early
   eco: eco_clock_0, 43.4 ps late, hung from clkbuf_0_u_axi_port.read_address_clk instead of clkbuf_2_3_0_u_axi_port.read_address_clk
   eco: 1 clock buffers over 57 um from clkbuf_3_6__f_u_cmd_merge.repack_clk to u_cmd_merge.repack_give$_DFF_P_, 85 ps of clock slew before
   eco: 3 port links spread, 0 repeaters added
   eco: 4 long wires buffered
   eco: eco_close_hold_0 at u_cmd_merge.spare_data[72]$_DFF_P_/SI, -20.75 ps
   eco: 9 hold buffers
   eco: 25 cells moved, new or resized; 42 nets changed and 243 more have wires over them
   eco: 285 nets to route, around the held wires

The four registers that now launch earlier made the scan paths they start miss hold (-20.75 ps at ``spare_data[72]``), and the stage's hold buffers took those too.
The held route of the 285 nets, on eight threads, went from 578 violations after its first pass to none after its sixth, in 88 minutes (31 and 35 of them in the first two passes, which visit every tile).
After the route and before any Vt swap, the flow read setup -0.8 ps and hold +3.7 ps; the route session's Vt swaps brought setup to +7.6 ps, and the last Vt pass, with sign-off's picks found again, read:

.. code-block:: text

   worst slack max 8.6529
   worst slack min 3.6839
   eco: 1033 port registers of 9261 clk_core registers, mean 488.1 ps (274.1 ps fast), from 455.1 to 513.6 ps, 0 late, 0 early
   place15628/A                          320.00  375.68  -55.68 (VIOLATED)
   u_axi_port.gen_word_chain[3].west_data[119]$_DFF_P_/SI  320.00  336.30  -16.30 (VIOLATED)
   u_axi_port.gen_word_chain[3].west_data[101]$_DFF_P_/QN  320.00  336.18  -16.18 (VIOLATED)
   place12855/A                          320.00  321.48   -1.48 (VIOLATED)
   _59117_/B                             320.00  320.57   -0.57 (VIOLATED)

Setup, hold and port skew are met in the flow, but five pins stay over the slew limit, on two nets that the ECO did not change: both had wires over a new or moved cell and were routed again around the held wires, and came out longer.
``_07509_``, from the scan flop ``west_data[101]`` (``SDFHx1``) to its chain neighbour and to the repeater ``place15628`` 64 um east, grew from 114 to 144 um of wire and now reaches the repeater at 376 ps.
``net12855``, a ``BUFx12f`` driving 75 sinks 4 to 45 um away, grew from 186 to 210 um, and its far loads stand 0.02 to 1.5 ps over the limit.
(Wire lengths summed from the two databases' wire shapes.)

Run 36 went through its final report and GDS, and a sign-off run of three classes alone (``signoff run signoff/cmt.toml --only slack,clocks,electrical``, six jobs, its own folder):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 3 pins over; worst place15628/A 0.3757 ns (at most 0.32), u_axi_port.gen_word_chain[3].west_data[119]$_DFF_P_/SI 0.3363 ns (at most 0.32)
         fail slew/func/FF: 5 pins over; worst place12855/A 0.3215 ns (at most 0.32), _59117_/B 0.3206 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row cmt:slack: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row cmt:clocks: remove the row
   figures: period_ns=0.8888 setup_slack_ns=0.008653 hold_slack_ns=0.003507

Setup (+8.7 ps), hold (+3.5 ps), port skew and clock slew now pass at every corner, and the two classes fail only because their pending rows have nothing left to cover.
The slew pins are the flow's five, on the two nets that the held route lengthened.

Run 37: the last round again on run 36
--------------------------------------

Run 37 is the last round once more (the Makefile's ``6_8_close``) on run 36, with the scripts of commit fb5b08c, whose route passes run each in a session of their own.

.. code-block:: text

   eco: margins setup 3, port hold 5, hold 3 ps; slew 300, clock slew 75 ps
   eco: 1033 port registers of 9261 clk_core registers, mean 488.1 ps (274.1 ps fast), from 455.1 to 513.6 ps, 0 late, 0 early
   eco: 0 port links spread, 0 repeaters added
   eco: eco_wire_0 for 1 sinks of _07509_, 376 ps
   eco: eco_wire_1 for 21 sinks of net12855, 321 ps
   eco: 2 long wires buffered
   eco: 0 hold buffers
   eco: 2 cells moved, new or resized; 4 nets changed and 38 more have wires over them
   eco: 42 nets to route, around the held wires

The held route of the 42 nets, on eight threads, took one session: 263 violations after its first pass, none after its fourth, in 31 minutes.
The route session read setup +8.9 ps and hold +3.3 ps, and no pin over the slew limit; the last Vt pass, with sign-off's picks found again, read:

.. code-block:: text

   worst slack max 7.8494
   worst slack min 3.3171
   eco: 1033 port registers of 9261 clk_core registers, mean 488.1 ps (274.1 ps fast), from 455.1 to 513.6 ps, 0 late, 0 early
   eco: 0 clock cells of another Vt

With setup, hold, port skew and slew met in the flow, ``runs/signoff.csv`` took run 37's flow figures for setup and hold and run 34's sign-off figures for cell area, wire length and power, and the pending rows of ``cmt``'s ``slack``, ``clocks`` and ``electrical`` were removed, before run 37's whole sign-off run.

Run 37's first whole sign-off run (six jobs) passed every class up to DRC, among them ``slack`` (30 of 30 items), ``clocks`` (16 of 16), ``electrical`` (13 of 13), ``ir``, ``lvs``, ``power``, ``routing``, ``gatesim`` and ``mutants``, and then ended in an error in DRC after 50 minutes, when the build disk filled (``deck.drc stopped early: no output``); B0's whole run beside it stopped in ``ir`` on the same full disk.
Old sign-off and helper folders were removed from the build cache, and both runs were started again from the start.

Run 37's second whole sign-off run (``signoff run signoff/cmt.toml``, eight jobs, 53 minutes, with B0's run beside it) ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=8334 wire_length_um=8.6433e+05 power_mw=282.06 period_ns=0.8888 setup_slack_ns=0.007849 hold_slack_ns=0.003317 ...
   SIGNOFF PASS cmt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +7.8 ps at the slow corner (+110.2 typical, +163.3 fast), as the last Vt pass read; hold +3.3 ps (slow), +6.1 ps (typical) and +3.5 ps (fast).
Port skew is 30.6, 30.0 and 35.0 ps at the slow, typical and fast corners against 44.4 ps, and the worst clock pin reads 53.4 ps against 60 ps (``repack_give`` no longer the worst).
IR drop is 1.80% on VDD and 1.75% on VSS, power 282.06 mW, and DRC has no violation.
The IR sum of both levels (``make ir-sum``) passes at 2.53% and 2.46%.
``runs/signoff.csv`` now holds this run's figures.

Run 39: a clock floor on run 37 (trial, cut off in its route)
--------------------------------------------------------------

Run 37's flat check read the top's own registers from 455.2 to 586.0 ps and the slices' from 491.0 to 579.0 ps at the slow corner, 130.9 ps of skew against 100 ps.
Run 39 is the last round once more on run 37, with a clock floor of 482 ps and a ceiling of 578 ps (``flow/cmt/clock_floor.tcl``, the Makefile's ``6_9_close``), in a folder of its own on a copy of run 37's database and of the flow scripts.
The floor walks the top's ``clk_core`` tree above every top register, leaves alone any cell that also clocks a slice, swaps the cells above early registers to slower Vt from the top down (the nearest slower twin first, each swap kept only if no register under it passes the ceiling and no launching path loses its setup margin), then adds delay buffers where a branch is still early, and swaps faster Vt, or adds a repeater, ahead of late cells.
Hold paths that the floor shortens are then mended by Vt first: the data cells of each path, and then its launching register, go from SLVT or LVT to RVT, and a swap is undone if it costs the worst setup slack; hold buffers follow only for what is left.

The ECO session (four threads) read:

.. code-block:: text

   clock floor: 9261 registers from 455.1 to 586.0 ps
   clock floor: 34 clock cells to slower Vt, 3 to faster, 0 delay buffers
   clock floor: registers from 482.0 to 576.2 ps, none outside 482 to 578 ps
   hold: 107 cells swapped to slower Vt (worst hold after them +0.72 ps)
   hold: 79 hold buffers (worst hold +3.10 ps)
   eco: 79 cells new; 127 nets changed and 291 more have wires over them
   eco: 418 nets to route, around the held wires

A first try without the Vt swaps for hold needed 177 hold buffers and left 1,119 nets to route; a second stopped with a crash, because a cell swap frees the timing paths that the script still walked, so the swaps now collect their cells before the first one.

The held route of the 418 nets on eight threads stood at 563 violations after its first pass (33 minutes).
The machine was then shut down while the route was still running, and with it the build cache went, so run 39 has no routed database, no timing after its route and no sign-off run.
The round goes into the Makefile as it was tried, and its first full result is the release run's.

A probe of the floor's trial buffer on the slice's placed clock tree (estimated parasitics) read 336.3 ps at a sink, 349.6 ps with the buffer and 328.3 ps once it was taken back, and 336.3 ps again only after a new estimate: a change of connection leaves the net that fed the buffer without wire parasitics until they are made again.
The closing stage times on extracted parasitics, which nothing makes again before the route, so a delay buffer's trial reads its upstream net without wire and may take a buffer that the routed tree makes later than the ceiling allows.
Run 39 kept no buffer; this is a known weakness of the floor, and only the flat skew check on the routed top shows whether a kept buffer overshot.
