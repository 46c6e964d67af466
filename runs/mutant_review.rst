Mutant review of the benches
============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and passes when the benches catch 26 and 14 of them.
One draw says little about the benches, so each configuration was drawn nine times: the sign-off's own draw and seeds 1 to 8, on the sources and benches alone.
``make mutant-review`` runs the 27 draws, three at a time, as ``signoff run CONFIG --only design,bench,mutants -j 4 [--seed N] --out build/review/draws/NAME_SEED``, and ``scripts/mutant_review.py`` lists every survivor by level, seed and number.
The RTL, the layouts and the sign-off draws did not change: the lane and release 1.0's top are still signed off on their default draws, and release 1.1's top on seed 2.

The first draws ran on the benches of commit ``b6b0b9d``.
They left 153 survivors, and three draws of release 1.0's top and two of the ECO configuration fell below the bar of 26 of 30.
Most survivors in the top's own logic sat in the write-back, and most of those in lane logic were reached through the top bench, where every case had R = 2, base addresses below 4 MB and content that exercised some lanes and not others.

Bench changes
-------------

The twelve runs of each bench were already the most that sign-off allows, so every new behaviour went into an existing case or run, and no case or check was removed.

.. list-table::
   :header-rows: 1

   * - level
     - case or run
     - what it adds
   * - lane
     - ``lane_narrow_west``, ``lane_narrow_east``
     - 16 more tiles over a new reference each: black outer blocks at the frame edge against a bright region, block 1 at ``vy = roy`` (west also at ``vx`` of -16 to -10), and raw pixels just below and above the exclusion level for every bit of ``SAT_LEVEL`` and ``NOISE_FLOOR``
   * - lane
     - ``lane_narrow_east``
     - a change of every ``cfg_*`` input between tiles 15 and 16, with the next descriptor 8 cycles after it (``doc/interface.rst``, Lane ports), to a long exposure at gain 0xF3C5 whose region quad sums pass 3 x 2^24, so that bit 24 reaches a log-luma code
   * - lane
     - ``+case=lane_narrow_west +late_tile=16 +late_latency=1``
     - the first 16 tiles at 100 cycles of request latency as before, the rest at 1, so that the next fill runs right behind block 1 (``doc/spec.rst``, Schedule)
   * - top
     - ``top_multi``
     - four more frames: T = 1 and R = 2 (the smallest frame) at STRIDE 0xFFFC0, T = 1 and R = 9, T = 11 and R = 2 (rows end in a vector beat of three tiles), T = 1 and R = 2 at STRIDE 0x1000; bases that set address bits 39:22 in alternating patterns with rows across 4 MB boundaries; settings with their high bits set; pixels that make every bit of ``NOISE_FLOOR``, ``GHOST_THRESHOLD`` and ``SAT_LEVEL`` decide an output pixel in every lane
   * - top
     - ``top_bright``
     - log-luma steps, a clipped highlight and a dark area in every lane, so that every lane writes exponents 0 to 9, and a block of each lane at a corner of the search range; a second frame on the first one's output, a short exposure with the high bits of the blend and search settings set and raw pixels at and below ``NOISE_FLOOR``; a third frame of T = 1, R = 33
   * - top
     - memory model
     - address bits 39:22 of every read and write checked against the frame's regions over the whole 40-bit space; in the runs with W stalls, ``wready`` raised only for a W beat already offered, the W beat of each tile's last row held and B responses held in periodic windows, so that vector beats wait behind tile rows and more than 32 writes wait for their responses
   * - top
     - AHB model
     - read data sampled just before the falling edge and just before the edge that ends the data phase too, so that a status register's synchronizer shows through ``STATUS``
   * - top
     - ``+case=top_first``
     - ``START`` written while a frame runs and again while ``PENDING`` is set, settings written while ``PENDING`` is set and complemented while the held frame's copy is in use
   * - top
     - ``+case=top_edges +reset=core ...``
     - refused starts at T = 0 and 61 to 63 and R = 0, 1 and 271 to 511, starts that set and clear every bit of T and R inside the limits, and ``STATUS`` read every ``hclk`` cycle after each core reset release
   * - top
     - ``+case=top_first +reset=ahb``
     - every field written with 0xAAAAAAAA, 0x55555555 and ones and read back, then every register read at its reset value after an AHB reset from all ones
   * - top
     - ``+case=top_workload +latency=100``
     - the rate of 3,619 pixels a kcycle at 100 cycles of read latency (``doc/spec.rst``, targets)

Each new check was seen to fail on a mutant or on a scratch copy of the RTL with the fault put in by hand, which was not kept.
``eco/error_cause_bench.patch`` still applies to the new top bench unchanged, with line offsets only, so the patched bench of release 1.1 carries every new case too.

Review draws
------------

The first draws ran on the benches of commit ``b6b0b9d``, and the second on those of ``93428c2``, which holds the new benches.
The draws themselves did not move, because the RTL did not change: every survivor of the second draws was a survivor of the first, under the same number.
``build/review/before`` and ``build/review/after`` hold the reports, and ``scripts/mutant_review.py`` gives the list below from their mutant tables.
The second set ran at three cores a draw (``REVIEW_THREADS=3``), and its ECO draws ran as ``scripts/mutant_review.sh build/review/draws_eco signoff/hdr_top_eco.toml``, two at a time, beside the lane and top draws, whose list was stopped before it reached them.

