Top finish stage on run 26 (run 28)
===================================

Run 28 is run 26's database after its ECO stage (``6_1_eco_fill.odb``) taken through a last ECO stage of the top, written for the open items that the sign-off of run 26 left, and then through the final report, GDS and a whole sign-off run.
The placement is run 26's, so only what a routed database allows is attempted here, and the items that need the top placed again stay open.
The stage is ``flow/cmt/eco_finish.tcl``, ``flow/cmt/eco_finish_route.tcl``, ``flow/cmt/eco_refresh.tcl`` and ``flow/cmt/pdn_eco.tcl``, on six threads for the ECO and eight for the route.

Port links
----------

The stage follows every port through its repeaters to the first real pin, a register or a slice pin.
A wire between two lanes of one row of slices (the west strip, the three channels and the east strip) has no layer across the slices and must go round by the spine, so each link's wire is counted that way.
Twenty links of at least 100 um had more than 30 um of such detour, and their repeaters were spread evenly along the short path: along the port's own lane to the spine, along the spine, and to the far pin.
The worst were the twelve scan links into slice 5, with 618 to 637 um of wire for 259 um, and the top's own scan inputs ``scan_in[8]``, ``[9]``, ``[14]`` to ``[18]`` and ``[38]``.
The AXI read data links that the count also flagged are hold buffers within a few microns of their register, and links under 100 um are left alone.

.. code-block:: text

   eco: link scan_in[205], 2 repeaters, 633 um of wire for 259 um
   eco: link scan_in[17], 5 repeaters, 765 um of wire for 451 um
   eco: 20 port links spread

Weak drivers and clock
----------------------

Run 26's ECO had added repeaters of size 2 on 150 um wires, because their new nets had no parasitics when repair sized them.
Every repeater whose load saw more than 250 ps of slew at the slow corner, every moved repeater and every driver of a pin over the slew limit took a larger size of its own kind (66 cells), among them the ``INVx1`` on ``scan_mode``, which the flow's case analysis hides from repair.
Registers that saw more than 70 ps of clock slew at the slow corner got a buffer of their own beside them, by hand, because the resizer's ``insert_buffer`` leaves clock nets alone.
The clk_core registers more than 70 ps ahead of the median arrival (482.3 ps) got a chain of ``BUFx2`` in front of their clock pins, one stage at a time, until they were within 30 ps of it: the core reset synchronizer's first stage (14 stages) and the four AXI write-address registers (5 stages).
A first version compared every register with that median and so delayed the clk_cfg registers too; it was stopped before the route.

Route
-----

The stage first tried to route only the changed nets beside every other net's held wires, as the slice's last stage does.
At the top it moves and resizes cells, and the route stood at 2,764 markers half way through its first pass, and still at 1,133 markers 40% through the first pass once the 1,675 nets with wires over a moved cell were routed again too.
Both tries were stopped, and the stage now routes every net again on the guides of the incremental global route, as the ECO stage does.
That route took 107 minutes on eight threads and ended with no violation after nine iterations (20,057 in the first).

On the new route's extraction the flow's timing read setup -20.6 ps (``axi_awaddr[14]``) and hold +4.8 ps, against -160.6 ps and +10.2 ps before the stage in the same session.
A last session then gave the cells on paths within 5 ps of a setup miss their SLVT twins, which share the layout, so no wire changed (487 swaps), and setup went to -14.0 ps on ``gen_slice[5].u_slice/scan_in[27]``.
It found no port hold path under 20 ps.

Power grid
----------

Run 26's static drop was 30.1 mV on VDD and 55.3 mV on VSS against the top's 14 mV (2.0% of 0.7 V), the worst in the slices.
The VSS bumps sit on the VDD M8 strap of their row, so VSS current ran 19 to 25 um along a single 1.6 um M9 strap to the nearest VSS M8 strap.
On both rails the 0.544 um M7 straps over each slice carried its current up to 25 um to an M8 strap of their rail.
``flow/cmt/pdn_eco.tcl`` adds ten 2.0 um M8 straps in every 50 um band (two of them VSS straps under the VSS feed points), four M9 straps of the same rail beside each bump column, and one M7 strap per rail over the B0 corridor where it crosses slice 6.
The corridor had no M7 strap, so slice 6's M6 pins carried its current 8 to 19 um sideways.
The two corridor straps take 22 of its 250 M7 tracks and leave 228 for the 102 media signals.

On a copy of run 26's final database, with the slice's power given by hand, the sign-off ir check read:

