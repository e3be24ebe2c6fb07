Sumbawa-DTF integration
=======================

Sumbawa-DTF is one flat ASAP7 block, ``dtf``, with 24 register files, full
scan and memory BIST. It takes the stores of eight cores on its west edge,
sends timestamped trace messages to the trace encoder that sits in its
northeast notch, and is programmed over a register ring on its south edge.
This note gives what the chip needs to place, connect, supply and time it.

The outline, pins, supply straps and feed currents come from route 17
(runs/route17.rst), release 1.3: from its abstract, pin list and the ir
folder of its ``make signoff`` run. The views' read-back results, netlist
counts, timing models and clock figures come from route 16
(runs/route16.rst), which carried release 1.3's RTL as a functional ECO on
release 1.2's layout and is not a release: from its final database, its
release run, which ended SIGNOFF PASS, and ``make views`` on that database.
Route 17's abstract and pin list equal route 16's, and its views passed
every read-back check. Where a figure comes
from an earlier run this note names the run. Figures marked (est.) rest on the
register files' typical-only timing views or on their stated power.

Hand-off views
--------------

``make views`` writes the views into build/views from the final database and
GDS of the build and from the sign-off run that judged that database, and
reads each one back with the tool that takes it. ``VIEWS_FROM`` and
``SIGNOFF_OUT`` name another build's final folder and sign-off output. The
target refuses a sign-off run whose recorded database differs from the one
it reads. ``make views-tests`` shows every read-back check failing on its
bad case from tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - file
     - contents
     - read back by
   * - ``dtf.gds``
     - the flow's final GDS, in which the register files are empty cells,
       since the kit has no layout for them
     - KLayout: one top cell ``dtf`` spanning the die, every placed cell of
       the database present, no empty cell but the register files
   * - ``dtf.lef``
     - abstract: signal pins, VDD and VSS on their M8 and M9 straps,
       obstructions on M1 to M9 over the L alone
     - OpenROAD: outline, pins on the edges of the L and clear of the
       obstructions, no obstruction in the notch, M1 to M9 covered over
       the L
   * - ``dtf_pins.txt``
     - every signal pin with its edge, layer and centre
     - OpenROAD, against the abstract
   * - ``dtf_func_SS.lib``, ``dtf_func_FF.lib``
     - timing models of function mode at SS and FF
     - OpenROAD: a parent holding the block alone is linked to the
       abstract and timed on both models
   * - ``dtf.v``, ``dtf_physical.v``
     - final netlist without (87,299 cells, the register files included),
       and with, the physical-only cells (563,643 cells with fillers and
       taps), the second with supply connections
     - OpenROAD (OpenSTA): linked to the kit, ports and cell counts equal
       the database's, every logic cell has a timing view
   * - ``dtf_SS.spef``, ``dtf_FF.spef``, ``dtf_TT.spef``
     - the parasitics that sign-off extracted and judged, one per corner
     - OpenSTA: annotated on ``dtf.v``, every loaded net annotated
   * - ``dtf_<mode>_<corner>.sdc``
     - constraints of ``func``, ``shift`` and ``bist`` at SS, FF and TT as
       sign-off read them, in ps and fF
     - OpenSTA: read on ``dtf.v`` without a warning, with the clocks and
       periods of the mode
   * - ``dtf_scan_chains.txt``
     - the 16 scan chains in shift order (see doc/dft.rst)
     - OpenSTA: every link traced back in ``dtf.v``

In route 16 every read-back check passed. The parasitics check found no net
partly annotated, and 1,522 drivers without parasitics, none of which drives
a load. The ASAP7 extraction has one rule set, so the three SPEF files are
the same extraction. Route 16's three are equal byte for byte, and equal
the flow's own 6_final.spef but for its date line. Sign-off writes the
constraints it has read in ns, which a timer with the kit's ps libraries
would take as ps, so each SDC view is read in ns and written again in the
kit's units.

Outline
-------

The die is an L. Its bounding box is the LEF macro's size, and the
northeast notch belongs to the trace encoder. The figures are those of
route 17's abstract, which equals routes 15's and 16's byte for byte, and
the floor plan log.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bounding box
     - (0, 0) to (236.034, 182.250) um
   * - notch
     - x from 157.356 to 236.034 um, y from 109.350 to 182.250 um
   * - inner corner of the L
     - (157.356, 109.350) um
   * - core
     - the L, 1.08 um inside the die, 36,382.7 um2

