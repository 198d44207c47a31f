Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C) in the ``func`` mode, from the flow's
own reports, unless a record says otherwise. Hold, overflow and DRC are given
only from the stage where they are measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - stripe-place-1
     - ``langur_stripe``
     - 438d6cd
     - placement
     - -258.4
     - -14,470
     - not judged
     - not routed
     - not routed
     - 56,254 cells, 55.3% placed
   * - stripe-place-2
     - ``langur_stripe``
     - cc0f22e
     - placement
     - +71.4
     - 0
     - not judged
     - not routed
     - not routed
     - 56,023 cells, 16,492 um2 at 55%
   * - stripe-cts-1
     - ``langur_stripe``
     - 4b667c9
     - clock tree and repair
     - see record
     - see record
     - 10,518 hold buffers inserted
     - not routed
     - not routed
     - 65,939 cells after repair
   * - stripe-cts-2
     - ``langur_stripe``
     - 20ef643
     - clock tree and repair, chains ordered by gated clock
     - see record
     - see record
     - 3,692 hold buffers inserted, 5.6% of cell area in all
     - not routed
     - not routed
     - 8,611 um2 of cells after repair
   * - stripe-grt-1
     - ``langur_stripe``
     - e4b4443
     - global route, stopped in antenna repair
     - not reported
     - not reported
     - 840 more hold buffers
     - 0 on every layer
     - not routed
     - 446,674 um of wire
   * - bev-place-1
     - ``langur_bev``
     - 4b667c9
     - placement, on the partition's clock-tree views
     - +44.3
     - 0
     - not judged
     - not routed
     - not routed
     - 23,003 cells from synthesis, 80% of the die with the partitions

   * - stripe-grt-2
     - ``langur_stripe``
     - e4b4443
     - global route; detailed route stopped by hand
     - +6.87 worst slack
     - 0
     - 840 hold buffers added
     - 0 on every layer
     - not routed
     - 17,521 um2 at 58%
   * - bev-place-2
     - ``langur_bev``
     - f4f0ea0
     - placement with the top's scan chains
     - 0.00 (latch borrow); +6.1 on real paths
     - 0
     - -60 ps with ideal clocks
     - not routed
     - not routed
     - 32 lockup latches
   * - stripe-route-1
     - ``langur_stripe``
     - fb6c861 (RTL of 8fdde07)
     - synthesis to GDS
     - +18.82 (flow's final report)
     - 0
     - 5,434 hold buffers at the tree and global route
     - 0 on every layer
     - 0 after 7 passes
     - 65,232 cells, 8,707 um2 at 57.8%
   * - stripe-eco-1
     - ``langur_stripe``
     - 994b950
     - change on the routed layout, then fill and GDS
     - +13.2 (sign-off, SS)
     - 0
     - +1.5 ps (sign-off, FF); 2 flops to RVT
     - 0
     - DRC check passes
     - 5.14% hold buffers, 0.31% SLVT
   * - bev-route-1
     - ``langur_bev``
     - 50fa971
     - synthesis to GDS on stripe-route-1's views
     - -199.1 at global route (flow)
     - -4,019 at global route (flow)
     - 10,773 hold buffers, 16.8% of cell area
     - 0 on every layer
     - 0 after 30 passes
     - 36,262 cells, 4,680 um2, 4 partitions and 8 SRAMs
   * - stripe-route-2
     - ``langur_stripe``
     - cb0e34d, frozen RTL
     - synthesis to GDS, first ECO
     - -4.9 (sign-off, SS)
     - -4.9
     - -2.7 ps (sign-off, FF), 5 endpoints
     - 0 on every layer
     - 0
     - 55,796 cells from synthesis; 172 slew misses at sign-off
   * - stripe-route-3
     - ``langur_stripe``
     - 28aad69, ECO of 0988072
     - clock tree to GDS on stripe-route-2's placement
     - +9.6 (sign-off, SS)
     - 0
     - +0.1 ps (sign-off, FF); 5,783 hold buffers, 5.20%
     - 0 on every layer
     - 0; DRC check passes
     - 8,576 um2 at 57.8%; drop 1.44%
   * - bev-route-2
     - ``langur_bev``
     - cba03b7 to f493bda, ECO of 0988072
     - synthesis to GDS, on stripe-route-2's views until the ECO
     - +3.0 (sign-off, SS)
     - 0
     - -1.2 ps (sign-off, FF); 4,393 hold buffers, 7.55%
     - 0 on every layer
     - 0 after 23 passes
     - 4,244 um2; drop 3.38% from the bumps
   * - bev-exp-1
     - ``langur_bev``
     - cb0e34d, stripe-eco-1's views
     - synthesis to global route, stopped in detailed route
     - -171.4 at global route (flow)
     - -1,715 (flow)
     - 9,721 hold buffers at the tree
     - 0 on every layer
     - not routed
     - 36,402 cells after global route
   * - bev-exp2-1 to -3
     - ``langur_bev``
     - cb0e34d to 6430168, on bev-exp-1's placement
     - clock tree and repair only
     - see record
     - see record
     - 6,871, 7,771 and 5,253 hold buffers at the tree
     - not routed
     - not routed
     - 8.96% hold buffers estimated in the third
   * - stripe-route-4
     - ``langur_stripe``
     - 311d362
     - clock tree to GDS on stripe-route-3's placement
     - +9.8 (sign-off, SS)
     - 0
     - +0.8 ps (sign-off, SS), +0.9 ps (FF); 1,174 hold buffers added at global route
     - 0 on every layer
     - 0; DRC check passes
     - 8,612 um2 at 57.9%; drop 0.559%
   * - stripe-route-5
     - ``langur_stripe``
     - 656c537
     - clock tree to GDS on stripe-route-3's placement; signed off
     - +2.6 (sign-off, SS)
     - 0
     - +2.3 ps (sign-off, FF); 763 hold buffers added at global route, 5.27%
     - 0 on every layer
     - 0; DRC check passes
     - 8,547 um2 at 57.7%; drop 0.558%
   * - bev-route-3
     - ``langur_bev``
     - fbaea20, ECO of 656c537
     - synthesis to GDS on stripe-route-4's views; signed off with stripe-route-5's
     - 0, a latch borrows (sign-off, SS)
     - 0
     - +1.9 ps (sign-off, FF); 2,330 hold buffers added, 6.48%
     - 0 on every layer
     - 0; DRC check passes
     - 4,197 um2; drop 3.19% from the bumps
   * - bev-route-4
     - ``langur_bev``
     - baa2639
     - synthesis to GDS on stripe-route-5's views; sign-off of slack, clocks, electrical, ir, macros, levels and constraints only
     - 0, a latch borrows (sign-off, SS)
     - 0
     - -6.4 ps (sign-off, FF), 3 endpoints into u_stripe1; 3,753 hold cells, 8.79%
     - 0 on every layer
     - 0 router violations; DRC check not run
     - 4,295 um2; drop 1.93% VDD, 1.85% VSS from the bumps
   * - bev-route-5-trial
     - ``langur_bev``
     - working tree after baa2639
     - clock tree (bev-route-4's flow with dummy loads ignored and leaf buffers pulled to their registers), stopped
     - -61.7 (flow, after repair)
     - see record
     - 8 hold buffers inserted, -108.3 ps left
     - not routed
     - not routed
     - see record
   * - bev-route-5
     - ``langur_bev``
     - c0d74aa
     - synthesis to GDS on stripe-route-5's views; signed off
     - +1.7 (sign-off)
     - 0
     - +3.1 ps (sign-off); hold cells 4.49% of cell area
     - 0 on every layer
     - 0 router violations; DRC check passes
     - 4,135 um2; drop 1.355% VDD, 1.640% VSS from the bumps
   * - bev-route-6
     - ``langur_bev``
     - c0d74aa with ``LANGUR_LEAF_IGNORE_LOADS='clkload*'``
     - clock tree and global route at four threads (bev-route-6-trial), then detailed routing at six threads to GDS on stripe-route-5's views; sign-off of clocks, slack and electrical only
     - 0, a latch borrows (sign-off, SS)
     - 0
     - +2.8 ps (sign-off)
     - 0 on every layer
     - 0 router violations; DRC check not run
     - see record
   * - signoff-clean-1
     - both
     - baa2639
     - ``make signoff`` on a clean clone: both levels to GDS, sign-off, own checks
     - see record
     - see record
     - partition -0.009 ps (sign-off, FF)
     - 0 on every layer
     - partition: one M4 spacing spot
     - see record
   * - stripe-route-6
     - ``langur_stripe``
     - 3a062d9
     - synthesis to GDS; sign-off stopped once its verdicts up to power were in
     - +18.8 (sign-off, SS)
     - 0
     - +2.9 ps (sign-off, FF)
     - 0 on every layer
     - 0; routing check passes, DRC check not run
     - see record
   * - stripe-route-7
     - ``langur_stripe``
     - placement of stripe-route-6, clock tree and routing of b2dd28e, change stage of 6016275
     - clock tree to GDS; signed off
     - +23.6 (sign-off, SS)
     - 0
     - +3.4 ps (sign-off, FF); hold buffers 6.33% of cell area
     - 0 on every layer
     - 0; DRC check passes
     - 8,657 um2 at 58.1%; drop 0.457%
   * - bev-route-7-trial
     - ``langur_bev``
     - b2dd28e, on stripe-route-6's views
     - synthesis to detailed routing, stopped when stripe-route-6 was superseded
     - -19.6 (flow, after repair at the tree)
     - see record
     - +8.0 ps after repair at the tree (flow)
     - not judged
     - not routed
     - see record
   * - bev-route-7
     - ``langur_bev``
     - 6016275
     - synthesis to GDS on stripe-route-7's views; signed off
     - 0, a latch borrows (sign-off, SS)
     - 0
     - +2.5 ps (sign-off, FF); hold cells 4.47% of cell area
     - 0 on every layer
     - 0 router violations; DRC check passes
     - 4,150 um2; drop 1.354% VDD, 1.639% VSS from the bumps
   * - stripe-route-8
     - ``langur_stripe``
     - 5a5f7fb
     - synthesis to GDS in the new outline; clocks, electrical and slack signed off
     - +4.6 (sign-off, SS)
     - 0
     - -11.1 ps (sign-off, SS) on 35 command inputs
     - 0 on every layer
     - 0 router violations
     - 52.73% placed, 56.21% final
   * - stripe-route-9
     - ``langur_stripe``
     - bbfa854, on stripe-route-8's placement
     - clock tree to GDS, input hold margin; signed off
     - +7.0 (sign-off, SS)
     - 0
     - +2.2 ps (sign-off, FF); hold cells 7.69% of cell area
     - 0 on every layer
     - 0 router violations; DRC check passes
     - 8,781 um2, 56.36%; drop 0.971% VDD, 1.036% VSS
   * - bev-trial-8
     - ``langur_bev``
     - 013507e to 5a5f7fb, on stripe-route-7's views, six threads
     - synthesis to global route in the new outline, to try the top's scripts
     - 0 (flow, global route)
     - 0
     - +8.0 ps (flow, global route)
     - resolved
     - not routed
     - see record
   * - bev-route-8
     - ``langur_bev``
     - 5a5f7fb, on a synthesis database of bev-trial-8
     - synthesis to GDS; sign-off stopped after lvs and grid failed
     - 0 (sign-off, SS)
     - 0
     - -11.3 ps (sign-off, FF) on 122 stream inputs
     - 0 on every layer
     - 0 router violations
     - not valid: placed on the old partition abstract
   * - bev-route-10
     - ``langur_bev``
     - e84013a, on stripe-route-9's hand-off views
     - synthesis to GDS; eight sign-off checks run
     - 0 (sign-off, SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - resolved
     - 0 router violations; lvs and grid pass
     - 4,137 um2; drop 1.971% VDD, 1.987% VSS from the bumps
   * - stripe-trial-13
     - ``langur_stripe``
     - 565d58b, from synthesis
     - synthesis to the clock tree; stopped
     - see record
     - see record
     - not judged
     - not routed
     - not routed
     - three SRAM clocks on the root's delay chain (``clock_wires_and_port_rounds.rst``)
   * - stripe-route-13
     - ``langur_stripe``
     - 7914fe2, from synthesis
     - synthesis to GDS; signed off, ``SIGNOFF PASS``
     - +8.5 (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; DRC check passes
     - 8,732 um2, 56.20%; drop 0.512% VDD, 0.571% VSS
   * - bev-route-12
     - ``langur_bev``
     - 9aec9b6 (change stage of 565d58b), on stripe-route-9's hand-off views (a trial)
     - synthesis to GDS; four sign-off checks run
     - -2.3 (sign-off, SS, one endpoint)
     - -2.3
     - +2.3 ps (sign-off, FF)
     - resolved
     - 0 router violations
     - drop 1.524% VDD, 1.529% VSS from the bumps
   * - bev-route-14
     - ``langur_bev``
     - 7914fe2, from synthesis on stripe-route-13's hand-off views
     - synthesis to GDS; sign-off stopped after 24 checks
     - 0 (sign-off, SS)
     - 0
     - -1.8 ps (sign-off, FF) on 2 SRAM inputs
     - resolved
     - 0 router violations; lvs passes
     - 4,188 um2; drop 1.55% VDD, 2.054% VSS from the bumps
   * - bev-route-14f
     - ``langur_bev``
     - bev-route-14's routed database, change stage of 03653a0
     - change stage and GDS; signed off, ``SIGNOFF OPEN`` (ir)
     - 0 (sign-off, SS)
     - 0
     - +2.1 ps (sign-off, FF)
     - resolved
     - 0 router violations; drc and lvs pass
     - 4,188 um2; drop 1.55% VDD, 2.054% VSS from the bumps
   * - stripe-clean-13
     - ``langur_stripe``
     - 891d1a6, in a clean clone with an empty ``build/``
     - synthesis to GDS in 87 min (``make layout-stripe FLOW_CORES=8``, beside two top runs), then ``signoff run`` in 26 min: ``SIGNOFF PASS``
     - +8.5 (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc passes
     - every database from synthesis to ``6_final.odb`` byte for byte that of stripe-route-13
   * - bev-route-15
     - ``langur_bev``
     - 891d1a6 (grid), then 6c95b28 from synthesis, on stripe-route-13's hand-off views (a trial)
     - synthesis to detailed routing, stopped there
     - -150.7 (global route; a root gate's enable register behind 13 clock repeaters)
     - -7,174
     - 1,426 hold buffers at global route
     - 0 on every layer (M5 7.53%)
     - not finished
     - 0 of 42,562 rail and strap crossings without a via stack
   * - bev-route-16
     - ``langur_bev``
     - 5d3bd6d, from bev-route-15's placement
     - clock tree to GDS; sign-off stopped after 19 checks
     - -0.69 (sign-off, SS, three input port paths)
     - -1.3
     - passes (sign-off)
     - 0 on every layer (global route WNS -19.7 ps)
     - 0 router violations; lvs and routing pass
     - 4,208 um2; drop 1.53% VDD, 1.45% VSS from the bumps
   * - bev-route-16f
     - ``langur_bev``
     - bev-route-16's routed database, change stage of 4cbe179
     - change stage and GDS; signed off, ``SIGNOFF PASS``
     - 0 (sign-off, SS; a lockup latch)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - 4,208 um2; drop 1.53% VDD, 1.45% VSS from the bumps
   * - bev-clean-16
     - ``langur_bev``
     - 4cbe179, in the clean clone of stripe-clean-13, on its hand-off views
     - synthesis to GDS in 103 min (``make layout-bev``, eight threads, beside other runs), then ``make signoff-bev`` in 40 min: 28 checks pass, ``record`` fails
     - 0 (sign-off, SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - ``6_final.odb`` byte for byte that of bev-route-16f
   * - stripe-clean-14
     - ``langur_stripe``
     - e4858d7, ``make signoff`` from a clean clone
     - synthesis to GDS and sign-off in 114 min (eight threads, beside other runs): ``SIGNOFF PASS``, 28 checks
     - +8.5 ps (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - ``6_final.odb`` byte for byte that of stripe-route-13
   * - bev-route-16g
     - ``langur_bev``
     - bev-route-16's routed database, change stage of e4858d7
     - change stage and GDS (names only: 7 clock gate clones renamed, the same 112 swaps as bev-route-16f)
     - not signed off on its own (see bev-clean-17)
     - 0
     - +2.2 ps (change stage, FF)
     - 0 on every layer
     - 0 router violations
     - row buffer SRAM leads 18.9 and 22.1 ps at FF
   * - bev-clean-17
     - ``langur_bev``
     - e4858d7, ``make signoff`` from a clean clone, on stripe-clean-14's views
     - synthesis to GDS in 104 min with the hand-off views, then sign-off in 31 min: ``SIGNOFF PASS``, 29 checks
     - 0 (sign-off, SS; a lockup latch)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - ``6_final.odb`` byte for byte that of bev-route-16g; ``make handoff`` passes
   * - bev-route-17
     - ``langur_bev``
     - 77ac20e, from bev-route-15's placement on stripe-route-13's views
     - clock tree to GDS; sign-off failed slack (-10.4 ps) and lvs (a GDS without its wires)
     - -3.2 (global route); -10.4 ps (sign-off, SS)
     - -4.2 (global route)
     - +2.5 ps (change stage, FF)
     - 0 on every layer
     - 0 router violations
     - row buffer SRAM leads 35.4 and 38.8 ps at FF
   * - bev-route-17e
     - ``langur_bev``
     - bev-route-17's routed database, change stage of 9588928
     - change stage and GDS; signed off, ``SIGNOFF PASS``
     - 0 (sign-off, SS; a lockup latch)
     - 0
     - +2.5 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - 4,212.5 um2 of cells; SLVT 1.37%, hold buffers 5.93%
   * - stripe-clean-15
     - ``langur_stripe``
     - a76e8c0, ``make signoff`` from a clean clone (release 1.0)
     - synthesis to GDS in 82 min, sign-off in 13 min: ``SIGNOFF PASS``, 29 checks; again with the release bars
     - +8.5 ps (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - ``6_final.odb`` byte for byte that of stripe-route-13
   * - bev-clean-18
     - ``langur_bev``
     - a76e8c0, ``make signoff`` from a clean clone, on stripe-clean-15's views (release 1.0)
     - synthesis to GDS in 85 min, sign-off in 31 min: ``SIGNOFF PASS``, 30 checks; again with the release bars; all own checks and ``make handoff`` pass
     - 0 (sign-off, SS; a lockup latch)
     - 0
     - +2.5 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - ``6_final.odb`` byte for byte that of bev-route-17e
   * - bev-eco-1
     - ``langur_bev``
     - 43c90da's scripts before commit, on bev-clean-18's ``6_final.odb``
     - FRAME_CYCLES change, global routing of the whole layout; stopped in the detailed router's third pass
     - not timed
     - not timed
     - not timed
     - 0 on every layer
     - 1,581, then 687 router violations over the whole die
     - 481 cells added
   * - bev-eco-2 to -4
     - ``langur_bev``
     - 43c90da to 7f174fd, on bev-clean-18's ``6_final.odb``
     - the changed nets routed beside held wires: as obstructions (router stopped with a double free), as special wiring (held nets lost their wires), then detached and copied near the changed nets; bev-eco-4 signed off
     - -1.76 ps (sign-off, SS, an old path)
     - -3.2 ps
     - +2.2 ps (change's timing session)
     - 0 on every layer
     - 0 router violations; sign-off: 29 routing rule violations and 8 LVS shorts at the west end, 136 drc
     - 487 cells added, 1,305 nets rerouted
   * - bev-eco-5
     - ``langur_bev``
     - the commit that carries this row, on bev-clean-18's ``6_final.odb``
     - every held wire copied, scan enables buffered, ICGx4 gates, top-level lockup latches; sign-off
     - -7.9 ps (sign-off, SS, the new count gate's enable)
     - -12.4 ps
     - +2.0 ps (change's timing session)
     - 0 on every layer
     - 0 router violations; sign-off: 262 routing rule violations, lvs passes
     - 490 cells added, 0 moved or removed
   * - bev-eco-6
     - ``langur_bev``
     - 8767dcf's scripts before commit, on bev-eco-5's insertion
     - held nets kept as routed wiring, repair margin 120 ps, two routing attempts stopped by DRT-1231; sign-off before the fix; one fix round
     - -5.9 ps (sign-off, SS, old paths); -2.87 ps after one fix round (change's timing)
     - -17.2 ps
     - +0.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; routing, drc and lvs pass
     - 490 cells added, 0 moved or removed
   * - stripe-clean-16
     - ``langur_stripe``
     - 8767dcf, ``make signoff`` from a clean clone
     - synthesis to GDS in 78 min, sign-off by 17 min later: ``SIGNOFF PASS``, 29 checks
     - +8.5 ps (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - the figures of stripe-clean-15, wire length 346,855.09 um
   * - bev-clean-19
     - ``langur_bev``
     - 8767dcf, ``make signoff`` from a clean clone, on stripe-clean-16's views
     - synthesis to GDS in 93 min; release 1.0's top, start of bev-eco-7
     - not signed off
     - not signed off
     - not signed off
     - 0 on every layer
     - not signed off
     - released top rebuilt; the change's start
   * - bev-eco-7
     - ``langur_bev``
     - 1fe9371, on bev-clean-19's ``6_final.odb``; routing and the later steps by hand
     - FRAME_CYCLES change with four fix rounds (32 swaps); ``SIGNOFF PASS langur_bev_eco``, 30 checks, recorded; own checks
     - 0 (sign-off, SS; a lockup latch)
     - 0
     - +0.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - 490 cells added, 0 moved or removed, 32 resized; 4,280.0 um2
   * - stripe-clean-17
     - ``langur_stripe``
     - 6317d48, ``make signoff`` from a clean clone
     - synthesis to GDS in 94 min beside CI runs, sign-off by 36 min later: ``SIGNOFF PASS``, 29 checks
     - +8.5 ps (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - the figures of stripe-clean-15, wire length 346,855.09 um
   * - bev-clean-20
     - ``langur_bev``
     - 6317d48, ``make signoff`` from a clean clone, on stripe-clean-17's views
     - release 1.1's top (FRAME_CYCLES and the first STATUS hold) to GDS; sign-off stopped after 15 checks
     - -87.3 (global route, a scan input that sign-off times only in shift); -41.1 ps (sign-off, SS)
     - -625 (global route)
     - -38.4 ps (sign-off, FF, input ports)
     - 0 on every layer
     - 0 router violations after 20 passes; drc not run
     - port skew 86.9 ps (174 of 465 over); see ``status_hold.rst``
   * - bev-hold-1
     - ``langur_bev``
     - 4fd398e (the revised STATUS hold), flow variant ``hold2``, four threads
     - synthesis to the clock tree; stopped in global route
     - 0 (placement)
     - not judged
     - -19.3 ps (placement)
     - not routed
     - not routed
     - 6 port registers late at the clock tree, against bev-clean-20's 161
   * - stripe-clean-18
     - ``langur_stripe``
     - 1172519, ``make layout-stripe`` at eight threads from an empty build folder
     - synthesis to GDS in 75 min, sign-off in 24 min: ``SIGNOFF PASS``, 29 checks
     - +8.5 ps (sign-off, SS)
     - 0
     - +3.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - release 1.0's partition again, wire length 346,855 um
   * - bev-clean-22
     - ``langur_bev``
     - 1172519 with ``LANGUR_PORT_DELAY_ROUNDS=0 LANGUR_PORT_UP_UM=0``, flow variant ``gates``, seven threads
     - synthesis to global route, on stripe-clean-18's views
     - -3.99 (flow); -104.1 ps at SS read as sign-off does
     - -15.7 (flow)
     - -74.7 ps (flow, stale reference); -2.5 ps at FF read as sign-off does
     - 0 on every layer
     - not routed
     - the port budgets' stale reference pin, see ``port_gates.rst``
   * - bev-clean-21
     - ``langur_bev``
     - 782ccfe, flow variant ``base``, eight threads, on stripe-clean-18's views
     - synthesis to GDS with the change stage; sign-off
     - -13.51 (global route, flow); -30.8 ps (sign-off, SS, ``hnew_tready``)
     - -105 (global route, flow)
     - -14.8 ps (sign-off, FF, ``hnew_tready``)
     - 0 on every layer
     - 0 router violations after 20 passes
     - port skew within 47.15 ps at sign-off; see ``port_gates.rst``
   * - bev-clean-23
     - ``langur_bev``
     - d5e3624 from the clock tree on, on bev-clean-21's placement, eight threads, on stripe-clean-18's views
     - clock tree to GDS with the change stage; sign-off: ``SIGNOFF FAIL``, 28 passed, clocks failed
     - -2.74 (global route, flow); 0 ps (sign-off, SS, a lockup latch)
     - -2.7 (global route, flow)
     - +2.5 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations after 20 passes; drc passes
     - clock slew 65.7 ps at TT on one reg_clk leaf; hold buffers 6.06%; see ``clock_repeater_chains.rst``
   * - bev-leaf-1
     - ``langur_bev``
     - ``flow/common/leaf_split.tcl`` by hand on bev-clean-23
     - routing of a split clock leaf, stopped after two passes
     - not judged
     - not judged
     - not judged
     - not judged
     - 492 and 468 router violations after the first two passes
     - not converging; see ``clock_repeater_chains.rst``
   * - bev-leaf-2
     - ``langur_bev``
     - ``flow/common/leaf_split.tcl`` with the leaf named, by hand, on bev-clean-23, 12 threads
     - routing of the split leaf, stopped by DRT-1231 in the third pass
     - not judged
     - not judged
     - not judged
     - not judged
     - 492 and 458 router violations after the first two passes
     - see ``clock_leaf_split.rst``
   * - bev-leaf-3
     - ``langur_bev``
     - ``make bev-leaf FLOW_CORES=12`` on bev-clean-23 with c74831c's scripts before their commit (its release list then held the first pin only), then ``do-finish do-gds``
     - clock leaf split and routing (two attempts), final layout; sign-off
     - 0 ps (sign-off, SS, a lockup latch)
     - not run (no flow timing after the split)
     - +2.6 ps (sign-off, FF)
     - 0 on every layer
     - 0 router violations after five passes; routing, drc and lvs pass
     - ``SIGNOFF PASS``, 29 passed; clock slew 42.5 ps at TT; see ``clock_leaf_split.rst``
   * - bev-exp3-1 to -3
     - ``langur_bev``
     - 311d362 to fbaea20, on stripe-route-3's views
     - synthesis to global route (-2 and -3: clock tree and global route again)
     - see record
     - see record
     - 3,477 and 2,974 hold buffers at global route in -2 and -3
     - 0 on every layer
     - not routed
     - see record

Records:

- ``lane_count.rst``: the lane count from the trial synthesis and the
  throughput goal.
- ``stripe_place_interpolator.rst``: the partition's first placement and the
  interpolator pipeline that closed it.
- ``placement_and_clock_tree.rst``: the partition's clock tree, its hold
  repair, and the top's placement on the partition's views.
- ``stripe_global_route.rst``: the partition's first global route.
- ``scan_enable_slew.rst``: the unbuffered scan enable that stopped the
  second route, and the flow constraints that followed.
- ``top_scan_chains.rst``: the top's scan chains through the partitions.
- ``partition_layout.rst``: the partition from synthesis to GDS, its SRAM pin
  grid and clock leads, and its change stage.
- ``top_layout.rst``: the top from synthesis to GDS, its clock tree against
  the partitions' insertion, and its hold buffers.
- ``signoff.rst``: the sign-off runs of both levels and the project's own
  checks on the final layouts.
- ``partition_rebuild.rst``: the partition rebuilt from the frozen RTL, with
  buffered scan ports and balanced port registers.
- ``top_clock_trials.rst``: the top's hold buffers by cause, and the trials
  of partition clock offsets and an earlier SRAM gate.
- ``port_skew_and_drop.rst``: the mean that sign-off judges port registers
  against, the spread clock buffers, the partition's fourth run and the
  top's third, with its earlier input gates.
- ``top_grid_and_views.rst``: the top's bump straps and M7, its clock
  leaves and scan input repeaters, the partition views' early arcs, and the
  top's fourth and fifth runs.
- ``clean_signoff.rst``: ``make signoff`` as one command from a clean
  checkout.
- ``clock_leaves_and_rebuild.rst``: the partition rebuilt from synthesis by
  the committed flow, its port registers behind the scan ports and its
  clock leaves, and the top's dummy-load leaves, branch registers and late
  port registers.
- ``outline_and_closure.rst``: both levels in the specification's outline,
  the classes of miss fixed at their causes, and findings F1 to F3.
- ``static_ir.rst``: static drop of both levels at full and partial load
  from the project's own analysis.
- ``workload_power.rst``: workload power by level and group, and the SRAM
  enables against the schedule's accesses.
- ``clock_wires_and_port_rounds.rst``: the top's long clock wires, the port
  registers balanced in the change stage, the partition's SRAM clock
  repeaters, and the top's trial bev-route-12.
- ``sequencer_delays_and_one_command.rst``: the row buffer's SRAM clocks
  behind the sequencer's delayed registers, the renamed clone gates, the
  change stage's setup rounds, the testbench's mutants and ``make
  signoff`` as one command.
- ``release_1_0.rst``: release 1.0, ``make signoff``, ``make handoff``
  and both release sign-offs from one clean clone of a76e8c0, with the
  hand-off files and their sizes.
- ``change_stage_worst_slack.rst``: the cause of the -1,661 ps that
  release 1.0's change stage prints as its worst setup slack.
- ``frame_cycles_eco.rst``: the FRAME_CYCLES change on the released top,
  its trials and its figures against release 1.0's.
- ``status_hold.rst``: the hold of a ``START`` or ``MBIST`` at the FIFO
  head, its test before and after, and release 1.1's top laid out from the
  RTL (stripe-clean-17, bev-clean-20).
- ``port_gates.rst``: the port gates moved to their registers' mean, the
  port budgets' reference pin read after the tree's clock moves, and
  release 1.1's top from an empty build folder (stripe-clean-18,
  bev-clean-21, bev-clean-22).
- ``clock_repeater_chains.rst``: the clock repeaters stacked beside their
  loads, the hold buffers they caused at the partitions' outputs, and
  release 1.1's top laid out again (bev-clean-23, bev-leaf-1).
- ``clock_leaf_split.rst``: the clock leaf that the router wired as a chain
  on M2 and M3, the stage that splits such leaves on the routed top, and
  release 1.1's top signed off (bev-leaf-2, bev-leaf-3).
- ``grid_vias_and_partition_clocks.rst``: the top's missing rail vias and
  channel straps, the partitions' clock variation in the top's constraints
  and in flat timing, the row buffer's SRAM clocks, and the clean rebuild
  of the partition.

The routed partition and top are pictured in ``langur_stripe_route.png``
and ``langur_bev_route.png`` (M3 wires in green, SRAMs in red, rows in
blue; ``langur_bev_small.png`` is the README's copy), from stripe-route-13
(stripe-clean-18 drew the same bytes) and bev-leaf-3 by ``make
layout-images``, the top with the partition's routed layout in each of its
four places. The placed ones are in
``langur_stripe_place.png`` and ``langur_bev_place.png``, whose top shows
the spine only.
