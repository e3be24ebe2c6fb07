Route 15
========

Route 15 is release 1.2's build. It ran release 1.1's flow, with the ECO's
rule for pins connected anew, on the RTL of release 1.2 from an empty build
folder in a clean clone, on 12 threads for every stage, then the sign-off
run that recorded runs/signoff.csv, the release runs and ``make views`` on
its database.

The change
----------

Release 1.2 changes two RTL files. In ``dtf_control`` a BIST_START that
the core refuses no longer writes BIST_RUNNING, and it clears BIST_DONE and
BIST_PASS only when no run is under way. The end of a run is taken at every
edge at which the run's clear ends, so a refusal at that same edge sets
BIST_REFUSED beside the run's BIST_DONE and BIST_PASS. In ``dtf_ring_node``
a BIST_START write clears bits 3 to 1 of the ring's copy of the BIST state
and keeps BIST_RUNNING.

The bench's ``mbist_fault`` run gained two parts. The first writes
BIST_START, reads STATUS 300 cycles into the run, writes a second
BIST_START and reads STATUS back to back until the run has ended, then once
more 2,500 cycles after the first write. It expects 0x0000_0101 while the
second start is BUSY, 0x0000_0900 for the rest of the run and 0x0000_0E00
after it, with the run's restart on time and BIST_FAIL 0. The second part
sweeps the refused start across the end of the run in ten steps. The run's
write falls in a fixed tenth of the core clock's phase, and the refused
start's write follows 266 ring cycles later, while one low phase of ``clk``
is lengthened by one more half period at each step, so the start arrives
half a cycle earlier against the run at each step. The bench reads the
arrival cycle from its own model of the handshake and expects BIST_DONE
and BIST_REFUSED, with BIST_PASS on good macros, for an arrival up to the
last cycle of the clear, and BIST_REFUSED alone after it. Every second step
puts a fault in a random macro, whose BIST_FAIL bit must stand in both
cases.

The run
-------

We cloned commit b5d8a53, the RTL change, linked build/ to an empty
folder and ran the flow::

    make -f flow/Makefile final THREADS=12

The detailed route ended with one violation, and the ECO route's first two
attempts ended on the same one (see below). We stopped the third attempt,
gave the ECO route a rule for it, and ran the same command again in the
same clone at b5ff539, whose flow files differ from b5d8a53's only by that
rule. The ECO stage's first run took 467 s for its
repair and 1,874 and 1,971 s for its first two route attempts. Make took synthesis to the detailed route over
by their hashes and ran the ECO stage and the stages after it anew.

Stage times on 12 threads, from build/flow/dtf/times.txt:

.. list-table::
   :header-rows: 1

   * - stage
     - route 14
     - route 15
   * - synthesis, floorplan
     - 198 s, 54 s
     - 222 s, 39 s
   * - global placement with the stitch, detailed placement
     - 595 s, 69 s
     - 531 s, 71 s
   * - tree, its repair, shift hold
     - 980 s, 267 s, 106 s
     - 1,004 s, 337 s, 127 s
   * - global route, shift hold on its routes
     - 1,280 s, 149 s
     - 1,681 s, 157 s
   * - detailed route
     - 3,599 s
     - 4,407 s
   * - ECO repair, ECO route
     - 507 s, 1,793 s and 1,882 s
     - 620 s, 1,767 s in one attempt
   * - threshold swap
     - 393 s
     - 261 s
   * - hold stage, its route
     - 244 s, 1,564 s
     - 240 s, 1,613 s
   * - final
     - 96 s and 25 s
     - 80 s and 23 s

The global and detailed routes ran beside a CI run of 17 minutes and the
stage checks, which explains part of their longer times.

Stage checks
------------

``make stage-checks THREADS=1`` judged the tree and global route
databases (est.):

.. list-table::
   :header-rows: 1

   * - figure
     - route 14
     - route 15
     - bound
   * - delay cells at 4_cts and 5_1_grt
     - 3,304 and 3,554
     - 3,229 and 3,581
     - 3,650 and 4,040
   * - flop clock arrival at 4_cts, latest and spread, SS
     - 424.20 and 131.74 ps
     - 392.92 and 105.76 ps
     - 423.77 and 131.35 ps
   * - flop clock arrival at 5_1_grt, latest, mean and spread, SS
     - 432.32, not listed, 138.69 ps
     - 407.58, 365.19 and 111.32 ps
     - 439.66, 388.41 and 138.96 ps
   * - worst shift hold at 5_1_grt, FF
     - +5.01 ps
     - +5.00 ps
     - +4.0 ps
   * - worst core to ring crossing in shift, FF, at 4_cts and 5_1_grt
     - not listed and +12.31 ps
     - +5.89 and +6.81 ps
     - +6.19 and +8.48 ps

