Top: first placement with the real arbiter
==========================================

The top with the spine flat and the four partitions as abstracts written from the partition's
placement (run lg-01), on the RTL ahead of commit 9c227b6. The die was 169.506 x 374.220 um,
with a spine of 56.184 um, channels of 8.046 and 7.806 um and strips of 9.744 and 9.696 um.
Synthesis gave 69,299 cells in the top's own logic (9,233 um2, 12,805 flops), about 29,000
cells of them in the gather arbiter. The spine logic spread into the channels and strips.

Timing at SS with 5% OCV, 30 ps uncertainty and an ideal clock, after a bounded setup repair
(400 iterations on the worst 5% of endpoints): WNS -990 ps, TNS -922 ns, 3,679 failing endpoints
of about 12,900. Hold before the tree: -6.5 ps.

.. list-table::
   :header-rows: 1

   * - Worst
     - Endpoints
     - Path
   * - -990 ps
     - 575
     - ``u_arb.head`` broadcast to the 32 lanes, age subtraction and slot update in one cycle
   * - -860 ps
     - 32
     - ``u_arb.head`` to ``ret_we``
   * - -792 ps
     - 6
     - sequencer state to the remaining-beat count
   * - -774 ps
     - 6
     - ``u_seq.phase_q`` to the slot select and ``sq_in_*``
   * - -454 ps
     - 112
     - the 16 oldest-first picks to ``gnt_row`` and ``gnt_tag``
   * - -394 ps
     - 993
     - stages 4 and 5, two ripple (age, lane) compares, then wires across the spine
   * - -170 ps
     - 43
     - 32-bit counters of the clk-side registers

The arbiter's loop met +270 ps alone without wires. At the top its head pointer and slot state
run up to 150 um. The fix we plan is a one-hot head registered beside each lane and ages
carried as thermometer codes. This run decided that the spine's size and the arbiter's
broadcasts, not the flow, set the top's timing.

Not run: clock tree, routing, IR drop.
