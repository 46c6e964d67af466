Placed lane timing and the margins of synthesis
===============================================

The first placement of the lane missed 0.909 ns by 185 ps at SS, with 5% OCV and 30 ps of uncertainty, although synthesis had estimated the clock as met with 3 ps to spare.
Every one of the 40 worst endpoints came from an input port:

.. code-block:: text

   cfg_gain[8] (input)   u_unpack.m1_terms[3][23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)   -185.26
   cfg_gain[2] (input)   u_unpack.m1_terms[2][39]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)   -168.09

The register-to-register paths missed by up to 142 ps (``u_blend.stage7_weight`` to ``u_blend.stage8_blend_low``, ``u_unpack.m2_addr`` to ``u_unpack.x_sum``).

Cause
-----

Synthesis counts an input delay from the clock source and gives the input the depth of the clock tree on top.
The lane's port budgets count from the mean clock arrival at the registers, so after the tree the inputs get no such time, and before it, with ideal clocks, none either.
Synthesis also maps plain flops, which are about 15 ps a path faster at SS than the scan flops swapped in after the floorplan (``SDFHx1`` against ``DFFHQNx1``: 12 ps more setup time and 3 ps more from clock to output), and its wire estimate fell short of the placed wires.

Fix
---

The synthesis script now holds the clock latency at zero, adds 20 ps to the setup uncertainty and takes a late derate 5% over the SDC's.
The floorplan was also resized to the synthesized area (see the layout settings of the lane).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - placed WNS
     - placed TNS
     - utilization
   * - first placement
     - as of the first synthesis
     - 30,038
     - -185 ps
     - -27.7 ns
     - 54%
   * - with the margins
     - nearly the same (3 registers fewer)
     - 32,205
     - -19 ps
     - -0.22 ns
     - 55%
   * - with the margins, current RTL
     - later, with ``cfg_gain`` registered in the unpacker
     - 26,852
     - +28 ps
     - 0
     - 53%

The margins cost 7% of cells on the same RTL.
The current placement has no setup miss at SS; its worst paths are ``u_blend.ghost_threshold`` to ``u_blend.stage4_excess`` (+28 ps) and ``u_sad.diff`` to ``u_sad.sum_high`` (+30 ps).
Hold was read with ideal clocks at FF (-0.6 ps) and is left to the clock tree step.
Routing, DRC and extracted timing were not run at this stage.
