Cambrils-VPERM interface
========================

Cambrils-VPERM is driven by a vector core through three valid/ready buses on its west edge and
writes results on its east edge. A 4,096-bit vector register is four beats of 1,024 bits, and a
beat is 32 granules of 32 bits. Lane ``l`` of a bus is granule ``l`` (bits ``32l+31:32l``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - 1.0 GHz core clock. Every port except the register port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous assertion and release at the port.
       Synchronized by two ``clk`` flops inside the spine and applied synchronously.
   * - ``rp_clk``
     - in
     - 250 MHz register-port clock, asynchronous to ``clk``.
   * - ``rp_rst_n``
     - in
     - Reset of the ``rp_clk`` domain, active low, synchronized by two ``rp_clk`` flops.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - Scan chains. Chains 0 to 31 are the partitions' (eight each, ``u_lg0`` first), chains 32
       to 35 are the spine's ``clk`` chains and chain 36 is the ``rp_clk`` chain.

A reset must be held low for at least four cycles of its own clock, with that clock running.

West edge
---------

Every bus transfers in a cycle where both valid and ready are high. ``op_ready``, ``ix_ready``
and ``uop_ready`` are registered. A sender may raise valid at any time and must hold the beat
until it is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``uop_valid``, ``uop_ready``
     - 1, 1
     - Micro-op handshake.
   * - ``uop_data``
     - 64
     - Decoded micro-op, see the micro-op format.
   * - ``op_valid``, ``op_ready``
     - 1, 1
     - Operand bus handshake.
   * - ``op_data``
     - 1,024
     - One source beat, granule ``l`` in bits ``32l+31:32l``.
   * - ``ix_valid``, ``ix_ready``
     - 1, 1
     - Index and mask bus handshake.
   * - ``ix_index``
     - 384
     - 32 indices of 12 bits, lane ``l`` in bits ``12l+11:12l``, unsigned.
   * - ``ix_mask``
     - 32
     - One mask bit per lane.

East edge
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_valid``
     - 1
     - A result write is present. There is no back-pressure.
   * - ``res_data``
     - 1,024
     - Result beat.
   * - ``res_we``
     - 32
     - Granule write enables. A 64-bit element drives both of its granules' enables.
   * - ``res_beat``
     - 5
     - Destination beat within the destination register group.
   * - ``res_last``
     - 1
     - Last write of the micro-op.
   * - ``red_valid``
     - 1
     - Scalar reduction result present, one cycle.
   * - ``red_data``
     - 64
     - Reduction result. A 32-bit result is zero-extended.
   * - ``ts_alarm``
     - 1
     - Droop alarm from the sensor, not registered.

Micro-op format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``opcode``
     - See the opcode table.
   * - 4
     - ``sew64``
     - Element width: 0 for 32 bits, 1 for 64 bits.
   * - 6:5
     - ``lmul_log2``
     - Register group size LMUL = 1, 2, 4 or 8.
   * - 7
     - ``masked``
     - 1 when the mask applies (``vm`` = 0 in RISC-V terms).
   * - 9:8
     - ``group``
     - Bank group for ``LOAD`` and ``GATHER``.
   * - 10
     - ``unsigned``
     - Unsigned compare for ``REDMIN`` and ``REDMAX``.
   * - 15:11
     - reserved
     - Must be zero; ignored.
   * - 26:16
     - ``vl``
     - Vector length in elements, 0 to VLMAX. A larger value is taken as VLMAX.
   * - 31:27
     - reserved
     - Must be zero; ignored.
   * - 47:32
     - ``offset``
     - Slide amount in elements, unsigned.
   * - 63:48
     - reserved
     - Must be zero; ignored.

Derived values: EPB (elements per beat) is 32 for 32-bit and 16 for 64-bit elements. VLMAX is
``LMUL * 128`` for 32-bit and ``LMUL * 64`` for 64-bit elements. Element ``e`` of a group lies in
beat ``e / EPB``. For 32-bit elements it is granule ``e mod 32``. For 64-bit elements it is the
granule pair ``2(e mod 16)`` (low word) and ``2(e mod 16) + 1`` (high word).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Operation
   * - 0
     - ``LOAD``
     - Write ``4 * LMUL`` operand beats into bank group ``group``, beat ``b`` to row ``32 * group + b``.
   * - 1
     - ``SLIDEUP``
     - ``vd[i] = vs2[i - offset]`` for ``offset <= i < vl``. Elements below ``offset`` are not written.
   * - 2
     - ``SLIDEDOWN``
     - ``vd[i] = vs2[i + offset]`` if ``i + offset < VLMAX``, else 0, for ``i < vl``.
   * - 3
     - ``GATHER``
     - ``vd[i] = src[index[i]]`` if ``index[i] < VLMAX``, else 0, for ``i < vl``, where ``src`` is
       bank group ``group`` read as elements of the micro-op's width.
   * - 4
     - ``COMPRESS``
     - The elements ``vs2[i]``, ``i < vl``, whose mask bit is set, packed in order from element 0.
   * - 8 to 13
     - ``REDSUM``, ``REDMIN``, ``REDMAX``, ``REDAND``, ``REDOR``, ``REDXOR``
     - Reduction of the active elements ``vs2[i]``, ``i < vl``, to one scalar. Sum wraps at the
       element width. With no active element the result is the identity (0, the largest value,
       the smallest value, all ones, 0, 0).
   * - others
     - reserved
     - Accepted and completed with no transfer on any other bus.

Elements above ``vl`` (the tail) are never written. With ``masked`` set, an element whose mask bit
is clear is not written (slides, gather) or not counted (reductions). ``COMPRESS`` always uses
the mask.

Beats taken by each micro-op
----------------------------

The sender sends exactly the beats below, in ascending order, after the micro-op itself has been
sent (the buses are independent, so a beat may arrive before the unit asks for it).

.. list-table::
   :header-rows: 1

   * - Micro-op
     - Operand beats
     - Index and mask beats
   * - ``LOAD``
     - 0 to ``4 * LMUL - 1``
     - none
   * - ``SLIDEUP``
     - 0 to ``(vl - 1 - offset) / EPB`` when ``vl > offset``, else none
     - ``ceil(vl / EPB)`` when ``masked``
   * - ``SLIDEDOWN``
     - ``offset / EPB`` to ``min(vl - 1 + offset, VLMAX - 1) / EPB`` when ``vl > 0`` and
       ``offset < VLMAX``, else none
     - ``ceil(vl / EPB)`` when ``masked``
   * - ``GATHER``
     - none
     - ``ceil(vl / EPB)``
   * - ``COMPRESS``
     - 0 to ``ceil(vl / EPB) - 1``
     - ``ceil(vl / EPB)``
   * - reductions
     - 0 to ``ceil(vl / EPB) - 1``
     - ``ceil(vl / EPB)`` when ``masked``

Index and mask beat ``j`` serves the elements of beat ``j``. For 64-bit elements, element ``j``
of the beat uses lane ``2j``, and the odd lanes are ignored.

Ordering between micro-ops
--------------------------

Micro-ops take effect in the order received. The beats of a ``LOAD`` are taken only after every
earlier ``GATHER`` has retired its last beat, and a ``GATHER`` reads no bank before the last
write of every earlier ``LOAD`` has been performed. A bank row is therefore never written while
a gather can still read it, and a gather never reads a row that an earlier load has still to
write.

Result writes
-------------

Results leave in micro-op order and, within a micro-op, in ascending ``res_beat``. A micro-op
with a vector destination (slides, gather, compress) ends with exactly one write carrying
``res_last``.

.. list-table::
   :header-rows: 1

   * - Micro-op
     - Beats written
   * - ``SLIDEUP``
     - ``offset / EPB`` to ``ceil(vl / EPB) - 1`` when ``vl > offset``
   * - ``SLIDEDOWN``, ``GATHER``
     - 0 to ``ceil(vl / EPB) - 1``, zero beats included
   * - ``COMPRESS``
     - 0 to ``ceil(k / EPB) - 1``, where ``k`` is the number of selected elements

When that range is empty (``vl`` = 0, a slide-up past ``vl``, a compress with no selected
element) the micro-op writes once, with ``res_beat`` 0, all ``res_we`` low, ``res_data`` zero
and ``res_last`` high. Granules that are not written carry zero in ``res_data``.

A slide or compress result beat leaves at most 9 cycles after the last source beat that it
needs was taken on the operand bus.

Register port
-------------

The register port runs on ``rp_clk``. The master raises ``rp_req`` with ``rp_we``, ``rp_addr``
and ``rp_wdata`` and holds all four until it samples ``rp_ack`` high. ``rp_ack`` is high for one
cycle, with read data on ``rp_rdata`` in that cycle. The master then lowers ``rp_req`` for at
least one cycle before the next request. Addresses are register numbers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x00
     - ``ID``
     - ``rp_clk``
     - RO
     - 0x5650_4D01.
   * - 0x01
     - ``SCRATCH``
     - ``rp_clk``
     - RW
     - Reset 0.
   * - 0x02
     - ``TS_CTRL``
     - ``rp_clk``
     - RW
     - Bits 7:0 alarm threshold code, bit 8 sensor enable. Reset 0. Drives the sensor's
       configuration pins.
   * - 0x03
     - ``TS_DATA``
     - ``rp_clk``
     - RO
     - Bits 7:0 the sensor's last reading, bit 8 the alarm, synchronized to ``rp_clk``.
   * - 0x10
     - ``UOP_COUNT``
     - ``clk``
     - RW
     - Micro-ops completed, wraps. A write sets it.
   * - 0x11
     - ``REPLAY_COUNT``
     - ``clk``
     - RW
     - Gather elements replayed after losing a switch, wraps. A write sets it.
   * - 0x12
     - ``STATUS``
     - ``clk``
     - RO
     - Bit 0 busy (a micro-op is in progress), bit 1 a gather is in flight.
   * - others
     - reserved
     - ``rp_clk``
     - RO
     - Read 0, writes ignored, acknowledged.

An access to a ``clk`` register is acknowledged only after the ``clk`` side has performed it.

Resets
------

Each domain can be reset while the other runs.

- While ``rst_n`` is low and for three ``clk`` cycles after it rises, ``op_ready``,
  ``ix_ready`` and ``uop_ready`` are low and ``res_valid`` and ``red_valid`` are low. Micro-ops and
  beats in flight are dropped and give no result and no ``res_last``. Bank contents are kept
  but undefined for gather until the next ``LOAD``. ``clk`` registers return to 0.
- A register-port access to a ``clk`` register during a ``clk`` reset is held, not
  acknowledged, and performed once the ``clk`` side is out of reset; the master sees a longer
  wait. ``rp_clk`` registers keep working.
- While ``rp_rst_n`` is low and for three ``rp_clk`` cycles after it rises, ``rp_ack`` is low.
  An access pending at that reset is lost: a write to a ``clk`` register may or may not have
  been performed, and is not acknowledged. The ``clk`` side keeps running, and the crossing
  returns to idle.
