Withdrawn macro
===============

The new memory release withdraws ``fakeram_256x128``.
``scripts/memories.tcl`` builds the flow's list of memory views from the kit and leaves that macro out:

.. code-block:: text

   memories: 15 fakeram views in the kit
   memories: withdrawn fakeram_256x128
   memories: 14 macros listed in build/common/memories.mk (0 with GDS)

``make check-memories`` runs ``scripts/check_withdrawn_macro.tcl`` over every netlist and DEF of both levels under ``build/``, from synthesis to routing.
On the current build it read 64 files and found no instance:

.. code-block:: text

   check_withdrawn_macro: PASS, no instance of fakeram_256x128 in 64 netlists

Bad input
---------

A copy of the lane's synthesized netlist with its four ``fakeram_256x64`` instances renamed to ``fakeram_256x128`` fails the check and exits 1:

.. code-block:: text

   check_withdrawn_macro: FAIL build/bad_netlist/hdr_lane.v has 4 instances of fakeram_256x128
   check_withdrawn_macro: FAIL, 4 instances of fakeram_256x128 in 1 netlists
