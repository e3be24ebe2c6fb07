Route 14
========

Route 14 is release 1.1's build. It ran the flow of commit 35e1411, with
the hold stage of route 13, from an empty build folder in a clean clone,
on 12 threads for every stage, and then the sign-off run that recorded
runs/signoff.csv, the release run and ``make views`` on its database.

The run
-------

We cloned commit 35e1411, linked build/ to an empty folder and ran::

    make signoff THREADS=12 SIGNOFF_JOBS=6 OWN_THREADS=4 SIGNOFF_FLAGS=--record

The flow, the 7 own checks and the sign-off command up to its mutants
check ended in the first session, and every own check and every check
that had ended passed. The session then ended while the exceptions check
ran. We ran the same command again on the same build folder. Make found
every stage's inputs unchanged by their hashes, so no stage ran again,
and only the own checks and the sign-off command ran anew.

The placed database and the stage checks at the tree and global route
equal route 12's, which ran the same stages at the same thread count. The
detailed route did not, and from there on route 14's figures differ from
route 12's by a few cells and picoseconds.

Stage times on 12 threads, from build/flow/dtf/times.txt:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan
     - 198 s, 54 s
   * - global placement with the stitch, detailed placement
     - 595 s, 69 s
   * - tree, its repair, shift hold
     - 980 s, 267 s, 106 s
   * - global route, shift hold on its routes
     - 1,280 s, 149 s
   * - detailed route
     - 3,599 s
   * - ECO repair, ECO route in two attempts
     - 507 s, 1,793 s and 1,882 s
   * - threshold swap
     - 393 s
   * - hold stage, its route
     - 244 s, 1,564 s
   * - final
     - 96 s and 25 s

The stages add up to 13,801 s. With the extractions and reports between
them, the flow took 4 h 2 min of wall clock from the empty folder to the
final reports.

Stage checks
------------

``make stage-checks THREADS=2`` judged route 14's databases after the
build (est.):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - route 14
     - bound
   * - delay cells at 4_cts
     - 7,303
     - 3,304
     - 3,650
   * - delay cells at 5_1_grt
     - 8,084
     - 3,554
     - 4,040
   * - delay cells at 5_3_eco and 6_final
     - 9,823
     - 4,274 and 4,285
     - 4,911
   * - worst shift hold at 5_1_grt, FF
     - -7.70 ps
     - +5.01 ps
     - +4.0 ps
   * - worst core to ring crossing at 5_1_grt, shift, FF
     - +8.48 ps
     - +12.31 ps
     - +8.48 ps
   * - port registers at 5_1_grt, latest and earliest, SS
     - +29.61 and -64.93 ps
     - +29.27 and -63.99 ps
     - +47.05 and -65.0 ps
   * - flop clock arrival at 5_1_grt, latest and spread, SS
     - 439.66 and 138.96 ps
     - 432.32 and 138.69 ps
     - 1.0's

Every figure met its bound but two at 4_cts, where the latest flop
(424.20 ps against 423.77 ps) and the spread (131.74 ps against 131.35 ps)
stand 0.4 ps over release 1.0's, as in routes 11 and 12.

ECO
---

The ECO's repair found much the same as route 12's::

    eco shift: 745 endpoints under 8 ps of shift hold on the routed wires
    eco: 13 clock delay buffers at port registers
    [INFO RSZ-0032] Inserted 681 hold buffers.
    eco: 4 endpoints short of their hold margin, 5 delay cells
    eco: 34 delay cells for shift hold
    eco: 792 new or resized cells, 792 placed anew, 1572 nets to route

Its route took two attempts. The first ended without a DRT-1231 stop and
with no violation, but the extraction after it found two nets with an open
pin, and the second routed them again::

    eco route: 8 nets with a wire cut on their own pins at a gcell line
    eco route: 0 nets left in violations after 1 attempts
    eco opens: 1544 drivers without parasitics, 2 partly annotated, 2 nets with an open pin: _025594_, _025631_
    eco route: stopped on open pins of _025594_, _025631_
    eco route: 0 nets left in violations after 2 attempts
    eco opens: 1544 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

