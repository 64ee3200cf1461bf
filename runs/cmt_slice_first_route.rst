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
