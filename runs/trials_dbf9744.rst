Slew repair by driver sizing, and trial 17d
==========================================

Work beside run 18 (``make signoff`` at ef93a7a), on run 17's routed top
(85bf8d1, /var/cache/rel3 clone) and its sign-off extraction.

Why the ECO left the slew pins
------------------------------

Run 17's top, signed off for timing alone, had 35 pins over the 320 ps slew
limit at SS, the same in every mode::

  u_register_bus/_1321_/Y                 0.320000    0.393862   -0.073862 (VIOLATED)
  u_register_bus/forward_request[0][6]$_SDFF_PN0_/D    0.320000    0.391805   -0.071805 (VIOLATED)
  u_receive/group_enable[3][0]$_DFF_P_/D    0.320000    0.385429   -0.065429 (VIOLATED)
  u_receive/_4818_/Y                      0.320000    0.380423   -0.060423 (VIOLATED)
  u_broadcast/_1190_/Y                    0.320000    0.377964   -0.057964 (VIOLATED)

Most of them are the outputs of small inverters and buffers (``INVx1``,
``INVx2``, ``BUFx2``) that drive long nets from the strip into the west
column or into a partition's pins. The slew at a driver's own output is
set by its drive and the whole load of the net, so a larger cell of the
same family lowers it with the wires unchanged. ``repair_design`` in the
ECO finds these pins on the extraction, but sizes and buffers on its own
estimate of each net, which puts them under the limit; in trial 17b's
shift pass it found 21 and changed none (runs/trials_85bf8d1.rst), and a
margin on its target (trial 17c) made it buffer 178 nets, after which the
routed top was worse.

The sizing step
---------------

``slew_size.tcl`` takes the pins over the target (90% of the limit) from
the timer's own report on the annotated wires, and moves the driver of
each one drive strength up within its family, threshold voltage and pins,
for up to 8 rounds. A step stands only if the worst slew on the cell's own
nets, in and out, falls. The partitions' pins and the top's ports have no
slew limit in the views and are left out. A first version set the target
as a limit on the design and read the report back. The design limit also
gave the partitions' input pins a limit that they do not have, and the
step then chased the scan inputs of partitions 1 and 2, whose edges were
already up to 1.26 ns, until they were the largest buffers of their kind;
that version was not kept.

Run on run 17's final database with sign-off's SS and FF extraction
(``6_final.odb``, slow and fast corners)::

  CHAMOIS slew size: 35 pins over the limit before
  CHAMOIS slew size: 66 cells resized, 2 pins over 288 after
  CHAMOIS slew size: left u_register_bus/_1631_/B2 at 312.3170: still over after 8 rounds
  CHAMOIS slew size: left u_register_bus/_1632_/B2 at 302.4911: driven by the block u_chain7
  worst slack min -7.20
  worst slack max 0.00