The two nets meet on one cell, ``_075785_``, an OAI21x1. In the routed
database ``_025594_`` drives its A2 and ``_025631_`` its A1, and in the
ECO's database the other way round: the setup repair swapped the two
inputs. The cell stayed in place with its master, so neither net lost its
wires, and each kept a wire that ended on the other's pin. The rule for
cut wires played no part.

The flow now gives the ECO route every net of a pin that the repair
connects anew on a cell left in place (flow/eco_cells.tcl). That change
came after route 14's build, and route 14's layout does not rest on it.
We ran the ECO stage with it from route 14's detailed route in a clone of
its own on 4 threads. The repair came out as route 14's, found the swap,
and routed the two nets with the others::

    eco: _075785_/A1 connected anew from _025631_ to _025594_, _025631_ and _025594_ to route
    eco: 792 new or resized cells, 792 placed anew, 1574 nets to route

Its route ended in one attempt, with no stop and no open pin. Its
violations went from 2,402 through 165, 84, 11 and 10 to none, in 5,274 s
on 4 threads::

    eco route: 8 nets with a wire cut on their own pins at a gcell line
    eco route: 0 nets left in violations after 1 attempts
    eco opens: 1544 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

We took that run no further than the ECO. The release keeps route 14's
own ECO database, routed in two attempts.

Threshold swap and hold stage
-----------------------------

The swap took 64 cells to SLVT. Its session read -10.21 ps of setup
before the swaps and -492.11 ps after them, the figure that route 13
traced to that session alone. The hold stage found 11 endpoints under
8 ps in shift and 8 in function mode, none under 7.5 ps::

    eco: 8 endpoints short of their hold margin, 8 delay cells
    eco: 3 delay cells for shift hold
    eco: 11 new or resized cells, 11 placed anew, 22 nets to route
    eco route: 1 nets with a wire cut on their own pins at a gcell line
    eco route: 0 nets left in violations after 1 attempts
    eco opens: 1544 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

Final
-----

The flow's final reports, one mode and corner a session (est.):

.. list-table::
   :header-rows: 1

   * - figure (flow, est.)
     - release 1.0
     - route 14
   * - setup, func and bist, SS
     - +10.66 ps
     - +10.15 ps
   * - hold, func and bist, SS and FF
     - +16.26 and +7.52 ps
     - +13.83 and +8.00 ps
   * - hold, shift, SS and FF
     - +14.55 and +4.96 ps
     - +14.42 and +8.00 ps
   * - delay cells
     - 9,823
     - 4,285
   * - cells, SLVT share
     - 92,434, 9.2%
     - 86,906, 9.8%
   * - routed wire after the hold stage, the router's count
     - 892,504 um
     - 897,273 um

Clock insertion
---------------

The flop clock arrivals of ``clk`` at SS on each final database, measured
the same way on both, in a session of one corner with the function
constraints as sign-off reads them and the final SPEF. The early and late
figures carry the 5% derates, and the mean takes each flop midway:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - route 14
   * - earliest flop, early arrival
     - 271.5 ps, ``u_bank2.delta_q[208]``
     - 274.9 ps, ``u_bank2.delta_q[154]``
   * - latest flop, late arrival
     - 472.1 ps, ``u_bank4.entry_q[21]``
     - 469.9 ps, ``u_arb.g_bank[4].u_head_queue.next_q[74]``
   * - earliest and latest flop, midway
     - 293.5 and 438.3 ps
     - 297.0 and 434.8 ps
   * - mean
     - 380.1 ps
     - 378.5 ps

The span is 5.3 ps narrower and the mean 1.6 ps earlier. The tree is built
as in release 1.0, so we take both to be the tree builder's own
variation, not a recovery.

Sign-off
--------

The second ``make signoff`` exited with status 0. Every own check passed
and the sign-off command ended SIGNOFF PASS::

    SIGNOFF PASS dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    open items: PASS, 7 own checks, 0 open

