Sumbawa-DTF test
================

Sumbawa-DTF is tested by full scan and by a memory BIST. Every flop of the
block is a mux-scan flop on one of 16 chains, and one BIST controller runs a
March C- test on all 24 register files at once. Scan runs in ``shift`` mode,
BIST in function mode at the full clock, started and read over the register
ring.

The chain figures come from route 17 (runs/route17.rst), release 1.3
built from the RTL: its final database, read by scripts/scan_chains.tcl
into the chain list that ``make views`` writes as
build/views/dtf_scan_chains.txt. Its chain lines, with their lengths,
latches and inversions, equal route 16's, and the ring flops fall
otherwise among chains 0 to 5. The BIST figures come from the sign-off
bench of route 16,
which ran ``mbist`` and ``mbist_fault`` on the RTL, and of route 10 where
this note says so.

Scan chains
-----------

Synthesis maps every flop to DFFHQN, which is swapped for the scan flop
SDFHx1 before placement (scripts/scan_swap.tcl). After global placement
scripts/scan_stitch.tcl cuts the 16,781 scan flops into 16 stripes of equal
count from west to east, and each chain runs north through the west half of
its stripe and back south through the east half, so that both ends lie near
the scan pins on the south edge. Between its two ends a chain takes the
flops of one clock gate in a row, in location order, so that a hop between
two clock nets is rare. A port buffer stands at each scan pin.
SDFHx1 has only QN, so every flop inverts the data that it passes on.

Three rules hold for every chain. A synchronizer's second stage follows its
first, so no chain ends on a first stage. Ring-domain flops never stand at
either end of a chain, since the scan ports are timed against ``clk``. Each
flop's scan enable comes straight from ``scan_en`` through buffers.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - lockup latches
     - ring flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,049
     - 2
     - 11
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,049
     - 2
     - 57
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,048
     - 2
     - 84
     - equal
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,049
     - 2
     - 170
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,049
     - 2
     - 182
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,049
     - 2
     - 82
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 1,048
     - 0
     - 0
     - equal
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - 1,048
     - 0
     - 0
     - equal
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - 1,049
     - 0
     - 0
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - 1,049
     - 0
     - 0
     - inverted

The chains are balanced within 0.1% (1,048 to 1,049 flops against the 10%
allowed), 16,781 flops in all. The 586 ring-domain flops lie in chains 0 to
5, gathered into one run in each chain, with a lockup latch on the hop into
the run and on the hop out of it. A bit shifted into ``scan_in[i]``
leaves ``scan_out[i]`` after as many ``clk`` cycles as the chain has flops,
inverted when that count is odd, since a lockup latch does not invert.

The chain list gives each chain's ports, length, the inversion from scan
input to scan output and the number of changes of clock root along it, and
then each flop in shift order with its cell, the inversion from the scan
input to its SI pin and the root of its clock (the ``clk`` port, or the ring
clock mux ``u_clock_mux.u_mux/Y``). scripts/scan_chains.tcl writes it from
the final database, following SI, QN and SE through buffers and inverters
and a lockup latch from D to Q. ``make views`` checks it against the final
netlist, tracing each link back from the SI pin, each scan enable back to
``scan_en`` and each clock back to its root, and ``make views-tests`` shows
the check refusing a list with two flops swapped.

The chains of the release run carry no lockup latch, and chains 0 to 5
change clock root 482 times. The stitch now gathers the ring flops of each
chain into one run between two core flops and puts a lockup latch (DLLx1)
on the hop into the run and on the hop out of it. Each latch stands beside
its launching flop on that flop's clock net and is open while the clock is
low, so the next flop may be clocked up to half a shift period later. In
the lockup run (runs/lockup.rst), taken to global route, chains 0 to 7 each
held two latches and two changes of clock root, and shift hold before its
repair rose from route 4's -64.8 ps to +1.7 ps.

Scan shift
----------

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
10 ns.

- Every flop takes its SI pin. The resets are synchronous inside, so a reset
  takes no part in shift, and the reset synchronizers are plain scan flops
  on the chains.
- Every clock gate (``dtf_clock_gate``, 99 ICG cells) has ``scan_en`` on its
  SE pin, so its gated clock runs in every shift cycle whatever its enable.
- The ring clock mux (``dtf_clock_mux``, an AO22 with an inverter on the
  static select) passes ``clk`` to the ring domain when ``test_mode`` is 1,
  so the whole block shifts on one clock. The mux's test input is taken from
  the ungated part of the ``clk`` tree at the depth that brings the ring
  flops in with the core flops. In ``func`` and ``bist`` it passes
  ``ring_clk``.

