Measurements
============

Sign-off judges each level on its own. A few figures that the block must
meet lie outside it: the SLVT share, the utilization as the
floorplan defines it, the channel widths of the top, timing across the
hierarchy with every partition in place, a four-state look at the outputs
after reset, and BIST on the netlists. We measure these with our own
scripts in ``scripts/measure`` and the benches in ``tests/fourstate`` and
``tests/bist_gates``. The targets are in ``flow/measure.mk``.

Every measurement prints its figure and its limit and ends on a line with
``PASS`` or ``FAIL``. It exits with 1 on a miss and also when it cannot run,
so a missing file, a line it cannot parse or a crash of the tool never
passes. Each one has been seen to fail on an input spoiled on purpose (see
Spoiled inputs).

Targets
-------

==============================  ==============================================================
Target                          Does
==============================  ==============================================================
``measure-slvt``                SLVT share of both levels
``measure-utilization``         utilization of the routed partition
``measure-channels``            channels around the partitions in the top
``measure-timing``              flat timing, three modes at two corners
``measure-fourstate``           four-state reset bench on the RTL in Icarus
``measure-fourstate-gates``     the same bench on the two netlists
``measure-bist``                BIST of all 48 macros on the two netlists in Verilator
``measure``                     all of the above
``test-measure``                every script on a spoiled input, which must fail
==============================  ==============================================================

The inputs default to the final databases of ``build/flow``
(``MEASURE_CHAIN_ODB``, ``MEASURE_TOP_ODB``), and the simulations and the
flat timing take the netlists and SPEF written from them
(``MEASURE_CHAIN_NETLIST``, ``MEASURE_TOP_NETLIST``, ``MEASURE_CHAIN_SPEF``,
``MEASURE_TOP_SPEF``). These can name the flow's own final views instead, and
the simulations can take the synthesised netlists.
Output goes to ``build/measure`` or to ``MEASURE_BUILD``. With
``MEASURE_EARLY=1`` the scripts also take a database that is not routed:
the utilization is then marked as such, the clocks of the flat timing are
ideal and its parasitics are estimated from the placement.

What each script measures
-------------------------

SLVT share
~~~~~~~~~~

``slvt_share.tcl`` adds up the standard-cell area of a database by flavour
(``_SL``, ``_L``, ``_R``) and gives the SLVT share of the area and of the
cell count. Fill and decap are left out, taps count, and macros and
partitions are not standard cells. The limit is 28% of the area at each
level. A cell with no known flavour stops the count.

Utilization
~~~~~~~~~~~

``utilization.tcl`` divides the standard cells (taps, clock-tree and repair
buffers included, fill and decap not) plus the macros by the core area. The
target is 54%. The routed figure should land within 2 points of it, since
the floorplan's allowance is meant to be used up by then (``TOLERANCE``
changes the band). The script also prints the cells over the area that
macros and their keep-outs leave free, which is the basis on which the
floorplan step sizes the core. A database without wires fails unless it is
asked for with ``ALLOW_UNROUTED=1``.

Note that the two bases differ by 2 to 4 points on this partition. The
floorplan grows the synthesised cells to 54% of the free area, which is
56.4% of the core with the macros counted as cells. It also counts each
keep-out whole (3,478 um2), although the memories stand against the east
edge, so that 372 um2 of their east keep-outs lie outside the core.

Channels
~~~~~~~~

``channels.tcl`` reads the top's database and finds, for each side of each
partition, the nearest partition whose span overlaps it, or else the core
edge. Each gap must be 12 um at most, and partitions must not overlap or
leave the core. The west column and the south strip are measured as the gap
from the partition row to the core edge.

Flat timing
~~~~~~~~~~~

