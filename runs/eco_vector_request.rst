Release 1.2 ECO: vector request gap
===================================

Release 1.2 mends the stale vector read address of releases 1.0 and 1.1 by a functional ECO on release 1.1's routed top.
A lane-row that started in the last cycle of the request gap loaded a gap of 0, so its first request went out while ``vec_req_addr`` still held the previous lane-row's last beat (``runs/mutant_review.rst``, Findings).
``eco/vector_request_rtl.patch`` makes a start load a gap of 1 where the gap is 0 or 1, and adds the assertion ``request_address_loaded``, which holds ``vec_req_valid`` low in the cycle after a request field loads.
The start database is release 1.1's final, filled and signed-off top (``build/hdr_top_eco/results/6_final.odb``), which the unchanged scripts of releases 1.0 and 1.1 still build.
The figures below come from the clean sign-off run of commit ``e4c153a`` (``runs/clean_run.rst``), and a development run of ``d927a5c`` gave the same.

Differing next-state bits
-------------------------

Before the ECO script was written, release 1.1's routed netlist was compared with the twice-patched RTL (``make vec-diff``).
The RTL is read as synthesized, since synthesis proves its netlist equal to the RTL it reads (PROOF-001), so that the registers of both pair by name and every difference is one register's next state or one output.
The comparison holds ``scan_en`` and ``test_mode`` at 0 and times both clocks.

.. code-block:: text

   equivalence_differences: 17852 points compared, 1 registers and 20 outputs differ
   - register u_vectors.request_gap[0]
   - output scan_out[64] ... scan_out[83]
   check_differences: PASS, registers as planned: u_vectors.request_gap[0]; 20 scan outputs

Bit 0 of the gap is the only register that differs, as the plan expects.
The counterexample has the gap at 1, ``request_active`` low, a lane with a free half and the core out of reset, so only a start at gap 1 changes, from 3'b000 to 3'b001.
The twenty outputs are the top's own scan chains, which the routed netlist drives from its scan flops and the synthesized netlist ties low, since scan is stitched in layout.
``scripts/check_differences.py`` fails the step on any other register or output, and was seen to fail on a list that named bit 1 in place of bit 0 and on an output list that ended one bit short.
The same comparison on release 1.2's routed netlist (``make vec-diff-after``) finds no register that differs.

Change
------

The new term of bit 0 is built from pins that the database already has.
The registers hold their true values, with QN the inverse, so a start at gap 1 is QN of bits 2 and 1 high, QN of bit 0 low, QN of ``request_active`` high and the D pin of ``request_active`` high.
That D pin is the full next state of ``request_active``, its hold path and synchronous reset included, so the new term is 0 in reset and outside a start.
The script finds the four registers by their RTL names, reads the nets of their pins, and reports the cones it taps: 49 cells behind bit 0's D pin and 70 behind ``request_active``'s.

.. list-table:: Cells added
   :header-rows: 1

   * - cell
     - master
     - function
     - place (um)
   * - ``eco_vec_start_and``
     - ``AND4x1_ASAP7_75t_R``
     - QN of gap bits 2 and 1, QN of ``request_active``, next state of ``request_active``
     - 178.956, 8.100
   * - ``eco_vec_gap0_inv``
     - ``INVx1_ASAP7_75t_R``
     - gap bit 0 from its QN
     - 178.956, 8.910
   * - ``eco_vec_gap0_or``
     - ``AO21x1_ASAP7_75t_R``
     - old next state of bit 0, or the new term; drives bit 0's D pin
     - 178.632, 8.640

Each cell takes the run of fill nearest bit 0's register that is wide enough, in the register's flavour (RVT).
Three fill cells were taken out by name (``FILLER_26_3294``, ``FILLER_28_3288``, ``FILLER_29_3294``, listed in ``reports/eco_removed_fill.txt`` of the build), and six fill cells close the gaps that the new cells left.
Every start cell was locked through routing, and the script fails if a start cell moved, changed its master or went.
No flop was added, so the scan chains, the clock tree and the grid are those of release 1.1: the sign-off's ``clocks`` check counts 7,575 clock pins and 7,565 registers, as on release 1.1, and ``make top-scan`` shifts through all 84 chains.
The nine nets that the cells touch, six of which had wires, were routed again incrementally, with no router violation.

The picture comes from ``make vec-image`` on the development build of ``d927a5c``, whose layout the clean run gave again cell for cell.

.. image:: ../doc/images/hdr_top_eco_vectors.png
   :width: 900
   :alt: the two halves of the spine with the three new gates as one yellow dot by the high staging memory of the west half

Timing
------

