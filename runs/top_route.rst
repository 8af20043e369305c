Top routed to GDS, runs top-route-1 to top-route-8
==================================================

Runs top-route-1 to top-route-C were trials outside the flow's build
folder, each from synthesis to extraction, on the bank's earlier routed
layout (bank-route-1). Runs top-route-final and top-route-8 are the
flow's own runs on the bank's final layout (bank-route-2, with the
half-pitch straps); top-route-8 is the one signed off. All ran
on four to eight threads, and each took 10 to 25 minutes.

Scan out
--------

The first routed trial kept the old stitch, where each chain ended on its
bank's ``scan_out``. The bank's own clock to ``scan_out`` is about 505 ps,
and the wire to the west edge added 270 ps, against the 500 ps output
budget of the func mode (-101 ps at global route). Each chain now comes
back from its bank through the odd stripes of its lane in the first zone,
and ``scan_out`` leaves a top cell beside the ports. Scan shift through all
16 chains passed on that placement, and the ``scan_out`` paths left the
failing list.

RTL changes
-----------

The routed trials then failed on causes in the RTL, each fixed in its own
commit with the run that showed it:

- bank ``fill_ready`` into ``l2_fill_ready`` through nine gates: the fill
  port prepares both next states and ``fill_ready`` only selects;
- bank responses through the gather chain into the response FIFO's head
  and entries (-88.6 ps at global route): a gather register at the chain's
  west end, the spare cycle that the plan holds for it (hit latency 7),
  with one more credit and FIFO entry a port;
- ``lsu*_rsp_ready`` into the FIFO entries' clock gates (-91 ps): every
  arrival is written to the free entry, whatever the ready;
- ``lsu*_req_valid`` into the LSU port's clock gates (-31 ps): a free head
  or skid entry loads whatever the port shows.

Layout changes
--------------

- The fill bus lost 115 ps in each BUFx4 column tap that drives a column's
  two banks. Taps are now BUFx6f (LVT).
- The 2,090 gather registers formed a block in the band beside the first
  column. They now follow their loads, the FIFOs.
- Every trial after the gather register left one or two tracks of
  overflow on 60 to 190 gcell edges in the band beside the first column's
  east half, where the FIFOs' read muxes and the last gather stage meet the
  band's through traffic, and every one routed in detail with no
  violations. A taller band, padding on the FIFO cells and a fence in the
  west strip did not lower it (table below), and a partial blockage over
  the spot stopped legalization on the taps beneath it. Global route now
  holds back 20% of the tracks for detailed routing instead of 25%.
- An ECO stage repairs the last setup and hold misses on the extracted
  routed layout (``flow/top/eco.tcl``). In top-route-B it took setup from
  -2.8 to +0.5 ps and hold at FF from -1.4 to +9.6 ps, routing the touched
  nets again in about a minute with no violations.

======================  ==========  ==============  ===============  ============  ============
run                     commit      change          overflow after   routed setup  routed hold
                                                    repair (tracks)  SS (ps)       FF (ps)
======================  ==========  ==============  ===============  ============  ============
top-route-1             39b5a3b     scan return     1                -33.3         +6.7
top-route-2             0f52a04     RTL: fill       179              -77.8         +6.1
                                    port, gather
                                    register
top-route-3             f3cebfa     RTL: FIFO       148              -35.3         +4.8
                                    entry gates
top-route-4             52c2803     taps, gather    93               -31.4         +8.5
                                    registers
top-route-5             (trial)     fence in the    130,679          stopped       stopped
                                    west strip
top-route-6             (trial)     RTL: LSU port;  188              -20.7         -1.6
                                    FIFO padding
top-route-A             (trial)     band at 50%     166              -1.8          +1.6
                                    (+15 um)
top-route-B             (trial)     20% held back   69               -2.8          -1.4
top-route-B + ECO       (trial)     ECO stage                        +0.5          +9.6
top-route-7             c87aed1     flow's run,     142              +1.8          +8.5
                                    with ECO
top-route-final         bc7f4c2     port buffers,   70               -4.4          +9.3
                                    scan_en tree,
                                    with ECO
top-route-8 (trial)     4d60451     shift-mode      125              -18.6         +12.3
                                    repair with
                                    hold
top-route-8 (trial)     4d60451     shift-mode      101              -0.6          +7.4
                                    slew only
top-route-8             6a0cde5     SLVT swap of    101              +8.4          +7.4
                                    head clock
                                    gates in ECO
======================  ==========  ==============  ===============  ============  ============

The trials after top-route-4 ran on 52c2803 with the LSU port change of
1d9f591. Figures are the flow's own, extracted with the platform's rules.

The final run
-------------

Run top-route-7 was the flow's first run on the bank's final layout. Its
sign-off run failed electrical: 291 scan-enable pins over the slew limit
(0.505 ns at SS against 0.32), since the mission mode holds ``scan_en`` at
0 and no repair had seen its net, and 408 ports met logic with no buffer
between. Placement now buffers every port and builds the scan-enable tree
under ``repair_design -case_ports``, as the bank's flow does. That run,
top-route-final, is on the die of 602.64 x 539.46 um (325,100 um2):
44.5 um west strip, 153.9 um band, 10.8 um channels. Its layout is in
``doc/images/l1d_routed.png`` and its congestion map in
``doc/images/l1d_groute_congestion.svg``.

::

  OVERFLOW after repair: 70 tracks on 68 gcell edges
  TIMING after repair SS: setup WNS -15.3 ps, TNS -97.6 ps; hold WNS 34.9 ps, TNS 0.0 ps
  ROUTE 0 router violations
  TIMING routed SS: setup WNS -6.3 ps, TNS -7.5 ps; hold WNS 35.4 ps, TNS 0.0 ps
  ECO 1235 cells added, 3975 nets touched, 1513 wires removed
  ROUTE ECO 0 router violations
  CLOCK SS banks: pin skew 12.9 ps (limit 20.0), bank registers at 525.4 ps (pins 304.7 + 220.7),
    top registers at 527.1 ps, difference -1.7 ps
  TIMING routed SS: setup WNS -4.4 ps, TNS -4.7 ps; hold WNS 35.5 ps, TNS 0.0 ps
  TIMING routed FF: setup WNS 134.5 ps, TNS 0.0 ps; hold WNS 9.3 ps, TNS 0.0 ps

