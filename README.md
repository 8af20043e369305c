# Manacor-L1

Manacor-L1 is the L1 data cache of a GPU shader core: 128 KB, four ways,
128-byte lines, virtually tagged with a reverse directory that keeps every
physical line in one virtual slot, write-through without store allocate,
in ASAP7 at 1.0 GHz. It is built as one hardened bank partition,
`l1d_bank` (16 KB, 12 SRAM macros), placed eight times under the top
level `l1d`, which routes requests from two LSU ports, gathers the
responses and runs the L2 link.

<img src="doc/images/l1d_routed.png" width="480" alt="routed top">
<img src="doc/images/l1d_bank_routed.png" width="140" alt="routed bank">

The routed top (run top-route-16, supply straps hidden): eight banks in
two rows of four, north row mirrored, the band of top logic between them,
the LSU ports in the west strip and the L2 ports in the east strip. The
routed bank (run bank-route-2): data macros in two facing pairs on the far
edge, the tag and directory row above them, logic toward the 2,436 signal
pins on the band edge. The top's global-route congestion map of run
top-route-16 is `doc/images/l1d_groute_congestion.svg`.

**Status: not signed off.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit `e06557f` with an empty build folder
(3 h 4 min on this machine) rebuilt both levels, which came out identical
to runs bank-route-2 and top-route-16 (the same DEF files), ran the
sign-off command on each under the release bars, and then every own
check:

- `l1d_bank`: **SIGNOFF PASS** under the release bars (29 checks,
  `runs/signoff_l1d_bank_release.txt`).
- `l1d`: **SIGNOFF FAIL** under the release bars: 29 checks pass (drc,
  lvs, routing, slack, electrical, clocks, power, goals and record among
  them), and ir fails (`runs/signoff_l1d_release.txt`). ir stands on the
  pending list with a reason that starts with 'tool:', and the report
  marks it open; the release bars fail every open item. The command's
  drop run feeds each bank's current in at the middle of its M5 strap
  pins, and VSS reads 2.40% against 2% (VDD 1.43% passes). Our own check
  `ir-spread`, which puts each bank's current where the bank's own drop
  run draws it, stands in for it and passes: the top's drop is at most
  0.99% on VDD and 1.11% on VSS at the banks' positions (1.23% on VDD at
  the worst top node), 1.39% and 1.48% with the bank's own, against 2%
  and 3%.
- Own checks, all passing: the floorplan checks of both levels, the
  four-state reset check, scan shift through every chain of both levels
  (16 chains, 103,989 bits at the top), SLVT share, flat timing at all
  eight positions and the spread-current drop check.

Release 1.0 is therefore not signed off (see Release 1.0).

The top's die now meets its area goal (602.640 x 537.300 um, 323,798
um2): the core keeps four rows from the south and north edges, which
carry no pins. The figures in `runs/signoff.csv` are those that the
recording run of top-route-15 wrote; top-route-16's lie within 2% of
them, and the record check passes on them. They were not recorded again.

The RTL is frozen at commit `1d9f591` with `MQ_DEPTH` 8 (see the
specification, section RTL freeze).

## Targets and results

