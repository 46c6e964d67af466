Error cause bench and top mutant 109
====================================

Release 1.1 checks ``ERROR_CAUSE`` in the top testbench as patched by ``eco/error_cause_bench.patch``.
The patch adds cause trials to seven of the twelve runs of ``designs/hdr_top.json`` and a cause record to the AXI memory model, which every read of ``ERROR_CAUSE`` is checked against.
``make eco-src`` applies it with the RTL patch to the copy under ``build/hdr_top_eco/src``.
This run added one case to the patched bench, a read error that answers in the clk cycles just after a short AHB reset, and looked again at top mutant 109.

Cases
-----

Each test item is covered by the run and the bench task below.
A run is named by its plusargs, as in the sign-off reports.

.. list-table:: Test items and their runs
   :header-rows: 1

   * - item
     - run
     - task
   * - each cause alone: ``READ``, ``WRITE``, ``DECODE``, ``READ_LANE``
     - ``+case=top_first +causes=responses``
     - ``causes_responses``
   * - each cause alone: ``REFUSED``
     - ``+case=top_first +reset=start``
     - ``run_start_reset`` (refused geometries)
   * - EXOKAY, SLVERR and DECERR on R and on B
     - ``+case=top_first +causes=responses``
     - ``causes_responses``
   * - ``READ_LANE`` for tile and reference reads of every lane
     - ``+case=top_workload +backpressure=25 +latency=300 +seed=4 +causes=lanes``
     - ``causes_lanes``
   * - ``READ_LANE`` for vector reads of every lane
     - lane 0 in the run above, lanes 1 and 2 in ``+case=top_multi +causes=vectors +vector_lane=1``, lane 3 in ``+case=top_edges +causes=vectors +vector_lane=3``
     - ``wait_vector_error``
   * - a refused start together with an AXI error
     - ``+case=top_first +latency=1 +backpressure=50 +seed=6 +causes=meet``
     - ``causes_meet``
   * - a W1C clear in the same cycle as a new cause
     - ``+case=top_first +latency=1 +backpressure=50 +seed=6 +causes=meet``
     - ``causes_meet``
   * - an R error with ``rst_n`` asserted within eight cycles of the launch
     - ``+case=top_edges +reset=core +backpressure=20 +seed=3 +causes=core``
     - ``causes_core``
   * - a one-cycle ``ahb_hresetn`` just after an error launch and just after a completion launch
     - ``+case=top_first +reset=ahb +causes=ahb``
     - ``causes_ahb``
   * - ``rst_n`` alone in mid-traffic with an error crossing, and an access to ``ERROR_CAUSE`` in the first cycle after it ends
     - ``+case=top_edges +reset=core +backpressure=20 +seed=3 +causes=core``
     - ``causes_core``
   * - ``ahb_hresetn`` alone in mid-traffic with an error crossing, and an access to ``ERROR_CAUSE`` in the first cycle after it ends
     - ``+case=top_first +reset=ahb +causes=ahb``
     - ``causes_ahb`` (``pulse_ahb_reset``)
   * - a read error in the 15 clk cycles after a short AHB reset (new)
     - ``+case=top_first +reset=ahb +causes=ahb``
     - ``causes_rearm``
   * - ``ERROR_CAUSE`` is not zero whenever ``INT_STATUS.ERROR`` rises
     - every run
     - assertion ``error_has_cause`` in ``hdr_regs``, and ``check_cause`` at every read
   * - a fill order that holds a raw write back behind a region write (top mutant 109)
     - none
     - not reachable, see below

Read errors after a short AHB reset
-----------------------------------

