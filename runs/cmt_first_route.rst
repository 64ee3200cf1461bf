Top: clock tree, route and sign-off (runs 19 and 20)
=====================================================

Run 19 is the top's clock tree, tried on the placed top of run 15 and then on the placed top of the review RTL.
Run 20 is the top from synthesis to GDS on the review RTL, with the routed slice of run 18 (its views from the routed slice, one corner a session), and ``signoff run signoff/cmt.toml`` whole.
Both ran on eight to ten threads.

Clock tree.
The trunk, H-tree and column taps are placed by ``flow/cmt/clock.tcl``: a buffer at the south-centre pin, one halfway up the centre channel and one at the spine centre, one at the end of each H-tree arm halfway between its two columns, and a tap on the spine centre line under each column's two slice clock pins.
The tree builder works only below roots of our own for the top's registers.
Their estimated arrivals (placement parasitics, slow corner) moved as follows.

=================================================================  ========================  ==============================
structure                                                          slice clock pins          top registers
=================================================================  ========================  ==============================
registers on the taps                                              313 ps                    up to 645 ps (column 3, 4,236)
half-arm buffers, register roots from them, pin buffer removed     356 ps                    column 3 at 635 ps
half-arm buffers removed, roots at the spine centre, BUFx16f       287 to 325 ps             up to 621 ps (east strip)
east strip in two groups with a feed of their own                  269 to 293 ps             525 to 548 ps, slices 521 to 545
=================================================================  ========================  ==============================

The last row is the one built.
Each register group's root gets delay buffers ahead of it until its mean arrival, counted through clock gates to the registers behind them, is within 10 ps of its column's slices' registers (the slice pin's arrival plus the routed slice's own mean latency of 252 ps, read from its view session).
Run 20 has 51 such delay buffers.
The first version counted each clock gate as a sink and balanced to the gates, which left the 32 gated command queue entries about 100 ps late; the balance now follows the gates down.

Routing.
The first global route of the top (run 17) failed on its scan pins, as recorded in ``cmt_scan_pins.rst``.
With the scan pins in the south edge's free spans, run 20's global route had no overflow (15.1% usage, M7 at 1.1%), and its detailed route ended with no violation after about 65 minutes.

Sign-off of run 20, in both modes, with the figures sign-off printed:

======================================  ============================================================================
item                                    result
======================================  ============================================================================
setup, func, slow                       -44.7 ps, 293 of 21,690 endpoints (``u_allocator.stack_count`` to ``u_axi_port.axi_wdata``)
output setup, func, slow                -32.3 ps, 4 endpoints (``axi_awaddr``)
hold                                    -23.3 ps slow (5 endpoints), -12.0 ps fast (30), all from ``scan_in`` ports to a chain's first flop
port skew, slow                         52.7 ps against 44.4 ps (5% of the period), 145 of 1,031 port registers
clock slew, typical                     60.5 ps against 60 ps, one pin (``u_core_reset_sync.stage1``)
slew                                    57 pins over 0.32 ns, worst 0.538 ns on a long-wire repeater's input
power grid                              87 VDD and 118 VSS pins cut off, in the bottom row of the channels and strips
IR drop                                 not computed, because the grid is not in one piece
LVS (metal traced to pins)              2 shorts of top nets to the inside of slices 3 and 5, and the grid's islands
scan shift (``tests/scan_shift.py``)    296 of 296 chains flush, 145 to 268 flops
DRC (kit deck)                          clean on the 456 of 2,278 windows drawn; 193,939 markers in 19 rules that stock blocks break too
routing, equiv, gatesim, rtl, mutants   passed
levels                                  open, since the slice's whole run is not PASS
======================================  ============================================================================

The bottom row of each channel and strip sits on the die's south edge, where the M5 straps do not reach its rails, so the flow's own drop analysis stopped with ``PSM-0069`` as well.
The next run needs those rows cut or the straps extended to the die edge.
The top was placed with the LEF written from the placed slice, which differs from the routed slice's LEF only in the implant layers, and sign-off lists the difference.