The ECO script extracts the database before and after the change, and sign-off reads its own extraction.
Neither moved: the worst paths lie elsewhere, and the new path to bit 0's D pin keeps 210.4 ps of setup slack at SS and 50.3 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, sign-off
     - +36.8 ps
     - +36.8 ps
   * - hold at FF, sign-off
     - +13.4 ps
     - +13.4 ps
   * - setup and hold at SS, ECO script's extraction
     - +34.6 ps, +20.9 ps
     - +34.6 ps, +20.9 ps
   * - setup and hold at FF, ECO script's extraction
     - +261.3 ps, +5.1 ps
     - +261.3 ps, +5.1 ps
   * - setup slack through the new cells, SS
     -
     - +210.4 ps
   * - hold slack through the new cells, FF
     -
     - +50.3 ps
   * - cell area
     - 5,008.42 um2
     - 5,008.65 um2
   * - wire length
     - 458,815 um
     - 458,832 um

Frozen table
------------

``signoff/hdr_top_eco_vectors.toml`` freezes ports, pins, pin order, outline and placement against release 1.1's routed top.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
         cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9
   PASS  goals        5 of 5 items passed
         cells_added 3 (at most 20), cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0)

The check counts no fill cell and refuses an exception that matches no change, so the three fill cells taken out are named here and in the ECO's report, not under an exception.
No start cell is removed, because the new gates add a term to bit 0's next state and replace no function.

Other request generators
------------------------

Before the ECO script was written, every other generator of a read, a write or a link word in release 1.1's RTL was read for the pattern of the fault: an address or data register that loads from its fields a cycle after they load, while the valid can rise in the very next cycle.
Only the start of a lane-row in ``hdr_vectors`` has it, so the release has no second ECO item.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 8 46

   * - generator
     - valid
     - register
     - result
     - reason
   * - vector read, start of a lane-row (``hdr_vectors``)
     - ``vec_req_valid``
     - ``vec_req_addr``
     - fault
     - The fields load at the start and the address a cycle later, and a start at gap 1 loaded gap 0. Mended by this release.
   * - vector read, beat advance (``hdr_vectors``)
     - ``vec_req_valid``
     - ``vec_req_addr``
     - safe
     - A grant advances the beat and loads gap 7, so the address is right a cycle later and the valid rises seven cycles after that. A start needs ``request_active`` low and a grant needs the valid, so nothing reloads the gap in between.
   * - tile and region reads (``hdr_fetch``)
     - ``lane_grant``
     - ``ref_row``, ``raw_row``
     - safe
     - The row bank loads when the row-ending beat leaves the issue stage, and ``hazard`` holds the lane until exactly that edge.
   * - AR queue, tile setup and descriptor, tracker head (``hdr_fetch``)
     - ``m_axi_arvalid``, ``desc_push``, ``trk_valid``
     - ``ar_addr``, ``su_acc``, ``su_raw``, ``trk_head``
     - safe
     - Each register loads at the edge that raises its valid, or in the fixed setup sequence of four edges or more after its fields.
   * - fill words, descriptors and vector beats (``hdr_read_dist``)
     - ``in_valid``, ``vec_load``
     - ``beat_data``, ``vec_data``
     - safe
     - Each register loads at the edge that sets its valid, and the pin register takes a beat only while the skid register is empty. This unit forms no AR.
   * - write-back AW (``hdr_writeback``)
     - ``aw_valid``
     - ``aw_addr``
     - safe
     - The address loads two or four edges before the valid. The lane's banks lag a record by two edges, but its next tile job needs the 34th word after that record.
   * - write-back W (``hdr_writeback``)
     - ``w_valid``
     - ``w_quarter``, ``w_strobe``
     - safe
     - The last quarter and the strobe load at the valid's edge, and no quarter reloads while the beat waits, since a new job needs ``engine_free``.
   * - vector record (``hdr_pack``, ``hdr_lane_ctrl``)
     - ``record_push``
     - record word
     - safe
     - The buffer's vectors hold until its merge ends, and the settings, ``FIRST_FRAME`` among them, change only while every lane is idle.

Each was backed by a probe in a scratch copy of release 1.1's RTL, not kept, that compared the register with its function of the fields in every cycle with the valid high, over the twelve top runs and the ``make bench-findings`` run.
No probe fired on the thirteen runs, which held the valids high for 728 cycles (vector beats) to 801,204 cycles (fill words).
Each probe but the descriptor's fired in a second scratch copy with a lag built in on purpose, and the vector probe fired on the stale read itself (``PROBE FIRE vectors_request 17740.0 ns lane 1 row 2 beat 0 addr 2aaaa0b00 expected 2aaaa0b08``, with ``+latency=22``).
On release 1.2's RTL the same probes, over the thirteen runs and two that meet the gap, never fired.

Benches
-------

