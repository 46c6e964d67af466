Static drop of the top
======================

The sign-off check of the top's static drop gives each lane its own run's power and draws it at the middle of each of the lane's supply pins, the M5 straps that run the lane's whole height.
All of a lane's current then enters the top's grid on one row across the lane, and the check reads 3.24% on VDD and 2.13% on VSS against the top's 1.4%.
The lane's cells draw that current all along the straps, so the item stands in ``signoff/pending`` as a fault of the command, and ``make top-ir-spread`` stands in for it.

Method
------

``make top-ir-spread`` solves the routed top in OpenROAD once for each length in ``IR_PIECES``: whole pins, 5.4, 2.7 and 1.35 um.
Each run reads a copy of the lane's LEF whose supply pins ``scripts/split_supply_pins.py`` cuts into pieces of that length, so that the solver draws the lane's current at the middle of every piece.
Everything else follows the sign-off check:

* Each cell and memory of the top draws its power in the top's sign-off workload (``power/instances.tsv`` of the top's run), and each lane draws its own sign-off run's power (55.0 mW).
* The layers take the platform's resistances, with M8 and M9 at M7's sheet resistance.
* Each rail is fed at the bump points of ``signoff/hdr_top.power.toml`` at 0.7 V.

The run of the shortest pieces reads the other runs' reports and judges each rail by the rules below.
You can set each bound on make's command line, and a changed bound reruns only that run.

.. list-table::
   :header-rows: 1

   * - rule
     - bound
     - make variable
   * - drop of the top at the shortest pieces
     - at most 1.4%
     - ``IR_LIMIT_PCT``
   * - change of that drop from the length before
     - at most 5% of the drop
     - ``IR_SETTLED_PCT``
   * - drop of the top plus the lane's own drop, from the lane's sign-off run (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``)
     - at most 2.0%
     - ``IR_TOTAL_LIMIT_PCT``
   * - instance list against the layout
     - every listed instance placed, every cell with a signal pin listed
     -

A change beyond 5% means that the pieces are still too long, and you should add a shorter length to ``IR_PIECES``.
The target fails when a rule fails, when an input is missing and when it can't read a figure.
A run takes about two minutes, and the four take nine.

Convergence
-----------

The table below is the output of ``make top-ir-spread`` on the previous layout of the top, the one of the run on the released lane in the top's sign-off record, with the lane's latest sign-off run.

.. list-table::
   :header-rows: 1

   * - lane supply pins
     - VDD
     - VSS
     - worst VDD at (um)
     - worst VSS at (um)
     - worst at a lane, VDD and VSS
   * - whole
     - 3.237% (22.66 mV)
     - 2.098% (14.69 mV)
     - u_lane0 (60.9, 137.4)
     - u_lane0 (60.6, 137.4)
     - 22.66 and 14.69 mV
   * - 5.4 um pieces
     - 0.846% (5.92 mV)
     - 0.461% (3.23 mV)
     - hold6748 (231.2, 1.35)
     - u_vectors.u_vec2.u_ram (342.9, 25.1)
     - 2.32 and 1.50 mV
   * - 2.7 um pieces
     - 0.846% (5.92 mV)
     - 0.461% (3.23 mV)
     - hold6748 (231.2, 1.35)
     - u_vectors.u_vec2.u_ram (342.9, 25.1)
     - 2.03 and 1.51 mV
   * - 1.35 um pieces
     - 0.846% (5.92 mV)
     - 0.461% (3.23 mV)
     - hold6748 (231.2, 1.35)
     - u_vectors.u_vec2.u_ram (342.9, 25.1)
     - 1.79 and 1.30 mV