The abstract obstructs M1 to M9 over the two rectangles of the L and leaves
the notch free on every layer. It leaves a cut of one routing pitch around
each signal pin on the pin's layer, and the M8 and M9 supply straps, which
are pins. A LEF macro's size is a rectangle, so a chip placer sees the
whole bounding box as taken: the encoder is placed into the notch by hand,
with overlap of the block's box allowed. The database itself keeps routing
blockages on M1 to M9 and a placement blockage in the notch, which the
abstract leaves out.

Pins
----

Signal pins stand on the outline: horizontal ones on M4 on the west edge and
the notch's west edge, vertical ones on M5 on the south edge and the notch's
south edge. Each is 0.024 um wide and 0.4 um deep. Store pins stand 0.192 um
apart, but for 14 steps of 0.144 um in each port (15 in ``st3_*``). The
spans below are pin centres from route 17's build/views/dtf_pins.txt, which
equals route 16's.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - span (um)
   * - west (x = 0), M4
     - ``st0_*`` (``valid``, ``addr``, ``data``, ``be``, ``core``)
     - y 160.044 to 181.644
   * - 
     - ``st1_*``
     - y 137.292 to 158.892
   * - 
     - ``st2_*``
     - y 114.492 to 136.092
   * - 
     - ``st3_*``
     - y 91.740 to 113.292
   * - 
     - ``st4_*``
     - y 68.940 to 90.540
   * - 
     - ``st5_*``
     - y 46.140 to 67.740
   * - 
     - ``st6_*``
     - y 23.388 to 44.988
   * - 
     - ``st7_*``
     - y 0.588 to 22.188
   * - notch west (x = 157.356), M4
     - ``tr_data[63:0]``
     - y 110.892 to 180.684
   * - notch south (y = 109.350), M5
     - ``tr_valid``, ``tr_ready``
     - x 158.748, 159.516
   * - 
     - ``tr_data[127:64]``
     - x 160.332 to 209.820
   * - south (y = 0), M5
     - ``scan_in[15:0]``
     - x 1.356 to 11.820
   * - 
     - ``ring_in_frame``, ``ring_in_data[7:0]``
     - x 12.492, 13.212 to 18.108
   * - 
     - ``rst_n``, ``ring_rst_n``, ``clk``, ``ring_clk``
     - x 18.780, 19.500, 20.172, 20.892
   * - 
     - ``test_mode``, ``scan_en``
     - x 21.564, 22.284
   * - 
     - ``ring_out_frame``, ``ring_out_data[7:0]``
     - x 23.004, 23.676 to 28.572
   * - 
     - ``scan_out[15:0]``
     - x 29.244 to 39.708

Within a store port, from south to north, come ``core``, ``be``, ``data``,
``addr`` and ``valid``. No pin stands on the east or north edge. The store
address bits 2:0 (``st<p>_addr[2:0]``) are unread.

Supply
------

VDD and VSS are pins on the block's M8 and M9 mesh. Every strap is 2.0 um
wide, and the straps of the two rails alternate. The table is read from
route 17's abstract.

.. list-table::
   :header-rows: 1

   * - layer
     - rail
     - straps
     - positions (um)
     - extent (um)
   * - M9 (vertical)
     - VDD
     - 51
     - x 5.68 + 4.5 k to 7.68 + 4.5 k, k = 0 to 50
     - y 1.071 to 181.179, or to 108.350 from x 158.68 on
   * - 
     - VSS
     - 52
     - x 3.43 + 4.5 k to 5.43 + 4.5 k, k = 0 to 51
     - y 1.071 to 181.179, or to 108.350 from x 156.43 on
   * - M8 (horizontal)
     - VDD
     - 39
     - y 3.774 + 4.545 k to 5.774 + 4.545 k, k = 0 to 38
     - x 3.152 to 232.680 or 234.066, or to 156.180 above the notch
   * - 
     - VSS
     - 40
     - y 1.502 + 4.545 k to 3.502 + 4.545 k, k = 0 to 39
     - x 1.808 to 234.930, or to 153.930 above the notch

