Four-state reset check
======================

``make xcheck`` runs ``tests/hdr_top_xcheck_tb.sv`` on the RTL of the whole top, four lanes included, in the simulator's four-state mode.
Every register starts unknown, both resets are asserted, and then released.
The core reset alone follows with the lanes idle, then the AHB reset alone.
From three cycles into each reset on, the bench samples every AXI valid and ready, ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and each lane's ``tile_req``, ``idle``, ``in_valid``, ``in_ready``, ``out_valid`` and ``out_ready`` on every core clock edge.

Result
------

.. code-block:: text

   xcheck: core reset alone
   xcheck: AHB reset alone
   xcheck: no control output unknown after reset
   XCHECK PASS

The first run failed before any output was judged, on the lanes' own assertions: ``disable iff (!rst_n)`` does not disable an assertion while the reset itself is still unknown, so the first edges fired them.
The assertions now use ``disable iff (rst_n !== 1'b1)``, which changes nothing in a two-state simulator.

Bad input
---------

With the reset of the lane controller's ``tile_req`` register taken out of a copy of the RTL, the check failed as it should:

.. code-block:: text

   xcheck: u_lane0.tile_req is unknown at 10000
   xcheck: u_lane1.tile_req is unknown at 10000

The same copy with every lane clock gate no longer forced open in reset still passed.
Every lane register behind a gate is a data register that is written before it is read, so none of them reaches a control output.
The gates stay forced open in reset, as the specification asks, so that a register behind a gate never leaves reset unknown.
