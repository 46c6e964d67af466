Top sign-off
============

The routed top was signed off on the routed lane's views (``make top-signoff LANE_VIEWS=final``, eight threads), with each lane's clock pin, timing and layout taken from its own hand-off.

First run
---------

The first full run on the routed top failed three checks before it was stopped to mend the layout:

.. code-block:: text

   FAIL  structure    fail constant_output: 63 constant outputs not listed ... ahb_hreadyout, ahb_hresp, m_axi_araddr[0]
                      fail unread_input: 13 unread inputs not listed ... ahb_haddr[0], ahb_haddr[1], ahb_hsize[0]
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst wire12032/Y 0.3717 ns (at most 0.32)
   FAIL  gatesim      0 of 24 items passed
   PASS  slack        45 of 45 items passed

The constant and unread ports are those that the interface fixes (one AXI ID, single beats of whole 64-byte lines, word accesses with no wait states), and the configuration now lists them with that reason.
The slew miss was the port buffer of ``m_axi_arid[0]``, 84 um from its pin at its shared tie cell (see the routing record).
Moving the tie cell to the first of its pins did not cure it, since synthesis ties every constant output of one value to one net: the second run failed the same limit on the same port (0.3726 ns).
Each constant output now has a tie cell of its own at its pin.

The check of crossings, which the first runs had not reached, failed on 462 unlisted crossings.
They are the settings, start and completion handshake of the register crossing, the AHB reset into the core clock, and the four constant bits of each lane's output word, which the lane's timing view leaves without an arc.
Each group is now listed, and the check passes alone (8 of 8 items).

Run on the first lane
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +55.5 ps
     - +189.2 ps
     - +256.3 ps
   * - hold, functional mode
     - +33.0 ps
     - +22.3 ps
     - +11.0 ps
   * - setup, shift mode
     - +5,255 ps
     - +5,485 ps
     - +5,610 ps
   * - hold, shift mode
     - +33.0 ps
     - +22.3 ps
     - +11.0 ps

The worst setup paths at SS run from a lane's output to the east staging memory and from the read distributor to a lane, both long wires across the spine, and ``m_axi_rvalid`` into the fetch's tracker.
Hold at FF is least on the AXI read data into the skid register.
The static drop read 1.08% on VDD (7.5 mV) and 0.84% on VSS (5.9 mV), against the top's 1.4%, but without the lanes' current (see Static drop).
The spine's own cells and memories draw about 31 mW in the workload, each memory 3.1 mW by its typical view.
Global routes end 9 tracks over the reserve and the router with no violation (see the routing record).

Run on the released lane
------------------------

The top was signed off again on the lane of the frame-rate fix (``runs/frame_rate.rst``), whose layout gives each constant output a tie cell of its own, and after the lane's own run had passed.
Both earlier misses are gone: gate simulation passes all 24 runs, since the lane's assertions are armed only after a reset of four cycles, and LVS passes with no short.

The first run on the new lane failed ``electrical`` on one port:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[3]

Repair on the global routes had rebuffered the port's net and left an AND2 on the port itself.
The global route step now ends by putting a buffer at the pin of each signal port that meets a gate (``flow/common/port_buffers.tcl``), routed incrementally.
Its first version took the delay buffers (HB1xp67) that repair leaves at some ports for logic, and buffered 628 ports; it now counts them as buffers, and buffers ``test_mode`` alone.

On the rebuilt top every check passed but ``ir`` (see Static drop), whose row was then added to ``signoff/pending``.
Flat timing of that layout then missed hold at FF by 7.1 ps on 82 AXI read data inputs (``runs/flat_timing.rst``), so the layout constraints now keep 25 ps more hold on the core clock's inputs, and the top was rebuilt from its clock tree.
The last run, on that layout, ends open on the drop alone:

.. code-block:: text

   OPEN  ir           0 of 2 items passed      3.2377% VDD, 2.1311% VSS (at most 1.4)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed      258 rules, 220 of 1100 windows
   PASS  mutants      2 of 2 items passed      30 of 30 caught, 18 of 20 in control logic
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +21.3 ps
     - +170.4 ps
     - +248.3 ps
   * - hold, functional mode
     - +35.9 ps
     - +22.5 ps
     - +12.1 ps
   * - setup, shift mode
     - +5,278 ps
     - +5,500 ps
     - +5,626 ps

The top's own registers see 409 ps of mean clock arrival and 30.5 ps of skew at SS.
The workload draws 267 mW, of which the four lanes take 220 mW at their own run's power.
Coverage is 99.9% of lines and 99.4% of branches, the router leaves no violation, global routing ends 16 tracks over the reserve with free tracks on every edge, and DRC finds no marker outside the stock rules.
The run wrote the top's figures into ``runs/signoff.csv``.

Two control mutants survive, both in lane RTL as the top's testbench reaches it.
Number 100 forces the search's ``next_busy`` term of ``raw_ahead``, which only changes when raw rows are loaded ahead, as the lane's survivor 105 does.
Number 109 holds the unpacker's ``held_buffer`` at 1, on the path of a raw write held back behind a region write, which the fill order never reaches in the top's runs.

Static drop
-----------

The drop of 3.24% lies on a horizontal row through the middle of each lane.
Sign-off gives each lane its own run's power, 55.0 mW, and draws it at the middle of each of the lane's 82 supply pins (41 a rail), the M5 straps that run the lane's whole height.
All of a lane's current then enters its straps on one row and flows along M5 straps 0.12 um wide (0.46 ohm a square) to the nearest M6 straps of the top, 2 to 3 um away.
The lane's cells instead draw it all along the straps, through the rails of every row.
In the earlier run on the first lane the lanes had no power, because the lane's own run had not finished, and its 1.08% (7.5 mV) counted the spine's cells and memories alone.

``make top-ir-spread`` solves the same routed top in OpenROAD with the top's workload power for each cell and memory, each lane at its own run's power, the platform's resistances (M8 and M9 at M7's sheet resistance) and the bump feed points of ``signoff/hdr_top.power.toml``, but reads a copy of the lane's LEF whose supply pins are cut into 2.7 um pieces (``scripts/split_supply_pins.py``), so that the lane's current is drawn along the straps.

.. list-table::
   :header-rows: 1

   * - lane supply pins
     - VDD
     - VSS
   * - whole, as sign-off draws them
     - 3.24% (22.7 mV), FAIL
     - 2.10% (14.7 mV), FAIL
   * - cut into 2.7 um pieces
     - 0.85% (5.9 mV), PASS
     - 0.46% (3.2 mV), PASS

With whole pins the script reproduces the sign-off figure, which is the failing input that it was seen to judge.
With the current along the straps the worst VDD drop moves to the spine's south edge, among the hold buffers of the AXI inputs.
The script takes each memory's power from the workload's instance list, 251.6 mW in all, where sign-off adds some 15 mW to the memories (266.6 mW), so its figures may read a few hundredths of a percent low.
The item stands in ``signoff/pending`` as a 'tool:' row, and the script stands in for the check.
The lane's own drop (0.20%) comes on top of either figure, and the layout tool's own solver was not used for it (``tools/README.rst``).

The stand-in has since been judged over shorter pieces, and the grid strengthened at the spine's south edge, where the worst VDD point lay (``runs/top_ir.rst``).

Not checked
-----------

Flat timing across the hierarchy is not judged by sign-off, whose top reads each lane through its timing view.
It is recorded in ``runs/flat_timing.rst``.
The memories have typical views only, so their power, the drop and the paths through them are estimates.