=======  ===============  =======================  ===========================
rail     run 26           M8 and M9 straps only    with the corridor straps
=======  ===============  =======================  ===========================
VDD      30.1 mV (4.30%)  16.9 mV (2.41%)          12.6 mV (1.79%), slice 0
VSS      55.3 mV (7.90%)  22.2 mV (3.17%)          12.2 mV (1.75%), slice 6
=======  ===============  =======================  ===========================

Slice views
-----------

The database keeps the slice LEF that its floorplan read, which was run 22's.
The stage writes a DEF of the finished top and reads it over the current LEFs, so the top's database carries the slice's current abstract.

Sign-off
--------

The top's whole sign-off run on run 28's final database took 92 minutes, while B0's stage and the own checks shared the machine.

.. code-block:: text

   SIGNOFF FAIL cmt (not signed off): 24 passed; failed: macros, ir, record; open: slack, clocks, electrical

Macros and IR drop failed only because their pending rows had nothing left under them, and ``record`` because ``runs/signoff.csv`` still held run 26's setup slack; the rows are gone and the record holds run 28's figures, so the top is open on ``slack``, ``clocks`` and ``electrical``.
DRC passed with no violation beyond the classes that stock blocks break too (361,086 such markers), as did LVS, routing, the grid, levels and the goals.
``tests/ir_sum.py`` on the two levels' runs adds 0.73% and 1.80% on VDD (2.53%) and 0.71% and 1.75% on VSS (2.46%), within 3%, and passes.

==============  ==================================================  ==================================================
check           run 26                                              run 28
==============  ==================================================  ==================================================
setup           -107.3 ps, four scan links into slice 5             met
output setup    -138.0 ps, 35 ``axi_awaddr`` bits                   -67.7 ps, 31 ``axi_awaddr`` bits (-20.8 ps typical)
hold            -1.4 ps, six host inputs                            -0.5 ps, three host inputs
slew            42 pins, worst 1.233 ns                             24 pins, worst 0.757 ns
port skew       103.0 ps (early AXI write address registers)        65.6 ps (late ``u_axi_port.meta_rdata[115]``)
clock slew      193 ps on 49 pins                                   217 ps on one pin (``u_reg_block.reg_ack``)
IR drop         VDD 4.30%, VSS 7.90%                                VDD 1.80%, VSS 1.75%
macros          slice LEF 0.072 um apart                            pass
==============  ==================================================  ==================================================

What is left, and why.

- ``axi_awaddr``: the registers stand in the channel east of column 2, and their chains run about 430 um to the east edge by way of the spine.
  The chain was not spread, because it follows the short path, but one of its repeaters drives 180 ps of wire (``wire18408`` to ``wire18407``).
  Spreading chains by their longest segment too, or moving the registers to the east strip, needs another route.
- Hold: sign-off counts the port delays from its own mean arrival, which at the fast corner gave these inputs 0.5 ps less than the flow's session showed as 37 ps, so the Vt session took no action.
- Slew: ``scan_mode``'s inverter now has size 8, and the net still needs a repeater, since its loads lie 110 to 155 um away on both sides of slice 5.
- Port skew: the early registers are in the spread now, and the late ones (``meta_rdata``, ``repack_data``) set the figure.
- Clock slew: the buffer that the stage put beside the register block's leaf did not bring ``reg_ack`` under 60 ps.

Own checks
----------

=================  ====================================================  ====================================================
check              run 26                                                run 28
=================  ====================================================  ====================================================
flat timing        setup -269.2 ps (func, slow), hold met                setup -96.6 ps (func, slow, ``scan_in[227]`` into
                                                                         slice 5), met at the fast corner and in shift, hold
                                                                         met (+1.5 ps at worst)
clk_core tree      insertion 590.4 ps, skew 381.7 ps                     insertion 622.0 ps, skew 182.5 ps
SLVT share         4.8% at the top                                       5.7% at the top, PASS
idle power         engine 7.6%, the top's own cells 44.0%                engine 7.7%, the top's own cells 44.1%
scan shift         296 chains, PASS                                      296 chains, PASS
IR sum             top alone over 3%                                     VDD 2.53%, VSS 2.46%, PASS
floorplan check    PASS (run 24)                                         PASS
=================  ====================================================  ====================================================

The flat insertion rose past 595 ps at ``u_axi_port.meta_rerror``, the one register that the stage gave a clock buffer of its own for slew (``eco_clock_1``), so that buffer's delay counts in full.
