Memory map
==========

Every memory is a single-port macro of the kit behind a wrapper in ``rtl/common``, and every read returns its data in the cycle after the enable.
The new memory release withdraws ``fakeram_256x128``, so each buffer of a lane's reference store is rebuilt from two ``fakeram_256x64``, which stacked fill the withdrawn macro's 16.72 x 84.0 um.
Capacity, double buffering and read latency are unchanged, and every other store keeps its macros.
A lane now holds 8 macros where it held 6 and the top keeps its 6, so the release has 4 x 8 + 6 = 38 macros against the 30 of the first plan.
The macros measure 16.72 x 42.0 um (``fakeram_256x64``), 16.72 x 21.6 um (``fakeram7_128x64``) and 8.36 x 42.0 um (``fakeram7_256x32``).

.. list-table::
   :header-rows: 1

   * - store (instances)
     - first plan
     - new release
     - bank select
     - read latency
   * - reference store, each lane (``u_ref_a``, ``u_ref_b``)
     - 2 x ``fakeram_256x128``
     - 4 x ``fakeram_256x64`` (``u_low``, ``u_high`` in each buffer)
     - buffer A or B by tile parity, then bits 63:0 in ``u_low`` and bits 127:64 in ``u_high``, both enabled together at one address
     - 1 cycle, unchanged
   * - raw tile, each lane (``u_raw_a``, ``u_raw_b``)
     - 2 x ``fakeram7_128x64``
     - unchanged
     - buffer A or B by tile parity
     - 1 cycle
   * - search plane, each lane (``u_plane_a``, ``u_plane_b``)
     - 2 x ``fakeram7_128x64``
     - unchanged
     - buffer A or B by tile parity
     - 1 cycle
   * - vectors, top (``u_vec0`` to ``u_vec3``)
     - 4 x ``fakeram7_256x32``
     - unchanged
     - one macro a lane, address bit 7 by tile-row parity and bits 5:0 by tile, so the tile's block 0 vector lies at ``128*(ty mod 2) + tx`` in bits 15:0
     - 1 cycle
   * - staging, top (``u_stage_low``, ``u_stage_high``)
     - 2 x ``fakeram_256x64``
     - unchanged
     - address bits 7:6 by lane, word bits 63:0 in ``u_stage_low`` and 127:64 in ``u_stage_high``, and a vector record in ``u_stage_low`` for an even tile and in ``u_stage_high`` for an odd one
     - 1 cycle

The contents and addresses of the lane's stores are given in the specification (Lane, Buffers).
In the staging macros, lane ``L`` holds block 0's half rows at ``64L`` to ``64L + 31`` and the vector records of up to eight tiles at ``64L + 32`` to ``64L + 35``.

Reference store
---------------

Both halves of a buffer share the address and the enable, so the rebank changes neither the address map nor the timing of a read.
The aligner still reads one 128-bit word a cycle with one cycle of latency, and the warped read keeps its bound of four cycles from the address register to the aligned group register, which an assertion holds in every testbench run.
The two halves of a buffer stand one above the other in one column of the lane, with the aligner's capture registers at their pins.

Withdrawn macro
---------------

The memory set-up script builds the flow's macro list from the kit without ``fakeram_256x128`` and changes nothing else.
``make check-memories`` fails if any netlist or DEF of either level instantiates ``fakeram_256x128``, and on the current build it found none in 64 files.
