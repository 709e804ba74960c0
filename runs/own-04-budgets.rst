Partition budgets measured on the placed top
============================================

The partition's port budgets were set by hand from the pipeline, in the constraints and again in
the sign-off configuration. Flat timing of run top-17 showed the top's broadcasts (``op_valid``,
``ix_valid``, ``ix_mask``, ``ix_index``) arriving well after them, and the budgets missed in all
four placements. The budgets now live in one table, ``constraints/vperm_lg_budgets.csv``, from
which ``scripts/budget_table.tcl`` writes ``constraints/vperm_lg_budgets.sdc`` (sourced by the
partition's SDC) and ``signoff/vperm_lg.budgets.toml`` (included by its sign-off configuration).
This run fills the table from the placed top.

Before the measurement the table held the hand-set values. With them, ``write_sdc`` on the
partition's synthesized netlist (``1_synth.odb``) gave the same file, byte for byte, from the old
SDC and from the new one, in ``func``, ``shift``, the flow's own mode and with ``LG_VIEWS`` set
(1,802 set_input_delay and 1,618 set_output_delay lines). ``partition_budgets.tcl`` bound the same budget to every
port family from the old and the new configuration. The check ``tclsh scripts/budget_table.tcl
check`` was seen to fail on a table row that is not parsed, a deleted group, a table changed
without writing the files again, a missing table, a new RTL port and a port delay left in the
partition's SDC. Each run ended with ``BUDGET TABLE FAIL`` and exit status 1, with lines such as:

.. code-block:: text

   FAIL  budget table: constraints/vperm_lg_budgets.csv line 15 is not parsed: op_data,input,all,450 ps,0,0,hand
   FAIL  budget table: no group covers port ix_mask
   FAIL  budget table: constraints/vperm_lg_budgets.sdc differs from what constraints/vperm_lg_budgets.csv gives; run tclsh scripts/budget_table.tcl
   FAIL  budget table: no group covers port st_busy
   FAIL  budget table: constraints/vperm_lg.sdc line 65 sets a port delay that the table owns: set_input_delay {*}$outside -max 450 [get_ports op_valid]

Measurement
-----------

``scripts/measure_budgets.tcl`` read ``build/vperm/results/asap7/vperm/base/3_place.odb``
(written 2026-12-23 23:58 UTC, after its placement checks, and read at 00:01 UTC), with the
partition's placed views of 22:52 UTC from ``build/vperm_lg/abstract``. Each session took one
mode and one corner: the top's SDC in ``func`` or ``shift``, SS or FF Liberty, placement
parasitics from ``rc.tcl`` and ideal clocks. 6,632 of the 6,840 signal pins of the four copies
were timed in ``func`` (6,636 in ``shift``). The rest are ``lg_id``, ``scan_en`` in ``func``,
``st_fold_half`` and the ``st_red`` pins of the three copies whose ``st_red`` the spine does not
read. ``shift`` moved no group's figure by more than 3 ps, so every group has one row for all modes.

.. code-block:: text

   budget measurement func slow: 6632 pins timed, 208 without a path, in .../pins_func_slow.txt
   budget measurement shift fast: 6636 pins timed, 204 without a path, in .../pins_shift_fast.txt

Budgets in ps, hand-set against measured with 50 ps of margin (``-max`` and ``-min``), for the
groups that moved most. The budget table has all 58.

.. list-table::
   :header-rows: 1

   * - Group
     - Hand-set
     - Measured latest, copy
     - New budget
   * - ``op_valid``
     - 450, 0
     - 645.0, ``u_lg3``
     - 695, 85
   * - ``op_data``
     - 450, 0
     - 463.4, ``u_lg3``
     - 514, -36
   * - ``ix_valid``
     - 500, 0
     - 690.5, ``u_lg3``
     - 741, 79
   * - ``ix_index``
     - 500, 0
     - 512.8, ``u_lg3``
     - 563, -38
   * - ``ix_mask``
     - 500, 0
     - 762.1, ``u_lg3``
     - 813, 33
   * - ``res_data``
     - 450, 0
     - 435.2, ``u_lg2``
     - 486, -35
   * - ``xo_data``
     - 750, 0
     - 195.1, ``u_lg3``
     - 246, -42
   * - ``xo_valid``
     - 750, 0
     - 818.4, ``u_lg0``
     - 869, -37
   * - ``xo_tag``
     - 750, 0
     - 914.1, ``u_lg0``
     - 965, -34
   * - ``xo_age``
     - 750, 0
     - 896.2, ``u_lg0``
     - 947, -30
   * - ``xi_data``
     - 400, 0
     - 367.9, ``u_lg0``
     - 418, -16
   * - ``sq_in_pop_op``
     - 450, 0
     - 407.1, ``u_lg3``
     - 458, 66
   * - ``sq_gnt_row``
     - 450, 0
     - 413.8, ``u_lg3``
     - 464, -5
   * - ``rst_n``
     - 450, 0
     - 305.1, ``u_lg3``
     - 356, 106

The latest arrivals of the broadcasts are at the outer south copy ``u_lg3``. The worst path
through each group's worst pin starts at a top port or a spine register and ends at a spine
register or a top port, so no figure passes through another copy's view.

``xo_valid``, ``xo_tag`` and ``xo_age`` feed stage 3 through 800 to 900 ps of spine logic, so
their budgets leave the partition 101, 5 and 23 ps after the clock edge, which no flop output
meets. The top's own timing never worked on these paths: at placement the partition's views
time their outputs about 805 ps before the clock. report_checks gives ``u_lg0/xo_tag[28]`` at
-615.0 ps, while report_dcalc gives the view's arc as 189.6 ps, and the views carry a
``max_clock_tree_path`` of 814 ps from the placed partition's unbuffered clock net. Placement
repair therefore saw +714 ps of slack on them.

The partition's placed database (``3_place.odb`` of the current partition flow, repaired against
the hand-set budgets, placement wires, ideal clocks, SS and FF) read against both sets of budgets
in ``func``, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, hand-set
     - Setup, measured
     - Hold, hand-set
     - Hold, measured
   * - ``op_valid``
     - 327.1
     - 82.1
     - 106.2
     - 191.2
   * - ``op_data``
     - 422.4
     - 358.4
     - 19.2
     - -16.8
   * - ``ix_valid``
     - 252.0
     - 11.0
     - 126.3
     - 205.3
   * - ``ix_index``
     - 368.2
     - 305.2
     - 16.0
     - -22.0
   * - ``ix_mask``
     - 393.5
     - 80.5
     - 15.1
     - 48.1
   * - ``xo_valid``
     - 32.1
     - -86.9
     - 103.2
     - 66.2
   * - ``xo_tag``
     - 14.6
     - -200.4
     - 98.1
     - 64.1
   * - ``xo_age``
     - -1.8
     - -198.8
     - 102.3
     - 72.3
   * - ``xo_data``
     - -8.0
     - 496.0
     - 99.0
     - 57.0
   * - ``xi_data``
     - 482.2
     - 464.2
     - 10.9
     - -5.1
   * - ``sq_in_*``
     - -21.4
     - 47.5
     - 39.2
     - 81.2

Not run: the partition's flow with the new budgets, flat timing and the budget check on a routed
top with them, and any check of the 50 ps margin against the routed top. The views' early
outputs are not mended here, and the ``xo_valid``, ``xo_tag`` and ``xo_age`` budgets should be
measured again once the top is placed with views whose outputs are timed from the clock edge.
