Manacor-L1 specification
========================

Manacor-L1 is the L1 data cache of one GPU shader core. It holds 128 KB
in four ways of 128-byte lines, is virtually tagged, and writes through
to the L2 without allocating on a store miss. It runs at 1.0 GHz in
ASAP7. The cache is split into eight banks by VA[9:7]; each bank is the
hardened partition ``l1d_bank``, placed eight times under the top level
``l1d``.

Virtual tags keep translation off the hit path. The price is aliasing:
two virtual names of one physical page could each hold a copy of a line.
A reverse directory, sliced with the banks, maps every cached physical
line to its single virtual slot, so a fill under a new name evicts the
old copy first. Because the bank bits lie inside the 4 KB page offset,
both names of a line always meet in one bank.

The behaviour at the ports is given in the interface note (Interface of
the L1 data cache). The contract between the top and a bank is in Bank
partition ports, and the bank's slot schedule and rules in Bank
pipeline. This document covers structure, floorplan, clocking and
budgets.

Levels and names
----------------

==========================  ==============================================
item                        name
==========================  ==============================================
top level                   ``l1d``
partition                   ``l1d_bank``, instances ``u_bank0`` to ``u_bank7``
clock                       ``clk``, one domain
reset                       ``rst_n``, active low, synchronous
modes                       ``func`` (1.0 GHz, ``scan_en`` at 0) and
                            ``shift`` (100 MHz)
sizing parameter            ``MQ_DEPTH``, miss-queue entries per bank
==========================  ==============================================

Memories
--------

==================  ========  ============================  ==================
memory              per bank  word                          address
==================  ========  ============================  ==================
data                4         128 bits                      {set, way, half}
virtual tag         4         {global, ASID, VA[47:15]}     VA[14:10]
reverse directory   4         {PA[55:15], VA[14:12], way}   PA[14:10]
==================  ========  ============================  ==================

The data macros are ``fakeram_256x128`` and the tag and directory macros
``fakeram_32x46``. A half line is one word in each of the four data
macros. Every macro sits behind a wrapper (``l1d_sram_data``,
``l1d_sram_tag``), and every clock gate behind ``l1d_clock_gate`` (an
ICGx1 whose test enable is ``scan_en``).

Units
-----

Top:

- ``lsu_port`` (two): west port register with a two-entry skid, so that
  ``lsu*_req_ready`` is a flop.
- ``req_router``: bank decode, bank-conflict replay, response credits,
  replay grants and the delay line of grants that steers the gather.
- ``rsp_gather``: the 8:2 response multiplexer along the band, one stage
  per bank column, the gather register at its west end, and the west
  response FIFOs of ``RSP_FIFO_DEPTH`` (7) entries.
- ``l2_port``: the miss and store request chain eastward and the east
  output register, with the sync request after reset.
- ``fill_port``: the east input register, the fill-channel decoder and the
  fill bus westward.
- ``cfg_ctl``: flush and invalidate-by-ASID sequencing and the
  acknowledgement.
- ``reset_stage``: the reset registers.

Bank:

- ``bank_in``: request register, two-beat fill buffer and the bank's reset
  register.
- ``tag_stage``: tag macros, slot valid bits, pseudo-LRU, comparators and
  the way select into the data address.
- ``data_stage``: data macros, store merge and fill writes, response
  register.
- ``rdir``: directory macros, directory valid bits, back pointers, alias
  and directory-victim resolution.
- ``miss_queue``: the miss and store entries, merges, wake-up and replays.
- ``bank_ctl``: the slot scheduler, ``req_ready`` and ``fill_ready``.

Latency
-------

========================  =======  =====
path                      cycles   limit
========================  =======  =====
hit, request to response  7        8
fill, beat 0 to visible   5        7
========================  =======  =====

Global route of the top showed that the response could not cross the
band and pass the FIFO control in one cycle, so the gather takes one of
the two spare cycles for a register at its west end. A response crosses
the band in cycle 5, is registered at edge 6 and reaches the FIFO head
at edge 7. The other spare cycle is kept for a register between tag
compare and data address, to be used only if placed timing of the bank
needs it.