.. list-table:: Review draws before and after the bench changes (caught of 30 over all modules, of 20 in control logic)
   :header-rows: 1

   * - level
     - seed
     - before
     - after
     - survivors before, after
   * - lane
     - default
     - 29 and 19
     - 29 and 19
     - 2, 2
   * - lane
     - 1
     - 30 and 19
     - 30 and 19
     - 1, 1
   * - lane
     - 2
     - 27 and 16
     - 27 and 16
     - 7, 7
   * - lane
     - 3
     - 27 and 14
     - 28 and 15
     - 9, 7
   * - lane
     - 4
     - 26 and 19
     - 27 and 19
     - 5, 4
   * - lane
     - 5
     - 26 and 17
     - 26 and 17
     - 7, 7
   * - lane
     - 6
     - 28 and 17
     - 29 and 17
     - 5, 4
   * - lane
     - 7
     - 27 and 14
     - 27 and 14
     - 9, 9
   * - lane
     - 8
     - 28 and 18
     - 28 and 18
     - 4, 4
   * - top
     - default
     - 30 and 18
     - 30 and 18
     - 2, 2
   * - top
     - 1
     - 24 and 15, below the bar
     - 24 and 15, below the bar
     - 11, 11
   * - top
     - 2
     - 26 and 16
     - 28 and 16
     - 8, 6
   * - top
     - 3
     - 27 and 19
     - 27 and 19
     - 4, 4
   * - top
     - 4
     - 22 and 17, below the bar
     - 23 and 17, below the bar
     - 11, 10
   * - top
     - 5
     - 27 and 15
     - 27 and 16
     - 8, 7
   * - top
     - 6
     - 24 and 17, below the bar
     - 24 and 18, below the bar
     - 9, 8
   * - top
     - 7
     - 27 and 18
     - 28 and 18
     - 5, 4
   * - top
     - 8
     - 29 and 18
     - 30 and 18
     - 3, 2
   * - ECO
     - default
     - 29 and 17
     - 29 and 18
     - 4, 3
   * - ECO
     - 1
     - 25 and 16, below the bar
     - 27 and 17
     - 9, 6
   * - ECO
     - 2
     - 29 and 17
     - 30 and 17
     - 4, 3
   * - ECO
     - 3
     - 29 and 17
     - 30 and 17
     - 4, 3
   * - ECO
     - 4
     - 25 and 17, below the bar
     - 26 and 18
     - 8, 6
   * - ECO
     - 5
     - 30 and 18
     - 30 and 18
     - 2, 2
   * - ECO
     - 6
     - 28 and 20
     - 29 and 20
     - 2, 1
   * - ECO
     - 7
     - 26 and 18
     - 28 and 18
     - 6, 4
   * - ECO
     - 8
     - 26 and 20
     - 29 and 20
     - 4, 1

The benches catch 25 of the 153 survivors, and every draw of the lane and of the ECO configuration meets the bar.
Three draws of release 1.0's top still fall short of 26 of 30 over all modules, by two to three mutants:

* seed 1, 24 of 30: six survivors over all modules, three of them in lane logic (class 2, and mutant 25, ``merge_busy`` of ``u_lane0.u_pack`` inverted, not settled), the lanes' idle term of the start logic stuck at 1 (class 2), and two in the vector unit and the write-back that change no output (class 3);
* seed 4, 23 of 30: seven survivors, all class 2 or 3, among them the write enables of a staging and a vector memory stuck at 1, which the memory models answer with the old data on a write, and mutant 4 in the fetch unit, class 2 by reasoning but not proved;
* seed 6, 24 of 30: six survivors, all class 2 or 3, four of them in lane logic.

Release 1.0's top draws the most mutants in lane logic, which the top's ports show only through the merged words, and many of those change only when a tile is filled or read, not what is written.
Its default draw, on which it is signed off, catches 30 of 30 and 18 of 20.

Survivors
---------

Every survivor of the first draws has a row below, by seed and mutant number.
Class 1 is a behaviour that ``doc/interface.rst`` or ``doc/spec.rst`` defines and the bench did not drive or check; class 2 a change that no legal input reaches; class 3 a change of timing or area only, with the same function.
A row caught in the second draws names the run that caught it, as signoff prints it.
A row that survives gives its reason: a class-2 reason rests on the specification and on reasoning, and where it says so, on a probe run in a scratch copy of the RTL, which was not kept.
The lane's own classes apply to its ports; where a lane mutant reached through the top is class 1 for the lane bench and class 2 or 3 at the top's ports, the row says so.

