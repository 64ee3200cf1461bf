Top: scan pins over the south row (run 17)
===========================================

The first global route of the top (run 17, the placed top of run 15 with its first clock tree) failed with 9,084 overflowed edges in 8,711 congested gcells, and ended with ``GRT-0116``.
Every congested gcell listed a scan net as its source: ``scan_in`` 7,142 times, ``scan_out`` 4,811, ``scan_en`` 4 and ``scan_mode`` 2.
They all lay within 30 um of the south edge, over the south row of slices.

::

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2      1768000    328823   18.60%  3 / 0 / 4459
   M3      2258355    491085   21.75%  0 / 2 / 3595
   M4      1730694    418283   24.17%  3 / 0 / 578
   M7      1070939       196    0.02%  0 / 1 / 33

The scan pins stood on M7 along the south edge under each column, and the south slices sit flush with that edge.
The router took the nets up over the slices on M2 to M4, which the slices block, and used M7 for only 196 units of the whole top.
The guide of ``scan_in[208]``, for example, runs 140 um on M3 straight through slice 5.
We did not find why M7 over the slices offered no capacity, and left that open for the B0 corridor, which needs M7 over the north-east slice.

Fix: the scan pins moved into the free spans of the south edge, one span for each column (the west strip, the channel on either side of the centre channel and the east strip), on M3, M5 and M7 in turn.
The centre channel keeps the register port, clocks and resets.
Every scan net now climbs a channel or strip, which has all layers, to the spine.

Unchecked: the new pins first route in the final pass (run 19), whose global route is in its own record.
