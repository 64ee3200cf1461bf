Top: idle power and inferred clock gates (run 19, tried and backed out)
=======================================================================

The first estimate of standard-cell idle power (``tests/idle_power.py`` on the placed databases, activity of the bench's idle and workload runs, typical corner, no clock tree) gave:

===================  =========  =========  =====
level                idle (mW)  full (mW)  ratio
===================  =========  =========  =====
top's own cells      8.82       15.52      56.9%
eight slices         0.37       43.55      0.8%
engine               9.19       59.07      15.6%
===================  =========  =========  =====

The slices' entry clock gates work.
At the top, 6,436 of the 9,700 flops run on the free-running ``clk_core`` (AXI port 2,744, command merge outside its queues 1,115, allocator 981, register block 839, ingress 518, status 214), and their clock pins take 8.74 mW of the top's 8.82 mW at idle.
The target is 15% for the engine, which the clock tree's own power will push further out of reach.

Tried: clock gates inferred in the top's synthesis.
A wrapper around the flow's synthesis script ran Yosys's ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8`` ahead of flop mapping, and the scan swap joined the gates' test enables to ``scan_en``.
It gave 93 gates in place of 32, and 7,964 of the 9,700 flops behind a gate.

The clock tree then failed.
The top's tree is built by script down to one root per register group, and the tree builder works only below those roots and below each gate's output, which must be listed to get a tree at all.
Gated branches are not balanced against free ones that way: clock arrival at the top's flops spread from 482 ps (10th percentile) to 565 ps (90th), with a tail to 828 ps.
Hold repair after the tree inserted 10,643 buffers and stopped at the buffer limit (``RSZ-0060``), much of it on scan links (``QN`` to ``SI``) between flops on different branches.
``-balance_levels`` changed none of the arrivals, and leaving the gates' outputs off the list left them unbuffered (median arrival 904 ps).

The gates were backed out for this pass, and idle power stays a listed miss.
The fix needs the gated branches balanced (gates placed near their group's root, or delay on the free branches) and scan chains stitched within one gated branch where they can be, so that a chain link does not cross branches.
