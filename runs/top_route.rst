Top routing
===========

The top is routed on M2 to M7 after its clock tree, with setup and hold repaired again on the global routes, then filled, and its GDS is merged with the routed lane's.
Every run started from a new placement of the same netlist with the routed lane's views (``make top-final LANE_VIEWS=final``).

Memories on their side
----------------------

The floorplan laid the six memories on their side, so that they would not wall off the spine.
Global routing stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_vectors.u_vec0.u_ram/rd_out[2] (fakeram7_256x32).
   506 pins have none ... 228 pins of blocks lie on no track of their layer

The memories' pins are small squares on M4 at the edge of an M4 blockage that covers the whole macro.
Upright, a pin is left along an M4 track, which runs across the edge.
Turned on its side, the M4 track runs along the edge inside the blockage, and a via from M5 has no room for its M4 enclosure, so no pin has a way in.
The memories now stand upright with their pins facing the middle of the die.

Staging pair
------------

Upright, the staging pair stands 42 um tall against the lanes' halo, and 40 um apart it stood right over the AXI write data pins (x = 249 to 298 um).
The placed design's global routes then overflowed by 2,034 tracks, 1,159 of them on M6, nearly all across the east memory, where the pins' registers and the buses that cross the middle had only the 12 um under it.
With the pair 120 um apart (x = 171 to 187 and 308 to 324 um), clear of the AXI data pins, the overflow at placement fell to 66 tracks and setup at placement rose from +44.9 to +75.3 ps.

Lane pin row
------------

The first detailed route left 126 violations, every one at y = 58.3 um, the south edge of the lanes:

.. code-block:: text

   Short          net:VDD net:net665       (23.157, 58.368) on M6
   Short          net:net665 inst:u_lane0  (23.184, 58.320) on M5
   Metal Spacing  net:VDD net:net2667      (33.984, 58.224) on M5

An M6 supply strap of the top ran exactly over the lanes' row of M5 signal pins, so the wires that drop onto the pins from M6 met it.
The M6 straps are now set off from the lanes' edge, so that the pin row lies midway between two straps, 1.2 um from each.
The next route left two violations, on the ``clk`` and ``ahb_hclk`` pins, which stood off the tracks of their layers (RightWayOnGridOnly), and both pins are now placed on a track.

Constant outputs
----------------

The first sign-off of the routed top failed the slew limit on one net:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst wire12032/Y 0.3717 ns (at most 0.32)

``wire12032`` is the port buffer of ``m_axi_arid[0]``, a constant output, driven by its tie cell.
The tie cells of the 63 constant AXI fields stood in the middle of the south edge and their buffers beside them, up to 90 um from the pins.
The placement step now moves each tie cell that drives an output port, and any buffer behind it, to its pin before legalizing.

Global route overflow
---------------------

After the repairs on the global routes, the flow reroutes the changed nets incrementally in a few passes, which left 21 to 27 tracks over the reserve in the middle of the spine.
Global placement now swells cells where routes would fill 90% of a layer, M6 and M7 keep a reserve of 15% in place of a quarter, and six more incremental rounds follow the repairs.
A full route from scratch after the repairs did worse (76 tracks) and was dropped.
Nine tracks stay over the reserve, one each on nine gcell edges, all with free tracks, at the north corners of the staging memories' pin edges and in two gcell columns near the middle of the spine (x = 228 and 255 um, y = 44 to 55 um).

.. list-table::
   :header-rows: 1

   * - run
     - overflow over the reserve (final global route)
     - router violations
   * - memories on their side
     - global route stopped
     - not run
   * - upright, staging pair 40 um apart
     - 2,034 at placement
     - not run
   * - pair 120 um apart, vectors at the outer quarters
     - not read
     - 126 (lane pin row)
   * - straps off the pin row, vectors near the middle
     - not read
     - 2 (clock pins off track)
   * - pins on tracks, placement at 90% routability
     - 21
     - 0
   * - ties at their pins, rerouting rounds
     - 9
     - 0

The lower reserve on M6 and M7 came in together with the clock pins on tracks, so its own effect was not measured.