The port buffers cost the LSU inputs their last picoseconds: after the
ECO the worst path runs from ``lsu0_rsp_ready`` to the response FIFO's
head clock gate (-4.4 ps), and the LSU write data paths sit at 0 to
+0.3 ps. The ECO's setup repair stopped there (RSZ-0062).

The route went ahead with 70 tracks over the reduced capacity, since
every earlier trial with the same spot had routed clean in detail, and
this one did too. It is listed as a weakness in the README: no global
route of the top since the gather register was free of overflow.

Flat timing
-----------

``make flat-timing`` timed both levels' final netlists of top-route-final
flat, with the top's SPEF and one bank SPEF for each of the eight
instances, under the func constraints, one corner a session. Setup WNS
+19.0 ps at SS, hold +19.7 ps at SS and +6.4 ps at FF; three unannotated
drivers at the top (the three unread fill PA inputs), none in the banks.
The worst setup path is the one that the flow reports at -4.4 ps, from
``lsu0_rsp_ready`` to the FIFO head's clock gate. Flat, the port budgets
count from the mean arrival of every register, the banks' included, and
the banks' registers come about 20 ps before the top's, so the inputs
arrive that much earlier.

=========  ========  =========  =======  ========  ===========  ================
position   setup in  setup out  hold in  hold out  bank clk     bank registers
           (ps)      (ps)       (ps)     (ps)      pin SS (ps)  mean SS (ps)
=========  ========  =========  =======  ========  ===========  ================
u_bank0    90.8      112.1      91.3     42.7      312.4        514.2
u_bank1    104.7     103.0      90.9     41.9      311.1        513.3
u_bank2    125.7     118.9      107.0    38.3      301.1        503.0
u_bank3    117.5     124.5      119.4    28.5      299.4        501.1
u_bank4    82.9      110.7      108.6    31.1      299.4        501.1
u_bank5    79.8      107.9      100.7    32.3      307.1        509.0
u_bank6    62.3      82.8       96.1     40.4      306.2        508.4
u_bank7    75.7      82.1       87.1     32.4      308.1        510.1
=========  ========  =========  =======  ========  ===========  ================

Hold is the FF corner's. The top's registers average 527.1 ps at SS. The
bank's registers land about 202 ps after its clock pin when the top
drives it, not the 220.7 ps of its own report, whose clock port is driven
by the SDC's BUFx4. The tree builder balances the bank pins by the view's
clock-tree path, so the bank registers come some 17 to 26 ps before the
top's. Every position keeps at least 62 ps of setup and 28 ps of hold at
its ports, so the bank's budgets (600 ps of each bank-port cycle to the
top) stay as they are: the rebudget moved nothing. Run top-route-7 gave
the same picture (setup +18.7 ps, hold +8.5 ps at FF, ports at least
40 ps and 29 ps).

Run top-route-8
---------------

The sign-off run of top-route-final failed electrical: 357 scan-enable
pins over the slew limit at SS (0.537 ns against 0.32) and four ports
(``lsu0_req_valid``, ``lsu1_req_valid``, ``lsu1_req_addr[1]``,
``lsu1_req_addr[5]``) whose buffers setup repair had taken out at
placement. Read on the routed layout with its SPEF, the slew misses sat
on the response FIFOs' and gather registers' scan enables at the band's
west end, where the router detours round the crowded edges; placement's
estimates had seen none of them. Placement now keeps every port buffer
and its port net out of repair (``keep_port_buffers`` in
``flow/top/shift_mode.tcl``), the input hold chains go behind the kept
buffer, and the clock-tree, global-route and ECO stages repair slew and
load under the shift constraints before the mission constraints come
back (``repair_shift_mode``); the final stage reports the shift mode's
slew.

The first trial also repaired hold under the shift constraints, as the
bank's flow does. At the top that padded mission paths: under the shift
mode's 10 ns period repair sees no setup to keep, and 3,012 buffers took
setup at SS from -17.8 to -101.2 ps at global route. Hold is now
repaired in the mission mode only, which times the scan inputs as well.

::

  PORTS 2998 port buffers kept, 0 added
  HOLD 814 delay cells at inputs in 3 rounds
  SHIFT global route: 548 slew misses before repair
  SHIFT global route: 0 slew misses after repair, hold WNS SS 35.7 ps, FF 11.5 ps
  OVERFLOW after repair: 101 tracks on 95 gcell edges
  TIMING after repair SS: setup WNS -18.8 ps, TNS -303.5 ps; hold WNS 35.0 ps, TNS 0.0 ps
  ROUTE 0 router violations

A sign-off slack run on that layout (after an ECO with a 2 ps margin,
flow -0.6 ps) failed setup at SS by 3.4 ps, on ``lsu0_rsp_ready`` into
the response FIFO's head clock gate and on LSU write data into the port
registers. The clock gate's clock pin sits about 190 ps before the mean
register arrival that the port budget counts from, and repair may not
change scan flip-flops or clock gates. The ECO stage now gives each such
cell that ends a path under 10 ps of setup the SLVT flavour of the same
cell (same footprint and pins, so its wires stay), and its setup margin
is 5 ps:

