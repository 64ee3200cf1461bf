Register names of the slice's arrays
====================================

Runs 16 and 21 of the slice failed sign-off's ``rtl`` check, while ``equiv`` against the synthesis netlist and every gate-level bench run passed.
We ran the check on the synthesis netlist of run 21's RTL alone, with a copy of the slice's sign-off configuration whose ``files.synth`` and ``files.odb`` name ``1_2_yosys.v`` and ``1_synth.odb``.
It failed in the same way, so the fault comes from synthesis and not from the layout:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 460 s
     fail registers: 1001 of 4041 registers' next states differ from the RTL: stage6_cause[0], ...
     fail macros: 144 of 704 macro inputs differ from the RTL: u_tags.g_way[3].u_tag.u_macro/addr_in[0], ...
     note: 963 registers of the RTL have no partner: u_table.state[7][1], ...
     note: 639 registers of the final netlist have no partner: _52128_, stage6_index[0], ...

Cause
-----

The check pairs registers of the same name, and the names were wrong.
The slang front end reads the slice's unpacked arrays as memories, among them the request queue and the ordering table's request, state, cause and way fields.
Its memory pass then joins neighboring words into wider ones wherever every port reads or writes them together.
The memory list that synthesis writes after the coarse step shows it:

==========================  ===============  ====================
array                       RTL              after the memory pass
==========================  ===============  ====================
``u_queue.queue_request``   8 x 64 bits      2 x 256 bits
``u_table.request``         8 x 64 bits      2 x 256 bits
``u_table.state``           8 x 3 bits       2 x 12 bits
``u_table.cause``           8 x 2 bits       2 x 8 bits
``u_table.way``             8 x 2 bits       2 x 8 bits
==========================  ===============  ====================

The flops are then named by the wide word and its bit, so the netlist's ``u_queue.queue_request[w][b]`` is the RTL's slot ``4w + b/64``, bit ``b mod 64``.
For example, the netlist's ``u_queue.queue_request[1][0]`` loads from ``u_queue.queue_request[1][64]`` when the queue pops, which is slot 4 taking slot 5.
The check paired it with the RTL's ``u_queue.queue_request[1][0]`` (slot 1, which takes slot 2) and found them different.
Registers and SRAM inputs fed by such pairs failed or went unpaired as well, among them the pseudo-LRU and valid bits and the tag SRAMs' address and data.
The logic itself is right, and only the names mislead the pairing.
Synthesizing ``cmt_input_queue`` alone with the same front end and ``synth`` steps gives the same flops, named ``[0][0]`` to ``[1][255]``.

Fix
---

A synthesis hook (``flow/lib/synth_memory.tcl``, set as ``SYNTH_CANONICALIZE_TCL`` in the slice's flow settings) maps every memory to flip-flops before the coarse synthesis, so no memory is left to widen and each flop keeps the RTL's slot and bit.

==========================================  ================  ================
synthesis netlist of run 21's RTL           before            after
==========================================  ================  ================
registers differing from the RTL            1,001 of 4,041    0
registers proved equal                      --                4,128 of 4,675
RTL registers without a partner             963               0
netlist registers without a partner         639               0
SRAM inputs differing from the RTL          144 of 704        0 of 704
random runs (64 of 20,000 cycles)           not run           0 differences
memories after the coarse step              11                0
cells                                       29,697            29,730
area (um2)                                  9,687.3           9,675.5
flip-flops                                  4,671             4,670
==========================================  ================  ================

After the fix, 547 of 14,978 compare points rest on the random runs (mostly the SEC-DED correction into ``u_entries.word``, the layout unit's ``group_sum9`` and the resize totals), which the check allows.

Only synthesis was rerun.
On its netlist, ``gatesim`` passed the twelve bench runs, each from three random starts and from all ones.
No final netlist has been built from it yet.
So ``rtl`` and the bench on the routed slice, and its timing, are still to be run.
The top keeps its own synthesis settings, since its ``rtl`` check passes.
