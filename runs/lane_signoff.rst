Lane sign-off
=============

The routed lane was signed off three times, each time with every check and eight threads, on the final DEF, GDS and netlist of ``make lane-final``.
The layouts behind the runs are those of the routing record.

First run
---------

The first run, on the second route, failed two checks, and had no earlier figures to hold its own to:

.. code-block:: text

   FAIL  structure    fail constant_output: out_data[124], out_data[125], out_data[126], out_data[127]
                      fail unread_input: test_mode
   FAIL  drc          fail rule/M4.W.2: 28 of 'Max. vertical width of M4 : 480nm'
   ERROR record       runs/signoff.csv has no row for hdr_lane

The constant outputs and the unread input are the RTL's own.
Bits 127:125 of a merged word and 127:64 of a vector record are zero by the interface, and bit 124, the top bit of the shared exponent, stays low because the engine writes exponents 0 to 9 only.
The lane reads no ``test_mode``, because the reset synchronizer that test mode bypasses stands in the top.
Both are now listed under ``[[allow]]`` in the lane's sign-off configuration, each with its reason.

The M4 markers came from the power grid, whose M3 straps lay under the M5 straps and were joined to them over their whole height (see the routing record).
The grid now joins the rails to the M5 straps directly.

Hold at FF passed by only 2.8 ps, on the path from ``scan_in[14]`` to the first flop of its chain, where the flow's own extraction read 6.2 ps.
Flat timing of the top reads a block's hold some 5 ps worse than the block alone, so the hold margin of repair went from 10 to 15 ps.

Second run
----------

Every check passed, and the run wrote the lane's figures into ``runs/signoff.csv``.
The static drop, however, rose from 0.32% to 0.56% of the supply, against the lane's share of 0.6%.
The M3 straps had joined each rail to the M5 straps through rows of vias along their whole length, and a single stack of vias at each crossing now carries the current.
Most of the lane's power (42 of 55 mW) is drawn by the memories, which take their supply from the M5 straps that cross their M4 bars.

Third run
---------

The M5 straps now stand 2.7 um apart instead of 5.4 um, which halves the length of rail between two straps and doubles the straps over each memory.
The M5 straps then take 18% of the M5 tracks, where signal routing used 16% of them, and global routing still ends with no overflow.
Every check passed again, and the drop fell to 0.20%, a third of the lane's share.
Setup slack fell by 13 ps and hold slack at FF by 2 ps, both from a different placement of the same netlist, and both stay positive.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - verdict
     - FAIL
     - PASS
     - PASS
   * - setup WNS, SS
     - +24.8 ps
     - +36.4 ps
     - +23.4 ps
   * - hold WNS, FF
     - +2.8 ps
     - +11.4 ps
     - +9.4 ps
   * - insertion delay, SS (mean)
     - 214.9 ps
     - 211.3 ps
     - 213.5 ps
   * - clock skew
     - 31.9 ps
     - 17.1 ps
     - 22.7 ps
   * - clock-pin slew, typical
     - 36.2 ps
     - 29.1 ps
     - 33.0 ps
   * - static IR drop
     - 0.32%
     - 0.56%
     - 0.20%
   * - power
     - 54.7 mW
     - 54.9 mW
     - 54.7 mW
   * - DRC markers judged
     - 28
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - placed cells
     - 31,005
     - 31,401
     - 31,804

In the third run every mode meets timing at every corner, so the total negative slack is zero throughout.
Setup slack is +23.4 ps at SS, +213 ps at TT and +286 ps at FF, and hold slack +17.4, +12.3 and +9.4 ps.
In the shift mode, setup has 5.5 ns in hand and hold 9.4 ps.
The ports' registers lie within 9.5 ps of the mean clock arrival.

Fourth run
----------

The fourth run is on the lane after the buffer release of the frame-rate record (``runs/frame_rate.rst``), with the descriptor interlock fixed, a tie cell at each constant output and twelve testbench runs, and it wrote the new figures into ``runs/signoff.csv``.
Every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed      lines 100%, branches 99.3%
   PASS  mutants      2 of 2 items passed      29 of 30 caught, 19 of 20 in control logic
   PASS  ir           2 of 2 items passed      0.20% VDD, 0.19% VSS (at most 0.6%)
   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - synthesized cells
     - 26,844
     - 27,121
   * - placed cells
     - 31,804
     - 32,043
   * - setup WNS, SS
     - +23.4 ps
     - +41.4 ps
   * - hold WNS, FF
     - +9.4 ps
     - +12.1 ps
   * - insertion delay, SS (mean)
     - 213.5 ps
     - 213.7 ps
   * - clock skew
     - 22.7 ps
     - 26.4 ps
   * - static IR drop
     - 0.20%
     - 0.20%
   * - power
     - 54.7 mW
     - 55.0 mW
   * - workload, pixels a kcycle
     - 945
     - 953

A run between the two, on the release before the descriptor fix and with eleven testbench runs, also passed every check, but caught only 28 mutants of 30 and 18 of 20.
Mutants 25 (block 1's vector taken as known) and 92 (the first-row test of the fill interlock inverted) survived it.
Mutant 25 needs the merge to start as soon as block 0's vector is known, which happens only beyond about 300 cycles of read latency, and the twelfth run (``lane_narrow_west`` at 600 cycles) reaches that.
Mutant 92 only holds ``in_ready`` low a cycle too long, and the testbench now allows at most two such waits in any eight cycles of a fill into a buffer that block 1 still reads.

Two mutants survive:

* 4 forces the merge-active term of block 1's vector valid. That valid is read only by the aligner, together with its own active flag, which is set a cycle after the controller's and cleared before it, so the change never reaches an output.
* 105 forces ``next_raw_ready`` in the search, which lets the first pass compare rows before the last raw luma row is written. The samples compared are the same, since each row is loaded only after it is written, so results only arrive a few cycles earlier, and the specification sets no lower bound on latency.

Notes
-----

The memories have typical timing views only, so paths through them carry a 10% derate and their power and the drop are estimates.
The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
The DRC deck ran on 39 of the die's 192 windows, and it does not judge the rules that stock blocks also break.
Equivalence and the RTL check compare the functional mode only (``scan_en`` and ``test_mode`` low), and the RTL check rests 403 of its 23,187 compare points on random cycles rather than a proof.
The scan chains were traced on the routed DEF by the floorplan check, and a shift simulation of the routed netlist through every chain passed afterwards (``runs/lane_scan.rst``).
