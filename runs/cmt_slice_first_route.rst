Slice: first clock tree, route and sign-off (runs 16 and 18)
============================================================

Run 16 took the placed slice of run 14 (the RTL before the lost-page table, START and the two-flop reset synchronizers) through the clock tree, global and detailed routing, fill and GDS, then wrote the slice's views one corner a session and ran ``signoff run signoff/cmt_slice.toml`` whole.
Run 18 is the same flow from synthesis on the RTL with those three changes.
Both ran on eight threads.

Clock tree.
The tree builder put the eight SRAMs on a macro tree of their own, which clocks them well ahead of the registers.
The hook before the tree takes their clock pins off the net, and the hook after it hangs each on the nearest leaf buffer of the register tree (4 to 29 um away).
The clock wires are estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um.
The flow's own repair after the tree is off, and repair runs in the hook after the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the registers' mean clock arrival.

===========================================  ===============  ===============
figure                                       run 16           run 18
===========================================  ===============  ===============
cells synthesized / placed                   28,068 / 32,601  29,689 / 33,907
utilization (cells, taps and macros)         55.6%            56.7%
global route overflow, usage                 0, 21.6%         0, 22.7%
slack at global route (flow)                 -2.2 ps          +2.3 ps
detailed route violations                    0                0
mean clk_core arrival at registers, SS       263 ps           252 ps
sign-off setup slack, SS                     +0.08 ps         -13.1 ps (6 endpoints)
sign-off hold slack, FF                      -0.8 ps          +2.2 ps
slew over 0.32 ns                            1 pin            37 pins
clock latency / skew (sign-off)              290 / 27 ps      278 / 40 ps
port skew (sign-off)                         18 ps            20 ps
IR drop (limit 1%)                           0.71%            0.70%
power, of which SRAMs                        33.8 / 26.8 mW   33.7 / 26.6 mW
DRC (kit deck)                               0                0
===========================================  ===============  ===============

The placement estimate of the slice's latency was 211 ps, and the routed one 252 to 263 ps.
The top's balance reads the routed figure from the view session (``cmt_slice_latency.txt``).

Run 16's sign-off failed ``rtl``: 99 registers' next states differed from the RTL and 867 were undecided.
The netlist of that run was written from a database placed in an earlier session, so the layout and the RTL may not have matched; run 18, built from one synthesis, is the one that counts.
Its ``equiv`` and ``gatesim`` passed.

Left open after run 18: 6 setup endpoints at the slow corner (worst ``u_resize.update_data[19]`` to ``update_data[386]``, -13.1 ps) and 37 pins over the 0.32 ns slew limit (worst ``_48985_/B``, 0.347 ns).
Both need an ECO round on the routed database, which this pass did not reach.

Timing ECO (run 21)
-------------------

``flow/lib/eco.tcl`` took run 18's routed slice, extracted it, and repaired with the extracted parasitics at both corners: 6 buffers on the slew pins (one high-fanout select line), 27 cells swapped to a faster threshold for setup, and 83 hold buffers to a 12 ps margin, 488 nets changed in all.
Rerouting only the changed nets stopped with ``DRT-1231`` (a pin without an access point) on a net the repair had not touched, so the script now removes every signal wire, keeps the guides and routes again: about 45 minutes on five threads, to no violation.
Placing fill in the same session then crashed in the incremental router's callbacks after the route had finished, so fill now runs in a session of its own (``flow/lib/eco_fill.tcl``).
The run recorded here used the parasitics of the final report's extraction; the committed script extracts the same routed layout itself.

==================================  ===============  ===============
figure                              run 18           run 21 (ECO)
==================================  ===============  ===============
setup slack, SS                     -13.1 ps         +2.8 ps
hold slack                          +2.2 ps          +11.2 ps
slew over 0.32 ns                   37 pins          0
cells placed (sign-off)             33,907           33,996
clock latency / skew                278 / 40 ps      277 / 40 ps
IR drop                             0.70%            0.70%
DRC, router violations              0, 0             0, 0
==================================  ===============  ===============

Still open after run 21: the ``rtl`` check (1,015 of 4,045 registers differ from the RTL, 906 RTL registers without a partner, and the tag SRAMs' inputs), while ``equiv`` against synthesis and the gate-level bench runs pass, and utilization at 56.7%.
