Route 16
========

Route 16 lays out release 1.3's RTL as a functional ECO. It takes release
1.2's routed database (route 15) and gives three registers of the ring node
the next-state logic of the changed RTL, then runs a hold stage and the
final stage. Nothing before the ECO was built again. No ``make signoff``
of it passed from an empty build folder, so it is not a release, and
route 17 builds release 1.3 from the RTL instead.

The change
----------

A BIST_START written while CORE_IN_RESET is 1 left BIST_DONE and BIST_PASS
of an earlier run in the ring's copy of STATUS, since the ring node cleared
bits 3 to 1 of its ``bist_state`` only while it saw the core out of reset.
The clear now follows every BIST_START write. The bench's ``resets`` run
repeats a core reset behind a passing BIST run until STATUS reads
0x0000_0610 in it, then writes STATUS = 0x8 and BIST_START and reads STATUS
three times. On release 1.2's RTL it fails::

    STATUS 00000610 before the BIST_START, in core reset attempt 2
    BENCH FAIL: STATUS 00000618, 00000618, 00000618 after a BIST_START during a core reset, expected 00000018

and it passes on the changed RTL. Seeds 2 to 9 fail and pass the same way,
and reach the case in 1 to 4 core resets.

ECO or a new build
------------------

Route 15's flow took about 3.7 hours on 12 threads and its sign-off 2.5
hours, and a full build moves every cell. The change touches the
next-state logic of ``u_ring.bist_state[3:1]`` alone, so we took the ECO.
Synthesis of the changed RTL gives a netlist that differs from release 1.2's
in the structure of 6,419 register inputs, since ABC maps the whole design
afresh, so a netlist difference cannot find the patch. We name the three
registers in flow/eco_registers.txt, and scripts/eco_patch.py follows
their fan-in cones in the new synthesis. Each gate whose structure, with
buffers passed through and commutative pins sorted, matches a gate of
release 1.2's synthesis takes that gate's instance in the layout, whose name
placement and repair kept. Of the 40 cells of the new cones, buffers included, 8 had no twin::

    eco patch: 3 of 3 registers changed, 8 cells to create, 13 connections to base cells

They are the three AOI211 gates in front of the registers, the NAND2, OR4,
OR3 and inverter of the BIST_START decode, and an AND5 of the address.
flow/change.tcl created them in release 1.2's 5_5_hold database, moved the
registers' D pins onto them and removed what nothing read any more::

    change: u_ring.bist_state[1]$_SDFFE_PP0P_/D from eco_shift_net_18326 to eco_change_net_130680
    change: removed _135634_ AOI211x1_ASAP7_75t_L
    change: removed hold16716 HB4xp67_ASAP7_75t_L
    change: 8 cells created, 11 removed

The 11 are the former AOI211 gates and one AO21, and seven delay cells
that had stood in front of the D pins. The new cells were legalized with
every other cell locked, and moved by 0.6 um at most. The ECO route took
the 27 nets on new cells and the nets that lost a removed cell's pin. Its
first pass opens every tile, as in every ECO route of this flow, and it
ended in one attempt with violations going from 223 through 11 and 13 to
none, in 2,822 s on 8 threads.

Hold stage
----------

The new cones take the core's snapshot of the BIST state straight into an
AOI211, where release 1.2's went through the removed delay cells. On the
routed wires scan shift found the crossing short::

    eco shift: hold at u_ring.bist_state[2]$_SDFFE_PP0P_/D -39.0 ps
    eco shift: hold at u_ring.bist_state[1]$_SDFFE_PP0P_/D -37.3 ps
    eco shift: hold at u_ring.bist_state[3]$_SDFFE_PP0P_/D 0.4 ps

The hold stage gives an endpoint at most three delay cells, and three made
up 29.6 ps of the 47 ps needed. We stopped that run before its route. The
stage now runs its shift step twice, so that the second round takes up
what the first left, and the run again gave the two endpoints five cells
each::

    eco: shift hold at u_ring.bist_state[2]$_SDFFE_PP0P_/D -39.0 ps, arrival 48.5 ps later after 2 delay cells
    eco: 4 delay cells for shift hold
    eco: 12 new or resized cells, 12 placed anew, 16 nets to route
    eco route: 0 nets left in violations after 1 attempts

One scan input in function mode got a delay cell as well. The stage's route
ended in one attempt (6 violations, then none) in 2,640 s.