The core holds a new error request back for 15 ``clk`` cycles after it sees either reset end, so that a request cut by the reset still finds its causes in the launch register.
Before this run, a re-arm count shortened from 15 to 3 passed every run of the bench, and only ``make cause-race`` caught it.
``causes_rearm`` first measures the usual delay from a read error to ``INT_STATUS.ERROR``, far from any reset, by reading ``INT_STATUS`` in back-to-back slots.
It then answers eight tile reads with an error between 0 and 11 ``clk`` cycles after a one-cycle AHB reset ends.
``ERROR`` must not be set earlier than 15 ``clk`` cycles after the release plus that delay, less two ``hclk`` periods for synchronizer phase and the polling step.
The causes must then be exactly those of the read.

.. code-block:: text

   23492.9 ns cause: ERROR 11.6 ns after DECERR on a tile read of lane 0, far from a reset
   25015.4 ns cause: SLVERR on a tile read of lane 1 5 clk cycles after an AHB reset, ERROR set 27.3 ns after the release, 0x22
   27360.4 ns cause: 0 of 8 read errors just after an AHB reset raised ERROR too early

With the count shortened to 3, the same trials report:

.. code-block:: text

   24417.9 ns ERROR: ERROR set 17.3 ns after an AHB reset ended, for DECERR 5 clk cycles after it
   27360.4 ns cause: 5 of 8 read errors just after an AHB reset raised ERROR too early

The bound is 20.2 ns after the release in this run, and the design sets ``ERROR`` at 27.3 ns.
A count of 11 or 14 sets it at 22.3 to 24.8 ns, inside the bound, so those remain for ``make cause-race`` to catch.
A later sweep of the count showed that the cause race does not catch them either: at 0.909 ns it fails counts up to 5 and passes 6 and more (``runs/grade_1250_trial.rst``).
The run now takes 2.6 s instead of 1.6 s, and the twelve runs stay well under 40 s together.

Top mutant 109
--------------

Mutant 109 holds ``held_buffer`` in ``u_lane3.u_unpack`` at 1.
It changes an output only when a raw plane write is held back, which needs ``raw_write`` and ``region_issue`` in the same cycle with ``raw_lead_buffer`` at 0.
A temporary print of that condition in a scratch copy of the RTL found it in none of the twelve top runs, in none of about 300 more top runs (latency 1 to 300, backpressure 0 to 90%, W stalls, and in a scratch copy of the memory model a W channel open one cycle in 6 to 24), and in none of 132 lane bench runs with random link gaps of up to 80%.
It never occurs in either buffer, so no top fill order can reach the mutant, and the bench was left unchanged for it.

The link order explains why.
A raw row follows the region row of the same number, and raw plane writes come only from odd raw rows 1 to 15.
A region write issues about 4 cycles after its second word. The first raw write of a row comes about 9 cycles after the row's first raw word and the second 12 to 17 cycles after it, because the queue drains one half a cycle into five more stages.
The region writes of the same row have therefore issued at least 4 cycles before its first raw write.
The next odd region row starts at least 16 link words after the raw row, so its first issue comes at least 4 cycles after the last raw write.
Only the spaced writes of luma rows 8 to 15 can wait, and they follow raw row 15 by at least 4 cycles at the full link rate.
The raw queue was empty at the start of every raw row in the traces.
The drain is slowed only when the merge reads the raw tile of the same buffer, which happens only while block 1 reads it, and the fill guard then holds region rows 16 to 31 back.

.. list-table:: Closest approach in the traces, lane 3
   :header-rows: 1

   * - run
     - raw write after the last region issue
     - next region issue after a raw write
   * - ``+case=top_workload +latency=100``
     - 4 cycles
     - 5 cycles
   * - ``+case=top_workload +latency=1 +wstall=400``
     - 4 cycles
     - 4 cycles
   * - ``+case=top_multi +latency=1``, W open one cycle in 16 (scratch copy)
     - 4 cycles
     - 5 cycles

Sign-off runs
-------------

The release 1.0 configuration was not run again, because ``tb/`` and ``designs/hdr_top.json`` did not change and mutant 109 can't be reached.
Its last run, ``build/signoff/top_base``, still stands for it.

