Runs
====

Each row is one run of the flow or of synthesis. Slack is setup slack at SS
with ideal clocks and estimated wires, in func and bist, so every figure here
rests on the SRAMs' typical-only views and is an estimate. Hold, overflow and
DRC wait for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - synthesis 1
     - ``NUM_RANGES`` = 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 87,013 cells
   * - sizing sweep
     - ``NUM_RANGES`` = 4 to 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 85,765 to 99,185 cells
   * - placement 1
     - ``NUM_RANGES`` = 8, index add at edge 1
     - detailed placement
     - -3.3
     - 
     - not run
     - not run
     - not run
     - 
   * - placement 2
     - ``NUM_RANGES`` = 4, index add at edge 2
     - detailed placement
     - +44.8
     - 0
     - not run
     - not run
     - not run
     - 12,500
   * - CI check
     - as committed
     - global placement
     - +55.8
     - 0
     - not run
     - not run
     - not run
     - 12,838

Records
-------

- sizing.rst: the first cell count and the choice of ``NUM_RANGES``.
- placement.rst: placed timing, the RTL changes it called for, and the
  placement picture (placement.png).
