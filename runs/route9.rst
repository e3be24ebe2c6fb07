Route 9
=======

Route 9 takes the derated global route of runs/route8.rst, whose detailed
route ended with no violation, through the ECO, the threshold swap, the
final stage and sign-off. Its databases up to 5_2_route were built in a
fresh clone as runs/route8.rst describes. We brought the clone to main and
ran ``make -f flow/Makefile final THREADS=12``, which took over those
databases by their hashes and went on from the ECO.

The first ECO, at commit d452e0e, ended its repair with the flow's worst
hold at -12.87 ps, the same figure as before the repair::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -12.870 | -83.785 | u_bank4.forward_word_q[38]$_DFF_P_/SI
        final |       0 |    1734 |            0 |    +0.9% | -12.870 | -12.870 | u_bank4.forward_word_q[38]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

We stopped it during its route attempts. The endpoint is the first flop of
chain 11, fed from ``scan_in[11]`` through its port buffer, with 276 ps of
setup slack. The repair inserted no buffer there, and we did not find out
why. In a session on the routed database, one HB1xp67 in front of the SI
pin took its hold slack to +35.0 ps and its setup slack to +229.7 ps.

Change made for this run
------------------------

After its hold repair, the ECO now gives every endpoint still short of hold
HB1xp67 delay cells in front of its pin, one at a time, until it meets the
repair's margin of 8 ps, at most three and only while the pin keeps 60 ps of
setup slack (commit 3e6dc37). The ECO, swap and final stages of this run
ran at that commit.

The ECO
-------

::

    eco: port budgets from {ring_clk,u_ring.lost[92]$_SDFFE_PN0P_/CLK} {clk,u_bank1.entry_q[50]$_DFF_P_/CLK}
    worst slack max -46.66
    worst slack min -12.87
    eco: 13 clock delay buffers at port registers
    eco: 12 nets over a limit on the extracted wires, 0 left by the repair and split
    [INFO RSZ-0032] Inserted 1734 hold buffers.
    eco: hold at u_bank4.forward_word_q[38]$_DFF_P_/SI -12.9 ps, 35.0 ps after 1 delay cells
    eco: 1 endpoints short of hold after the repair
    worst slack max 10.13
    worst slack min 8.01
    eco: 1790 new or resized cells, 1790 placed anew, 3566 nets to route

Route 9's routed wires start the ECO further from setup closure than route
8's, at -46.66 ps against -31.21 ps. The hold repair's own count reads 1,734
buffers against route 8's 871, but the databases show the same amount of
work. We counted the delay cells before and after the ECO, and the endpoints
under the 8 ps margin on the extracted wires before it, in the flow's function
mode with both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - route 8
     - route 9
   * - delay cells (HB1xp67 to HB4xp67) in 5_2_route.odb
     - 7,967
     - 8,084
   * - delay cells in 5_3_eco.odb
     - 9,667
     - 9,819
   * - endpoints under 8 ps of hold slack before the ECO
     - 1,713
     - 1,818
   * - their total shortfall
     - 3,623 ps
     - 3,936 ps

1,188 of these endpoints are the same in both routes. Route 8's repair
reported about half the cells that it added, and we have not found why.

The ECO route took four attempts. The first three stopped on pins without
access points, on nets that the ECO had not changed, and each next attempt
routed those nets again::

    eco route: stopped on u_bank6.delta_q\[58\]$_DFF_P_/SE
    eco route: stopped on u_bank4.delta_q\[57\]$_DFF_P_/SE
    eco route: stopped on u_bank0.delta_q\[188\]$_DFF_P_/D
    eco route: 0 nets left in violations after 4 attempts
    eco opens: 1545 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

The fourth attempt's detailed route went from 4,046 violations through 313,
203 and 3 to none. The M6 gaps beside bank 2's table file stayed clear. The
repair took 607 s and the four route attempts 1,005, 1,390, 1,858 and
1,922 s on 12 threads, 6,782 s in all.

The threshold swap
------------------

::

    worst slack max -4.40
    worst slack min 0.86
    eco swap: pass 1, 56 cells to SLVT
    eco swap: 0 cells back to LVT for hold, 56 left on SLVT
    worst slack max 10.76
    worst slack min 0.86

It took 324 s. These are the flow's figures in function mode with both
corners loaded and ``scan_en`` free (est.).

The final stage
---------------

