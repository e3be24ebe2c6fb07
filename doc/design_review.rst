Design review
=============

The plan was reviewed twice before design work, on the requirements and the
plan alone. Each finding below has its failing case, its severity, the fix now
in the specification (doc/plan.rst) or the reason for none, and the bench run
or flow run that covers it. Bench runs are named by their ``+test=`` argument,
and the timestamp wrap run, which the sign-off bench cannot make, by
``make wrap``. A finding stays open until that run passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Store A to word w enters bank b at cycle c and B to the same word at
       c+3. With the table written at edge 7, B reads the word before A and
       is wrongly suppressed.
     - high
     - The merged word is written at edge 6 from the delta register, so
       exactly two stores are in flight for the 3:1 forward select.
     - ``same_word`` (gaps 0 to 4, different byte enables)
   * - R2
     - A full-rate port that overflowed spends every freed slot on a marker
       and never recovers.
     - high
     - The lost count rides on the next accepted store. A bank writes the
       marker and the update in two cycles and gets no grant in the cycle
       after. A marker goes alone only when the queue is empty.
     - ``overflow`` (recovery and exact accounting)
   * - R3
     - A bank's oldest entry is on its way into the head while a younger head
       of another bank is released, so the output is out of order.
     - high
     - Two-entry head FIFO refilled on the pop cycle, survivor-queue write
       data bypassed into it, and no release while a bank holds messages with
       an empty head.
     - sort-order assertion in every run, ``equal_stamps`` with stalls,
       ``make wrap`` with all eight banks waiting across the 2^40 wrap
   * - R4
     - Eight heads loading on one edge each rank themselves oldest.
     - medium
     - A loading head is compared with the next-state value of every other
       head.
     - ``equal_stamps``, and eight heads loading on one edge on either side
       of the wrap in ``make wrap``
   * - R5
     - A commit during the table clear after a core reset activates ranges,
       and a store reads a word that the clear then zeroes.
     - medium
     - The commit waits for the clear, and every commit now runs a clear of
       its own before the ranges are copied (S2).
     - ``commit`` (commit during the clear after reset, and COMMIT writes
       from 22 cycles before to 25 after its restart, one cycle apart)
   * - R6
     - After a BIST run the table is zero, so a decoder that still holds V
       decodes the next store of V as zero.
     - high
     - BIST ends with a table clear, ranges disabled until the next commit,
       and a restart message.
     - ``mbist`` (restart, full-value first updates)
   * - R7
     - A frame starting right after ring reset is cut and forwarded as a
       5-byte frame.
     - high
     - The node drops a frame already under way and keeps
       ``ring_out_frame`` low until the strobe has been low once. Frames
       starting at edge 4 or later are accepted.
     - ``resets`` (frames on each of the first ring edges, and at edge 4
       behind both resets)
   * - R8
     - The ring copies a lost count while it changes from 0x00FF to 0x0100
       and reads 0x01FF.
     - medium
     - The core loads a held snapshot register when its request synchronizer
       fires and acknowledges one cycle later. The ring copies only that
       register.
     - ``snapshot``, and the crossing check of sign-off
   * - R9
     - A 16-bit lost count saturates during a stall of 100,000 cycles.
     - medium
     - None in hardware: 0xFFFF is specified as 65,535 or more, and the
       accounting rule holds below saturation.
     - ``lost_saturation``
   * - R10
     - The six macros of banks 6 and 7 in two upright columns on the east
       edge have their shared channel closed by the die edge and the notch.
     - high
     - The plan's fix turned them by 90 degrees, which S3 rejects. All
       macros stand upright in face-to-face pairs along the outer edges, with
       a second row where the frontage does not fit.
     - CI floorplan check (orientation, channels), global-route overflow
   * - R11
     - A register in the request, grant and pop loop halves intake.
     - medium
     - The loop stays in one cycle. Only the 8:1 data mux may be pipelined.
     - ``workload`` (``intake_per_kcycle``), placed timing of the loop
   * - R12
     - The locked ``cells`` ceiling is twice the planned size.
     - medium
     - None: 50,000 is an estimate and the lock holds a ceiling. The count
       is reported against 50,000.
     - first synthesis count in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The host writes COMMIT during the 128-cycle clear and then writes its
       next configuration. The core copies a mix of two configurations, or
       bits that change on the copy edge.
     - high
     - From the COMMIT write until the synchronized acknowledge has fallen,
       the node refuses writes to the range registers and COMMAND and sets
       WRITE_REFUSED.
     - ``commit`` (writes after COMMIT)
   * - S2
     - A commit moves a range to new addresses with the same offset. The
       first store to a new word is compared with the old word's value, and
       queued old messages are decoded against the new ranges.
     - high
     - A commit turns matching off, drains the pipelines, clears the table,
       queues a restart behind the old messages and only then copies the
       ranges and acknowledges.
     - ``commit`` (remapping commit)
   * - S3
     - Banks 6 and 7 were planned turned by 90 degrees, which the FinFET
       process forbids, and their M4 supply pins would run parallel to the
       M5 straps.
     - high
     - Only R0, MX, MY and R180. The frontage is computed from the first
       synthesis before the outline is frozen.
     - CI floorplan check (orientation)
   * - S4
     - Overlapped BIST reads and writes hide a coupling fault between
       neighbouring words.
     - medium
     - One operation per cycle, each write done before the next address is
       read: 1,280 operation cycles.
     - ``mbist_fault`` (coupling fault in every macro), ``mbist`` (cycle
       count)
   * - S5
     - The plan both reset and did not reset the programming registers on
       ring reset.
     - medium
     - Ring reset clears the request first and every programming register
       two ring cycles later, inside the six-cycle minimum.
     - ``resets`` (ring reset in each ring cycle of a commit, and at one-cycle
       steps around its copy edge)

