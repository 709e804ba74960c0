Cambrils-VPERM integration notes
================================

Cambrils-VPERM is the lane-crossing permute unit of a vector core, one per core and 16 on the
chip. It is a hard block in ASAP7, timed for 1.0 GHz at SS (0.63 V, 100 C). Inside it four
hardened lane-group partitions stand in a column around a flat spine, which holds the thermal and
droop sensor. The block routes on M1 to M7, and M8 and M9 carry its power. The plan gave it about
152 x 330 um. The floorplan scripts make it 186.30 x 510.84 um at the partition's outline of
166.86 x 83.97 um (specification, section Floorplan; run top-18).

These notes cover what the chip team needs to place and connect the block. The ports and their
behaviour are specified in the interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Top ``vperm``
     - Partition ``vperm_lg``
     - Sensor ``vperm_ts``
   * - GDS
     - yes, with the partitions and banks merged
     - yes
     - no, the analog team's
   * - LEF abstract
     - yes
     - yes
     - yes
   * - Liberty, SS, TT and FF
     - yes
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
     - behavioural model
   * - SPEF
     - yes
     - yes
     - no
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - no

The banks are the kit's ``fakeregfile_128x64``, which has only a typical Liberty view. Every
timing figure that goes through a bank is therefore an estimate, and the bank instances carry a
10% derate. The sensor's views are written from its stated figures, not from its layout.

No signed-off view exists yet. ``make handoff`` builds the views below from the final databases
of both levels.

Hand-off views
--------------

``make handoff`` takes the final databases that ``make signoff`` builds, the ECO results of the
partition and of the top, and writes the views into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``vperm_lg``, ``vperm``
     - ``NAME.gds``, ``NAME.lef``, ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``,
       ``NAME.v``, ``NAME_physical.v``, ``NAME.spef``, ``NAME_func.sdc``, ``NAME_shift.sdc``
       and ``notes.txt``, which names the database and the commit
   * - ``vperm_ts``
     - The sensor's LEF, its Liberty at SS, TT and FF, its behavioural model, and
       ``figures.rst``, the specification's section Sensor, from which they are written
   * - ``budgets``
     - The partition's budget table
   * - ``reports``
     - Flat timing, the sign-off verdicts and IR reports of both levels, and the logs of our own
       sign-off scripts, as ``make signoff`` left them in ``build/signoff``

The top's GDS has the partition's GDS merged, and the banks and the sensor stay empty cells.

Each Liberty view is written in a session that loads only its own corner, because with several
corners loaded the fast view takes the slow corner's delays. The views are written without input
drivers and in the flow's own mode, with the ``func`` clocks and ``scan_en`` not held, so the scan
ports have arcs too. They list ``VDD`` and ``VSS`` as pins without arcs. Any arc that passes
through a bank rests on the bank's typical-only model and is an estimate, and ``notes.txt`` says
so. The partition's LEF and Liberty are the flow's routed views (``build/vperm_lg/views``) when
their netlist, SPEF and GDS are those of the final database, and are written again otherwise.

``NAME.v`` leaves out fill, taps, decaps and supplies, like the flow's final netlist, and
``NAME_physical.v`` keeps every cell with its ``VDD`` and ``VSS`` connections. The SDC of each mode
is the committed one resolved on the routed layout, so its port delays name the register nearest
the mean clock arrival. The kit's extraction rules hold one process corner, and OpenRCX refuses a
second one, so a single SPEF, the flow's extraction, serves the slow, typical and fast corners.

Every view is read back in a fresh run of its reader, and a view that is missing or can't be read
fails the target:

- OpenSTA links each netlist, the top with the partition's and the sensor's hand-off Liberty, reads
  its SDC of each mode and the SPEF, and finds setup and hold paths of every clock at every corner.
- OpenROAD reads the LEF and each Liberty view around one instance of the block, checks that
  their pins agree, and times it against the ``func`` SDC at its ports. It also links the
  physical netlist against the LEFs.
- KLayout opens the GDS and checks its cells: four ``vperm_lg`` and one ``vperm_ts`` in ``vperm``,
  and four banks in ``vperm_lg``.

``make handoff-broken`` breaks one view at a time in a copy (a missing file, a truncated Liberty,
LEF, netlist, SPEF or SDC, a physical netlist without its physical cells, and a GDS without the
partition or the banks) and shows that each reader fails on it. ``HANDOFF_LG_RESULTS``,
``HANDOFF_TOP_RESULTS``, ``HANDOFF_SIGNOFF`` and ``HANDOFF_OUT`` point the target at other databases,
reports or output folders.

So far the partition's views have been built and read back from its ECO database, with the
flow's routed views taken over, and ``make handoff-broken`` has failed every reader on them. The
top's views have not been built from a routed top, and the reports have not been copied from a
finished ``make signoff``. Without the top's final database or a report the target fails and
names the missing file.

Clocks and resets
-----------------

