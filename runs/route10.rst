Route 10
========

Route 10 repeats route 9 from its detailed route on, with one change to the
ECO stage. Route 9 met shift hold at SS by 0.6 ps, on the scan input of
chain 14 into its first flop, ``u_bank6.forward_word_q[31]``. The flow's
final shift report put the same path at -2.19 ps and its function mode
report at +1.85 ps. The ECO had judged it at 12.3 ps, over its 8 ps margin,
and left it.

Cause and fix
-------------

The ECO judges hold on the routed wires, with the nets that it changes on
placement estimates until they are routed, and each session takes the scan
inputs' budget from a reference register of its own at the mean clock
arrival. Between the ECO and route 9's final layout the scan inputs' hold
slack moved by up to 14 ps, in the flow's function mode with both corners
loaded: chain 14's from 12.3 to 0.9 ps and chain 11's from 35.0 to 20.7 ps.
The mean arrival moved by only 1.7 ps at SS (381.8 ps in the ECO, 380.1 ps
in sign-off), so we take most of that to come from the estimates. Shift mode, which
puts the ring registers on ``clk`` before it picks, took another 4 ps off
chain 14's. We did not separate the causes further. A scan input path is
short and has about 200 ps of setup slack, so margin there costs little.

The ECO now holds the endpoints of all 16 scan inputs to 25 ps of hold
slack, with the same HB1xp67 delay cells and 60 ps setup guard as the
endpoints that its repair leaves (commit e7570b3). Every other endpoint
keeps the repair's 8 ps margin.

The run
-------

We copied route 9's build folder into a fresh clone, at a commit whose
files equal e7570b3's but for runs/route9.rst, and ran
``make -f flow/Makefile final THREADS=12``. The stages up to 5_2_route were
taken over by their hashes, and the ECO, swap and final stages ran again.
The ECO's repair read the same figures as route 9's, and four chains' first
flops then got delay cells::

    worst slack max -46.66
    worst slack min -12.87
    [INFO RSZ-0032] Inserted 1734 hold buffers.
    eco: hold at u_bank4.forward_word_q[38]$_DFF_P_/SI -12.9 ps, 35.0 ps after 1 delay cells
    eco: hold at u_bank3.forward_word_q[19]$_DFF_P_/SI 19.4 ps, 48.6 ps after 1 delay cells
    eco: hold at u_bank6.forward_word_q[31]$_DFF_P_/SI 12.3 ps, 89.3 ps after 1 delay cells
    eco: hold at u_port7.u_queue.g_slot[0].value[86]$_DFF_P_/SI 8.9 ps, 32.8 ps after 2 delay cells
    eco: 4 endpoints short of their hold margin after the repair
    worst slack max 10.13
    worst slack min 8.01
    eco: 1794 new or resized cells, 1794 placed anew, 3573 nets to route

The ECO route stopped on the same three pins without access points as in
route 9, in the same order, and its fourth attempt went from 4,124
violations through 318, 201 and 3 to none::

    eco route: stopped on u_bank6.delta_q\[58\]$_DFF_P_/SE
    eco route: stopped on u_bank4.delta_q\[57\]$_DFF_P_/SE
    eco route: stopped on u_bank0.delta_q\[188\]$_DFF_P_/D
    eco route: 0 nets left in violations after 4 attempts
    eco opens: 1545 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

The repair took 461 s and the four route attempts 758, 1,068, 1,543 and
1,846 s on 12 threads. The swap took 59 cells to SLVT (route 9 56) and
setup from -3.28 to +10.66 ps in 312 s. The final netlist has 92,434
cells, 9.2% of them SLVT.

The flow's final reports time each mode at one corner:

.. list-table::
   :header-rows: 1

   * - figure (flow, est.)
     - route 9
     - route 10
   * - setup, func, SS
     - +10.76 ps
     - +10.66 ps
   * - hold, func, SS
     - +1.85 ps
     - +16.26 ps
   * - hold, func, FF
     - +7.53 ps
     - +7.52 ps
   * - hold, shift, SS
     - -2.19 ps
     - +14.55 ps
   * - hold, shift, FF
     - +4.97 ps
     - +4.96 ps
   * - worst scan input endpoint, func, both corners
     - +0.86 ps (chain 14)
     - +23.69 ps (chain 4)

The last row is the flow's function mode with both corners loaded, taken on
each final database in a session of its own. Every one of the 16 first flops
now stands at 23.7 ps or more, and the worst hold at SS in function mode is
the scan hop from bank 7 into a head queue of the arbiter.

Sign-off
--------

