Runs
====

The place runs are ``make -f flow/flow.mk place`` on the full design, from synthesis to the placed database
``build/flow/3_place.odb``. Their timing is read at SS (0.63 V, 100 C, RVT and LVT cells) with the placement
parasitic estimate and ideal clocks, with the SDC's 5% derates (10% on the SRAMs) and its uncertainty, and hold at
SS only. route-1 is a trial of the tree and global route (global-route parasitics). route-2 and route-3 are routed; their timing
columns are the sign-off run's (extracted parasitics, propagated clocks, SS setup, SS and FF hold), and its DRC
column is what the detailed router left. For the place runs, overflow is the global placer's share of overflowed tiles, or the total overflow of a trial global route
(``make -f flow/flow.mk place-congestion``, three extra rounds) where one was run. From place-6 on, the trial route
is run twice: with no extra rounds, which compares placements, and with 30 rounds, which is the overflow that the
routing stage would meet.

The RTL of a run is named by its commit, or by the first 12 digits of ``cat rtl/*.sv | sha256sum`` (sorted by
name) where the working tree was ahead of the last commit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - tree ``aecc0382c360``
     - placed
     - -1856.7
     - -15790.5
     - +19.7
     - 1.72% of tiles (placer)
     - not routed
     - 28311 (55%)
   * - place-2
     - tree ``168ef9c34e42``
     - placed
     - -551.4
     - -1095.5
     - +19.1
     - 1.44% of tiles (placer)
     - not routed
     - 28143 (55%)
   * - place-3
     - ``2bf86f1``
     - placed
     - -336.7
     - -306.0
     - +20.2
     - 1.50% of tiles (placer), 178,178 (trial route)
     - not routed
     - 28426 (54%)
   * - place-4
     - tree ``400817feb00f``
     - placed
     - -352.1
     - -490.1
     - +18.1
     - 1.54% of tiles (placer), 141,303 (trial route)
     - not routed
     - 28449 (54%)
   * - place-5
     - ``b2ed93a``
     - placed
     - -396.6
     - -334.2
     - +19.4
     - 0.76% of tiles (placer), trial route stopped (GRT-0228)
     - not routed
     - 27069 (54%)
   * - place-6
     - tree after ``1f59105`` (RTL of ``793c31b``)
     - placed
     - -25.9
     - -0.24
     - +13.8
     - 70,540 (trial route, no extra rounds)
     - not routed
     - 26,662 (54%)
   * - place-7
     - RTL of place-6
     - placed
     - -26.5
     - -0.81
     - +16.6
     - 26,208 (no extra rounds); 0 after 30 rounds
     - not routed
     - 26,666 (54%)
   * - place-8
     - tree ``793c31b``
     - placed
     - -112.5
     - -21.68
     - +15.3
     - 49,463 (no extra rounds)
     - not routed
     - 26,817 (55%)
   * - place-9
     - ``6f985d8``
     - placed
     - -3.6
     - -0.005
     - +16.0
     - 0 after 29 rounds (trial route)
     - not routed
     - 27,030 (55%)
   * - route-1
     - ``6f985d8``
     - clock tree and global route (trial)
     - -36.8
     - -0.11
     - +22.2 SS, +4.0 FF
     - 0 (global route)
     - not routed
     - 29,949 (61%)
   * - route-2
     - ``049e831`` (RTL of ``6f985d8``)
     - routed, GDS, signed off with misses
     - -167.2
     - -21.92
     - -12.2 SS, -23.5 FF
     - 0 (global route)
     - 1,214 router violations left
     - 29,205 (60%)
   * - route-3
     - ``701fc52`` (RTL of ``6f985d8``)
     - routed, GDS, sign-off run with misses
     - -191.9
     - -33.47
     - met at SS, -20.3 FF
     - 0 (global route, after extra rounds)
     - 382 router violations left
     - 28,152 (57%, global route)
   * - route-4
     - ``bfcc2b8`` and ``71ce1cc`` (RTL of ``6f985d8``)
     - routed, GDS, sign-off run with misses (ECO without a round)
     - -42.7
     - -1.05
     - -2.3 SS, -15.3 FF
     - 0 (global route, after extra rounds)
     - 41 router violations left
     - 28,450 (58%, global route)
   * - route-5
     - ``c91bbbd`` and ``9eae3e1`` (RTL of ``6f985d8``)
     - routed, GDS, sign-off run with misses (ECO without a round)
     - -34.8
     - -0.86
     - -3.3 SS, -14.6 FF
     - 0 (global route)
     - 43 router violations left
     - 28,422 (58%, global route)
   * - leftovers-route4
     - ``049e831`` (RTL of ``6f985d8``)
     - placed
     - +43.3
     - 0.0
     - +14.6
     - 2,060 (trial route, three rounds)
     - not routed
     - 27,270 (56%)
   * - grid-tracks
     - ``049e831`` (RTL of ``6f985d8``)
     - placed
     - +43.3
     - 0.0
     - +14.6
     - not run
     - not routed
     - 27,270 (56%)
   * - route-6
     - ``7007917`` (RTL of ``6f985d8``), clean-checkout ``make signoff``
     - routed, GDS, views, sign-off run with misses (ECO one round, full reroute)
     - -157.7
     - -4.92
     - -2.4 FF
     - 0 (global route)
     - 1 routing violation (M2 short), DRC clean
     - 28,438 (58%, final)
   * - clock-spans
     - ``c390b94`` (RTL of ``6f985d8``), from route-6's placement
     - global route
     - -29.2
     - -1.06
     - -3.3 FF
     - 0
     - not routed
     - 28,406 (58%, global route)
   * - gr-setup
     - ``05b963c`` (RTL of ``6f985d8``), from route-6's placement
     - global route
     - +45.1
     - 0.0
     - +2.5 FF
     - 0
     - not routed
     - 28,426 (58%, global route)
   * - eco-guides
     - ``2cb231b`` (RTL of ``6f985d8``), ECO on route-6's detailed route
     - ECO repair and global route, detailed route stopped at track assignment
     - -166.6 before the ECO
     - -10.11
     - -33.2 FF before the ECO
     - 0
     - not routed
     - not read
   * - se-slew
     - ``8c2147c`` (RTL of ``6f985d8``), from route-6's placement
     - global route
     - +45.4
     - 0.0
     - +2.6 FF
     - 0
     - not routed
     - 28,702 (59%, global route)
   * - route-7
     - ``9beb10d`` to global route, ``ed87083`` after (RTL of ``6f985d8``), clean-checkout ``make signoff``
     - routed, GDS, views, sign-off run (ECO one round on kept guides)
     - +12.8
     - 0.0
     - +3.3 FF
     - 0 (global route)
     - 2 routing violations (M2 shorts), DRC clean
     - 28,448 (58%, ECO)
   * - route-8
     - ``3a32664`` to global route, ``70bca72`` after (RTL of ``6f985d8``), clean-checkout make in three calls
     - detailed route (trunks held), ECO stopped in its route by the end of the working session
     - +45.0 (global route), +2.3 (detailed route, the ECO's first reading)
     - 0.0
     - +3.4 FF (global route), -11.3 FF (detailed route)
     - 0 (global route)
     - 0 router violations after the detailed route
     - not read
   * - route-9
     - ``8ace575`` to detailed route, ``e3683e0`` after (RTL of ``6f985d8``), clean-checkout make in two calls
     - ECO round 1 routed; round 2's router crashed writing pin access points (signal 11), stage failed
     - +45.0 (global route), +2.3 (detailed route), -59.4 (ECO round 1)
     - -0.54 (ECO round 1)
     - +3.4 FF (global route), -11.3 FF (detailed route), +4.7 FF (ECO round 1)
     - 0 (global route)
     - 0 router violations after the detailed route, 164 after the ECO's first round
     - not read
   * - route-10
     - route-9's stages to the detailed route; ECO from ``fb25f13`` (``95d8f28`` from its second round), make in route-9's build
     - ECO of two rounds, both routed; closure round repaired (30 Vt swaps), its route and the later stages not finished in the working session
     - +2.3 (detailed route), -44.8 (after the ECO)
     - -0.30 (after the ECO)
     - -11.3 FF (detailed route), +4.6 FF (after the ECO)
     - 0 (global route)
     - 2 router violations after the ECO's first round, 6 M6 shorts after its second
     - not read
   * - route-11
     - ``049e831`` (frozen RTL); make from ``f12aeef`` in an empty build folder, ``75a91d9`` from the ECO on
     - detailed route; the ECO's first round repaired with the BUFx2 ban, its route stopped by the end of the working session
     - +2.3 (detailed route), +13.2 (the ECO's repair estimate)
     - 0.0 (detailed route)
     - -11.3 FF (detailed route)
     - 0 (global route)
     - 0 (detailed route)
     - not read
   * - route-12
     - ``f5b587a`` (refill merge protection); make from ``f5b587a`` in an empty build folder, ``a5b60f3`` from the tree stage on
     - placement; the tree stage crashed in the scan_en split (mended in ``a5b60f3``), and its rerun was stopped by the end of the working session
     - +54.5 (placement estimate)
     - not read
     - +15.0 (placement estimate, before hold repair)
     - not run
     - not run
     - not read
   * - route-13
     - ``ed0d5f0`` (refill merge protection and the configuration held through a core reset); make from ``ed0d5f0`` in an empty build folder, ten threads, the closure from ``45ca7da`` and a second closure round by hand (``5c7117a``'s script), finish and sign-off from ``2a24131``
     - sign-off: SIGNOFF FAIL (drc, clocks failed; routing, electrical open)
     - +7.1 (sign-off, SS)
     - 0.0
     - +5.1 FF (sign-off)
     - 0 (global route)
     - 759 router rule violations at sign-off (the router's own count: 1), 106 DRC markers in 105 windows
     - 28,659 (59%)
   * - route-14
     - ``ed0d5f0``; route-13's stages up to the closure (hashes of the ECO and closure written by hand), then the rule repair, finish and sign-off from ``6d555bd``, ten threads
     - sign-off: SIGNOFF FAIL (routing, drc failed on pending rows with nothing under them; clocks, electrical open)
     - +8.2 (sign-off, SS)
     - 0.0
     - +4.8 FF (sign-off)
     - 0 (global route)
     - 0 router rule violations at sign-off (the router's own count: 1), 0 DRC markers in 105 windows
     - 28,659 (59%)
   * - route-15
     - ``ed0d5f0``; ``make signoff`` of a clean checkout of ``9decab5``, eight threads, the first with the ECO's trunk sessions
     - sign-off: SIGNOFF FAIL (a short and hold at FF outside the pending list)
     - not read
     - not read
     - -0.374 FF (sign-off)
     - not read
     - one M6 short at sign-off
     - not read
   * - route-16
     - ``ed0d5f0``; ``make detail_route`` of a clean checkout of ``e26ceee`` (the same stage inputs as ``9decab5`` and ``9e46748``), twelve threads, then the rule repair stage of ``9e46748`` on the detailed route in a scratch folder
     - detailed route; rule repair run 1 on it (run 2 not finished)
     - +11.4 (flow timing, extracted, SS)
     - 0.0
     - -6.1 FF (flow timing, detailed route); +0.64 FF after rule repair run 1
     - 0 (global route)
     - 0 router violations (detailed route)
     - 28,622 (58%)

Cell area is OpenROAD's ``report_design_area``, with macros, and the utilisation of the core beside it.

Records
-------

* ``synth-bins.rst``: the first cell count at BINS 64 and 48, and why BINS is 48.
* ``place-1.rst``: the first placement at full size. The scan enable tree, not the logic, set the worst slack.
* ``place-3.rst``: the first placement of a committed RTL, its worst paths, congestion, the floorplan check and
  the flow's own checks.
* ``place-4.rst``: tie cells spread over the die, with place-5 as the run after the fix.
* ``place-6.rst``: the write skid register, LVT first and ABC's buffers removed; setup from -396.6 to -25.9 ps.
* ``place-7.rst``: banks of one lane in one channel, and the ``l2r_`` pins under the refill channel; the trial
  route overflow fell to zero after its rounds.
* ``place-8.rst``: the refill pair moved east, which made both timing and congestion worse and was reverted.
* ``place-9.rst``: the fit check of both write sources in parallel, placed at -3.6 ps; the clock tree stage starts
  from it.
* ``route-1.rst``: a first clock tree and global route of place-9. No overflow, setup -36.8 ps at SS on clock gate
  enables, hold met at SS and FF; the tree's insertion is over its limit.
* ``route-2.rst``: the first routed design, from the committed flow: an SLVT tree within its limits, scan chains
  stitched in tree order (hold buffers from 16,190 to 4,345), 1,214 router violations left at the ``l2r_`` port
  row, and the first full sign-off run.
* ``route-4.rst``: a partial placement blockage over the refill channel's mouth, the fitted wire capacitance, bank
  M5 straps, trunks routed first and the ECO stage, through sign-off: router leftovers from 382 to 41, LVS shorts
  from 36 to 6, IR drop 1.37%, setup -42.7 ps, routed clk 372.0 ps max with 86.3 ps of skew at SS. The ECO's first
  round repaired on its estimate, but its reroute started the whole route over and was stopped.
* ``route-5.rst``: the tree stage of ``clock-insertion.rst`` and the trunk-first global route estimate of
  ``gr-trunk-estimate.rst``, through sign-off: setup -34.8 ps, hold -14.6 ps at FF in shift, 278 slew pins, 33
  clock pins over the clock slew limit at TT (worst 79.7 ps), 43 routing violations, DRC clean, IR 1.37%. An ECO
  that routed only the changed nets, with every other wire held, did not converge (30,550 violations after the
  first pass, 10,167 after the fourth). The stage now routes the whole design again after its repair; a trial
  of that left 15 router violations but lengthened some of the round's new nets (setup -1014.4 ps, cause open).
* ``route-3.rst``: spread ``l2r_`` pins, the M8/M9 mesh at 16.4 um and a flat clk leaf level, through sign-off:
  router leftovers from 1,214 to 382, now at the refill channel's mouth, LVS shorts from 114 to 36, VSS drop
  2.013%, routed clk 416.1 ps max with 100.3 ps of skew, setup -191.9 ps.
* ``checks-route2.rst``: the clock report, the rule check and the floorplan check on route-2's routed database.
  The routed clk tree reaches 518.4 ps with 191.2 ps of skew at SS, the port registers of every edge stay within
  26 ps of the mean, and the trunk rule, traced through the clock gates, reads 29,880 pieces below M6.
* ``route-2-timing.rst``: route-2's timing in the flow against sign-off, path by path (``make timing-compare``).
  The final stage now reads the SDC after the SPEF and agrees within 0.6 ps; the 129 ps lost on the worst path
  after global route is wire capacitance that the platform's estimate puts 12 to 31% low per layer, and the
  estimates now take route-2's fitted values.
* ``ir-estimate.rst``: the pre-route static IR drop estimate (``make ir-estimate``), calibrated on route-2 against
  sign-off (2.99% VDD and 3.03% VSS estimated, 3.00% and 3.06% signed off), and the new 16.4 um mesh at 1.93% and
  2.00%, with the drop now between the bank macros' pins and M7, and M5 straps at half the pitch over the banks
  bringing it to about 1.35%.
* ``trunk-layers.rst``: why the clock trunks left M6 and M7 at global route (a stretch with no free M6 or M7 track
  lowers the whole net's layer range, and congestion detours add more), and the fix in the global route stage: the
  clock cells out of the rows and columns that groups and straps block, and the trunk nets routed in a pass of their
  own. On run-3's tree the trunk guide boxes below M6 outside the pin gcells fell from 4,363 to 7 in a trial route.
* ``gr-trunk-estimate.rst``: the global route stage's estimate on the trunks' own routes. The other nets are
  routed in an incremental round around the kept trunk routes. On route-4's tree the clk skew at SS read 68.8 ps
  instead of 116.6 ps and the FF hold violations fell from 425 to 64, with no overflow and no trunk guide below M6
  outside its pins.
* ``clock-insertion.rst``: where the clk insertion goes at the tree stage, on route-4's placement. One stray gate
  copy set the balancing target for the whole tree. With it split, the SRAM pins on BUFx8, a buffer under the clk
  pin, parallel taps, finer padding and a root buffer for each quarter, the stage reads 273.9 ps max and 31.3 ps
  skew at SS (345.0 and 40.7 ps).
* ``clock-spans.rst``: the tree cells cleared of the blocked rows and columns at the tree stage, before the
  balance, with the legaliser making room, instead of into free gaps at global route after it. On route-6's
  placement the global route estimate reads clk 285.1 ps max with 34.3 ps of skew at SS (348.5 and 89.0 ps), and
  setup -29.2 ps (-113.3 ps). Not routed in detail.
* ``gr-setup.rst``: the global route's setup repair on every endpoint under its margin and a second time once its
  changes are routed, and the directory loop's 166 launch registers aimed 20 ps early on clock branches of their
  own. On route-6's placement the global route reads +45.1 ps setup at SS (-29.2 ps), FF hold +2.5 ps, no overflow
  and no trunk guide below M6 outside its pins, with clk skew 46.4 ps at SS (34.3 ps). Not routed in detail.
* ``eco-guides.rst``: two ways of routing the ECO's changes on route-6's detailed route. An incremental global
  route sent the repair's new nets up to 183.5 um beyond their pins, and the router, keeping the other wires, stopped
  with DRT-1231 on two untouched flops. The changed nets now take guides from a trunk-first global route of the
  whole design and the rest keep theirs; that route was stopped at track assignment for memory.
* ``leftovers-route4.rst``: the causes of route-4's router leftovers. Eight bank pins lay 48 nm from the bank
  below, inside the 72 nm M4 wide-metal spacing, and the floorplan now sets the banks of a pair 2.16 um apart. The
  rest lay in the directory's key compare, whose M2 use stood at the die's 98th percentile, and global placement
  now keeps that band to 85% of the target density. Run through placement, not routed.
* ``grid-tracks.rst``: the core grid's M5 strap pairs moved onto the M3 track grid (0.096 um between the straps, the
  first strap 3 nm west), so each column of M2 to M5 via stacks closes three M3 tracks instead of four, 312 in all
  instead of 416, for one more closed M5 track per pair. IR estimate 1.28% and 1.31%, floorplan check passed. Run
  through placement, not routed.
* ``trunk-below-m6.rst``: why the detailed router still puts clock trunk pieces below M6 (links between close pins
  of one net on M2 and M3, steps between tracks on M5, chosen to save two vias, and kept from the guides only in the
  first passes), and a detailed route of the trunks alone, in sessions of their own. On route-6's global route the
  trunks came to none, against 492 in that run's full route. The signals around the held trunks were routed in two
  regions only, and the stage is a target beside the chain until the ECO holds the trunks too.
* ``route-6.rst``: the first ``make signoff`` of a clean checkout (``7007917``), with the floorplan of
  ``leftovers-route4.rst`` and ``grid-tracks.rst``: router leftovers from 43 to 1 and LVS shorts from 5 to 1, hold
  -2.4 ps at FF, but setup -157.7 ps and clk skew 94.6 ps at SS, since the global route stage moved gate copies up to
  48 um after the tree's balance; the ECO's full reroute undid its setup repair. SIGNOFF OPEN.
* ``route-7.rst``: the second ``make signoff`` of a clean checkout, with the tree and global route fixes and the
  ECO on kept guides: setup +45.1 ps at global route, the detailed route with no violation, and setup +12.8 ps and
  FF hold +3.3 ps after the ECO, with two M2 shorts left. SIGNOFF FAIL on three stale pending rows (setup, hold, clock pin slew met); routing, lvs and electrical open.
* ``route-8.rst``: a make run of a clean checkout with the trunk route stage in the chain and its wires held by
  the detailed route and the ECO's route, the scan_en split, scan_en's hold in the flow mode, the ECO's slew
  leftovers and routes to pass 24. The detailed route left no violation (at pass 15) and no trunk piece below M6.
  The ECO did not finish in the working session; no sign-off run yet.
* ``route-9.rst``: route-8's flow again on a new machine, with the ECO's changes routed incrementally around every
  kept wire. The same figures as route-8 up to the detailed route. The ECO's first round left 164 router
  violations and setup at -59.4 ps on a buffer that its repair timed without wire; the ECO now estimates such nets.
  The second round's router crashed (signal 11) while writing pin access points, and the ECO stage failed.
* ``route-10.rst``: route-9's detailed route taken on by the ECO with its pin access catalog taken off before
  each route and 24 router passes. Both rounds routed and wrote back without a crash. After them, hold is met at
  both corners and four slew pins are left at SS, but setup misses by 44.8 ps on two BUFx2 that the rounds' slew
  repair put on the directory key fan-out, and six M6 shorts stand at macro edges. The new closure stage's setup
  repair without new cells read +9.8 ps with 30 Vt swaps; its route did not finish, and the build folder was lost
  with the machine. No sign-off run yet.
* ``route-14.rst``: why the router left rule violations against the held clock trunk wires, and the rule repair
  stage that runs it once more over the closed design with no wire held. Routing and DRC come out clean at
  sign-off with timing unchanged; the stage's router takes two tap nets off M6 and M7 beside their pins in each of
  its three runs.
* ``route-15.rst``: a clean make at ``9decab5`` that failed on one M6 short and a hold miss of 0.374 ps at FF,
  both left by the rule repair stage, and the stage changed to time its own wires, route again at its leftover
  violations and repair hold; tried on a rebuild of the detailed route, not yet on a closure result. Then the
  stage changed to fail, saving nothing, where its fourth run leaves a router violation or hold under 2 ps.
* ``route-16.rst``: the stages to the detailed route again from an empty folder at twelve threads (4 hours 4
  minutes, the detailed route 2 hours 9 minutes), and the rule repair stage with hold buffers at the pins of
  endpoints that the resizer leaves, on that detailed route.
  Run 1 routed clean and left one endpoint at +0.64 ps at FF, which the resizer had lifted above 5 ps by its own
  estimate; run 2 did not finish.
* ``route-13.rst``: the layout of the current RTL (refill merge protection and the configuration fix), from an
  empty build folder: a clean detailed route that meets setup on extracted wires, the ECO round, two closure
  rounds that each leave one router violation at refill buffer macro 1 and new slew on the nets they route
  again, and the first sign-off of this RTL. Timing and LVS pass; the routing check and DRC find rule violations
  between the held clock trunk wires and the signals, and 19 clock pins are over 60 ps at TT.
* ``route-12.rst``: the first layout of the RTL with the refill merge protection; placement, and the tree stage's
  endless scan_en split.
* ``route-11.rst``: the flow again from an empty build folder on a new machine, with route-9's figures to the
  digit up to the detailed route. The ECO's first round, with BUFx2 kept out of its slew and setup repairs, added
  no BUFx2 but the 110 hold buffers; its route did not finish in the working session.
* ``se-slew.rst``: why 133 SE pins of route-6 read over 320 ps at SS. The tree stage's gate copies joined their
  gates' scan_en nets and spread them over up to 190 um, the estimates read those nets as fine, and the ECO's full
  reroute put other SE nets over the limit than the ones it had repaired. The tree stage and the ECO now split the
  scan_en tree into nets of at most 32 loads within 40 um (1,471 buffers on route-6's detailed route). Not routed.
* ``scan-en-hold.rst``: hold on ``scan_en``, which sign-off holds constant and the flow's mode left untimed. On
  route-6 at FF it misses by 10.1 ps at the first core reset synchroniser stage, reached through the input buffer
  alone. The flow's mode now gives ``scan_en`` shift's minimum input delay, which adds that one hold miss and
  changes no max delay check. Checked with the ECO's hold repair on a copy of route-6, not run through the flow.
* ``slew-data.rst``: why 12 data pins of route-7 stay over 320 ps at SS after the ECO. repair_design finds their
  nets on the extracted wires but buffers on the Steiner tree, which reads a third of the routed slew where the
  router went around the SRAMs. The ECO now repairs such nets once more with a longest wire scaled from their own
  routed slew (7 buffers on 5 nets). Checked on route-7's database up to the ECO's global route, not routed.
* ``views-route2.rst``: the hand-off views built from route-2's routed files alone: the abstract against the GDS,
  the timing models against the routed timing at a few ports of each interface, and the stand-alone SDC of each
  mode against ``constraints/ska.sdc`` on every endpoint at SS.
* ``eco-route2.rst``: the timing and electrical ECO stage on route-2's routed database: extraction equal to
  sign-off's, one round repaired with only the changed cells legalised, its reroute stopped in the first pass.

``route-2.png`` shows the routed layout of route-2, M2 to M7 (M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7
cyan); the white bands are the feedthrough groups. ``place-9.png`` shows the placed layout of place-9: SRAMs in dark blue, scan flops in green, other cells in grey,
the M6 and M7 feedthrough groups in orange and the M9 supply straps in red.

``route-6-handoff.png`` is the same picture of route-6 (``make handoff-image HANDOFF_NOTE="route-6, commit 7007917"``),
and ``route-7-handoff.png`` that of route-7 (``HANDOFF_NOTE="route-7, commit ed87083"``).

``route-5-handoff.png`` is the same picture of route-5 (``make -f flow/image.mk handoff-image HANDOFF_NOTE="route-5,
flow 9eae3e1"``).

``route-4-handoff.png`` is the same picture of route-4 (``make handoff-image HANDOFF_NOTE="route-4, flow 71ce1cc"``).

``route-3-handoff.png`` is the same picture of route-3 (``make handoff-image HANDOFF_NOTE="run route-3, commit
701fc52"``); its trace finds 616 clk trunk nets, since the tree now has tap groups and leaf buffers below the taps.

``route-2-handoff.png`` is generated by ``make handoff-image`` (``flow/handoff_image.py``) from route-2's
``final.def``: SRAM macros in dark blue, cell rows in grey, the 124 clk trunk nets from the port to the inputs of the
last-level buffers in red (drawn 1 um wide), and the M6 and M7 feedthrough groups hatched in orange.