The top bench checks the specification's rule at the AXI ports in every run (``doc/spec.rst``, Vectors), from the ports, the memory model's contents and the settings of each frame alone, so that it holds on netlists too.
Each R beat pairs in order with an outstanding AR under the same ID; each lane-row's vector beats are read once and in beat order; each lane's tiles are read in fill order at the addresses of the tile's own predictor, taken from the previous frame's vectors in memory; and each write is one record of the frame, written once, with the record's strobes and data.
Neighbouring lanes can share a region beat, so the check keeps every lane that a read fits until a later read rules the others out, and after a read that fits no lane it stops checking that frame's tile reads.
Each part was seen to fail on a bad input: the vector part on the stale read below, the tile part on review draw ``hdr_top_default`` mutant 32 (``read at 0x1040 is no lane's next read``), the write part on ``hdr_top_5`` mutant 95 (``write at 0x0 is no record of the frame``), and the pairing on scratch RTL with 129 reads outstanding and with ARID 1.

``make bench-findings`` runs each release on its own bench, and holds releases 1.0 and 1.1 to the port check's report of the stale read:

.. code-block:: text

   bench-findings: release 1.0: FAIL as expected, at the stale vector read:
       17456.0 ns ERROR port check: frame 5: vector read at 0xaaaa82c000 repeats lane 0 lane-row 2 beat 0; expected 0xaaaa82c800 (lane 0 lane-row 3 beat 0), 0xaaaa82c200 (lane 1 lane-row 2 beat 0), ...
       18022.3 ns ERROR port check: frame 5: vector read at 0xaaaa82ca00 is lane 1 lane-row 3 beat 0; 0xaaaa82c200 (lane 1 lane-row 2 beat 0) never read
   bench-findings: release 1.1: FAIL as expected, at the stale vector read:
       17564.2 ns ERROR port check: frame 5: vector read at 0xaaaa82c000 repeats lane 0 lane-row 2 beat 0; ...
       18107.7 ns ERROR port check: frame 5: vector read at 0xaaaa82ca00 is lane 1 lane-row 3 beat 0; 0xaaaa82c200 (lane 1 lane-row 2 beat 0) never read
   bench-findings: release 1.2: PASS

Release 1.1's bench reads the registers more around each frame, which moves the later frames in time, so its run takes seed 17 where release 1.0's takes seed 5; on release 1.1's bench, seed 5 starts no lane-row at gap 1 and passes.
The same report of the stale read came from release 1.1's routed netlist, run on the sign-off's own netlist simulation with this bench.

A start at gap 1 needs a lane's half to be freed exactly six cycles after the previous lane-row's last grant.
Setups lie at least 11 cycles apart, so inside a frame that needs a grant held back, but at the start of a frame after the first with one tile a row, the burst of eight lane-row requests lines the first later start up with the gap by the vector reads' latency, modulo 8.
``+vector_latency=N`` makes the memory model answer vector reads N cycles after it takes them, still in order, and a scan of N from 16 to 34 met every gap from 0 to 6 at that start, gap 1 at 18, 26 and 34.
Release 1.2's bench patch gives two of the twelve runs a vector latency of 26, and a probe in a scratch copy of the RTL, not kept, counted the starts at gap 1:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0's RTL
     - release 1.1's RTL
     - release 1.2's RTL
   * - ``case=top_multi,causes=vectors,vector_lane=1,vector_latency=26``
     -
     - 1 start, fails at the port check (17 beats wrong)
     - 1 start, passes
   * - ``case=top_bright,wstall=100,pace_lane=1,pace_read=25,vector_latency=26``
     - 1 start, fails
     - 1 start, fails at the port check (15 beats wrong)
     - 1 start, passes

Both hits are lane 1's lane-row 2.
On release 1.1's RTL the first of these runs prints ``13027.3 ns ERROR port check: frame 5: vector read at 0xaaaa82c000 repeats lane 0 lane-row 2 beat 0`` and ends with 17 beats wrong, and the second ``10237.6 ns ERROR port check: frame 3: vector read at 0x2097000 repeats lane 0 lane-row 2 beat 0`` and ends with 15.
The assertion ``request_address_loaded`` was seen to fire on release 1.1's RTL in the stale-read run, at 17,740 ns, in a scratch copy that carried the assertion without the fix.
The four-state check of ``hdr_vectors`` (``make xcheck``) fails on release 1.1's RTL with four expectations missed at the start at gap 1, and passes on release 1.2's.

Not run
-------

* The probes of the audit ran on RTL only. The descriptor probe was not given a bad input, and the predictor read of the vector memories was checked by reading the RTL.
* Sign-off's ``gatesim`` runs the twelve bench runs on release 1.2's synthesized and routed netlists, the two that meet the gap among them; the stale read was run on release 1.1's routed netlist once, outside sign-off.
* Each run meets the gap at one start only, at one phase of the vector latency. A change that moved the design's timing by a cycle would need the latency chosen again from the scan.
* The ECO was not repeated at another thread count.