.. list-table:: Survivors of the lane draws before the bench changes (signoff/hdr_lane.toml)
   :header-rows: 1
   :widths: 8 7 30 9 46

   * - seed
     - mutant
     - change
     - class
     - after the bench changes
   * - default
     - 4
     - hdr_lane_ctrl, merging stuck at 1 in vec_valid
     - 2
     - Survives. The aligner reads vec_valid only under its own active flag, which is set a cycle after the controller's and cleared before it.
   * - default
     - 105
     - hdr_sad, next_raw_ready stuck at 1
     - 3
     - Survives. Each compared raw row is loaded only after it is written, so results can only come earlier.
   * - 1
     - 92
     - hdr_sad, diff reset write enable inverted
     - 3
     - Survives. diff is reloaded every cycle and read only under diff_valid, which the reset clears.
   * - 2
     - 19
     - hdr_unpack, held_data[49] inverted into raw_request_data
     - 2
     - Survives. A raw plane write is never held behind a region write (doc/spec.rst, Fill order), and probe runs over 516 lane runs saw no cycle with both requests.
   * - 2
     - 28
     - hdr_sad, bit 0 of read_raw_loaded + 1 inverted
     - 3
     - Survives. The count stays at 0, so every first-pass row reads its raw row again in its raw slot and gets the same samples in more cycles.
   * - 2
     - 31
     - hdr_blend, bit 0 of the weight sum inverted
     - 3
     - Survives. That bit is the discarded fraction (unused_weight_fraction) and feeds no carry.
   * - 2
     - 91
     - hdr_sad, read_pass == read_pass_last stuck at 0 in block_end
     - 3
     - Survives. The next job is taken a cycle later, once read_active falls.
   * - 2
     - 93
     - hdr_sad, read_word_last loaded outside the prepare cycle
     - 2
     - Survives. The stale value matters only when a west-clamped tile is followed by an east-clamped tile in one lane, and lane 0 holds the only west edge and lane 3 the only east edge (doc/spec.rst, Predictor and reference region).
   * - 2
     - 94
     - hdr_unpack, raw_lead_valid dropped from busy
     - 2
     - Survives. raw_lead_valid is high only while a fill converts raw rows, and the tile is held from its descriptor to its release, so idle is low anyway.
   * - 2
     - 95
     - hdr_unpack, region_spacing == 0 stuck at 1 in region_issue
     - 3
     - Survives. Region writes of rows 16 to 31 are no longer spaced and the search stalls a cycle per write (doc/interface.rst, Order where requests meet), with the same result.
   * - 3
     - 19
     - hdr_sad, group_mask condition stuck at 1
     - 1
     - Caught by ``case=lane_narrow_west,late_tile=16,late_latency=1``.
   * - 3
     - 20
     - hdr_unpack, raw_quad_sum reset write to the other element
     - 3
     - Survives. Only the reset write moves, and the stale sum leaves the eight-entry line buffer before an odd row reads it.
   * - 3
     - 26
     - hdr_unpack, quad_sum reset write address bit 1 inverted
     - 3
     - Survives. Only the reset write moves, and the region line buffer is rewritten before it is read.
   * - 3
     - 92
     - hdr_sad, read_raw_loaded bit 2 stuck at 0
     - 3
     - Survives. The count can only fall behind, so rows are read again in their raw slots with the same samples.
   * - 3
     - 96
     - hdr_unpack, rows_read == 0 stuck at 0 in wait_first
     - 3
     - Survives. The descriptor and word 0 of region row 0 move a few cycles earlier, after block 1 has read that word, so only the timing of in_ready changes.
   * - 3
     - 101
     - hdr_unpack, held_buffer stuck at 1
     - 2
     - Survives. As seed 2 mutant 19, a raw plane write is never held.
   * - 3
     - 103
     - hdr_unpack, link_row >= rows_read stuck at 0 in wait_stay
     - 1
     - Caught by ``case=lane_narrow_west,late_tile=16,late_latency=1``.
   * - 3
     - 108
     - hdr_sad, read_raw_loaded held in reset
     - 3
     - Survives. As seed 3 mutant 92, the count falls behind and rows are read again in their raw slots.
   * - 3
     - 113
     - hdr_unpack, region_issue stuck at 0 in held_valid
     - 2
     - Survives. As seed 2 mutant 19, a raw plane write is never held.
   * - 4
     - 0
     - hdr_sad, finish_block inverted
     - 2
     - Survives. The inverted register toggles every cycle after its load and is read only at result_valid, an odd number of cycles later, where it shows the right block.
   * - 4
     - 10
     - hdr_unpack, queue_count_grow < 4 stuck at 1 in queue_room
     - 2
     - Survives. The raw word queue never holds more than three words, as probe runs over 516 lane runs showed.
   * - 4
     - 15
     - hdr_blend, raw_left decremented by 0
     - 3
     - Survives. raw_left only enables the raw shift register, which then shifts on after the fourth pixel, and nothing reads it before the next half row reloads it.
   * - 4
     - 30
     - hdr_unpack, quad_sum bit 24 stuck at 0 into lead_sum
     - 1
     - Caught by ``case=lane_narrow_east,latency=1,gaps=10,backpressure=50,reset=2,reset_tile=3,seed=6``.
   * - 4
     - 91
     - hdr_sad, level_first not reset
     - 3
     - Survives. level_first is used only under level_valid and shifts through in LEVELS cycles.
   * - 5
     - 11
     - hdr_pack, collected reset data bit 4 inverted
     - 3
     - Survives. Seven mantissas shift into collected before the first word is pushed.
   * - 5
     - 22
     - hdr_sad, diff reset value stuck at 1
     - 3
     - Survives. As seed 1 mutant 92, diff is reloaded before any use.
   * - 5
     - 24
     - hdr_sad, finish registers loaded at next_row 6 instead of 7
     - 2
     - Survives. The fields are the same for every row of the block's last pass, and the previous result leaves about 10 cycles after its last row, long before row 6 of the next block.
   * - 5
     - 30
     - hdr_sad, raw bank row 1 gate not enabled in reset
     - 3
     - Survives. Each raw row is loaded in the block's first pass before it is compared.
   * - 5
     - 95
     - hdr_sad, job_base < 0 becomes < 1 in job_word_first
     - 3
     - Survives. Equivalent, because both give word 0 for a base of 0.
   * - 5
     - 97
     - hdr_sad, read_row == 7 stuck at 0 in block_end
     - 3
     - Survives. As seed 2 mutant 91, the next job is taken a cycle later.
   * - 5
     - 99
     - hdr_sad, diff reset write stuck at 0
     - 3
     - Survives. As seed 1 mutant 92, diff is reloaded before any use.
   * - 6
     - 0
     - hdr_unpack, region_spacing not reset
     - 3
     - Survives. The spacing only delays region plane writes by up to three cycles.
   * - 6
     - 35
     - hdr_sad, bit 3 of diff stuck at 0 in sum_high
     - 1
     - Caught by ``case=lane_narrow_west,latency=600``.
   * - 6
     - 91
     - hdr_sad, read_raw_ahead stuck at 0
     - 3
     - Survives. No raw row is read ahead, so the first pass reads each row in its raw slot and gets the same samples later.
   * - 6
     - 97
     - hdr_sad, penalty reset write enable inverted
     - 3
     - Survives. penalty is reloaded before use and read only under sum_valid.
   * - 6
     - 101
     - hdr_lane_ctrl, ~result_block stuck at 1 in merge_ready
     - 2
     - Survives. Jobs take block 0 and then block 1 of a buffer, so block 1's result always finds known[b][0] set.
   * - 7
     - 0
     - hdr_unpack, raw_request_addr[0] stuck at 1 into held_addr
     - 2
     - Survives. As seed 2 mutant 19, a raw plane write is never held.
   * - 7
     - 10
     - hdr_sad, final_penalty reset write enable inverted
     - 3
     - Survives. final_penalty is reloaded before use and read only under final_valid.
   * - 7
     - 25
     - hdr_unpack, link_row_end at word 3 for region rows 16 to 31
     - 2
     - Survives. The miscount starts after raw row 15, which waits until block 1 has read every row, so no fill word waits on it and the next descriptor restarts the count.
   * - 7
     - 92
     - hdr_blend, raw_left[0] stuck at 1 in the decrement
     - 3
     - Survives. As seed 4 mutant 15, the shift register shifts on after its last pixel is used.
   * - 7
     - 95
     - hdr_unpack, queue_count_stay[2] stuck at 0
     - 2
     - Survives. Bit 2 is set only at four words, which the queue never holds (seed 4 mutant 10).
   * - 7
     - 96
     - hdr_unpack, quad gate not enabled in reset
     - 3
     - Survives. The quad registers keep their values through reset and are rewritten before use, as for seed 3 mutant 26.
   * - 7
     - 99
     - hdr_sad, window_shift loaded while compare_valid is low
     - 3
     - Survives. next_move reloads window_shift before the next compare.
   * - 7
     - 102
     - hdr_pack, group_or gate always enabled
     - 3
     - Survives. group_or loads idle values, and pixel 0 of every group reloads it.
   * - 7
     - 104
     - hdr_unpack, raw_lead_buffer stuck at 0 into held_buffer
     - 2
     - Survives. As seed 2 mutant 19, a raw plane write is never held.
   * - 8
     - 19
     - hdr_sad, next_base[2] stuck at 0 in group_mask
     - 2
     - Survives. The first group's mask changes only for a block base of 28 or more, which needs px - rox >= 56, beyond px <= 16 and rox >= -32 (doc/spec.rst, Predictor and reference region).
   * - 8
     - 20
     - hdr_unpack, queue_count_grow < 4 stuck at 1 in queue_room
     - 2
     - Survives. As seed 4 mutant 10, the queue never holds four words.
   * - 8
     - 101
     - hdr_sad, base_sad starts from the last best instead of 0xFFFF
     - 2
     - Survives. The zero vector is always in frame with V <= 19,380 (doc/spec.rst, Motion search), so an in-frame candidate always replaces the start value.
   * - 8
     - 104
     - hdr_unpack, held_valid load stuck at 0
     - 2
     - Survives. As seed 2 mutant 19, a raw plane write is never held.