The chip feeds the M9 straps from above. Sign-off judges the static drop in
BIST mode, with every register file at its stated power, at 0.70 V. Each
rail is fed at squares of 1.6 um on its M9 straps, in columns 54 um apart
and rows 50 um apart, which is the specification's densest feed. VDD has
five columns and VSS five, and the notch takes the upper rows of the two
eastern columns, so each rail has 16 feeds.
The table gives the feed points and the current that each one gave in
route 17, from ``tclsh scripts/feed_currents.tcl`` on the ir folder of its
``make signoff`` run. Each rail carries 282.7 mA (est.), and all currents are
estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y = 15 um
     - y = 65 um
     - y = 115 um
     - y = 165 um
   * - VDD
     - 11.18
     - 5.7 mA
     - 5.2 mA
     - 5.4 mA
     - 6.8 mA
   * - VDD
     - 65.18
     - 30.9 mA
     - 9.0 mA
     - 9.2 mA
     - 30.6 mA
   * - VDD
     - 119.18
     - 40.2 mA
     - 11.7 mA
     - 9.0 mA
     - 15.1 mA
   * - VDD
     - 173.18
     - 37.1 mA
     - 14.2 mA
     - 
     - 
   * - VDD
     - 227.18
     - 29.3 mA
     - 23.3 mA
     - 
     - 
   * - VSS
     - 4.43
     - 5.3 mA
     - 4.7 mA
     - 4.6 mA
     - 5.5 mA
   * - VSS
     - 58.43
     - 25.0 mA
     - 9.3 mA
     - 9.2 mA
     - 27.6 mA
   * - VSS
     - 112.43
     - 39.4 mA
     - 12.3 mA
     - 9.5 mA
     - 19.4 mA
   * - VSS
     - 166.43
     - 39.6 mA
     - 14.4 mA
     - 
     - 
   * - VSS
     - 220.43
     - 34.0 mA
     - 22.7 mA
     - 
     - 

The feeds along y = 15 um carry the most, since 18 of the 24 register
files stand along the south edge. With these feeds route 17 dropped 1.50%
on VDD and 1.56% on VSS (est.), within the specification's 3%. Route 16
dropped the same, and its feeds differed from route 17's by 0.1 mA at
most.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 941 ps in ``func`` and ``bist``, 10 ns in ``shift``
     - every register and register file but the ring domain
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - the ring node and programming registers, with ``clk`` in their
       place when ``test_mode`` is 1

The block has its own trees. The timing models give the insertion from
each clock port to the registers as clock tree paths, without a driving cell
at the port and without derates, which the chip adds. Sign-off's mean
arrival at the registers includes the BUFx4 that the constraints put at each
input and the 5% derates, and takes each register midway between its early
and its late arrival. The port budgets count from that mean arrival. All
figures in the table are route 16's, function mode, rising edge.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - model, shortest clock tree path
     - model, longest clock tree path
     - earliest flop, early arrival
     - latest flop, late arrival
     - sign-off mean arrival
   * - ``clk``, SS
     - 267.4 ps
     - 398.3 ps
     - 274.5 ps
     - 439.9 ps
     - 361.1 ps
   * - ``clk``, FF
     - 168.1 ps
     - 255.1 ps
     - 170.2 ps
     - 276.2 ps
     - 226.7 ps
   * - ``ring_clk``, SS
     - 139.3 ps
     - 169.8 ps
     - 150.0 ps
     - 197.9 ps
     - 172.7 ps
   * - ``ring_clk``, FF
     - 87.5 ps
     - 108.8 ps
     - 89.9 ps
     - 121.8 ps
     - 104.3 ps

Model figures are read from route 16's ``dtf_func_SS.lib`` and
``dtf_func_FF.lib``. The flop figures come from the own check
``clock_tree`` on route 16's final database, which reads the flow's
6_final.spef in a session of one corner under the function constraints, so
with the BUFx4 at the clock ports and the 5% derates
(build/flow/dtf/reports). The earliest ``clk`` flop is
``u_bank2.delta_q[8]`` at both corners, and the latest is
``u_bank3.entry_q[145]`` at SS and ``u_bank3.read_q[55]`` at FF. The
earliest and latest ``ring_clk`` flops are
``u_ring.u_registers.ranges[286]`` and ``u_ring.ring_out_data[1]``. The
models' clock tree paths were not compared with the flops' arrivals without
the driving cell and the derates in route 16. The ECO moved the
``ring_clk`` figures by 0.1 ps from route 15's and left the ``clk`` ones as
they were.

The mean arrivals are sign-off's ``clock_arrival`` figures of route 16, and
the mean over the flops of the own check was not computed again for
route 16. At TT
sign-off gives 274.2 ps for ``clk`` and 128.9 ps for ``ring_clk``. The
``clk`` port registers stand within 20.9 ps of the mean at SS, 16.8 ps at
TT and 15.4 ps at FF. The furthest is ``u_arb.output_data_q[62]``, late,
at SS and ``u_bank2.message[18]``, early, at TT and FF. The ``ring_clk``
port registers stand within 11.1 ps of their mean at SS.

The chip should time the block on propagated clocks. With ideal clocks
OpenSTA takes the model's clock tree path off every clock-to-output arc, and
with both models loaded in one session it takes the slow path at the fast
corner too. On route 14's views a parent timed that way puts ``tr_valid``
73.4 ps before the ``clk`` edge at FF, where the fast model gives 349.3 ps
after it, so the ``make views`` check times its parent on propagated clocks.

