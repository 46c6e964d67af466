Top clock tree
==============

The top's tree is built on the placed top with the routed lane's views.
The four lanes stay on the tree, and the tree builder reads their own insertion delay from the clock tree paths of their timing views (190 to 230 ps at SS), so it brings their clock pins in that much ahead of the spine's registers.
The six memories' clock pins are taken off the clock net before the tree and hung on the register tree after it.
Clock wires are estimated on M5, the buffers are LVT, and the constraints are read again against the built tree before setup and hold are repaired at SS and FF with 15 ps of hold in hand.

Memory clock pins
-----------------

The lane's attachment script took the lanes for registers, since their timing views are sequential, so two vector memories were hung beside the leaf buffers that drive the lanes' clock pins:

.. code-block:: text

   u_vectors.u_vec0.u_ram   clk at 186 ps   (registers 340 to 380 ps at SS)
   u_vectors.u_vec3.u_ram   clk at 197 ps

The top has its own attachment, which counts only the spine's own registers as leaves.
It then found the nearest such leaf 118 and 180 um from the outer vector memories, which stood under the outer quarters of lanes 0 and 3.
Every register of the spine lies between x = 80 and 320 um, and a copy of the leaf beside the memory loaded the leaf's parent with that wire, so the far memories came 80 to 130 ps after the registers' mean.

Two changes followed.
A memory more than 20 um from its leaf now gets a BUFx16f beside the leaf, which drives the long wire alone, and the buffer is fed one level of the tree further up for each 60 um of that wire.
The vector memories now stand at 0.8 of their lane's width in lanes 0 and 2 and at 0.2 in lanes 1 and 3, which puts those of lanes 0 and 3 under the part of their lane nearest the middle and those of lanes 1 and 2 under the part farthest from it, so the farthest is 114 um from its leaf.

.. list-table:: Memory clock pins at SS after the tree, estimated wires, mean of early and late
   :header-rows: 1

   * - run
     - spine registers (mean)
     - memory pins
     - latest memory after the registers' mean
   * - lane's attachment
     - 350 ps
     - 186 to 373 ps
     - (two memories 160 ps early)
   * - own attachment, vectors at the outer quarters
     - 373 ps
     - 390 to 478 ps
     - +105 ps
   * - strong buffer at the leaf, fed from higher up
     - 373 ps
     - 390 to 478 ps
     - +105 ps (vector 3 alone, the others +45 ps at most)
   * - vectors near the middle
     - 358 ps
     - 369 to 420 ps
     - +62 ps

Result
------

The routed top and its routed lanes were timed flat, with both netlists and each level's extracted parasitics (``make top-flat``).
Figures are the mean of the early and late arrival at each clock pin, as the port budgets take them, and the insertion delay is the latest late arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - spine registers
     - lane registers
     - memory pins (lanes, spine)
     - skew over the hierarchy
     - insertion delay
   * - SS
     - 377.4 to 401.8 ps
     - 361.2 to 403.1 ps
     - 378.8 to 405.9, 391.0 to 416.4 ps
     - 55.3 ps
     - 448.3 ps
   * - FF
     - 224.8 to 243.5 ps
     - 214.8 to 244.2 ps
     - 224.7 to 247.7, 238.9 to 260.9 ps
     - 46.1 ps
     - 279.7 ps

The lanes' clock pins arrive at about 170 ps at SS, so the top's tree takes some 170 ps to the lanes and 390 ps to its own registers.
Flat setup at SS is +19.9 ps (inside the lanes, as in the lane's own sign-off) and flat hold at FF +6.5 ps.
Both limits of the specification hold with room: 590 ps of insertion delay and 100 ps of skew.
The tree of ``clk`` has 363 buffers and that of ``hclk`` 55, and 3,703 hold buffers went in after the tree, most of them on scan paths.
The spine's memories still arrive up to 15 ps after its registers, which the memories' 50 ps of input hold welcomes.
The lanes' registers arrive 8 ps before the spine's on average at SS.
