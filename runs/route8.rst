Route 8
=======

Route 8 takes the two flow changes that followed route 7 (runs/route7.rst)
through sign-off: the ECO frees its port clock delay buffers once its repair
is done, so that global_connect reaches their supply pins, and the threshold
swap stage 5_4_swap runs between the ECO and the final stage. Both lie after
the detailed route, so the databases up to 5_2_route are route 7's, taken
over with the hashes that the stages compare. We ran
``make -f flow/Makefile swap THREADS=12`` in a fresh clone at commit
dfeb0be, brought signoff/pending to the ECO and swap results in commit
04f00a7, which changes nothing else, and ran
``make signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in the
clone at that commit, which went on from the final stage.

The ECO
-------

The ECO repeated route 7's to the line. It chose the same port budget
reference, changed the same 1,769 cells, gave the same 9 early port
registers 17 clock delay buffers, and routed the same 3,526 nets in four
attempts that ended as route 7's did::

    eco: port budgets from {ring_clk,u_ring.u_registers.ranges[141]$_SDFFE_PP0P_/CLK} {clk,u_bank1.message[10]$_DFF_P_/CLK}
    eco: 1769 new or resized cells, 1769 placed anew, 3526 nets to route
    eco route: stopped on u_bank4.delta_q\[57\]$_DFF_P_/SE
    eco route: 6 nets left in violations after 3 attempts
    eco route: stopped on open pins of _025594_, _025631_
    eco route: 6 nets left in violations after 4 attempts
    eco opens: 1545 drivers without parasitics, 0 partly annotated, 0 nets with an open pin:

Its router report lists the same six M6 violations over
``u_bank2.u_lvt.u_ram`` as route 7's, byte for byte. The repair took 625 s
and the four route attempts 1,290, 2,319, 2,187 and 2,067 s on 12 threads,
beside trials on 3 more.

With the buffers freed, all 34 supply pins of the 17 port clock delay
buffers are on their nets in the swap stage's database, where route 7's
final layout had none of them.

The threshold swap
------------------

The swap stage read the ECO's extraction and did what the trial on route
7's database had done, since its input is the same::

    worst slack max -7.45
    worst slack min 5.65
    eco swap: pass 1, 57 cells to SLVT
    eco swap: pass 2, 0 cells to SLVT
    eco swap: 0 cells back to LVT for hold, 57 left on SLVT
    worst slack max 11.28
    worst slack min 5.65

It took 289 s. These are the flow's figures in function mode at both
corners with ``scan_en`` free (est.).

Sign-off
--------

The sign-off run's items against route 7's:

.. list-table::
   :header-rows: 1

   * - item
     - route 7
     - route 8
   * - setup, SS, func and bist
     - -7.5 ps on 3 endpoints (est.)
     - +11.3 ps (est.)
   * - hold, every mode and corner
     - met, worst +1.8 ps
     - met, worst +1.8 ps
   * - pins over the slew limit
     - 0
     - 0, worst 286 ps at SS
   * - port register clock skew
     - 34.3 ps at SS, 22.8 ps at TT, 17.0 ps at FF
     - the same
   * - shorts and opens
     - 2 shorts among three nets, 0 opens
     - the same
   * - supply pins on their nets
     - 34 pins of the 17 port clock delay buffers on no net
     - met
   * - static IR drop (est.)
     - not run
     - 1.50% VDD, 1.56% VSS
   * - own checks
     - 6 of 7 passed, ``floorplan`` failed
     - 7 of 7 passed
   * - run time of the sign-off command
     - 5,523 s on 11 jobs
     - 5,448 s on 8 jobs, beside a detailed route on 8 threads

The run ended::

    SIGNOFF OPEN dtf (not signed off): 25 passed; open: routing, lvs; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Setup now meets at SS, and the flow's final report agreed with sign-off
to the picosecond. The worst path has moved off the arbiter's head queues::

    setup/func/SS 0.011282 ns (at least 0), u_port3.u_queue.head[95]$_DFF_P_/QN to
    u_port7.u_queue.g_slot[1].u_gate.u_icg/ENA

The grid, IR and ``floorplan`` misses of route 7 are gone with the buffers
on their supply::

    grid pins 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
    ir drop/VDD 1.5017 % (at most 3), 10.5 mV at u_bank6.u_sq_lo.u_ram (207.034, 15.024)
    ir drop/VSS 1.5619 % (at most 3), 10.9 mV at u_bank6.u_lvt.u_ram (191.654, 17.664)

The feed currents (``tclsh scripts/feed_currents.tcl`` on the run's ir
folder) are route 6's within 0.1 mA. The routing and lvs items stand open
under their pending rows, on the same two shorts and four spacing misses as
route 7's::

    routing shorts 2 shorts: u_bank2.table_data[31] to u_bank2.table_data[33] on M6 at 48.094 5.712 um,
    u_bank2.table_data[30] to u_bank2.table_data[31] on M6 at 51.696 5.072 um