.. list-table:: Survivors of release 1.0's top draws before the bench changes (signoff/hdr_top.toml)
   :header-rows: 1
   :widths: 8 7 30 9 46

   * - seed
     - mutant
     - change
     - class
     - after the bench changes
   * - default
     - 100
     - hdr_sad (u_lane1), next_busy stuck at 1 in raw_ahead
     - 3
     - Survives. No raw row is read ahead, so the first pass reads each row in its raw slot, and frame cycles and throughput do not change.
   * - default
     - 109
     - hdr_unpack (u_lane3), held_buffer stuck at 1
     - 2
     - Survives. A raw write is never held behind a region write, and a probe run of region_issue & raw_request in every lane saw none in all twelve runs.
   * - 1
     - 1
     - hdr_vectors, urgent reads the other half_state entry
     - 3
     - Survives. Only the order of lane-row vector requests changes.
   * - 1
     - 5
     - hdr_writeback, vjob_last loaded at every record
     - 3
     - Survives. vjob_last is read only while vjob_pending is set, and it then holds the value of the record that ended the beat.
   * - 1
     - 15
     - hdr_top, lane_idle[2] stuck at 1 in lanes_idle
     - 2
     - Survives. A frame ends only after every lane's last record is written and the next start comes later, and a probe run saw take_start wait for lanes_idle in none of the twelve runs.
   * - 1
     - 23
     - hdr_sad (u_lane3), read_word_last[1] stuck at 1
     - 2
     - Survives. A last word below 2 needs a region clamped at the west edge of the frame, which lane 3 never is (doc/spec.rst, Predictor and reference region).
   * - 1
     - 24
     - hdr_unpack (u_lane3), clipped_pixel reset data bit 9 inverted
     - 2
     - Survives. clipped_pixel is reloaded with SAT_LEVEL in the first cycle out of reset, before the first raw word, and a probe run with the wrong reset value passes all twelve runs.
   * - 1
     - 25
     - hdr_pack (u_lane0), merge_busy inverted
     - not settled
     - Survives. By reasoning the hold path toggles the inverted flop, so a record push and idle move by a cycle at most, but a scratch copy with the output inverted fails every lane run and the drawn change itself was not tried on the lane bench.
   * - 1
     - 93
     - hdr_unpack (u_lane3), held_buffer takes ~raw_request_buffer
     - 2
     - Survives. As default mutant 109, held_valid never rises.
   * - 1
     - 99
     - hdr_writeback, lane_ce_high tile_x[0] stuck at 1
     - 2
     - Survives. An even tile's record also writes zero into the odd tile's half of its slot, which the odd tile's record rewrites before the vector beat reads it or the strobe masks.
   * - 1
     - 100
     - hdr_sad (u_lane3), return_raw not reset
     - 2
     - Survives. return_raw is recomputed every cycle from granted, and each block loads its raw rows before it compares them.
   * - 1
     - 103
     - hdr_sad (u_lane2), job_base < 0 becomes < 1
     - 3
     - Survives. Equivalent, because both give word 0 for a base of 0.
   * - 1
     - 105
     - hdr_unpack (u_lane2), region_spacing[1] stuck at 0
     - 3
     - Survives. Spaced region writes come every two cycles instead of four, so the search stalls more (STALLS 199 against 189 in top_edges) with the same output.
   * - 2
     - 1
     - hdr_unpack (u_lane3), wait_after inverted
     - 1
     - Caught by ``case=top_bright,wstall=100``.
   * - 2
     - 6
     - hdr_regs, ref_base_low[22] stuck at 0
     - 1
     - Caught by ``case=top_first``.
   * - 2
     - 9
     - hdr_lane_ctrl (u_lane0), same-cycle result term stuck at 0 in merge_ready
     - 3
     - Survives. The merge starts a cycle later, once known[b][0] is set, and frame cycles do not change.
   * - 2
     - 10
     - hdr_vectors, vec_ready of lane 1 half 0 reads lane 3's state
     - 1, not caught
     - Survives. Lane 1 hangs if lane 3 has already released its even half, which an earlier form of the tall frame of top_bright reached and the final bench's lane order does not.
   * - 2
     - 93
     - hdr_pack (u_lane1), delay_line reset write enable inverted
     - 2
     - Survives. delay_valid shifts with the data, so the reset value never reaches a valid word.
   * - 2
     - 103
     - hdr_sad (u_lane1), ~read_row_open stuck at 1 in row_start
     - 3
     - Survives. The next-row fields are reloaded with the same values at every word of a row, and next_issued still rises at the row's last word.
   * - 2
     - 105
     - hdr_writeback, stage_ce_high forced on outside vjob_grant
     - 3
     - Survives. It adds reads of the high staging macro and zero writes to an odd record slot, and no read in flight is disturbed because writes are granted only with read_next low.
   * - 2
     - 107
     - hdr_unpack (u_lane0), quad_sum reset write stuck at 0
     - 2
     - Survives. quad_sum is written on every pixel before lead_valid marks it.
   * - 3
     - 3
     - hdr_sad (u_lane2), read_row == 7 stuck at 0 in block_end
     - 3
     - Survives. The next job is taken a cycle later, when read_active falls.
   * - 3
     - 10
     - hdr_vectors, candidate looks at the other half
     - 3
     - Survives. It can only delay a request, and a probe run of all twelve runs never saw the other half free while the target half was in use.
   * - 3
     - 29
     - hdr_sad (u_lane1), read_raw_ahead kept at 1 after the first grant
     - 3
     - Survives. raw_ahead also needs ~pass_ready, which holds through the first pass, and read_raw_loaded blocks it after that.
   * - 3
     - 95
     - hdr_unpack (u_lane1), raw quad gate not enabled in reset
     - 2
     - Survives. The odd row reads the raw line only after the even row of the same tile has written it.
   * - 4
     - 1
     - hdr_align (u_lane1), spacing == 1 stuck at 1 in ref_read_soon
     - 3
     - Survives. The lane bench catches the same change on a scratch copy (case=lane_workload,latency=100, in_ready low in more than 2 of 8 cycles, doc/interface.rst, Fill link), but in the top it only makes the fill wait more and throughput stays at 3691 pixels per kcycle.
   * - 4
     - 4
     - hdr_fetch, lane 0 row offset loaded at every lane's row step
     - 2, not proven
     - Survives. Lane 0 sets up each row first, so another lane's stepped offset equals lane 0's, and at the two exceptions a probe run found (end of the tall frame) lane 0's offset is rewritten before it is read.
   * - 4
     - 5
     - hdr_read_dist, descriptor entry gate not enabled in reset
     - 2
     - Survives. Both pointers reset to zero and every entry is written before it is read.
   * - 4
     - 8
     - hdr_lane_ctrl (u_lane0), searching cleared every cycle
     - 1
     - Caught by ``case=top_multi``.
   * - 4
     - 17
     - hdr_sram_256x64 (u_writeback, low staging macro), we stuck at 1
     - 2
     - Survives. With the macro's read-before-write the read returns the old word and the slot is rewritten after its only read, so only a write-through macro would expose it.
   * - 4
     - 19
     - hdr_sram_256x32 (u_vectors.u_vec0), we stuck at 1
     - 2
     - Survives. Each predictor entry is read once per frame row, and the half is refilled after the overwrite before its next use.
   * - 4
     - 25
     - hdr_unpack (u_lane1), ~region_addr[0][5] stuck at 1 in region_issue
     - 3
     - Survives. Region writes go unspaced and the search stalls a cycle per write, with throughput at 3699 pixels per kcycle.
   * - 4
     - 31
     - hdr_read_dist, desc_pop[0] stuck at 1 in desc_count
     - 3
     - Survives. Lane 0's count runs down and desc_room[0] is low one cycle in four, which only delays a setup by a cycle.
   * - 4
     - 91
     - hdr_unpack (u_lane1), raw_line reset write stuck
     - 2
     - Survives. As seed 3 mutant 95, the raw line is written before it is read.
   * - 4
     - 103
     - hdr_read_dist, descriptor entry gate not enabled in reset
     - 2
     - Survives. As seed 4 mutant 5, every entry is written before it is read.
   * - 4
     - 106
     - hdr_writeback, pick_ce_high forced on
     - 2
     - Survives. As seed 1 mutant 99, the zero written to the odd half is rewritten or masked.
   * - 5
     - 17
     - hdr_sram_256x32 (u_vectors.u_vec0), we stuck at 1
     - 2
     - Survives. As seed 4 mutant 19, the half is refilled before its next use.
   * - 5
     - 32
     - hdr_unpack (u_lane3), region_row reset value 4
     - 2
     - Survives. Every fill starts with a descriptor, which clears region_row (doc/spec.rst, Fill order).
   * - 5
     - 33
     - hdr_pack (u_lane0), round_index[1] inverted
     - 3
     - Survives. The count runs 2, 1, 0, 3, 6, 5, 4, 7 and still reaches 7 on every eighth mantissa, so words are pushed at the same cycles.
   * - 5
     - 94
     - hdr_pack (u_lane0), collected reset write stuck
     - 2
     - Survives. Seven mantissas shift in before the first push.
   * - 5
     - 96
     - hdr_lane_ctrl (u_lane1), known reset value 1
     - 1
     - Caught by ``case=top_multi,backpressure=40,seed=5,error=1,wstall=100``.
   * - 5
     - 106
     - hdr_unpack (u_lane2), ref_read_soon term stuck at 1 in wait_after
     - 3
     - Survives. Raw words also wait while a reference read is near, which doc/interface.rst (Fill link) allows, and throughput stays at 3693 pixels per kcycle.
   * - 5
     - 107
     - hdr_sad (u_lane0), raw bank row 7 gate not enabled in reset
     - 2
     - Survives. The row is loaded in the first pass before the compare uses it.
   * - 5
     - 109
     - hdr_fetch, setup_pick valid bit inverted for the lane three after the last winner
     - not settled
     - Survives. The faulty pick was seen only mid-frame in two runs, where it delays a setup, and it hangs only when a lane falls a whole tile behind the lane above it, which no case forces.
   * - 6
     - 1
     - hdr_unpack (u_lane1), link_row reset value 2
     - 2
     - Survives. As seed 5 mutant 32, the first descriptor clears it.
   * - 6
     - 3
     - hdr_sad (u_lane2), bit 0 of start + m inverted in group_mask
     - 2
     - Survives. The lane bench catches the same change on a scratch copy (case=lane_edge_east,backpressure=60,gaps=30,seed=2), but the change differs only at cx 24 and 25, which need a region clamped at the east edge, and lane 2 of the top never is.
   * - 6
     - 18
     - hdr_reset_sync, stage1 never reset
     - 3
     - Survives. stage2 still falls at once with rst_n, and the release comes one clk edge earlier with CORE_RESET still held longer than 16 cycles.
   * - 6
     - 19
     - hdr_top, lanes_idle stuck at 1
     - 2
     - Survives. As seed 1 mutant 15, a start never waits for lanes_idle.
   * - 6
     - 32
     - hdr_sad (u_lane2), job_row0 < 0 becomes < 1
     - 3
     - Survives. Equivalent, because both give pass row 0 for row 0.
   * - 6
     - 33
     - hdr_sad (u_lane1), job_base + 30 instead of + 22
     - 3
     - Survives. A row reads one or two more plane words, whose candidates are masked or unused, so only cycles are added.
   * - 6
     - 97
     - hdr_unpack (u_lane1), ~region_addr[0][5] stuck at 0
     - 3
     - Survives. Region rows 0 to 7 are spaced too, which changes timing only and keeps throughput at 3693 pixels per kcycle.
   * - 6
     - 100
     - hdr_lane_ctrl (u_lane2), searching[1] cleared every cycle
     - 1
     - Caught by ``case=top_multi``.
   * - 6
     - 106
     - hdr_sad (u_lane2), diff reset value stuck at 1
     - 2
     - Survives. diff is recomputed every cycle and diff_valid has its own reset.
   * - 7
     - 1
     - hdr_writeback, job_vector not reset
     - 2
     - Survives. Every use is qualified by job_active, and every grant loads it.
   * - 7
     - 3
     - hdr_read_dist, bit 1 of desc_count stuck at 0 in desc_room
     - 2
     - Survives. No lane sets up a tile while its queue is full, so desc_room is high whenever it is used.
   * - 7
     - 27
     - hdr_blend (u_lane2), exclusion_level[4] stuck at 0
     - 1
     - Caught by ``case=top_multi``.
   * - 7
     - 102
     - hdr_sad (u_lane0), read_raw_ahead cleared at prepare
     - 3
     - Survives. No raw row is read ahead and the first pass loads the rows in its raw slots, with throughput at 3693 pixels per kcycle.
   * - 7
     - 108
     - hdr_sad (u_lane2), read_word_last loaded outside the prepare cycle
     - 2
     - Survives. Lane 2 is never clamped at a frame edge, so every last word is 2 or 3 and the stale value never matches (doc/spec.rst, Predictor and reference region).
   * - 8
     - 24
     - hdr_unpack (u_lane1), merge_buffer stuck at 0 in guarded
     - 1
     - Caught by ``case=top_multi``.
   * - 8
     - 109
     - hdr_sad (u_lane0), read_raw_ahead toggled at job_take
     - 3
     - Survives. The prepare cycle sets read_raw_ahead again before the first issue.
   * - 8
     - 111
     - hdr_sad (u_lane0), read_raw_ahead inverted in raw_ahead
     - 3
     - Survives. Raw rows are read between rows of the first pass instead of before it, the same rows are loaded, and throughput stays at 3693 pixels per kcycle.

