Runs
====

One row per run that reached a stage worth keeping. Timing is setup and
hold at SS with the uncertainties and 5% derates, with ideal clocks
before the clock tree and estimated wires before extraction. Overflow is
global-route overflow in tracks. Area is the standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - bank-place-0
     - l1d_bank
     - global placement
     - -49
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - bank_place.rst
   * - bank-place-1
     - l1d_bank
     - global placement
     - +5.6
     - 0
     - +8.8
     - not run
     - not run
     - 12,380 (with macros)
     - bank_place.rst
   * - top-groute-0
     - l1d
     - global route
     - -211
     - -17,756
     - not kept
     - 24,577
     - not run
     - 7,019 (synthesis)
     - top_groute.rst
   * - top-groute-1
     - l1d
     - global route
     - -66.6 (placement +28.8)
     - -661.9
     - -5.2
     - 1,715
     - not run
     - 7,019 (synthesis)
     - top_groute.rst
   * - top-groute-2
     - l1d
     - global route (before the clock tree)
     - not kept
     - not kept
     - not kept
     - 53
     - not run
     - 7,019 (synthesis)
     - top_cts.rst
   * - top-cts-0
     - l1d
     - clock tree, global route
     - -329.4
     - -226,743
     - -446.8
     - 809
     - not run
     - not kept
     - top_cts.rst
   * - top-cts-1, top-groute-3
     - l1d
     - clock tree, global route
     - -86.3
     - -2,656
     - +26.4 (FF +5.9)
     - 1
     - not run
     - not kept
     - top_balanced_tree.rst
   * - bank-route-1
     - l1d_bank
     - GDS, full sign-off
     - +5.2 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 1,374 (against derated capacity)
     - 0
     - 7,043
     - bank_route.rst
   * - top-cts-2
     - l1d
     - clock tree, global route
     - -101.4
     - -10,823
     - +32.8 (FF +1.1)
     - 1
     - not run
     - not kept
     - top_balanced_tree.rst
   * - bank-route-2
     - l1d_bank
     - GDS, full sign-off
     - +21.7 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 2,336 (against derated capacity)
     - 0
     - 7,059
     - bank_route.rst
   * - top-route-1 to top-route-C
     - l1d
     - GDS (trials)
     - -77.8 to -1.8 (routed)
     - see record
     - -1.6 to +8.5 (FF)
     - 1 to 188 (one trial 130,679)
     - not run
     - not kept
     - top_route.rst
   * - top-route-7
     - l1d
     - GDS, ECO, flat timing, sign-off (electrical failed)
     - +1.8 (routed, flow); +18.7 (flat)
     - 0
     - +8.5 (FF)
     - 142
     - sign-off run
     - not kept
     - top_route.rst
   * - top-route-final
     - l1d
     - GDS, ECO, flat timing, sign-off run (electrical failed; drc and the checks after it without result)
     - -4.4 (routed, flow); +19.0 (flat)
     - -4.7 (flow)
     - +9.3 (FF, flow); +6.4 (FF, flat)
     - 70
     - sign-off run, no result
     - not kept
     - top_route.rst
   * - top-route-8
     - l1d
     - GDS, ECO, flat timing, full sign-off (ir failed, 28 checks passed)
     - +8.4 (routed, flow); +3.8 (sign-off); +21.0 (flat)
     - 0
     - +7.4 (FF, flow, sign-off and flat)
     - 101
     - sign-off drc passes
     - 14,676 (cells, sign-off)
     - top_route.rst
   * - bank-rebudget-1
     - l1d_bank
     - route (trial of the derived budgets)
     - -22.9 (flow)
     - not kept
     - +10.4 (FF, flow)
     - not kept
     - not run
     - not kept
     - bank_route.rst
   * - bank-rebudget-2
     - l1d_bank
     - route (derived budgets, hold budgets at 0 or more)
     - -60.7 (flow)
     - -1,355 (flow)
     - +11.7 (FF, flow)
     - not kept
     - not run
     - not kept
     - bank_route.rst
   * - top-route-9
     - l1d
     - detailed route (bank straps to the outline)
     - -142.5 (global route)
     - -1,267 (global route)
     - +0.3 (FF, global route)
     - 202
     - 331 router violations
     - not kept
     - top_route.rst
   * - top-route-10
     - l1d
     - GDS, flat timing
     - +0.9 (routed, flow); +17.4 (flat)
     - 0 (flow)
     - +2.1 (FF, flow); -5.5 (FF, flat)
     - 105
     - 0 router violations
     - 88,174 (cells)
     - top_route.rst
   * - top-route-11
     - l1d
     - GDS (hold margins 10 and 8 ps)
     - -2.4 (routed, flow)
     - -5.8 (flow)
     - +7.8 (FF, flow)
     - 125
     - 0 router violations
     - not kept
     - top_route.rst
   * - top-route-12
     - l1d
     - GDS, flat timing, scan shift, sign-off (ir, slack and drc failed; 23 checks passed)
     - +0.9 (flow); +12.1 (sign-off); +15.5 (flat)
     - 0
     - +5.0 (FF, flow); -4.7 (FF, sign-off); -2.7 (FF, flat)
     - 105
     - sign-off drc: 257 M6.W.2, 240 M7.W.2
     - 88,611 (cells)
     - top_route.rst
   * - top-route-13
     - l1d
     - GDS (M6 and M7 straps at 0.544 um); sign-off lvs, electrical and slack (hold missed); drc, routing and ir without verdict
     - +16.8 (routed, flow); met (sign-off)
     - 0 (flow)
     - -4.1 (FF, flow); -4.9 (FF, sign-off, 30 endpoints)
     - 64
     - 0 router violations
     - not kept
     - top_route.rst
   * - top-route-14
     - l1d
     - GDS (port budgets read on wires); flat timing; sign-off slack and electrical (setup missed)
     - +7.4 (flow); -3.0 (sign-off, 1 endpoint); +12.3 (flat)
     - 0 (flow)
     - +6.2 (FF, flow); +0.2 (sign-off); +3.3 (FF, flat)
     - 57
     - 0 router violations
     - 93,920 (cells)
     - top_route.rst
   * - top-route-15
     - l1d
     - GDS (extraction with via resistance); flat timing; full sign-off in the clean-checkout make signoff of 0d55dd1 (27 checks pass, ir open, goals failed on die area)
     - +11.0 (flow); +11.1 (sign-off); +15.1 (flat)
     - 0
     - +4.7 (FF, flow); +4.7 (sign-off); +4.0 (flat)
     - 76
     - sign-off drc and routing pass
     - 93,638 (cells)
     - top_route.rst
   * - top-route-16
     - l1d
     - GDS (die margin 1.08 um on the edges without pins, 602.640 x 537.300 um); flat timing; full sign-off under the release bars in the clean-checkout make signoff of e06557f (29 checks pass, ir fails as an open tool row)
     - +11.1 (flow); +11.6 (sign-off); +8.5 (flat)
     - 0
     - +4.6 (FF, flow); +4.9 (sign-off); +5.0 (flat)
     - 64
     - sign-off drc and routing pass
     - 91,570 (cells)
     - top_route.rst
   * - bank-rebudget-3 to bank-rebudget-5
     - l1d_bank
     - GDS (trials of the budgets derived from top-route-16, port-0 store data at 830 ps)
     - -124.8, -71.1, -38.0 (flow)
     - -115,303 to -7,165 (flow)
     - +8.5 to +10.1 (FF, flow)
     - not kept
     - 0 router violations
     - not kept
     - bank_route.rst
   * - bank-rebudget-6
     - l1d_bank
     - GDS (applied budgets, outline computed from synthesis)
     - +26.6 (flow)
     - 0
     - +6.0 (FF, flow)
     - not kept
     - 0 router violations
     - not kept
     - bank_route.rst
   * - bank-route-3
     - l1d_bank
     - GDS (applied budgets, miss queue with ROOM_MIN = 4, outline at freeze); full sign-off; SIGNOFF PASS under the release bars (clean checkout of 2557c72)
     - +30.9 (flow)
     - 0
     - +10.2 (FF, flow)
     - not kept
     - 0 router violations
     - 41,035 (cells)
     - bank_route.rst
   * - top-route-17
     - l1d
     - GDS on bank-route-3; flat timing; SIGNOFF PASS under the release bars (clean checkout of 2557c72)
     - +8.7 (flow)
     - 0
     - +5.0 (FF, flow)
     - 57
     - 0 router violations
     - 89,675 (cells)
     - top_route.rst
   * - bank-route-4
     - l1d_bank
     - GDS (load-ordering mends of the miss queue and tag stage; views with scan_en arcs; scan_en shift budget 6.5 ns); full sign-off, SIGNOFF PASS (make signoff --record at abc196e)
     - +20.6 (flow); +22.3 (sign-off)
     - 0
     - +2.7 (FF, flow); +2.6 (sign-off)
     - not kept
     - 0 router violations
     - 41,274 (cells)
     - bank_route.rst
   * - top-route-18
     - l1d
     - GDS on bank-route-4; flat timing in both modes; sign-off in make signoff --record at abc196e: 28 checks pass, levels failed (the top's run read the bank's report before the bank's run had written it), power and ir without the banks' power; the top's recording run alone at e412915 on the same files: SIGNOFF PASS, 29 checks
     - +7.9 (flow); +8.1 (sign-off); +7.6 (flat)
     - 0
     - +3.3 (FF, flow); +3.9 (sign-off); +2.6 (FF) (flat)
     - 30
     - 0 router violations
     - 91,413 (cells)
     - top_route.rst
   * - bank-route-5
     - l1d_bank
     - GDS (shared fills counted only under the fill's ASID, or any ASID for a global fill); full sign-off, SIGNOFF PASS (make signoff --record at 4bf84ed)
     - +32.7 (flow); +34.2 (sign-off)
     - 0
     - +8.0 (FF, flow and sign-off)
     - 433 (against derated capacity)
     - 0 router violations
     - 41,961 (cells)
     - bank_route.rst
   * - top-route-19
     - l1d
     - GDS on bank-route-5; flat timing in both modes; SIGNOFF PASS, 29 checks (make signoff --record at 4bf84ed)
     - +4.0 (flow); +3.6 (sign-off); +5.3 (flat)
     - 0
     - +4.3 (FF, flow, sign-off and flat)
     - 46
     - 0 router violations
     - 93,637 (cells)
     - top_route.rst