The response credits cover the longer loop. A grant in cycle 1 takes a
credit, and the LSU's ready in cycle 7 returns it at edge 8, in time for
a grant in cycle 8. Seven credits, and seven FIFO entries per port, keep
each port at one response a clock. A slot that returns nothing is
judged behind the gather register, and its credit also returns at
edge 8.

Clocking
--------

There is one clock. Its tree starts at ``clk`` on the west edge and is
balanced: the port registers, the band registers and the eight bank
clock pins (less the bank's own insertion delay) all land near one
latency, with the bank pins within 20 ps of each other.

The plan first hung the west and east port registers on short early
branches, reasoning from budgets that count from the clock at the port.
Our port budgets count from the mean clock arrival at the registers
(see Constraints and budgets), and sign-off holds the port registers
near that mean. Run top-cts-0 showed the cost of the early branches: an
early register gains on its outputs what it loses on its inputs, and 1,416
LSU input paths failed. With balanced latency an LSU output has
1000 - 650 - 30 = 320 ps from the mean arrival, and an input 320 ps less
its setup, both inside the cache; the response gather then also loses
no latency difference between the banks and the west registers.

The bank's own tree starts at its ``clk`` pin on the band edge, with an
insertion delay target of about 200 ps. The SRAM clock pins hang on the
register tree.

The top's tree builder takes a block's insertion delay from the
``max_clock_tree_path`` table of its timing view, at zero input slew and
as the mean of rise and fall. In the bank's view that is the latest
register with the late derate, 220.1 ps at SS, while the bank's mean
register arrival, from which its port budgets count, is 205.2 ps. So the
bank's view stage also writes a balancing view, the same view with both
clock tree path tables holding the mean rising arrival at the register
clock pins without derates, and the top's tree is built from it (205.2
ps at SS, 131.7 ps at FF at zero slew). Timed flat, the banks' mean
register arrival then lies within 8 ps of the top's (run top-route-10),
where it lay 10 to 19 ps early before (top-route-8).

Clock gates sit in front of wide registers that load under an enable:
the miss-queue payloads, the fill buffer, the store data, the gather
register and the response FIFOs. In ``shift`` mode ``scan_en`` opens
every gate.

Reset
-----

``rst_n`` is registered at the west edge and once more in front of each
unit, so every flop sees reset two edges after the port. The minimum
reset length, the sync and what reset does at each port are given in the
interface note (Interface of the L1 data cache, Reset).

Constraints and budgets
-----------------------

Both modes are timed at SS (0.63 V, 100 C) for setup and at SS and FF
for hold, with 30 ps of setup and 10 ps of hold uncertainty, 5% derates on
cells and nets and 10% on the SRAMs, which have a typical view only.

=============  ==================  ====================  ===========
ports          func input/output   shift input/output    minimum
=============  ==================  ====================  ===========
``lsu*``       650 ps / 650 ps     4.0 ns / 4.0 ns       0
``l2_*``       450 ps / 450 ps     4.0 ns / 4.0 ns       0
others         500 ps / 500 ps     4.0 ns / 4.0 ns       0
=============  ==================  ====================  ===========

Bank port budgets
~~~~~~~~~~~~~~~~~

A bank port path is one cycle long and is split between the top and the
bank. We start by giving 600 ps to the top, which drives the port buses
from the router at the west end and carries the responses back through
the gather, and 400 ps to the bank, whose ports go straight into or out
of registers. Port delays count from the mean clock arrival at the
bank's registers. One set of budgets serves all eight positions; hold at
the nearest positions is fixed in the top, so the shared netlist carries
no padding for a position. In the shift mode every bank input and output
has 4.0 ns, except ``scan_en``, which has 6.5 ns: it reaches the banks
through the top's own buffer tree (up to 2.0 ns at SS) after the top's
4.0 ns at its port.

Two bank outputs run far across the top. ``fill_ready`` goes from the
bank to the fill port in the east strip, up to about 450 um, and there
only selects between next states that the fill port has prepared from
its own registers. The responses go to the west end of the band and
end in the gather register.