Release 1.1
-----------

Release 1.1 changes the scan stitch order and the repair of shift hold, and
the flow judges each change at the tree and at global route before it is
routed. Each case below fails in the layout, not in the RTL, so each is
covered by a flow check or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A changed tree or a moved ``u_control`` register takes the thin
       shift hold margin of a core to ring crossing away, such as
       ``u_control.snapshot_bist_state[3]`` into ``u_ring.bist_state[3]``
       (+5.0 ps at FF in release 1.0). Function mode puts no hold check on
       these paths, and only the shift repair after the tree saw them.
     - high
     - Shift hold is repaired after the tree and again on the global
       routes, each in a session of its own with the shift constraints. The
       ECO lists the endpoints that scan shift finds short on the extracted
       wires and delays them by the arrival that they lack.
     - stage checks ``shift_hold`` and ``shift_crossing`` at 4_cts and
       5_1_grt, sign-off ``slack`` in shift at FF
   * - R2
     - A reordered chain moves its first or last flop, or the tree moves a
       port register, more than 47.05 ps off the mean clock arrival. The
       ECO can only delay an early register.
     - high
     - The chain ends stay on the flops that location order puts there.
       Late port registers are judged at the tree and at global route, and
       early ones are mended by the ECO's clock delay buffers.
     - stage checks ``port_late`` and ``port_early`` at 4_1_cts, 4_cts and
       5_1_grt, sign-off ``clocks``
   * - R3
     - A change beats release 1.0 after the tree, but the ECO then adds as
       many delay cells as before and the final count misses its target.
     - medium
     - Each stage's delay cell bound is the final target times the share of
       the final count that the stage held in release 1.0, and the hold
       endpoints before repair are bound at half of 1.0's.
     - ``make stage-checks``, and its bad case in ``make check-tests``
   * - R4
     - The stitch runs at global placement, before any tree. An order by
       clock net could split a synchronizer pair, end a chain on a first
       stage, drop a lockup latch between the core and ring trees, or
       unbalance the chains.
     - high
     - The order acts on the stitch's units, which keep each synchronizer
       pair whole, inside each stripe, whose flop count is unchanged. The
       ring run and its two lockup latches are placed as before, and the
       stitch stops on an end at a first stage or chains more than 10%
       apart.
     - own checks ``floorplan`` (chains and lockup latches) and
       ``scan_shift``, sign-off ``crossings``
   * - R5
     - The ECO's detailed route stops with DRT-1231 on a pin of a net that
       the ECO did not touch. Release 1.0's detailed route left wires cut
       on their own pins at the router's tile edges, and an incremental
       route opens the tiles on both sides of such a cut, one of which
       holds no access point of the pin. Each stop cost 1.0's ECO an
       attempt.
     - medium
     - Before the ECO's detailed route, every net with a wire end on one of
       its own pins at a gcell line loses its wires and is routed from its
       access points, as a stopped pin's net already was. The attempts
       stay as a fallback.
     - the ECO route on release 1.0's repaired database, one attempt and
       no stop (runs/eco_route.rst), and route 12's own ECO route
   * - R6
     - The ECO judges the nets that it changes on placement estimates, and
       their routes can come out faster. In route 12 a scan input that the
       ECO's setup repair had given a buffer passed the ECO at +8.0 ps and
       held at +2.8 ps at FF once routed, below release 1.0's margins.
     - medium
     - A hold stage after the swap reads the extracted wires in function
       mode and in scan shift and puts delay cells in front of each
       endpoint still short of the ECO's 8 ps margin. Only their nets are
       routed again, by the ECO route.
     - the flow's final reports at FF, sign-off ``slack`` at FF
       (runs/route13.rst)
   * - R7
     - The ECO's setup repair swaps the inputs of a commutative cell and
       leaves the cell where it stands. Both nets keep their wires, each
       ending on the other's pin, and the ECO route does not touch them.
       Route 14's ECO route ended its first attempt with no violation and
       two nets open on one OAI21.
     - medium
     - The ECO records each pin's net before its repair, and every net of
       a pin that the repair connects anew on a cell left in place loses
       its wires and goes to the ECO route.
     - the ECO stage run again on route 14's detailed route, and the ECO
       route's extraction for open pins (runs/route14.rst)
