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

Last run
--------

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
The static drop is 1.08% on VDD (7.5 mV) and 0.84% on VSS (5.9 mV), against the top's 1.4%.
The spine's own cells and memories draw about 31 mW in the workload, each memory 3.1 mW by its typical view, and the lanes come in at their own run's power, so power and drop are estimates.
Global routes end 9 tracks over the reserve and the router with no violation (see the routing record).

Open items
----------

Two checks fail and stand in the pending list:

* gatesim, 0 of 24 runs: every run stops at 0 ns on the lane's RTL assertion ``fill_apart``, since at the top the lane is simulated as its RTL, and the assertion's disable condition is the lane's own reset register, which the random and all-ones start states can leave at 1 before any reset. The assertion must be disabled on something that is known at the start, in the lane's RTL.
* lvs, 4 shorts, one for each lane, of ``out_data[124]`` to ``out_data[127]``. The lane ties these four constant outputs to one net inside its own layout, so its GDS joins four pins that the top's netlist keeps apart. The lane's layout needs a tie cell for each constant output, as the top now has.

Not checked
-----------

The last full run was stopped before its drc and mutants ended.
``signoff run signoff/hdr_top.toml --only drc`` on the same GDS then passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1390 s
           note: the deck ran on 220 of the die's 1100 windows; --seed draws others
           note: 188296 markers lie in 16 rules that stock blocks break too, and are not judged

The top's mutants ran in the source sign-off of CI instead, where they pass (29 of 30 over all modules and 18 of 20 in control logic).
The windows done so far hold markers of GCUT.AUX.1, M4.W.5, M2.A.1 and V1.M2.EN.2, which are not among the kit's stock rules, at x = 197, 208 and 248 um in the spine, and whether sign-off counts them is open.

Flat timing across the hierarchy is not judged by sign-off, whose top reads each lane through its timing view.
It is recorded in the clock tree record: +19.9 ps of setup at SS, inside the lanes, and +6.5 ps of hold at FF.