Route 3 shifts a pattern through all 16 chains in the own check
``scan_shift`` (scripts/scan_shift_sim.tcl, Verilator on the final netlist,
no delays), which found the lengths above and passed, and its bad case with
one chain cut failed as it must. Sign-off timed ``shift`` on the extracted
layout: hold misses by up to 70.3 ps at SS on 102 endpoints, on the scan
hops from core flops into ring flops (runs/release.rst). Routes 5 and 6
carry 16 lockup latches, and their own check ``scan_shift`` passed through
all 16 chains of 1,048 to 1,049 flops. Their sign-off met hold on every
scan hop in shift and missed only on scan input paths: by 17.0 ps at SS
from ``scan_in[15]`` in route 5 (runs/route5.rst) and by 11.0 ps at SS
from ``scan_in[11]`` in route 6 (runs/route6.rst), each into the first flop
of its chain. Route 7 (runs/route7.rst) met hold in shift at every corner,
once the ECO counted the scan input budgets from the true mean clock
arrival, and route 8 (runs/route8.rst) met it too, by 1.8 ps at FF on the
ring's snapshot request into its synchronizer. Route 9 (runs/route9.rst)
met it by 0.6 ps at SS from ``scan_in[14]`` into the first flop of chain
14, and its ECO gave the first flop of chain 11 a delay cell in front of
its SI pin. Route 10 (runs/route10.rst) holds the first flop of every chain
to 25 ps of hold slack in its ECO, which put delay cells in front of the SI
pins of chains 2, 8, 11 and 14. Its sign-off met hold in shift by 14.5 ps
at SS, on the ring's snapshot request into its synchronizer, and by 5.0 ps
at FF, on a BIST state snapshot into the ring. Its final netlist carries
the same 16 lockup latches (DLLx1), its own check ``scan_shift`` passed
through all 16 chains, and its bad case with chain 12 cut failed as it
must. The ECO also puts small
delay buffers in front of the clock pins of early port registers, among
them the first flop of chain 5, which the chain list does not show and the
shift does not see.

Route 15 (release 1.2) stitches the flops of one clock gate in a row and
carries 12 lockup latches, on chains 0 to 5. Its own check ``scan_shift``
passed through all 16 chains and its bad case failed as it must, and its
sign-off met hold in shift by 22.15 ps at SS and 8.03 ps at FF. Route 17
(release 1.3) carries the same 12 latches on chains 0 to 5. Its own check
``scan_shift`` passed through all 16 chains and its bad case failed as it
must, and its sign-off met hold in shift by 18.10 ps at SS and 4.10 ps at
FF, the latter on the ring input ``ring_in_data[0]``.
No capture mode (``test_mode`` 1, ``scan_en`` 0) is constrained, and no
pattern set has been generated.

Memory BIST
-----------

One controller (``dtf_mbist``) runs March C- on all 24 register files in
parallel, one operation a cycle. It broadcasts each operation through one
register stage per bank to the wrappers, where muxes on the address and
write pins take the macro from the bank. The functional read path has no
mux. Each wrapper compares its own read data, one cycle after the
read, with the expected word and keeps a sticky fail bit.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations at each address
     - cycles
   * - 0
     - up
     - w0
     - 128
   * - 1
     - up
     - r0, w1
     - 256
   * - 2
     - up
     - r1, w0
     - 256
   * - 3
     - down
     - r0, w1
     - 256
   * - 4
     - down
     - r1, w0
     - 256
   * - 5
     - up
     - r0
     - 128

A word is written as all zeros or all ones. The address runs over 128
words. The 64-word survivor-queue macros follow the same sequence and stay
idle while the address is 64 or above, so a descending element reaches
them after 64 idle steps. The first operation of element 0 clears every
fail bit.

The March takes 1,280 cycles. The run then writes zero to every table word
(128 cycles), enters a restart message and leaves the block as after a core
reset: queues empty, ranges disabled until the next commit. The bench run
``mbist`` measured 1,420 core cycles from the BIST_START write to the stamp
of the restart message, against the limit of 2,000: the March, the clear,
and 12 cycles for the ring-to-core request and the register steps (route 16's
sign-off bench run, ``FIGURE bist_cycles 1420``, as in routes 3, 6 and 10).

Starting and reading BIST
-------------------------

