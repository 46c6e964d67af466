Placed top
==========

The top was synthesized with the lanes as the slow view of the placed lane, then floorplanned, scan-swapped, stitched and placed in the make flow (``make top-ci``).
Timing is read at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty, and hold at FF.
Congestion is the global route of the placed design, counted as tracks over the router's reserve.

Trial placement
---------------

A trial with an older lane abstract and no scan missed the period in three places:

.. code-block:: text

   rst_n (input)   u_writeback.g_quarter[3].quarter_q[28]/D   -57.3   through _20992_ (OA222x2)
   u_lane3/in_ready   m_axi_rready (output)                 -26.6
   u_lane3/out_valid  u_writeback.stage_addr[6]/D           -20.0

Synthesis had merged the reset synchronizer's test-mode bypass with the AXI gating into one OA222, so case analysis on ``test_mode`` could not cut ``rst_n`` from the logic behind it.
The AXI valids and readies are now gated by the synchronizer's second flop alone, which falls at once with ``rst_n`` in both modes, and the bypassed reset feeds only the register stage in front of each unit and lane.
``rst_n`` now reaches nothing but those nine registers (+203 ps) and the synchronizer's own reset pins.

``m_axi_rready`` followed the four lanes' ``in_ready`` across the spine.
A skid register behind the pin register now takes a beat that arrives while the pin register waits for its lane, and ``m_axi_rready`` comes from registers alone.
The write-back took each lane's ``out_valid`` straight into its round-robin grant, so it now registers the valids first; a granted lane always holds a word, because a lane keeps ``out_valid`` until the word moves.
The bench passes 11 of 11 runs with both changes.
The skid register costs no throughput, and the registered valids cost 16 pixels per 1,000 cycles, from 3,653 to 3,637 against the 3,619 required, because each lane's words now move at most every third cycle.

Scan ports by clock
-------------------

The first placement in the flow missed by 269 ps, TNS -8.9 ns.
The constraints timed the top's 20 scan ports on both clocks, and with the chains now kept to one clock each, every chain's ports crossed into the other clock under its one-period bound:

.. code-block:: text

   u_fetch.g_tracker[21].entry_q[2]/QN   scan_out[70] (output clocked by hclk)   -268.65
   scan_in[74] (input clocked by hclk)   u_read_dist.skid_data[334]/SI           -251.88

The timing-driven placer chased these paths and left real ones short as well (``m_axi_rvalid`` to ``u_fetch.trk_head``, -247 ps).
The stitch gives the 390 hclk flops the first free bit, 64, and the core clock's 7,208 flops bits 65 to 83 in chains of 380, so the constraints now time bit 64 on hclk and the others on the core clock.
The placement then met the period with 23 ps in hand, but its global routes overflowed by 1,232 tracks, nearly all horizontal, at the east edge of the staging memories (x 280 to 300 um).

Placement spread and the staging pair
-------------------------------------

Placements of the same netlist with spines of 50 to 58 um and densities of 0.45 to 0.65 ended between +23 and -94 ps, and the worst paths were always long wires: the serializer's word select to ``in_data`` of lane 0 or lane 3, and ``m_axi_rvalid`` into the tracker head.
A setup repair after detailed placement now ends the placement step, and with it every trial met the period (+28 to +68 ps).
The overflow came from the staging pair, which stood side by side at the middle and left the buses that cross the middle only the height under them on M2 and M4.
Set 40 um apart, the pair leaves the middle open:

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - staging gap
     - WNS
     - TNS
     - hold at FF
     - overflow
   * - trial, old abstract, no scan
     - 50 um
     - 4.3 um
     - -57.3 ps
     - -364 ps
     - -9.1 ps
     - 60
   * - first in the flow
     - 50 um
     - 4.3 um
     - -268.7 ps
     - -8,886 ps
     - -10.1 ps
     - not run
   * - scan ports by clock
     - 50 um
     - 4.3 um
     - +23.3 ps
     - 0
     - -2.6 ps
     - 1,232
   * - with the setup repair
     - 54 um
     - 4.3 um
     - +67.9 ps
     - 0
     - +3.2 ps
     - 594
   * - pair apart, spine kept
     - 50 um
     - 40 um
     - +44.7 ps
     - 0
     - +10.9 ps
     - 93
   * - current
     - 54 um
     - 40 um
     - +42.7 ps
     - 0
     - +5.9 ps
     - 16

Gaps of 20, 60 and 90 um gave overflows of 90, 37 and 35 tracks.
The spine stays at 54 um, which gives the die of 495.07 x 218.16 um.
The current worst paths at SS:

.. code-block:: text

   m_axi_rvalid (input)             u_fetch.trk_head[0]/D                 42.72
   u_writeback.ready_q[1]/QN        u_writeback.u_stage_high.u_ram/wd_in  50.16
   u_read_dist.beat_desc[3]/QN      u_lane3/in_data[26]                   59.76
   u_read_dist.desc_read_ptr[0]/QN  u_lane0/in_data[9]                    63.78

The placed top holds 25,252 cells (4,383 um2) and 3,118 taps in its spine, 19% of the rows, with 7,598 scan flops in 20 chains and 4.5% SLVT.
The early sign-off on the placed DEF ends with SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc passing.

Not checked
-----------

All figures rest on the placed lane's views, whose clock is ideal, and on the memories' typical-only views, so they are estimates.
With the routed lane's views the same netlist placed at +46.8 ps, but with 1,422 tracks of overflow before the staging pair moved; that run was not repeated.
Hold is read with ideal clocks and is not repaired before the clock tree.
The clock tree, routing, extraction, equivalence and the scan shift simulation of the top were not run.