Rebudget from the flat run
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first cut is a guess. The budgets in force are derived from the flat
timing of the released layouts, top-route-16 on bank-route-2, both
levels' final netlists with every instance's parasitics (``make
flat-timing``, ``make bank-budgets``, ``signoff/bank_budgets.tcl``). The
share of a port is the port delay that gives the bank, timed alone under
its own constraints, the same time at the port's first cell as the flat
run gives there. It counts from the top's mean register arrival. Setup
takes the worst position at SS, and hold the nearest position at SS and
at FF. The groups and their ports are in the constraint set
(``constraints/l1d_bank_budgets.tcl``), which both modes read.

Each bus is split into its data and byte mask, its address and its
control bits, since one budget per bus let the far positions' data bits
set the budget of the control bits. A group is split further where the
top's worst port and the bank's worst path are different signals: the
request select (the top's share was ``req_valid``, the bank's miss
``req_port``), ``req_p0_store`` from the other port-0 controls,
``rsp_store`` from the other response controls (the top's 775 ps share
against the bank's worst on ``rsp_id``), and ``fill_valid`` from
``fill_kind``.

The margins come from the same flat run on top-route-15, a layout of the
same netlists. The top's share of a group moved by up to 103 ps between
the two (``rst_n``, and 70 ps on the port-0 store data), since the top
pads and sizes its paths only as far as its own slack asks. Each group's
setup margin is the change of its worst share between the two layouts,
and at least 20 ps. Hold takes the same rule at SS and at FF, at least
10 ps, and the smaller of the two shares less its margin. A hold budget
below 0 stays at 0 and the top fixes hold at that position. The hold
budget is the top's least delay, so the shift mode takes it too; a first
trial that left the shift mode at 0 made the bank pad its inputs for
shift alone (bank-rebudget-3). Budgets are rounded outward to 5 ps. In
the table, times are in ps, "16 / 15" is the change of the setup share
from top-route-15 to top-route-16, and budgets read setup / hold:

==============  ===  ===================  =======  ======  ==================  ===========  =========  =========
group           dir  setup share (worst)  16 / 15  margin  hold share SS / FF  margin       derived    applied
==============  ===  ===================  =======  ======  ==================  ===========  =========  =========
req_p0_data     in   759.7 (u_bank6)      +70.2    70.2    83.7 / 40.7         23.7 / 10.0  830 / 30   600 / 30
req_p0_address  in   672.5 (u_bank7)      +48.2    48.2    101.4 / 47.5        12.6 / 10.0  725 / 35   725 / 35
req_p0_store    in   518.9 (u_bank6)      -51.6    51.6    114.7 / 59.6        10.0 / 10.0  575 / 45   575 / 45
req_p0_control  in   659.2 (u_bank7)      +18.3    20.0    123.9 / 60.6        10.0 / 10.0  680 / 50   680 / 50
req_p1          in   698.9 (u_bank7)      +6.2     20.0    158.6 / 77.2        10.0 / 10.0  720 / 65   720 / 65
req_valid       in   621.0 (u_bank6)      +9.6     20.0    217.7 / 115.5       21.5 / 14.0  645 / 100  645 / 100
req_port        in   597.8 (u_bank6)      +16.4    20.0    202.7 / 105.8       12.1 / 10.0  620 / 95   620 / 95
req_replay      in   606.8 (u_bank6)      +32.6    32.6    213.1 / 108.2       10.0 / 10.0  640 / 95   640 / 95
req_ready       out  568.3 (u_bank7)      +30.6    30.6    23.3 / 7.8          10.0 / 10.0  600 / 0    600 / 0
rsp_data        out  746.9 (u_bank6)      +20.1    20.1    -19.7 / -16.6       10.0 / 10.0  770 / 0    770 / 0
rsp_store       out  775.4 (u_bank6)      +25.8    25.8    53.7 / 34.1         15.9 / 14.7  805 / 15   805 / 15
rsp_control     out  672.6 (u_bank6)      +16.4    20.0    23.8 / 15.3         10.0 / 10.0  695 / 5    695 / 5
fill_data       in   735.6 (u_bank1)      +45.2    45.2    148.8 / 69.6        14.3 / 11.5  785 / 55   785 / 55
fill_address    in   722.8 (u_bank1)      +63.6    63.6    143.4 / 68.1        21.5 / 17.5  790 / 50   790 / 50
fill_valid      in   592.7 (u_bank0)      +32.2    32.2    171.2 / 86.0        10.0 / 10.0  625 / 75   625 / 75
fill_kind       in   541.7 (u_bank0)      +33.5    33.5    138.0 / 66.4        10.0 / 10.0  580 / 55   580 / 55
fill_ready      out  658.7 (u_bank1)      -3.2     20.0    39.0 / -5.4         19.7 / 33.4  680 / 0    680 / 0
mreq_data       out  391.4 (u_bank1)      -4.6     20.0    -13.3 / -12.1       10.0 / 10.0  415 / 0    415 / 0
mreq_control    out  617.4 (u_bank3)      -0.4     20.0    -12.5 / -14.4       14.2 / 12.7  640 / 0    640 / 0
mreq_ready      in   592.2 (u_bank2)      +19.2    20.0    168.4 / 80.9        10.0 / 10.0  615 / 70   615 / 70
rst_n           in   490.3 (u_bank6)      -102.7   102.7   160.4 / 76.8        62.6 / 30.8  595 / 45   595 / 45
scan_en         in   none                 -        -       -                   -            -          600 / 0
scan_in         in   251.8 (u_bank1)      -26.0    26.0    87.8 / 33.4         10.0 / 10.0  280 / 20   280 / 20
scan_out        out  572.7 (u_bank6)      +69.0    69.0    -47.9 / -30.2       10.0 / 10.0  645 / 0    645 / 0
==============  ===  ===================  =======  ======  ==================  ===========  =========  =========

The first cut gave every group 600 / 0. Every derived budget is applied
but the setup budget of the port-0 store data. Its window is the
narrowest: the top takes up to 760 ps at ``u_bank6`` and its share moved
70 ps between two layouts, while the nearest position delays the data by
only 41 ps at FF. The store data registers sit behind the store-buffer
clock gates, 30 to 40 ps apart from the reference register at SS once
derates count, so at 830 ps the bank has about 70 ps at SS from the port
to the register and needs about 25 ps at FF for hold with the flow's
12 ps hold margin. Three bank runs at 830 ps ended at -124.8 ps
(bank-rebudget-3, shift-mode padding), -71.1 ps (bank-rebudget-4, one hold
margin for both corners) and -38.0 ps (bank-rebudget-5), each on the hold
cells that the data path needs at FF. The group keeps the first cut's
600 ps for setup with the derived 30 ps for hold, and the flat run of
each layout remains the check that every position meets timing.

Floorplan
---------

The top is a rectangle. The banks sit in two rows of four on either side
of a west-east band of top logic; column c holds ``u_bank(2c)`` south in
R0 and ``u_bank(2c+1)`` north mirrored about the x axis, so every bank's
pins face the band. Plain channels between banks are at most 12 um wide.
The LSU port registers sit in a west strip beside the LSU pins, with the
response FIFOs and the gather's west stage just east of them at the
band's west end. The L2 ports with the fill and L2 registers and the
configuration control sit in an east strip. ``clk`` and
``rst_n`` enter on the west edge at the band, and the scan ports on the
west edge.

The band carries the two port buses and the store data eastward, the fill
bus westward, the two response chains westward and the L2 request chain
eastward. Its height follows from the number of nets that cross it at its
west end, at 55% of the M4 and M6 tracks.

In the bank, every signal pin lies on the band-facing edge (north in the
bank's own frame) on M3 and M5, in the same order in every instance. The
four data macros stand along the far edge in two facing pairs, pins
toward a logic channel between each pair. The tag and directory macros
stand in a row between the data macros and the port-side logic, close to
the compare logic. The miss queue and the port registers fill the
port-side third.

Layers
~~~~~~

Banks route signals on M1 to M5 and bring their supplies out as M5
straps. The top routes on M1 to M7. M6 to M9 carry the top's grid, M8 and
M9 power only. The top's grid is fed from bumps on M9 at a 50 um pitch
for each rail. The static IR-drop limit of 3% per rail is shared out as
0.45% in the bank and 2.55% in the top, taking 6 mW per data macro and
1.5 mW per tag or directory macro.

The split follows the drop that the sign-off command measures at each
level. The bank's own run gives 0.40% on VDD and 0.37% on VSS
(bank-route-2), so the bank keeps 0.45%. The top's run, which feeds each
bank's current at the middle of the bank's M5 strap pins, gives 1.43% on
VDD and 2.40% on VSS (release run of ``e06557f``, top-route-16). Under the
command's model the two levels add to 1.83% and 2.77%, within the 3% of
the requirements, and the top takes the 2.55% that the bank leaves.

Power grid
~~~~~~~~~~

The banks draw 607 of the top's 649 mW in the power run of top-route-8
(75.9 mW each), so the grid is sized for them. Each bank takes 108 mA per
rail over 23,510 um2, 4.6 uA/um2, against 0.44 uA/um2 for the top's own
cells in the band and strips. The top's share of 2.55% is 18 mV per rail.
A bump feeds 2,500 um2, 11.5 mA over a bank.

Sign-off takes 0.38 ohm a square on M6 and 0.40 on M7 to M9. A layer's
straps of one rail then act as a sheet of R x pitch / width:

=====  ======================  ======  =================================  ======
layer  first grid, per rail    ohm/sq  grid now, per rail                 ohm/sq
=====  ======================  ======  =================================  ======
M6     0.288 um at 10.8 um     14.3    over the banks 0.544 um at 2.7 um  1.89
M7     0.544 um at 21.6 um     15.9    over the banks 0.544 um at 2.7 um  1.99
M8     1.6 um at 25 um         6.3     2.0 um at 10 um                    2.0
M9     1.6 um at 50 um         12.5    2.0 um at 10 um                    2.0
=====  ======================  ======  =================================  ======

We measure the top's drop with the own check ``ir-spread``, which puts
each bank's current where the bank's own drop run draws it from its M5
straps. On the first grid (top-route-8) it gave 10.1% on VDD and 12.8% on
VSS. With one layer made ideal the drop fell to 9.3% (M9), 7.7% (M7) and
7.0% (M6): M6 and M7 over the banks carry most of it, since every bank's
current has to reach them inside its own outline, and their straps were
the thinnest. With M8 and M9 at 2.0 um alone it was still 7.6%.

M8 and M9 therefore use the widest strap that the rules allow (2.0 um),
the two rails alternating every 5 um, so that each 16 um bump pad sits on
two straps of its rail. Over the banks, where the top routes almost
nothing on M6 and M7 (1.2 mm and 0.6 mm of 532 mm and 430 mm in
top-route-8), a grid of the banks' own puts M6 and M7 at 0.544 um on a
2.7 um pitch, and M6 lands on every bank M5 strap at each crossing. A
first version had 1.0 um and 1.2 um straps on a 5.4 um pitch. The rules'
deck allows at most 0.64 um on M6 and M7 (the LEF gives no maximum), so
since top-route-13 the straps are half as wide at half the pitch, with
about the same sheet resistance (table).
Those straps stay 1.5 um inside the bank's outline, clear of the bank's
pins on the band edge and of the band's and channels' tracks. The band
keeps the first grid's M6 and M7, since its own current density is a tenth
of the banks'. On the layout of top-route-8 with this grid rebuilt, the
spread-current check gave 1.38% on VDD and 1.59% on VSS.

The sign-off command judges the drop of each level against its share.
The own check ``ir-spread`` (``make ir-spread``) stays as the grid's
design analysis, outside the verdict of ``make signoff``. It adds what
the command's model leaves out: the command draws each bank's whole
current at the middle of its strap pins, while ``ir-spread`` spreads it
over every M4-M5 via of the bank's straps, as the bank's own drop run
does, and so shows how the drop divides between the top's grid and the
banks' straps at each position.

Scan
----

Full scan at both levels, with the clock gates' test enable on
``scan_en``. Each bank has two chains. Top chain 2b+c runs from
``scan_in[2b+c]`` through a segment of top flops, chain c of
``u_bank<b>`` and a second segment of top flops near the west edge to
``scan_out[2b+c]``. The second segment is needed because the bank's own
``scan_out`` comes about 500 ps after the clock, too late to cross the
band within the 500 ps output budget of the func mode. ASAP7's scan
flop has an inverting output only, so the chains invert at every stage.

RTL freeze
----------

The RTL was frozen at commit ``1d9f591`` with ``MQ_DEPTH`` at 8. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Three changes have been made since. Commit
``d2cbdb7`` lowers the miss queue's free-entry threshold to ``ROOM_MIN``
= 4 (Bank pipeline), since two surviving bank mutants showed that entry 7
of every bank was never allocated. Commit ``e6f6ff7`` mends two
load-ordering defects that directed testbench cases showed (Bank
pipeline, Rules): a store record lost at the end of a lookup's cycle 2
now counts as lost for that lookup, and a fill installs for its own
loads only while another read of its VA line is outstanding. Commit
``9ed24e1`` narrows that condition to reads under the fill's ASID, or
under any ASID for a global line, since a directed case showed that two
address spaces using one VA line hid each other's fills and lost their
hits on it.

The outlines at freeze are these. The bank's die follows from 52%
starting utilization of its standard cells after scan swap (5,708 um2)
and its twelve macros (6,163 um2) over the core. The top's die follows
from the eight banks, the band height for its nets and the two strips,
so the top's own cells start far below 52% of its free area.

=========  ====================  ===========  ==============================
level      die (um)              die (um2)    starting utilization
=========  ====================  ===========  ==============================
l1d_bank   123.336 x 190.620     23,510       52.0% of the core
l1d        602.640 x 539.460     325,100      band and strips set by routing
=========  ====================  ===========  ==============================

After freeze the top's die lost 1.08 um on its south and north edges,
which carry no pins: the core keeps 2.16 um from the west and east edges,
where the pins and their buffers stand, and four rows (1.08 um) from the
other two. The die of run top-route-16 is 602.640 x 537.300 um
(323,798 um2). The bank's die is unchanged: the bank flow takes the
outline at freeze as given, since a later RTL or constraint change moves
the synthesized area, and the outline computed from it by a row or a few
sites (the miss-queue change gave 123.120 x 191.160 um, over the die-area
goal).

Sizes at ``MQ_DEPTH`` 8
~~~~~~~~~~~~~~~~~~~~~~~

The plan's cell counts were estimates before the RTL. The measured
counts, without fill, tap and decap cells:

==============  =======  ===============  ============  ============
level           plan     after synthesis  after layout  layout run
==============  =======  ===============  ============  ============
l1d_bank, each  24,000   28,223           41,961        bank-route-5
l1d, own cells  18,000   45,673           93,637        top-route-19
all             210,000  about 272,000    429,325       both
==============  =======  ===============  ============  ============

The bank is 18% over the plan after synthesis. Layout adds 13,700 cells
a bank (bank-route-5, ``make bank-cell-classes``): 7,541 hold cells
(6,350 of the 7,362 that hold repair names drive a scan input, for the
shift), 3,390 repair buffers and resized cells, 2,434 port buffers and
728 clock buffers; bank-route-2 on
the first cut of the port budgets added 15,300, 9,537 of them hold cells.
The top's own logic is 2.5 times the plan after synthesis, mostly the two
seven-entry response FIFOs with their gather registers and the
registers of the request and fill buses. Layout adds 48,000 cells
there (top-route-19): port buffers (2,998), column taps (5,048),
repeaters and setup buffers on the band's long nets (24,269), the
scan-enable tree (1,418), the clock tree (1,551), hold cells (11,748:
767 input hold chains and 10,981 from hold repair) and 955 ECO cells,
while repair rebuilt 947 cells of logic and removed 970, counted by
``make top-cell-classes``. The sizing parameter is already at the
smallest accepted depth, and no logic was added to reach a size.
