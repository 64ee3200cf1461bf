B0 corridor over the north-east slice
=====================================

B0 moves the 102 ``media_`` pins to the north edge above the north-east slice, and their nets must cross that slice on M7 in the 16 um corridor that A0 keeps free (x = 557.92 to 573.92 um from y = 197.424 um up, on the 686.88 x 343.44 um outline).
The first top global route (run 17) had used almost no M7 over the slices, and its scan nets overflowed on M2 to M4 over the south row instead, which was never explained.

We ran ``flow/cmt/corridor_trial.tcl`` on a copy of a placed top (the outline of this session, early slice views, the RTL before the clock gates): it removes the corridor's obstruction, moves the media pins onto M7 in the corridor and routes globally.
With the stock global router (FastRoute) it ended with 2,135 overflows, every one on a media net, and the congestion report showed vertical capacity 0 inside the corridor:

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:0 usage:1 overflow:1
     bbox = (560.8800, 331.1700) - (561.4500, 331.7400) on Layer -

The nets went over the slice on M2 to M6 or along the north edge to the east strip and down it on M7.

Cause
-----

We then routed only the 102 media nets (every other net made special), one change at a time, in scratch variants of the trial that are not kept.
The count is of media nets whose guides run down the corridor on M7 between y = 300 and 320 um.

=======================================================================  ====================
variant                                                                  nets in the corridor
=======================================================================  ====================
as placed                                                                1 of 102
supply wires removed                                                     1
north-east slice removed                                                 88
slice LEF without its M6 obstruction (pins and M1 to M5 kept)            93
slice LEF without its supply pins                                        1
slice LEF with M6 obstructed shape by shape, not bloated                 1
no M6 obstruction in the LEF, M6 obstructed by the top over each slice   52
as placed, routed with CUGR (``global_route -use_cugr``)                 85
=======================================================================  ====================

So the stock router gives M7 over a slice no usable capacity wherever M6 beneath it is obstructed by the slice, although M7 itself is free in the slice's LEF and in the top's database.
Neither the top's M7 straps (which keep out of the corridor), nor the router's layer adjustments, nor pin access is the cause.
The slice routes signals on M6, so its LEF must obstruct M6.

The whole placed top with the media pins moved and routed by CUGR took all 102 media nets through the corridor on M7; CUGR counted 3,513 units of wire overflow on its own grid over the whole top, where the stock router found none away from the media nets.

Fix
---

The B0 ECO (``flow/cmt/b0_eco.tcl``) routes globally with CUGR after its repair, which writes guides for every net, and the detailed router then routes only the nets whose wires were removed.
A0 keeps the stock router, since none of its nets needs M7 over a slice: its scan pins were moved to the south edge's free spans (run 17).
The trial on A0's routed database and B0's detailed route are recorded with the B0 run; until then the corridor is shown through global route only, on a placed top.
