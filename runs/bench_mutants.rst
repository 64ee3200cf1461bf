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

Survivor in the ordering table's reset
--------------------------------------

A later mutant check of the top, on the RTL of commit 0477672, passed both bars with one survivor.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 955 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/slice/cmt_order_table.sv:251: gen_slice[3].u_slice.reset_stage2 stuck at 1 in 'if (reset) begin', in the logic of gen_slice[3].u_slice.u_table.state

In the mutated netlist the term sits in one enable only, the one that moves entry 7 of slice 3 to Miss after a tag compare.
The mutant therefore lets that entry become Miss at the first edge of a reset, if a request of that entry is at c6 and misses there.
The edge after it still sees the reset and writes Free, and the interface contract holds a reset for at least four cycles, so the entry is Free again before the slice leaves reset.
We found no input within the contract that shows the change at a port, while the proof in sign-off also allows resets shorter than four cycles, so it cannot settle the mutant.

We added three core resets to ``test=resets`` that arrive while every slice takes a stream of misses to new pages, each followed by eight misses to every slice with late fetches.
That is the case in which the mutant acts, and it also covers any table entry that stays held across a reset.
We built the sign-off's mutated netlist with the new testbench and ran it with ``+signoff_mutant=100`` and with no mutant on, from zeros and from ones.

==========================================  ======================  ======================
run                                         no mutant               mutant 100
==========================================  ======================  ======================
``test=resets +seed=9`` (14,220 cycles)     pass                    pass
``test=start +seed=14``                     pass                    pass
``test=cfg_reset +seed=16``                 pass                    pass
==========================================  ======================  ======================

The mutant still survives.
A probe of slice 3's table in a scratch copy of the bench shows why: in the three rounds, and in 64 rounds with the reset moved by one accepted request each time, entry 7 was never at its tag compare with a miss at the first edge of a reset, and no entry of slice 3 was held when the reset ended, with or without the mutant.
So the case in which the mutant acts was not reached, and we take the mutant as equivalent under the contract, by the reasoning above and not by a run.
It stays listed here and not in ``signoff/pending``, because the top's mutant check passes its bars with it.
The top's check with the new runs gave the same survivor, drawn as number 101:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1169 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 101 (control): rtl/slice/cmt_order_table.sv:251: gen_slice[3].u_slice.reset_stage2 stuck at 1 in 'if (reset) begin', in the logic of gen_slice[3].u_slice.u_table.state

Configuration mask after a cfg reset
------------------------------------

In that draw no mutant falls in the written mask of the register block, so the mask's effect on the registers that were not rewritten after a cfg reset was checked by no run.
We wrote ``test=cfg_reset`` from the interface contract and ran it against five changes to a scratch copy of the register block at commit 0477672.
Each change was switched on alone.

=================================================  =============  ==========  =========  =============
change to the register block                       ``cfg_reset``  ``resets``  ``start``  ``registers``
=================================================  =============  ==========  =========  =============
mask kept through a cfg reset                      fail           fail        pass       pass
a META_BASE_LO write also sets META_BASE_HI's bit  fail           pass        pass       pass
FREE_BASE loaded with every transfer               fail           pass        pass       pass
WATERMARK loaded with every transfer               fail           pass        pass       pass
CONTROL loaded with every transfer                 fail           pass        pass       pass
=================================================  =============  ==========  =========  =============

The first failures name the field, for example ``free list refill at 000000000040, expected 6370b927a500`` for FREE_BASE and ``request accepted after a cfg reset and a WATERMARK write, while the core holds QUIESCE`` for CONTROL.
Without a change, all seventeen runs pass on that RTL from zeros and from ones.

Upper pointer bits of a metadata write
--------------------------------------

