Synthesis delay target of cmt_slice
===================================

ABC maps without the clock uncertainty (27 ps), the setup time (about 36 ps) and the 5% derate, so we tried giving it a target of 780 ps in place of the 888.8 ps period.
The run came together with the new slice RTL (``ORDER_ENTRIES`` 8, more stages), so a second run with the same RTL and the plain period served as the control.

=========================  ==================  ==================
new RTL, density 0.70      target 888.8 ps     target 780 ps
=========================  ==================  ==================
cells after synthesis      27,814              27,814
WNS, placed                -3.5 ps             -3.5 ps
TNS, placed                -17.2 ps            -17.2 ps
standard cells, placed     28,080              28,080
utilization                53.4%               53.4%
=========================  ==================  ==================

The two netlists differ only in the source line numbers of one comment.
The flow's ABC script for speed maps with ``&if`` and ``&nf``, which take no target, and only its last buffering and sizing commands (``buffer``, ``upsize``, ``dnsize``) can see one. They gave the same netlist at both values.
The target went back to 888.8 ps.
It stays set in the flow, because the constraints name the period through a variable that the flow's own parser cannot read.

After these runs the slice missed by 3.5 ps on two path groups:

.. code-block:: text

     -3.5  levels 11  buffers  1  u_entries ... u_macro/rd_out -> u_entries.word
     -0.7  levels 21  buffers  1  u_layout.group_sum9 -> u_layout.slot10

The first is the SRAM read (252 ps at the slow corner with its 10% derate) and the SEC-DED correction in one cycle.
It has 11 cell levels behind the SRAM.