.. list-table:: Survivors of the ECO configuration's draws before the bench changes (signoff/hdr_top_eco.toml)
   :header-rows: 1
   :widths: 8 7 30 9 46

   * - seed
     - mutant
     - change
     - class
     - after the bench changes
   * - default
     - 7
     - hdr_read_dist, desc_room reads the count of lane i^2
     - 3
     - Survives. No descriptor queue reached two entries in a probe run of all twelve runs, so the change can at most delay a setup.
   * - default
     - 96
     - hdr_writeback, vjob_index load inverted
     - 1
     - Caught by ``case=top_multi,backpressure=40,seed=5,error=1,wstall=100``.
   * - default
     - 107
     - hdr_cfg_cdc, frame_state == FRAME_IDLE stuck at 1 in take_start
     - 3
     - Survives. The start is taken in the last cycle of FRAME_WAIT instead of the first of FRAME_IDLE, and the launch four cycles later finds FRAME_IDLE either way.
   * - default
     - 108
     - hdr_writeback, row_step on phases 0 and 1 instead of 2
     - 3
     - Survives. row_q holds the right sum from phase 1 and is read only at that lane's next job, at least three cycles later.
   * - 1
     - 0
     - hdr_writeback, vjob_last loaded at every record
     - 3
     - Survives. vjob_last is read only while vjob_pending is set, and it then holds the value of the record that ended the beat.
   * - 1
     - 10
     - hdr_writeback, change_value reset bit 8 inverted
     - 2
     - Survives. change_value reloads every cycle and base_bus is masked during reset, so the reset value never reaches a bank.
   * - 1
     - 12
     - hdr_writeback, lane 1 word_count clear at frame start goes to lane 3
     - 2
     - Survives. word_count is already 0 at every frame start, because a frame ends on a record and a start is taken only when the core is idle.
   * - 1
     - 22
     - hdr_regs, tiles[5] stuck at 1 in geometry_ok
     - 1
     - Caught by ``case=top_edges,reset=core,backpressure=20,seed=3,causes=core``.
   * - 1
     - 27
     - hdr_cfg_cdc, hclk inverted at u_alive_sync
     - 1
     - Caught by ``case=top_edges,causes=vectors,vector_lane=3``.
   * - 1
     - 91
     - hdr_writeback, lane_ce_high tile_x[0] stuck at 1
     - 2
     - Survives. An even tile's record also writes zero into the odd tile's half of its slot, which the odd tile's record rewrites before the vector beat reads it or the strobe masks.
   * - 1
     - 96
     - hdr_writeback, wrap_delta loaded in every cycle but frame_start
     - 3
     - Survives. Settings are static from 4 cycles before frame_start through the frame, so the same value is loaded a cycle later, long before the first row wrap.
   * - 1
     - 98
     - hdr_read_dist, desc_clk gate not enabled in reset
     - 2
     - Survives. Both pointers reset to zero and every descriptor entry is written before it is read.
   * - 1
     - 107
     - hdr_writeback, vjob_slot load inverted
     - 1
     - Caught by ``case=top_bright,wstall=100``.
   * - 2
     - 2
     - hdr_regs, ref_base_low[22] stuck at 0
     - 1
     - Caught by ``case=top_first,causes=responses``.
   * - 2
     - 92
     - hdr_writeback, stage_ce_high forced on outside vjob_grant
     - 3
     - Survives. It adds reads of the high staging macro and zero writes to an odd record slot, and no read in flight is disturbed because writes are granted only with read_next low.
   * - 2
     - 93
     - hdr_writeback, quarter_load[2] on phases 0 to 2
     - 3
     - Survives. Quarter 2 reloads hold[job_lane], which is stable through the job.
   * - 2
     - 98
     - hdr_writeback, row_step also on row 15
     - 3
     - Survives. row_q is stepped after row 15 and overwritten by the next tile's base load before that lane's next job.
   * - 3
     - 11
     - hdr_writeback, vjob_ty load condition inverted
     - 1
     - Caught by ``case=top_multi,causes=vectors,vector_lane=1``.
   * - 3
     - 95
     - hdr_writeback, vjob_index[0] loaded while the record waits
     - 2
     - Survives. It loads the same tile_x[5:3] unless the lane's previous vector job is still pending eight tiles later, and the lane blocks long before that.
   * - 3
     - 100
     - hdr_read_dist, beat_clk gate held in reset
     - 2
     - Survives. A lane sees the beat data only with in_valid, which a load sets together with new data (doc/interface.rst, Fill link).
   * - 3
     - 107
     - hdr_writeback, stage_we not reset
     - 2
     - Survives. stage_we is written every cycle out of reset, and stage_ce, which is reset, gates it.
   * - 4
     - 1
     - hdr_read_dist, desc_pop[0] stuck at 1 in desc_count
     - 3
     - Survives. Lane 0's count runs down and desc_room[0] is low one cycle in four, which only delays a setup by a cycle.
   * - 4
     - 6
     - hdr_writeback, stage_we set in the read_next branch
     - 2
     - Survives. With the macro's read-before-write the read returns the old word and the slot is overwritten after its only read, so only a write-through macro would expose it.
   * - 4
     - 16
     - hdr_writeback, b_outstanding bit 5 stuck at 0 on increment
     - 1
     - Caught by ``case=top_bright,wstall=100``.
   * - 4
     - 17
     - hdr_read_dist, pin_lane reset value
     - 2
     - Survives. pin_lane is read only while pin_valid is set, and pin_valid is set only with a new pin_lane.
   * - 4
     - 28
     - hdr_read_dist, beat_clk gate held in reset
     - 2
     - Survives. As seed 3 mutant 100, the beat data is seen only with in_valid.
   * - 4
     - 93
     - hdr_writeback, pick_ce_high forced on
     - 2
     - Survives. As seed 1 mutant 91, the zero written to the odd half is rewritten or masked.
   * - 4
     - 98
     - hdr_writeback, rr_last never updated
     - 3
     - Survives. The priority becomes fixed instead of round robin, and no lane starves at one word per 8 cycles each.
   * - 4
     - 103
     - hdr_writeback, vjob_ty loaded at every transfer
     - 1
     - Caught by ``case=top_bright,wstall=100``.
   * - 5
     - 93
     - hdr_writeback, tile_x clear at frame start lost
     - 2
     - Survives. tile_x is 0 after every frame, because the last record wraps it.
   * - 5
     - 98
     - hdr_writeback, vjob_last[2] loaded while the record waits
     - 3
     - Survives. The same value as at the transfer is loaded earlier.
   * - 6
     - 24
     - hdr_top, settings[209] stuck at 0 at cfg_gain of u_lane1
     - 1
     - Caught by ``case=top_multi,causes=vectors,vector_lane=1``.
   * - 6
     - 25
     - hdr_writeback, lane_addr reads the tile_x of lane i^2
     - 1, not caught
     - Survives. The record slot address takes lane i^2's tile column, which equals lane i's whenever the two lanes are within a tile of each other; no run holds two lanes a tile apart when a record is written.
   * - 7
     - 0
     - hdr_writeback, job_vector not reset
     - 2
     - Survives. job_vector is read only while job_active is set, which the reset clears, and every job start loads it.
   * - 7
     - 1
     - hdr_read_dist, entry_q[5] of lane 0's second descriptor entry stuck at 0
     - 1, not caught
     - Survives. It needs a non-first frame whose vectors set that predictor bit for lane 0's odd tiles, which no case has.
   * - 7
     - 4
     - hdr_top, settings[130] stuck at 0 at cfg_vec_in_base of u_vectors
     - 1
     - Caught by ``case=top_bright,wstall=100``.
   * - 7
     - 10
     - hdr_writeback, base_bus[31] stuck at 0 into row_q of lane 1
     - 1
     - Caught by ``case=top_multi,causes=vectors,vector_lane=1``.
   * - 7
     - 98
     - hdr_cfg_cdc, ahb_in_reset branch of START_IDLE never taken for check_count
     - 2
     - Survives. check_count is written there only by take_start, which already needs ahb_in_reset low.
   * - 7
     - 105
     - hdr_read_dist, beat_ptr not reset
     - 2
     - Survives. beat_ptr is used only while beat_valid is set, and the load that sets beat_valid loads beat_ptr.
   * - 8
     - 4
     - hdr_top, settings[256] stuck at 0 at cfg_ghost_threshold of u_lane3
     - 1
     - Caught by ``case=top_multi,causes=vectors,vector_lane=1``.
   * - 8
     - 5
     - hdr_read_dist, desc_room reads the count of lane i^1
     - 3
     - Survives. As default mutant 7, the change can at most delay a setup.
   * - 8
     - 16
     - hdr_writeback, bit 2 of tile_y + 1 stuck at 0
     - 1
     - Caught by ``case=top_multi,causes=vectors,vector_lane=1``.
   * - 8
     - 29
     - hdr_cfg_cdc, check_count[1] stuck at 1
     - 1
     - Caught by ``case=top_multi,backpressure=40,seed=5,error=1,wstall=100``.

