Scan shift of the lane and the top
==================================

``make lane-scan`` shifts patterns through the 16 chains of the routed lane, on the netlist and DEF that ``make lane-final`` hands off.
The chains are traced on the DEF from each ``scan_in`` bit through buffers and inverters to its ``scan_out``, which gives each chain's length and the inversion that the scan flops add.
The netlist is then simulated in Verilator, with the kit cells modelled from their typical Liberty by Yosys and the project's models of the memories and the clock gate.
The flops start from random values.
``test_mode`` and ``scan_en`` are held high, ``clk`` runs at the 100 MHz shift clock, and every other input takes a new random value each cycle, so a chain passes only if shifting does not depend on the functional state.

Each chain gets 516 cycles of zeros, a single one followed by 515 zeros, 1,032 pseudo-random bits of its own and 516 more zeros.
A chain's length is counted from the single one, as the number of clock edges until it appears at ``scan_out``.
Every bit that leaves the chain after that is compared with the bit shifted in that many cycles earlier, inverted once for each flop.

Result
------

Every chain passed in 47 s, of which Verilator took 43 s to build the bench and the 2,580 shift cycles took under 0.1 s.

.. code-block:: text

   hdr_lane: 16 chains, 7492 scan flops, 7492 on whole chains, clocks clk
   scan_en reaches 7492 of 7492 scan flops and 57 of 57 clock gates
   chain 14  length 469  layout 469  walking errors 0  random errors 0  PASS
   chain 15  length 457  layout 457  walking errors 0  random errors 0  PASS
   16 chains, 7492 flops shifted: 16 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - chains
     - length in the DEF
     - length shifted
     - pattern errors
     - result
   * - 0 to 14
     - 469
     - 469
     - 0
     - pass
   * - 15
     - 457
     - 457
     - 0
     - pass

Chains of 469 flops stay under the specification's limit of 500, though above the 450 planned.
The trace found no inverter that changes a chain's polarity, so each chain inverts its input as often as it has flops.

Bad netlists
------------

Three copies of the netlist, each with one fault, were run against the unchanged DEF.
Each failed with exit status 1 on the chain that held the fault and passed the other 15.

.. list-table::
   :header-rows: 1

   * - fault
     - what the check printed
   * - scan inputs of flops 100 and 300 of chain 5 swapped
     - ``chain  5  length 269  layout 469  walking errors 0  random errors 0  FAIL``
   * - chain 9 cut at flop 200, its scan input on a tie-low net
     - ``chain  9  length none  layout 469  no bit came out in 516 cycles  FAIL``
   * - scan enable of flop 150 of chain 3 on a tie-low net
     - ``chain  3  length 320  layout 469  walking errors 713  random errors 1030  FAIL``

The swap joins flop 100's predecessor to flop 300, so the 200 flops in between form a closed loop and the chain shifts cleanly at 269 flops.
The flop whose scan enable is low loads functional data on every edge, so the first change at ``scan_out`` comes from it, 320 flops from the end.

Top
---

``make top-scan`` runs the same check on the routed top, with each lane simulated from its own routed netlist and its chains taken from its own DEF.
``clk`` and ``ahb_hclk`` are both found as clocks and both run at the shift clock.
Without the top's hand-off netlist the target stops at once:

.. code-block:: text

   scan_shift: build/hdr_top/final/hdr_top.v is missing

On the routed top every one of the 84 chains passed, in 254 s, of which Verilator took 246 s to build the bench.

.. code-block:: text

   hdr_top: 84 chains, 37566 scan flops, 37566 on whole chains, clocks ahb_hclk, clk
   scan_en reaches 37566 of 37566 scan flops and 421 of 421 clock gates
   84 chains, 37566 flops shifted: 84 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - chains
     - length in the DEF
     - length shifted
     - result
   * - lane chains, 16L to 16L + 14
     - 469
     - 469
     - pass
   * - lane chains, 16L + 15
     - 457
     - 457
     - pass
   * - 64
     - 390
     - 390
     - pass
   * - 65 to 82
     - 380
     - 380
     - pass
   * - 83
     - 368
     - 368
     - pass

A first trial on the placed top took 438 s, most of it in converting the design.
Timed alone, Verilator's scoped data-flow pass took 272 of the 380 s of that conversion, and the script now skips it (``-fno-dfg-scoped``), which brought the same trial down to 245 s.

Not checked
-----------

The simulation has no delays, so it does not judge hold on the shift paths.
Sign-off times the shift mode, and its last run of the lane had 9.4 ps of hold slack there.
A flush cannot see the order of the flops within a chain, because a chain whose flops are reordered is still a whole shift register.
Capture is not simulated.

Released lane
-------------

The layouts of the frame-rate fix were shifted again with ``make lane-scan`` and ``make top-scan``.
The lane has 7,524 scan flops on 16 chains of 459 to 471 flops, all within the limit of 500, and the top's 20 chains hold 368 to 390 flops.

.. code-block:: text

   16 chains, 7524 flops shifted: 16 passed, 0 failed
   84 chains, 37694 flops shifted: 84 passed, 0 failed
   SCAN PASS