BIST is started and read over the register ring with the frames of
doc/interface.rst (node ID, command 8'h01 to write or 8'h00 to read, address,
then four data bytes).

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use in BIST
   * - 0x80
     - COMMAND
     - write 0x0000_0002 (BIST_START) to start
   * - 0x81
     - STATUS
     - BUSY (bit 0), BIST_RUNNING (8), BIST_DONE (9), BIST_PASS (10),
       BIST_REFUSED (11)
   * - 0x82
     - BIST_FAIL
     - sticky fail bit of macro m in bit m, m = 0 to 23

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - macro
   * - 3b
     - ``u_bank<b>.u_lvt``, last-value table of bank b
   * - 3b + 1
     - ``u_bank<b>.u_sq_lo``, survivor queue bits 63:0
   * - 3b + 2
     - ``u_bank<b>.u_sq_hi``, survivor queue bits 127:64

A run goes as follows.

1. Disable every range and commit, then wait until the output has drained.
   BIST_START is taken only while every range is disabled and the port
   queues, bank pipelines, survivor queues, heads and output stage are
   empty, and no BIST run, clear or commit is under way. Otherwise
   BIST_REFUSED is set, BIST_DONE and BIST_PASS of a run that has ended are
   cleared, and nothing else changes. A BIST_START that the core takes
   within three cycles of the last handshake on ``tr`` may be accepted or
   refused.
2. Write BIST_START. BUSY is set from the write until the synchronized
   acknowledge has fallen, and writes to the range registers and COMMAND are
   refused meanwhile (WRITE_REFUSED). The write clears BIST_DONE, BIST_PASS
   and BIST_REFUSED, also when CORE_IN_RESET is 1 and the start is
   cancelled.
3. Read STATUS until BUSY and BIST_RUNNING are 0 and BIST_DONE is 1.
   BIST_RUNNING covers the March and the closing clear. The BIST bits and
   BIST_FAIL come over a status snapshot and are at most about 100 ns old.
4. BIST_PASS says that no fail bit is set, and BIST_FAIL names each failing
   macro.

A commit written during a run waits for it and joins its closing clear. A
core reset during a run ends it and clears the fail bits and the BIST state.

Faults in the bench
-------------------

The register file models (tb/fakeregfile_128x64.v, tb/fakeregfile_64x64.v)
carry a fault switch (tb/dtf_fault_pkg.sv) that the bench sets for one
macro, chosen by its BIST index, at a random bit and word.

.. list-table::
   :header-rows: 1

   * - kind
     - fault
   * - 0
     - a read data bit stuck at 1
   * - 1
     - a read data bit stuck at 0
   * - 2
     - coupling: a write to the aggressor word also inverts the bit in the
       word above it

``mbist_fault`` puts a fault in each of the 24 macros in turn, in random
order, with kind (m / 3 + m mod 3) mod 3 for macro m, so every kind meets
every macro type. Each run must end with BIST_FAIL equal to 1 shifted left
by m and STATUS showing BIST_DONE without BIST_PASS. A run with good macros
must end with BIST_FAIL at 0 and BIST_PASS set. Three more rounds reset the
core in the middle of a failing run and check that BIST_FAIL and the BIST
bits of STATUS read 0 afterwards, and that a clean run then passes. In
route 16's sign-off bench run every one of these held:

.. list-table::
   :header-rows: 1

   * - case
     - BIST_FAIL
     - STATUS
   * - good macros
     - 0x0000_0000
     - 0x0000_0600 (BIST_DONE, BIST_PASS)
   * - macro m faulty, any kind
     - 1 << m, for each m = 0 to 23
     - 0x0000_0200 (BIST_DONE)
   * - core reset inside a failing run
     - 0x0000_0000
     - BIST bits 0

Lines of that run::

    BIST with macro 1 faulty (kind 1, bit 54, word 15): BIST_FAIL 00000002, STATUS 00000200
    BIST with macro 22 faulty (kind 2, bit 5, word 36): BIST_FAIL 00400000, STATUS 00000200
    BIST with macro 7 faulty (kind 0, bit 22, word 17): BIST_FAIL 00000080, STATUS 00000200
    BIST with macro 255 faulty (kind 2, bit 6, word 41): BIST_FAIL 00000000, STATUS 00000600

Macro 255 stands for no faulty macro. Sign-off's gatesim check ran the same
bench, models and faults on the synthesized and the final netlist, and
passed in routes 3, 5, 6, 10 and 15.

The ``resets`` run also resets the core in each core cycle of the
BIST_START handshake. After every one of those resets BIST_FAIL and the BIST
bits of STATUS must read 0, and a BIST behind it must pass (doc/plan.rst,
Verification). Sign-off's gatesim check ran them on both netlists of routes
5, 6 and 10 and passed.