63 cells were resized in the first round, 2 in the second and 1 in the
third. No pin stayed over the 320 ps limit, and the worst hold (-7.2 ps at
FF, run 17's own figure) and setup slack did not move. The two pins left
over the target (both under the limit) are on read-data nets that
partition 7 drives (``cfg_rdata[225]`` and ``[226]``), which the top cannot
size. The step gives its reason for one pin of each driver only, so the
first of the two lines says "still over" for the second of them.

The step runs in both ECO passes of the top (``CHAMOIS_ECO_SLEW_SIZE =
90``) after ``repair_design`` and before the setup and hold repairs, and
make signoff now runs eco-top between the top's route and its finishing
step (ef93a7a).

Trial 17d: eco-top at ef93a7a on run 17's routed top
----------------------------------------------------

eco-top of ef93a7a (constraints read after the parasitics, the shift pass
on the fastest wire, the sizing step, no slew margin) on a copy of run 17's
routed top and partition views, 4 threads, beside run 18. The functional
pass::

  CHAMOIS eco_before: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -7.2 ps
  [INFO RSZ-0034] Found 29 slew violations.
  [INFO RSZ-0039] Resized 6 instances.
  [INFO RSZ-0038] Inserted 9 buffers in 24 nets.
  CHAMOIS slew size: 17 pins over the limit before
  CHAMOIS slew size: 54 cells resized, 2 pins over 288 after
  [INFO RSZ-0046] Found 151 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 154 hold buffers.
  CHAMOIS eco: 486 nets to route again

and the shift pass, on the functional pass's placed database::

  CHAMOIS eco_shift: 493 nets without wires estimated on top of the extraction
  CHAMOIS eco_before_shift: slow setup WNS 0.0 ps TNS 0.0 ps, fast hold WNS -57.8 ps
  CHAMOIS slew size_shift: 0 pins over the limit before
  [INFO RSZ-0046] Found 106 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 172 hold buffers.
  CHAMOIS eco_shift: 331 nets to route again

The route (one session, 4 threads) took 1 h 27 min and ended with no
marker, and the ECO's after report in func read setup 0.0 ps and hold 0.0
ps. Signed off for timing alone (``signoff run signoff/chamois.toml --only
slack,clocks,electrical -j 4``)::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst hold10510/Y 0.3336 ns (at most 0.32)
  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row chamois:slack: remove the row
  PASS  clocks       24 of 24 items passed

Every setup and hold item passed, in every mode at every corner; the one
failing item is the pending row for slack, which the command asks to take
off the list.

=============================  ==================  ==================
Top, routed and extracted      Run 17 (no ECO)     Trial 17d
=============================  ==================  ==================
Setup, every mode              met                 met
Hold at FF, func               -7.2 ps (4)         +9.6 ps
Hold at SS, shift              -80.2 ps (43)       +5.4 ps
Hold at FF, shift              met                 +5.9 ps
Slew pins over 320 ps, SS      35 (393.9 ps)       1 (333.6 ps)
Port register skew, SS, clk    passed              47.2 ps (50.9)
Clock slew, TT                 passed              28.2 ps (60)
=============================  ==================  ==================

The slew pin left is ``hold10510``, a BUFx2 that the shift pass put into
the scan input of partition 2 (``scan_in[9]`` to ``u_chain2/scan_in[1]``
is also the worst shift-mode hold path). The shift pass estimates its new
nets on the fastest wire, on which the buffer's long output net looked
sharp, and its own sizing step ran before the hold repair.

The trial's first finishing step started to rebuild the top from its tree:
the results copied from run 17 kept their dates (``cp -a``), which were
older than the trial clone's sources, so ORFS's make took every stage from
``4_1_cts.odb`` on as out of date. It was stopped in the global route, the
tree step's files were copied again from run 17, and every copied file was
given run 17's order, newer than the sources, with the ECO's files after
them; ``make -n --debug=b`` then listed only the finishing steps. The ECO's
``5_route.odb`` had not been touched.

Flat timing: the partitions' input edges
----------------------------------------

Run 17's own flat timing (both netlists, each instance's SPEF) missed
setup at SS in func and capture by 36.0 ps (TNS -419.1 ps), on the top's
reset into partition 0's boundary registers through the hold buffer that
the partition puts behind its rst_n pin. The views take every input at
the edge of the BUFx2 that drove it when the partition was closed, and the
top drives rst_n through an inverter across the strip. The edges at the
partitions' rst_n pins on run 17's final database (ORFS's extraction)::

  u_chain0/rst_n 220.1 ps   INVx2 u_receive/_4848_ (with u_chain1, 201.7)
  u_chain2/rst_n 329.8 ps   INVx1 u_receive/_4849_ (with u_chain3, 343.7)
  u_chain4/rst_n 163.5 ps   INVx1 u_receive/_4899_ (with u_chain5, 165.3)
  u_chain6/rst_n 283.3 ps   INVx1 u_receive/_2623_ (with u_chain7, 289.7)

The sizing step takes pins with a target of their own
(``CHAMOIS_ECO_SLEW_PINS``, pattern and target). Its result was written as
a netlist and timed flat at SS in func with the same extraction (the
drivers' wires are unchanged, so the SPEF still holds):

=====================================  =========  ===========  ============
Sizing on run 17's final database      Resized    rst_n edges  Flat setup,
                                                               SS, func
=====================================  =========  ===========  ============
None (run 17)                          0          164 to 344   -36.0 ps
                                                               (TNS -419.1)
rst_n pins at 60 ps                    88         54 to 116    -14.4 ps
                                                               (TNS -77.0)
Every partition input at 100 ps        575        54 to 107    met
=====================================  =========  ===========  ============

Both rows include the 90% slew step. With the reset pins alone, the worst
path moved to receive data into partition 0, through the same kind of hold
buffer behind an INVx1::

  100.2 1232.6 ^ u_receive/_2953_/Y (INVx1_ASAP7_75t_R)
   72.5 1305.1 ^ u_chain0/hold14154/Y (BUFx2_ASAP7_75t_R)
  -14.4   slack (VIOLATED)

With every data input of the partitions at 100 ps, 704 pins were over the
target before and 329 after (where a larger driver gave no better edge, or
the driver was the largest of its kind), and flat setup at SS in func was
met. Hold at FF in func stayed at -7.2 ps, the top's own miss that the
ECO's hold repair takes. The other modes and capture were not timed flat
on this netlist. The top's configuration sets the 100 ps target on the
partitions' functional inputs; trial 17e routes it.


Trial 17e: the input edges routed
---------------------------------

Trial 17d's routed result (above) left one slew pin, a shift-pass hold
buffer into a partition's scan input. eco.tcl therefore sizes again after
the hold repair: the nets of the pass's new cells are estimated on the
platform's average wire for the sizing step and on the pass's own wire for
a second hold repair, which runs when the step resized anything.

The first start of trial 17e, with every partition input at 100 ps, stopped
in the functional pass's legalisation::

  CHAMOIS slew size: 17 pins over the limit and 704 over their own target before
  CHAMOIS slew size: 1926 cells resized, 326 pins over their target after
  [INFO RSZ-0032] Inserted 151 hold buffers.
  CHAMOIS eco: 314 nets of new cells, sized on the average wire
  CHAMOIS slew size_hold: 0 pins over the limit and 324 over their own target before
  CHAMOIS slew size_hold: 80 cells resized, 299 pins over their target after
  [INFO DPL-0034] Detailed placement failed on the following 20 instances:
  [ERROR DPL-0036] Detailed placement failed.

The 20 cells are the top's drivers of the partitions' scan inputs
(``place3540`` to ``place3605``), which the step had taken up to BUFx16f
and BUFx24 while the edges at those pins stayed near a nanosecond on their
long nets. The scan inputs and the scan enable are left out of the target
now: they are timed on the shift clock, and a slow edge there adds delay to
paths that the flat timing of run 17 did not find short of setup. The
trial started again with the functional inputs alone (``rst_n``, ``rx_*``,
``cfg_*``, ``txb_*``, ``adapt_*``, ``bist_start``).

Started again at 22:01 with the functional inputs alone, the functional
pass legalised and the shift pass followed::

  CHAMOIS slew size: 17 pins over the limit and 667 over their own target before
  CHAMOIS slew size: 1737 cells resized, 289 pins over their target after
  [INFO RSZ-0032] Inserted 151 hold buffers.
  CHAMOIS slew size_hold: 80 cells resized (functional pass, after the hold repair)
  CHAMOIS eco: 1644 nets to route again
  CHAMOIS slew size_shift: 10 cells resized
  [INFO RSZ-0032] Inserted 61 hold buffers.
  CHAMOIS slew size_shift_hold: 114 cells resized, 22 pins over their target after
  [INFO RSZ-0046] Found 14 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 16 hold buffers.
  CHAMOIS eco_shift: 583 nets to route again

Routed in one session with no marker (4 threads, 1 h 31 min), finished,
and signed off for timing alone::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 4 pins over; worst hold10618/Y 0.3934 ns (at most 0.32), u_register_bus/_1806_/A2 0.3772 ns (at most 0.32)
  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row chamois:slack: remove the row
  PASS  clocks       24 of 24 items passed

=============================  ==================  ==================
Top, routed and extracted      Trial 17d           Trial 17e
=============================  ==================  ==================
Cells resized by the ECO       54 + 0              1,737 + 80 + 10 + 114
Nets routed again              486 + 331           1,644 + 583
Hold, worst (SS shift)         +5.4 ps             +5.4 ps
Hold at FF, func               +9.6 ps             +7.5 ps
Slew pins over 320 ps, SS      1 (333.6 ps)        4 (393.4 ps)
Port register skew, SS, clk    47.2 ps             48.1 ps (50.9)
Clock slew, TT                 28.2 ps             28.0 ps
=============================  ==================  ==================

Setup and hold are met in every mode again. The worst slew pin is again a
BUFx2 hold buffer into ``u_chain2/scan_in[1]`` (``hold10618``, from the
shift pass's last hold repair, which ran after the sizing step and was not
sized). Most of the shift pass's 114 resized cells were its own hold
buffers on partition 7's configuration inputs, which the 100 ps target
took from BUFx2 up to BUFx16f; the further hold repair then added 16
buffers. The other three pins are on the register bus's read data from the
partitions (``u_register_bus/_1804_/Y`` and the two pins that it drives).
eco.tcl now alternates the sizing step and the hold repair up to three
times, until the sizing changes nothing; that version has no routed trial.

Flat timing of trial 17e's final netlists (both netlists, each instance's
SPEF, ``scripts/measure/flat_timing.tcl``), func at both corners::

  FAIL setup func    slow WNS     -43.7 ps  TNS      -691.4 ps
  FAIL hold  func    fast WNS      -3.7 ps  TNS        -3.7 ps

  99.1 1119.3 v u_receive/chain_rst_n[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  35.7 1155.0 ^ u_receive/_4848_/Y (INVx11_ASAP7_75t_R)
 137.8 1292.8 ^ u_chain0/hold15825/Y (BUFx2_ASAP7_75t_R)
 -43.7   slack (VIOLATED)

The reset driver is now an INVx11 (35.7 ps), but the partition's hold
buffer behind rst_n takes 137.8 ps, more than in run 17 (127 ps): routed
again, the edge at the pin is no sharper than before, whereas the probe
above had kept the old extraction of the net. Driving the partitions'
inputs harder is therefore not a fix that survives the route, and the top's
configuration no longer sets the input targets. With the view edge budget
(trial 16f, legalisation failure) and the repair on the global route's
wires (runs 13 and 14, -107.9 to -44.9 ps), this is the third attempt at
the flat-timing miss; it stays listed with run 17's -36.0 ps. The other
sessions of the same netlists::

  FAIL setup capture slow WNS     -43.7 ps  TNS      -691.4 ps
  FAIL hold  capture fast WNS      -3.7 ps  TNS        -3.7 ps
  ok   setup shift   slow WNS       0.0 ps  TNS         0.0 ps
  ok   hold  shift   slow WNS       8.1 ps  TNS         0.0 ps

The kernel's out-of-memory killer stopped the shift-mode session at FF
after it had read its netlists (``Killed process ... (sta)``, 10.5 GB,
beside run 18's route and a CI trial); it was not run again, so shift mode
at FF has no flat figure on these netlists.

Why the hold buffer's slew survives
-----------------------------------

``hold10618`` sits at (98.1, 70.5) um, in the channel between partitions 0
and 1, halfway along the scan input's path from its repeater in the west
column (``wire2742``, BUFx16f at x = 6.4 um) to partition 2's pin at about
x = 263.7 um near the south edge, about 220 um of Manhattan distance that
the route can only take through the channels and the strip. The average
wire of the sizing step's estimate does not see that detour, and the
buffer stayed a BUFx2.

The alternating version of the sizing and the hold repair was run on trial
17e's functional pass as a shift pass alone (repair only, no route)::

  CHAMOIS slew size_shift_hold1: 114 cells resized, 22 pins over their target after
  [INFO RSZ-0032] Inserted 16 hold buffers.
  CHAMOIS slew size_shift_hold2: 2 cells resized, 14 pins over their target after
  CHAMOIS slew size_shift_hold3: 1 cells resized, 14 pins over their target after
  [INFO RSZ-0046] Found 1 endpoints with hold violations.

It ends within its three rounds, but none of its rounds sized the buffer
into ``u_chain2/scan_in[1]``, for the reason above.

Three more repair-only runs of that shift pass followed (no route):

- On the slowest routing layer's wire (46.2 ohm and 0.189 fF a micron,
  ``chamois_fastest_wire slowest``) in place of the average, the first
  round still resized one cell. Two faults of the step showed: it took its
  target from the pins already over the limit, so a pass with none over it
  had no 90% target at all, and the timer kept the old delays of nets that
  were estimated again. The step now takes the limit from the timer
  (``sta::max_slew_check_limit``), and eco.tcl renews the delays after each
  such estimate (``sta::delays_invalid``).
- With both fixed, the first round resized 156 cells, and the rounds
  ended with 1 pin over the limit::

    CHAMOIS slew size_shift_hold1: 1 pins over the limit and 52 over their own target before
    CHAMOIS slew size_shift_hold1: 156 cells resized, 28 pins over their target after
    CHAMOIS slew size_shift_hold1: left hold10618/A at 352.5003: BUFx24_ASAP7_75t_R wire2742 is the largest of its kind

  The pin left is the buffer's input: on this wire the 149 um (Manhattan) from
  the scan input's repeater in the west column to the buffer is too long
  for any driver, and the buffer itself stayed a BUFx2. The path needs another
  buffer, or the hold buffer nearer the partition's pin, not a larger
  cell.

The alternation therefore stays in eco.tcl behind ``CHAMOIS_ECO_HOLD_SIZE``,
which the top does not set, and the next whole run takes trial 17d's ECO.
