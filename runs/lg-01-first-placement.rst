Partition: first placement of the first RTL
===========================================

We placed ``vperm_lg`` as first written, with eight fold ALUs, in the outline of 150.066 x
75.33 um that the first synthesis gave at 46% utilization. This was the RTL ahead of commit
8c3e754 and was never committed in that state. Placement ended at 49% utilization.

Timing at SS with 5% OCV, 30 ps setup uncertainty and an ideal clock:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
   * - Detailed placement
     - -434 ps
     - -224 ns
   * - Setup repair on the placed database
     - -385 ps
     - -194 ns

The worst paths all started at the partition's pins or in the fold ALU::

   sq_in_valid (port) -> index queue pop -> popcount of the new head -> total32_q   -452 ps
   sq_in_compress (port) -> rank routing through stages 0 to 2 -> xo_data           -381 ps
   xi_tag (port) -> stages 6 to 8 self-routing -> cur_data, cur_entry               -263 ps
   eq_red_op -> fold ALU and merge -> g_prev[].data                                 -101 ps

Repair moved the worst slack by 49 ps, so these are RTL structure. The prefix counts are now
computed from registers (commit 8c3e754) and that path is gone. The slot controls and the
crossing into stages 6 to 8 still feed logic in their arrival cycle.

Not run: clock tree, routing, congestion, IR drop.
