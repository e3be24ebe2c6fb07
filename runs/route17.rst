Route 17
========

Route 17 builds release 1.3 from an empty build folder. Its RTL is route
16's, and its flow is release 1.2's with the hold stage's shift step in two
rounds, which route 16 added. The functional ECO of route 16 is left out,
since ``BASE_COMMIT`` is now empty by default.

Why a full build
----------------

Route 16's ``make signoff`` took release 1.2's stages and its own over by
their hashes and never built them from an empty folder. Built from an
empty folder, the ECO runs release 1.2's whole flow, then the change and
hold stages with a detailed route each, then the sign-off. Those parts took
3.7, 1.7 and 2.5 hours in routes 15 and 16, 7.9 in all, where route 17's
whole ``make signoff`` took 5.8. Its frozen check also allowed 11 cells by the names that route 15's repair
stages had given them, and a second build of release 1.2 can give other
names, since the same build again differs by a few cells. A build from the
RTL has neither problem, and takes the flow's stages once.

Build
-----

We cloned commit f8622ce, linked build/ to an empty folder and ran::

    make signoff THREADS=14 SIGNOFF_JOBS=8 OWN_THREADS=4 SIGNOFF_FLAGS=--record

with nothing else on the machine but a CI run of the same commit during
the tree's repair and the global route, the stage checks on one thread,
and the views' abstract, netlists and chain list on one thread beside the
sign-off command.

Stage times, from build/flow/dtf/times.txt, against route 15 on 12
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - route 15
     - route 17
   * - synthesis, floorplan
     - 222 s, 39 s
     - 233 s, 50 s
   * - global placement with the stitch, detailed placement
     - 531 s, 71 s
     - 900 s, 106 s
   * - tree, its repair, shift hold
     - 1,004 s, 337 s, 127 s
     - 1,773 s, 449 s, 186 s
   * - global route, shift hold on its routes
     - 1,681 s, 157 s
     - 1,606 s, 170 s
   * - detailed route
     - 4,407 s
     - 3,958 s
   * - ECO repair, ECO route
     - 620 s, 1,767 s in one attempt
     - 503 s, 1,756 s in one attempt
   * - threshold swap
     - 261 s
     - 293 s
   * - hold stage, its route
     - 240 s, 1,613 s
     - 270 s, 1,616 s
   * - final and GDS
     - 80 s and 23 s
     - 101 s and 28 s

The flow took 4.1 hours from the first stage to the GDS. The placement
and the tree took 1.5 to 1.8 times as long as in route 15 with nothing
beside them, and the detailed route, on more threads, less. We did not
find the cause of the slower placement and tree.

The detailed route ended with no violation. The ECO found 825 endpoints
under its 8 ps margin of shift hold on the routed wires, among them the
core to ring crossings that the stage checks had flagged, and gave them
51 delay cells, 10 more for hold in function mode and 4 clock delay buffers
at early port registers. Its route ended in one attempt::

    eco: 884 new or resized cells, 884 placed anew, 1764 nets to route
    eco route: 0 nets left in violations after 1 attempts

The swap took 64 cells to SLVT and none back. The hold stage gave 14
endpoints a delay cell each for hold in function mode, and its route ended
in one attempt. Its shift step found 13 endpoints at 7.4 to 7.9 ps, whose
arrival those cells had already put 10 to 13 ps later, and added no cell
in either of its two rounds.

Stage checks
------------

``make stage-checks THREADS=1`` judged the tree and global route
databases (est.):

.. list-table::
   :header-rows: 1

   * - figure
     - route 15
     - route 17
     - bound
   * - delay cells at 4_cts and 5_1_grt
     - 3,229 and 3,581
     - 3,376 and 3,790
     - 3,650 and 4,040
   * - worst setup at 4_cts and 5_1_grt, SS
     - not listed
     - +0.70 and -0.56 ps
     - -5.0 ps
   * - flop clock arrival at 4_cts, latest and spread, SS
     - 392.92 and 105.76 ps
     - 419.74 and 114.34 ps
     - 423.77 and 131.35 ps
   * - flop clock arrival at 5_1_grt, latest, mean and spread, SS
     - 407.58, 365.19 and 111.32 ps
     - 443.21, 373.13 and 130.04 ps
     - 439.66, 388.41 and 138.96 ps
   * - worst shift hold at 4_cts and 5_1_grt, FF
     - not listed and +5.00 ps
     - +5.00 and +5.00 ps
     - +4.91 and +4.0 ps
   * - worst core to ring crossing in shift, FF, at 4_cts and 5_1_grt
     - +5.89 and +6.81 ps
     - +5.06 and +5.05 ps
     - +6.19 and +8.48 ps