The floorplan check reports 16 lockup latches and chains of 1,048 to 1,049
flops. Sign-off's figures beside release 1.0's (route 10's sign-off run),
setup and hold at every corner of each mode (est.):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - route 14
   * - setup, func and bist, SS
     - +10.66 ps
     - +10.15 ps
   * - hold, func and bist, SS, TT and FF
     - +16.26, +12.28 and +7.52 ps
     - +13.83, +11.64 and +8.00 ps
   * - hold, shift, SS, TT and FF
     - +14.55, +10.84 and +4.96 ps
     - +15.29, +10.87 and +8.00 ps
   * - power, BIST workload (est.)
     - 197.984 mW
     - 197.964 mW
   * - clock power, leakage (est.)
     - 7.751 and 3.299 mW
     - 7.741 and 3.298 mW
   * - placed cells, standard-cell area
     - 92,434, 14,006.1 um2
     - 86,906, 13,440.6 um2
   * - ``clk`` port register skew, func, SS
     - 35.8 ps
     - 34.3 ps
   * - clock skew
     - 144.8 ps
     - 137.9 ps
   * - worst slew, SS
     - 310.5 ps
     - 285.9 ps
   * - mean ``clk`` arrival, SS and FF
     - 380.1 and 236.2 ps
     - 378.5 and 233.4 ps
   * - IR drop, worst rail (est.)
     - 1.56%
     - 1.56%
   * - routed wire, vias
     - 892,505 um, 1,137,587
     - 897,273 um, 1,117,484

The 5,528 cells fewer take 4.0% off the standard-cell area, but the power
hardly moves. The register files' stated power makes 184.46 mW of the
197.96 mW in both, and the delay cells draw little. Leakage fell by
1.4 uW and clock power by 10 uW.

Release run and views
---------------------

At commit 13613f9, whose files equal 35e1411's but for records and notes
and whose runs/signoff.csv is route 14's, we ran the release run from a
second clone on route 14's build folder, beside ``make views -j6`` in the
first::

    signoff run signoff/dtf.toml --out build/signoff/release -j 6 --release

It ended SIGNOFF PASS in 7,842 s, with the record's 18 items within their
bounds of route 14's recorded figures and nothing open::

    PASS  exceptions   3 of 3 items passed, 7836 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` built every view from route 14's database and the sign-off
run that judged it, in about 13 minutes, and every read-back check passed::

    gds PASS
    abstract PASS
    netlist PASS
    netlist_physical PASS
    parasitics PASS
    constraints_func_SS PASS
    chains PASS

The other eight SDC views passed as well. The parasitics check found 1,544
drivers without parasitics, none of which drives a load, and no net partly
annotated, and the three SPEF views are equal byte for byte.

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - target
     - route 14
   * - delay cells in the final database
     - 9,823
     - at most 4,911
     - 4,285, met
   * - hold at FF, func and shift (sign-off, est.)
     - +7.52 and +4.96 ps
     - no less
     - +8.00 and +8.00 ps, met
   * - setup at SS, func and bist (sign-off, est.)
     - +10.66 ps
     - at least +10 ps
     - +10.15 ps, met
   * - ``clk`` insertion at SS, earliest to latest flop, and mean
     - 271.5 to 472.1 ps, 380.1 ps
     - both smaller
     - 274.9 to 469.9 ps, 378.5 ps, smaller but within the tree's own
       variation
   * - ECO route
     - 4 attempts, 3 DRT-1231 stops
     - one attempt, no stop, on 1.0's and 1.1's
     - one attempt on 1.0's (runs/eco_route.rst), no DRT-1231 stop on
       1.1's but two attempts for two open nets, missed. One attempt with
       the later rule for pins connected anew, not in the release
   * - power, clock power and leakage, BIST (sign-off, est.)
     - 197.984, 7.751 and 3.299 mW
     - no more, leakage less
     - 197.964, 7.741 and 3.298 mW, met
   * - locked limits, SIGNOFF PASS, 7 own checks
     - pass
     - pass
     - pass

Not done or not checked
-----------------------

- The ECO's rule for pins connected anew ran on route 14's detailed route
  as far as the ECO route. No swap, hold stage, final or sign-off followed
  it, and no build from an empty folder carries it.
- The tree is release 1.0's. The common clock path and a shorter tree were
  not tried, so the insertion target is met only by the tree builder's own
  variation.
- The swap session's -492.11 ps is still read there, and the swap chooses
  its cells on it.
- The flow was not built a second time at commit 13613f9. Routes 12 and 14
  ran the same stages at the same thread count and differ from the
  detailed route on, so a rebuild gives a layout within a few cells of
  route 14's, not the same one.
- The DRC deck ran on 92 of the die's 456 windows, as in every sign-off
  run of the project.