Resets
------

Both resets are active low and asynchronous at the pins. Each one enters a
two-flop synchronizer of its own domain, so the block releases it on its own
clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - covers
   * - ``rst_n``
     - 32 core cycles (30 ns)
     - the core synchronizer and the ring's view of the core in reset
   * - ``ring_rst_n``
     - 6 ring cycles (30 ns)
     - the ring synchronizer and the programming registers' clear

The two may be asserted and released in any order. Stores are ignored from
the second ``clk`` edge after ``rst_n`` falls, and ``tr_valid`` is low from
the third. The first message after release is the restart message of the
table clear. No store is taken until a commit has enabled a range.
``ring_out_frame`` is low from the third ring edge after ``ring_rst_n`` falls
until the node leaves reset. Counting the
first ring edge that samples ``ring_rst_n`` high as edge 1, a frame whose
first byte is sampled at edge 4 or later is accepted, and an earlier one is
dropped whole.
doc/interface.rst gives the rest.

Port budgets
------------

The constraints give each port the specification's budget against the mean
clock arrival at the registers, a BUFx4 driver at every input and 10 fF at
every output. The SDC views hold them with the reference pin that sign-off
chose at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``st<p>_*`` inputs
     - ``clk``
     - arrive at most 500 ps after the edge
   * - ``tr_ready`` input
     - ``clk``
     - at most 350 ps
   * - ``tr_valid``, ``tr_data`` outputs
     - ``clk``
     - 350 ps after the block before the next edge
   * - ``ring_in_*`` inputs, ``ring_out_*`` outputs
     - ``ring_clk``
     - 2.0 ns each
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 470.5 ps in ``func`` and ``bist``, 5.0 ns in ``shift``
   * - ``rst_n``, ``ring_rst_n``
     - 
     - wire bounded to one period of their clock, no hold check

Every minimum is 0 ps: an input may change at the mean clock arrival at the
block's registers, and an output need not hold past it.

Test controls
-------------

``test_mode`` and ``scan_en`` are static within each mode and come from the
chip's test controller.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 941 ps
   * - ``bist``
     - 0
     - 0
     - 941 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns

``test_mode`` puts the ring domain on ``clk``, and ``scan_en`` selects the
scan input of every flop and opens every clock gate. The scan ports carry
the 16 chains of doc/dft.rst, ``scan_in[i]`` and ``scan_out[i]`` for chain
i. In function use both controls are held low and ``scan_in`` may be tied.
No capture mode (``test_mode`` 1, ``scan_en`` 0) is constrained or signed
off. BIST runs in function mode at the full clock and is started over the
ring.

Layers
------

The block takes M1 to M9 over the whole L. Its signals use M1 to M7, and M8
and M9 carry only the supply mesh, so the chip has no routing track over
the block. The notch is free on every layer, and the trace pins face it on
M4 and M5.

Timing models
-------------

- Each model holds function mode at one corner, written in an OpenROAD
  session with that corner alone and the SPEF that sign-off judged, since
  with both corners loaded the fast model takes the slow clock-to-output.
  The views check compares the two models' clock-to-output at every output.
- The constraints for the models were read without ``set_driving_cell``, so
  no driving cell of the clock port enters the arcs. The model's own copy
  of the constraints (build/views/work) shows that none was set.
- The models carry no on-chip-variation derate, which the chip's
  constraints add, as they do no driving cell or load at the ports.
- VDD and VSS are power and ground pins. An output's pin capacitance is the
  block's own net behind the pin (12.2 fF on ``tr_valid`` in route 16's
  models), which a parent adds to its load.
- ``st<p>_addr[2:0]`` have no arcs. ``test_mode`` and ``scan_en`` have none,
  being held by case analysis in function mode, so ``shift`` and ``bist``
  are timed on the netlist with the SPEF and the SDC views.
- In route 16's views check the latest clock-to-output is 584.7 ps after
  the clock at SS and 343.0 ps at FF, with propagated clocks.
- The block's own hold margin is thin at FF: 8.0 ps in function mode and
  8.0 ps in shift in route 16's sign-off. The models do not show it. A chip
  that times the block flat, with its own clock arrivals at the pins, should
  check hold inside the block again.

Estimates
---------

These figures rest on the register files' typical-only views or on their
stated power, and are estimates:

- the block's setup and hold figures in ``func`` and ``bist``, which
  sign-off takes with the register files derated by 10%
- power, the feed currents and the IR drop, which take each register file at
  2.5 or 1.5 mW

The models' port arcs and clock tree paths start or end at flops, so they
rest on the standard cells alone.
