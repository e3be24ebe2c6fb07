Runs
====

Each row is one run of the flow or of synthesis. Slack is setup slack at SS
in func and bist, so every figure here rests on the SRAMs' typical-only views
and is an estimate. Up to the CI check it is taken with ideal clocks and
estimated wires. For routes 1 to 3 it is sign-off's, with extracted
parasitics, and hold is the worst of all modes and corners. The lockup run
stopped at global route, and its figures are the flow's, on the global
routes. Route 4's figures are the flow's on its own extraction of the routed
database, function mode with ``scan_en`` free, before the ECO stage and
after the ECO's repair with the new nets estimated. Routes 5 to 10 are
sign-off's. Route 11's are the flow's after its repair on the global
routes, and those of routes 12 and 13 the flow's final reports, one corner
each. Routes 14 to 17 are sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - synthesis 1
     - ``NUM_RANGES`` = 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 87,013 cells
   * - sizing sweep
     - ``NUM_RANGES`` = 4 to 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 85,765 to 99,185 cells
   * - placement 1
     - ``NUM_RANGES`` = 8, index add at edge 1
     - detailed placement
     - -3.3
     - 
     - not run
     - not run
     - not run
     - 
   * - placement 2
     - ``NUM_RANGES`` = 4, index add at edge 2
     - detailed placement
     - +44.8
     - 0
     - not run
     - not run
     - not run
     - 12,500
   * - CI check
     - as committed
     - global placement
     - +55.8
     - 0
     - not run
     - not run
     - not run
     - 12,838
   * - route 1
     - ``NUM_RANGES`` = 4, chains ending on ring flops
     - GDS, whole sign-off
     - -124.7
     - -2,847
     - -70.4 (shift, SS)
     - 0
     - 0 router, 324 M6.W.2
     - 
   * - route 2
     - as route 1, ring flops inside the chains, repair on the global routes
     - GDS, whole sign-off
     - -46.1
     - -973
     - -69.2 (shift, SS)
     - 0
     - 0 router, 326 M6.W.2
     - 
   * - route 3, release run
     - as route 2, ``make signoff`` from a clean checkout
     - GDS, whole sign-off
     - -49.3
     - -965
     - -70.3 (shift, SS)
     - 0
     - 0 router, 326 M6.W.2
     - 
   * - route 4
     - per-bank BIST registers, stacked pair apart, new grid, shift hold
       with the gated registers timed, ECO stage
     - detailed route, 0 violations; ECO stage (flow's extraction)
     - -23.7 before the ECO, +1.0 after its repair (est.)
     - -373.7 before the ECO
     - -51.7 before the ECO, +5.0 after its repair (func)
     - 0
     - router 0
     - 
   * - lockup run
     - as route 4, lockup latches where chains change clock group
     - global route (flow's estimate)
     - +1.1
     - 0
     - +4.8 (func)
     - 0
     - not run
     - 
   * - clock tree run
     - as route 4, gates of a module on one feed, register files clocked
       ahead, leaf slew target, hold buffers beside their loads
     - global route (flow's estimate)
     - -3.0
     - -7
     - +3.0 (func)
     - 0
     - not run
     - 
   * - route 5
     - as route 4 with the lockup latches, the clock tree run's tree and the
       new grid, ECO stage
     - GDS, whole sign-off
     - -12.5
     - -17.7
     - -17.0 (shift, SS)
     - 0
     - router 1 short; sign-off no rule marker, 1 short, 2 opens
     - 
   * - route 6
     - as route 5 with the bounded shared clock feeds and the ECO route's
       unrouted-net test
     - GDS, whole sign-off
     - met
     - 0
     - -11.0 (shift, SS)
     - 0
     - router 3 (2 shorts); sign-off no rule marker, 2 shorts, 2 opens
     - 
   * - route 7
     - as route 6 with the ECO's port budgets read after the SPEF, clock
       delay at early port registers, routed-wire slew buffers, the open-pin
       test and the neighbours of router violations routed again
     - GDS, whole sign-off
     - -7.5
     - -9.8
     - met
     - 0
     - router 6 (2 shorts); sign-off no rule marker, 1 short of 3 nets, 0 opens
     - 
   * - route 8
     - as route 7 with the port clock delay buffers freed after the ECO's
       repair and the threshold swap stage
     - GDS, whole sign-off
     - +11.3
     - 0
     - met
     - 0
     - router 6 (2 shorts); sign-off no rule marker, 1 short of 3 nets, 0 opens
     - 
   * - route 9
     - as route 8 with M6 derated over the table files' read pins in global
       route and delay cells at the hold endpoints that the ECO's repair
       leaves
     - GDS, whole sign-off, SIGNOFF PASS
     - +10.8
     - 0
     - met
     - 0
     - router 0; sign-off no rule marker, no short or open
     - 
   * - route 10
     - as route 9 with the chains' first flops held to 25 ps of hold slack
       in the ECO
     - GDS, whole sign-off, SIGNOFF PASS, release run
     - +10.7
     - 0
     - met
     - 0
     - router 0; sign-off no rule marker, no short or open
     - 
   * - route 11
     - as route 10, scan chains ordered by clock gate, shift hold repaired
       on the global routes
     - global route
     - +3.7
     - 0
     - +4.97 func, +5.00 shift (FF)
     - 0
     - not run
     - 85,981 cells
   * - route 12
     - as route 11, built from an empty folder, the ECO route's rule for
       cut wires
     - GDS, own checks and sign-off started
     - +10.8
     - 0
     - +2.8 (func and shift, FF)
     - 0
     - router 0, ECO route in one attempt
     - 86,892 cells
   * - route 13
     - as route 12, with the hold stage on route 12's databases
     - GDS, final reports
     - +10.8
     - 0
     - +7.8 (func, FF), +7.9 (shift, FF)
     - 0
     - router 0, hold route in one attempt
     - 86,901 cells
   * - route 14
     - as route 13, built from an empty folder, release 1.1
     - GDS, whole sign-off, release run, views
     - +10.1
     - 0
     - +8.0 (func and shift, FF)
     - 0
     - router 0, ECO route in two attempts
     - 86,906 cells
   * - route 14 ECO again
     - as route 14, with the ECO's rule for pins connected anew
     - ECO route
     - 
     - 
     - 
     - 0
     - router 0, ECO route in one attempt
     - 
   * - route 15
     - release 1.2, built from an empty folder with the ECO route's keep-out
     - GDS, whole sign-off, release run and views
     - +9.6
     - 0
     - +8.0 (func and shift, FF)
     - 0
     - router 0, ECO route in one attempt
     - 87,266 cells
   * - route 16
     - release 1.3's RTL as a functional ECO on route 15's routed database,
       not a release
     - GDS, whole sign-off, release run and views
     - +9.6
     - 0
     - +8.0 (func and shift, FF)
     - 0
     - router 0, change and hold routes in one attempt each
     - 87,275 cells
   * - route 17
     - release 1.3, built from an empty folder
     - GDS, ``make signoff`` and views
     - +7.2
     - 0
     - +4.1 (shift, FF)
     - 0
     - router 0, ECO and hold routes in one attempt each
     - 87,160 cells

Records
-------

- sizing.rst: the first cell count and the choice of ``NUM_RANGES``.
- placement.rst: placed timing, the RTL changes it called for, and the
  placement picture (placement.png).
- route.rst: the first two routed runs, their whole sign-off runs and what
  each changed.
- release.rst: route 3, the first ``make signoff`` from a clean checkout,
  and route 4, which takes the flow's later changes as far as global route.
- route.png: the final layout picture of the latest release, route 17's,
  written by flow/picture.tcl and reduced by ``make pictures``.
- route4.rst: route 4 to detailed route and the ECO stage, with the traps
  that the stage met on the routed database.
- bist_power.rst: sign-off's power breakdown in BIST mode and the grid
  model corrected to it.
- lockup.rst: the lockup latches on the scan hops between the core and
  ring clocks, taken to global route.
- ci.rst: CI's run time, and its steps side by side within 15 threads.
- route5.rst: route 5 from a fresh clone through the ECO stage, its whole
  sign-off run, and the ECO route in sessions of its own.
- route6.rst: route 6 with route 5's clock tree cause fixed, through the ECO
  stage and its whole sign-off run.
- route7.rst: route 7, route 6's misses traced to the ECO stage and fixed
  there, its whole sign-off run, and a threshold swap tried on its routed
  database.
- clock_tree.rst: the causes of the clock pin slew miss and of the 9,112 hold
  buffers, and a run from route 4's placed database through global route
  with the changed clock tree and timing repair.
- power_grid.rst: the grid's static drop at sign-off's BIST power on route
  4's placed design, where it built up, and the grid that followed.
- route8.rst: route 8, with the swap stage and the freed delay buffers,
  through its whole sign-off run, the cause of the M6 shorts over bank 2's
  table file, and route 9, which takes the global route's cure for them to
  detailed route.
- route9.rst: route 9, with the derated global route, through the ECO
  stage and its whole sign-off run, and the release run.
- route10.rst: route 10, with the scan inputs' hold margin in the ECO,
  through ``make signoff`` and the release run of release 1.0.
- stage_checks.rst: the stage checks at the tree and global route,
  calibrated on release 1.0's stage databases, and their bounds for
  release 1.1.
- eco_route.rst: the ECO route's DRT-1231 stops reproduced on release
  1.0's repaired database, their cause in wires cut on their own pins, and
  the route in one attempt.
- route11.rst: route 11, the scan chains ordered by clock gate, from
  release 1.0's floorplan to global route against the stage checks.
- route12.rst: route 12, release 1.1's flow from an empty build folder
  through the ECO in one attempt, with its layout picture (route12.png).
- route13.rst: route 13, the hold stage after the swap on route 12's
  databases, which mends route 12's scan hop at +2.8 ps.
- route14.rst: route 14, release 1.1 from an empty build folder through
  ``make signoff``, the release run and ``make views``, the cause of its
  second ECO route attempt and the ECO run again with its cure.
- route15.rst: route 15, release 1.2's RTL from an empty build folder to
  the final layout, the ECO route's keep-out at the notch's edge, its
  sign-off run, release runs and views, with its layout picture
  (route15.png).
- route16.rst: route 16, release 1.3's RTL as a functional ECO on route
  15's routed database, its hold stage, sign-off run, release run and
  views.
- route17.rst: route 17, release 1.3 from an empty build folder through
  ``make signoff``, and why it replaced the functional ECO.
- signoff.csv: the main figures of route 17's sign-off run, written by
  ``signoff run --record`` in its ``make signoff``.
