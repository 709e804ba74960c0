Top: placement with the spine of commit c778f16
===============================================

The spine RTL is that of commit c778f16. The four partitions are abstracts written from an
earlier placement of the partition with eight fold ALUs, before its clock tree, so their clock
arcs read about 0.78 ns with 700 fF on the clock pin. The floorplan is that of run top-01 with
the sensor's M4 pins on track. Synthesis gave 64,328 cells, about 58,300 without buffers and
ties. Timing-driven global placement stays off, because its first resizing pass had not ended
after 15 minutes at this size. The run took about 24 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Failing endpoints
   * - Detailed placement
     - -970 ps
     - -839 ns
     - 3,732
   * - Bounded setup repair (400 iterations, worst 5%)
     - -443 ps
     - -468 ns
     - 3,339

Hold before the tree is -0.7 ps. The alarm path from the sensor pin to ``ts_alarm`` is 36 ps
against its bound of 200 ps.

The worst families after repair::

   gather arbiter lane state and bank picks -> gnt_row, gnt_age, lane ages   about -440 ps, 1,961 endpoints
   sequencer sq_in_pop_ix -> sel_q, a_vl -> nx_rem                            about -435 ps
   stages 4 and 5, s3_tag_q -> ripple age compare -> xi_data                  -284 ps, 957 endpoints
   spine slot controls -> partition pins (sq_in_valid into u_lg3)             -278 ps
   clk-side register counters                                                 -105 ps

About half of the worst arbiter path is wire, because the spine's 64,000 cells spread over the
spine, channels and strips. Compared with run top-01, the sequencer's split decode and the
repair took 547 ps off the worst path, but the arbiter and the spine's size still set it.
