Bench against mutants
=====================

The first mutant check of the top (``signoff run signoff/cmt.toml --only mutants``) ran as soon as all twelve bench runs passed.
It caught 24 of the 30 general mutants, two short of the bar, and 17 of the 20 in control logic.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 456 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors showed where the bench was blind rather than where the RTL was wrong.
A wrong pseudo-LRU bit, a tag SRAM that never clocks and a valid bit written to the wrong set only cost extra fetches, and the bench did not count fetches.
A syndrome bit of one decoder was seen only by errors at positions that hold always-zero fields, which the bench never hit.
A table reset stuck off in one slice survived because the core-reset run had no work open in that slice.

We defined the victim choice exactly in the interface (lowest invalid way, then a tree pseudo-LRU over the ways not held) and added to the bench a model of every way and tree bit of the sets that a directed phase owns, so that a cached page fetched again, or a replaced page not fetched again, fails the run.
The error run now sweeps a double error over every position of every word in every slice, and single errors over every pointer and class bit.
The reset run takes a core reset with a miss, held reads and a resize open in every slice.

==========================  ============  ============
draw                        before        after
==========================  ============  ============
general (bar 26 of 30)      24            29
control (bar 14 of 20)      17            19
twelve runs, simulation     0.9 s         5.7 s
==========================  ============  ============

The partition's own check draws its mutants inside slice 0 only, since the partition is tested where it stands in the top's bench.
In the first landing run it caught 25 of 30 (bar 26) with control passing, and its row stays in ``signoff/pending`` until the bench catches one more.
Its survivors are an uncorrectable word that does not invalidate its way, a lost same-page relation in the ordering table, a wrong pseudo-LRU write, a syndrome bit of one decoder, and three control mutants (ECC count, chunk return after a write-back error, admission bookkeeping).