A mutant check of the top with the cfg_reset run in place passed both bars, catching 29 of the 30 general mutants, and left one survivor in the general draw.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1006 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/top/cmt_axi_port.sv:407: bit 115 of the value after 'first_stored <= word_data[3];' stuck at 0, in the logic of u_axi_port.gen_beat[1].first_stored (Yosys's $mux, pin Y, bit 115 of 128)

That register is the upper half of the first W beat of a metadata write, so it carries word 1 of the page's metadata.
Position 115 of word 1 holds data bit 107, which is bit 23 of pointer 7.
The scoreboard already requires every written word to be a clean codeword that decodes to the new layout, so the stuck bit would have shown as a single error.
It never showed because no run wrote a pointer with any of bits 21 to 27 set.
The bench numbers its chunks from a counter that starts between 0x10000 and 0x100000 and steps by 1 to 5, and the pages whose pointers use all 28 bits, which the error sweep builds, are only ever read.

The errors run now ends with two pages of eight chunks in every slice, the second holding the bitwise inverse of every pointer of the first, and a class change in each page that keeps the count at eight.
Each pointer bit of words 0 and 1 is then written once as 1 and once as 0 by every slice.
The first page's pointers have bit 27 set and the second's stay at or above 2\ :sup:`24`, so they never meet a chunk from the counter.
The phase adds 252 cycles to the errors run (54,152 to 54,404).

We put the mutant into a scratch copy of the AXI port, with bit 115 forced to 0 only where the upper half of the first beat loads a write word, and ran all seventeen runs against it with the old and the new testbench.
The unchanged RTL was run with the new testbench.

=======================  ==================  ==================  ==================
run                      old bench, mutant   new bench, mutant   new bench, RTL
=======================  ==================  ==================  ==================
``test=errors +seed=7``  pass                fail                pass
the other sixteen runs   pass                pass                pass
=======================  ==================  ==================  ==================

The failing run stops with ``metadata written for page 1dda516373 is not a clean layout (word 1 is not a clean codeword) (cycle 53712, run errors)``.
The top's check with the new testbench (``--only lock,design,bench,coverage,mutants``) drew the same mutants as before and caught mutant 7 in that run, with no new survivor.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 1210 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 101 (control): rtl/slice/cmt_order_table.sv:251: gen_slice[3].u_slice.reset_stage2 stuck at 1 in 'if (reset) begin', in the logic of gen_slice[3].u_slice.u_table.state

==============================  ============  ============
draw                            before        after
==============================  ============  ============
general (bar 26 of 30)          29            30
general, design's bench alone   28            29
control (bar 14 of 20)          19            19
coverage, lines and branches    99.8%, 99.3%  99.8%, 99.3%
==============================  ============  ============

The one survivor left is the ordering table's reset term described above.
The chunks that growing writes take, and the free list groups that refills and spills carry, still come from the counter.
Bits 21 to 27 of those pointers are therefore always 0 on the allocator's path and in free list beats, which no run checks yet.

On the RTL with the kept fetch slot and the 26-bit FREE_GROUPS (commit dc77337), both levels' checks (``--only lock,design,bench,coverage,mutants``, ``-j 4``) passed with the survivors of the draws before, renumbered, and one more mutant that only the second bench catches.

.. code-block:: text

   cmt:        PASS  mutants      2 of 2 items passed, 814 s
                       note: all: 93.3% by the design's own bench alone, which is what binds at a release
                       note: control: 95.0% by the design's own bench alone, which is what binds at a release
                       note: survivor 103 (control): rtl/slice/cmt_order_table.sv:251: gen_slice[3].u_slice.reset_stage2 stuck at 1 ...
   cmt_slice:  PASS  mutants      2 of 2 items passed, 452 s
                       note: all: 86.7% by the design's own bench alone, which is what binds at a release
                       note: survivor 19, 22, 25, 27 (all) and 99 (control), the slice's survivors 18, 21, 24, 26 and 99 of the draw before

==============================  ============  ============
draw                            cmt           cmt_slice
==============================  ============  ============
general (bar 26 of 30)          30            26
general, design's bench alone   28            26
control (bar 14 of 20)          19            19
coverage, lines and branches    99.6%, 98.9%  99.5%, 99.0%
==============================  ============  ============

The top's general mutant 4 (``!reserved_last`` inverted in the miss unit's ``refused``) is caught by the miss_hold or starve run of the second bench and not by the design's own twelve runs.
The slice's survivors remain those described above, and mutant 17 of the slice's earlier draw, set aside by the command's rule, was not drawn again.