Two figures missed their bounds. The core to ring crossing in shift missed
at both stages, as in route 15, and the ECO's shift step takes it to its
8 ps margin on the routed wires. The latest flop's clock arrival at global
route, 443.21 ps, lies 3.6 ps over the bound, where route 15's lay 32 ps
under it. The tree is built as in releases 1.1 and 1.2, so we take it for
the tree builder's variation on a new placement. Its mean arrival and
spread stay within their bounds.

Final
-----

The flow's final reports, one mode and corner a session (est.):

.. list-table::
   :header-rows: 1

   * - figure (flow, est.)
     - route 16
     - route 17
   * - setup, func and bist, SS
     - +9.65 ps
     - +7.21 ps
   * - hold, func and bist, SS and FF
     - +22.15 and +8.03 ps
     - +18.10 and +8.00 ps
   * - delay cells (HB1xp67 to HB4xp67)
     - 4,667
     - 4,632
   * - cells, SLVT share
     - 87,275, 10.1%
     - 87,160, 9.8%

Setup at SS is 2.4 ps thinner than route 16's, on a new placement and
tree. The worst path runs from a port queue's fill flag to a bank's entry
register::

    u_port1.u_queue.filled[0]$_SDFFE_PN0P_/QN  u_bank6.entry_q[79]$_DFF_P_/D  7.21

Sign-off
--------

The sign-off command started when the GDS and the final reports were
written, with the own checks beside it on 4 threads, and ended::

    PASS  slack        54 of 54 items passed, 1533 s
    PASS  mutants      2 of 2 items passed, 2385 s
    PASS  exceptions   3 of 3 items passed, 4661 s
    PASS  routing      6 of 6 items passed, 5218 s
    SIGNOFF PASS dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    open items: PASS, 7 own checks, 0 open

The make ended with exit status 0 after 5 hours 47 minutes (GNU time),
about 1.5 hours of it in the sign-off command, and 21 GB of peak resident
memory in one process. The record check is not applicable in a recording
run, which wrote its 16 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route 16
     - route 17
   * - setup at SS, func and bist (est.)
     - +9.65 ps
     - +7.21 ps
   * - hold at SS, TT and FF, func (est.)
     - +22.15, +14.36 and +8.03 ps
     - +18.10, +13.09 and +8.00 ps
   * - hold at FF, shift
     - +8.03 ps
     - +4.10 ps, ``ring_in_data[0]`` into ``u_ring.u_registers.ranges[323]``
   * - placed cells, standard-cell area
     - 87,275, 13,469.8 um2
     - 87,160, 13,455.0 um2
   * - ``clk`` mean arrival and port register skew, SS
     - 361.1 and 20.9 ps
     - 368.8 and 29.0 ps
   * - ``ring_clk`` mean arrival and port register skew, SS
     - 172.7 and 11.1 ps
     - 182.5 and 17.6 ps
   * - worst slew, SS and FF
     - 285 and 304 ps
     - 304 and 303 ps
   * - power, BIST (est.), IR drop, worst rail (est.)
     - 197.895 mW, 1.56%
     - 197.876 mW, 1.56%
   * - routed wire, vias
     - 903,525 um, 1,128,183
     - 903,715 um, 1,126,123

The flow's final report read +8.00 ps as the worst hold in shift at FF,
where sign-off read +4.10 ps on a ring input. We did not trace the
difference. The own check ``clock_tree`` puts the latest ``clk`` flop,
``u_bank6.entry_q[101]``, at 481.2 ps at SS, against route 16's 439.9 ps,
and the earliest at 284.0 ps. The scan chain list of route 17 has the same
chain lines as route 16's, the abstract and the pin list equal route 16's,
and the feed currents differ from route 16's by 0.1 mA at most.

``make views SIGNOFF_OUT=build/signoff/dtf -j4`` in the same clone then
built every view from this database and sign-off run and passed all 15
read-back checks in 11 minutes.

Not checked
-----------

- The release run at release 1.3's commit had not run when this record was
  written.
- The stage checks' misses, the later ``clk`` tree and the shift hold
  figure on ``ring_in_data[0]`` were not traced to a cause.
- We did not find why placement and the tree took 1.5 to 1.8 times route
  15's time.
- The mutant check kept its survivors, mutant 27 in ``dtf_order_arb`` and
  mutant 96 in ``dtf_watch``. The DRC deck ran on 92 of 456 windows, as
  before.
