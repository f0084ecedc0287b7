Chip integration
================

The block is delivered as the top level ``chamois``: eight copies of the
partition ``chamois_chain`` in one row, a south strip and a west column, on a
die of 709.56 x 355.05 um (Implementation flow, Top floorplan). A chip places
it whole, puts bumps over it on the grid below and meets its signal pins on
the west and south edges. A chip that places the partitions itself takes
``chamois_chain`` (81.648 x 341.010 um, every port on its south edge) and
must then provide what the top provides (see Partition alone).

Run numbers are those of the table of runs. Figures marked (est.) are
estimates, because they rest on the memories' typical-only models with their
estimated power, or on the partition's timing abstract.


Power
-----

Bumps
~~~~~

The block takes its supply only from bumps over the top. They stand on a
50 um grid of 14 columns by 7 rows from (25.5, 36.5) um in die coordinates,
with 16 um pads. VDD takes the sites whose column and row numbers add up to
an even number and VSS the others, so each rail has 49 bumps and the nearest
bumps of one rail are 71 um apart (Power and IR drop, Sources).

==============  ==========================  ===============  ===============
Rows            Centre y (um)               VDD columns      VSS columns
==============  ==========================  ===============  ===============
0, 2, 4, 6      36.5, 136.5, 236.5, 336.5   0, 2, ... 12     1, 3, ... 13
1, 3, 5         86.5, 186.5, 286.5          1, 3, ... 13     0, 2, ... 12
==============  ==========================  ===============  ===============

Column c is centred at x = 25.5 + 50c um, from 25.5 to 675.5 um. Under each
column lie one VSS strap on M9, centred 3.2 um west of the bump centre, and
one VDD strap centred 1.6 um east of it, and the pad covers both.

Sign-off feeds the top at ideal supply through five points on the centre
line of the bump's own strap, one strap width (3.2 um) apart, which is 245
points a rail. These points are generated from the partition's size and the
top's grid, and must be written again whenever the partition changes size.

Grid
~~~~

The top meets the partitions' M6 supply pins from M7 and feeds everything
from an M8/M9 mesh (Implementation flow, Power). Offsets count from the core
edge, which lies 1.08 um inside the die.

=====  =========  ==========  ============  ==========  ===========  ==============================
Layer  Direction  Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Use
=====  =========  ==========  ============  ==========  ===========  ==============================
M6     H          0.288       0.096         5.4         0.513        partition supply pins
M7     V          0.544       0.576         10.944      8.872        a pair over every partition's
                                                                     centre
M8     H          1.5         1.0           5.0         2.0          mesh
M9     V          3.2         1.6           50.0        21.22        one pair per bump column,
                                                                     VSS first
=====  =========  ==========  ============  ==========  ===========  ==============================

Signals use M2 to M7 at the top and M2 to M6 in the partition. M8 and M9
carry supply only.

Current
~~~~~~~

Power is measured at the typical corner (0.7 V), so each rail carries the
power divided by 0.7 V. In the ``func`` workload all eight chains cancel and
adapt, and the ``shift`` workload shifts random data on the four shift clocks
(Power and IR drop, Workloads).

==========  =====================  ==========  =========  ======================
Workload    Part                   Power       Current    Source
                                   (mW)        a rail
                                               (mA)
==========  =====================  ==========  =========  ======================
func        each partition         76.7        110        run 13 (est.)
func        the top's own cells    8.8         13         run 13 (est.)
func        whole block            622.6       889        run 13 (est.)
shift       each partition         27.2        38.9       run 13 (est.)
shift       the top's own cells    4.4         6.3        run 13 (est.)
shift       whole block            222.2       317        run 13 (est.)
==========  =====================  ==========  =========  ======================

The block's func current is 18.2 mA a bump on average. The specification's
drop limit applies at 1.25 times the workload's power, which in func is
778 mW, or 1.11 A a rail (est.).

The memories have no power model of their own. Each counts with its Liberty
power plus a fixed estimate (Power and IR drop, Memories and partitions), so
every figure above is an estimate. The top's own power in each workload is
its run's total less the eight partitions at their own run's figure (76.72
and 27.22 mW); the top's runs count the partitions from their own power
runs on their GDS.

