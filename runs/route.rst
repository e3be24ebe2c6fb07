Routing and first sign-off
==========================

We took the placed block to GDS twice. Route 1 ran the flow of the first
full pass, and its whole sign-off run showed what the flow itself had to
change. Route 2 ran with those changes from global placement on. Both start
from the same synthesized netlist (87,868 cells at ``NUM_RANGES`` = 4) and
the same floor plan, with every pin on a track of its layer.

Route 1
-------

Detailed routing of the first attempt stopped on DRT-0206: 60 pins of
``tr_data[63:0]`` on the notch's west edge lay between M4 tracks and could
not be reached. The pin script now puts the centre of every pin on a track of
its layer. Route 1 then routed to zero violations in 20 iterations
(73 minutes on 8 threads).

Its whole sign-off run passed lock, design, size, structure aside, equiv,
rtl, crossings, bench, gatesim, coverage, grid, placement, macros, lvs and
corners. It failed or stopped on these:

- ``structure``: the 24 unread ``st*_addr[2:0]`` bits, which the
  specification ignores. They are now listed under ``[[allow]]``.
- ``power`` and ``ir`` stopped, and ``parasitics`` missed 64 nets, all at the
  scan port buffers. Their names (``scan_out_buffer[5]``) end in an index,
  which the SPEF reader takes for a bus bit::

      [WARNING STA-1648] .../parasitics/TT.spef line 1006268, instance scan_out_buffer\[5\]:A not found.

  The final stage now writes such names with an underscore.
- ``slack``: setup in func and bist at SS missed by 125 ps from ``scan_in[3]``
  to the ring flop ``u_ring.ring_out_data[2]``, and a ring flop drove
  ``scan_out[2]``. A ring flop at a chain end makes each scan port a crossing
  in function mode. The stitch now keeps ring flops off the chain ends, and
  the floor-plan check fails a chain that starts or ends on one.
- ``slack``: hold at FF missed by 36 ps at the register-file inputs of bank
  7's stacked pair, whose wires grew from placement to global route. The flow
  now repairs setup and hold again on the global routes.
- ``slack``: setup in func and bist at SS missed by up to 58 ps from the BIST
  data register ``u_bank7.bist_q[12]`` to the write data of other banks'
  register files. Synthesis merged the eight banks' equal BIST registers into
  one, whose five-level fanout tree then also carries a hold buffer.
- ``slack``: hold in shift missed by up to 70 ps on scan hops from core flops
  into ring flops, whose clock arrives up to 40 ps after the core's through
  the test clock buffer. Shift hold is repaired only at the clock tree stage.
- ``electrical``: 50 pins at SS over the 320 ps slew limit, the worst on the
  37 loads of ``net12166`` (351 ps), whose slew grew with the routed wires.

The own checks on route 1 passed: scan shift through all 16 chains, the
broken chain case (once its netlist dropped the SLVT fillers too), the
four-state run, Vt mix (9.1% SLVT) and the floor-plan check (54.9% over the L
with the tree and repair cells). The clock tree report gave the worst slew,
169 ps at SS, at the clock pins of ``u_bank7.u_sq_hi.u_ram``, whose clock
buffer the legalizer moved 20 um away from the pins.

A power and IR run on route 1's layout with the renamed buffers gave 197 mW
in the BIST workload and a static drop of 18.8% on VDD and 18.6% on VSS,
against 3%. The drop is worst in the channels between the south edge's
register files (the half-drop area covers the macro rows) and grows toward
the southeast arm.

Route 2
-------

Route 2 ran from global placement with the chain ends on core flops, a
second setup and hold repair on the global routes and pin access searched
again in detailed routing. At global route the repair took setup from
-38.1 ps to -3.5 ps and hold from -117.8 ps to -1.5 ps with 1,158 hold
buffers, most of them on the inputs of bank 7's stacked register files.
Detailed routing reached zero violations in 8 iterations (88 minutes on 8
threads beside a sign-off run).

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - setup, func and bist, SS (est.)
     - -124.7 ps, 170 endpoints
     - -46.1 ps, 101 endpoints
   * - setup TNS, func, SS (est.)
     - -2,847 ps
     - -973 ps
   * - hold, func and bist (est.)
     - -53.5 ps (SS), 192 endpoints at FF
     - -4.1 ps (FF), 15 endpoints
   * - hold, shift, SS
     - -70.4 ps, 99 endpoints
     - -69.2 ps, 91 endpoints
   * - slew over the limit, SS
     - 50 pins
     - 115 pins
   * - static IR drop, VDD and VSS (est.)
     - 18.8% and 18.6%
     - 18.8% and 18.6%
   * - worst clock pin slew, SS
     - 169 ps
     - 302 ps
   * - cells, final netlist
     - 91,632
     - 92,790
   * - SLVT share
     - 9.1%
     - 9.0%
   * - utilization over the L, fill left out
     - 54.9%
     - 55.2%

