Lane clock tree
===============

The lane's tree is built from the placed database with the clock wires estimated on M5, where the tree is routed, and the eight macro clock pins taken off the clock net.
After the tree, each macro pin gets a buffer of its own beside it, driven from the same net as the nearest leaf buffer, and the trunk nets above the leaves get a rule of double spacing.
The constraints are then read again against the built tree, so that the port budgets count from the mean arrival, and setup and hold are repaired at the slow and the fast corner.

Buffer flavour
--------------

The tree was first built three times on the same placement, with nothing else changed, to choose the buffers.
The figures are at SS with estimated wires, before the macro pins were hung on the tree.

.. list-table::
   :header-rows: 1

   * - tree buffers
     - buffers
     - latency (min, mean, max)
     - spread
     - worst clock-pin slew
   * - RVT
     - 382
     - 271, 282, 294 ps
     - 22 ps
     - 45 ps
   * - LVT
     - 300
     - 218, 225, 235 ps
     - 17 ps
     - 45 ps
   * - SLVT
     - 315
     - 185, 190, 198 ps
     - 13 ps
     - 45 ps

RVT left the lane 30 ps over the 250 ps that the specification's clock budget gives it, which the top's 300 ps would have had to absorb.
LVT meets the budget with 25 ps in hand for routing, and its leakage is well below that of SLVT, so the tree uses LVT buffers.
A looser slew aim (55 ps on RVT) saved only 18 ps of latency and doubled the spread, so the aim stays at the libraries' 37.5 ps.

Scan enable at the core clock
-----------------------------

The first repair after the tree read the layout constraints with ``scan_en`` and ``test_mode`` free, so that the shift paths get hold repair.
It then also timed the setup of ``scan_en`` into every scan flop at 0.909 ns:

.. code-block:: text

   WNS -607.7 ps, TNS -865,467 ps, 5,780 failing endpoints, worst u_unpack.quad_sum[2][25]/SE

The repair closed it by changing the threshold of 6,283 cells, nearly all flops.
This setup is never a real requirement: the enable is held low in the functional mode and changes only at the 10 ns of the shift clock.
The layout constraints now put a setup false path on both scan controls and keep their hold.
Setup at the tree then began with one endpoint at -5 ps, and the repair changed no flop's threshold for the enable.

Macro clock pins
----------------

The first attachment listed the leaf buffers while it was adding the macros' own, so a macro could be hung beside another macro's buffer, two stages down.
The leaves are now listed once before any pin is hung.
Each macro's buffer is a copy of its leaf, placed 2.5 um in from the pin.

Result
------

.. list-table:: Final layout, extracted, as the flow reads it
   :header-rows: 1

   * - corner
     - registers (min, mean, max)
     - macro clock pins
     - spread with macros
     - worst clock-pin slew
   * - slow
     - 204.4, 215.1, 227.8 ps
     - 222.1 to 230.5 ps
     - 26.1 ps
     - 47.3 ps
   * - typical
     - 150.5, 157.8, 166.8 ps
     - 162.0 to 171.3 ps
     - 20.8 ps
     - 33.3 ps
   * - fast
     - 118.3, 125.7, 134.8 ps
     - 128.2 to 138.3 ps
     - 20.0 ps
     - 28.4 ps

Sign-off reads the same layout at 213.5 ps of mean insertion delay at SS, 22.7 ps of skew and at most 33.0 ps of clock-pin slew at the typical corner.
The lane's own insertion delay is thus some 35 ps under the budget of about 250 ps, the skew between any two clock pins, macros included, is well under 100 ps, and the slew is half the kit's 60 ps.
The macros arrive 7 to 15 ps after the registers' mean, because each macro buffer drives a 25 fF clock pin, which helps the 50 ps hold of the memories' inputs.
The tree holds 315 LVT buffers and the eight macro buffers, and 121 trunk nets carry the double spacing.

Hold is repaired with 15 ps in hand at both corners (10 ps in the first layouts, see the sign-off record).
Most of the hold buffers (2,267 after the tree, 540 more after global routing) sit on scan paths, where each flop's QN feeds the next one's SI directly and the skew between neighbours is larger than the scan flop's hold time at FF.
The 16 chains were traced again on the routed DEF: all 7,492 scan flops are on them, at most 469 a chain, and ``scan_en`` reaches the flops through a buffer tree of four levels.
