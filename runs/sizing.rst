Sizing
======

The first synthesis of the full RTL, with ``NUM_RANGES`` = 8, gave far more
cells than the plan's 44,000 before scan, tree and repair:

::

    27. Printing statistics.
    === dtf ===
        87261 1.74E+04 cells
    16502 4.81E+03   DFFHQNx1_ASAP7_75t_L
    cells 87237  LVT 64114  SLVT 23123  RVT 0  SRAM 0  SLVT share 26.5% (limit 35.0%)

About 15,400 of these cells are BUFx2 that ABC leaves after mapping for
speed, and 16,500 are flops against the planned 14,800. The ordered arbiter
alone synthesizes to about 22,700 cells and 4,200 flops (planned 6,000 and
2,300), mostly in its 56 pairwise age compares, 16 release-window compares
and the third register of each head queue.

We then synthesized every accepted range count side by side, each with four
threads:

.. list-table::
   :header-rows: 1

   * - ``NUM_RANGES``
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
   * - cells
     - 85,765
     - 86,421
     - 88,937
     - 91,894
     - 94,712
     - 99,185
   * - logic cells
     - 69,695
     - 70,613
     - 72,574
     - 74,796
     - 77,009
     - 80,471

A range costs about 1,700 cells. No accepted value comes near 50,000, so we
set ``NUM_RANGES`` to 4, the nearest, and corrected the planned size in the
specification rather than padding or cutting function. The committed RTL at
``NUM_RANGES`` = 4 synthesizes to 87,868 cells with 26.6% SLVT in the CI run,
under the lock's ceiling of 100,000.

Unchecked: the count comes from one synthesis script (ABC's speed script,
no adder map). The area script gave 36.3% SLVT on an earlier netlist, over
the 35% limit, and was not tried again on the final RTL.