With whole pins the run reproduces the sign-off figure on VDD.
On VSS it reads 2.10% against sign-off's 2.13%, because sign-off adds some 15 mW to the memories that the workload's instance list does not hold.
From 5.4 um on, the worst points of both rails lie in the spine, and the top's figures change by 0.1% at most.
Only the drop at the lanes' own pins still falls as the pieces get shorter, and it stays below the spine's.
A run with ``IR_PIECES="whole 5.4 2.7 1.35 0.675"`` left the spine's figures as they were and moved the lanes' by 2% (1.75 and 1.28 mV), so 1.35 um is the default.

Worst points
------------

On VDD the worst points were the first row of the spine, among the hold buffers of the AXI inputs (x = 205 to 245 um), where the drop rose from 3.3 mV at y = 5.4 um to 5.9 mV at y = 1.35 um.
The spine's grid was thin there.
The first VDD strap on M6 lay 4.5 um into the core (y = 5.57 um), while the first VSS strap lies at 2.87 um, and the M7 straps of VDD ended at the M8 strap at y = 5.28 um.
The rows below drew their current up the M5 straps (0.12 um wide) from one side, over about 4 um at the highest cell density of the spine.

``flow/hdr_top/pdn.tcl`` now adds one VDD strap on M6 over the first rows of the core (y = 1.33 to 1.62 um, the full width), which the M5 and M7 straps of VDD meet with vias, so that the M7 straps reach down to it.

On VSS the worst points are the vector memories (3.23 mV at ``u_vec2``, 3.17 mV at ``u_vec0``).
Each draws 3.1 mW by its typical view, and its current enters the one or two M5 straps that cross its 8.4 um width.
That is the memories' own hook-up rather than a gap in the grid, and 0.46% is well inside the top's share, so it was left as it is.
After the change the VDD worst point moves to the same memory (4.24 mV).

Grid before and after
---------------------

The grid was judged on four layouts, each with ``make top-ir-spread`` at its own ``BUILD``:

* The previous layout.
* The same layout with the new grid's special nets put in place of the old. No flow made it, and it serves only to show the strap's effect on the same placement and power list.
* A rebuild with ``make top-final LANE_VIEWS=final`` in a copy of the build, from the floorplan on, with the previous layout's netlist and with its own power list from ``signoff run --only power,ir`` on it.
* The top rebuilt from synthesis with the new grid, with the power list of its sign-off run (``signoff run signoff/hdr_top.toml``).

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - VDD in the first rows
     - VDD worst at
   * - previous
     - 0.846% (5.92 mV)
     - 0.461% (3.23 mV)
     - 5.92 mV
     - hold6748, first row
   * - previous placement, new grid
     - 0.606% (4.24 mV)
     - 0.461% (3.23 mV)
     - 4.18 mV
     - ``u_vec2``
   * - rebuilt from the floorplan
     - 0.605% (4.24 mV)
     - 0.469% (3.28 mV)
     - 4.02 mV
     - ``u_vec2``
   * - rebuilt from synthesis
     - 0.604% (4.23 mV)
     - 0.461% (3.22 mV)
     - 3.88 mV
     - ``u_vec2``

The drop in the first rows fell by 1.7 mV on the same placement and by about 2 mV on the rebuilt tops.
What remains there is the drop in the rails and via stacks of the rows that hold the port buffers, which the strap now covers.

.. list-table:: Drop of both levels (1.35 um pieces)
   :header-rows: 1

   * - layout
     - rail
     - top
     - lane
     - total, at most 2.0%
   * - previous
     - VDD
     - 0.846%
     - 0.202%
     - 1.048% (7.33 mV)
   * - previous
     - VSS
     - 0.461%
     - 0.194%
     - 0.655% (4.58 mV)
   * - rebuilt from the floorplan
     - VDD
     - 0.605%
     - 0.202%
     - 0.807% (5.65 mV)
   * - rebuilt from the floorplan
     - VSS
     - 0.469%
     - 0.194%
     - 0.663% (4.64 mV)
   * - rebuilt from synthesis
     - VDD
     - 0.604%
     - 0.202%
     - 0.806% (5.64 mV)
   * - rebuilt from synthesis
     - VSS
     - 0.461%
     - 0.194%
     - 0.655% (4.58 mV)