The final reports time each mode at one corner, as sign-off does. In
function and BIST mode, setup is +10.76 ps at SS and hold +1.85 ps at SS
and +7.53 ps at FF (est.). The flow's shift report, which holds SE at the
scan flops and leaves ``scan_en`` free, put the scan input of chain 14
2.19 ps short of hold at SS::

    scan_in[14] (input)                  u_bank6.forward_word_q[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   -2.19

The same path reads +1.85 ps in the flow's function mode report, where it
is the worst hold path. Shift mode puts the ring registers on clk and takes
the scan inputs' budget from the register nearest that mean arrival. We
listed it under a pending row and started sign-off, which passed shift hold
and failed the row as stale. We emptied signoff/pending (commit 0997538,
which changes nothing else) and ran sign-off again.

The final netlist has 92,430 cells, 9.2% of them SLVT.

Sign-off
--------

We ran ``make signoff THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in
the clone at commit 0997538, and beside it
``signoff run signoff/dtf.toml --out build/signoff/release -j 5 --release``
(below). A ``make signoff`` started a minute earlier with both ``--record``
and ``--release`` had been refused by the sign-off command, but its own
checks went on and wrote the same files as the run's own checks. We stopped
both sets and ran ``make -f flow/Makefile own-checks THREADS=4`` alone in the
clone, so ``make signoff`` itself ended with an error from its stopped own
checks. The sign-off command took 6,888 s on 6 jobs. It ended::

    SIGNOFF PASS dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks run alone ended::

    open items: PASS, 7 own checks, 0 open

.. list-table::
   :header-rows: 1

   * - item
     - route 8
     - route 9
   * - setup, SS, func and bist
     - +11.3 ps (est.)
     - +10.8 ps (est.)
   * - hold, func and bist
     - +5.7 ps at FF (est.)
     - +1.8 ps at SS, +7.5 ps at FF (est.)
   * - hold, shift
     - +1.8 ps at FF
     - +0.6 ps at SS, +5.0 ps at FF
   * - pins over the slew limit
     - 0, worst 286 ps at SS
     - 0, worst 311 ps at SS
   * - port register clock skew
     - 34.3 ps at SS, 22.8 ps at TT, 17.0 ps at FF
     - 35.8 ps at SS, 24.0 ps at TT, 18.9 ps at FF
   * - shorts and opens
     - 2 shorts among three nets, 0 opens
     - 0 shorts, 0 opens
   * - static IR drop (est.)
     - 1.50% VDD, 1.56% VSS
     - 1.50% VDD, 1.56% VSS
   * - cells, SLVT share
     - 92,290, 9.2%
     - 92,430, 9.2%
   * - wire length
     - 890,827 um
     - 892,497 um
   * - own checks
     - 7 of 7 passed
     - 7 of 7 passed

The worst paths::

    setup/func/SS 0.010757 ns (at least 0), u_port3.u_queue.head[93]$_DFF_P_/QN to u_port2.u_queue.u_head_gate.u_icg/ENA
    hold/func/SS 0.001849 ns (at least 0), scan_in[14] to u_bank6.forward_word_q[31]$_DFF_P_/SI
    hold/shift/SS 0.000589 ns (at least 0), scan_in[14] to u_bank6.forward_word_q[31]$_DFF_P_/SI
    slew/func/SS 0 pins over; worst macro_clock_buffer_13/A 0.3105 ns (at most 0.32)
    routing shorts 0 shorts
    lvs shorts 0 shorts

Shift hold meets by 0.6 ps on the path that the flow's shift report put at
-2.19 ps, and the worst slew stands 9.5 ps under its limit on a register
file clock feed. Both margins are thin.

The release run
---------------

The release run judged the same database at the same commit, with the
release bars, and compared its figures with runs/signoff.csv as committed
there, which held route 8's figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took about 6,900 s on 5 jobs. runs/signoff.csv now holds route 9's
figures from the recording run.

``make views -j6`` on the final database and the recording run's output
took about ten minutes, and every read-back check passed (gds, abstract,
both netlists, parasitics, the nine constraint views and the chains).

Not checked
-----------

- Sign-off's rule deck ran on 92 of the 456 windows, as in every run.
- The flow's shift report and sign-off disagree on the scan input of chain
  14 by 2.8 ps (-2.19 against +0.59 ps at SS). We have not found which
  reference register sign-off chose. A larger hold margin for the chains'
  first flops in the ECO was written but not run.
- The timing models of ``make views`` were read back but not compared with
  route 8's.
- We have not found why repair_timing left chain 11's scan input
  unbuffered, nor why route 8's hold repair reported 871 buffers where its
  ECO added 1,700 delay cells.
- DRT-1231 stopped the ECO route three times. Two of the pins are new in
  this run, and ``u_bank4.delta_q[57]`` has stopped it in routes 6 to 9.