``db_views.tcl`` writes the netlist of a database without fill, decap and
taps, and its SPEF, extracted with the platform's rules (``ESTIMATE=1``
estimates it from the placement instead). ``flat_timing.tcl`` then runs in
``sta``, one corner a session: it reads both netlists, links ``chamois``
flat, reads the top's SPEF and the partition's SPEF once for each instance
(``read_spef -path u_chainN``), and sources the mode's SDC. The memories get
the derate of 10% from the partition's SDC, which flat timing does not read
otherwise. With SPEF the clocks are propagated, as after the tree.

A run fails on negative setup or hold slack, on a net that drives loads
without parasitics, and on a ``check_setup`` finding inside a partition or
on clocks or loops. Findings that lie in the top alone are printed and left
to the top's own sign-off.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``chamois_fourstate_tb`` holds both resets a little past their minimum
lengths (24 ``clk`` and 6 ``reg_clk`` cycles), sends two samples during the
full clear and reads ID. From the first ``clk`` cycle after both resets end
until cycle 400, no control output may be X or Z:

==============  ===========================================================
Where           Control outputs
==============  ===========================================================
top pins        ``cancel_valid``, ``reg_ack``
each partition  ``cancel_valid``, ``cfg_ack``, ``adapt_ready``,
                ``adapt_overrun``, ``bist_busy``, ``bist_pass``
==============  ===========================================================

These are the valid, acknowledge, pulse and status outputs of the interface
specification. ``bist_pass`` counts only while ``bist_busy`` is low, but
STATUS reads it at any time, so it must be known as well. The resets are held
long enough for every control register to be reset before they end, so no
cycles are allowed for settling (``SETTLE_CYCLES`` is 0). ``scan_out`` is held
to the same rule, because every chain ends on a flop that the reset sets
(scan note, Chain ends).

The data outputs carry no reset. ``cancel_data`` is checked from the first
``cancel_valid`` on and ``reg_rdata`` while ``reg_ack`` is high. The
partitions' ``cancel_data`` and ``cfg_rdata`` are not checked, and since the
bench makes no chain register access, ``cfg_ack`` stays low. The run passes
only if every partition is ready at the end and a cancelled sample came out.

Icarus 13 refuses the RTL (see Results), so the same bench also runs on the
netlists (``measure-fourstate-gates``). The cells come from their Liberty
functions through Yosys, and the clock gate, which has none, from our own
model in ``tests/bist_gates/icg_models.v``.

BIST on the netlists
~~~~~~~~~~~~~~~~~~~~

``chamois_bist_gates_tb`` drives the top's pins only. After reset and the
full clear it writes BIST_START through the register port and polls STATUS
until BIST and its clear have ended. It then needs done and pass in STATUS
and ``0x3F00`` in the BIST register of every chain, so all 48 macros are
done without a failure. Next a bit is stuck in one macro through the macro
models' fault hook (by default bit 12 of word 45 of ``u_factor2`` in chain
6, stuck at 0; ``+fault_chain``, ``+fault_macro``, ``+fault_address``,
``+fault_bit``, ``+fault_value`` move it), and a second test must show pass
low, only that macro's fail bit, and the word in its BIST_ADDR register. A
netlist written from a database is flat inside the partition, so the macro
is then named ``u_factor2/u_macro``, and the target passes ``+flat``.