Survivors that stay class 1 and uncaught:

* Top seed 2, mutant 10: ``vec_ready`` of lane 1's even half reads lane 3's state in ``hdr_vectors``. It hangs only when lane 3 releases its half before lane 1 asks for it, and no run holds lane 1 that far behind.
* ECO seed 6, mutant 25: the record slot address in ``hdr_writeback`` takes the tile column of lane ``i^2``, which differs from lane ``i``'s only when the two lanes are a tile apart, and no run holds them so.
* ECO seed 7, mutant 1: bit 5 of lane 0's second descriptor entry stuck at 0 in ``hdr_read_dist``. No case has a non-first frame whose predictors set that bit for lane 0's odd tiles.

Not settled:

* Top seed 1, mutant 25: ``merge_busy`` of ``u_lane0.u_pack`` inverted. By reasoning the record push and ``idle`` move by a cycle at most, but a scratch copy of the lane with the flop's output inverted fails every lane run, so the drawn change and the scratch change differ, and the drawn change was not run on the lane bench.
* Top seed 5, mutant 109: the valid bit of the lane three places after the last winner inverted in ``hdr_fetch``'s setup pick. It hangs only when one lane falls a whole tile behind the lane above it at the end of a frame, which no case forces.
* Top seed 4, mutant 4: class 2 by reasoning, but a probe run saw two near approaches at the end of the tall frame, so it is not proved.