IR drop
~~~~~~~

The drop of the two levels adds up, so the specification splits its budget
between them. Each level is measured on its own, statically, with ideal
supplies at its feed points.

===========  =====================  ==========================  ==========================
Level        Limit, fed at          func, run 13 (est.)         shift, run 13 (est.)
===========  =====================  ==========================  ==========================
partition    0.4% (2.8 mV), its     0.318% VDD at               0.116% VDD and VSS at
             M6 supply pins         ``u_weight0``, 0.306% VSS   ``u_history``
                                    at ``u_weight1``
top          2.0% (14 mV), the      1.632% VDD and 1.574% VSS   0.757% VDD, 0.943% VSS,
             bump footprints        in the strip at x = 154 um  partitions counted
===========  =====================  ==========================  ==========================

Both levels run on the grids of c41ad98, signed off on routed layouts since
run 12.

The two limits add up to 2.4% (16.8 mV) at the workload's power. A static
drop grows in proportion to the current, so this is the specification's 3%
at 1.25 times that power. That budget ends at the bump footprints, so the
whole drop above them (bumps, package, board and regulator) must come out of
the chip's own supply budget, and the block leaves the chip no share of its
3%. Note that only the static drop is measured. The dynamic drop has not
been analysed at either level.


Clocks
------

==================  ================================  ===============================
Clock               Period                            Use
==================  ================================  ===============================
``clk``             1.0172 ns (983.04 MHz)            core and partitions,
                                                      free-running in every mode
``reg_clk``         8.138 ns (122.88 MHz),            register port, free-running
                    asynchronous to ``clk``           in every mode
``shift_clk[3:0]``  5.0 ns, rising at 0, 1.25, 2.5    scan shift only, low at every
                    and 3.75 ns                       other time
==================  ================================  ===============================

Inside the top, clock muxes pick the clock of each group. In func they pass
``clk`` and ``reg_clk``. In capture the two capture controllers pass exactly
two pulses of each, and in shift each group takes its shift clock (see
Test). ``clk`` and ``reg_clk`` must keep running in shift mode, because the
scan-mode bit, the reset synchronisers and the capture controllers run on
them.

``reg_clk`` has no phase or frequency relation to ``clk``. The register port
hands its request and acknowledge through two-flop synchronisers and holds
its data still around them, so the constraints give the crossing data a
bound of one ``clk`` cycle and no hold check. Timing is signed off with
``reg_clk`` at 8.138 ns, which is therefore its shortest period.

Latency and skew
~~~~~~~~~~~~~~~~

Both levels count their port budgets from the mean clock arrival at their
own registers, not from the clock pin (Implementation flow, Constraints). A
Liberty view takes the clock at the clock pin, so a chip that times the
block through it finds these insertion delays inside the arcs. A chip that
balances its own tree against the block must reach the block's clock pin
earlier than its own registers by about that mean arrival.

Port skew is the widest distance of a port register from the mean arrival of
its clock, and its limit is 5% of the period:

====================  ================  =================
Level, clock          Mode              Skew limit (ps)
====================  ================  =================
partition, ``clk``    func, capture     50.9
partition, ``clk``    shift             250
top, ``clk``          func, capture     50.9
top, ``reg_clk``      func, capture     406.9
top, ``shift_clk1``   shift             250
top, ``shift_clk3``   shift             250
====================  ================  =================

Run 25 at the partition (sign-off report, current RTL, ``SIGNOFF PASS``)
gives the mean ``clk`` arrival at its registers as 306.0 ps at SS, 231.0
ps at TT and 188.3 ps at FF, a port skew of 21.0 ps, a clock skew at its
registers of 36.6 ps and a clock slew of 40.8 ps, and passed 15 of 15
clock items. At the top, run 25's sign-off (current RTL) passed 22 of
24 clock items, the clock slew limit of 60 ps at TT among them, and failed
port skew in func and capture at SS: 58.1 ps on one of 582 port registers,
``u_test_control/settle[3]`` (limit 50.9 ps; signoff/pending).
``shift_clk0`` and ``shift_clk2`` reach no register of the top, so their
scan ports count from the clock pins of partitions 0, 2, 4 and 6.

