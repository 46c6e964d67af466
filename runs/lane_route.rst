Lane routing
============

The lane is routed on M2 to M5 after the clock tree, with setup and hold repaired again on the global routes, and filled with filler and decap cells.
The first complete route left eight spacing violations and an overflowing global route, and changes to the floorplan, the clock tree's rule and placement followed.

First route
-----------

Detailed routing ended with eight M4 spacing violations, every one at a place where two memories of a column meet:

.. list-table::
   :header-rows: 1

   * - place
     - nets
   * - y = 115.10 um, both columns
     - VDD and VSS, the supply bars of ``u_ref_*.u_low`` and ``u_ref_*.u_high``
   * - y = 51.50, 73.10 and 115.10 um, both columns
     - the lowest read data pin of the upper macro against the lower macro

The macro script had stacked each column flush, so the supply bars at the macros' edges came closer than the M4 spacing, and the lowest pin of an upper macro had no way in that kept clear of the macro below.
The stacked macros now stand four M4 tracks (0.19 um) apart, which moves each column 0.58 um further south and keeps the floorplan check's order and edge rules.

The double-width rule on the trunk of the clock tree did not route as asked: the router kept 1,503 um of 59 trunk nets at the least width, since the cuts under wider M4 and M5 wires would have to be as wide as the metal.
The trunk rule now doubles only the spacing, and 25 um are left at the pins.

Global routing left 76 tracks on 71 gcell edges over the adjusted capacity of M2, all of them with free tracks, and its tightest gcell at (70.7, 92.3) um was at 105% of what detailed routing can fill.
These edges lay among the unpacker's gain multipliers in the middle of the lane.
Global placement now swells cells where global routes would fill 90% of a layer, instead of 100%.

Second route
------------

Detailed routing ended with no violation, and the tightest gcell of the global route fell to 99%.
Global routing still left 58 tracks on 54 edges over the adjusted capacity of M2 (none short of real tracks).
They lay in narrow strips at x = 34.8, 39.3, 61.6 and 83.2 um, right under the M3 supply straps, where the vias from the straps down to the M2 rails block M2 tracks on both sides of each rail.
Two tries at the router's settings did not remove them and were taken back: a reserve of 15% on M2 instead of the platform's 25% left 19 tracks over, and a limit of 100 rounds changed nothing, since the router stopped by itself after 25.

The first sign-off of this layout then failed DRC on the same straps, with 28 markers of the maximum upright width of M4 (480 nm), each a strip 46 nm wide and as tall as the core:

.. code-block:: text

   M4.W.2 67.042 1.077 67.088 157.143
   M4.W.2 67.402 1.077 67.448 157.143

The grid had M3 straps lying right under the M5 straps, and joined the two.
Since both run upright, the vias between them met over the whole height, and the M4 between the cuts became one upright strip on a layer that runs across.

Third route
-----------

The grid now has no M3 straps, and each rail meets an M5 strap through a stack of vias, as in the platform's own grid.
The M3 straps had also joined the rails to the M5 straps through rows of vias along their whole length, so the drop rose, and the fourth route halves the pitch of the M5 straps for it (see the sign-off record).
With the strap vias gone from the M2 tracks, global routing ends with no overflow at all, M2 use falls from 25% to 13% and M4 takes the difference, and detailed routing ends with no violation.
Hold is now repaired with 15 ps in hand, for the reasons given in the sign-off record.

.. list-table::
   :header-rows: 1

   * - run
     - overflow over the reserve
     - tightest gcell
     - router violations
     - setup WNS at SS
     - hold WNS at FF
     - area with macros
   * - first route
     - 76 tracks, 71 edges
     - 105%
     - 8
     - +16.5 ps (global routes)
     - +10.3 ps (global routes)
     - 9,504 um2
   * - second route
     - 58 tracks, 54 edges
     - 99%
     - 0
     - +18.0 ps (extracted)
     - +6.2 ps (extracted)
     - 9,492 um2
   * - third route
     - none
     - 99%
     - 0
     - +31.3 ps (extracted)
     - +12.0 ps (extracted)
     - 9,525 um2
   * - fourth route, straps 2.7 um apart
     - none
     - 100%
     - 0
     - +19.9 ps (extracted)
     - +9.1 ps (extracted)
     - 9,541 um2

Overflow in the table of runs counts these tracks over the reserve, for the routed runs.
The slacks of the last three rows were read on the extracted final database with both corners loaded, the hold slack at FF including the 8 ps uncertainty.
Sign-off's own figures follow in the sign-off record.