Every other item passed. ``make views -j6`` on the final database and this
sign-off output took 12 minutes, and every read-back check passed.

The M6 shorts over bank 2's table file
--------------------------------------

The shorts and spacing misses that routes 5 to 8 left over
``u_bank2.u_lvt.u_ram`` all lie between y = 4.4 and 6.2 um, among the
file's 64 read pins, which stand on its east edge at a 0.144 um pitch from
y = 1.15 to 10.25 um. The cells that read ``table_data`` stand west of the
file, so each of these nets crosses it, and over a register file only M6
runs east to west, between the macro grid's straps.

Those straps are 0.288 um wide at a 0.675 um pitch, and the deck keeps a
wire 0.072 um from metal that wide. Of the 142 M6 tracks beside the read
pins that leaves 43, three or four in each gap, where the minimum spacing
of 0.032 um would leave four or five. Global route's reports do not show
its own count of these gaps, so we counted the nets whose M6 guides cross
the middle of the file beside its read pins on route 7's global-routed
database (which route 8 shares): 47 for bank 2's table
file, more than the gaps hold, where the next most crossed files had 31
(bank 0's table file) and 22 (bank 7's lower survivor file). In route 7's
final layout every gap beside the read pins is full, and the one from
y = 5.46 to 5.85 um holds four nets on three usable tracks. The short of
``table_data[31]`` and ``[33]`` at y = 5.71 um lies in it.

This is why routing the violated nets again (routes 5 and 6) and every net
within 1.5 um of them (routes 7 and 8) did not clear the misses. The
detailed router cannot find tracks that are not there, and the cure lies in
the global route. The global route stage now gives M6 over the read pins of
each last-value file a region adjustment of 0.45, and reports the nets
across the read pins of every register file. Bank 2's table file is the
only one whose readers stand on the far side, but the other last-value
files carry the same 64 read nets toward their old-word muxes. We tried
the adjustment on route 7's global-routed database, with its access points,
on 3 threads. Over the whole area of all 24 register files it took too much
M6 from the nets that cross bank 7's stacked pair and the north row, and
global route ended with 234 overflows (131 on M6). Over the read pins of
all 24 files it still worked on overflow in its 18th extra iteration when
we stopped it. Over the read pins of the eight table files it ended with no
overflow, 0.4% more wire and 17 nets across bank 2's.

Route 9 to detailed route
-------------------------

Route 9 takes the derate from route 7's clock tree database (4_cts, whose
hash the stage compares) through the global route stage, in a fresh clone
whose flow is that of commit 02580cb, on 3 threads beside route 8's
sign-off, and
then through the detailed route on 8 threads. Its global route ended with
no overflow and 0.3% more wire than route 7's, and its report of the nets
across the read pins reads, for the files that route 7 crossed most::

    global route: u_bank0.u_lvt.u_ram read pins, 19 nets across on M6
    global route: u_bank2.u_lvt.u_ram read pins, 16 nets across on M6
    global route: u_bank7.u_sq_lo.u_ram read pins, 19 nets across on M6

.. list-table::
   :header-rows: 1

   * - global route
     - route 7
     - route 9
   * - nets across bank 2's table file beside its read pins
     - 47
     - 16
   * - nets across bank 0's table file beside its read pins
     - 31
     - 19
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,065,014 um
     - 1,067,914 um
   * - worst setup and hold slack after the stage's repair (est.)
     - +0.28 ps, +3.42 ps
     - +0.51 ps, +2.06 ps
   * - stage time
     - 1,471 s on 12 threads
     - 2,885 s on 3 threads

The detailed route ended with no violation, where route 7's had ended with
two spacing misses over bank 2's table file after 21 iterations::

    route 7  [INFO DRT-0199]   Number of violations = 2.
    route 9  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - detailed route
     - route 7
     - route 9
   * - violations after each iteration
     - 42,139, 8,098, 6,952, 236, 20, 9, ... 2 (21 iterations)
     - 42,710, 8,476, 6,629, 231, 9, 6, 2, 2, 0
   * - wire length
     - 889,876 um
     - 892,152 um
   * - stage time
     - 4,137 s on 12 threads
     - 5,793 s on 8 threads

Route 9 stopped there, since its ECO, final stage and sign-off take about
four hours more. Its databases stayed in its build folder, and the next run
took them over by their hashes (runs/route9.rst).

Not checked
-----------

- Sign-off's rule deck ran on 92 of the 456 windows, as in every run.
- The swap stage guards hold in function mode only, with ``scan_en`` free.
  Shift hold is left to sign-off, which met it by 1.8 ps at FF.
- The derate covers the eight table files only. The other 16 files carry
  at most 22 crossings beside their read pins and show no miss, but we have
  not derated them and routed the result.
