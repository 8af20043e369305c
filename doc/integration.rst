Integration of the L1 data cache
================================

Manacor-L1 is delivered as the hardened block ``l1d``, which contains
eight instances of the hardened partition ``l1d_bank``. Chip integration
places ``l1d`` as one macro beside the LSU and the L2, feeds its supply
from bumps on its M9 straps and times it through its Liberty views. The
bank's own views are delivered as well, for flat timing and for reuse of
the bank in another top.

The behaviour at the ports is given in Interface of the L1 data cache,
and the structure and budgets in the Manacor-L1 specification. Figures
come from the final layouts of run top-route-19 (``l1d``) and run
bank-route-5 (``l1d_bank``), and from the hand-off views written from
them at commit 3dd5595, unless a row says otherwise. A build from a
clean checkout reproduces both layouts exactly (the same DEF files).

Views
-----

``make handoff`` writes every view from the final databases into the
hand-off folder, with a manifest that names each view's source and the
commit of the tree.

=========================================  ==============================================
view                                       contents
=========================================  ==============================================
``gds/l1d.gds``                            the top with the eight banks' layouts merged
``gds/l1d_bank.gds``                       the bank
``lef/l1d.lef``, ``lef/l1d_bank.lef``      abstracts: pins, supply pins and obstructions
``lib/l1d_{SS,TT,FF}.lib``                 timing views of the top, one a corner
``lib/l1d_bank_{SS,TT,FF}.lib``            timing views of the bank, one a corner
``verilog/l1d.v``, ``verilog/l1d_bank.v``  netlists without fill, tap and decap cells
``verilog/*_physical.v``                   netlists with them, for layout tools
``spef/*_{SS,TT,FF}.spef``                 parasitics of each level, one file a corner
``sdc/*_{func,shift}.sdc``                 constraints of each level and mode
``timing/flat_{SS,FF}.txt``                both levels timed flat, summary
``timing/flat_shift_{SS,FF}.txt``          the same in the shift mode, with ``scan_en``
                                           at every bank against its budget
=========================================  ==============================================

Note the following about the views:

- The SRAM macros (``fakeram_256x128``, ``fakeram_32x46``) have no
  layout. They stand as empty cells in both GDS files and must be merged
  from the memory supplier's layout.
- The platform's extraction rules hold one RC model, so the SPEF files
  of the three corners carry the same values.
- The SDC files are the committed constraints with the port budgets'
  reference pin written out (see Port budgets), and the bank's budget
  table written out as one port delay a line. Each was read back
  in a session without the sign-off command's procedures and found
  equal, constraint for constraint, to the committed file as read on
  the same layout.
- The timing views are written without the SDC's driving cells, since
  the neighbours drive the ports with their own cells.
- The timing views are also written without the case analysis on
  ``scan_en``, so they carry its setup and hold arcs. The chip's mission
  constraints must hold ``scan_en`` at 0, which removes them, and its
  shift constraints time them.

Outline and pins
----------------

========  ====================  ===========================================
level     die (um)              orientation as delivered
========  ====================  ===========================================
l1d       602.640 x 537.300     R0, LSU ports on the west edge, L2 on the east
l1d_bank  123.336 x 190.620     R0, every signal pin on the north edge
========  ====================  ===========================================

The top has pins on its west and east edges only, on the horizontal
layers M4 and M6, at the die edge. The north and south edges carry none.

==========================  =====  ======================  =============
ports                       edge   y range (um)            layers
==========================  =====  ======================  =============
``lsu*`` (1,750)            west   201.4 to 337.8          M4, M6
``clk``                     west   268.62                  M6
``rst_n``                   west   269.65                  M6
``scan_en``                 west   272.75                  M4
``scan_in``, ``scan_out``   west   191.3 to 346.0          M6 in, M4 out
``l2_*`` (1,217)            east   191.7 to 312.2          M4, M6
==========================  =====  ======================  =============

The LSU pins lie in a window centred on the band of top logic, so the
LSU should sit west of ``l1d`` at that height, and the L2 east of it.
Every layer that the top uses, M1 to M9, is closed over its whole
outline in the abstract. Nothing may be routed over ``l1d``. The core
sits 2.16 um inside the die on the west and east edges, which hold the
pins, and 1.08 um inside it on the south and north edges.

Inside the top, the banks stand in two rows of four. Column c holds
``u_bank(2c)`` in the south row in R0 and ``u_bank(2c+1)`` in the north
row mirrored about the x axis, so every bank's pins face the band.

======  =============  ================  ================
column  x origin (um)  south row y (um)  north row y (um)
======  =============  ================  ================
0       46.656         1.080             345.600
1       181.008        1.080             345.600
2       315.360        1.080             345.600
3       449.712        1.080             345.600
======  =============  ================  ================

Columns are 11.02 um apart, a plain channel with no rows. Standard-cell
rows keep 5.4 um from the banks' sides and 2.16 um from their pin edges.
The bank's 2,436 signal pins lie along its north edge, 0.050 um apart,
alternating between M3 and M5 in the same order in every instance, with
``clk`` and ``rst_n`` at the east end. The bank's abstract closes M1 to
M5 over its whole outline, so the top routes over a bank on M6 and M7
only and reaches the pins from the band.

Supply
------

The supply comes in on M9 and is handed down through M8, M7 and M6 to
the banks' M5 straps and the top's own rows. M8 and M9 carry supply
only.

=====  ===================================  ==================================  ========================================================================================
layer  width (um)                           pitch, each rail (um)               use
=====  ===================================  ==================================  ========================================================================================
M9     2.0                                  10                                  vertical, the rails alternating every 5 um; VSS at x = 2.16 + 10k, VDD at x = 7.16 + 10k
M8     2.0                                  10                                  horizontal, the rails alternating every 5 um
M7     0.544                                2.7 over the banks, 21.6 elsewhere  vertical
M6     0.544 over banks, 0.288 elsewhere    2.7 over the banks, 10.8 elsewhere  horizontal, lands on every bank M5 strap it crosses
M5     0.12                                 10.8                                the top's own rows only
=====  ===================================  ==================================  ========================================================================================

The M9 straps are the supply pins of ``l1d``, each from y = 1.07 to
536.23 um. Over the banks, M6 and M7 stay 1.5 um inside each bank's
outline, clear of its pins and of the channels. The cut pitch of the M6
to M7 vias is 0.078 um and of the M8 to M9 vias 0.114 um, since the
default via arrays break the kit's cut spacing rules.

Each bank brings its supply out as 31 M5 straps per rail over its full
height. It is fed through these straps alone.

We assume bumps on a 50 um pitch for each rail, the VDD columns at
x = 2.16 + 50k um and the VSS columns at x = 27.16 + 50k um, in ten rows
at y = 43.65 + 50k um. Each bump is a 16 um pad that lands on the two
straps of its rail under it (one at the die edges), at five points over
12 um on each. The drop runs take the supply at those 1,200 points a rail
(``signoff/l1d_bumps.toml``, written by ``make top-bumps``).

The specification gives each rail 3% of static drop: 0.45% to the bank
and 2.55% to the top, a split taken from the sign-off command's own
figures at each level (specification, Layers). From the top's recording
run in ``make signoff`` at commit 4bf84ed on top-route-19 (power run at
the command's corner, the top 649.2 mW in all, each bank 76.1 mW from the
bank's run of bank-route-5) and ``make ir-spread`` on that run's power
and drop results:

=====================================================  ==========  ==========
drop                                                   VDD         VSS
=====================================================  ==========  ==========
bank alone, its own run                                0.40%       0.37%
top, each bank's current spread as its own run draws   0.99%       1.10%
it (own check ``ir-spread``, worst position)
top, worst node anywhere (``ir-spread``: VDD at a      1.20%       1.10%
west-edge filler, VSS at a feed point of ``u_bank4``)
both levels at the worst position (``ir-spread``)      1.39%       1.47%
top, the sign-off command's model (each bank's         1.43%       2.41%
current at the middle of its strap pins)
=====================================================  ==========  ==========

The last row is the figure that sign-off judges against the top's
share. A chip grid that feeds ``l1d`` other than by these bumps must be
checked again with its own feed points.

Clock
-----

``clk`` enters on the west edge at the band's middle and drives one
balanced tree from a BUFx16f root. The port registers, the band
registers and the eight bank clock pins, less the bank's own insertion
delay, land near one latency. The bank's tree starts at its ``clk`` pin.

The chip's tree must balance ``l1d`` by its mean register arrival, the
reference of every port budget, and not by the latest register. The
Liberty views give the clock tree path from ``clk`` to the earliest and
the latest register with the 5% derates, which bracket that mean.

The table below is from the hand-off views of top-route-19 (``make
handoff`` at commit 3dd5595): the mean register arrival is the one that
the constraint writer reports for the reference pin's choice, the
Liberty clock tree paths are the views' own, and the bank clock pins'
mean is the flow's report of the routed layout.

=======  ====================  ===================  ====================
corner   mean register         Liberty clock tree   bank clock pins,
         arrival (ps)          path, rise, zero     mean (ps)
                               slew (ps)
=======  ====================  ===================  ====================
SS       501.4                 464.0 to 521.8       266.8
TT       393.5                 367.4 to 417.1       not reported
FF       336.7                 312.3 to 362.7       188.9
=======  ====================  ===================  ====================

For the bank alone the mean register arrival is 243.7 ps at SS, 184.3 ps
at TT and 152.8 ps at FF, and its views' clock tree path runs from 208.7
to 249.4 ps at SS, 159.9 to 192.6 ps at TT and 133.5 to 162.6 ps at FF
(run bank-route-5, extracted with via resistance). In the top the eight
bank clock pins stay within 15.9 ps of each other at SS and 14.9 ps at
FF, against a limit of 20 ps. Timed flat, the banks' mean register
arrival lies -15.4 to +1.9 ps from the top's at SS and -8.7 to +6.9 ps at
FF (flat timing of top-route-19).

The port registers sit close to the mean arrival, which the budgets
count from. The table gives their clock latency in the final layout.

=======  ======================  ==================  ======================
corner   west (LSU) registers    east (L2)           offset from the mean
         (ps)                    registers (ps)      arrival (ps)
=======  ======================  ==================  ======================
SS       482.3 to 510.7          490.1 to 506.9      -19.1 to +9.3
FF       329.1 to 343.6          321.9 to 337.0      -14.8 to +6.9
=======  ======================  ==================  ======================

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at
least 4 cycles. It is timed as a data input on ``clk`` with a 500 ps
budget, so the chip must deliver it from a register clocked by ``clk``.
Inside, it is registered once at the west edge and once more in front of
every unit and every bank, so all flip-flops see it two edges after the
port. The handshake outputs (every ``ready`` and ``valid``) reset from
the first register, one edge earlier.

After reset the cache sends a sync request to the L2 (request kind 3).
It sends no other L2 request, accepts no LSU request and drops every
fill-channel packet other than the sync answer (fill kind 5) until that
answer has arrived. ``l2_fill_ready`` can be high two cycles after
``rst_n`` rises, and ``lsu*_req_ready`` only after the sync answer. The
exact cycles are in Interface of the L1 data cache, section Reset.

The L2 must keep the obligations listed in Interface of the L1 data
cache, section Obligations of the L2. For integration the ones that
matter most are these:

- answer every line read with one two-beat fill, beat 1 in the cycle
  right after beat 0, and every store with one echo;
- answer a sync only after every request sent before it;
- send no configuration packet while it holds an unanswered sync, and a
  new one only after the previous one has been acknowledged;
- keep taking requests while an acknowledgement is pending.

Scan
----

Both levels have full scan, with every clock gate's test enable on
``scan_en``. In the mission mode ``scan_en`` must be held at 0. In the
shift mode it is high, every clock gate is open and the chains shift at
100 MHz. ``scan_en`` has its own buffer tree inside the top, which
takes 1.03 to 1.98 ns at SS from the port to the banks (``u_bank0``
nearest, ``u_bank7`` farthest; flat timing of the shift mode on
top-route-19). The bank takes 6.5 ns outside for ``scan_en`` in the
shift mode, the top's 4.0 ns at its port and the tree, and the flat run
checks that budget at every position (5.02 to 5.99 ns on top-route-19).

There are sixteen chains. Chain 2b+c runs from ``scan_in[2b+c]``
through a segment of top flip-flops, chain c of ``u_bank<b>`` (5,393
cells for chain 0, 5,392 for chain 1) and a second top segment near the
west edge to ``scan_out[2b+c]``. ASAP7's scan flip-flop has an inverting
output only, so the data inverts at every cell; chains 0, 2, 4, 7, 9, 10,
12, 14 and 15 end with the data true, the others inverted. Lengths from
the scan shift check of the final netlist of top-route-19 (``make
scan-shift-top``):

=======  ======  =======  ======  =======  ======  =======  ======
chain    cells   chain    cells   chain    cells   chain    cells
=======  ======  =======  ======  =======  ======  =======  ======
0        5,974   4        6,254   8        6,407   12       7,370
1        5,973   5        6,253   9        6,406   13       7,363
2        5,968   6        6,229   10       6,372   14       7,308
3        5,967   7        6,228   11       6,371   15       7,298
=======  ======  =======  ======  =======  ======  =======  ======

The longest chain needs 7,370 shifts, 73.7 us at 100 MHz; the sixteen
chains hold 103,741 scan cells. The scan ports
have a 500 ps budget in the mission mode and 4.0 ns in the shift mode.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of
``l1d``. In the delivered SDC that reference is written out as the
clock pin of one register, the one nearest the mean at every corner
(``u_lsu_port0/skid_payload[306]$_DFF_P_/CLK`` in the hand-off views
of top-route-19), given to
``set_input_delay`` and ``set_output_delay`` by ``-reference_pin``. A
timer that lacks ``-reference_pin`` can use ``-clock clk`` and add that
pin's clock latency at the corner, which is close to the mean register
arrival given under Clock, to each delay.

===========  ===============  ===============  ===========  ==============
ports        func input       func output      minimum      shift
===========  ===============  ===============  ===========  ==============
``lsu*``     650 ps           650 ps           0            4.0 ns
``l2_*``     450 ps           450 ps           0            4.0 ns
others       500 ps           500 ps           0            4.0 ns
===========  ===============  ===============  ===========  ==============

The budgets assume the following of the LSU and the L2:

- Their registers are clocked by ``clk`` at the same time as the mean
  register arrival of ``l1d``, within the 30 ps setup and 10 ps hold
  uncertainty of the constraints.
- An input arrives at most 650 ps (LSU) or 450 ps (L2) after that edge,
  counting the neighbour's clock to output, logic and wire, and changes
  no earlier than the edge. ``l1d`` keeps the remaining 320 ps (LSU) or
  520 ps (L2) less setup for its own path.
- An output is valid at most 320 ps (LSU) or 520 ps (L2) after the
  edge, and the neighbour's wire, logic and setup fit in the remaining
  650 or 450 ps. Its hold requirement is at most 0.
- Inputs are driven as by a BUFx4_ASAP7_75t_R, and each output sees at
  most 5 fF.

The margin on these paths is thin. The sign-off timing of top-route-19
met setup at SS with +3.6 ps (``lsu0_req_wdata[17]`` into the LSU port's
head register) and hold at FF with +4.3 ps over all paths (a scan link
in the fill port; the inputs lie above it). The input hold margin holds
for the BUFx4 driver only. With an ideal input transition, as the hand-off timing views are
written, the least hold slack at FF is -1.7 ps (``lsu1_req_addr[0]``
into ``u_lsu_port1/head_payload[20]``, in the session that writes the FF
view of top-route-19), and 16 endpoints lie below 0: two LSU port 1
head registers and 14 entries of the fill port, down to -1.5 ps. A
stronger driver than BUFx4, or an input that changes
before the edge, must be met by a new budget and a new layout of
``l1d``, as must a neighbour that takes more than its setup budget.

Bank budgets in another context
-------------------------------

A bank port path is one cycle long and is split between the top and the
bank, counted from the mean clock arrival at the bank's registers. The
bank of ``l1d`` is built to budgets derived from the flat timing of
``l1d`` itself (Manacor-L1 specification, Rebudget from the flat run):
each of 24 port groups has the setup budget that the worst position's
share asks, with the change of that share between two layouts as margin,
and a hold budget from the nearest position's least delay. The store
data of port 0 keeps the first cut's 600 ps for setup. The flat run of
each layout checks all eight positions. For another top the budgets are
derived anew:

- Place and route the new top with the bank's abstract and its
  balancing view, so that the banks' registers land with the top's, and
  a second layout of the same netlists (another floorplan or seed), so
  that the margins can be measured.
- Time both levels flat with every instance's parasitics, for each of
  the two layouts, and run ``make bank-budgets`` on the first with
  ``BUDGET_COMPARE`` naming the second's budget folder
  (``BUDGET_TOP_NETLIST`` and the related variables give the netlists
  and parasitics). It gives, for every port at each position, the top's
  share of the path, and for each group the worst position's share, its
  margins and the budgets rounded outward to 5 ps.
- A hold budget below 0 means that the top must add the delay at that
  position, so it is entered as 0. The hold budget is the top's own
  least delay, so it holds in the shift mode too.
- Write the budgets into ``constraints/l1d_bank_budgets.tcl``, which
  both modes of the bank read, and into the port entries of the bank's
  sign-off configuration; rebuild the bank, sign it off alone, and time
  both levels flat again. A group that the bank cannot meet is fixed at
  its cause in either level, or keeps a wider budget with the top's
  share checked flat.

Estimates
---------

Some figures rest on models that are not sign-off quality. They must be
taken again once better models are at hand.

- The SRAMs have a typical Liberty view only, which serves every corner
  under a 10% derate. Every bank path into or out of a macro, the bank's
  clock insertion (the macros' clock pins hang on its tree), the bank's
  Liberty views and every figure built on them, including the top's
  views, are estimates at SS and FF. So is the power of the macros
  (6 mW for each data macro and 1.5 mW for each tag or directory macro).
- The top was placed, routed and extracted with the bank as an abstract
  that closes M1 to M5. The top's SPEF does not see the bank's wires, and
  the bank's SPEF does not see the top's M6 and M7 wires and grid above
  it, so coupling across the boundary is missing from both. Flat timing
  joins the two SPEF files and has the same gap.
- The top's timing views and clock report time the banks by the bank's
  Liberty view, not its netlist. The flat timing summaries time both
  netlists together and are the better reference for the bank ports.
- The SPEF files of all corners carry the platform's one RC model.
- The top's drop run counts each bank by the power of the bank's own run
  (76.1 mW for bank-route-5) and assumes the bump
  pattern above.
