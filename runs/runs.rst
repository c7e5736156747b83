=========
Run table
=========

Each row is one run of the flow on the full design (WINDOW_DEPTH 128, 16 macros), 8 threads unless its record gives another count. Slack is at the slow corner (SS, 0.63 V, 100 C) with the flow constraints (uncertainty and 5% derate in), after the stage's own repair, without the stage margin. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - detailed placement failed (DPL-0036)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,148 at synthesis
     - :doc:`place-1`
   * - place-2
     - detailed placement
     - +23.1
     - 0.0
     - not run
     - not run
     - not run
     - 6,148 at synthesis
     - :doc:`place-2`
   * - place-3
     - detailed placement
     - +46.5
     - 0.0
     - not run
     - not run
     - not run
     - 6,531 at synthesis
     - :doc:`place-3`
   * - place-4 (a094d2b)
     - detailed placement
     - +6.2
     - 0.0
     - not run
     - 0.195 (placement density)
     - not run
     - 6,531 at synthesis
     - :doc:`place-4`
   * - place-4 (f50c41e)
     - detailed placement
     - +94.8
     - 0.0
     - not run
     - 0.193 (placement density)
     - not run
     - 7,009 at synthesis
     - :doc:`place-4`
   * - cts-1
     - clock-tree trials, no repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as place-4
     - :doc:`cts-1`
   * - route-1 (a094d2b)
     - global route, stopped in its repair
     - -55.4 after the tree, -302.1 at global route
     - -2,797 after the tree
     - +19.3 after the tree (1,980 hold buffers)
     - none after 26 iterations
     - not run
     - 6,531 at synthesis
     - :doc:`route-1`
   * - route-2 (f50c41e)
     - GDS and a complete sign-off run (SIGNOFF FAIL)
     - +5.3 after the tree, -60.5 at global route, -177.3 at sign-off
     - -10,160 at sign-off
     - +6.4 at FF, sign-off (2,166 hold buffers)
     - none after 2 iterations
     - 0 router markers; KLayout DRC and LVS pass
     - 9,117.5 (sign-off)
     - :doc:`route-2`
   * - cts-2
     - tree builder trials on route-2's placement, no repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as route-2
     - :doc:`cts-2`
   * - signoff-1 (1127211)
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF FAIL)
     - +116.3 at placement, -1.2 after the tree, -76.8 at global route,
       -146.0 at sign-off
     - -9,990 at sign-off
     - -23.1 at sign-off (4,070 hold buffers)
     - none after 1 iteration
     - 0 router markers; KLayout DRC and LVS pass
     - 8,910.8 (sign-off)
     - :doc:`signoff-1`
   * - place-5 (2ed2b97, 2c393ae)
     - detailed placement, 4 threads
     - +87.2 and +67.2
     - 0.0
     - not run
     - not run
     - not run
     - as signoff-1
     - :doc:`place-5`
   * - cts-3
     - trunk trials on place-5's placement of 2c393ae, no repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as place-5
     - :doc:`cts-3`
   * - eco-1
     - ECO on signoff-1's routed database, through the fill stage
     - -165.5 before, +10.1 after (extracted, flow constraints)
     - -13,636 before, 0.0 after
     - -0.8 at SS (not repaired)
     - as signoff-1
     - routing kept (70,447 of 70,447 nets)
     - as signoff-1
     - :doc:`eco-1`
   * - signoff-2 (387b2a3)
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF FAIL)
     - +74.2 at placement, +11.2 after the tree, -218.9 at global route,
       -177.3 routed, -147.6 after the ECO, -131.1 at sign-off
     - -1,987 at sign-off
     - -35.5 at sign-off, shift mode (5,320 hold buffers)
     - none after 31 iterations
     - 0 router markers; KLayout DRC fails M6.W.3 (8), LVS passes
     - 9,311 (sign-off)
     - :doc:`signoff-2`
   * - place-6
     - completion word in W1 (8d7a6b7), the loop's cone in SLVT, outline
       fixed at 744 rows; synthesis and placement only
     - +120.4 at placement (margin 120)
     - 0 at placement
     - not judged
     - not run
     - not run
     - 7,514 at synthesis, scan flip-flops counted; 24.6% SLVT after
       placement
     - :doc:`place-6`
   * - cts-4
     - tree trials c1 to c6 on place-6's placement, no repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as place-6
     - :doc:`cts-4`
   * - grt-loss-1
     - trace of the setup lost between the tree and global routing on
       signoff-2's databases; global-route trials from ``4_cts.odb``
     - -187.2 at global route (flow settings), -27.8 without the tree
       builder's rules, +32.7 with them dropped and the repair
     - -9,039 to -382 to 0
     - not judged
     - 31, 5 without the rules
     - not run
     - as signoff-2
     - :doc:`grt-loss-1`
   * - depth64-1
     - the bench at WINDOW_DEPTH 64 (``make bench-depth64``) and synthesis
       at 64 (``make synth-depth64``); no placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,699 at synthesis (45,926 cells)
     - :doc:`depth64-1`
   * - mutants-1
     - equivalence proofs of the three surviving mutants (sby, k-induction)
       at a module boundary, with failing controls
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`mutants-1`
   * - rate-1
     - trace of the idle issue cycles of the workload's sustained phase and
       intake prototypes (bench only, not landed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`rate-1`
   * - hold-1
     - cause of the shift-mode hold misses and of the hold cells, on
       signoff-2's tree database; repair trials with the chain-start rule
     - +11.2 after the tree's repair (unchanged)
     - 0
     - shift -41.9 to +28.5 at SS, +3.5 at FF; 6,220 hold cells, 83.9% on
       scan data
     - not run
     - not run
     - as signoff-2
     - :doc:`hold-1`
   * - signoff-3 (9bf4f4f)
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF FAIL)
     - +134.2 at placement, -0.1 after the tree, -24.4 at global route,
       -9.9 routed, +16.9 after the ECO, +22.2 at sign-off
     - 0 at sign-off
     - -53.5 at sign-off, shift mode (6,372 hold cells)
     - none after 4 iterations
     - 0 router markers; DRC and LVS pass
     - 8,800 (sign-off)
     - :doc:`signoff-3`
   * - grt-1 (c8be882)
     - the revised flow through global routing, 4 threads
     - +135.3 at placement, +3.9 after the tree, +40.2 at global route
       after its repair
     - 0 at global route
     - -4.5 after the tree, met at global route
     - none after 3 iterations
     - not run
     - not measured
     - :doc:`grt-1`
   * - cts-5 (c74768d flow)
     - tree trials on grt-1's placement, stopped before repair, 4 threads
     - not timed; SS insertion 435.3 to 423.7 ps, skew 73.8 to 49.2 ps
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - :doc:`cts-5`
   * - slew-1 (signoff-3's databases)
     - trace of the slew misses and layer-RC endpoints; fanout limit 64 at
       placement on grt-1's global placement
     - +135.3 to +120.7 at placement with the limit
     - 0
     - not run
     - not run
     - not run
     - not measured
     - :doc:`slew-1`
   * - tree-loss-1 (ec7a467 flow)
     - trace of the setup lost at the tree stage, on a tree trial of grt-1's
       placement before repair
     - +124.5 at placement, -77.2 on the tree before repair (the trace's
       own sessions)
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - :doc:`tree-loss-1`
   * - rcfit-1 (signoff-3's databases)
     - two layer RC fits with a via scale per cut layer, compared offline
     - not a flow run
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - :doc:`rcfit-1`
   * - signoff-4 (6882a31)
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF FAIL)
     - +135.3 at placement, -0.6 after the tree, +36.3 at global route,
       +0.4 routed, +10.5 after the ECO, +22.0 at sign-off
     - 0 at sign-off
     - -32.8 at sign-off, shift mode, ring inputs (6,832 hold cells)
     - none after 1 iteration
     - 0 router markers; DRC and LVS pass
     - 8,906 (sign-off)
     - :doc:`signoff-4`
   * - signoff-5 (f10bbdb), release 1.0
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF FAIL, only on stale rows and the event-rate goal)
     - +135.3 at placement, -0.6 after the tree, +36.3 at global route,
       +9.0 routed, +18.3 after the ECO, +28.6 at sign-off
     - 0 at sign-off
     - +4.9 at sign-off, both modes (6,741 hold cells)
     - none after 1 iteration
     - 0 router markers; DRC and LVS pass
     - 8,897 (sign-off)
     - :doc:`signoff-5`
   * - mutants-2
     - proof of the window invariant on the execute-stage update
       (``sack_window``, sby, W = 128 and 64), with failing controls
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`mutants-2`
   * - scoreboard-1
     - bench scoreboard replays with interleaved continuations, traced on
       random seeds 28, 32, 36 and 41 (bench only)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`scoreboard-1`
   * - scoreboard-2
     - bench scoreboard that branches forward, judged on the unchanged
       design and on the intake change of rate-1 (bench only)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`scoreboard-2`
   * - scoreboard-3
     - bench scoreboard with the timer scan's deadline rule, bounds from
       taken outputs, a directed timer case in ``test=hazard`` and an
       expansion that merges in place, judged on the RTL of 9fe80ab and of
       232a81e, on mutant 15 and by the sign-off's bench checks (bench only)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`scoreboard-3`
   * - cts-6
     - node flattening, node cells and tap size on signoff-5's placement,
       trees to balancing, and one tree stage and global route
     - -3.0 after the tree, +37.0 at global route
     - not timed
     - +19.3 after the tree (4,553 hold cells)
     - not run
     - not run
     - not measured
     - :doc:`cts-6`
   * - rate-2 (0ee1b27 and the intake change)
     - intake change for the event rate, 1,000 permille and 12 of 12 bench
       runs; synthesis and placement only
     - -140.9 at placement (margin 120)
     - -24,020.4 at placement
     - not judged
     - not run
     - not run
     - 7,737 at floorplan, macros excluded; 32.1% SLVT after placement
     - :doc:`rate-2`
   * - rate-2, registered order wait
     - the intake change with the order wait from registers, 1,000
       permille and 12 of 12 bench runs; synthesis and placement only
     - +121.8 at placement (margin 120)
     - 0.0 at placement
     - not judged
     - not run
     - not run
     - 7,802 at floorplan, macros excluded; 25.2% SLVT after placement
     - :doc:`rate-2`
   * - rcfit-2
     - a via stack for each sink in the global-route estimate, offline on
       signoff-5's and signoff-3's databases, and one global-route stage
       repaired on it
     - 10.6 estimated against 9.0 extracted with the term (38.9 without)
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - :doc:`rcfit-2`
   * - signoff-6 (067bd7f)
     - ``make signoff`` from a clean checkout with the clock change of cts-6
       and the intake of release 1.0 (SIGNOFF FAIL on slew; goal open)
     - +135.3 at placement, -3.0 after the tree, +37.0 at global route,
       +20.6 routed, +35.5 at sign-off
     - 0 at sign-off
     - +1.8 at sign-off (FF)
     - none after 1 iteration
     - 0 router markers; DRC and LVS pass
     - 8,801 (sign-off)
     - :doc:`signoff-6`
   * - signoff-7 (b87e0ef)
     - ``make signoff`` from a clean checkout with the intake change
       (SIGNOFF PASS; four-state, clock insertion and layer RC own checks
       not met)
     - +121.8 at placement, +42.2 after the tree, +35.1 at global route,
       +29.9 routed, +33.4 at sign-off
     - 0 at sign-off
     - +9.5 at sign-off (FF), 7,073 hold cells inserted
     - none after 2 iterations
     - 0 router markers; DRC and LVS pass
     - 9,106 (sign-off)
     - :doc:`signoff-7`
   * - signoff-8 (280744a), release 1.1
     - ``make signoff`` from a clean checkout, GDS and a complete sign-off
       run (SIGNOFF PASS); the layout of signoff-7, byte for byte
     - +121.8 at placement, +42.2 after the tree, +35.1 at global route,
       +29.9 routed, +33.4 at sign-off
     - 0 at sign-off
     - +9.5 at sign-off (FF)
     - none after 2 iterations
     - 0 router markers; DRC and LVS pass
     - 9,106 (sign-off)
     - :doc:`signoff-8`
   * - rcfit-3 (signoff-8's databases)
     - layer table fitted again to signoff-8, and the check changed to the
       global-route stage's own estimate, offline
     - +44.5 estimated with the new table (+35.1 with route-2's) against
       +33.4 extracted
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - :doc:`rcfit-3`
   * - trunk-1 (de7b596 flow)
     - tree stage on signoff-8's placement without a band
       (``CLOCK_BAND_MACROS`` empty), 2 threads, and the pre-tree hook
       with the band before and after the change (same database)
     - +32.5 before the tree's repair, +28.1 after it
     - 0.0 after the tree's repair
     - +9.4 after the tree (6,904 hold cells)
     - not run
     - not run
     - not measured
     - :doc:`trunk-1`
   * - tree-loss-2
     - trace of the tree stage's 100 worst endpoints on signoff-8's
       databases; tree stage and global route with the tree's hold repair
       held to the 70 ps setup margin, on signoff-8's placement
     - +42.2 after the tree before the fix, +82.4 with it; +35.1 and +33.1
       at global route
     - 0 after the tree
     - +13.5 after the tree (FF estimate) before and after; 6,502 and 6,511
       hold cells
     - none at global route
     - not run
     - as signoff-8
     - :doc:`tree-loss-2`
   * - cts-7
     - branch groups, split buffers and tap size on signoff-8's placement,
       trees to balancing only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - :doc:`cts-7`
   * - place-7 (335dc31 and one change each)
     - placement steps from the floorplan with the layer table of signoff-8;
       the full run of 335dc31 stopped in the tree stage
     - +7.3 after placement (335dc31), +123.0 with route-2's table, +120.6
       with the RTL of release 1.1
     - 0.0
     - not timed
     - not run
     - not run
     - not measured
     - :doc:`place-7`
   * - signoff-9 (d406fdc)
     - ``make signoff`` from a clean checkout (SIGNOFF FAIL on setup and
       slew at FF)
     - +123.0 at placement, +70.5 after the tree, +35.7 at global route,
       -30.2 routed (flow's extraction), -11.8 at sign-off
     - 0.0 to the tree's margin; 3 endpoints at sign-off
     - pass, +9.9 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,183 (sign-off)
     - :doc:`signoff-9`
   * - signoff-10 (4fdaa28)
     - ``make signoff SIGNOFF_ARGS=--record`` from signoff-9's placement
       (SIGNOFF PASS; the clock-tree check open at 330.2 ps)
     - +123.0 at placement, +74.9 after the tree, +71.1 at global route,
       +42.7 routed (flow's extraction), +49.7 at sign-off
     - 0.0
     - pass, +12.6 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,203 (sign-off)
     - :doc:`signoff-10`
   * - signoff-11 (2060b35, release 1.2)
     - plain ``make signoff`` from a clean checkout (SIGNOFF PASS, 29
       passed with the record; the clock-tree check open at 330.2 ps)
     - as signoff-10, whose final DEF and netlist it repeats byte for byte
     - 0.0
     - pass, +12.6 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,203 (sign-off)
     - :doc:`signoff-11`
   * - rcfit-4 (signoff-10's databases)
     - layer table fitted to signoff-10; placement steps from its floorplan
       with the new table, 3 threads
     - +120.1 after placement (+123.0 with the table in use)
     - 0.0
     - not timed
     - not run
     - not run
     - not measured
     - :doc:`rcfit-4`
   * - cts-8
     - macro clock buffers and trims beside their net's driver, trees to
       balancing only on signoff-10's placement; wide trunk wires routed
       from signoff-10's tree
     - not timed
     - not timed
     - not timed
     - none (wide-wire trial)
     - 0 router markers (wide-wire trial); deck not run
     - not measured
     - :doc:`cts-8`
   * - signoff-12 (6e20488)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone (SIGNOFF
       PASS; all seven own checks pass)
     - +123.0 at placement, +75.4 after the tree, +70.4 at global route,
       +33.4 routed (flow's extraction), +41.3 at sign-off
     - 0.0
     - pass, +15.6 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,224 (sign-off)
     - :doc:`signoff-12`
   * - signoff-13 (d722563, release 1.3)
     - plain ``make signoff`` from a clean clone (SIGNOFF PASS, 29 passed
       with the record; all seven own checks pass)
     - as signoff-12, whose final DEF and netlist it repeats byte for byte
     - 0.0
     - pass, +15.6 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,224 (sign-off)
     - :doc:`signoff-13`
   * - place-8 (7a3c6d8, and trials from its floorplan)
     - the full run stopped in the tree stage; placement steps with the
       overflow target at 0.15 and 0.18
     - +55.1 after placement (target 0.10), +120.4 (0.15), +121.7 (0.18);
       +123.0 with release 1.3's netlist at 0.15
     - 0.0
     - not timed
     - not run
     - not run
     - not measured
     - :doc:`place-8`
   * - timer-1
     - directed cases ``timer_hold`` and ``timer_rearm`` and the scoreboard's
       one-deadline rule, before the timer fix (6096e45) and after it
       (e0a6025), at W = 128 and 64 (bench only)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`timer-1`
   * - signoff-14 (3ebeef4)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone; stopped in
       the tree stage (design repair crashed, signal 11)
     - +121.7 at placement
     - 0.0
     - not run
     - not run
     - not run
     - not measured
     - :doc:`signoff-14`
   * - signoff-15 (358eeaa, sign-off at 1915076)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone (SIGNOFF
       PASS; all seven own checks pass)
     - +121.7 at placement, +73.0 after the tree, +70.1 at global route,
       +42.7 routed (flow's extraction), +56.0 at sign-off
     - 0.0
     - pass, +14.3 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,101 (sign-off)
     - :doc:`signoff-15`
   * - signoff-16 (408593f, release 1.4)
     - plain ``make signoff`` from a clean clone (SIGNOFF PASS, 29 passed
       with the record; all seven own checks pass)
     - as signoff-15, whose final DEF and netlist it repeats byte for byte
     - 0.0
     - pass, +14.3 at FF
     - none
     - 0 router markers; DRC and LVS pass
     - 9,101 (sign-off)
     - :doc:`signoff-16`
