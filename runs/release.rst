Release run
===========

Route 3 is the first run of ``make signoff`` in one go from a clean
checkout. We cloned commit 7039618 into an empty folder, linked an empty
build folder and ran::

    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

The flow went to GDS, the own checks ran on the final layout, and the
sign-off command ran every check in all three modes. Before the sign-off step
began, the clone was moved on to commit e23a5e2, which changes only
signoff/pending. It lists the open items by check and kind (``slack:setup/*``
in place of ``slack:setup/func/SS``), so that a row holds for any run that
misses the same way, and drops the record row, which a run with ``--record``
leaves with nothing to cover. The scripts and constraints were the same in
both commits.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 8 threads
   * - synthesis
     - 267 s
   * - floorplan
     - 30 s
   * - global placement and scan stitching
     - 692 s
   * - detailed placement
     - 114 s
   * - clock tree
     - 290 s
   * - setup and hold repair
     - 755 s
   * - shift hold repair
     - 154 s
   * - global route and repair on the routes
     - 2,409 s
   * - detailed route, 8 iterations to 0 violations
     - 5,836 s
   * - fill, names, netlist, extraction and GDS
     - 159 s

The flow took 3 hours 2 minutes to GDS, 40 minutes more than route 2's
stages, because other runs shared the machine during detailed routing. The
reports, the picture and the own checks took another 33 minutes, and the
sign-off run 72 minutes on 12 jobs, where route 2's took just under two
hours on 6. The audits of the three modes ran side by side.

Up to detailed placement the databases equal route 2's bit for bit. The
clock tree builder does not repeat exactly, so from the tree on the layout
differs a little, and the figures with it. The repair on the global routes
read the same slack as route 2 (setup -3.5 ps, hold -1.5 ps, 1,158 hold
buffers), and the final netlist has the same 92,790 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 3, release run
   * - setup, func and bist, SS (est.)
     - -46.1 ps, 101 endpoints
     - -49.3 ps, 87 endpoints
   * - setup TNS, func, SS (est.)
     - -973 ps
     - -965 ps
   * - hold, func and bist, FF (est.)
     - -4.1 ps, 15 endpoints
     - -5.5 ps, 21 endpoints
   * - hold, shift, SS
     - -69.2 ps, 91 endpoints
     - -70.3 ps, 102 endpoints
   * - slew over the limit, SS
     - 115 pins, worst 427 ps
     - 85 pins, worst 427 ps
   * - flop clock pin slew, TT
     - 60.069 ps, 1 pin over
     - 60.039 ps, 1 pin over
   * - static IR drop, VDD and VSS (est.)
     - 18.8% and 18.6%
     - 18.8% and 18.6%
   * - DRC beyond stock blocks
     - 326 M6.W.2
     - 326 M6.W.2
   * - power, BIST workload (est.)
     - 197 mW
     - 197 mW
   * - cells, final netlist
     - 92,790
     - 92,790
   * - SLVT share
     - 9.0%
     - 9.0%
   * - utilization over the L, fill left out
     - 55.2%
     - 55.2%

The own checks all passed: scan shift through 16 chains of 1,041 to 1,042
flops, the broken-chain case, the four-state run, Vt mix, the floor-plan
check and the clock tree report (worst clock pin slew 302 ps at SS at the
clock pins of ``u_bank7.u_sq_hi.u_ram``). scripts/open_items.tcl found no own
check open.

The sign-off run passed lock, size, structure, design, bench, placement,
crossings, coverage (99.2% of lines, 98.1% of branches), equiv, grid,
gatesim, lvs, power, parasitics, corners, rtl, macros, mutants, exceptions,
constrained, sdc, routing and goals. It ended SIGNOFF OPEN: slack,
electrical, ir, drc and clocks failed, and every failed item stands under a
row of signoff/pending. The record check wrote its 16 figures to
runs/signoff.csv and compared none, as a run with ``--record`` does.

Lines of the sign-off report::

    OPEN  electrical   10 of 19 items passed, 1327 s
            fail slew/func/SS: 85 pins over; worst hold23278/Y 0.4271 ns (at most 0.32), hold23290/Y 0.3919 ns (at most 0.32)
    OPEN  slack        47 of 54 items passed, 1336 s
            fail setup/func/SS: -0.049296 ns (at least 0), u_arb.g_bank[6].u_head_queue.head_valid$_SDFF_PN0_/QN to u_bank7.u_sq_hi.u_ram/ren_in; 87 of...
            fail hold/func/FF: -0.005505 ns (at least 0), u_port7.u_watch.watch_data[8]$_DFF_P_/QN to u_port7.u_queue.g_slot[0].value[37]$_DFF_P_/D; 21...
            fail hold/shift/SS: -0.070343 ns (at least 0), u_port1.u_queue.g_slot[0].value[30]$_DFF_P_/QN to u_ring.u_registers.ranges[190]$_SDFFE_PP0P...
    OPEN  ir           0 of 2 items passed, 1510 s
            fail drop/VDD: 18.78 % (at most 3), 131 mV at macro_clock_buffer_22 (60.912, 30.51)
    OPEN  drc          3 of 4 items passed, 1610 s
            fail rule/M6.W.2: 326 of 'Max. vertical width of M6 : 640nm' at (82.38, 79.38) in dtf, (87.78, 79.38) in dtf, (82.57, 81.38) in dtf and 323...
    OPEN  clocks       18 of 21 items passed, 4087 s
            fail slew/func/TT: 60.039 ps (at most 60), u_bank6.entry_q[8]$_DFF_P_/CLK; 1 of 16662 pins over
    SIGNOFF OPEN dtf (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, r...

Open items
----------

Every miss has the cause that route 2's record gives (runs/route.rst), and
stands in signoff/pending with route 3's figure:

- Setup at SS misses in the arbiter's head queues and into bank 7's stacked
  register files, whose clock buffer stands 20 um from their pins. The BIST
  write data of all 24 register files comes from one merged register.
- Hold at FF misses by 5.5 ps on 21 port-queue endpoints, left after the
  repair on the global routes. No repair runs after detailed routing.
- Shift hold misses by up to 70 ps on scan hops from core flops into ring
  flops. The shift hold repair at the clock tree stage held scan enable at
  its port, where OpenSTA then passes no edge through the clock gates, so it
  saw only part of the shift paths.
- Hold buffers driving long wires break the 320 ps slew limit.
- The grid drops 18.8% and leaves M6 landing pads that break M6.W.2.
- One flop clock pin, ``u_bank6.entry_q[8]``, sees 60.039 ps of slew at TT
  against 60 ps, on the leaf of bank 6's entry register.

After the release run
---------------------

Four changes to the flow answer the causes above. Route 4 ran the flow with
them (commit 4d60e37, 4 threads) as far as global route, where we judge
them. It has not been routed or signed off.

- Synthesis keeps the eight banks' BIST operation registers apart
  (``u_bankN.bist_q``, 14 flops each), which it had merged into one.
- Bank 7's upper pair stands 3.84 um above the lower pair, which leaves four
  rows between the halos. The clock buffers of ``u_bank6.u_sq_hi`` and
  ``u_bank7.u_sq_hi`` stand there, 3.7 um from their clock pins, where the
  blocked channel had pushed them 13 and 20 um away.
- The power grid gains M6 and M7 straps under every via stack, M5 straps
  twice as dense, a 2 um M8/M9 mesh and a fifth VDD feed column at the same
  density. doc/plan.rst derives it. The flow's own analysis of the placed
  design reads 24.0 mV (3.4%) on VDD and 24.1 mV (3.4%) on VSS, against
  37.2 mV with four VDD columns and about 130 mV with the old grid (est.).
- Shift hold repair, and the flow's shift reports, hold scan enable at the
  scan flops alone. With it held at its port, OpenSTA passes no edge through
  the clock gates, and the registers behind them go untimed. Route 3's
  repair saw -47.4 ps, and route 4's, with those registers timed, -64.8 ps
  on 296 endpoints.

The floorplan also takes the frozen outline as given, since the kept BIST
registers add 310 cells and would have grown the die.

.. list-table::
   :header-rows: 1

   * - figure
     - route 3
     - route 4
   * - cells after synthesis
     - 87,868
     - 88,178
   * - setup after global placement (est.)
     - +81.9 ps
     - +39.2 ps
   * - repair after the tree, setup and hold (est.)
     - +6.3 ps and +4.7 ps, 9,129 hold buffers
     - +0.3 ps and +4.0 ps, 9,112 hold buffers
   * - shift hold before and after its repair, SS (est.)
     - -47.4 to +5.0 ps, 316 buffers
     - -64.8 to +5.0 ps, 338 buffers
   * - global route, setup and hold before repair (est.)
     - -38.1 ps and -117.8 ps
     - -37.1 ps and -23.9 ps
   * - global route, setup and hold after repair (est.)
     - -3.5 ps and -1.5 ps, 1,158 hold buffers
     - +0.4 ps and +4.0 ps, 790 hold buffers
   * - global route overflow and wirelength
     - 0, 1,062,122 um
     - 0, 1,042,458 um

Global placement reads 43 ps less setup slack in route 4, on an arbiter
path (``u_arb.g_bank[6].u_head_queue.head_valid`` to
``u_arb.g_bank[2].u_head_queue.standing_key[43]``), which the repair after
the tree closes. After the repairs the block is better at global route in
setup and much better in hold, since the stacked register files' inputs no
longer wait for a late clock.

Still not done: detailed routing and sign-off of route 4, and a repair
after detailed routing for the slew misses and the last hold misses.
