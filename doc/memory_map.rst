Memory map
==========

The new memory release withdraws ``fakeram_256x128``.
Each lane's reference store is rebuilt from ``fakeram_256x64`` with the same capacity, double buffering and read latency.
Every other memory keeps its shape.

Banking
-------

.. list-table::
   :header-rows: 1

   * - store
     - first plan
     - new release
     - bank select
     - read latency
   * - reference store, each lane
     - 2 x ``fakeram_256x128``
     - 4 x ``fakeram_256x64``
     - buffer A or B by tile parity; inside a buffer, bits 63:0 in one macro and bits 127:64 in the other, both enabled together at the same address
     - 1 cycle, unchanged
   * - search plane, each lane
     - 2 x ``fakeram7_128x64``
     - same
     - buffer by tile parity
     - 1 cycle
   * - raw tile, each lane
     - 2 x ``fakeram7_128x64``
     - same
     - buffer by tile parity
     - 1 cycle
   * - vectors, top
     - 4 x ``fakeram7_256x32``
     - same
     - one macro a lane; tile-row parity selects the half (entries 0 to 127 or 128 to 255)
     - 1 cycle
   * - staging, top
     - 2 x ``fakeram_256x64``
     - same
     - word bits 63:0 and 127:64; lane ``L`` owns entries ``64L`` to ``64L + 63``
     - 1 cycle

.. list-table:: Macro counts
   :header-rows: 1

   * - level
     - first plan
     - new release
   * - one lane
     - 6
     - 8
   * - four lanes
     - 24
     - 32
   * - top
     - 6
     - 6
   * - total
     - 30
     - 38

Reference store
---------------

A buffer holds the 64 x 32 pixel reference region of one tile as 256 BFP words of 128 bits, region row ``r`` and word ``c`` at address ``8r + c``.
Because both halves of a word share the address and the enable, the rebank changes neither the address map nor the timing of a read.
The aligner still reads one 128-bit word a cycle with one cycle of latency, so the warped read keeps its bound of four cycles from the address register to the aligned group register.

The two macros of a buffer stand one above the other in one column of the lane, with the aligner's capture registers at their pins.

Withdrawn macro check
---------------------

The memory set-up script of the flow builds the macro list from the kit without ``fakeram_256x128``.
A check of every netlist of both levels fails if any instance of ``fakeram_256x128`` remains.