.. list-table:: Verdicts, design, bench, coverage and mutants only
   :header-rows: 1

   * - configuration
     - ``--out``
     - verdict
     - mutants, all and control
   * - ``signoff/hdr_top_eco.toml``, bench before this run
     - ``build/signoff/eco_base``
     - SIGNOFF PARTIAL, 4 passed
     - 29 of 30 and 17 of 20 caught
   * - ``signoff/hdr_top_eco.toml``, bench of this run
     - ``build/signoff/eco_109``
     - SIGNOFF PARTIAL, 4 passed
     - 29 of 30 and 17 of 20 caught
   * - ``signoff/hdr_top_eco.toml --seed 2``, bench of this run, design, bench and mutants
     - ``build/signoff/eco_nseed_2``
     - SIGNOFF PARTIAL, 3 passed
     - 29 of 30 and 17 of 20 caught
   * - ``signoff/hdr_top.toml``
     - ``build/signoff/top_base``
     - SIGNOFF PARTIAL, 4 passed
     - 30 of 30 and 18 of 20 caught, 109 survived

These runs drew the mutants with the default seed.
Their survivors in the ECO configuration are mutants 7, 96, 107 and 108, all in logic from release 1.0.
In the default draw no mutant lies in the new logic (``error_cause``, ``cause_held``, ``cause_launch``, ``rearm_count``, ``read_lane_error``, ``read_decode``, ``write_decode``, ``cause_set``, ``cause_clear``), so its figures say nothing about the change.
The draw comes from each expression's text, and ``--seed N`` gives another.
The ECO's sign-off therefore runs with ``--seed 2`` (``make eco-signoff`` and CI), whose draw puts five mutants into the new logic and passes its bars with this run's bench.

.. list-table:: Mutants in the new logic, draw of seed 2 (``build/signoff/eco_nseed_2``)
   :header-rows: 1

   * - number
     - change
     - verdict
   * - 3
     - ``error_ack_sync`` stuck at 1 in ``error_ack``
     - caught
   * - 8
     - bit 1 of the next ``error_cause`` stuck at 0
     - caught
   * - 23
     - ``rst_n`` inverted in the load of ``rearm_count``
     - caught
   * - 107 (control)
     - ``!error_request && !error_ack`` inverted in ``error_launch``
     - caught
   * - 110 (control)
     - ``!error_request`` stuck at 0 in ``error_launch``
     - caught

The four survivors of that draw lie in release 1.0 logic: mutant 2 (bit 22 of ``ref_base_low`` stuck at 0) and mutants 92, 93 and 98 in the job and row logic of ``hdr_writeback``.

Six more draws were run as a review of the bench, with ``--only design,bench,mutants``.
Seeds 3, 4, 5 and 7 ran on the bench before the re-arm case, and seed 6 ran on both.

.. list-table:: Mutants in the new logic, review draws
   :header-rows: 1

   * - seed
     - number
     - change
     - verdict
   * - 1
     - 14
     - ``m_axi_rresp[0]`` stuck at 1 in ``read_lane_error``
     - caught
   * - 3
     - 5
     - ``r_fire && m_axi_rresp != 2'b00 && trk_lane == i`` stuck at 0 in ``read_lane_error``
     - caught
   * - 3
     - 22
     - ``cause_launch[4]`` inverted
     - caught
   * - 4
     - 25
     - ``hwdata[2]`` inverted in ``cause_clear``
     - caught
   * - 5
     - 14
     - ``access_word[3]`` stuck at 1 in the read of ``ERROR_CAUSE``
     - caught
   * - 6
     - 28
     - ``trk_lane == i`` stuck at 1 in ``read_lane_error``
     - caught
   * - 6
     - 106 (control)
     - the re-arm load of 15 changed to 7
     - survived the bench before the re-arm case, caught with it (``build/signoff/eco_nseed_6``)
   * - 7
     - 15
     - ``trk_lane == i`` inverted in ``read_lane_error``
     - caught
   * - 7
     - 30
     - ``!error_ack`` stuck at 0 in ``error_launch``
     - caught