Every figure met its bound but the core to ring crossing in shift at
both stages, which the ECO's shift step takes to its 8 ps margin on the
routed wires. The tree is built as in release 1.1, so the 31 ps earlier
latest flop and the narrower spread at 4_cts are the tree builder's
variation on a placement that the RTL change moved, not a recovery.

ECO route
---------

The detailed route ended with one violation after 17 passes on the same
spot, an M2 spacing of 13 nm between ``net12600`` and the notch's
obstruction::

    violation type: Metal Spacing
      srcs: obstruction: ... net:net12600
      bbox = (157.3430, 115.3260) - (157.3560, 115.3440) on Layer M2

``net12600`` has 16 loads on both sides of the notch's southwest corner.
It ran up the notch's west edge on the last M3 track, x = 157.320 to
157.338 um, from y = 108.4 to 115.3 um, and dropped to M2 there by a VIA23
whose M2 cover ends at 157.343 um, 13 nm short of the obstruction at
157.356 um. The ECO route takes a violated net and its neighbours up again
with their guides, and its first two attempts put the same wire on the
same track and ended on the same violation, a fraction of a micron from
the first::

    eco route: 5 nets beside 1 violations
    eco route: stopped on net12600, _001620_, _068480_, tr_data[63], _073868_, net2580

Its third attempt would have left the violation to sign-off, and the hold
stage's route, which reads the ECO's violations, would have taken it up
in three more attempts of about 25 minutes each. Sign-off's routing check
reruns the router's checker and allows no marker, so the layout could not
pass.

The ECO route now puts a temporary obstruction 108 nm deep along the
whole edge of an obstruction that a violation of the last route touches,
on the violation's layer and the layer above, and takes it away before it
writes the database. Here that is M2 and M3 from y = 109.350 to 182.250 um
at x = 157.248 to 157.356 um, which keeps the three M3 tracks next to the
notch free. The floor plan's own obstructions are unchanged, so the
checkers see the same notch. With the rule, the ECO stage ran again from
the detailed route, and its route ended in one attempt with no violation
and no open pin. Its violations went from 3,242 through 214, 120 and 6 to
none::

    eco route: 11 nets with a wire cut on their own pins at a gcell line
    eco route: keep-out on M2 and M3 at 157.248 109.350 157.356 182.250 beside an obstruction
    eco route: 0 nets left in violations after 1 attempts
    eco opens: 1522 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

The repair found more shift hold to mend than route 14's, on a tree whose
flops sit 31 ps earlier at the latest and whose core to ring crossings
stood 5 ps thinner at global route::

    eco shift: 1436 endpoints under 8 ps of shift hold on the routed wires
    eco: 0 clock delay buffers at port registers
    [INFO RSZ-0032] Inserted 416 hold buffers.
    eco: 5 endpoints short of their hold margin, 7 delay cells
    eco: 189 delay cells for shift hold
    eco: 0 pins on cells left in place connected to nets that kept their wires
    eco: 1136 new or resized cells, 1136 placed anew, 2207 nets to route

No pin was connected anew on a cell left in place, so the rule that came
after route 14 had nothing to hand to the route here.

Threshold swap and hold stage
-----------------------------

The swap took 12 cells to SLVT, and its session read +2.62 ps of setup
before the swaps and +9.64 ps after them, with hold at +6.66 ps. The
-492 ps that route 14's swap session read did not appear. The hold stage
found 15 endpoints under 8 ps in shift and 17 in function mode, the
closest at 6.0 ps, and its route ended in one attempt::

    eco: 17 endpoints short of their hold margin, 17 delay cells
    eco: 0 delay cells for shift hold
    eco: 17 new or resized cells, 17 placed anew, 32 nets to route
    eco route: 0 nets left in violations after 1 attempts
    eco opens: 1522 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

Final
-----

The flow's final reports, one mode and corner a session (est.):

.. list-table::
   :header-rows: 1

   * - figure (flow, est.)
     - route 14
     - route 15
   * - setup, func and bist, SS
     - +10.15 ps
     - +9.65 ps
   * - hold, func and bist, SS and FF
     - +13.83 and +8.00 ps
     - +22.15 and +8.03 ps
   * - delay cells
     - 4,285
     - 4,662
   * - cells, SLVT share
     - 86,906, 9.8%
     - 87,266, 10.1%
   * - routed wire after the hold stage, the router's count
     - 897,273 um
     - 903,397 um

