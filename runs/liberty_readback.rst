Liberty read-back of the hand-off views
=======================================

``make handoff`` writes each level's timing view at SS, TT and FF from the signed-off database, the sign-off run's extraction of that corner and the level's layout constraints without port drivers.
``make liberty-readback`` then holds each view to full timing of the routed netlist that sign-off judged, with the same extraction and constraints, in ``scripts/liberty_readback.tcl``.
The view is read inside a netlist that has the level's own ports and nothing else, so it is timed exactly as a parent times it.
Both sides propagate the clocks from their ports, with no source latency, no port driver, no on-chip variation, a port delay of zero and the constraints' 4 fF on every output.
The view leaves on-chip variation to the level that reads it, which applies its own derates to the view's arcs.

For every port and clock each side gives four figures: the late and the early clock-to-output delay, the setup constraint (data delay less clock latency plus the register's setup time) and the hold constraint (clock latency less the early data delay plus the hold time).
``scripts/liberty_readback.py`` prints the worst arc of each kind from both sides and, for every port, how far the view errs on the safe side.
It fails when a view is optimistic by more than 2 ps on any port, when an arc stands on one side only, when a report line does not parse, and when a report is missing.
The 2 ps lie well above the largest optimism found (0.4 ps) and well below the smallest hold slack at FF of either level (12.8 ps in the clean run).

The first run was on the layouts of the lane's fourth sign-off run and the top's last one (``runs/lane_signoff.rst``, ``runs/top_signoff.rst``), and the run below is the one of the clean sign-off run of commit ``c91333e`` (``runs/clean_run.rst``).
Its twelve sessions, one for each level, corner and side, took about 20 s in the layout tool.

Results
-------

Every view passed:

.. code-block:: text

   hdr_top   SS     setup (clk)                          102.2 m_axi_rvalid              66.1 m_axi_rvalid              +36.1
   hdr_top   SS     clock to output, late        766    -0.4 scan_out[29]             1.4 ahb_hrdata[22]
   liberty_readback: PASS

.. list-table:: Worst arcs, view against the routed layout, clean run (ps)
   :header-rows: 1

   * - level, corner
     - clock to output, view
     - clock to output, layout
     - difference
     - setup, view
     - setup, layout
     - difference
   * - lane, SS
     - 476.4
     - 475.9
     - +0.5
     - 200.2
     - 183.5
     - +16.7
   * - lane, TT
     - 330.1
     - 329.7
     - +0.4
     - 127.4
     - 115.4
     - +12.0
   * - lane, FF
     - 251.0
     - 251.0
     - +0.0
     - 86.1
     - 76.3
     - +9.8
   * - top, SS, ``clk``
     - 727.6
     - 726.9
     - +0.7
     - 102.2
     - 66.1
     - +36.1
   * - top, SS, ``hclk``
     - 837.9
     - 837.1
     - +0.8
     - 320.4
     - 293.1
     - +27.4
   * - top, TT, ``clk``
     - 522.1
     - 521.9
     - +0.2
     - 44.1
     - 20.9
     - +23.2
   * - top, TT, ``hclk``
     - 577.2
     - 576.8
     - +0.4
     - 196.7
     - 177.6
     - +19.0
   * - top, FF, ``clk``
     - 408.8
     - 408.4
     - +0.4
     - 24.0
     - 3.4
     - +20.5
   * - top, FF, ``hclk``
     - 435.0
     - 434.6
     - +0.4
     - 132.9
     - 118.2
     - +14.7

The lane's worst clock-to-output is a scan output, and its worst setup ``out_ready`` or ``in_valid``.
The top's are ``m_axi_awaddr``, a scan output and ``ahb_hrdata`` for clock-to-output, and ``m_axi_rvalid`` and ``ahb_hresetn`` for setup.

Over every port, the views' clock-to-output delays are at most 0.4 ps optimistic and at most 1.4 ps pessimistic, late or early.
The setup and hold constraints are pessimistic on every port, by 8.1 to 25.9 ps in the lane and 5.0 to 36.1 ps in the top, the most at SS.
They cost the reader margin but hide no miss: timed by its view, ``m_axi_rvalid`` of the top has 36.1 ps less setup slack at SS than the layout has.
The cause lies inside the layout tool's model writer and was not traced further.
On the first layouts the figures were alike: at most 0.3 ps optimistic, and pessimistic by 8 to 24 ps in the lane and 5 to 41 ps in the top.

Timed in OpenSTA
----------------

Sign-off times with OpenSTA inside OpenROAD, so the same sessions were also run there on the first layouts (``READBACK_TIMER=sta``, 4.6 minutes for each of the top's full timing sessions).
OpenSTA reads every view to the same figures as the layout tool, to 0.0 ps.
Its full timing of the routed netlists differs from the layout tool's on single ports, by up to 18 ps on the lane's hold constraints at SS and 17 ps on the early clock-to-output of some of the top's AXI address outputs, from different delays of a few cells (an ``AO32x1`` arc reads 41.5 ps in the layout tool and 58.4 ps in OpenSTA).
Every view passed there too, with at most 0.2 ps of optimism, and constraints pessimistic by 8 to 35 ps in the lane and 5 to 48 ps in the top.

OpenSTA's own model writer, run on the lane at SS in the same session as full timing, gives a view that this read-back matches to 0.0 ps on every setup and hold constraint and within 2.0 ps on the late clock-to-output.
Its early clock-to-output reads 14 to 29 ps late, because that writer keeps late delays only.
The read-back therefore measures what a view means to its reader.

Clock insertion in the views
----------------------------

The views carry each clock's insertion from its pin to the level's registers as clock tree path arcs, which the read-back does not compare.
For a rising clock edge at zero input transition they give:

.. list-table:: Clock tree path arcs of the hand-off views (ps, earliest to latest)
   :header-rows: 1

   * - clock pin
     - SS
     - TT
     - FF
   * - ``hdr_lane`` ``clk``
     - 188.9 to 243.8
     - 138.2 to 180.8
     - 109.8 to 145.7
   * - ``hdr_top`` ``clk``
     - 331.9 to 433.4
     - 244.9 to 329.0
     - 195.9 to 269.1
   * - ``hdr_top`` ``ahb_hclk``
     - 137.3 to 158.1
     - 102.6 to 118.1
     - 83.1 to 97.7

Views the top was signed off with
---------------------------------

The top's flow and sign-off read the lane views of ``make lane-final``, written from the flow's own extraction.
Read back in OpenSTA against the sign-off's extraction, they fail the 2 ps limit on the early clock-to-output:

.. code-block:: text

   liberty_readback: hdr_lane SS: the view's clock to output, early is optimistic by 6.1 ps at in_ready, more than 2.0 ps
   liberty_readback: hdr_lane TT: the view's clock to output, early is optimistic by 3.5 ps at in_ready, more than 2.0 ps
   liberty_readback: hdr_lane FF: the view's clock to output, early is optimistic by 2.2 ps at in_ready, more than 2.0 ps

The flow's extraction gives the lane's output nets more delay than the sign-off's, so those views are 0.5 to 6.1 ps late on every output.
The top's sign-off had 12.1 ps of hold at FF on those views, and flat timing, which reads the lane's netlist with the sign-off's extraction, 11.5 ps (``runs/flat_timing.rst``), so the 2.2 ps at FF are covered.
The hand-off views are written from the sign-off's extraction and pass.

Bad inputs
----------

The slow lane view offered as the fast one fails:

.. code-block:: text

   hdr_lane  FF     clock to output, late (clk)          427.1 in_ready                 226.2 in_ready                 +200.9
   liberty_readback: hdr_lane FF: the view's clock to output, early is optimistic by 187.0 ps at in_ready, more than 2.0 ps
   liberty_readback: hdr_lane FF: the view's setup is optimistic by 13.1 ps at cfg_gain[12], more than 2.0 ps
   liberty_readback: FAIL

A report with a comma in a figure, and a missing report, fail too:

.. code-block:: text

   liberty_readback: unparsed line 780 of .../hdr_lane_typical_view.txt: 'setup in_valid clk 12,5'
   liberty_readback: missing input .../hdr_top_fast_layout.txt
   liberty_readback: FAIL

The top's views were also written from its functional constraints with the port drivers left in.
They came out byte for byte the same as those without, so the layout tool leaves the drivers out of a model by itself, and the 25 ps that a driver adds to every arc cannot be shown here.
The views are still written without drivers.

Not compared
------------

* Only one point of each table is read: zero transition at every input and the 4 fF load. The slopes of the tables, the output transitions and the pin capacitances are not compared.
* Minimum pulse width, minimum period and the clock tree path arcs.
* The shift mode. The views are written from the layout constraints, in which the scan controls are free and timed at the core clock.
* Path exceptions. The layout tool leaves exceptions with ``-through`` or ``-to`` out of the top's view and says so, so the view has, for example, a setup arc from ``ahb_hresetn`` to ``clk`` that the top's constraints bound with ``set_max_delay``. Both sides of the read-back read the same constraints, so a reader without those exceptions is not judged.
* The kit's extraction rules have one corner, so the SPEF files of SS, TT and FF are the same and the corners differ only in their cells. Full timing leaves 19 drivers of the lane and 117 of the top without parasitics, all of them tie cells and outputs that drive nothing.
* The memories have typical views only, so every arc through them is an estimate at SS and FF.