Every review draw but two passed its bars.
Seed 1 caught 25 of 30 (SIGNOFF FAIL), on survivors in release 1.0 logic: mutants 0, 12, 91, 96 and 107 in ``hdr_writeback``, 10 in its reset value of ``change_value``, 22 (``tiles[5]`` stuck at 1 in ``geometry_ok``), 27 (``hclk`` inverted at ``u_alive_sync``) and 98 (``!rst_n`` stuck at 0 in ``desc_clk``).
Seed 4 caught 25 of 30 on survivors in release 1.0 logic too: 1 (``desc_pop[0]`` stuck at 1 in ``desc_count``), 6 and 16 in ``hdr_writeback``, 17 (the reset value of ``pin_lane``) and 24 (``settings[209]`` stuck at 0 at ``cfg_gain`` of ``u_lane1``).
These stand as findings for the release 1.0 bench, not as failed checks of the sign-off draw.

Hand-made mutants
-----------------

Each change below was made in a scratch copy of ``build/hdr_top_eco/src`` and run through the twelve patched runs.
For the ``REFUSED`` changes the assertion ``error_has_cause`` was taken out too, since sign-off's mutants run without assertions.

.. list-table:: Hand-made mutants of the new logic
   :header-rows: 1

   * - change
     - before this run
     - with this run's bench
   * - ``cause_held`` not cleared by ``rst_n``
     - caught by ``+case=top_edges +reset=core +backpressure=20 +seed=3 +causes=core`` (bits 0x08 that no error explains)
     - caught by the same run
   * - ``cause_held`` not cleared by the AHB reset
     - caught by ``+case=top_first +reset=ahb +causes=ahb`` (bits 0x18 that no error explains)
     - caught by the same run
   * - ``REFUSED`` term dropped from the cause set
     - caught by ``+case=top_first +reset=start`` (reads 0x00000000, expected 0x00000001) and by the ``+causes=meet`` run
     - caught by the same runs
   * - ``REFUSED`` term inverted
     - caught by 9 of 12 runs (bits 0x01 that no error explains)
     - caught by the same runs
   * - re-arm count 3 instead of 15
     - survived every run
     - caught by ``+case=top_first +reset=ahb +causes=ahb``
   * - re-arm count 7
     - not tried
     - caught by ``+case=top_first +reset=ahb +causes=ahb``
   * - re-arm count 11 or 14
     - not tried
     - survived every run

The stale causes across either reset and both ``REFUSED`` changes were already caught by the bench as patched before this run, so the survivors reported for them earlier came from an older bench.

Open items
----------

* Mutant 109 stays a survivor of the release 1.0 top. The held raw-write path in ``hdr_unpack`` is unreachable under the lane's fill order, and its assertion ``held_drains`` never has a case to judge.
* The default mutant draw of the ECO configuration has no mutant in the new logic, so the ECO's sign-off draws with seed 2. The choice of seed is the only reason that its draw reaches the change.
* The review draws of seeds 1 and 4 leave survivors in release 1.0 logic of ``hdr_writeback``, ``hdr_read_dist`` and ``hdr_top`` that the default draw does not show.
* ``error_has_cause`` sits in the RTL. It is active in every bench run on RTL but not on mutants or netlists, where only the reads of ``ERROR_CAUSE`` are checked.
* A re-arm count of 11 to 14 passes the bench, because the AHB side can't time ``ERROR`` more closely than two ``hclk`` periods. ``make cause-race`` does not cover it either, since at 0.909 ns it fails counts up to 5 alone (``runs/grade_1250_trial.rst``), so the count's margin rests on the analysis in the specification (Error causes).
* A core reset leaves no running frame, so no read error can answer in the 15 cycles after it, and the re-arm count after ``rst_n`` is checked only by ``make cause-race``.