::

  TIMING routed SS: setup WNS -0.9 ps, TNS -1.5 ps; hold WNS 34.5 ps, TNS 0.0 ps
  ECO 2 scan flip-flops and clock gates to SLVT
  TIMING after the SLVT swap SS: setup WNS 22.8 ps, TNS 0.0 ps; hold WNS 31.0 ps, TNS 0.0 ps
  SHIFT routed: 0 slew misses after repair, hold WNS SS 34.5 ps, FF 7.5 ps
  ECO 1928 cells added, 5483 nets touched, 1662 wires removed
  ROUTE ECO 0 router violations
  CLOCK SS banks: pin skew 8.6 ps (limit 20.0), bank registers at 490.8 ps (pins 270.1 + 220.7),
    top registers at 487.4 ps, difference +3.4 ps
  CLOCK FF banks: pin skew 7.2 ps (limit 20.0), bank registers at 328.3 ps (pins 187.8 + 140.5),
    top registers at 323.2 ps, difference +5.1 ps
  TIMING routed SS: setup WNS 8.4 ps, TNS 0.0 ps; hold WNS 34.5 ps, TNS 0.0 ps
  TIMING routed FF: setup WNS 138.5 ps, TNS 0.0 ps; hold WNS 7.4 ps, TNS 0.0 ps
  SHIFT routed: 0 slew misses, hold WNS SS 34.5 ps, FF 7.4 ps

Global-route overflow rose from 70 to 101 tracks (95 edges), at the same
spot beside the first column; the 814 input delay cells (568 before) now
stand behind the port buffers, in the west strip's rows. Detailed
routing was started with it, as in every earlier run, and left no
violations. The SLVT share of the top's cells is 21.4% (17.5% in
top-route-final).

