Cambrils-VPERM integration notes
================================

Cambrils-VPERM is the lane-crossing permute unit of a vector core, one per core and 16 on the
chip. It is a hard block in ASAP7, timed for 1.0 GHz at SS (0.63 V, 100 C). Inside it four
hardened lane-group partitions stand in a column around a flat spine, which holds the thermal and
droop sensor. The block routes on M1 to M7, and M8 and M9 carry its power. The plan gave it about
152 x 330 um. The floorplan scripts now make it 169.5 x 374.2 um from the partition's first
synthesis, and it will grow again with the spine, as the specification explains in its sections
Floorplan and Open points.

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

None of the block's views has been built for delivery yet. The partition's flow reaches
placement and writes a provisional abstract from it, and the top's flow reaches placement. No
GDS, SPEF or signed-off view exists.

Clocks and resets
-----------------

``clk`` enters at the west edge, at the west end of the spine, and ``rp_clk`` enters beside it.
The block builds its own trees from there, so the chip delivers each clock to its pin and nothing
more. ``rp_clk`` is asynchronous to ``clk``, and the block synchronizes every crossing itself.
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
