1.25 GHz grade, trial to placement
==================================

The trial took release 1.2's function to 0.8 ns at both levels, judged at placement with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty at SS, and hold at FF with ideal clocks.
Every figure below comes from ``make GRADE=1250`` in the development build of commits ``724aa9a`` to ``bbc0487``, unless a run names another source.
Both levels were then routed and signed off in the same build, which the record of the full grade continues (``runs/grade_1250.rst``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - lane, placed
     - top, placed
     - result
   * - 1
     - release 1.2's RTL, flow and outline, with the core period alone set to 0.8 ns in a scratch copy; threshold flavours RVT, LVT, SLVT (RVT first) against LVT, SLVT, RVT (LVT first)
     - +2.9 ps RVT first, +17.2 ps LVT first
     - +36.1 ps RVT first, +31.6 ps LVT first
     - within 40 ps either way, so the grade keeps RVT first (below)
   * - 2
     - the grade's own build: SDCs at 0.8 ns with the AXI ports at 364 ps and the lane links at 320 ps, the lane outline from its synthesized area, release 1.2's RTL with a comment-only patch
     - +21.2 ps
     - +28.6 ps
     - met; routed lane signed off (SIGNOFF PASS at +13.7 ps in the flow), routed top +15.7 ps in the flow
   * - 3
     - release 2.0's RTL patch: the R register slice, the AR port register and the re-arm count (``doc/spec.rst``, Release 2.0)
     - +21.2 ps (the lane's RTL is unchanged)
     - +48.3 ps
     - met at both levels; the slice took ``m_axi_rvalid`` off the top's worst path

Placed as CI builds it, on the lanes' placed timing views, the top of attempt 3 has +31.0 ps of setup slack and +10.4 ps of hold (CI dry run of commit ``0bdd9c5``); the figures of attempt 3 above are on the routed lane's views.

No path needed a register stage: the ghost test and the SAD sum, named as candidates in the plan, close at 0.8 ns with the synthesizer's own choice of flavours and sizes.
The RTL patch holds only the stages and count that the design review asks for.

Threshold-voltage plan
----------------------

Synthesis at 0.8 ns reads every flavour and puts SLVT on the cones that need it, RVT first, so that flops, ties, taps and hold buffers stay RVT.
Repair at placement swaps more cells where it needs them.
SLVT leakage is counted in the sign-off's power and drop of both levels (lane 62.5 mW, top 304 mW at the grade's clock).

.. list-table:: SLVT share (``scripts/check_vt_mix.tcl``)
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - routed
   * - lane
     - 13.6% of 28,071 cells
     - 7.4% of 29,643
     - 5.5% of 32,746
   * - top
     - 4.6% of 21,544
     - 12.0% of 26,007
     - see ``runs/grade_1250.rst``

Every share lies under the 32% limit.

Worst placed paths by class
---------------------------

From ``make GRADE=1250 path-classes`` on attempt 3, the top placed on the routed lane's views:

.. code-block:: text

   lane
   register to register       21.2 ps  u_unpack.product_terms[1][26] -> u_unpack.normal_pixel[1][23]
   into clock gate           156.1 ps  in_valid -> u_unpack.u_word_gate.u_icg/ENA
   memory or lane out        183.9 ps  u_plane_a.u_ram/rd_out[56] -> u_sad.raw_samples[56]
   into memory or lane       201.3 ps  u_unpack.queue_read[0] -> u_raw_a.u_ram/ce_in
   input to register          90.8 ps  in_valid -> u_unpack.in_ready_q
   register to output        162.9 ps  u_ctrl.tile_req -> tile_req
   top
   register to register       48.3 ps  u_cfg_cdc.settings[185] -> u_writeback.g_lane_bank[2].row_q[32]
   into clock gate           194.3 ps  u_fetch.su_state[3] -> u_fetch.g_row_bank[2].u_ref_gate.u_icg/ENA
   memory or lane out         81.9 ps  u_lane0/in_ready -> u_read_dist.pin_region
   into memory or lane        61.0 ps  u_read_dist.beat_desc[0] -> u_lane0/in_data[107]
   input to register          68.7 ps  m_axi_bvalid -> u_writeback.write_decode
   register to output         63.2 ps  u_writeback.aw_addr[5] -> m_axi_awaddr[11]

The lane's worst path is the unpacker's exposure multiply, which the plan did not name; its product terms are already a register stage ahead of the normalized pixel.
At the top no AXI path is within 60 ps of the clock.
With release 1.2's RTL the top's worst synthesized path ran from ``m_axi_rvalid`` to the read tracker's head, and after the slice it runs from the tracker's read pointer to the head inside the core clock.

Cells, outline and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - synthesized cells at 0.8 ns
     - 28,071 (release 1.2: 27,139), ceiling 52,000
     - 21,544 (release 1.2: 20,851), ceiling 28,000
   * - registers
     - 7,505, the same as release 1.2
     - 8,080, 515 more than release 1.2 (the slice's 516, two fewer in the AR queue, one more in the re-arm count)
   * - scan
     - 16 chains of at most 470 flops, all 16 shift through (``make GRADE=1250 lane-scan``)
     - 20 own chains of at most 405 flops on the routed top
   * - outline
     - cells 4,365.0 um2, scan flops 547.1 um2 for 7,505 flops, memories 4,253.6 um2; at 52% a core of 112.212 x 157.140 um (17,633 um2, 1:1.40) and a die of 114.372 x 159.300 um, 18,219.5 um2; placed utilization 52.8%
     - 497.664 x 218.160 um (108,570 um2), the lanes 10.04 um apart over the spine
   * - die area against release 1.2
     - 18,219.5 um2 against 17,985 um2
     - 108,570 um2

The lane's outline is written by ``flow/hdr_lane_1250/outline.tcl`` from the synthesized netlist before the floorplan, and ``make GRADE=1250 lane-check`` holds the placed lane to the floorplan targets (aspect 1:1.393, 52.8% utilization, memory columns, pins on the south edge, 16 chains).
Its die area, 18,219.5 um2, is the grade's lane goal in ``signoff/hdr_lane_1250.toml``.
A lane of 7,505 flops stays under the 7,800 at which it would need 18 chains.

Benches on release 2.0's RTL
----------------------------

The sign-off bench of both levels ran on release 2.0's RTL at 0.8 ns, in the full sign-off runs of ``runs/grade_1250.rst``.
The lane passes its 12 runs, coverage and mutants, and its warped-read and best-SAD assertions hold in every run.
The top passes 15 of its 16 bench items; the run ``case=top_first,latency=1,backpressure=50,seed=6,causes=meet`` fails:

.. code-block:: text

   7766.6 ns frame 3: START for refused starts that meet a read error
   8210.4 ns ERROR axi memory: refused start near a read error: ERROR_CAUSE 0x0000008a, bits 0x01 missing
   8217.9 ns ERROR: STATUS.PENDING after a refused start: register 0x004 reads 0x00000003, expected 0x00000000 under mask 0x00000001

The slice's cycle moves each read error's set against ``hclk``, so the bench's clears that meet a cause need 11 trials where they needed 8, and its refused starts then begin in a new frame.
After that restart the bench writes ``GEOMETRY`` while the new frame's start is still pending, which the specification ignores (settings are held while a start is pending), so the next start is taken and not refused.
Release 1.2's RTL fails the same way at 0.78 ns, where its frames fall the same way.
The bench is locked for this release, so the run stays on the pending list, and with it the top's coverage and mutants, which need every run to pass, and the gate-level runs of the same case.

The cause race at 0.8 ns (``make GRADE=1250 cause-race``) passes 41,160 trials on release 2.0's RTL.
Counts swept on scratch copies of release 1.2's RTL give the largest failing re-arm count:

.. list-table::
   :header-rows: 1

   * - period
     - counts that fail
     - counts that pass
   * - 0.8 ns
     - 0, 2, 4, 6 (6.4 ns with the synchronizer)
     - 7 to 18
   * - 0.909 ns
     - 0, 2, 4, 5
     - 6, 8, 10, 12, 14, 15, 18

The chosen 18 holds 16.0 ns at 0.8 ns, 9.6 ns more than the largest failing count, and 7.8 ns more than the 8.2 ns that a one-cycle core reset and a metastable acknowledge flop need in hardware, a case that the bench does not model.
The count of 15 also passes at 0.8 ns, and 14 passes at 0.909 ns, so the race does not catch counts from 7 to 17 at 0.8 ns, and the earlier records that had 14 failing at 0.909 ns were mistaken.

Vector requests at gap 1
------------------------

``make GRADE=1250 gap-scan`` counts the starts of a lane-row at request gap 1 in the two runs with a vector latency, for every latency from 16 to 40.
On release 1.2's RTL at 0.8 ns they fall at 18, 26 and 34, as at 0.909 ns; on release 2.0's RTL the slice moves them to 25 and 33.
The grade's runs therefore take a latency of 25, and ``make GRADE=1250 gap-probe`` passes with one start in each run (lane 1's lane-row 2, at 11,728.4 ns and 9,210.8 ns).
With a latency of 20 the probe fails on both runs.
``make bench-findings RELEASE=2.0`` runs at 0.8 ns with seed 5, which meets gap 1 there where seed 17 does not, and passes.

Frame rate
----------

``make GRADE=1250 frame-rate`` runs the full 8K frame on release 2.0's RTL at 0.8 ns with reads returned after 114 cycles.
The worst of three frames takes 8,824,203 cycles from one start to the next, 15.3% inside the 10,416,667 of 120 frames a second at 1.25 GHz (release 1.2: 8,823,870 at 100 cycles and 1.1 GHz).
The slice's cycle and the longer read latency cost 333 cycles a frame, since the vector prefetch runs a tile row ahead.

.. code-block:: text

   frame  START-DONE  START-START  CYCLES     STALLS  START-read  read-response  response-irq  lane px/kcycle
       1     8796857      8799357    8796833    1840          42        8796800            16             942
       2     8797137      8799637    8797114  225169          16        8797107            15             942
       3     8821703      8824203    8821679  331970          16        8821672            16             940
   FIGURE start_to_start_cycles 8824203

Not run
-------

* Flat timing at placement: the top was timed with the lanes' placed and routed timing views, not with the lanes' netlists. Flat timing through the hierarchy was run on the routed levels (``runs/grade_1250.rst``).
* The ghost test over two stages and the SAD high sum, which the plan named as likely stages, were not needed and not built.
* The bench does not model a metastable synchronizer or a one-cycle core reset, so the re-arm count's hardware margin rests on the analysis above.