We moved the clone to commit e7570b3, whose flow files equal those that
built the layout, and ran ``make signoff THREADS=12 SIGNOFF_JOBS=6
OWN_THREADS=4 SIGNOFF_FLAGS=--record``. It took every stage over by its
hash, ran the own checks beside the sign-off command, and ended with exit
status 0. The sign-off command took 6,626 s on 6 jobs::

    SIGNOFF PASS dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    open items: PASS, 7 own checks, 0 open

Beside it, in a second clean clone at the same commit whose build folder
links to the same databases, we ran
``signoff run signoff/dtf.toml --out build/signoff/release -j 5 --release``.
It compared its figures with runs/signoff.csv as committed there, which
held route 9's::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 6,822 s on 5 jobs.

.. list-table::
   :header-rows: 1

   * - item
     - route 9
     - route 10
   * - setup, SS, func and bist
     - +10.8 ps (est.)
     - +10.7 ps (est.)
   * - hold, func and bist
     - +1.8 ps at SS, +7.5 ps at FF (est.)
     - +16.3 ps at SS, +12.3 ps at TT, +7.5 ps at FF (est.)
   * - hold, shift
     - +0.6 ps at SS, +5.0 ps at FF
     - +14.5 ps at SS, +10.8 ps at TT, +5.0 ps at FF
   * - pins over the slew limit
     - 0, worst 311 ps at SS
     - 0, worst 311 ps at SS
   * - port register clock skew
     - 35.8 ps at SS, 24.0 ps at TT, 18.9 ps at FF
     - 35.8 ps at SS, 24.0 ps at TT, 18.9 ps at FF
   * - shorts and opens
     - 0 shorts, 0 opens
     - 0 shorts, 0 opens
   * - static IR drop (est.)
     - 1.50% VDD, 1.56% VSS
     - 1.50% VDD, 1.56% VSS
   * - cells, SLVT share
     - 92,430, 9.2%
     - 92,434, 9.2%
   * - wire length
     - 892,497 um
     - 892,505 um
   * - own checks
     - 7 of 7 passed
     - 7 of 7 passed

The worst paths::

    setup/func/SS 0.010659 ns (at least 0), u_port3.u_queue.head[93]$_DFF_P_/QN to u_port2.u_queue.u_head_gate.u_icg/ENA
    hold/func/SS 0.016258 ns (at least 0), u_bank7.entry_q[74]$_DFF_P_/QN to u_arb.g_bank[5].u_head_queue.next_q[24]$_DFF_P_/SI
    hold/func/FF 0.007519 ns (at least 0), u_port1.u_queue.g_slot[0].value[60]$_DFF_P_/QN to u_port1.u_queue.g_slot[2].value[63]$_DFF_P_/SI
    hold/shift/SS 0.014545 ns (at least 0), u_ring.snapshot_request$_SDFF_PN0_/QN to u_control.u_snapshot_sync.first$_DFF_P_/D
    hold/shift/FF 0.004958 ns (at least 0), u_control.snapshot_bist_state[3]$_DFFE_PP_/QN to u_ring.bist_state[3]$_SDFFE_PP0P_/D
    slew/func/SS 0 pins over; worst macro_clock_buffer_13/A 0.3105 ns (at most 0.32)

No scan input is a worst path any more. The margins of route 9 that the
change did not touch stand as they were: slew, port skew, IR drop and
setup moved by at most 0.1 ps.

``make views -j6`` in the first clone, on the final database and the
recording run's output, took about ten minutes, and every read-back check
passed (gds, abstract, both netlists, parasitics, the nine constraint views
and the chains). We compared its timing models with route 9's value by
value. Apart from the scan inputs, no value moved by more than 2.3 ps at SS
or 1.4 ps at FF. The constraints of ``scan_in[2]``, ``scan_in[8]``,
``scan_in[11]`` and ``scan_in[14]``, whose first flops have delay cells,
moved by 22 to 87 ps at SS, and those of ``scan_in[12]`` by 7.4 ps. The
hold constraint of ``scan_in[14]`` at SS fell from 277.2 to 209.5 ps after
the ``clk`` edge at the pin.

Not checked
-----------

- Sign-off's rule deck ran on 92 of the 456 windows, as in every run.
- Shift hold at FF (+5.0 ps) is on a snapshot of the BIST state from the
  core into the ring, a crossing in function mode that only shift times.
  The ECO repairs hold in function mode and does not see it.
- The ECO route's three DRT-1231 stops repeat route 9's, pin for pin. We
  have not found their cause, and routing those three nets again from the
  first attempt was not tried.