The model is Verilator on both netlists with the same cell models as above.
Verilator builds ``chamois_chain`` once for its eight instances. By default
it groups its C++ into as many files as build jobs, and two files of 190 MB
each were still compiling after ten minutes at -Os, so we build in 64
groups at -O0. On the final netlists Verilator's data-flow graph
optimisation held the build in its conversion for over an hour (4,433.6 s
on run 14's netlists); the build leaves it out (``-fno-dfg``), and on run
18's netlists took 469.7 s and 11.5 GB, with the same BIST result.

In sign-off
-----------

``make signoff`` builds both levels from a clean start, runs the sign-off
command on each, and then ``signoff-checks``, which runs our checks on the
final views of ``build/flow`` in three lanes side by side, each one check at
a time: the gate-level simulations (fourstate, bist, shift), the flat timing
(one session at a time), and the layout checks with the views. The partition's flow comes
first. Its whole sign-off run and its shift-workload run (power and IR drop
only, ``-D workload=shift``) then go beside the top's flow, and the top's
whole run, its shift-workload run and our checks go side by side after it.
No step stops the next. Each records PASS or FAIL and its log in
``build/signoff-record``, and the table at the end fails unless every row
passed. A whole run passes only with ``SIGNOFF PASS``, so OPEN counts as a
failure, and a shift-workload run passes only when none of its checks fails
or is open. The top is signed off whatever the partition's verdict.
``signoff-chain`` and ``signoff-top`` rebuild and sign off one level, each
row of our checks is a target of its own (``signoff-check-timing`` and so
on), and ``CHECK_ROWS`` names a few rows for ``signoff-checks`` while
working. ``SIGNOFF_ARGS=--record`` has the whole runs write their figures to
``runs/signoff.csv``.

===========================  ==========================================
Row                          Step
===========================  ==========================================
``flow-chamois_chain``       partition, synthesis to GDS and views
``signoff-chamois_chain``    partition, whole sign-off run (6 cores)
``shift-chamois_chain``      partition, shift workload, power and IR
``flow-chamois``             top, synthesis to GDS (12 threads)
``signoff-chamois``          top, whole sign-off run (10 cores)
``shift-chamois``            top, shift workload, power and IR
===========================  ==========================================

The flow's final report writes ``6_final.v`` without the cells that have no
function (fill, decap and taps) and ``6_final.spef`` extracted with the
platform's rules, the same views that ``db_views.tcl`` writes. The checks read
these and the final databases:

===============  =========================================  ==========================================
Row              Check                                      Reads, in ``results`` of each level
===============  =========================================  ==========================================
``inputs``       every view below exists and is not empty   all six
``openlayer``    ``check-open-layer-chain``, M6 shapes      ``6_final.gds``, ``chamois_chain.lef`` of
                 under the view's obstruction               the partition
``chains``       ``scan-check``, lengths judged             ``6_final.odb`` of both
``slvt``         ``measure-slvt``                           ``6_final.odb`` of both
``utilization``  ``measure-utilization``, routed            ``6_final.odb`` of the partition
``channels``     ``measure-channels``                       ``6_final.odb`` of the top
``timing``       ``measure-timing``, 3 modes, 2 corners     ``6_final.v``, ``6_final.spef`` of both
``fourstate``    ``measure-fourstate-gates``                ``6_final.v`` of both
``bist``         ``measure-bist``                           ``6_final.v`` of both
``shift``        ``tests/scan/run.sh``, 34 chains and the   ``6_final.v`` of both, lengths from
                 capture burst                              ``6_final.odb``
===============  =========================================  ==========================================

A missing view fails the row that reads it, because no rule makes it. The
sign-off command writes views of its own (``layout/final.v`` and one SPEF a
corner under ``build/signoff``), which we do not read, since they exist only
where its run got that far. The flow's SPEF has one RC corner, which the flat
timing uses at both process corners. The full chain check still misses on
lengths (scan note, Lengths), so the ``chains`` row fails until the top's
chains change.

Spoiled inputs
--------------

``test-measure`` runs each script on a spoiled copy of its input and wants
a failure for the planted reason.

============================  ===================================================  =======================================
Target                        Spoiled input                                        Failure required
============================  ===================================================  =======================================
``test-measure-slvt``         every LVT and RVT cell of the partition made SLVT    share of 100%
``test-measure-utilization``  every other standard cell removed                    utilization in the twenties or thirties
``test-measure-channels``     ``u_chain4`` moved 7 um east                         13.048 um east of ``u_chain3``
``test-measure-timing``       partition SPEF cut after its first 1,000 nets        nets without parasitics
``test-measure-fourstate``    top netlist with the core reset synchroniser tied    an unknown control output
                              high, so that the core is never reset
``test-measure-bist``         stuck bit present from the start                     chain 6 fails the clean test
============================  ===================================================  =======================================

Results
-------

No level is routed yet, so every figure below comes from the run of the RTL
of b44a27d that is under way: the partition after the clock tree and global
routing (``5_1_grt``), the top after placement repair (``3_6``), and the
synthesised netlists of both. The flat timing and the utilization are
therefore early figures (``MEASURE_EARLY=1``), and the final ones will come
from ``make measure`` on the routed databases.

Floorplan figures
~~~~~~~~~~~~~~~~~

=============================  =====================================  =============  =========
Figure                         Value                                  Limit          Verdict
=============================  =====================================  =============  =========
SLVT share, partition          16.6% of 11,000 um2 (19.4% of cells)   28% of area    pass
SLVT share, top                5.7% of 2,713 um2 (4.1% of cells)      28% of area    pass
Utilization, partition         50.3% of the core (46.2% of the free   54% +/- 2      fail
                               area), not routed
Channels between partitions    6.048 um                               12 um          pass
South strip                    11.880 um                              12 um          pass
West column                    12.312 um                              12 um          fail
North and east edges           0 um                                   12 um          pass
=============================  =====================================  =============  =========

The west column misses the limit by 0.312 um::

  FAIL u_chain0 west          12.312 um to core edge
  FAIL channels of chamois: widest 12.312 um (u_chain0 west), limit 12.0 um, 25 gaps measured

A partition origin at x = 12.96 um instead of 13.392 um would give a column
of 11.88 um, still on the 0.432 um grid, and a top 0.432 um narrower. That
change belongs to the top's floorplan.

The partition's cells grew from 10,586 um2 after placement repair to
11,000 um2 after the tree, so routing and its repair have 1,650 um2 of the
floorplan's allowance left before the free area reaches 54%. Unless they use
it, the routed partition will stay some 7 points under the target on the
floorplan's basis.

Flat timing
~~~~~~~~~~~

Placement estimates for both levels, ideal clocks, WNS and TNS in ps (the
shift mode's TNS runs to -1.6e8 and -1.8e8 and means little yet). Setup is
judged at the slow corner and hold at the fast one, but both are printed
for each.

=========  ======  ===============  ==============  ========================================
Mode       Corner  Setup WNS / TNS  Hold WNS / TNS  Worst path
=========  ======  ===============  ==============  ========================================
func       slow    +2.5 / 0         +11.2 / 0
func       fast    +280.8 / 0       -0.3 / -0.3     ``tx_data[158]`` to ``u_broadcast/tx_pins``
capture    slow    +2.5 / 0         +11.2 / 0
capture    fast    +280.8 / 0       -0.3 / -0.3     as in func
shift      slow    -64,254.6 / -    +11.2 / 0       ``scan_enable`` to the SE pins of the top
shift      fast    -73,983.9 / -    -0.3 / -0.3     as at the slow corner
=========  ======  ===============  ==============  ========================================

The worst setup path lies inside a partition
(``u_chain0/u_sequencer/boundary/out_diag[14]``, +2.5 ps). Each session
took about two minutes for 604,000 instances. The hold miss at
the fast corner is a top input with ideal clocks and no hold repair yet. In
shift mode the top's ``scan_enable`` still drives the SE pin of every scan
flop of the top without a buffer, so its estimated delay reaches 54 ns::

  u_receive/cancel_data[174]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) -10020.34 54234.28 -64254.62 (VIOLATED)

``check_setup`` finds three unconstrained endpoints in the top alone, the
first stages of the reset synchronisers (``u_test_control/u_core_reset_sync/meta``,
``u_register_reset_sync/meta``, ``u_test_reset_sync/meta``). Their input
``rst_n`` or ``reg_rst_n`` has a ``set_max_delay`` but no input delay, which
the top's own sign-off will see too.

An earlier run, with the partition after placement repair and the top
placed against the partition's previous abstract, missed setup by 185.1 ps
at the slow corner on the partition's reset: 364 ps on the wire into
``u_chain7`` and four buffers inside it, against the 250 ps that the top
keeps for such a path. Only flat timing shows a path like this, and it is
worth a look once the top is placed against the routed abstract.

Simulations
~~~~~~~~~~~

=====================================  ================================================  ==========================
Run                                    Result                                            Time, memory
=====================================  ================================================  ==========================
Four-state, RTL, Icarus 13             refused (below)                                   -
Four-state, synthesised netlists       pass: control outputs known for 400 cycles,       compile 30 s, 6.7 GB;
                                       data outputs known while valid                    run 112 s, 3.8 GB
Four-state, database netlists          fail: ``scan_out[32]`` unknown for 45 cycles      compile 30 s, run 110 s
BIST, synthesised netlists, Verilator  pass: 48 macros, then bit 12 of word 45 of        build 504 s, 6.1 GB;
                                       ``u_chain6`` ``u_factor2`` stuck at 0 found       run 16 s
                                       (BIST_ADDR3 reads 45)
BIST, database netlists, Verilator     pass: 48 macros, then the same bit found in       build 630 s, 6.1 GB;
                                       ``u_factor2/u_macro``                             run 25 s
=====================================  ================================================  ==========================

The database netlists are those that ``db_views.tcl`` wrote from the two
databases above. In them the top's scan chains are
stitched, and chain 32 ends on ``u_receive/cancel_data[1]``, a data
register without reset, through the buffer ``scan_tail_32``. So
``scan_out[32]`` is unknown from the end of reset until the first sample
reaches that register::

  FOURSTATE FAIL scan_out = 000000000000000000000000000000000000000X00000000, 0 clk cycles after reset
  FOURSTATE FAIL 45 unknown samples

The stitch now ends every chain on a flop that the reset sets, and the chain
check fails a chain that does not (scan note, Chain ends). The runs above
also predate ``adapt_overrun`` and ``bist_pass`` among the checked outputs.
With both, the bench passes on the netlists written from the placed
databases of b44a27d stitched again by the new stitch, through
``signoff-check-fourstate`` (6.3 minutes with compilation, 9.6 GB)::

  FOURSTATE PASS control outputs known for 400 clk cycles after reset, data outputs while valid

The bench reads STATUS[2:1] clear 1,727 ``clk`` cycles after its write of
BIST_START was acknowledged, its polls included. Verilator spent 286 s converting
the 376 MB of C++ and 191 s compiling it on two jobs, so at about 650,000
cells it is the practical simulator for this bench.

Icarus 13 refuses these lines of the RTL, so ``measure-fourstate`` fails
until they change:

* ``chamois_boundary.sv`` lines 29 and 30, ``chamois_rotation_core.sv``
  lines 42 and 43: ``sorry: unpacked array parameters are not supported
  yet`` (``GAIN_SHIFTS`` and ``GAIN_NEGATIVE``). Packed array parameters
  are refused too. Flat vectors with part selects are accepted.
* ``chamois_boundary.sv`` line 326 reads ``row_x``, which is declared on
  line 333 (``Unable to bind wire/reg/memory``). This is an error in any
  strict tool, not a limit of Icarus.
* ``chamois_rotation_core.sv`` lines 141, 217, 218, 222, 223 and 226: a bit
  select with a loop index on a member of a packed struct or on a packed
  array of packed words (``Array/part index expressions must be constant
  here``).

The second and third kind appear only once the first is worked around in a
scratch copy, so the list may not be complete.

What is left
------------

* None of the figures above is final. Utilization, flat timing with
  extracted SPEF and propagated clocks, and BIST on the final netlists need
  the routed databases of both levels, and ``signoff-checks`` has not run on
  final views yet.
* The flat timing reads one SPEF for all eight partitions, so it cannot see
  a difference between the instances' parasitics, and it uses the memories'
  typical view at both corners.
* The four-state bench on the netlists uses models from the Liberty
  functions, which are more optimistic about X than a library's own models.
* The BIST bench plants one stuck bit. It does not try every macro or both
  stuck values by default, although plusargs can.
