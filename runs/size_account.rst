Size account
============

Synthesis counted 27,121 cells in the lane and 20,840 in the top, 129,324 for the design against the 118,000 of the first plan.
This record counts each level unit by unit and the placed cells of its final layout, and removes the registers that the count showed to serve nothing.
The specification's Size account holds the tables and the corrected planned sizes.

Method
------

Every count starts from the RTL of commit ``3115d96``, at which both levels signed off, and the final layouts of commit ``6687728``.
``make size-account`` synthesizes each level a second time with the flow's settings and every module kept apart, and ``scripts/size_account.py`` then counts three inputs of each level.

* The netlist with the modules kept apart gives each unit's flops and cells. Memory wrappers and clock gates count with the module that holds them.
* The level's own netlist (``make lane-synth``, ``make top-synth``) gives the level's total, which is the netlist that was placed.
* The final DEF gives the placed cells without taps, fill and macros, sorted by instance name into synthesized cells and the cells that each layout step added.

Kept apart, the lane's units sum to 27,499 cells and the top's to 21,843, against 27,121 and 20,840 for the levels built whole.
The flops are the same in both builds, so the 378 and 1,003 cells are what the whole build saves by merging logic across the unit borders.
The placed counts agree with the sign-off reports of the same layouts, which give 32,043 and 33,581 placed cells and 27,121 and 20,840 synthesized ones.

Registers that serve nothing
----------------------------

The flow's synthesis keeps every register under its own name, also one that is constant or equal to another, so that sign-off can pair the netlist's registers with the RTL.
To find such registers, both levels were synthesized once more without those settings, and the list of registers that this synthesis writes beside its netlist (``registers.tsv``) shows each register that it dropped and why.
It dropped 48 flops of the lane (7,524 to 7,476) and 74 of the top (7,600 to 7,526).

.. list-table::
   :header-rows: 1

   * - register
     - flops dropped
     - finding
     - action
   * - ``u_sad.final_index``
     - 13
     - constant, or equal to another entry's bits
     - removed, 16 flops, of which the group (2 flops) is now registered alone
   * - ``u_unpack.region_addr``, ``u_unpack.held_addr``
     - 4
     - constant
     - removed, with ``held_addr[6]``, which is 1 whenever it is read
   * - ``u_unpack.gain``
     - 16
     - equal to ``u_blend.gain``
     - kept
   * - ``u_blend.first_frame``
     - 1
     - equal to ``u_pack.first_frame``
     - kept
   * - ``u_blend.fetch_delay``, ``u_blend.raw_addr``
     - 6
     - equal to the aligner's ``read_stage``, ``issued_block`` and ``issued_row_end``
     - kept
   * - ``u_sad.level_index``, ``u_sad.diff_steps``, ``u_blend.ghost_span``, ``u_blend.stage3_distance``
     - 8
     - single bits that arithmetic makes equal, and first-level index bits of the tree
     - kept
   * - ``core_rst_n``, ``lane_rst_n``
     - 8
     - equal copies of the core reset
     - kept
   * - ``u_vectors.pred_px``, ``u_fetch.su_px``, ``u_fetch.su_rox``
     - 9
     - low three bits constant
     - removed, kept in steps of eight pixels
   * - ``u_read_dist`` descriptor queue entries
     - 48
     - low three bits of ``px`` and ``rox`` constant
     - removed
   * - ``u_fetch.su_carry``
     - 1
     - equal to bit 7 of ``u_fetch.su_rox``
     - removed
   * - ``u_fetch.global_x``
     - 7
     - lane 0's equal to its ``tile_x``
     - removed, all 8 bits of lane 0
   * - ``u_vectors.beat_left``
     - 1
     - one bit equal to ``u_vectors.beat_entry``
     - kept

A register was removed where it held a constant or repeated a register of its own unit by construction, and kept where it is a copy that another unit or the reset tree keeps on purpose, or a single bit that only arithmetic makes equal.
The reasons for each kept group are given in the specification.
The RTL still declares some bits that synthesis drops because nothing reads them (for example the low bits of the blend's products), which cost no cells.

Lane 0's column register is gone, and the other lanes' columns now sit in ``g_column``.
``px`` and ``rox`` pass between ``hdr_vectors``, ``hdr_fetch`` and ``hdr_read_dist`` in steps of eight pixels, and the read distributor puts back their low bits when it sends the descriptor, so the link carries the same words.

Before and after
----------------

Each level was synthesized again after the change, with the same settings and, for the top, the same lane views.

.. list-table::
   :header-rows: 1

   * - build
     - flops
     - cells
     - cell area
   * - lane, before
     - 7,524
     - 27,121
     - 4,282.9 um2
   * - lane, after
     - 7,505
     - 27,139
     - 4,277.0 um2
   * - lane, search engine change alone
     - 7,510
     - 27,043
     - 4,267.8 um2
   * - lane, unpacker change alone
     - 7,519
     - 27,093
     - 4,275.5 um2
   * - top, before
     - 7,600
     - 20,840
     - see note
   * - top, after
     - 7,534
     - 20,731
     - 25.6 um2 less

The lane loses 19 flops and 6 um2, but its cell count rose by 18 cells.
Each change alone saved 78 and 28 cells, so the rise comes from the synthesis's own variation, which draws the cells anew when the RTL changes and moved the count by about 100 cells here.
The top loses 66 flops, 109 cells and 25.6 um2 (its area figure includes the lanes' and memories' views, so only the difference is given).
Both builds are estimated to meet the period, the lane by 2 ps (3 ps before) and the top by 7 ps (1 ps before).

The units kept apart, before and after:

.. list-table::
   :header-rows: 1

   * - unit
     - flops before
     - flops after
     - cells before
     - cells after
   * - ``hdr_unpack``
     - 3,217
     - 3,212
     - 11,700
     - 11,765
   * - ``hdr_sad``
     - 2,204
     - 2,190
     - 7,707
     - 7,640
   * - ``hdr_read_dist``
     - 3,569
     - 3,521
     - 7,729
     - 7,667
   * - ``hdr_fetch``
     - 1,285
     - 1,270
     - 4,682
     - 4,645
   * - ``hdr_vectors``
     - 287
     - 284
     - 1,243
     - 1,212

Checks after the change
-----------------------

.. code-block:: text

   signoff run signoff/hdr_lane.toml --only design,bench,coverage -j 4
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 35 s
   figures: bench_pixels_per_kcycle=953 bench_cycles=17694

   signoff run signoff/hdr_top.toml --only design,bench,coverage -j 4
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 68 s
   figures: bench_pixels_per_kcycle=3693 bench_frame_cycles=66533

Mutants, which CI also runs, pass at both levels: the lane's benches catch 29 of 30 mutants over all modules and 19 of 20 in control logic, and the top's 30 of 30 and 18 of 20.
``python3 -m pytest -q model`` passed 18 tests, and ``make xcheck`` ended in XCHECK PASS.
The throughput figures are those of the signed-off RTL.

Not checked
-----------

The layouts were not rebuilt after the change, so the placed counts are those of the RTL before it, and gate-level simulation, equivalence and timing after layout were not run on the new RTL.
Both levels need a new layout and sign-off run before the removal counts as signed off.