Hold in shift mode reads +22.15 ps at SS and +8.03 ps at FF, against
+14.42 and +8.00 ps in route 14. The 377 more delay cells come mostly from the ECO's shift step, which
put 189 delay cells on the core to ring crossings and other shift
endpoints where route 14's put 34. The delay cells stay under release
1.1's bound of 4,911 at 6_final in the stage checks.

Sign-off
--------

A first ``make signoff`` on 11 sign-off jobs did not end, and its checks
are not counted here. ``make signoff THREADS=12 SIGNOFF_JOBS=6
OWN_THREADS=4 SIGNOFF_FLAGS=--record`` then ran in the same clone, at a
commit whose files equal b5ff539's but for runs/ and the README. It took
every flow stage over by its hashes and exited with status 0. The sign-off
command took 9,040 s, most of it in the exceptions check (9,035 s), beside
a release run on 5 jobs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 1124 s
    PASS  slack        54 of 54 items passed, 1744 s
    PASS  routing      6 of 6 items passed, 3684 s
    PASS  drc          3 of 3 items passed, 3890 s
    PASS  mutants      2 of 2 items passed, 4101 s
    PASS  exceptions   3 of 3 items passed, 9035 s
    SIGNOFF PASS dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    open items: PASS, 7 own checks, 0 open

The recording run wrote runs/signoff.csv, committed as 11d11bb. The
release run beside it started at the commit before, whose runs/signoff.csv
was still route 14's, and failed only the record check, on a figure that
is compared exactly::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2068, recorded as 2084 (within 0.02)
    SIGNOFF FAIL dtf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second release run, from a clean clone at 11d11bb on the same database
and 8 jobs, ended SIGNOFF PASS in 6,949 s, its figures equal to the
record::

    PASS  exceptions   3 of 3 items passed, 6440 s
    PASS  routing      6 of 6 items passed, 6949 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views -j6`` built every view from the final database and the
recording run's output in about 11 minutes, and all 15 read-back checks
passed. The sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route 14
     - route 15
   * - setup at SS, func and bist (est.)
     - +10.15 ps
     - +9.65 ps
   * - hold at SS, TT and FF, func (est.)
     - +13.83, +11.64 and +8.00 ps
     - +22.15, +14.36 and +8.03 ps
   * - hold at SS, TT and FF, shift
     - +15.29, +10.87 and +8.00 ps
     - +22.15, +14.36 and +8.03 ps
   * - power, clock power and leakage, BIST (est.)
     - 197.964, 7.741 and 3.298 mW
     - 197.894, 7.662 and 3.300 mW
   * - placed cells, standard-cell area
     - 86,906, 13,440.6 um2
     - 87,266, 13,469.3 um2
   * - ``clk`` port register skew, func, SS
     - 34.3 ps
     - 20.9 ps
   * - clock skew
     - 137.9 ps
     - 144.6 ps
   * - worst slew, SS and FF
     - 285.9 ps at SS
     - 284.6 and 304.4 ps
   * - mean ``clk`` arrival, SS and FF
     - 378.5 and 233.4 ps
     - 361.1 and 226.7 ps
   * - IR drop, worst rail (est.)
     - 1.56%
     - 1.56%
   * - routed wire, vias
     - 897,273 um, 1,117,484
     - 903,398 um, 1,128,023

The own checks report chains of 1,048 to 1,049 flops with 12 lockup
latches, all 16 chains shifting, and 10.1% SLVT of 87,266 cells. The
mutant check left one survivor in each set, mutant 27 in ``dtf_order_arb``
and mutant 96 in ``dtf_watch``. The drc check ran the deck on 92 of the die's
456 windows.

.. image:: route15.png
   :width: 450

Route 15's final layout, from the flow's final picture.

Not done or not checked
-----------------------

- The setup margin at SS, +9.65 ps, is 0.35 ps under release 1.1's target
  of +10 ps.
- The core to ring crossing in shift at FF missed its stage check bound at
  4_cts and 5_1_grt, and the ECO's shift step mended it with 189 delay
  cells.
- The keep-out rule has met one case, route 15's notch edge. It was not
  tried on route 14's databases or on a violation of another kind.
- The flow was built once at this commit, and only in part in one make
  call: the ECO stage and the stages after it ran in a second call after
  the rule was added.
- The worst slew at FF, 304.4 ps on ``_094286_/A2``, is higher than at SS.
  Its cause was not looked into.