The top rebuilt from the floorplan routes with no violation, and its global routes end 13 edges over the reserve by 14 tracks (16 by 16 before).
Sign-off's grid check passes on it (7 of 7 items).
The flow's own final report reads setup +515.0 ps and hold +22.4 ps at SS, and hold +6.2 ps at FF, against +488.6, +41.3 and +15.9 ps on the previous layout.
Placement and the clock tree were run afresh, so that difference is not the strap's alone.
The top rebuilt from synthesis passed sign-off's grid, routing, DRC, LVS and slack checks (setup +39.0 ps at SS, hold +12.5 ps at FF), and its ir check read 3.24% and 2.13%, because it still draws each lane's current on one row.

The first solve of the top rebuilt from the floorplan reused the previous layout's instance list.
47,842 listed instances were not in the new layout (1.54 mW, nearly all filler and decap cells under new names), and 2,534 of its cells with signal pins got no power from the list.
Buffer names then fell on other cells, and a clock buffer's power placed at the east end of a row between ``u_vec1`` and the high staging memory read 4.4 mV on VDD and 4.2 mV on VSS.
Those figures are not used, and the script now fails on such a list.
That row segment reaches an M5 strap only on its west side, since the strap at x = 168.9 um lies 0.3 um past its end, and a strong cell placed there will show it.

Release run
-----------

In the clean sign-off run of commit ``c91333e`` (``runs/clean_run.rst``) the stand-in passed with these figures:

.. code-block:: text

   top_ir_spread: whole pins       3.237% (22.66 mV)  2.098% (14.69 mV)  (60.930, 137.430)  (60.570, 137.427)
   top_ir_spread: 5.4 um pieces    0.667% (4.67 mV)   0.681% (4.77 mV)   (167.778, 12.690)  (167.778, 12.960)
   top_ir_spread: 1.35 um pieces   0.667% (4.67 mV)   0.681% (4.77 mV)   (167.778, 12.690)  (167.778, 12.960)
   top_ir_spread: VDD total drop 0.667% top + 0.202% lane = 0.869% (6.08 mV), limit 2.0%, PASS
   top_ir_spread: VSS total drop 0.681% top + 0.194% lane = 0.875% (6.13 mV), limit 2.0%, PASS

The worst point of both rails now lies at x = 167.8 um, in the row segment between ``u_vec1`` and the high staging memory that reaches an M5 strap only on its west side (see above).
The placement of that run put more current there than the layouts above, and the top's VSS drop rose from 0.46% to 0.68%.
It stays within the top's 1.4% and the 2% in all, and the segment stands as a listed weakness of the grid: a strap over its east end would cure it.

Failing inputs
--------------

With a tight limit (``make top-ir-spread IR_LIMIT_PCT=0.5``) the judging run reran alone and the target exited with an error:

.. code-block:: text

   top_ir_spread: VDD top drop 0.846% (5.92 mV), limit 0.5%, FAIL
   top_ir_spread: VSS top drop 0.461% (3.23 mV), limit 0.5%, PASS
   top_ir_spread: FAIL
   make: *** [Makefile:671: top-ir-spread] Error 1

With ``IR_SIGNOFF`` set to a folder without the sign-off output, make stopped before any solve:

.. code-block:: text

   make: *** No rule to make target '.../hdr_lane/ir/VDD.voltage.csv', needed by '.../1.35/report.txt'.  Stop.

Not checked
-----------

The sign-off run on the rebuild from the floorplan found no finished lane run and gave the lanes no power (46.0 mW in all), so its pass of the ir check says nothing, and that layout's timing, DRC and LVS were not signed off.
The memories have typical views only, so their power and every drop here are estimates.
Current density is not judged.
The lane's share is the lane's own sign-off figure, which feeds the lane at its whole pins.
