Partition to global route, top tree trials
==========================================

Run 8 took the RTL of 6befa22, whose boundary unit registers the gain's
operand and flags from the next values of its registers, through synthesis,
placement, the tree and global routing, in build/flow with the flow of
6befa22. The flow now leaves ``scan_enable`` free and no longer bars the SDFH
scan flops from the resizer. Trials of the top's tree ran in build/pd3 against
views of run 7's partition.

===================================  ============================
Quantity                             Value
===================================  ============================
Partition cells after synthesis      75,903
Flops on the four chains             3,312 each
Partition die                        81.648 x 341.010 um
===================================  ============================

Partition
---------

Setup at the slow corner, hold at the fast corner.

=======================================  ==================  ==================
Stage                                    Run 7               Run 8
=======================================  ==================  ==================
Global placement, WNS / TNS              -112.7 / -6,681 ps  -112.9 / -6,235 ps
After placement repair, WNS / TNS        -5.1 / -36.4 ps     -8.7 / -53.0 ps
After the tree and its repair, WNS       -49.0 ps            -32.2 ps (9 endpoints)
Hold after the tree                      0 ps                0 ps
=======================================  ==================  ==================

The boundary unit left the list of failing paths. All nine endpoints after the
tree are in the rotation core's gain stage, where ``gain_first`` (sized up to
SDFHx4 by the resizer) selects the signs of the imaginary gain terms and the
entry of the last row digit ahead of the carry-save tree::

  u_core/gain_first$_SDFF_PN0_/CLK ... QN (SDFHx4_ASAP7_75t_SL)
  u_core/row_x_operand[0][78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   -32.2 (VIOLATED)

The fix, in 9948327, registers those signs and the entry from the next
values of ``gain_first``, the digits and R, as the boundary unit now does.

The first global route needed three extra iterations and ended with no
overflow (M2 42.0%, M3 40.5%, M4 14.4%, M5 10.3%, M6 0.4%). Repair on its
parasitics found 512 failing endpoints, inserted 65 buffers and 195 hold
buffers, and the incremental route that follows then stopped on congestion
(GRT-0116), so the run ended there. The partition now skips that repair
(c330eac) and relies on the repair after the tree and an ECO on the routed
database.

Top tree
--------

Run 7's views of the scan partition gave its ``scan_enable`` pin 16.1 pF,
because that run left the net unbuffered, and setup and hold arcs to ``clk``,
because the views were written with ``scan_enable`` free. Against them the
tree builder inserted 1,116 delay buffers on ``clk`` (74 in run 7) and the
top's registers came out 8.5 ns late. The views are now written with
``scan_enable`` held at 0 (9948327). With that pin's capacitance set back to
5 fF in a copy of the views, the tree took 75 delay buffers.

=======================================  =================  ===========
Top trial (build/pd3)                    Setup WNS          Hold WNS
=======================================  =================  ===========
Views as written                         -7,456.9 ps        -4,447.1 ps
Pin capacitance 5 fF                     -811.2 ps          0 ps
Free enable false, scan ports 2 cycles   0 ps               0 ps
=======================================  =================  ===========

The -811 ps paths ran from ``scan_enable``, which the flow's SDC referred to
the core tree, into the register clock's flops and the capture synchroniser.
The flow now sets a false path from the pin, whose own paths are timed in
shift mode. The next failure, -404.8 ps, was ``scan_in[30]`` on the west edge
to partition 7's scan pins 650 um away. Outside shift no flop takes a scan
input, so the scan ports get a second cycle in func and capture. The scan-mode
bit, hung halfway along its delay chain (21 of 42 buffers), no longer fails.

Not checked
-----------

* Run 8 was not routed in detail.
* The top trial used views of run 7's partition, not of run 8 or 9.