Figures come from the final layouts, runs bank-route-2 and top-route-16
(commit `c18dff8`; the clean checkout of `764538c` rebuilt both
identically, the same DEF files), unless a row names another run: the
sign-off command's figures from the release run of commit
`e06557f` (`runs/signoff_l1d_release.txt`,
`runs/signoff_l1d_bank_release.txt`), the own checks' from
`make signoff` and from the runs recorded in `runs/top_route.rst`. The
bench figures are from the workload run of the testbench.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, bank | 1.0 GHz | setup +21.7 ps, hold +8.8 ps (sign-off) | bank-route-2 |
| core clock, top | 1.0 GHz | sign-off: setup +11.6 ps at SS, hold +4.9 ps at FF, both modes | top-route-16 |
| core clock, both levels flat | 1.0 GHz | setup +8.5 ps (SS); hold +14.9 ps (SS), +5.0 ps (FF) | own check `flat-timing`, top-route-16 |
| hits per clock | >= 2 | 2.0 | bench workload |
| fill lines per clock, one bank | >= 0.5 | 0.5 | bench workload |
| hit latency | <= 8 cycles | 7 | bench workload |
| fill latency | <= 7 cycles | 5 | bench workload |
| LSU port budgets | 650 ps in and out | constrained and met (setup +11.6 ps at `lsu0_req_wdata[481]`) | top-route-16 |
| L2 port budgets | 450 ps in and out | constrained and met (hold +4.9 ps at FF on `l2_fill_data[288]`) | top-route-16 |
| bank port slack, all eight positions, flat | >= 0 | setup in >= 20.9 ps, out >= 24.1 ps; hold in >= 69.4 ps, out >= 41.2 ps | own check `flat-timing`, top-route-16 |
| bank registers against the top's, flat | | -1.8 to +4.2 ps at SS, +2.2 to +11.5 ps at FF | own check `flat-timing`, top-route-16 |
| bank starting utilization | 52% | 52.0% | bank-route-2, own check `bank-check` |
| channels between banks | <= 12 um | 10.8 um | top-route-16, own check `top-check` |
| SLVT share | <= 32% | bank 2.3%, top 22.2%, all 6.5% (final layouts) | own check `vt-share` |
| static IR drop, bank share | <= 1.0% | VDD 0.40%, VSS 0.37% | bank-route-2 |
| static IR drop, top share | <= 2.0% | own check `ir-spread`: VDD 0.99%, VSS 1.11% at the worst position (any top node: VDD 1.23%); sign-off command: VDD 1.43%, **VSS 2.40%** (see Open) | top-route-16 |
| static IR drop, both levels | <= 3% per rail | VDD 1.39%, VSS 1.48% at the worst position | own check `ir-spread`, top-route-16 |
| bank clock pins balanced | within 20 ps | 6.2 ps at SS, 9.7 ps at FF (routed) | top-route-16 |
| die area | at most 23,511 and 325,100 um2 | bank 23,510 um2, top 323,798 um2 (602.640 x 537.300 um) | bank-route-2, top-route-16 |
| cells, bank (24,000 in the plan, 48,000 in the limits) | synthesis at most 72,000 | 27,661 after synthesis, 42,939 after layout | bank-route-2 |
| cells, top's own (18,000 in the plan, 36,000 in the limits) | synthesis at most 54,000 | 45,673 after synthesis, 91,570 after the ECO | top-route-16 |
| cells, all (210,000 in the plan) | | about 267,000 after synthesis, 435,082 after layout | |

## What is closed and what is open

Closed:
- the specification, interface and bank contract, after three review
  rounds and two rounds of Murphi models (`doc/design_review.rst`,
  `doc/model.rst`);
- the RTL of both levels at full size, frozen; the self-checking
  testbench with its reference model; lock, design, bench, coverage and
  mutants of the top in CI;
- the bank: GDS, Liberty views written one corner a session, a balancing
  view for the top's tree, routed abstract; **SIGNOFF PASS l1d_bank** in
  the clean-checkout release run. Of its mutant
  draw, the survivors that no port of `l1d` can see are each explained
  in `runs/bank_route.rst`; the configuration acknowledgement has a
  latency bound in the interface note, checked by the testbench;
- the top's timing: setup and hold pass in sign-off at every corner and
  mode. The flow reads the port budgets' reference register once its
  wires are estimated or extracted, and extracts as the sign-off does,
  with via resistance; its own final timing is within 0.5 ps of the
  sign-off's (`runs/top_route.rst`);
- the top's die within its goal: the core keeps 2.16 um from the pin
  edges and 1.08 um from the others (602.640 x 537.300 um, 323,798 um2);
- the top's drc, lvs, routing, electrical, clocks, power, goals, record
  and every other check of the command except ir, in the clean-checkout
  release run;
- the top's supply grid, sized for the banks' current (specification,
  Power grid), with straps over the banks within the deck's maximum
  width;
- the top's clock tree balances the banks by their mean register arrival
  (the bank's balancing view);
- the bank's port budgets derived from the flat run for twenty port
  groups (`make bank-budgets`, specification, Rebudget from the flat
  run), with two bank trials at those budgets;
- hand-off views (`make handoff`, into `build/handoff/`, with a
  manifest) and the integration notes (`doc/integration.rst`), from the
  final layouts;
- own checks, each seen to fail on a bad input (the `*-faults` targets):
  scan shift through every chain, the four-state reset check, flat timing
  at all eight positions, SLVT share, the floorplan checks, the bump
  positions of the top's supply, the spread-current drop check, and the
  read-back of the hand-off constraints.

Open:
- `l1d:ir` (tool, in `signoff/pending`): the sign-off command feeds each
  bank's current in at the middle of its 31 M5 strap pins, so the
  current runs along the bank's own 0.12 um straps to the nearest top
  landing; at the worst point 2.95 mA leave one such node over 1.2 to
  1.5 um of M5. The bank's own run feeds the same straps along their
  length. Our own check `ir-spread` stands in (see the table). We did not
  move a landing onto the pins' mid-line, which would hide the model's
  drop without changing the real one. Run again with the command's
  current version (1.6d) on top-route-15 and on top-route-16, it gave
  the same 2.3993% on VSS.
- The bank's derived budgets do not close in the bank (-60.7 ps on
  `req_port` in the second trial), so the first cut of 600 ps stays in
  force; every position's ports pass flat with at least 20.9 ps.

