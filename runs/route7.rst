Route 7
=======

Route 7 takes the fixes for route 6's misses (runs/route6.rst) through the
ECO stage, the final stage and sign-off. All of them lie in the ECO stage,
so the databases up to the detailed route are route 6's, taken over with
the hashes that the stages compare. The ECO and final stages ran with
``make signoff THREADS=12 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` in a
fresh clone at commit f787014. We stopped that run as the sign-off command
started, brought signoff/pending to the final reports in commit 2857e1e,
which changes nothing else, and ran the same command again in the clone at
that commit, which went straight to the own checks and the sign-off
command.

Causes found in route 6
-----------------------

- Port budgets. The constraints take the reference register of every port
  budget from the clock arrivals at the moment they are read
  (``at_mean_arrival``). The ECO and the flow's reports read them before
  the SPEF, so the reference was chosen on unloaded wires. In a session on
  route 6's routed database, the register chosen so was
  ``u_port2.u_queue.g_slot[1].value[10]``, and with the SPEF read first
  ``u_bank1.message[10]``. The flow's final report put the input external
  delay of ``scan_in[11]`` at 366.7 ps at SS, where sign-off put it at
  353.4 ps, and that of ``st7_addr[13]`` at 226.2 ps at FF against
  218.2 ps. These 13 ps and 8 ps are the gaps between the flow's hold
  figures on the port inputs and sign-off's. The ECO's hold repair saw
  the same late reference, so it passed paths that sign-off failed.
- Register file feeds in the SPEF. The clock tree names the feed nets of
  the register files ``macro_clock_feed_N``, as their buffers are named.
  The final stage renamed them for the netlist, but the ECO's extraction
  ran before that, and its SPEF reader took the nodes of these nets for
  pins of the buffers: route 6's ECO log holds 1,000 warnings (STA-1652)
  and then stops counting, so those nets and their coupling lost their
  parasitics in the ECO's repair.
- Slew on ``net10070``. repair_design judges each net on its placement
  estimate, and the estimate of this net stayed under the limit.
- Port register skew. The early registers are the flops of bank 2's
  forward word behind its own clock gates, among them the first flop of
  chain 5.
- Open pins. The ECO's detailed route rewrote wires of nets that it was
  not given and left two pins without contact.

Changes made for this run
-------------------------

- The ECO reads the SPEF before the constraints and again after them, since
  a load set after the SPEF is timed wrongly until it is read anew. The
  flow's timing reports read the parasitics in the same order.
- Nets named like an instance are renamed before every extraction, in the
  ECO and in the final stage alike (flow/net_names.tcl).
- Port register clocks. The ECO finds the registers on port paths from the
  fanout of the data inputs and the fanin of the outputs (1,078 on clk,
  sign-off's count) and gives each one that stands more than 25 ps before
  the mean arrival BUFx2 delay buffers in front of its clock pin, one at a
  time and measured after each, until it stands within 25 ps.
- Slew on the routed wires. A net over the slew or capacitance limit on the
  extracted wires that repair_design leaves unchanged gets a BUFx6f, beside
  its loads or half way to them for fewer than four loads.
- Hold margin of the ECO's repair from 5 ps to 8 ps, for the drift of the
  changed nets once routed (route 6 lost 5.5 ps there on two register file
  inputs).
- Neighbours of router violations. Every signal net with a wire on the
  layer of a violation within 1.5 um of it is routed again with the
  violated nets, in the first attempt for the detailed route's violations
  and in the next attempt for the ECO route's own.
- Open pins. After each attempt the routed database is extracted in the
  same session, and a net whose driver the extraction leaves without
  parasitics or only partly annotated has its pins routed again in the next
  attempt. On route 6's final database the test names ``_025594_`` and
  ``_025631_``, the two nets that sign-off found open::

      eco opens: 1545 drivers without parasitics, 2 partly annotated, 2 nets with an open pin: _025594_, _025631_

We tried the new ECO sections on route 6's routed database with placement
estimates before the run. Their first form crashed twice on the Tcl of the
port search and the buffer names, and the run's first attempt at the ECO's
repair stopped on the first of them after 278 s. The figures below are the
run's.

The ECO's repair
----------------

With the SPEF read first, the ECO chose ``u_bank1.message[10]`` as the
port budgets' reference, and the extracted wires read -12.4 ps of hold
where route 6's ECO had read -2.3 ps on the same database::

    eco: port budgets from {ring_clk,u_ring.u_registers.ranges[141]$_SDFFE_PP0P_/CLK} {clk,u_bank1.message[10]$_DFF_P_/CLK}
    worst slack max -31.21
    worst slack min -12.36
    eco: 1078 port registers on clk, mean arrival of all registers slow 381.7 fast 235.6 ps
    eco: port register u_bank2.forward_word_q[0]$_DFF_P_ clocked -67.6 ps from the mean, -13.8 ps after 3 buffers
    eco: 17 clock delay buffers at port registers
    eco: net10070 kept by the electrical repair, 42 loads now driven from a buffer at 43.84414285714285 54.90342857142856 um
    eco: 9 nets over a limit on the extracted wires, 1 left by the repair and split

The ECO found the 1,078 port registers that sign-off counts. Nine of them
stood more than 25 ps before the mean, four bank 2 forward word flops by
65 to 68 ps, and got 17 delay buffers in all. The latest stood 34.4 ps
after the mean (``u_bank4.message[21]``), inside the limit, and was left.
The repair then met setup on 193 endpoints at +11.8 ps and hold on 1,725
endpoints at +8.0 ps with 871 hold buffers, where route 6's ECO had added
461 cells. It changed 1,769 cells, and 3,526 nets lost their wires
(route 6 936).

The ECO route
-------------

.. list-table::
   :header-rows: 1

   * - attempt
     - time on 12 threads
     - end
   * - 1
     - 1,189 s
     - DRT-1231 on ``u_bank4.delta_q[57]$_DFF_P_/SE``, the pin of route 6's
       first attempt
   * - 2
     - 2,172 s
     - 1 violation over ``u_bank2.u_lvt.u_ram``; 25 nets beside it routed
       again in the next attempt
   * - 3
     - 2,114 s
     - 6 violations over ``u_bank2.u_lvt.u_ram``, left; the open-pin test
       found ``_025594_`` and ``_025631_``
   * - 4
     - 1,982 s
     - the same 6 violations, no open pin

The open-pin test found the same two nets that sign-off had found open in
route 6, on the same inputs of ``_075785_``, so the ECO route's rewrite of
these untouched nets is repeatable. Routed again from their guides in the
fourth attempt, both connected::

    eco opens: 1545 drivers without parasitics, 2 partly annotated, 2 nets with an open pin: _025594_, _025631_
    eco route: stopped on open pins of _025594_, _025631_
    eco opens: 1545 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

The DRT-1231 stop fell on the same scan enable pin as in route 6, which
shows that it is repeatable too, but its cause is still unknown.

The neighbours of the violations did not clear them. With the 18 nets
beside the detailed route's two violations routed again in every attempt,
the second attempt ended with one spacing miss, and with the 25 nets beside
that one the third and fourth ended with six::

    violation type: Short
            srcs: net:u_bank2.table_data\[31\] net:u_bank2.table_data\[33\]
            bbox = (46.3250, 5.6960) - (49.8520, 5.7280) on Layer M6

All six lie over ``u_bank2.u_lvt.u_ram`` between y = 4.4 and 6.2 um, among
the read pins of bits 29 to 39. That is the third kind of attempt on these
misses after routes 5 and 6, so the class stays open with its cause: the
64 read pins face east at a 0.144 um pitch, the cells that read them stand
west of the register file (x = 38 to 40 um against its west edge at
45.0 um), and every table data net crosses the register file on M6 in the
gaps between the macro grid's straps. A cure lies before the route, either
in the placement of bank 2's table readers on the pin side or in the grid
over the read pins.

The whole ECO took 8,063 s on 12 threads (route 6 5,814 s).

Sign-off
--------

The sign-off run's items against route 6's:

.. list-table::
   :header-rows: 1

   * - item
     - route 6
     - route 7
   * - setup, SS, func and bist
     - met
     - -7.5 ps on 3 endpoints (est.)
   * - hold, every mode and corner
     - -11.0 ps at SS in shift, -9.3 ps at SS and -5.1 ps at FF in func
     - met
   * - pins over the slew limit
     - 15 at SS, worst 358 ps
     - 0
   * - port register clock skew
     - 67.7 ps at SS, 4 of 1,078 over 47.05 ps
     - 34.3 ps at SS, 22.8 ps at TT, 17.0 ps at FF
   * - shorts and opens
     - 2 and 2
     - 2 shorts among three nets, 0 opens
   * - parasitics
     - 2 nets partly annotated
     - met
   * - supply pins on their nets
     - met
     - 34 pins of the 17 port clock delay buffers on no net
   * - static IR drop (est.)
     - 1.50% VDD, 1.56% VSS
     - not run, since the 17 buffers have no supply
   * - own checks
     - 7 of 7 passed
     - 6 of 7 passed, ``floorplan`` failed on the same 34 pins
   * - worst hold slack of the run
     - -11.0 ps
     - +1.8 ps
   * - run time of the sign-off command, 11 jobs
     - 5,295 s
     - 5,523 s

The run ended::

    SIGNOFF FAIL dtf (not signed off): 22 passed; failed: grid, ir; open: routing, lvs, slack; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is the one timing miss, where the flow's final report read the
same -7.45 ps. The ECO's setup repair had met it at +11.8 ps on placement
estimates for the nets that it changed, and the worst path now runs through
an AND4x1 that drives 17.9 fF at 198 ps of slew::

    fail setup/func/SS: -0.007451 ns (at least 0), u_arb.g_bank[7].u_head_queue.unread_q[1]$_SDFF_PN0_/QN to
    u_arb.output_data_q[51]$_DFF_P_/D; 3 of 35553 endpoints miss, by 0.009782 ns in all

Hold, slew, port skew, the opens and the parasitics, which route 6 missed,
all met with the causes above mended, and the flow's final reports agreed
with sign-off: +16.95 ps of hold at SS and +5.65 ps at FF in function mode
in the flow, and no miss in sign-off.

The supply pins of the 17 port clock delay buffers stayed unconnected:
``set_dont_touch`` kept them out of the ECO's repair, and global_connect
leaves a dont_touch cell alone. Sign-off's grid check failed on the 34 pins,
its IR check could not count their current and stopped, and the own
``floorplan`` check failed on the same pins::

    fail pins: 34 supply pins are on no net of their kind (global_connect ties cells that were added late): port_clock_delay_21865/VDD, ...
    error run: the current of port_clock_delay_21865, port_clock_delay_21866, port_clock_delay_21867 and 14 more cannot be counted, since their supply pins are on no supply net
    floorplan check: FAIL supply pin port_clock_delay_21865/VDD is not on a POWER net

The ECO now frees the buffers once its repair is done. That change follows
this run and has not run.

The shorts are those over ``u_bank2.u_lvt.u_ram`` that the ECO route left
(the paragraph on the ECO route gives them)::

    fail shorts: 2 shorts: u_bank2.table_data[31] to u_bank2.table_data[33] on M6 at 48.094 5.712 um,
    u_bank2.table_data[30] to u_bank2.table_data[31] on M6 at 51.696 5.072 um

The worst hold slack of the run was +1.8 ps, and the own checks passed but
``floorplan``. The slack, lvs and routing items stood under their pending
rows; grid and ir had none, and the own check runner failed the target on
the ``floorplan`` result, which had no row either.

Threshold swap on route 7's database
------------------------------------

After the run we tried a threshold swap on route 7's routed ECO database, in
a scratch build on 2 threads, with the stage that is now flow/eco_swap.tcl
(stage 5_4_swap, between the ECO and the final stage). LVT cells on setup
paths within 5 ps of a miss take their SLVT twins, whose LEF differs from
the LVT cell's only in the implant layers, so that no wire changes and the
extracted parasitics stay exact. A first trial without a hold guard took
hold at FF from +5.65 ps to -10.17 ps, and a second crashed, since it asked
for pin slacks while it held paths found before a swap. The third, with the
code that is committed::

    worst slack max -7.45
    worst slack min 5.65
    eco swap: 57 cells to SLVT
    eco swap: 0 cells back to LVT for hold, 57 left on SLVT
    worst slack max 11.28
    worst slack min 5.65

These are the stage's own figures in function mode at both corners, with
``scan_en`` free. The stage has not run through the final stage or sign-off.

Hand-off views
--------------

``make views -j6`` ran on route 7's final database and this sign-off output
in 11 minutes, and every read-back check passed, the parasitics check
among them, which refused route 6's open nets::

    gds PASS
    abstract PASS
    netlist PASS
    netlist_physical PASS
    parasitics PASS
    chains PASS

The nine constraint views passed as well.

What did not run or stays unchecked
-----------------------------------

- No run of the flow as it now stands: the freed delay buffers and the
  threshold swap follow route 7, and their next run starts at the ECO.
- The M6 shorts over ``u_bank2.u_lvt.u_ram`` want a change before the
  route, in the placement of bank 2's table readers or in the grid over the
  read pins. Neither has been tried.
- The DRT-1231 stop on ``u_bank4.delta_q[57]`` has no known cause.
- The release run (``--release``) did not run, since items stay open.
- The sign-off DRC judged 92 of the die's 456 windows, as in routes 5 and
  6.
