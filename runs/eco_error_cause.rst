Release 1.1 ECO: error cause register
=====================================

Release 1.1 adds ``ERROR_CAUSE`` to the routed top of release 1.0 by a functional ECO.
The start database is release 1.0's routed top (``build/hdr_top/results/6_final.odb``), which the frozen RTL and scripts still build.
``eco/error_cause_rtl.patch`` changes a copy of the RTL, which is synthesized with the release's settings.
``scripts/eco_patch.py`` writes the patch as cells and connections, and ``flow/hdr_top/eco_error_cause.tcl`` applies it to the routed database (``make eco-route``, ``make eco-final``).
The figures below come from the clean sign-off run of commit ``dc20d37`` (``runs/clean_run.rst``), and a development run on the same machine gave the same.

Patch
-----

Every register of the resynthesized netlist that the start database lacks is new: 32 of them.
Each new register's fan-in cone is copied from the new netlist back to registers and ports of the start database, matched by register name, so that no start cell changes.
Two changes to start logic are mapped by hand in the script, because a copied cone can't express them without leaving the old cone dead.
The read data of word 0x019 joins the old read mux ahead of the eight ``ahb_hrdata`` port buffers, since the old mux reads zero there.
The acknowledge that the old launch logic reads from ``u_error_ack_sync`` moves to a new net that also stays high while the re-arm count runs.

.. code-block:: text

   eco_patch: 32 new registers, 7533 kept
   eco_patch: 133 logic cells copied from the new netlist, 56 leaves on start nets
   eco_patch: 189 cells (32 registers, 157 logic), 189 new nets, 10 start pins moved

.. list-table:: Cells added, by kind
   :header-rows: 1

   * - kind
     - cells
     - where
   * - scan flops (``SDFHx1``)
     - 32
     - 7 ``cause_held``, 7 ``cause_launch`` and 4 ``rearm_count`` by ``u_cfg_cdc``, 5 flags by ``u_read_dist``, 1 by ``u_writeback``, 8 ``error_cause`` by ``u_regs``
   * - logic of the cones
     - 133
     - by their drivers, mostly in ``u_cfg_cdc`` and ``u_regs``
   * - read data join and select
     - 20
     - by the ``ahb_hrdata`` port buffers and the address registers
   * - acknowledge hold (``AND5x1``)
     - 1
     - by ``u_error_ack_sync``
   * - port buffers of the new logic
     - 3
     - at ``m_axi_bresp[1:0]`` and ``m_axi_bvalid``
   * - repair buffers
     - 22
     - on new nets only
   * - in all
     - 211
     - against the ECO's goal of 250

.. image:: ../doc/images/hdr_top_eco.png
   :width: 900
   :alt: the two halves of the spine with the ECO's registers in red, their logic in yellow and the repair buffers in cyan

Placement, scan and clock
-------------------------

Each new cell is placed at the mean of its drivers, so that paths from ports and registers stay short, and what a new register drives has a whole cycle.
It then goes into the nearest run of fill cells, which are taken out for it, or into a gap that an earlier cell left.
The ECO took out 212 fill cells, and the fill step put 276 into what the new cells left open; ``build/hdr_top_eco/reports/eco_removed_fill.txt`` lists the removed ones by name.
The frozen check counts no fill cell and refuses an exception that matches no change, so the removed fill has no entry in the configuration's ``[frozen]`` table.

Each new register follows the nearest chain flop on an ungated leaf of its own clock and hangs on that flop's leaf buffer: 24 core-clock registers on 11 leaves of ``clk`` and 8 register-side ones on one leaf of ``ahb_hclk``.
The chains grow by one flop for each new register.

.. list-table:: Scan chains that changed (``make top-scan``)
   :header-rows: 1

   * - chain
     - clock
     - release 1.0
     - release 1.1
   * - 64
     - ``ahb_hclk``
     - 390
     - 398
   * - 65 to 68, 70
     - ``clk``
     - 376
     - 380 to 381
   * - 83
     - ``clk``
     - 373
     - 374
   * - longest of all 84
     -
     - 470
     - 470

All 84 chains, 37,583 flops, shift through on the ECO'd top, against 37,551 on release 1.0.

Repair and routing
------------------

Repair runs with every start cell and net held (``dont_touch``) and locked in place, so it sizes only new cells and buffers only new nets.
A first round works on placement estimates before routing.
The routed result is extracted, and a second round follows because hold was below its 15 ps aim at FF on a path that no new cell touches.
That round changed only new cells.
Incremental global and detailed routing rerouted 119 nets in the first round and one in the second, with no router violation.
The whole ECO took 24 s of wall time in the clean run.