Both levels assume 30 ps of setup and 8 ps of hold uncertainty on every
clock. Jitter of the chip's clocks beyond that is not covered.


Resets
------

Both resets are active low, and the chip may assert and release them
without regard to the clocks. Every register inside takes them synchronously,
after a two-flop synchroniser in its own domain (specification, Resets), so
both clocks must run while a reset is low.

===============  =============================  =============================================
Reset            Minimum low                    Clears
===============  =============================  =============================================
``rst_n``        16 ``clk`` cycles              the core domain, every partition, the core side
                                                of the register port and TEST[0], then starts
                                                a full clear of every chain
``reg_rst_n``    4 ``reg_clk`` cycles and       the ``reg_clk`` side of the register port
                 3 ``clk`` cycles
===============  =============================  =============================================

At power-up both resets are asserted together with both clocks running, and
each is released once its minimum has passed, in either order. The bench's
``reset_min`` run does this from a random start at exactly the minimum
lengths (Top-level testbench, Runs). The partitions take the core reset four
``clk`` cycles after the pin, through the synchroniser, the strip's register
and one register for each pair of partitions.

``rst_n`` alone does the following:

* It puts every register at its reset value (CONTROL enables adaptation on
  all chains, each chain has m = 6, DELTA 0.125 and every delay 2) and
  clears TEST[0], so it also ends scan mode.
* It drops samples that arrive while it is low, passes samples through
  (``cancel_data`` equal to ``rx_data``) during the full clear of at most
  128 cycles, and restarts FRAME and the swap counters.
* It holds a register access that is in flight unacknowledged and completes
  it after the reset.

The first frame starts with the first sample after every chain has ended its
clear, and STATUS[0] then reads 1.

``reg_rst_n`` alone finishes an access in flight whole or not at all. It
masks ``reg_ack`` at once, directly from the pin, and a new access may start
in the first ``reg_clk`` cycle after the release. The core, the chains, the
registers and TEST[0] keep their state.


Port budgets
------------

An input delay of 0 to 460 ps lets the chip's launching register and wiring
take up to 460 ps after the clock edge, as it arrives on average at the
block's port registers, and lets the input change right at that edge. An
output delay of 410 ps is what the chip keeps for the path from the pin into
its capturing register, and the minimum of 0 means that the chip needs no
hold time after the edge. The constraints assume a ``BUFx4_ASAP7_75t_L`` on
every input and 4 fF on every output.

=============  ============================  ===========================  ===========================
Group          Ports                         func, capture (ps)           shift (ps)
=============  ============================  ===========================  ===========================
sample in      ``tx_*``, ``rx_*``            0 to 460, ``clk``            0 to 2000, ``shift_clk1``
sample out     ``cancel_*``                  0 to 410, ``clk``            0 to 2000, ``shift_clk1``
register in    ``reg_req``, ``reg_write``,   0 to 4000, ``reg_clk``       0 to 2000, ``shift_clk3``
               ``reg_addr``, ``reg_wdata``
register out   ``reg_ack``, ``reg_rdata``    0 to 4000, ``reg_clk``       0 to 2000, ``shift_clk3``
scan in        ``scan_in``                   0 to 460, ``clk``, two       0 to 2000, the shift clock
                                             cycles                       of the chain's first flop
scan out       ``scan_out``                  0 to 410, ``clk``, two       0 to 2000, the shift clock
                                             cycles                       of the chain's last flop
scan enable    ``scan_enable``               held at 0                    0 to 2000, ``shift_clk3``,
                                                                          two cycles
resets         ``rst_n``, ``reg_rst_n``      at most 1017.2 to any        as in func
                                             register, no hold check
=============  ============================  ===========================  ===========================

Each budget counts from the clock named beside it, and "two cycles" marks a
multicycle path of two cycles of that clock. ``reg_rst_n`` also reaches
``reg_ack`` directly, within 8138 ps. The partition's budgets are in
Partition alone.


Test
----

Scan mode
~~~~~~~~~

