Placement
=========

The first placement of the full RTL at ``NUM_RANGES`` = 8 missed by 3.3 ps
after repair at SS. The store port's watch stage was the limit. Its range
compare, the lowest-range select and the 10-bit index add all sat in edge 1,
and Yosys turned the add back into a ripple carry even when it was written as
a prefix adder. Placed alone with the wire from the range registers, edge 1
missed by 28 ps at eight ranges.

We moved the add to edge 2: the watch stage registers the winning range's
offset and the kept address bits, and the port queue adds them before the
queue write. This costs 80 flops and leaves the latency and every port
unchanged. A second change kept the crossbar loop in one cycle: the port
queue's first version let ABC pull the grant into its counter logic, and the
loop missed by 137 ps in a placement of the eight queues with the crossbar.
The queue now precomputes its next states and the grant only selects among
them.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - watch stage, edge 1, eight ranges
     - -28 ps
     - +67 ps
   * - request, grant and pop loop
     - -137 ps
     - +38 to +125 ps
   * - whole block, func and bist
     - -3.3 ps
     - +44.8 ps

With ``NUM_RANGES`` = 4, scan flops swapped in, clock gates, 5% derates
(10% on the register files) and 28 ps of uncertainty, the placed block shows
+44.8 ps in func and bist and +7,274 ps in shift, with no negative TNS. The
worst paths now run inside the ordered arbiter, from a head queue's prefetch
valid flag to the age-order flops:

::

    u_arb.g_bank[7].u_head_queue.prefetch_valid_q  ->  u_arb.g_order[0].g_pair[7].g_upper.ahead_q/D   44.79
    u_arb.g_bank[7].u_head_queue.prefetch_valid_q  ->  u_arb.eligible_q[7]/D                          45.98
    u_arb.g_bank[0].u_head_queue.prefetch_valid_q  ->  u_arb.g_order[0].g_pair[1].g_upper.ahead_q/D   50.57

The SLVT share fell from 26.8% after synthesis to 9.8% after placement, as
repair swapped cells with slack back to LVT. The picture (placement.png)
highlights the named flops of the ports, crossbar, banks, arbiter and control
in five colours; gates that synthesis renamed stay grey.

Unchecked: clocks are ideal and wires estimated, scan chains are not yet
stitched (every scan input is tied low), and the placer reported a
routability congestion of 1.25, which only global routing will judge.
