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

The routed top (run top-route-8): eight banks in two rows of four,
north row mirrored, the band of top logic between them, the LSU ports in
the west strip and the L2 ports in the east strip. The routed bank (run
bank-route-2): data macros in two facing pairs on the far edge, the tag
and directory row above them, logic toward the 2,436 signal pins on the
band edge. The top's global-route congestion map is
`doc/images/l1d_groute_congestion.svg`.

**Status: not signed off.** The bank is signed off (SIGNOFF PASS
l1d_bank). The top reaches GDS, and its full sign-off run (run
top-route-8) ends SIGNOFF FAIL on ir alone: 28 checks pass, and the
static drop reaches 10.5% on VDD and 18.6% on VSS at the banks, against
2%. That miss stands in `signoff/pending` (added after the run) with what
was seen; its cause is not settled yet (see below).

The RTL is frozen at commit `1d9f591` with `MQ_DEPTH` 8 (see the
specification, section RTL freeze).

## Targets and results

Bank figures come from the sign-off run of the bank-route-2 layout with
the testbench of commit `2c1216f`; top figures from run top-route-8,
built at commit `6a0cde5`, and its sign-off run (`runs/signoff_l1d.txt`).
The bench figures are from the workload run of the testbench.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, bank | 1.0 GHz | setup +21.7 ps, hold +8.8 ps (sign-off) | bank-route-2 |
| core clock at SS, top | 1.0 GHz | sign-off: setup +3.8 ps at SS, hold +7.4 ps at FF, both modes (flow's own extraction: setup +8.4 ps, hold +7.4 ps) | top-route-8 |
| core clock, both levels flat | 1.0 GHz | setup +21.0 ps (SS), hold +32.2 ps (SS), +7.4 ps (FF) | own check `flat-timing`, top-route-8 |
| hits per clock | >= 2 | 2.0 | bench workload |
| fill lines per clock, one bank | >= 0.5 | 0.5 | bench workload |
| hit latency | <= 8 cycles | 7 | bench workload |
| fill latency | <= 7 cycles | 5 | bench workload |
| LSU port budgets | 650 ps in and out | constrained and met in sign-off slack | top-route-8 |
| L2 port budgets | 450 ps in and out | constrained and met in sign-off slack | top-route-8 |
| bank port slack, all eight positions, flat | >= 0 | setup in >= 33.1 ps, out >= 51.8 ps; hold in >= 88.3 ps, out >= 27.7 ps | own check `flat-timing`, top-route-8 |
| bank starting utilization | 52% | 52.0% | bank-route-2, own check `bank-check` |
| channels between banks | <= 12 um | 10.8 um | top-route-8, own check `top-check` |
| SLVT share | <= 32% | bank 2.3%, top 21.4%, all 6.7% (final layouts) | own check `vt-share`, bank-route-2 and top-route-8 |
| static IR drop, bank share | <= 1.0% | VDD 0.40%, VSS 0.37% | bank-route-2 |
| static IR drop, top share | <= 2.0% | **missed**: VDD 10.53% (73.7 mV at u_bank7), VSS 18.59% (130 mV at u_bank2) | top-route-8 |
| bank clock pins balanced | within 20 ps | 8.6 ps at SS, 7.2 ps at FF (routed) | top-route-8 |
| die area | | bank 23,510 um2, top 325,100 um2 | bank-route-2, top-route-8 |
| cells, bank (24,000 in the plan, 48,000 in the limits) | synthesis at most 72,000 | 27,661 after synthesis | bank-route-2 |
| cells, top's own (18,000 in the plan, 36,000 in the limits) | synthesis at most 54,000 | 45,673 after synthesis, 104,097 routed | top-route-8 |
| cells, all (210,000 in the plan) | | about 267,000 after synthesis | |

## What is closed and what is open

Closed:
- the specification, interface and bank contract, after three review
  rounds and two rounds of Murphi models (`doc/design_review.rst`,
  `doc/model.rst`);
- the RTL of both levels at full size, frozen; the self-checking
  testbench with its reference model; lock, design, bench, coverage and
  mutants of the top in CI;
- the bank: GDS, Liberty views written one corner a session, routed
  abstract, and its full sign-off run: **SIGNOFF PASS l1d_bank**
  (`runs/signoff_l1d_bank.txt`, figures in `runs/signoff.csv`);
- the top: scan stitched through every bank chain, balanced clock tree,
  port buffers kept through repair, the scan-enable tree repaired under
  the shift constraints, detailed route with no router violations, an
  ECO stage on the routed layout, GDS with the banks' layouts merged, and
  its full sign-off run, in which lock, size, structure, design, bench,
  coverage, equiv, rtl, gatesim, crossings, placement, mutants, power,
  grid, lvs, parasitics, electrical, slack, corners, macros, exceptions,
  clocks, constrained, sdc, drc, routing, levels and goals pass, with
  the figures recorded in `runs/signoff.csv` (`runs/signoff_l1d.txt`);
- flat timing of both levels with each instance's parasitics, and the
  port budgets checked against it (no change was needed);
- own checks, each seen to fail on a bad input (the `*-faults` targets):
  scan shift through every chain (bank final netlist; the top's final
  netlist of top-route-8 with the banks' final netlists, 16 chains,
  103,989 bits, 88 minutes), the four-state reset check, flat timing,
  SLVT share, the floorplan checks, and the bump positions of the top's
  supply. The latency and throughput figures are judged by the
  sign-off command's goals, so no own script repeats them, and the SDC
  files set no clock transition limit, so there is no own clock-slew
  check.

Open:
- the top's static IR drop (row `l1d:ir`): 10.53% on VDD and 18.59% on
  VSS against 2%, worst at the banks, which draw 607 mW of the top's
  649 mW. The largest branch currents lie on the banks' centre lines, as
  if each bank's current entered the top's grid near one point rather
  than over its 31 M5 strap pins. Whether the grid over the banks is too
  thin for the banks' current or the drop comes from how the sign-off
  command models a hardened block's current is not yet told apart; an
  own drop run with each bank's current spread over its pins comes
  first, then a wider grid over the banks;
- the top is therefore not signed off.

Weaknesses found and listed:
- The top's global route leaves one to three tracks over the reduced
  capacity on 95 gcell edges (101 tracks; 70 in top-route-final) in the
  band beside the first column, where the response FIFOs meet the band's
  traffic. Detailed routing was started anyway and left no violations,
  as it did in every trial with the same spot (`runs/top_route.rst`).
  This departs from the rule of routing in detail only with no overflow.
- The top's setup margin at SS is thin: +3.8 ps in sign-off, on the LSU
  inputs into the port registers and the response FIFOs' head clock
  gates, whose clock pins sit about 190 ps before the mean register
  arrival that the port budgets count from. The ECO stage gives such
  clock gates and flip-flops the SLVT flavour of the same cell.
- The bank's registers land 10 to 25 ps before the top's when timed flat,
  since the tree builder balances the bank pins by the view's clock-tree
  path, which counts a weaker clock driver than the top's tree. Flat
  timing passes with this offset.
- The top's own cells (45,673 after synthesis, 104,097 after placement,
  repair, the tree and the ECO) are well above the plan's 18,000,
  mostly the seven-entry response FIFOs, the gather register and hold
  delay cells.
- Eight bank-level mutants survive; seven change nothing visible at the
  top and one only delays a configuration acknowledgement, which the
  specification does not bound.
- The top's CI steps stop at synthesis and its early checks; the top's
  layout and sign-off run only in `make signoff`.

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
| `make signoff` | both levels to GDS, the sign-off command on each, and every own check |
| `make scan-shift-faults flat-timing-faults xcheck-faults floorplan-check-faults` | each own check on a bad input (outside CI) |
| `make top-pictures bank-pictures` | the routed top, its congestion map and the routed bank |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `bash .ci/run` | what CI runs (about 10 minutes) |

The tools that each step runs, and their versions, are listed in
`tools/README.rst`. The project needs the `signoff` command installed on
the machine; only its SIGNOFF PASS counts as signed off. A full sign-off
run of the top needs about 20 GB of memory.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking, budgets and the RTL freeze
- `doc/interface.rst`: ports, transfers and the outcome of every collision
- `doc/bank_ports.rst`: the contract between the top and a bank
- `doc/pipeline.rst`: the bank's slot schedule and rules
- `doc/model.rst`: the protocol and pipeline models
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and the records of deciding runs