The first run of the hold stage was stopped by killing its make, and the
change stage's routed database, 5_6_change.odb, was gone afterwards, so
the change stage ran a second time with the same inputs. Its patch, its 11
removed cells and its route's violations (223, 11, 13, 0) were the same as
in the first run.

Final
-----

The flow's final reports, one mode and corner a session (est.):

.. list-table::
   :header-rows: 1

   * - figure (flow, est.)
     - route 15
     - route 16
   * - setup, func and bist, SS
     - +9.65 ps
     - +9.65 ps
   * - hold, func and bist, SS and FF
     - +22.15 and +8.03 ps
     - +22.15 and +8.03 ps
   * - delay cells
     - 4,662
     - 4,667
   * - cells, SLVT share
     - 87,266, 10.1%
     - 87,275, 10.1%

Stage times on 8 threads, from build/flow/dtf/times.txt: synthesis 271 s,
the change 41 s and its route 2,822 s, the hold stage 317 s and its route
2,640 s, the final stage 123 s and the GDS 32 s. Release 1.2's stages up to
5_5_hold came from its build by their hashes, through ``make base``.

Sign-off
--------

In a clean clone at b68509b whose build folder held these databases,
``make signoff THREADS=8 SIGNOFF_JOBS=6 OWN_THREADS=4
SIGNOFF_FLAGS=--record`` took every stage over by its hash. All 7 own
checks passed::

    open items: PASS, 7 own checks, 0 open

Its sign-off command passed 17 checks, equiv and frozen among them, and
was then killed by the kernel's out-of-memory killer after 2,716 s (11.0 GB
resident), while a release run, a sign-off run of parasitics and slack for
the views and the views themselves ran beside it on the machine's 47 GB.
It wrote no runs/signoff.csv, and the make ended with an error. The
release run, started beside it from a second clean clone at b68509b on 5
jobs, ended SIGNOFF PASS against route 15's record::

    PASS  frozen       7 of 7 items passed, 742 s
    PASS  equiv        6 of 6 items passed, 1124 s
    PASS  routing      6 of 6 items passed, 4894 s
    PASS  exceptions   3 of 3 items passed, 9950 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counts 20 cells added, 11 removed and none moved, with
the 11 listed as allowed in signoff/dtf.toml. ``signoff run --only
parasitics,slack`` wrote the parasitics and constraints for
``make views SIGNOFF_OUT=build/signoff/views -j4``, which built every view
and passed all 15 read-back checks in about 10 minutes. The pin list and
the scan chain list equal route 15's but for their header, the abstract
equals it byte for byte, and the models' ``ring_clk`` tree paths moved by
0.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route 15
     - route 16
   * - setup at SS, func and bist (est.)
     - +9.65 ps
     - +9.65 ps
   * - hold at SS, TT and FF, func and shift (est.)
     - +22.15, +14.36 and +8.03 ps
     - +22.15, +14.36 and +8.03 ps
   * - placed cells, standard-cell area
     - 87,266, 13,469.3 um2
     - 87,275, 13,469.8 um2
   * - ``ring_clk`` mean arrival and port register skew, SS
     - 172.5 and 11.2 ps
     - 172.7 and 11.1 ps
   * - ``clk`` mean arrival and port register skew, SS
     - 361.1 and 20.9 ps
     - 361.1 and 20.9 ps
   * - power, BIST (est.), IR drop, worst rail (est.)
     - 197.894 mW, 1.56%
     - 197.895 mW, 1.56%
   * - routed wire, vias
     - 903,398 um, 1,128,023
     - 903,525 um, 1,128,183

The CI run on a clean clone of b68509b with an empty HOME passed all 8
steps in 1,425 s. ``make -f flow/Makefile change-tests`` refused the
unchanged register list, as it must.

Not checked
-----------

- runs/signoff.csv was not renewed, since the recording run was killed. It
  holds route 15's figures, which route 16's are within.
- No build of route 16 started from an empty folder. Release 1.2's stages
  came from route 15's build and the ECO's from this route's, so the
  frozen check's 11 allowed cells, named by route 15's repair stages, were
  never met in a second build of release 1.2.
- The patch's refusal of a base cell whose function differs from its
  twin's has not met a bad case.
- The change stage's route reran the router's first passes over every tile.
  Only the frozen check's count of rerouted nets, 57, says how far the
  routes moved.
- The mutant check kept its survivors, mutant 27 in ``dtf_order_arb`` and
  mutant 96 in ``dtf_watch``. The DRC deck ran on 92 of 456 windows, as
  before.