Mutant 109 and the lane's fill link
-----------------------------------

Top mutant 109 holds ``held_buffer`` of ``u_lane3.u_unpack`` at 1, and the lane draws hold the same path in six mutants (seed 2 mutant 19, seed 3 mutants 101 and 113, seed 7 mutants 0 and 104, seed 8 mutant 104).
They change an output only when a raw plane write is held back because a region write issues in the same cycle.
The lane's fill link (``doc/interface.rst``, Fill link) fixes the order of a tile's words and leaves their timing free: the sender may leave gaps anywhere, and the result link may stall.
The order alone keeps the two writes apart.
Region row ``r + 2`` follows raw row ``r + 1`` (``doc/spec.rst``, Fill order), and raw row ``r``'s writes come at most four cycles after it leaves the raw word queue.
The queue holds at most four words and the lane takes no raw word while it is full, so raw row ``r`` has drained when the last word of raw row ``r + 1`` moves, and the first write of region row ``r + 2`` comes at least six cycles later.
Gaps only widen that distance.
Region rows 16 to 31 follow raw row 15, which moves only once block 1 has read every tile row, so no raw read of that buffer can slow its drain.
A probe run in a scratch copy of ``hdr_unpack.sv`` counted the cycles with a raw request and a region issue together in 516 lane runs of every case at 1, 3 and 100 cycles of latency, backpressure up to 95% and gaps up to 90%, and found none; the closest were four cycles apart.
The lane bench therefore has no input order that reaches these mutants, and they stay class 2 at both levels.
The same probe saw the raw word queue hold three words at most, which leaves the queue-full mutants (lane seed 4 mutant 10, seed 8 mutant 20, seed 7 mutant 95) class 2 too.

