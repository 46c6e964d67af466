Lane cell count at both search widths
=====================================

The lane was synthesized alone at the slow corner with ``SAD_WIDTH`` set to 32 and to 48 on its top (``make lane-count``), with the settings of the flow and four threads.
The counts are of the synthesized netlist, before the scan swap and before layout adds buffers.

.. list-table::
   :header-rows: 1

   * - ``SAD_WIDTH``
     - cells
     - registers
     - cell area
     - area with memories
     - run time
   * - 32
     - 26,852
     - 7,492
     - 4,253 um2
     - 8,381 um2
     - 5.0 s
   * - 48
     - 30,201
     - 7,991
     - 4,666 um2
     - 8,794 um2
     - 5.6 s

The areas with memories take the memories' Liberty area (4,128 um2 for the eight), which is 126 um2 under their LEF outlines.
Both widths are estimated to meet 0.909 ns (2 ps to spare).

At 32 the lane is 3% over the 26,000 cells of the plan, and at 48 it is 16% over, so 32 is the width nearer the plan, as the specification has already chosen.
48 adds 3,349 cells and 499 registers, most of them in the search engine's difference and accumulator registers.

The count rests on the RTL as it stood when it was run; it moved by about 10% over the hour before, as units were pipelined.