Scan test starts with a write of 1 to TEST[0] (address 0x014) after both
resets. Once it is set, writes to TEST are ignored and only ``rst_n`` clears
it, so no pattern can leave scan mode. With TEST[0] set, ``reg_clk`` reaches
the register port only as capture pulses. The write that sets TEST[0] and
every later access therefore complete only with capture bursts. The bench
gives them bursts of ``scan_enable`` high for 2 ``reg_clk`` cycles and then
low for 13 (Top-level testbench, Runs, ``scan``).

The scan-mode bit and its copy on ``reg_clk``, the two reset synchronisers
on the free clocks and the two capture controllers stay off the chains (23
flops in run 11's chain check), because they must keep running during the
shift. Scan test ends with both resets, which clear TEST[0] and what the
shift left in the control state.

Shift and capture
~~~~~~~~~~~~~~~~~

The tester changes ``scan_enable`` only in a cycle without shift pulses and
leaves two empty shift cycles around every change, the first of which holds
the change. The clock muxes then switch while both their inputs are low. In
shift, each chain's input is changed at the falling edge of the shift clock
of its first flop, and its output is read at the falling edge of the shift
clock of its last flop. These are one clock for every chain but chain 32, so
``scan_in[32]`` is driven at the fall of ``shift_clk[3]`` and ``scan_out[32]``
is read at the fall of ``shift_clk[1]``.

===================  =========  ======================================  ===========================
Shift clock          Rises at   Drives                                  ``scan_in``, ``scan_out``
                                                                        bits
===================  =========  ======================================  ===========================
``shift_clk[0]``     0 ns       partitions 0 and 4                      0 to 3, 16 to 19
``shift_clk[1]``     1.25 ns    partitions 1 and 5, the top's strip     4 to 7, 20 to 23,
                                tree                                    ``scan_out[32]``
``shift_clk[2]``     2.5 ns     partitions 2 and 6                      8 to 11, 24 to 27
``shift_clk[3]``     3.75 ns    partitions 3 and 7, the top's core and  12 to 15, 28 to 31, 33,
                                register trees                          ``scan_in[32]``
===================  =========  ======================================  ===========================

Bit 4c + k is chain k of partition c.

After ``scan_enable`` falls, each capture controller synchronises and counts
the fall (8 cycles of its clock) and then passes exactly two pulses, of
``clk`` to the strip, the column and every partition, and of ``reg_clk`` to
the register port. ``scan_enable`` must stay low until the ``reg_clk``
pulses have passed, as the bench's bursts do. Run 11's shift simulation of both final
netlists found two capture pulses at every partition's clock pin.

The scan flops shift through an inverting path, so a chain of odd length
delivers its input inverted. The chains of the current RTL, as the own
chain check and the shift simulation on run 25's final databases of both
levels confirmed them:

=====================  ==========  ======================  ================  =======  ========  ================================
Chain                  Bits        Input clock             Output clock      Flops    Output    Lockup
=====================  ==========  ======================  ================  =======  ========  ================================
partition chain 0      4c          ``shift_clk[c mod 4]``  the same          3,318    as input  none
partition chains 1-3   4c+1 to     ``shift_clk[c mod 4]``  the same          3,319    inverted  none
                       4c+3
top chain 32           32          ``shift_clk[3]``        ``shift_clk[1]``  1,799    inverted  ``DHLx1`` after flop 167, core
                                                                                                tree to strip tree
top chain 33           33          ``shift_clk[3]``        ``shift_clk[3]``  1,799    inverted  ``DLLx1`` after flop 1,719, core
                                                                                                tree to register tree
=====================  ==========  ======================  ================  =======  ========  ================================

The ``DHLx1`` of chain 32 is transparent while ``shift_clk[3]`` is high and
the ``DLLx1`` of chain 33 while it is low (Scan, Lockups). Every chain ends
on a flop that the reset sets, so ``scan_out`` is known as soon as the resets
end. A full load of the longest chain takes 3,319 shift cycles, 16.6 us at
5 ns. The lengths are 45.8% apart, against the specification's 10% (Scan,
Lengths).

Memory BIST
~~~~~~~~~~~

