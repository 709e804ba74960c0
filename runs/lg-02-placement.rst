Partition: placement after the first timing fixes
=================================================

The partition RTL of commit 8c3e754, still with eight fold ALUs, in the same outline
(150.066 x 75.33 um). Synthesis gave 31,341 cells (5,813 flops, 121 clock gates, 2,016
buffers, 3,995 um2, all LVT). Placement ended at 48.6% utilization with 35,656 cells, of which
1,502 are SLVT (4.2%), and 3,033 (8.5%) after setup repair.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
   * - Detailed placement
     - -316 ps
     - -168 ns
   * - Setup repair on the placed database
     - -223 ps
     - -120 ns

Worst paths after repair::

   sq_in_rot, sq_in_first (ports) -> stages 0 to 2 -> xo_data, xo_tag        -223 ps, about 300 endpoints
   xi_age, xi_tag (ports) -> stages 6 to 8 -> cur_data, cur_entry            -195 ps, about 290 endpoints
   eq_red_op -> fold ALU and merge -> g_prev[].data                          -166 ps, 179 endpoints
   u_ixq.rd -> counts_behind_q                                                -39 ps, 26 endpoints

The port budgets (slot controls arriving 450 ps into the cycle, ``xi_*`` 400 ps) are what an
outer partition sees, so they stay. The first two families need a register on the partition's
side of the crossing, either the slot issued a cycle earlier or a crossing register ahead of
stage 6. A crossing register ahead of stage 6 adds a cycle to every slide and compress, which
puts the worst compress at the bound of 9 cycles. This run decided that the next RTL change is
the crossing registers, and that the flow alone will not reach -50 ps.

Not run: clock tree, routing, congestion, IR drop by the sign-off command.