The worst setup paths of route 2 at SS::

    u_arb.g_bank[6].u_head_queue.head_valid  ->  u_bank7.u_sq_hi.u_ram/ren_in                -46.1
    u_bank7.bist_q[12]                       ->  u_bank2.u_sq_lo.u_ram/wdata_in[5]           -29.9
    u_arb.g_bank[6].u_head_queue.head_valid  ->  u_arb.g_bank[7].u_head_queue.u_head_gate    -29.9
    u_port5.u_queue.filled[0]                ->  u_bank5.entry_q[97]/D                       -28.7

What remains open, each with its cause:

- The register files of bank 7's stacked pair get their clock through a
  buffer that the legalizer put about 20 um away on the far side of bank 6's
  pair. Their clock pins see 302 ps of slew at SS and the latest arrival of
  the tree (505 ps), and the paths into them carry the worst setup miss and
  most of the hold buffers.
- The BIST write data still comes from one merged register,
  ``u_bank7.bist_q``, for all 24 register files.
- Shift hold is repaired only at the clock tree stage. With routed wires
  the ring flops, clocked through the test clock buffer, still arrive up to
  40 ps after the core flops that feed their scan inputs.
- Hold buffers (HB4xp67) driving long wires account for most of the slew
  misses (427 ps at SS on ``hold23278/Y``).
- The power grid drops 18.8%. M5 straps of 0.12 um every 5.4 um feed the
  M1 and M2 rails, and there are no M6 or M7 straps, so the current crosses
  long stretches of thin rail between the M5 straps and the M8 mesh. The
  same M5-to-M8 via stacks leave M6 landing pads 1.6 um tall, which route 1's
  deck run flagged 324 times under M6.W.2.

- The same grid leaves 326 markers of M6.W.2 (M6 at most 640 nm wide) at
  the M6 landing pads of the M5-to-M8 via stacks. No other rule that stock
  blocks keep clean has a marker.
- One flop clock pin, ``u_bank6.entry_q[8]``, sees 60.069 ps of slew at TT
  against 60 ps.

The own checks on route 2 all passed: scan shift through 16 chains, the
broken-chain case, the four-state run, Vt mix and the floor-plan check.

The run read signoff/dtf.toml as committed, with the paths of route 2's
build folder in place of build/flow/dtf. Route 2's whole sign-off run took
just under two hours on 6 jobs, most of it
in the constraint audits at SS. It passed lock, size, structure, design,
grid, equiv, placement, crossings, coverage, bench, lvs, power (197 mW, an
estimate on the register files' typical views and stated macro power),
parasitics, corners, macros, rtl, gatesim, routing, mutants, exceptions,
constrained, sdc and goals. It ended SIGNOFF FAIL on ir, drc, slack, clocks,
electrical and record. The rows for drc, clocks and record joined
signoff/pending after the run, and record fails because the run was made
without ``--record``. No run has yet been made with the full list in place.

Lines of route 2's sign-off report::

    FAIL  electrical   10 of 19 items passed, 1459 s
            fail slew/func/SS: 115 pins over; worst hold23278/Y 0.4266 ns (at most 0.32), hold23306/Y 0.3906 ns (at most 0.32)
    FAIL  slack        47 of 54 items passed, 1465 s
            fail setup/func/SS: -0.046132 ns (at least 0), u_arb.g_bank[6].u_head_queue.head_valid$_SDFF_PN0_/QN to u_bank7.u_sq_hi.u_ram/ren_in; 101 of 3
            fail hold/func/FF: -0.004088 ns (at least 0), u_port7.u_watch.watch_data[8]$_DFF_P_/QN to u_port7.u_queue.g_slot[0].value[37]$_DFF_P_/D; 15 of
            fail hold/shift/SS: -0.069203 ns (at least 0), u_port1.u_queue.g_slot[0].value[30]$_DFF_P_/QN to u_ring.u_registers.ranges[190]$_SDFFE_PP0P_/S
    FAIL  ir           0 of 2 items passed, 1848 s
            fail drop/VDD: 18.787 % (at most 3), 132 mV at macro_clock_buffer_1 (60.912, 30.51)
    FAIL  drc          3 of 4 items passed, 3215 s
            fail rule/M6.W.2: 326 of 'Max. vertical width of M6 : 640nm' at (82.38, 79.38) in dtf, (87.78, 79.38) in dtf, (82.57, 81.38) in dtf and 323 mo
    FAIL  clocks       18 of 21 items passed, 7100 s
            fail slew/func/TT: 60.069 ps (at most 60), u_bank6.entry_q[8]$_DFF_P_/CLK; 1 of 16662 pins over
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dtf (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