BIST tests the six memories of every partition with March C-, on a solid
and then a checkerboard background. During the test each chain passes its
receive samples through and does not adapt, and a full clear follows.
From the cycle in which the core performs the write of BIST_START, STATUS[2]
stays set for 1,549 ``clk`` cycles, and the full clear after it ends within
128 more. The gate-level BIST check reads both ended 1,727 ``clk`` cycles after
its write of BIST_START was acknowledged, its polls included (Measurements,
Results).

=================  ==================  ====================================================
Register           Address             Bits
=================  ==================  ====================================================
CONTROL            0x004               [8] BIST_START: a write of 1 starts BIST in every
                                       partition, ignored while BIST runs, reads 0
STATUS             0x008               [2] BIST busy, [3] BIST done, [4] BIST pass, all
                                       48 memories
chain STATUS       base + 0x10         [1] BIST busy, [2] BIST done
chain BIST         base + 0x14         [5:0] fail and [13:8] done per memory (history,
                                       factor 0 to 2, weight 0 and 1), 0x3F00 when all
                                       pass
BIST_ADDR0 to 5    base + 0x18 + 4m    first failing address of memory m
=================  ==================  ====================================================

The base of chain c is 0x100 * (c + 1). A tester starts BIST, polls STATUS
until bit 3 is set and reads bit 4. Run 11 passed BIST on the final netlists
of both levels for all 48 memories, then found the planted stuck bit at
chain 6, memory 3, word 45.


Partition alone
---------------

A chip that places ``chamois_chain`` itself takes on the following from
the top:

* The chip drives every input from a register and takes every output into
  a register. It keeps 250 ps of each ``clk`` cycle and 2.5 ns of each shift
  cycle for that, and the partition keeps the rest (767 ps in func and
  capture). Delays count from the mean clock arrival at the partition's
  registers, 306 ps after its ``clk`` pin at SS in run 11. The constraints
  assume a ``BUFx2_ASAP7_75t_L`` on every input and 2 fF on every output.
* ``clk`` comes through a clock mux that passes the core clock, its capture
  pulses or one shift clock, and switches only while both inputs are low.
* ``rst_n`` is a synchronous reset on ``clk``, timed like the other inputs.
* The partition's views are written with ``scan_enable`` held at 0, so they
  carry no timing for it. The chip must bound its paths into the partition
  itself, within 2.5 ns in shift.
* The commands on ``adapt_*`` follow the frame schedule of the top's
  scheduler (specification, Frames and throughput), and the transmit beats
  of a sample reach the partition within 12 cycles of its ``rx_valid``
  (interface specification, Partition ports).
* Its supply pins are its M6 straps, 64 shapes on each net in run 11, which
  the chip must join from M7 with a strap pair over the partition's centre,
  where sign-off draws its current. The partition's limit of 0.4% is
  measured from those pins.
* The partition routes signals up to M6, and its abstract obstructs every M6
  wire between two vias. The chip may route over it on M6 only outside the
  obstructions, and on M7 and above.

The pins lie on M5 in five groups from west to east: samples, clock,
control, register and scan (Implementation flow, Pins).


Views
-----

``make signoff`` builds the hand-off views of both levels from their final
databases in its views row, and ``make views`` builds them again from the
same databases. Each view is read back against its database by ``make
check-views``. The views are written to ``build/views/<level>/`` as
``<level>.gds``, ``<level>.lef``, ``<level>_slow.lib`` (and ``_typical``,
``_fast``), ``<level>.v`` and ``<level>_physical.v``, ``<level>_slow.spef``
(and ``_typical``, ``_fast``), ``<level>_func.sdc`` (and ``_capture``,
``_shift``) and ``<level>_pins.csv``. Netlists, GDS and SPEF are never
committed. The two pin-order files are also kept under doc/, generated by
scripts/pin_order.tcl and held to the layout by sign-off.

==========================  =====================  ====================================================
View                        Written for            Notes
==========================  =====================  ====================================================
GDS                         each level             the flow's final layout
LEF abstract                each level             pins and obstructions
Liberty                     SS, TT, FF             timing abstract, each corner in a session of its
                                                   own and from constraints without a driving
                                                   cell (est.)