Flat timing of top-route-8 (``make flat-timing``): setup +21.0 ps at SS
(``l2_req_ready`` into the L2 port's output register), hold +32.2 ps at
SS and +7.4 ps at FF; three unannotated drivers at the top (the unread
fill PA inputs), none in the banks. Port slack of the eight positions:

=========  ========  =========  =======  ========  ===========  ================
position   setup in  setup out  hold in  hold out  bank clk     bank registers
           (ps)      (ps)       (ps)     (ps)      pin SS (ps)  mean SS (ps)
=========  ========  =========  =======  ========  ===========  ================
u_bank0    51.7      53.2       88.3     38.6      269.7        470.5
u_bank1    50.2      51.8       95.3     38.8      272.0        472.8
u_bank2    33.1      57.4       94.9     36.3      276.0        477.9
u_bank3    125.1     99.1       116.2    27.7      273.2        475.1
u_bank4    50.2      76.4       104.8    31.3      267.9        468.7
u_bank5    54.7      98.8       111.0    35.6      271.3        472.3
u_bank6    51.5      67.8       109.7    33.7      267.4        468.2
u_bank7    43.6      61.5       92.8     29.5      270.8        471.7
=========  ========  =========  =======  ========  ===========  ================

Hold is the FF corner's. The top's registers average 487.4 ps at SS and
the banks' 468 to 478 ps, so the bank registers still land 10 to 19 ps
before the top's. The bank's budgets stay as they are.

The first full sign-off run of top-route-8 (with ``--record``) passed
every check that had reported after 75 minutes (lock, size, structure,
design, bench, coverage, equiv, rtl, gatesim, crossings, mutants, grid,
macros, lvs, power, parasitics, corners, slack and placement, setup +3.8
ps at SS in the func mode). Electrical passed every item and failed only
on the open-items row ``l1d:electrical``, under which nothing failed any
more. The run was stopped in drc (273 of 659 windows), the row removed,
and the full run started again; ``runs/signoff_l1d.txt`` holds the
second run's excerpt.

In the second full run (``runs/signoff_l1d.txt``) every check passed but
ir: lock, size, structure, design, bench, coverage,
equiv, rtl, gatesim, crossings, placement, mutants, power, grid, lvs,
parasitics, electrical (13 of 13 items), slack (setup +3.8 ps at SS,
hold +7.4 ps at FF), corners, macros, exceptions, clocks, constrained,
sdc and drc (659 windows). ir failed: static drop 10.53% on VDD (73.7 mV
at ``u_bank7``) and 18.59% on VSS (130 mV at ``u_bank2``) against 2%.
The banks draw 607 mW of the top's 649 mW, and the largest branch
currents of the drop run (17 to 24 mA on single M8 segments and M6-M7
vias) lie on the banks' centre lines, as if each bank's current entered
the top's grid near one point rather than over its 31 M5 strap pins.
Whether the grid over the banks is too thin or the figure comes from how
the command models a hardened block's current is not told apart yet
(row ``l1d:ir``, added after the run). Routing (6 of 6 items), levels
and goals pass too, and the run recorded 16 figures in
``runs/signoff.csv``: SIGNOFF FAIL l1d, 28 checks passed, ir failed.

Runs top-route-9 to top-route-12: grid, clock balance and hold repair
----------------------------------------------------------------------

These runs rebuild the top on the same bank layout (bank-route-2) with
three changes made for the IR-drop miss, the bank registers' early
landing and the top's cell count. Each ran the flow from the floorplan
(top-route-12 from the ECO on), on four threads, in about 15 minutes.

Grid. The own check ``ir-spread`` puts each bank's current where the
bank's own drop run draws it from its M5 straps. On top-route-8 it gave
10.1% on VDD and 12.8% on VSS, so the grid was too thin for the banks'
current, whatever the sign-off's model. Trials on top-route-8's layout
with the grid rebuilt in a scratch session (one rail each, about 8
minutes):

========================================================================  ======  =======
grid                                                                      VDD     VSS
========================================================================  ======  =======
first grid (top-route-8)                                                  10.10%  12.84%
first grid, M9 ideal                                                      9.27%   not run
first grid, M7 ideal                                                      7.66%   not run
first grid, M6 ideal                                                      6.97%   not run
M8 and M9 2.0 um at 10 um, M6 and M7 as before                            7.60%   not run
the same, and M6 0.576 um at 5.4 um, M7 1.088 um at 10.8 um over the die  2.24%   2.25%
M8 and M9 as above, M6 1.0 um and M7 1.2 um at 5.4 um over the banks      1.38%   1.59%
========================================================================  ======  =======

The last is the grid now (specification, Power grid). In top-route-9 its
bank straps reached the bank outline: the last M6 strap crossed the band
edge, where the banks' pins are, and the router left 331 violations
there (shorts and spacing on M5 and M6 at y = 192.7 to 192.9 um), with
setup at -142.5 ps after global route on ``fill_ready`` detours. From
top-route-10 on, the bank straps stay 1.5 um inside the outline: 0
router violations.

Clock balance. The top's tree now balances the bank pins by the bank's
balancing view (mean register arrival, 205.2 ps at SS). The flow's bank
report, with the mean as insertion, gives the bank registers against the
top's:

================  ==============  ==============
run               SS              FF
================  ==============  ==============
top-route-8       -12.1 ps        -3.7 ps
top-route-10, 12  +0.1 ps         +3.3 ps
================  ==============  ==============

Timed flat (top-route-10 and 12), the banks' mean register arrival is
455.3 to 464.2 ps against the top's 463.2 ps, where top-route-8 had 468
to 478 ps against 487.4 ps.

Hold repair. Hold repair now pads only the ends that miss its margin
(tools layer). The top's cells after the ECO fell from 104,097
(top-route-8) to 88,174 (top-route-10) and 88,611 (top-route-12): hold
repair cells 20,094 to 8,256, ECO cells 1,928 to 128 and 565
(``make top-cell-classes``). The margins then decide the LSU write-data
inputs into the port registers, whose window is narrow at both ends:

============  ==================================  ===================  ========  =======  =============
run           hold margin, tree and global route  ECO hold margin      setup SS  hold FF  shift hold FF
============  ==================================  ===================  ========  =======  =============
top-route-8   5 ps, padded beyond                 2 ps, padded beyond  +8.4 ps   +7.4 ps  +7.4 ps
top-route-10  5 ps                                2 ps                 +0.9 ps   +2.1 ps  -4.2 ps
top-route-11  10 ps                               8 ps                 -2.4 ps   +7.8 ps  +4.3 ps
top-route-12  5 ps                                5 ps                 +0.9 ps   +5.0 ps  -1.4 ps
============  ==================================  ===================  ========  =======  =============

Times are the flow's own, on its extraction.

In each, the worst setup paths and the worst shift-mode hold paths are the
same ports, ``lsu0_req_wdata`` into ``u_lsu_port0/head_payload``: the
input delay counts from the reference register's late arrival and the
capture from the port register's early one, so the 5% derate on about
460 ps of clock tree takes some 46 ps of the setup window, and the same
derate in reverse at FF asks for about 50 ps of hold delay, which costs
about 120 ps at SS in the hold cells. Top-route-8's padding beyond the
margin happened to leave both sides positive. The remaining cause is
listed for the closure work.

Global route of top-route-10 and 12 leaves 105 tracks over the reduced
capacity on 105 edges (top-route-8: 105 on 103 in the same report), at
the same spot beside the first column and at the east strip's L2 ports.
Detailed routing left no violations. Top-route-12 is the one sent to
sign-off.

Flat timing of top-route-12, port slack before and after
--------------------------------------------------------

``make flat-timing`` on the final netlists and parasitics of top-route-12
and bank-route-2, against top-route-8 on the same bank. Each cell gives
top-route-8 / top-route-12, in ps: the worst slack over every port of
the position, at SS for setup and at SS and FF for hold. The bank's
netlist and constraint set are the same in all eight positions.

========  ============  ============  =============  =============  =============  ===========
position  setup in SS   setup out SS  hold in SS     hold out SS    hold in FF     hold out FF
========  ============  ============  =============  =============  =============  ===========
u_bank0   51.7 / 60.1   53.2 / 69.8   201.4 / 198.3  86.1 / 116.0   88.3 / 91.2    38.6 / 51.8
u_bank1   50.2 / 44.1   51.8 / 65.5   212.9 / 202.6  92.9 / 107.3   95.3 / 91.2    38.8 / 47.2
u_bank2   33.1 / 51.5   57.4 / 79.8   218.1 / 220.0  108.0 / 104.1  94.9 / 92.3    36.3 / 41.9
u_bank3   125.1 / 97.0  99.1 / 71.5   255.4 / 250.4  97.0 / 96.9    116.2 / 104.6  27.7 / 37.9
u_bank4   50.2 / 55.3   76.4 / 81.8   236.0 / 205.1  96.6 / 102.6   104.8 / 78.4   31.3 / 45.2
u_bank5   54.7 / 59.1   98.8 / 91.4   245.8 / 214.6  105.3 / 115.7  111.0 / 84.1   35.6 / 53.8
u_bank6   51.5 / 50.6   67.8 / 32.5   234.2 / 230.6  103.3 / 113.2  109.7 / 95.2   33.7 / 46.4
u_bank7   43.6 / 56.5   61.5 / 38.4   225.5 / 204.3  91.7 / 105.0   92.8 / 79.3    29.5 / 41.9
========  ============  ============  =============  =============  =============  ===========

Every position stays positive at its ports. Setup into the banks moves by
-28.1 to +18.4 ps and out of them by -35.3 to +22.4 ps: the banks'
registers now land with the top's, so they capture their inputs later
and launch their outputs later, and the top's tree and repair changed
with the new grid and hold repair. The worst port slack of any position
is now +32.5 ps (setup out of ``u_bank6``), against +33.1 ps before. Inside the top, the flat run fails hold by 2.1 ps
at SS (``l2_fill_data[136]`` into the fill port) and 2.7 ps at FF
(``lsu0_req_wdata`` into the LSU port registers), on top ports whose
reference in a flat session is taken over every register, the banks'
86,368 included; the top's own timing of the same paths is +5.0 ps at FF.
Setup is +15.5 ps at SS.

Sign-off of top-route-12
------------------------

The full run with ``--record`` (``runs/signoff_l1d.txt``) was stopped after
ir, the last check with a verdict to come besides routing, levels, goals
and the record. Lock, size, structure, design, bench, coverage, equiv,
rtl, gatesim, placement, mutants, lvs, grid, macros, electrical,
parasitics, corners, crossings, power, exceptions, clocks, constrained
and sdc passed. An earlier run on top-route-10 had failed lvs: the
stream had misplaced the four mirrored banks, since the reader found no
bank LEF on a relative path (fixed in the GDS rule). Three checks failed:

- ir: 3.18% on VDD (22.2 mV at ``u_bank5``) and 2.93% on VSS (20.5 mV at
  ``u_bank1``). The largest branch currents now lie on the banks' own
  M5 straps: 2.6 to 3.2 mA on the 1.2 to 1.5 um from each strap pin's
  middle, where the command puts the bank's current, to the nearest M6
  landing of the top, which is some 15 mV of each rail's drop. Our own
  check ``ir-spread`` on the same layout and power: the top's drop is
  1.38 to 1.71% on VDD and 1.32 to 1.45% on VSS at the eight positions,
  and with the bank's own drop 1.85 to 2.11% and 1.70 to 1.82%, against 2%
  and 3%.

  ::

    IR VDD position u_bank3 top 1.711 % (12.0 mV at 270.1800 441.0600), with the bank's own 0.402 %: 2.112 %
    IR VSS position u_bank1 top 1.446 % (10.1 mV at 105.9360 432.3090), with the bank's own 0.374 %: 1.820 %

- slack: setup passes (+12.1 ps at SS, ``lsu0_req_wdata[40]``); hold
  misses by 4.7 ps at FF on 237 LSU write-data endpoints and by 4.3 ps at
  SS and TT on ``l2_fill_data[136]``, in both modes. The flow read
  +0.9 ps of setup and +5.0 ps of hold on the same ports: it takes the
  port budgets' reference register once for SS and FF together
  (``u_lsu_port0`` at 510.8 ps at SS), while the sign-off takes one at
  each corner (``u_rsp_gather/gathered_p0[247]`` at 502.1 ps at SS,
  ``u_rsp_gather/g_fifo[0].head[460]`` at FF).
- drc: 257 markers of M6.W.2 and 240 of M7.W.2, the deck's 0.64 um
  maximum width of M6 and M7, on the 1.0 and 1.2 um straps over the
  banks. The technology LEF gives no maximum for these layers.

Top-route-13 takes the straps over the banks to 0.544 um, the widest that
the grid generator lists under 0.64 um, at half the pitch, so the sheet
resistance stays (1.89 and 1.99 ohm a square). Its placement and repair
came out differently: global-route overflow 64 tracks on 61 edges, setup
+16.8 ps at SS and hold -4.1 ps at FF in the flow's own timing after the
ECO (the ECO's hold repair stopped on ends whose setup it would break).
A sign-off run of top-route-13 limited to drc, lvs, routing, ir, slack
and electrical gave: lvs passes (7 of 7), electrical passes (13 of 13),
and slack passes setup and misses hold at FF by 4.9 ps on 30
``l2_fill_data`` inputs into the fill port (-41 ps in all, against
-369 ps on 237 endpoints in top-route-12), in both modes. The deck had
found no marker of M6.W.2 or M7.W.2 in the 382 of its 659 windows that
had finished when the run was stopped at the landing, after the disk
had filled and its ir run had failed for want of space; drc, routing and
ir have no verdict for top-route-13.

Scan shift of top-route-12's final netlist with the banks' final
netlists (``make scan-shift-top``): PASS, 16 chains, 103,989 bits
compared after 14,710 shifts.

Port budgets on wires, extraction with via resistance (top-route-14, -15)
-------------------------------------------------------------------------

The hold misses of top-route-12 and -13 at the LSU and L2 inputs had one
cause in the flow, seen in a scratch session on top-route-13's routed
database: the SDC picks the register nearest the mean clock arrival for
the port budgets when it is read, and keeps it. The global-route, ECO and
final stages read the SDC right after the database, before any wire was
estimated or extracted, so the register was picked on pin loads alone
(mean arrival at SS 291.0 ps without wires, 504.7 ps with them). On the
extracted wires that register lay 8.7 ps after the mean at SS in
top-route-12, so the flow read the inputs late and repaired hold short.
Each of these stages now reads the SDC again once its wires are
estimated or extracted, and logs how far the register it took lies from
each corner's mean (``REFERENCE`` lines): 0.1 ps at most at every stage of
top-route-14 and -15. Read so, top-route-13's layout gave -0.9 ps of hold
at FF in the flow against -4.9 ps in sign-off.

Top-route-14 (commit of the first change, flow run from the floorplan in
about 6 minutes on four threads): flow +7.4 ps setup at SS, +6.2 ps hold
at FF; flat timing passes (setup +12.3 ps, hold +16.7 ps SS, +3.3 ps FF).
Its sign-off slack and electrical run (``--only slack,electrical``):
hold now passes (+0.2 ps), electrical passes (13 of 13), and setup
misses by 3.0 ps on one endpoint, ``u_fill_port/delivered[0]`` to
``u_bank1/fill_valid``, which the flow had read at +9.1 ps:

::

  fail setup/func/SS: -0.002977 ns (at least 0), u_fill_port/delivered[0]$_DFFE_PP_/QN to u_bank1/fill_valid; 1 of 45114 endpoints miss

The 12 ps between the two readings of that 500 um path came from the
extraction: the place-and-route tool's extractor counts no via
resistance and the technology LEF gives the cut layers none, while the
sign-off extracts with OpenROAD and the platform's cut resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7). Every
extraction of a routed layout in the flow now runs OpenROAD's extractor
on the layout's DEF with those resistances (``flow/extraction.tcl``,
``flow/extract_def.tcl``): the top's ECO and final stages, the bank's
final stage (so the bank's SPEF and timing views too; its layout is
unchanged, its flow reads setup +21.4 ps and hold +8.8 ps, the sign-off's
figures) and the hand-off SPEF. On top-route-14's layout the flow then
read -3.4 ps setup and -0.1 ps hold at FF, against the sign-off's -3.0 and
+0.2. The ECO's margins went back to 5 ps.

The weak stage on that path was made at global route: the second design
repair, after setup repair, buffers long nets with the smallest cells
that meet the slew limit, and four of them (BUFx2 and BUFx3, LVT and RVT)
on the fill-valid net left it at -200 ps until the ECO. Global route now
repairs setup once more after that (-21.7 ps after repair in
top-route-15).

Top-route-15 (commit 4e8f0a2, the bank's new views):

::

  OVERFLOW after repair: 76 tracks on 69 gcell edges
  REFERENCE final: off the mean clock arrival by 0.0 ps at SS and FF
  CLOCK SS banks: pin skew 12.1 ps (limit 20.0), bank registers at 490.5 ps (pins 286.6 + 203.9), top registers at 495.5 ps, difference -5.0 ps
  CLOCK FF banks: pin skew 11.7 ps (limit 20.0), bank registers at 334.9 ps (pins 203.4 + 131.4), top registers at 333.2 ps, difference +1.7 ps
  ECO 751 cells added, 1644 nets touched, 142 wires removed
  ROUTE ECO 0 router violations
  TIMING routed SS: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 11.3 ps, TNS 0.0 ps
  TIMING routed FF: setup WNS 130.5 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps

Sign-off slack and electrical run on it: both pass, setup +11.1 ps and
hold +4.7 ps (the flow's own +11.0 and +4.7). Flat timing passes: setup
+15.1 ps (``lsu0_req_wdata[288]`` into the LSU port), hold +4.0 ps at SS
(``l2_fill_kind[1]`` into the fill port) and at FF; every position's ports
positive:

========  ============  ============  ==========  ==========  ==========  ===========
position  setup in SS   setup out SS  hold in SS  hold out    hold in FF  hold out FF
                                                  SS
========  ============  ============  ==========  ==========  ==========  ===========
u_bank0   73.6          101.3         197.8       97.4        86.8        41.8
u_bank1   76.7          78.7          195.5       94.0        86.2        41.1
u_bank2   83.2          100.9         213.2       94.5        85.8        43.4
u_bank3   110.3         128.3         246.1       90.1        104.6       35.9
u_bank4   68.1          118.8         199.6       107.3       74.6        49.2
u_bank5   52.7          123.0         239.3       105.2       99.8        44.0
u_bank6   71.4          55.2          228.4       105.1       102.4       42.0
u_bank7   63.1          53.8          221.5       101.6       83.2        40.0
========  ============  ============  ==========  ==========  ==========  ===========

The banks' mean register arrival lies -10.8 to +1.1 ps from the top's
(495.5 ps) at SS and -4.4 to +7.4 ps (333.1 ps) at FF in the flat run.
Cells after the ECO: 93,638 (``make top-cell-classes``), of which 11,188
hold repair cells, 705 input hold chains and 751 ECO cells.

Global-route overflow
---------------------

Top-route-15 still overflows the adjusted capacity by 76 tracks on 69
gcell edges, all horizontal: 44 at x = 120 to 160 um (the band over the
first column's east half) and 32 at x = 560 to 580 um (the east strip's
fill port). The router itself says that every such edge still has free
tracks (``GRT-9010``): the overflow is into the 20% of each layer held
back for detailed routing, which then routes with no violation. Counting
the global route's guides that cross a vertical line through the band,
in rows of 10.8 um (capacity 300 M2, 225 M4 and 135 M6 tracks a row,
before the supply straps and the 20% held back):

======  ==============  ==============  ==============
line    M2 (max)        M4 (max)        M6 (max)
======  ==============  ==============  ==============
x=100   136             141             75
x=150   222             194             130
x=300   142             164             98
======  ==============  ==============  ==============

So the band's horizontal layers are fullest beside the first column,
where the two response FIFOs' 3,555 entry registers (six entries of the
two response words) stand in the band: the west strip is sized for them,
but they are not fenced, and a fence in earlier trials (top-route-5)
crowded the strip instead. The cause stands: the FIFOs' storage and the
band's through traffic share the same 100 um of band. Not changed in
this run; the layout goes to sign-off with it, as every earlier run
routed clean.

Die margin on the edges without pins (top-route-16)
---------------------------------------------------

The clean-checkout sign-off of top-route-15 failed the goal on
``die_area_um2``: the die kept the outline at RTL freeze, 602.640 x
539.460 um (325,100.17 um2), and the goal allows 325,100 um2. The core
sat 2.16 um inside the die on every side, though only the west and east
edges hold pins and their buffers. The south and north edges now keep
four rows (1.08 um), and the west and east edges keep 2.16 um
(``die_margin_x``, ``die_margin_y`` in ``flow/top/settings.tcl``). The
die of top-route-16 (commit c18dff8, flow from the floorplan in about 8
minutes on four threads) is 602.640 x 537.300 um, 323,798 um2; banks,
band, strips and channels keep their sizes, and everything moves 1.08 um
down. The bump feed points were written again from the new grid
(``make top-bumps``).

::

  die: 602.640 x 537.300 um
  OVERFLOW after repair: 64 tracks on 63 gcell edges
  CLOCK SS banks: pin skew 6.2 ps (limit 20.0), bank registers at 461.3 ps (pins 257.4 + 203.9), top registers at 456.8 ps, difference +4.6 ps
  CLOCK FF banks: pin skew 9.7 ps (limit 20.0), bank registers at 316.2 ps (pins 184.8 + 131.4), top registers at 308.3 ps, difference +8.0 ps
  ECO 861 cells added, 1787 nets touched, 66 wires removed
  ROUTE ECO 0 router violations
  TIMING routed SS: setup WNS 11.1 ps, TNS 0.0 ps; hold WNS 14.9 ps, TNS 0.0 ps
  TIMING routed FF: setup WNS 130.7 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps

The placement came out differently from top-route-15's, and so did the
tree: the mean register arrival is 456.8 ps at SS (495.5 ps before) and
308.3 ps at FF (333.2 ps). Global route left less overflow, 64 tracks on
63 edges against 76 on 69, spread wider: 29 edges in the band over the
first and second columns (x = 120 to 220 um) and 24 at the east strip's
fence edge (x = 560 to 580 um). It is still over the adjusted capacity,
with free tracks on every edge by the router's count, and detailed
routing was clean.

Before the full sign-off, a run of the sign-off command limited to
placement, power, electrical, parasitics, slack, clocks, routing, goals
and ir, on this layout (``--only``, a configuration copy pointing at the
run's build), gave placement, power (3 of 3), electrical (13 of 13),
parasitics and slack (36 of 36) passing: setup +11.6 ps at SS
(``lsu0_req_wdata[481]`` into ``u_lsu_port0/head_payload[545]``), hold
+4.9 ps at FF (``l2_fill_data[288]`` into the fill port), both modes.
The project's own checks on the same layout: scan shift through all 16
chains (103,989 bits compared after 14,754 shifts), the floorplan check,
SLVT share and flat timing pass. Flat timing at SS: setup +8.5 ps
(``lsu0_req_wdata[481]``), hold +14.9 ps; at FF hold +5.0 ps; every
position's ports positive, setup into the banks at least 20.9 ps
(``u_bank6``), out of them 24.1 ps, hold in at least 69.4 ps and out
41.2 ps at FF (``runs/flat_timing_top-route-16.txt``). The banks' mean
register arrival lies -1.8 to +4.2 ps from the top's at SS and +2.2 to
+11.5 ps at FF. Cells after the ECO: 91,570 (93,638 in top-route-15).

The ir row was tried again first, with the command's current version
(1.6d), on top-route-15's layout (``--only ir``): VDD 1.43%, VSS 2.3993%
at ``u_bank1``, as before. On top-route-16 the limited run gave the same
VSS figure at the same point of the bank, 1.08 um lower.

Release run (clean checkout of e06557f)
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
e06557f with an empty build folder took 3 h 4 min. Both layouts came out
identical to bank-route-2 and top-route-16 (same DEF files). ``l1d_bank``:
SIGNOFF PASS, 29 checks (``runs/signoff_l1d_bank_release.txt``). ``l1d``:
SIGNOFF FAIL, 29 checks pass and ir fails, which the pending list holds
as a 'tool:' row and the release bars fail as open
(``runs/signoff_l1d_release.txt``): setup +11.6 ps, hold +4.9 ps, power
646.9 mW, die 323,798 um2 within its goal, drc, lvs and routing clean,
the record check within 2% of ``runs/signoff.csv``. Every own check
passed: floorplan checks of both levels, the four-state reset check,
scan shift of both levels, SLVT share (top 22.2%, all 6.5%), flat timing
and ir-spread (top 0.99% VDD and 1.11% VSS at the banks' positions,
1.23% VDD at the worst top node; with the bank's own 1.39% and 1.48%).

Top on the rebudgeted bank (top-route-17)
-----------------------------------------

The top was placed and routed again from the same netlist and floorplan
on the views and abstract of bank-route-3 (the applied budgets and the
miss-queue change), with the flow of commit 0605bf6 on four threads. The
die is unchanged, 602.640 x 537.300 um, since the bank keeps its outline.

::

  die: 602.640 x 537.300 um
  OVERFLOW after repair: 57 tracks on 52 gcell edges
  ECO 636 cells added, 1506 nets touched, 234 wires removed
  ROUTE ECO 0 router violations
  CLOCK SS banks: pin skew 7.9 ps (limit 20.0), bank registers at 504.2 ps (pins 290.5 + 213.6), top registers at 499.9 ps, difference +4.3 ps
  CLOCK FF banks: pin skew 15.9 ps (limit 20.0), bank registers at 340.1 ps (pins 200.5 + 139.6), top registers at 331.2 ps, difference +8.9 ps
  TIMING routed SS: setup WNS 8.7 ps, TNS 0.0 ps; hold WNS 14.8 ps, TNS 0.0 ps
  TIMING routed FF: setup WNS 132.8 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps

=========================  ===============  ===============
figure                     top-route-16     top-route-17
=========================  ===============  ===============
bank layout                bank-route-2     bank-route-3
global route, repaired     -64.9 ps SS      -27.9 ps SS
global-route overflow      64 tracks on 63  57 tracks on 52
                           edges            edges
routed, after the ECO      +11.1 / +4.6 ps  +8.7 / +5.0 ps
top cells after the ECO    91,570           89,675
hold repair cells          10,060           9,504
mean register arrival, SS  456.8 ps         499.9 ps
=========================  ===============  ===============

The global-route overflow stays a listed weakness: 57 tracks on 52 edges
against 64 on 63, in the same band over the first two columns and at the
east strip's fence edge, with free tracks on every edge by the router's
count and a clean detailed route.

Release run of 2aa5a20 (stopped)
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
2aa5a20 with an empty build folder rebuilt bank-route-3 and top-route-17
exactly (the same DEF files). ``l1d_bank`` passed under the release bars
(29 checks, ``runs/signoff_l1d_bank_release.txt``). The top's run passed
25 checks in its first 1 h 56 min (drc, lvs, slack with setup +9.2 ps at
SS on ``lsu0_req_id[1]`` and hold +5.0 ps at FF, electrical, clocks,
power, mutants, sdc among them) and then stopped with "No space left on
device": the disk had filled with the scratch layouts and sign-off
outputs of this work's trials. Routing, ir, levels, goals and record have
no result, and the own checks after the bank's scan shift did not run in
it (``runs/signoff_l1d_release.txt``). The scratch folders were removed;
the run is to be made again.

Release run of 2557c72
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
2557c72 with an empty build folder, 2 h 46 min on the machine's 15
cores (the top's sign-off run on 10 threads, the bank's and the own
checks on the rest). Both layouts came out identical to bank-route-3 and
top-route-17 (the same DEF files). The target exited 0.

- ``l1d_bank``: **SIGNOFF PASS**, 29 checks under the release bars
  (``runs/signoff_l1d_bank_release.txt``).
- ``l1d``: **SIGNOFF PASS**, 30 checks under the release bars
  (``runs/signoff_l1d_release.txt``): setup +9.2 ps at SS on
  ``lsu0_req_id[1]``, hold +5.0 ps at FF, drc and lvs clean, routing
  clean, the static drop 1.43% VDD and 2.40% VSS against the top's share
  of 2.55%, power 649.0 mW, die 323,798 um2 within its goal, and the
  record check within 2% of ``runs/signoff.csv``.
- Own checks in the same target: floorplan checks of both levels, the
  four-state reset check (442 cycles), scan shift of the bank (2 chains,
  10,816 bits) and of the top (16 chains, 103,733 scan cells, 103,989
  bits after 14,754 shifts), SLVT share (top 21.2%, all 10.9%), flat
  timing (setup +9.5 ps at SS, hold +14.8 ps at SS and +5.0 ps at FF;
  every bank position's ports positive at both corners). All passed.

``make handoff`` in the same checkout and build stopped at the bank's
constraints: the hand-off writer still expected one sourced file, and
the bank's constraints source their budget table since the rebudget.
Commits 6518443 and a854a9d changed only that writer
(``flow/handoff_sdc.tcl``, which no layout stage or sign-off input
reads); the checkout was brought to a854a9d and ``make handoff`` then
wrote all 26 views (6 min 29 s for the views before the constraints,
56 s for the constraints and the rest; manifest: commit a854a9d,
working tree clean). The four literal constraint files read back equal
to the committed ones (7,326 and 7,325 constraints for the bank's two
modes, 9,024 and 9,023 for the top's), and ``make handoff-sdc-faults``
still fails the bank's copy without its reference pin.

Mutant survivors of the top's draw
----------------------------------

The top's draw of the release run (all 28 of 30, control 16 of 20, both
over their bars) leaves six survivors. None of them shows at a port of
``l1d`` under legal stimulus, so no test was added. Each claim was probed
in a scratch copy of the RTL (monitors only, all twelve testbench runs,
counts summed over the runs; the copy is not kept), and a scratch copy
of the testbench folded every output port into one hash a cycle: with
each of the six mutants on, all twelve runs gave the unmutated design's
hashes, while mutant 0, which passes the workload run, changed them.
There is no formal proof of any of the six.

- **93, l2_port.sv:157, stage 0 ``head_load`` without ``skid_valid |
  accept``.** The extra loads come only when neither the second entry
  nor a new request loads the stage, so the stage is empty at the next
  edge, and the head is read only while the stage is valid. Probe:
  218,761 extra loads, none leaving the stage valid; at 13,185 takes by
  stage 1 a copy loaded as the mutant loads was equal every time.
- **95, bank_ctl.sv:58, ``keep_kind`` always 1 in bank 0.** A kind
  outside the four kept ones reaches a bank only as beat 1, in the cycle
  after the bank took beat 0, when its ``fill_ready`` is low. Probe:
  5,952 such offers to bank 0 (47,838 over all banks), ``fill_ready``
  high in none.
- **102, fill_port.sv:151, ``head_ok`` without ``~beat1_pending``.**
  While beat 1 is pending the head is that beat and the cache is synced,
  since the L2 must send beat 1 right after beat 0; the mutant then only
  raises ``drop``, which feeds only ``leave``, already high. Probe:
  47,838 pending cycles, the head another packet in none, and a copy of
  the decode with the mutant's ``head_ok`` differing in no cycle.
- **27, miss_queue.sv:403, bank 5 entry 0 ``renewing`` without
  ``renew``.** The ``older`` bits that it corrupts are read only when a
  load replays unpinned, and every load replay is pinned: a load is woken
  only by a fill, which pins it at the same edge until its replay has
  compared. This holds while the L2 echoes only a store's entry. Probe:
  ``renewing[0]`` differed 117,527 times in bank 5; 5,111 load replays
  there (49,904 in all banks), none unpinned; the hold decision on a load
  differed in no cycle.
- **105, miss_queue.sv:451, ``waiting`` without ``!target_answered``.**
  The dead path of the bank draw's survivor 27 (bank routing record,
  Mutant survivors): 2,151 merge allocations, none with
  ``target_answered``.
- **16, bank_ctl.sv:190, ``free_after[1]`` inverted in ``free_after >=
  ROOM_MIN``.** With ``ROOM_MIN`` = 4 the comparison reads only bits 5
  to 2, so bit 1 never changes ``room``. Probe: no difference in
  1,968,400 bank cycles, with both outcomes seen (19,403 cycles of bank 5
  not ready).

Survivors 93, 95, 102 and 27 point at terms that serve no function under
the interface's rules (stage 0's load condition, the kind filter, the
beat-1 term of the head check and the ``older`` renewal). They are left
as they are: the RTL is frozen for release 1.1.

Recording run of top-route-17
-----------------------------

``signoff run signoff/l1d.toml --record`` on top-route-17 alone, after
the release run, 2 h 33 min on 12 threads: SIGNOFF PASS, 29 checks
(``runs/signoff_l1d.txt``). It wrote the top's figures of the released
layout into ``runs/signoff.csv``: power 649.0 mW (647.8 before, from
top-route-15), setup +9.2 ps (+11.1), hold +5.0 ps (+4.7), wire length
3.447 m (3.460).
