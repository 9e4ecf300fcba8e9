Runs
====

Each row is one flow run on the full design. Timing is at the SS corner with the functional constraints, 5% OCV and
the specification's uncertainty. Before the clock tree the clocks are ideal, so the DAC lanes, which are timed
against the forwarded ``dac_fclk``, read as failing there until the tree and the forwarding path are built.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial
     - f74c649
     - detailed placement
     - core_clk +121, adc_fclk +170, hclk +385, DAC lanes −109
     - −2,478 (DAC lanes only)
     - −15.5 (ideal clocks)
     - not routed
     - not routed
     - 24,992 with macros
     - Trial synthesis and placement
   * - clock tree
     - f74c649 and uncommitted flow changes
     - clock tree, forwarding path sized
     - core_clk +87.8, adc_fclk +59.8, hclk +91.9, DAC lanes +1.7 (placement estimate)
     - 0
     - −37.9 at FF (53 endpoints); DAC lanes −8.5 at SS
     - not routed
     - not routed
     - 25,357 with macros (53.2%)
     - Clock tree and forwarding path
   * - global route
     - f74c649 and uncommitted flow changes
     - global route
     - core_clk +67.6, adc_fclk +17.2, hclk +67.4, DAC lanes +0.9
     - 0
     - +4.8 at FF; DAC lanes −14.2 at SS
     - 0
     - not routed
     - 25,379 with macros (53.3%)
     - Global route
   * - detailed route
     - f74c649 and uncommitted flow changes
     - detailed route, stopped after its first pass
     - as global route
     - 
     - 
     - 0
     - 31,719 after the first pass
     - 25,379 with macros
     - Global route
   * - clock roots and global route
     - 820c136
     - global route
     - core_clk +41.6, adc_fclk +6.4, hclk +43.8, DAC lanes +0.6
     - 0
     - −7.9 at FF (4 endpoints); DAC lanes −10.8 at SS
     - 0
     - not routed
     - 
     - Clock roots, ADC branch and global route
   * - detailed route, double-width trunk
     - 820c136
     - detailed route, stopped at the 16th pass
     - as global route
     - 
     - 
     - 0
     - 307 after 15 passes, 298 on trunk nets
     - 
     - Detailed route
   * - detailed route and sign-off
     - 3c2d465 (route), f10b709 (final report)
     - GDS, whole sign-off run
     - core_clk +65.6, adc_fclk +89.6, hclk +106.6, DAC lanes +1.4 (extracted)
     - 0
     - −17.0 at FF (6 endpoints); DAC lanes −8.5 at SS; shift mode −274 at SS
     - 0
     - 8 router markers
     - 118,342 logic cells, 53.38%
     - Detailed route, Sign-off
   * - trial trees (four, from the first whole run's placement)
     - 5bcdf5f before commit
     - clock tree
     - ungated core_clk registers 317.3 to 389.5 ps with SLVT buffers (placement estimate)
     - 
     - shift mode −87.8 before and +10.1 after repair (placement estimate)
     - not routed
     - not routed
     - 
     - Clock tree closure
   * - closure layout
     - 5bcdf5f to the tree stage, 6fbe3a8 from global route
     - GDS
     - func +1.3 at SS, +2.1 at FF (extracted, ECO stage's judgement)
     - 0
     - func −1.8 at FF (TNS −3.0); shift −27.5 at SS, −19.5 at FF
     - 0
     - 0 router markers, 0 antenna violations
     - 118,313 logic cells, 53.46%
     - Closure layout
   * - sign-off of the closure layout
     - 0c65078
     - whole sign-off run with --record
     - func +28.1 at SS, DAC lanes +1.3; shift +5,536
     - 0
     - func +3.1 at FF; shift −57.8 at SS (41 endpoints)
     - 0
     - 0 router markers; drc pass
     - 118,313 logic cells, 16,111 um2
     - Sign-off of the closure layout
   * - ECO round 1
     - 761dcf6 (by hand, Makefile command line)
     - clock leaves, slew split, shift chains, func hold repair, full signal reroute
     - func +1.3 at SS, +2.1 at FF (extracted, ECO stage's judgement)
     - 0
     - func +2.4 at SS, +5.2 at FF; shift −35.7 at SS (one crossing)
     - 0
     - 0 router markers
     - 506 cells added
     - ECO on the closure layout
   * - ECO round 2
     - 761dcf6 (by hand, Makefile command line)
     - shift chains, full signal reroute
     - func +1.3 at SS, +2.1 at FF (extracted, ECO stage's judgement)
     - 0
     - func +2.4 at SS, +5.5 at FF; shift +14.5 at SS, +5.9 at FF
     - 0
     - 0 router markers
     - 4 cells added; 118,823 logic cells, 53.54%
     - ECO on the closure layout
   * - sign-off of the ECO layout
     - 730acfa
     - whole sign-off run with --record: SIGNOFF PASS
     - func +9.2 at SS, DAC lanes +1.3; shift +5,449
     - 0
     - func +5.5 at FF; shift +3.8 at SS
     - 0
     - 0 router markers; drc pass
     - 118,823 logic cells, 16,149 um2
     - ECO on the closure layout
   * - release 1.0
     - b656cec (clean clone, ``make signoff SIGNOFF_RELEASE=1``)
     - every stage from the RTL, both ECO rounds, whole sign-off run with --release: SIGNOFF PASS
     - func +9.2 at SS, DAC lanes +1.3; shift +5,449
     - 0
     - func +5.5 at FF; shift +3.8 at SS
     - 0
     - 0 router markers; drc pass
     - 118,823 logic cells, 16,149 um2; final database equal to the ECO layout's
     - Release 1.0
   * - working run of release 1.1's flow, base variant
     - 9afdd38 and 17fe958 (tree stage and global route run before 17fe958; see the record)
     - detailed route, then the one-round ECO
     - func +1.8 at SS, +2.4 at FF (extracted, ECO stage's judgement, DAC lanes in)
     - 0
     - func +2.0 at SS, -2.4 at FF; shift +5.9 at SS, -10.9 at FF (before the ECO)
     - 0
     - 0 router violations after 7 passes, 59 min 29 s
     - 3,730 hold buffers before detailed routing
     - Closure before detailed routing
   * - scan reorder, trial 3 (separate copy, ``SCAN_REORDER=1``, 4 threads)
     - e02bcaf
     - global route
     - not judged
     - 
     - shift-mode +10.0 after the global-route repair (flow's estimate)
     - 0
     - not routed
     - 2,239 hold buffers at global route (3,730 in the working run)
     - Closure before detailed routing, section After the working run
   * - release 1.1 run, clean clone
     - 38d7519, then b201c8d for the ECO
     - base layout routed in detail; the ECO stopped with DRT-1231, then ended at 662 markers; no sign-off
     - func +1.8 at SS, +2.4 at FF (extracted, before the ECO, DAC lanes in)
     - 0
     - func +2.0 at SS, -0.1 at FF; shift +5.8 at SS, -4.9 at FF (before the ECO)
     - 0
     - base 0 router violations after 7 passes, 50 min 21 s; ECO not finished
     - base variant equal to the working run's through ``4_cts.odb``
     - Release 1.1 runs
   * - release 1.1 second run, clean clone on a machine started anew
     - b68c844; the ECO from c4b4046 in a separate checkout
     - base layout routed in detail; the seeded ECO stopped in its second routing pass for lack of time; no sign-off
     - func +1.8 at SS, +2.4 at FF (extracted, before the ECO, DAC lanes in)
     - 0
     - func +2.0 at SS, -0.1 at FF; shift +5.8 at SS, -4.9 at FF (before the ECO)
     - 0
     - base 0 router violations after 7 passes, 2 h 34 min 40 s; ECO 3,454 after its first pass
     - base variant equal to the first release 1.1 run's at every stage
     - Release 1.1 runs
   * - first build with scan chains in clock order, this checkout
     - 57b5197
     - routed in detail at 12 threads and filled (``5_route.odb``); final stage stopped, no sign-off
     - core_clk +59.5, adc_fclk +186.6, hclk +211.6, DAC lanes +1.8 (extracted, nets renamed)
     - 0
     - func +6.0 at FF; shift −10.1 at FF, −13.7 at SS on one scan input (extracted, nets renamed)
     - 0
     - 0 router violations after 7 passes, 52 min 3 s
     - 2,239 hold buffers at global route
     - Hold by endpoint class before detailed routing
   * - second build (fixes and class margins), separate clone
     - a96ba85
     - routed in detail at 12 threads; the ECO's first start stopped with DRT-1231, its restart was routing at landing; no sign-off
     - core_clk +8.6 at global route; func +1.8 at SS, +2.4 at FF (extracted base, DAC lanes in)
     - 0
     - func +1.9 at SS, +1.7 at FF; shift −16.6 at SS (38 AHB inputs), +1.7 at FF (extracted base)
     - 0
     - base 0 router violations after 6 passes, 53 min 9 s
     - 2,183 hold buffers at global route
     - Hold by endpoint class before detailed routing
   * - release 1.1 third run, clean clone
     - 0bdaf4d
     - routed in detail once at 12 threads; the ECO edited nothing; sign-off FAIL (rtl, equiv, gatesim: the scan reorder cut three functional loads)
     - func +1.8 at SS (DAC lanes), +19.8 outside them (sign-off)
     - 0
     - func +7.5 at FF; shift +3.6 at SS, +7.5 at FF (sign-off)
     - 0
     - 0 router violations after 5 passes, 51 min 22 s
     - 2,392 hold buffers at global route
     - Release 1.1 runs
   * - release 1.1 fourth run, clean clone
     - fb01a63 (records at 96345a1)
     - routed in detail at 12 threads; the ECO added 2 hold buffers and routed every signal net again; SIGNOFF PASS with ``--record``
     - func +1.8 at SS (DAC lanes), +21.0 outside them (sign-off)
     - 0
     - func +3.4 at FF; shift +5.3 at SS, +3.4 at FF (sign-off, ECO layout); base layout before the ECO func +5.9 at FF, shift +4.7 at SS, +5.9 at FF
     - 0
     - 0 router violations after 7 passes (43 min 23 s), ECO route 0 after 6 passes (54 min 53 s)
     - 16,066; 2,401 hold buffers
     - Release 1.1 runs
   * - release 1.1, the fourth run's clone at d3b33fe
     - fb01a63 through the base layout; d3b33fe for the ECO and sign-off
     - base layout routed in detail once; the ECO copied it unchanged; SIGNOFF PASS with ``--release`` (28 passed)
     - func +20.0 at SS outside the DAC lanes, DAC lanes +1.8 (sign-off)
     - 0
     - func +5.9 at FF; shift +4.7 at SS, +15.1 at TT, +5.9 at FF (sign-off)
     - 0
     - 0 router violations after 7 passes, 43 min 23 s; no ECO route
     - 16,066; 2,399 hold buffers
     - Release 1.1 runs
   * - 1.2 fourth working build, clean clone
     - 2d5e2dd
     - routed in detail at 12 threads (56 min 29 s, 39.1 GB); ECO and ``make signoff`` stopped; sign-off on the base layout alone: SIGNOFF FAIL (slack, clocks, record)
     - func +25.1 at SS outside the DAC lanes; DAC lanes −21.4 hold at SS, 29 lanes (sign-off)
     - 0 (setup)
     - func +5.6 at FF outside the DAC lanes; shift +5.6 at SS, +14.5 at TT, +5.6 at FF (sign-off)
     - 0
     - 0 router violations after 5 passes
     - 16,259; 1,920 spare cells (1.33%)
     - Release 1.2
   * - 1.2 fifth working build
     - a249662 from the tree stage (dc20341 before it)
     - routed in detail at 12 threads (99 min 40 s, 39.2 GB); ECO round and ``make signoff`` stopped; sign-off on the base layout alone: SIGNOFF PASS (29 passed)
     - func +33.8 at SS outside the DAC lanes, DAC lanes +1.9 (sign-off)
     - 0
     - func +4.0 at FF, DAC lanes +3.8 at SS; shift +12.7 at SS, +11.8 at TT, +4.0 at FF (sign-off)
     - 0
     - 0 router violations after 5 passes
     - 16,269; clock slew at TT 42.7 ps
     - Release 1.2
   * - 1.2 clean make signoff
     - 7241403 (clean clone; stages through routing from d53dbeb, the same)
     - ``make signoff`` to its end: ECO round copied the layout unchanged; SIGNOFF PASS (28 passed; lock not applicable in the clone); ten own checks passed
     - func +33.8 at SS outside the DAC lanes, DAC lanes +1.9 (sign-off)
     - 0
     - func +4.0 at FF, DAC lanes +3.8 at SS; shift +12.7 at SS, +11.8 at TT, +4.0 at FF (sign-off)
     - 0
     - 0 router violations after 5 passes
     - 16,269; clock slew at TT 42.7 ps
     - Release 1.2