Verilog netlist             with and without       the final netlist
                            physical cells
SPEF                        slow, typical, fast    extracted from the final layout
SDC                         func, capture, shift   the constraints as the tools read them
Pin order                   each level             every port with its edge, its order from the west
                                                   or south end, its position and its layer
==========================  =====================  ====================================================

Note that the memories are the kit's abstract models (``fakeram7_64x256``,
``fakeregfile_128x64`` and ``fakeram_32x46``). They have a typical Liberty
view only, which the other corners derate by 10%, and no layout, so the GDS
holds them as empty cells. Every Liberty view is therefore an estimate, and
the top's rests on the partition's as well.


Open items
----------

The RTL has changed since release 1.0 to mend six faults (design review,
rows 21 to 26). Run 25 laid out the current RTL at both levels: its
partition is signed off (``SIGNOFF PASS``), and its top is not: the top's
sign-off fails slack, clocks and electrical (README, "Status";
signoff/pending). The views of release 1.0 are those of the previous RTL,
and a chip must not take them with the current RTL's behaviour in mind.

Every item that sign-off found open in release 1.0 (run 14) is below with
its figure; the project's pending list, which sign-off reads, holds those
still open on main:

=========================  ================================================================  ==============
Key                        Item                                                              Runs
=========================  ================================================================  ==============
``chamois:slack``          Top hold -10.7 ps at FF on 48 endpoints (transmit data into the   14
                           strip's input registers), -6.8 ps at SS on 1, and in shift mode
                           -26.4 ps at FF on 24 and -65.3 ps at SS on 3 (the top's scan
                           inputs into partition 0), without a top ECO. Setup is met.
``chamois:clocks``         Port register skew 98.1 ps at SS in func and capture (limit 50.9  14
                           ps), clock slew 127.5 ps at TT on 7 strip flops behind a wire
                           buffer of the tree builder (limit 60 ps). Off the pending list
                           on main from 14cc221: two routed trials of the top (16b, 16d),
                           timed alone, pass the clocks check (port skew 41.3 ps, clock
                           slew 28.4 ps in 16d), and so do the whole runs 18 and 20.
``chamois:electrical``     43 pins over the 320 ps slew limit at SS, worst 494.3 ps on the   14
                           register port's scan-enable pins.
``timing``                 Flat timing of both netlists: setup -44.9 ps at SS on the top's   14
                           reset into partition 0, which the sign-off, timed by the
                           partition's Liberty view, gives as met; hold -11.9 ps at FF.
``chains``                 Chain lengths across the levels: 3,318 to 3,319 flops in the      13, 14
                           partitions, 1,789 and 1,790 at the top.
=========================  ================================================================  ==============

The partition has no open item: it is signed off in runs 13 and 14, also
under the release bars.

Also open, outside that list:

* The chain lengths miss the specification's 10% across the two levels. In
  run 25 the partitions' chains hold 3,318 to 3,319 flops and the top's two
  1,799 each (45.8% apart; own chain check on the final databases), and the top would need at least 5,976 scan
  flops, against its 3,598, to come within 10% of them.
* Run 11's top shift run counted the partitions with no power. From f02d662
  the partition's shift run reads its GDS, and the top's shift run counts
  their power: 222.2 mW and 0.943% (run 13).
* Release 1.0 is 58c2f35 (run 14, runs/, "Run 14"). Under the release
  bars the partition passes and the top fails on the three open items
  above (``chamois:slack``, ``chamois:clocks``, ``chamois:electrical``);
  the views of release 1.0 are those of run 14's final databases.
* The top drove the partitions' data inputs with edges of up to 1.26 ns
  at SS in run 14 (154 ps at the median), which the partition's release
  1.0 views neither limit nor time: their constraint arcs are taken at a
  sharp input edge, and they carry no max_transition. A chip that uses the
  partition's views alone must keep its input edges sharp or time the
  partition flat. An input edge budget for the views is written and
  switched off (flow notes, "Partition input edges").
* The memories have no layout and no slow or fast model. The chip must
  bring real memories before the layout can be released, and timing and
  power must be taken again with their models.
