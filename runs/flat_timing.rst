Flat timing and clock tree across the hierarchy
===============================================

The sign-off command times each level alone.
At the top, the lanes stand as their timing views, and its clock figures count only the top's own registers.
Two checks of the project therefore time the whole design flat:

* ``make flat-timing`` runs ``scripts/flat_timing.tcl`` at SS and FF in the functional and shift modes.
* ``make clock-tree-flat`` runs ``scripts/clock_tree_flat.tcl`` at SS, TT and FF, and then the SLVT count (``scripts/check_vt_mix.tcl``) on each level's netlist.

Both read the design through ``scripts/flat_design.tcl``.
The lane's netlist is read once and the top's after it, so that linking ``hdr_top`` gives the four copies ``u_lane0`` to ``u_lane3`` the lane's own cells.
The top's SPEF is read as it is, and the lane's SPEF once for each copy with ``read_spef -path``.
The top's SDC for the mode is then read with the tree built, and every clock is propagated.
Each corner and mode is a session of its own on one thread, which takes 3 to 6 minutes and 2.5 GB, so ``make -j4`` runs four of them at once.
A session prints its progress and its summary lines, and ends with PASS or FAIL.
The make targets print the summary lines of every session and fail when one of them failed.

By default the inputs are each level's sign-off output (``layout/final.v`` and ``parasitics/CORNER.spef`` under ``build/signoff/hdr_lane`` and ``build/signoff/hdr_top``).
With ``FLAT_FROM=flow`` they are the flow's own final netlists and SPEF instead, where one extraction serves every corner.
Any of ``FLAT_LANE_NETLIST``, ``FLAT_LANE_SPEF``, ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SDC_func`` and ``FLAT_SDC_shift`` can be set on make's command line, and ``FLAT_BUILD`` moves the reports.
An empty ``FLAT_TOP_SPEF`` leaves the top's wires ideal, which served while the top was being routed.

Settings that differ from a level's own sign-off
------------------------------------------------

Three settings are the flat run's own.

* The top's SDC derates only the top's own memories by 10%. The script gives the lanes' memories the same derate, as the lane's SDC does.
* The port delays count from the mean clock arrival, which the SDC now takes over every register of the hierarchy, lanes included, not over the top's registers alone.
* The sequential Liberty files are read from copies in which the clock gates' clock arcs have no ``when`` condition. OpenSTA passes no edge through a gate whose enable or test enable is held at 1, and the shift mode holds the test enable at 1, so the gated registers would otherwise go untimed.

The clock check takes the late rising arrival at every register and memory clock pin of ``clk``, less the arrival at the ``clk`` pin, so that the port's driving cell is not counted.
The on-chip variation derates are removed first, because they are margins of the timing checks and not part of the tree.
Skew compares late arrivals with late arrivals.
Early arrivals are 9 to 22 ps shorter even without derates, because the kit's Liberty gives each input pin a range of capacitance, and they are printed for reference.
The check also fails when a register clock pin is reached by no clock, or when a memory's clock pin is missing from the sinks.

Results
-------

The figures below are from the lane's sign-off run and the top's later route with its sign-off extraction.
Every session passed.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup
     - worst hold
     - worst setup across a lane edge
     - worst hold across a lane edge
   * - SS, func
     - +23.4 ps
     - +33.0 ps
     - +60.0 ps
     - +83.3 ps
   * - FF, func
     - +265.2 ps
     - +4.4 ps
     - +325.6 ps
     - +32.1 ps
   * - SS, shift
     - +5,261.2 ps
     - +33.0 ps
     - +5,599.5 ps
     - +83.3 ps
   * - FF, shift
     - +5,619.4 ps
     - +4.4 ps
     - +5,780.2 ps
     - +32.1 ps

.. code-block:: text

   flat_timing: SS func setup worst slack 23.4 ps, WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: SS func setup worst path u_lane0/u_unpack.gain[9]$_SDFF_PP0_/QN to u_lane0/u_unpack.product_terms[3][22]$_SDFF_PP0_/D
   flat_timing: SS func setup worst across a lane boundary 60.0 ps, u_lane0/u_pack.head_data[15]$_SDFF_PP0_/QN to u_writeback.u_stage_low.u_ram/wd_in[15]
   flat_timing: FF func hold worst slack 4.4 ps, WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: FF func hold worst path m_axi_rdata[441] to u_read_dist.skid_data[441]$_SDFF_PP0_/D
   flat_timing: FF func PASS

The worst setup path lies inside a lane and has the slack that the lane's own sign-off found (+23.4 ps).
The worst path across a lane edge runs from a lane's packer into the write-back staging memory, at +60.0 ps flat against +55.5 ps at the top's sign-off with the lane's timing view.
Hold at FF is 6.6 ps worse flat than at the top's sign-off (+11.0 ps), on the same AXI read-data input.
That path's input delay counts from the mean clock arrival, which moves about 8 ps earlier when the lanes' registers count, because they are clocked earlier than the spine's.
At FF the late arrivals average 240.0 ps over the spine's registers and 232.0 ps over the whole hierarchy.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
     - mean
     - skew
   * - SS
     - 366.1 ps
     - 426.1 ps
     - 388.5 ps
     - 60.0 ps
   * - TT
     - 272.5 ps
     - 324.5 ps
     - 288.4 ps
     - 52.0 ps
   * - FF
     - 218.0 ps
     - 267.5 ps
     - 232.0 ps
     - 49.6 ps

The insertion delay stays 164 ps inside the 590 ps limit at SS, and the skew 40 ps inside the 100 ps limit.
At every corner the earliest pins are lane registers and the latest is a vector memory in the spine (``u_vectors.u_vec2.u_ram``).
``u_lane1`` is clocked 11 to 19 ps after the other three lanes:

.. code-block:: text

   clock_tree_flat: SS spine memories        6 pins,  397.1 to  426.1 ps, mean  410.7 ps
   clock_tree_flat: SS spine registers    7210 pins,  385.6 to  411.3 ps, mean  396.6 ps
   clock_tree_flat: SS u_lane0 registers   7492 pins,  366.1 to  390.2 ps, mean  377.9 ps
   clock_tree_flat: SS u_lane1 registers   7492 pins,  385.2 to  409.3 ps, mean  397.0 ps
   clock_tree_flat: SS u_lane2 registers   7492 pins,  374.0 to  398.2 ps, mean  385.8 ps
   clock_tree_flat: SS insertion delay 366.1 to 426.1 ps (limit 590), skew 60.0 ps (limit 100)

SLVT cells are 1,808 of the lane's 31,804 (5.7%) and 1,763 of the top's 32,339 (5.5%), against the limit of 32% at each level.

Earlier route of the top
------------------------

On an earlier route of the top the flat check failed at FF in both modes, by 0.7 ps on one endpoint:

.. code-block:: text

   flat_timing: FF func hold WNS -0.7 ps, TNS -0.7 ps, 1 failing endpoints
   flat_timing: FF func FAIL

The path ran from ``m_axi_rdata[56]`` to ``u_read_dist.skid_data[56]``, which the top's own sign-off passed with +24.3 ps.
Its input delay counted from a register in ``u_lane0`` at 212.3 ps, where the top's sign-off had counted from a spine register.
The later route passes flat with +4.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier route
     - later route
   * - verdict
     - FAIL
     - PASS
   * - hold, FF
     - -0.7 ps
     - +4.4 ps
   * - setup across a lane edge, SS
     - +70.2 ps
     - +60.0 ps
   * - insertion delay, SS
     - 369.1 to 431.3 ps
     - 366.1 to 426.1 ps
   * - skew, SS
     - 62.3 ps
     - 60.0 ps

Released lane
-------------

The layouts of the frame-rate fix were timed flat on their sign-off outputs.
The first run failed at FF in both modes:

.. code-block:: text

   flat_timing: FF func hold worst slack -7.1 ps, WNS -7.1 ps, TNS -203.7 ps, 82 failing endpoints
   flat_timing: FF func hold worst path m_axi_rdata[244] to u_read_dist.pin_data[244]$_SDFF_PP0_/D
   flat_timing: FF func FAIL

The top's own sign-off read +9.9 ps on the same inputs.
Flat, the mean arrival that the AXI budgets count from takes in the lanes' registers, which the top's tree now clocks some 45 ps ahead of the spine's at SS (372 against 419 ps), and the spine's input registers lose that share of hold.
The top's layout constraints now keep 25 ps more hold on the core clock's inputs, and every session of the rebuilt top passed:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup
     - worst hold
     - worst setup across a lane edge
     - worst hold across a lane edge
   * - SS, func
     - +41.4 ps
     - +35.9 ps
     - +67.6 ps
     - +74.6 ps
   * - FF, func
     - +272.1 ps
     - +11.5 ps
     - +332.4 ps
     - +29.9 ps
   * - SS, shift
     - +5,278.5 ps
     - +35.9 ps
     - +5,595.8 ps
     - +74.6 ps
   * - FF, shift
     - +5,625.8 ps
     - +11.5 ps
     - +5,787.0 ps
     - +29.9 ps

The worst setup path lies inside a lane, as in the lane's own sign-off (+41.4 ps), and the worst hold at FF lies inside a lane too.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay
     - mean
     - skew
   * - SS
     - 360.1 to 444.4 ps
     - 381.6 ps
     - 84.3 ps
   * - TT
     - 264.3 to 335.8 ps
     - 284.4 ps
     - 71.5 ps
   * - FF
     - 209.5 to 273.9 ps
     - 229.7 ps
     - 64.4 ps

Skew grew from 60 to 84 ps at SS, because the top's tree of this build reaches the spine's registers about 30 ps later than before (405 to 436 ps against 377 to 402 ps), while the lanes' registers stay near 372 ps.
It stays within the limit of 100 ps.
The SLVT share is 8.3% of the lane's cells and 7.3% of the top's.

Checks on bad inputs
--------------------

Each check was seen to fail once.
With the core period cut from 909 to 700 ps in a copy of the functional SDC, the flat timing failed at SS:

.. code-block:: text

   flat_timing: SS func setup worst slack -185.6 ps, WNS -185.6 ps, TNS -738342.5 ps, 9659 failing endpoints
   flat_timing: SS func setup worst across a lane boundary -149.0 ps, u_lane0/u_pack.head_data[15]$_SDFF_PP0_/QN to u_writeback.u_stage_low.u_ram/wd_in[15]
   flat_timing: SS func FAIL

With the skew limit set to 50 ps (``CLOCK_SKEW_LIMIT_PS=50``), the clock check failed at SS and TT and passed at FF:

.. code-block:: text

   clock_tree_flat: SS skew over the limit by 10.0 ps
   clock_tree_flat: SS FAIL
   clock_tree_flat: TT skew over the limit by 2.0 ps
   clock_tree_flat: TT FAIL

Open points
-----------

Flat timing was not run at TT.
Each session reports 189 drivers without parasitics and 4 partly annotated ones.
The 189 drive nothing: unused inputs of the top, unused memory data bits and unused carry outputs of full adders.
Hold on the spine's core-clock inputs depends on which registers the mean clock arrival is taken over, and the layout keeps 25 ps for it.