Weaknesses found and listed:
- The top's global route leaves 64 tracks over the adjusted capacity on
  63 gcell edges in top-route-16 (band over the first and second
  columns, and the east strip's fence edge). The router reports free
  tracks on every such edge: the overflow is into the 20% held back for
  detailed routing, which then routes with no violation. The cause is
  the two response FIFOs' 3,555 entry registers standing in the band
  beside the first column, where the band's horizontal layers are
  fullest (guide counts in `runs/top_route.rst`). Detailed routing was
  started anyway, which departs from the rule of routing in detail only
  with no overflow.
- The LSU write-data and L2 fill inputs have a narrow window at both
  ends (setup +11.6 ps at SS, hold +4.9 ps at FF): the input delay
  counts from the reference register's clock and the capture from the
  port register's, so the 5% derates on about 460 ps of tree take some
  45 ps of the window.
- The top's own cells (45,673 after synthesis, 91,570 after the ECO) are
  well above the plan's 18,000, mostly the response FIFOs, the gather
  register, repeaters on the band and hold cells (specification, Sizes
  at MQ_DEPTH 8).
- Seven bank-level mutants survive, none visible at a port of `l1d`
  (`runs/bank_route.rst`); the top draw passes.
- Miss-queue entry 7 of each bank is never allocated: the free-entry
  margin is one entry larger than the accesses in flight need.
- The top's CI steps stop at synthesis and its early checks; the top's
  layout and sign-off run only in `make signoff`.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, with its hand-off views
from `make handoff`. It is **not signed off**: `l1d_bank` passes its
release run, and `l1d` fails its release run on one item, `l1d:ir`, a
'tool:' row with its own check standing in (see Open). The verdicts
above come from `make signoff SIGNOFF_FLAGS=--release` at commit
`e06557f`; the tagged commit after it changes only this README, the ir
row's text in `signoff/pending`, the integration notes' drop table and
the records of that run, and no RTL, constraint, flow script or layout.
`make handoff` in the same clean checkout after its sign-off built every
view (26 views with their manifest, which names commit `e06557f` and a
clean tree, in 7 min 33 s) from the layouts that the sign-off judged. CI (`bash .ci/run`) keeps its seven steps and passed in
8 min 41 s on a clean clone of commit `e06557f`.

## Using the repository

| command | what it does |
|---|---|
| `make bench-verilator` | the twelve testbench runs in Verilator |
| `make bench` | the same runs in the four-state simulator |
| `make xcheck` | the four-state reset check |
| `make ci-flow` | bank synthesis, floorplan and placement with checks, equivalence |
| `make bank-gds bank-views bank-abstract` | the bank to GDS and its views |
| `make top-gds` | the top from synthesis through the ECO stage to GDS |
| `make flat-timing` | both levels timed flat with their parasitics |
| `make ir-spread` | the top's static drop with the banks' current spread over their straps |
| `make bank-budgets` | the bank's port budgets derived from the flat run |
| `make top-cell-classes` | the top's cells by the step that added them |
| `make handoff` | every hand-off view into `build/handoff/`, with a manifest |
| `make signoff` | both levels to GDS, the sign-off command on each, and every own check |
| `make scan-shift-faults flat-timing-faults xcheck-faults floorplan-check-faults ir-spread-faults handoff-sdc-faults bank-budgets-faults` | each own check on a bad input (outside CI) |
| `make top-pictures bank-pictures` | the routed top, its congestion map and the routed bank |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `bash .ci/run` | what CI runs (about 10 minutes) |

The tools that each step runs, and their versions, are listed in
`tools/README.rst`. The project needs the `signoff` command installed on
the machine; only its SIGNOFF PASS counts as signed off. A full sign-off
run of the top needs about 33 GB of memory and two and a half hours on 10 threads; `make signoff`
from a clean checkout took 3 h 4 min on 15 cores.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking, budgets and the RTL freeze
- `doc/interface.rst`: ports, transfers and the outcome of every collision
- `doc/bank_ports.rst`: the contract between the top and a bank
- `doc/pipeline.rst`: the bank's slot schedule and rules
- `doc/model.rst`: the protocol and pipeline models
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and the records of deciding runs