Run times
---------

The sum of the twelve runs' wall times, on the same machine at a load of 5 to 9 on 15 cores, each bench built from its own checkout:

.. list-table::
   :header-rows: 1

   * - bench
     - ``b6b0b9d``
     - ``93428c2``
   * - lane (``tb/run_lane_bench.sh``)
     - 0.43 s
     - 0.55 s
   * - top (``tb/run_top_bench.sh``)
     - 13.6 s
     - 16.1 s
   * - top as patched for release 1.1 (the runs of a sign-off bench check)
     - 23.2 s
     - 25.9 s

All stay under the 40 s that sign-off allows for a bench's runs together.
A review draw of the lane took 3.5 to 7.5 minutes, one of a top configuration 5 to 29 minutes, as the load of the machine varied.
``make ci`` runs the default draws only.

Findings
--------

A stale vector read address
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the new cases were being tried against mutants, one run of the unmutated design failed:

.. code-block:: text

   +case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100 +latency=20
   mismatch at 0x5556029d40, frame 5 output row 36 column 32 (lane 1, tile 0,2): got 098f5b070e17bc861b3e0d365877abd0 expected 098f5af385c15c8610bc67a3d9731d4f
   mismatch at 0xaaaa831200, frame 5 vectors tile row 2 lane 1 tiles from 0: got 5967366c8e94703c00fd081802610210 expected 5967366c8e94703c023ff2f8041000f8
   memory compared: 17 beats differ, 18100 reads, 3100 writes, 2 error responses

The fault is in the design.
``hdr_vectors`` loads ``vec_req_addr`` one cycle after the lane and row that it is made from.
A new lane-row sets ``request_gap`` to 1 only when it is 0, and otherwise counts it down, so a lane-row that starts while the gap is 1 makes ``vec_req_valid`` rise in the next cycle with the previous lane-row's address.
In this run the read for lane 1's tile row 2 in frame 5 (T = 1, R = 9) went out at 0xAAAA82C000, lane 0's row 2, instead of 0xAAAA82C200, and the tracker tagged the beat as lane 1's.
Lane 1's tile (0, 2) was then predicted from lane 0's vector (``doc/spec.rst``, Vectors, and Predictor and reference region), and its region rows were read in two beats each instead of three, which accounts for the 32 reads missing.
The reference model, replayed with lane 0's entry in place of lane 1's, gives exactly the words that the run wrote.
``+error=1`` only moves the later frames in time, and the short read latency and the W stalls line the lane-row start up with the last cycle of the gap; none of the twelve runs starts a lane-row at a gap of 1.
A scratch copy of the RTL that keeps the gap at 1 or more at every start passed this run and the twelve, and was not kept.

The design is not changed in this job.
The run stays in the project as ``make bench-findings``, which fails until an RTL change mends it, and neither ``make ci`` nor ``make signoff`` runs it, since the sign-off benches must pass.
It affects release 1.0 and release 1.1 alike, because the ECO does not touch ``hdr_vectors``.

Weaknesses that remain
~~~~~~~~~~~~~~~~~~~~~~

* No case has more than 33 tile rows, so bits 6 to 8 of the tile-row counters are never set: R = 270 costs about 146,000 cycles at T = 1, some 8 s of simulation, and R = 129 about 4 s, which the 40 s budget of all runs together did not leave.
  No drawn mutant lies in those bits.
* ``MOTION_PENALTY`` bits 0, 2 and 3 decide no vector in some lanes.
* Two lane mutants reached through the top (seed 4 mutant 8 and seed 6 mutant 100, ``searching`` cleared in ``hdr_lane_ctrl``) show only when the lane's search runs ahead of a merge that the output link holds, which needs long W stalls at a short read latency.
  ``+case=top_workload +wstall=300 +latency=20`` is one such run at an earlier stage of the bench; all twelve runs are in use, and giving one of them those conditions would drop the conditions it was made for.
* The write-enable mutants of the staging and vector memories are class 2 only because the memory models return the old data on a write, as the kit's models do.
* The ``reset=start`` run accepts either outcome for an AHB reset pulse near the settings copy, so a copy check of two cycles instead of four (ECO seed 8, mutant 29) passes that run; another run catches that mutant, but the copy window itself is not measured.