``clk`` enters at the west edge, at the west end of the spine, and ``rp_clk`` enters beside it.
The block builds its own trees from there, so the chip delivers each clock to its pin and nothing
more. ``rp_clk`` is asynchronous to ``clk``, and the block synchronizes every crossing itself.
The register crossing needs ``rp_clk`` slower than half the ``clk`` frequency in ``func``, which
the rated 250 MHz meets by a factor of 2.
If the chip divides ``rp_clk`` from another clock, the divided clock itself, and not its source,
goes to the ``rp_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - ``func``
     - 1.0 ns
     - 30 ps and 8 ps
   * - ``rp_clk``
     - ``func``
     - 4.0 ns
     -
   * - ``clk``, ``rp_clk``
     - ``shift``
     - 10.0 ns
     -

``rst_n`` and ``rp_rst_n`` are active low and may be asserted and released asynchronously. Each
meets a two-flop synchronizer of its own domain at the west end of the spine, and each must stay
low for at least four cycles of its own clock with that clock running. The block bounds the wire
from ``rst_n`` to its synchronizer to 500 ps and from ``rp_rst_n`` to 2 ns, with no hold check.
Either reset can be asserted alone, and the interface document, section Resets, gives what the
ports do then.

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The block brings out 37
chains, 32 from the partitions, four from the spine on ``clk`` and one on ``rp_clk``.

Port budgets
------------

The budgets below are the external delays in mode ``func``. An input budget is the time that
the chip side uses before the data reaches the pin, and an output budget is the time that the
chip side needs after the pin. Both count from the mean arrival of the clock at the block's
registers, so the chip's clock must reach the ``clk`` pin early by the block's insertion delay,
which its Liberty gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input
     - Output
   * - ``op_*``
     - west
     - 400 ps
     - 400 ps (``op_ready``)
   * - ``ix_*``
     - west
     - 450 ps
     - 450 ps (``ix_ready``)
   * - ``uop_*``
     - west
     - 500 ps
     - 500 ps (``uop_ready``)
   * - ``rp_*``
     - west, at the spine
     - 2.0 ns
     - 2.0 ns
   * - ``res_*``
     - east
     -
     - 400 ps
   * - ``red_*``
     - east
     -
     - 550 ps
   * - ``ts_alarm``
     - east, at the spine
     -
     - none, under 200 ps from the sensor pin

The scan ports get 40% of their clock's period in mode ``shift``, on ``clk`` for chains 0 to 35
and ``scan_en``, and on ``rp_clk`` for chain 36. The block is timed with a ``BUFx4`` driving
every input and 4 fF on every output.

Every output is driven by a flop, ``ts_alarm`` aside, and every input meets its first flop
through at most an enable. ``op_data`` and ``res_data`` pins sit beside the partition that uses
their slice, so the chip should route each slice from the matching part of the west and east
edges.

Sensor
------

The sensor is a 20 x 16 um black box east of the spine's centre. It has its own supply ``VDDA_TS``
at core voltage, which draws 0.4 mW (0.38 mW of leakage and 0.02 mW for its clock) and is fed from
its own bump above the sensor. Inside the block the sensor takes ``VDDA_TS``, ``VDD`` and ``VSS`` on
M5 stripes, and ``VDDA_TS`` reaches them through its own straps from that bump. ``VDDA_TS`` is a
distinct net in LVS and must stay one at the chip level, so the chip gives it its own bump
connection and its own supply. Its static drop inside the block is limited to 2%.

The droop alarm ``ts_alarm`` goes from the sensor's pin to the east edge without a flop, for
the chip's clock stretcher. It belongs to no clock, and the block bounds its delay to under
200 ps from the sensor pin to the block pin. The sensor's threshold, enable and reading are
reached through the register port.

Power
-----

The block takes ``VDD`` and ``VSS`` from bumps on a 40 um staggered pitch, through M9 and M8
straps over the whole block, and ``VDDA_TS`` from its own bump. Bumps stand 40 um apart along a
row, every other row is shifted by half a pitch, and ``VDD`` and ``VSS`` alternate along a row
except in the two edge columns, which take the net opposite to their neighbour's.
The ``VDDA_TS`` bump sits over the sensor, and no other bump lies within 30 um of it. The chip's
bump map must follow these positions, which the top's power-grid script computes from the die
size. The static IR limit of 3% per
rail is shared out as 1% inside a partition and 2% in the top, so the chip's own drop adds to
what is measured at the bumps. The analysis assumes 3 mW for each of the 16 SRAM macros.

Abstract
--------

The top's abstract gives the outline, the signal pins on M4 along the west and east edges, the
supply bumps, and obstructions over the whole area on every routing layer up to M7. It
leaves out the following:

- Timing inside the block. The Liberty model has arcs from ``clk`` and ``rp_clk`` to the port
  registers only, and it has no arc for the paths between the two clocks, which the block
  closes itself.
- The ``ts_alarm`` path, which has no timing arc to any clock.
- The power grid below M8 and the internal IR drop, which the block's own IR report covers.
- The sensor's function, which is represented by a behavioural model only.
