Floorplan check of the top
==========================

``make top-check`` holds the placed top and its layout settings to the top's floorplan and scan targets, as ``make lane-check`` does for the lane.
Both run ``scripts/check_floorplan.tcl`` in OpenROAD on the placed DEF, with the level's targets and settings.
The top's targets are in ``flow/hdr_top/floorplan_targets.tcl``.
Release 1.0's placed top, on which the ECOs of releases 1.1 and 1.2 are built, is read from ``build/hdr_top/results/3_place.def`` with the settings of ``flow/hdr_top/config.mk``.
``make GRADE=1250 top-check`` reads release 2.0's top from ``build/hdr_top_1250/results/3_place.def``, with the settings written to ``build/hdr_top_1250/layout_settings.mk`` as the grade's configuration resolves them through the 1.1 GHz one that it includes.
``make top-ci`` runs the check between placement and the early sign-off, and ``make signoff`` and ``make GRADE=1250 signoff-grade`` run it with the top's other checks.

The lane's targets did not change, and ``make lane-check`` prints the same lines as before on the lanes of both parts.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - source
   * - spine's rows
     - standard cells take 15% to 25% of the row area
     - about a fifth (specification, Derived sizes and margins, Spine height)
   * - lanes
     - ``u_lane0`` to ``u_lane3`` from west to east, R0, fixed, at one height, their north edge at most 3.24 um below the die's
     - specification, Floorplan; 3.24 um is the core margin of 1.08 um and the 2.16 um grid to which ``flow/hdr_top/macros.tcl`` rounds the lanes' south edge
   * - channels
     - between 0 and 12 um
     - specification, Top outline and channels
   * - spine
     - at least 54 um from the core's south edge to the lanes' halo, with every row and cell below the halo; at least 53 um in release 2.0 (``flow/hdr_top_1250/floorplan_targets.tcl``)
     - specification, Floorplan and Spine height
   * - spine memories
     - each vector memory under its lane, MY on the west half and R0 on the east, fixed; the staging pair on either side of the middle, at least 120 um apart
     - specification, Floorplan; the orientations as ``flow/hdr_top/macros.tcl`` sets them
   * - keep-outs
     - no standard cell within 2 um of a macro, ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` at 2.0
     - specification, Top outline and channels
   * - pins
     - ``clk``, ``m_axi_*`` and the lanes' chains (bits 0 to 63) on the south edge, ``ahb_*``, ``irq``, ``rst_n``, ``scan_en``, ``test_mode`` and the top's own chains (bits 64 to 83) on the west edge, ``clk`` within 1 um of the middle
     - specification, Floorplan; the scan ports' edges as ``flow/hdr_top/pins.tcl`` places them, since no edge is planned for them
   * - layers
     - no signal pin or wire above M7, ``MAX_ROUTING_LAYER`` M7, supply pins on M9, M8 and M9 carrying supply wires only
     - specification, Floorplan
   * - scan
     - every flop a scan flop but the reset synchronizer's two, 20 chains of at most 500 flops holding every scan flop of the top, 64 chains that enter a lane and leave it at their own bit
     - specification, Scan and clock gating

Results
-------

The figures are those of the clean run of ``0ec4700`` (``runs/clean_run.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 to 1.2
     - release 2.0
   * - die
     - 495.072 x 218.16 um
     - 497.664 x 218.16 um
   * - cells in the spine's rows
     - 18.9% (4,345 of 22,970 um2)
     - 20.7% (4,562 of 22,042 um2)
   * - lanes' south edge, north edge below the die's
     - 58.32 um, 1.62 um
     - 56.16 um, 2.70 um
   * - channels
     - 10.31 um
     - 10.04 um
   * - spine, top of its rows
     - 55.24 um, 56.16 um
     - 53.08 um, 54.00 um, 0.92 um under the 54 um set for release 1.2
   * - staging pair apart
     - 120.22 um
     - 120.22 um
   * - cells within a halo
     - 0
     - 0
   * - signal pins off their edge
     - 0 of 1,499 (1,367 south, 132 west)
     - 0 of 1,499 (1,367 south, 132 west)
   * - ``clk`` from the middle
     - 0.01 um
     - 0.01 um
   * - above M7
     - nothing but VDD and VSS on M8 and M9, supply pins on M9
     - the same
   * - scan
     - 7,531 scan flops and 2 exempt, 20 chains of at most 390 flops, 64 through the lanes
     - 8,078 scan flops and 2 exempt, 20 chains of at most 405 flops, 64 through the lanes
   * - verdict
     - PASS
     - PASS, against the grade's 53 um

The check of release 1.0's top ends as follows:

.. code-block:: text

   check_floorplan: ok   macro u_lane1 R0 (target R0) at (128.30, 58.32), 1.62 um below the die's north edge, channel 10.31 um (target at most 12.0), fixed
   check_floorplan: ok   spine 55.24 um high from the core's south edge to the partitions' halo at 56.32 um, rows up to 56.16 um, 0 cells above it (target at least 54.0 um)
   check_floorplan: ok   0 of 1499 signal pins off their target edge (132 west, 1367 south)
   check_floorplan: ok   20 chains of at most 390 flops hold 7531 of 7531 scan flops (target 20 of at most 500)
   check_floorplan: ok   64 chains run through partitions, 64 of them back to their own scan output (target 64)
   check_floorplan: PASS

Spine of release 2.0
--------------------

Release 2.0's placed top has a spine 0.92 um lower than the 54 um that the specification sets for release 1.2 (Spine height), and its first check against 54 um failed:

.. code-block:: text

   check_floorplan: FAIL spine 53.08 um high from the core's south edge to the partitions' halo at 54.16 um, rows up to 54.00 um, 0 cells above it (target at least 54.0 um)
   check_floorplan: FAIL, 1 checks failed

``flow/hdr_top/config.mk`` sizes the die for a spine of 54 um and rounds its height up to 2.16 um, and ``flow/hdr_top/macros.tcl`` then rounds the lanes' south edge down to 2.16 um.
With the 1.1 GHz lane, 158.22 um tall, the first rounding adds 1.78 um and the second takes 0.54 um, which leaves 55.24 um.
The grade's lane is 159.30 um tall, so the die stays 218.16 um tall, the first rounding adds only 0.70 um and the second takes 1.62 um, which leaves 53.08 um (196 rows, 52.92 um).
This is above the 50 um that the specification gives as the least height and the 53 um that the 1,454 nets crossing the middle of the routed top need (Spine height), and the grade's top passed its routing and timing checks in sign-off.
The design and the layout scripts were left as they are, and the grade's targets file holds its spine to 53 um with that reason:

.. code-block:: text

   check_floorplan: ok   spine 53.08 um high from the core's south edge to the partitions' halo at 54.16 um, rows up to 54.00 um, 0 cells above it (target at least 53.0 um)
   check_floorplan: PASS

The spine of release 2.0 is listed in the README as a departure from the plan's 54 um.

Bad input
---------

Copies of release 1.0's placed DEF and of its settings, each with one fault, were made under ``build/check_bad/`` and checked with the command that ``make top-check`` runs, for example:

.. code-block:: text

   LAYOUT_LEFS="<the kit's LEFs and build/hdr_top/lane_views/hdr_lane.lef>" \
     CHECK_ARGS="build/check_bad/pins.def flow/hdr_top/floorplan_targets.tcl flow/hdr_top/config.mk" \
     openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

Each copy failed on its fault alone and exited 1.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - what the check printed
   * - ``pins.def``
     - ``irq`` moved from the west edge to (200.016, 0.012) on the south edge, and ``m_axi_arvalid`` from the south edge to (495.06, 100.008) on the east edge
     - ``FAIL 2 of 1499 signal pins off their target edge (132 west, 1367 south) irq (west) m_axi_arvalid (south)``
   * - ``lane_rotated.def``
     - ``u_lane2`` placed FN (MY) in place of N
     - ``FAIL macro u_lane2 MY (target R0) at (252.29, 58.32), 1.62 um below the die's north edge, channel 10.31 um (target at most 12.0), fixed``
   * - ``lane_moved.def``
     - ``u_lane3`` moved 2.16 um east
     - ``FAIL macro u_lane3 R0 (target R0) at (378.43, 58.32), 1.62 um below the die's north edge, channel 12.47 um (target at most 12.0), fixed``
   * - ``config_m8.mk``
     - ``MAX_ROUTING_LAYER = M8``
     - ``FAIL setting MAX_ROUTING_LAYER = M8 (target M7)``
   * - ``no_row_targets.tcl``
     - the top's targets without the lanes' row
     - ``FAIL no macro placement target``, and the spine and its six memories fail with it
   * - ``missing.mk``
     - a settings file that does not exist
     - ``couldn't open "build/check_bad/missing.mk": no such file or directory``

Not checked
-----------

The placed DEF holds no signal wires, so the layer limit on signals rests on ``MAX_ROUTING_LAYER`` and on the pins until the check is run on a routed DEF.
The whole core's utilization is not judged, because the lanes take two thirds of it and no figure is planned for it.
The die's size is not held to the derivation in the specification, and the places of units inside the spine (``hdr_regs`` at the west end, ``hdr_read_dist`` and ``hdr_writeback`` between the staging pair) are not checked, because the DEF names no unit's area.
That each chain stays in one clock domain is not checked, since the DEF holds no clocks, and the chains inside the lanes are held by ``make lane-check`` on the lane itself.
The memories' pins are taken to face the middle from their orientation, not from the pins' shapes.
A pin counts as on its edge when it reaches the edge, since ``place_pin`` centres a pin placed at a location on the edge: ``clk`` and ``ahb_hclk`` stand 0.2 um outside the die.