.. code-block:: text

   eco: placed repair added 17 cells and resized or moved 5, 2 more fill cells taken out
   eco: routed slow setup 34.6 ps, hold 20.9 ps
   eco: routed fast setup 261.3 ps, hold 5.1 ps
   eco: extracted repair added 5 cells and resized or moved 1, 1 more fill cells taken out
   eco: 211 cells added, 276 fill cells added, 212 fill cells removed, 0 start cells resized

The FF hold of 5.1 ps is the flow's own extraction of a path into ``u_lane0/scan_in[11]`` that release 1.0 has too (5.0 ps), and sign-off reads more there.

Sign-off
--------

``signoff run signoff/hdr_top_eco.toml`` includes the locked ``signoff/hdr_top.limits.toml``.
Its frozen check starts from the DEF of release 1.0's routed top:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: cells_added=211 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=356

``equiv`` proves the ECO netlist equal to the resynthesized patched RTL, register by register, and ``rtl`` proves it against the patched RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed

The whole run ends open on the static drop alone, which is the 'tool:' row ``hdr_top_eco:ir`` of ``signoff/pending``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 887 s
           fail drop/VDD: 3.2363 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]
           fail drop/VSS: 2.1301 % (at most 1.4), 14.9 mV at u_lane0 (60.57, 137.427) [open: tool: ...]
   PASS  goals        5 of 5 items passed
           pass cells_added: 211 (at most 250)
           pass cells_moved: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The drop is the same as on release 1.0's layout, and ``make top-ir-spread`` on the ECO'd top gives the same stand-in figures as there.
Before the row was kept, the check was run again with the installed sign-off command (``build/signoff/eco_ir2``), and it still draws each lane's current at the middle of its supply pins.
Run before the lane's own sign-off, the same check reads 1.07%, because the lanes then draw no power at all, so that figure judges nothing.
The mutants are drawn with ``--seed 2``, which also draws the DRC windows (``runs/error_cause_bench.rst``).

.. list-table:: Sign-off slack, release 1.0's routed top and the ECO'd top
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, functional mode, SS / TT / FF
     - +37.5 / +193.0 / +265.1 ps
     - +36.8 / +192.8 / +265.2 ps
   * - hold, functional mode, SS / TT / FF
     - +23.0 / +19.0 / +13.4 ps
     - +23.0 / +19.1 / +13.4 ps
   * - setup, shift mode, SS
     - +5,250 ps
     - +5,149 ps
   * - hold, shift mode, FF
     - +13.4 ps
     - +13.4 ps

The worst setup path is the same on both, from ``m_axi_rvalid`` to ``u_fetch.trk_read_ptr[3]``.
It lost 0.7 ps, because the new read flags of ``u_read_dist`` load the port buffer's net.
In shift mode the worst path at SS runs from the AHB address register to ``ahb_hrdata[3]`` through the new read data join, and lost 101 ps of its 5.25 ns against the ``hclk`` output budget.
Release 1.0's figures come from ``signoff run signoff/hdr_top.toml --only slack`` on the start database of the same build.

What failed first
-----------------

The first runs of the ECO script found these faults, each fixed before the next run.

* The first chain rule followed the nearest chain flop of the same clock through clock gates, so ``write_decode`` hung on a gated leaf of the writeback's row banks, and it would have been clocked only when that bank was written. The rule now takes ungated leaves only.
* The cells were first placed at the mean of all their pins. The cone of ``write_decode`` spread between the B channel's ports and ``u_cfg_cdc``, its input hung a long wire on the slow hold buffer of ``m_axi_bvalid``'s port, and a start path from that port to ``b_outstanding`` lost 60 ps (setup -59.5 ps at SS). Cells now follow their drivers, and where a port's buffer is a hold buffer, the new logic gets a port buffer of its own.
* Repair moves cells aside to fit the cells it resizes, and it moved start cells beside new ones, which then overlapped. Every start cell is now locked in place during repair, the script stops if repair moves one, and every new cell that repair moved or resized is placed again.
* New registers were created under names with bare brackets, which the database keeps escaped. Sign-off then found 116 nets without parasitics and could not read the power. The names are escaped now.
* The first patch took the new logic straight from the input ports. Sign-off's electrical check failed 14 ports that met logic with no buffer, so the logic now taps the port buffers' outputs.
* The fill taken out was first excepted by name in ``[frozen]``. The check refused all 212 names, since it counts no fill cell, so they moved to this record.

Not checked here
----------------

* The new logic adds load to 56 start nets and new sinks to 12 leaves of the clock trees. Their effect on start paths is in the sign-off slack above, but it was not separated from the rest.
* The removed fill is listed and counted, but no check holds the list against the layout beyond the frozen check, which passes without it.
