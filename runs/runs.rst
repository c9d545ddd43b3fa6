Runs
====

Each row is one layout or synthesis run that decided something. Slack is at the slow corner (SS, 909 ps), hold at the fast corner. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Markers
     - Cells
     - Record
   * - first synthesis, four lanes (758f89a)
     - slice
     - place
     - -112.7
     - -25,838
     - -23.9 (before the tree)
     - -
     - -
     - 169,598
     - r01-first-synthesis.rst
   * - first route (between 21b3de8 and 115e5e1)
     - slice
     - GDS
     - +31.4
     - 0
     - +9.7
     - 0
     - 13
     - 108,830
     - r02-first-route.rst
   * - first route (between 21b3de8 and 115e5e1)
     - top
     - detailed route
     - -153
     - -13,274
     - +5.4
     - 0
     - 91
     - spine about 19,400
     - r02-first-route.rst
   * - second route (c758eaa)
     - slice
     - GDS
     - +21.4
     - 0
     - +5.0
     - 0
     - 0
     - 109,586
     - r03-clean-route.rst
   * - second route (c758eaa)
     - top
     - GDS
     - +97.4
     - 0
     - +6.7
     - 0
     - 0
     - spine 23,440
     - r03-clean-route.rst
   * - whole sign-off of the slice (c758eaa)
     - slice
     - sign-off
     - +34.7
     - 0
     - +2.9
     - 0
     - 0
     - 109,586
     - r04-slice-signoff.rst
   * - slice grid change, CI flow at THREADS=6 (6eeac32)
     - slice
     - GDS
     - +35.7
     - 0
     - +7.3
     - 0
     - 0
     - about 109,600
     - r05-grid-change.rst
   * - slice grid change, CI flow at THREADS=6 (6eeac32)
     - top
     - GDS
     - +8.0
     - 0
     - -5.3
     - 0
     - 0
     - spine 22,313
     - r05-grid-change.rst
   * - boundary margins, clean rebuild (24ce8b6)
     - slice
     - GDS
     - +35.7
     - 0
     - +7.3
     - 0
     - 0
     - about 109,600
     - r06-boundary-margins.rst
   * - boundary margins, clean rebuild (24ce8b6)
     - top
     - GDS
     - +54.2
     - 0
     - +7.9
     - 1
     - 0
     - spine 25,054
     - r06-boundary-margins.rst
   * - first whole sign-off of the top (24ce8b6)
     - top
     - sign-off
     - +34.7
     - 0
     - +8.0
     - 1
     - 0
     - spine 25,054
     - r07-top-signoff.rst
   * - port buffers and repair stage, trial build (aec42c8)
     - top
     - GDS
     - +41.0
     - 0
     - +9.8
     - 1
     - 0
     - spine about 25,100
     - r07-top-signoff.rst
   * - 18 um spine and M9 supply pins (9403906)
     - top
     - GDS
     - +87.1
     - 0
     - +5.0
     - 0
     - 0
     - spine 25,175
     - r07-top-signoff.rst
   * - whole sign-off of the slice (fabe353)
     - slice
     - sign-off, SIGNOFF PASS
     - +45.8
     - 0
     - +6.8
     - 0
     - 0
     - 109,665
     - r07-top-signoff.rst
   * - second whole sign-off of the top (c8ef89c)
     - top
     - sign-off, ir open
     - +86.0
     - 0
     - +5.1
     - 0
     - 0
     - spine 25,175
     - r07-top-signoff.rst
   * - south band supply, third whole sign-off of the top (7b52e60)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +44.3
     - 0
     - +7.3
     - 0
     - 0
     - spine 25,312
     - r07-top-signoff.rst
   * - clean rebuild, whole sign-off of the slice (0042e5d)
     - slice
     - sign-off, SIGNOFF PASS
     - +45.8
     - 0
     - +6.8
     - 0
     - 0
     - 109,665
     - r08-pin-registers.rst
   * - output registers traced through buffers, trial
     - top
     - GDS
     - +57.7
     - 0
     - +6.3
     - 0
     - 0
     - not kept
     - r08-pin-registers.rst
   * - every input register at its pin, trial
     - top
     - detailed route, not converged
     - -
     - -
     - -
     - 0
     - 3,646
     - not kept
     - r08-pin-registers.rst
   * - pin registers, whole sign-off of the top from a clean checkout (c8ff1b3)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +43.4
     - 0
     - +6.7
     - 0
     - 0
     - spine 25,597
     - r08-pin-registers.rst
   * - second M6 pair in the bands, whole sign-off of the top (45decf5)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +74.8
     - 0
     - +8.1
     - 0
     - 0
     - spine 26,934
     - r08-pin-registers.rst
   * - chip context of the hand-off views of 45decf5
     - chip around the unit
     - detailed route, 1,173 pins shorted to the unit
     - +363.1
     - 0
     - +18.8
     - 0
     - 1,195
     - 1,253 chip flip-flops
     - r09-chip-context.rst
   * - rows off the north and south die edges, whole sign-off of the top (c2ed0eb)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +59.2
     - 0
     - +7.5
     - 0
     - 0
     - spine 26,988
     - r09-chip-context.rst
   * - chip context of the hand-off views of c2ed0eb
     - chip around the unit
     - detailed route, CHIP CONTEXT PASS
     - +368.3
     - 0
     - +23.4
     - 0
     - 0
     - 1,253 chip flip-flops
     - r09-chip-context.rst
   * - clean rebuild, whole sign-off of the slice (8d7a219)
     - slice
     - sign-off, SIGNOFF PASS
     - +45.8
     - 0
     - +6.8
     - 0
     - 0
     - 109,665
     - r09-chip-context.rst
   * - clean rebuild, whole sign-off of the top (8d7a219)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +59.2
     - 0
     - +7.5
     - 0
     - 0
     - spine 26,988
     - r09-chip-context.rst
   * - trial synthesis, one lane (960d99a)
     - slice
     - synthesis
     - -153.2
     - -
     - -
     - -
     - -
     - 95,135
     - r10-lane-count.rst
   * - trial synthesis, two lanes (960d99a)
     - slice
     - synthesis
     - -161.8
     - -
     - -
     - -
     - -
     - 98,720
     - r10-lane-count.rst
   * - trial synthesis, four lanes (960d99a)
     - slice
     - synthesis
     - -199.5
     - -
     - -
     - -
     - -
     - 110,001
     - r10-lane-count.rst
   * - 15 um spine, strap-free M7 lanes over all four slices
     - top
     - global route
     - -155.9
     - -
     - +7.3
     - 1
     - -
     - -
     - r11-spine-and-port-registers.rst
   * - 12 um spine, strap-free M7 lanes over all four slices
     - top
     - global route
     - -53.3
     - -
     - -26.5
     - 1,279
     - -
     - -
     - r11-spine-and-port-registers.rst
   * - 18 um spine, strap-free M7 lanes over all four slices
     - top
     - detailed route
     - +47.0
     - 0
     - +8.1
     - 0
     - 0
     - -
     - r11-spine-and-port-registers.rst
   * - port registers at their pins, best of seven trials (window registers only)
     - top
     - global route
     - +10.8
     - -
     - -
     - 2
     - -
     - -
     - r11-spine-and-port-registers.rst
   * - continuous integration in a clean clone (dea207f), 53 minutes
     - both
     - detailed route, flow gate PASS, equivalence proved
     - slice +36.5, top +64.0
     - 0
     - slice +4.3, top +10.2
     - 0
     - 0
     - slice 105,904, spine 25,480
     - r12-release.rst
   * - clean rebuild, whole sign-off of the slice (dea207f)
     - slice
     - sign-off, SIGNOFF PASS
     - +50.2
     - 0
     - +7.2
     - 0
     - 0
     - 105,904
     - r12-release.rst
   * - clean rebuild, whole sign-off of the top (dea207f)
     - top
     - sign-off, ir open (SIGNOFF OPEN)
     - +75.2
     - 0
     - +10.1
     - 0
     - 0
     - spine 25,480
     - r12-release.rst
   * - chip context of the hand-off views of dea207f
     - chip around the unit
     - detailed route, CHIP CONTEXT PASS
     - +377.0
     - 0
     - +18.8
     - 0
     - 0
     - 1,253 chip flip-flops
     - r12-release.rst
   * - release run of the slice (dea207f)
     - slice
     - sign-off --release, SIGNOFF PASS
     - +50.2
     - 0
     - +7.2
     - 0
     - 0
     - 105,904
     - r12-release.rst
   * - release run of the top (dea207f)
     - top
     - sign-off --release, ir failed (SIGNOFF FAIL)
     - +75.2
     - 0
     - +10.1
     - 0
     - 0
     - spine 25,480
     - r12-release.rst
   * - gated RTL and tree through the gates, one call of the tree builder at the top (between d7f936e and 75c2006)
     - top
     - layout, flat timing
     - -83.4 (flat)
     - -
     - -21.0 (flat, FF)
     - 0
     - -
     - -
     - r14-clock-gating.rst
   * - gated layouts with threshold-voltage recovery (75c2006)
     - slice
     - GDS
     - +20.0
     - 0
     - +5.6
     - 0
     - 0
     - 88,718
     - r14-clock-gating.rst
   * - gated layouts with threshold-voltage recovery (75c2006)
     - top
     - GDS
     - +32.2
     - 0
     - +10.0
     - 0
     - 0
     - spine 25,239
     - r14-clock-gating.rst
   * - whole sign-off of the slice (75c2006), record failed on moved figures
     - slice
     - sign-off, 28 passed
     - +24.5
     - 0
     - +6.0
     - 0
     - 0
     - 88,718
     - r14-clock-gating.rst
   * - whole sign-off of the top (75c2006), levels failed on the slice's report
     - top
     - sign-off, 28 passed
     - +24.8
     - 0
     - +9.9
     - 0
     - 0
     - spine 25,239
     - r14-clock-gating.rst
   * - clock gates cloned by cluster, span 50 um (placed slice of 95d5000)
     - slice
     - clock tree (trial)
     - +27.5
     - 0
     - +6.2
     - -
     - -
     - 86,041
     - r15-gate-cloning.rst
   * - clock gates cloned by cluster, span 80 um (placed slice of 95d5000)
     - slice
     - clock tree (trial)
     - +22.5
     - 0
     - +6.1
     - -
     - -
     - 85,836
     - r15-gate-cloning.rst
   * - continuous integration in a clean clone (95d5000), 53 minutes
     - both
     - detailed route, flow gate PASS, equivalence proved
     - slice +32.3, top +62.5
     - 0
     - slice +5.6, top +0.4 (+10.0 after the ECO)
     - 0
     - 0
     - slice 88,718, spine 25,239
     - r16-release-1.1.rst
   * - release run of the slice (95d5000)
     - slice
     - sign-off --release, SIGNOFF PASS
     - +24.5
     - 0
     - +6.0
     - 0
     - 0
     - 88,718
     - r16-release-1.1.rst
   * - release run of the top (95d5000)
     - top
     - sign-off --release, SIGNOFF PASS
     - +24.8
     - 0
     - +9.9
     - 0
     - 0
     - spine 25,239
     - r16-release-1.1.rst
   * - chip context of the hand-off views of 95d5000
     - chip around the unit
     - detailed route, CHIP CONTEXT PASS
     - +342.6
     - 0
     - +23.5
     - 0
     - 0
     - 1,253 chip flip-flops
     - r16-release-1.1.rst
   * - spare islands, first places (uncommitted, 03:19)
     - slice
     - spare stage, spare report
     - n/a
     - n/a
     - n/a
     - -
     - -
     - 36 islands; farthest register 37.27 um (FAIL)
     - r17-spare-cells.rst
   * - spare islands, reach 25 um along x and y (stopped)
     - slice
     - spare stage
     - n/a
     - n/a
     - n/a
     - -
     - -
     - 71 islands, 1,278 spare cells
     - r17-spare-cells.rst
   * - base of 1.2, slice (296e8ca)
     - slice
     - sign-off, SIGNOFF PASS (28 checks)
     - +22.9
     - 0
     - +6.0
     - 0
     - 0
     - 87,973 with 738 spares
     - r17-spare-cells.rst
   * - base of 1.2, top with the common 20 ps floor (296e8ca)
     - top
     - GDS; flat timing FAIL
     - +24.7 (flat -10.4)
     - 0
     - +3.3
     - 0
     - 0
     - 25,668 with 396 spares
     - r17-spare-cells.rst
   * - base of 1.2, top with a 45 ps floor (85a9748)
     - top
     - sign-off, SIGNOFF PASS (29 checks); flat 116 of 116
     - +54.6 (flat +5.8)
     - 0
     - +3.4 (flat +3.3)
     - 0
     - 0
     - 25,668 with 396 spares
     - r17-spare-cells.rst
   * - ECO routed with the whole layout (e218412)
     - top
     - ECO; four neighbours moved
     - +46.5
     - 0
     - +3.3
     - 0
     - 0
     - no cell added
     - r18-metal-eco.rst
   * - ECO with held wires, leaf rerouted whole (uncommitted)
     - top
     - ECO; 3 end-of-line markers
     - +46.5
     - 0
     - +3.3
     - 0
     - 3
     - no cell added
     - r18-metal-eco.rst
   * - ECO with held wires, leaf extended (160654d)
     - top
     - ECO, equivalence proved; sign-off SIGNOFF PASS (30 checks)
     - +46.5 (flat +11.5)
     - 0
     - +3.3 (flat +3.3)
     - 0
     - 0
     - no cell added; 20 nets routed
     - r18-metal-eco.rst
   * - CI in a clean checkout of 02e413a
     - both and the ECO
     - .ci/run passed in 78 minutes beside two sign-off runs (flow gate, three proofs, function checks of three configurations); final DEFs identical to the build folder's
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - r18-metal-eco.rst
   * - CI in a clean checkout of 674b499
     - both and the ECO
     - .ci/run passed in 72 minutes (flow gate, three proofs, function checks of three configurations); final DEFs identical to the build folder's
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - r18-metal-eco.rst
   * - lane trial at one to five lanes (76c9187)
     - slice
     - synthesis, ``workload`` and back-end throughput at each count
     - -96.1 to -364.7 (synthesis)
     - -
     - -
     - -
     - -
     - 80,991 to 120,190
     - r19-lane-counts-one-to-five.rst
   * - rebuild with the RTL repairs (76c9187)
     - both
     - GDS; flow gate FAIL at both levels (slice hold -2.7 after routing, 24 slew violations at the top's slice pins)
     - slice +20.0, top +54.1
     - 0
     - slice -2.7, top +3.7
     - 0
     - 0
     - slice 80,991 at synthesis
     - r20-rtl-repairs.rst
   * - slice hold repair after routing, output slew 220 ps, top stamps with the slice views (bbcd9dc, 915beef)
     - both
     - GDS; flow gate PASS; flat skew 140.6 ps at SS (FAIL)
     - slice +20.0, top +20.9; flat -13.3
     - 0
     - slice +8.7, top +4.0
     - 0
     - 0
     - slice 98,474 routed
     - r20-rtl-repairs.rst
   * - SRAM gates by arrival (0bf0077)
     - both
     - GDS; flat skew 94.1 ps; flat budget u_slice2 output minimum -2.7 ps (FAIL)
     - slice +20.0, top +46.7; flat +7.9
     - 0
     - slice +8.1, top +5.3; flat +5.3
     - 0
     - 0
     - slice 98,474
     - r20-rtl-repairs.rst
   * - top hold repair against the slice budgets (e1c56b8)
     - both
     - GDS; flow gate PASS; flat timing every item passes
     - slice +20.0, top +46.2; flat +3.4
     - 0
     - slice +8.1, top +5.4; flat +5.4
     - 0
     - 0
     - slice 98,474, top 26,909 routed
     - r20-rtl-repairs.rst
   * - whole sign-off of both levels (layouts of e1c56b8)
     - both
     - slice SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), after a first slice run failed ``gatesim`` on the bench's bound file
     - slice +20.9, top +57.2
     - 0
     - slice +7.8, top +6.3
     - 0
     - 0
     - slice 98,474, top 26,909
     - r20-rtl-repairs.rst
