Cambrils-VPERM interface
========================

Cambrils-VPERM is driven by a vector core through three valid/ready buses on its west edge, and it
writes results on its east edge. A register port on its own clock gives access to counters,
status and the thermal and droop sensor. A 4,096-bit vector register is four beats of 1,024
bits, and a beat is 32 granules of 32 bits. Lane ``l`` of a bus is granule ``l``, which is bits
``32l+31:32l``.

The west-edge and east-edge buses are synchronous to the rising edge of ``clk``, and the
register port to that of ``rp_clk``. ``ts_alarm`` belongs to no clock. Scan chains 0 to 35 shift
on ``clk`` and chain 36 on ``rp_clk``.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 1.0 GHz core clock.
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low. Assertion and release are asynchronous at the
       port. Two ``clk`` flops in the spine synchronize it, and it is applied synchronously.
   * - ``rp_clk``
     - in
     - 1
     - 250 MHz register-port clock, asynchronous to ``clk``. It must be slower than half the
       ``clk`` frequency, which the crossing to the ``clk`` registers needs.
   * - ``rp_rst_n``
     - in
     - 1
     - Reset of the ``rp_clk`` domain, active low, synchronized by two ``rp_clk`` flops.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - Scan chains. Chains 0 to 31 belong to the partitions, eight each with ``u_lg0`` first.
       Chains 32 to 35 are the spine's ``clk`` chains, and chain 36 is the ``rp_clk`` chain.

A reset must be held low for at least four cycles of its own clock, with that clock running.

West edge
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``uop_valid``, ``uop_ready``
     - in, out
     - 1, 1
     - Micro-op handshake.
   * - ``uop_data``
     - in
     - 64
     - Decoded micro-op, in the micro-op format below.
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - Operand bus handshake.
   * - ``op_data``
     - in
     - 1,024
     - One source beat, granule ``l`` in bits ``32l+31:32l``.
   * - ``ix_valid``, ``ix_ready``
     - in, out
     - 1, 1
     - Index and mask bus handshake.
   * - ``ix_index``
     - in
     - 384
     - 32 unsigned indices of 12 bits, lane ``l`` in bits ``12l+11:12l``.
   * - ``ix_mask``
     - in
     - 32
     - One mask bit per lane.

A bus transfers in every cycle in which its valid and ready are both high. ``op_ready``,
``ix_ready`` and ``uop_ready`` are registered. A sender may raise valid at any time, and it must
then hold valid and the data unchanged until the transfer.

East edge
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - A result write is present. There is no back-pressure.
   * - ``res_data``
     - out
     - 1,024
     - Result beat.
   * - ``res_we``
     - out
     - 32
     - Granule write enables. A 64-bit element drives the enables of both its granules.
   * - ``res_beat``
     - out
     - 5
     - Destination beat within the destination register group.
   * - ``res_last``
     - out
     - 1
     - Last write of the micro-op.
   * - ``red_valid``
     - out
     - 1
     - A scalar reduction result is present, for one cycle.
   * - ``red_data``
     - out
     - 64
     - Reduction result. A 32-bit result is zero-extended.
   * - ``ts_alarm``
     - out
     - 1
     - Droop alarm from the sensor toward the chip's clock stretcher. It is not registered and
       belongs to no clock.

The consumer must take every write in the cycle in which ``res_valid`` or ``red_valid`` is high.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rp_req``
     - in
     - 1
     - Request, held high until the acknowledge.
   * - ``rp_we``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``rp_addr``
     - in
     - 8
     - Register number.
   * - ``rp_wdata``
     - in
     - 32
     - Write data.
   * - ``rp_ack``
     - out
     - 1
     - Acknowledge, high for one ``rp_clk`` cycle.
   * - ``rp_rdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``rp_ack`` is high.

All register-port signals are synchronous to ``rp_clk``. The master raises ``rp_req`` with
``rp_we``, ``rp_addr`` and ``rp_wdata`` and holds all four until it samples ``rp_ack`` high. It
then lowers ``rp_req`` for at least one cycle before the next request. ``rp_ack`` and
``rp_rdata`` are driven by flops. ``rp_rdata`` is zero in every cycle but the acknowledge of a
read, and a write's acknowledge carries zero.

Counted from the ``rp_clk`` edge after which ``rp_req`` rises to the edge at which the master
samples ``rp_ack``, an ``rp_clk`` register takes 3 cycles and a ``clk`` register 6 to 8 at the
rated clocks. A ``clk`` register takes longer because the request and the acknowledge each pass
a synchronizer. The master must not rely on either figure.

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
     - Must be zero, ignored.
   * - 26:16
     - ``vl``
     - Vector length in elements, 0 to VLMAX. A larger value is taken as VLMAX.
   * - 31:27
     - reserved
     - Must be zero, ignored.
   * - 47:32
     - ``offset``
     - Slide amount in elements, unsigned.
   * - 63:48
     - reserved
     - Must be zero, ignored.

Fields that an opcode does not use are ignored, ``masked`` and ``vl`` of a ``LOAD`` among them.

EPB (elements per beat) is 32 for 32-bit and 16 for 64-bit elements. VLMAX is ``LMUL * 128``
for 32-bit and ``LMUL * 64`` for 64-bit elements. Element ``e`` of a group lies in beat
``e / EPB``. A 32-bit element is granule ``e mod 32``. A 64-bit element is the granule pair
``2(e mod 16)`` (low word) and ``2(e mod 16) + 1`` (high word).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Operation
   * - 0
     - ``LOAD``
     - Write ``4 * LMUL`` operand beats into bank group ``group``, beat ``b`` to row
       ``32 * group + b``.
   * - 1
     - ``SLIDEUP``
     - ``vd[i] = vs2[i - offset]`` for ``offset <= i < vl``. Elements below ``offset`` are not
       written.
   * - 2
     - ``SLIDEDOWN``
     - ``vd[i] = vs2[i + offset]`` if ``i + offset < VLMAX``, else 0, for ``i < vl``.
   * - 3
     - ``GATHER``
     - ``vd[i] = src[index[i]]`` if ``index[i] < VLMAX``, else 0, for ``i < vl``, where ``src``
       is bank group ``group`` read as elements of the micro-op's width.
   * - 4
     - ``COMPRESS``
     - The elements ``vs2[i]``, ``i < vl``, whose mask bit is set, packed in order from element
       0.
   * - 8 to 13
     - ``REDSUM``, ``REDMIN``, ``REDMAX``, ``REDAND``, ``REDOR``, ``REDXOR``
     - Reduction of the active elements ``vs2[i]``, ``i < vl``, to one scalar. The sum wraps at
       the element width. With no active element the result is the identity (0, the largest
       value, the smallest value, all ones, 0, 0).
   * - others
     - reserved
     - Accepted and completed with no transfer on any other bus.

Elements at or above ``vl`` (the tail) are never written. With ``masked`` set, an element whose
mask bit is clear is not written (slides, gather) or not counted (reductions). ``COMPRESS``
always uses the mask. ``REDMIN`` and ``REDMAX`` compare as signed numbers unless ``unsigned`` is
set.

Beats taken by each micro-op
----------------------------

The sender sends exactly the beats below, in ascending order on each bus, after the micro-op
itself has been sent. The buses are independent, so a beat may be offered before the unit asks
for it.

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
   * - reserved
     - none
     - none

Index and mask beat ``j`` serves the elements of beat ``j``. For 64-bit elements, element ``j``
of the beat uses lane ``2j`` of both ``ix_index`` and ``ix_mask``, and the odd lanes are
ignored. Operations other than ``GATHER`` ignore ``ix_index``.

Result writes
-------------

Result writes leave in micro-op order and, within a micro-op, in ascending ``res_beat``.
Reduction results leave in micro-op order among themselves. The order between a write on the
result bus and a ``red_valid`` cycle of a neighbouring micro-op is free. A micro-op with a vector
destination (slides, gather, compress) ends with exactly one write that carries ``res_last``.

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
   * - reductions
     - one ``red_valid`` cycle with the result on ``red_data``
   * - ``LOAD``, reserved
     - none

In a written beat, ``res_we`` is high for exactly the granules of elements that the micro-op
writes. Granules that are not written carry zero in ``res_data``.

When the range of beats is empty (``vl`` = 0, a slide-up with ``vl <= offset``, a compress with
no selected element), the micro-op writes once, with ``res_beat`` 0, all ``res_we`` low,
``res_data`` zero and ``res_last`` high.

A compress knows that a result beat is its last only when it has taken the mask of its last
source beat. A result beat that a source beat other than the last completes is therefore written
at once and without ``res_last``. When no later source beat selects an element, the compress then
ends with one empty write, with ``res_beat`` 0, all ``res_we`` low, ``res_data`` zero and
``res_last`` high. A compress whose last selected element is in its last source beat, or whose
last result beat is only partly filled, carries ``res_last`` on that beat and has no empty write.

A slide or compress result beat leaves at most 9 cycles after the last beat that it needs was
taken, counting the operand beat and, where the micro-op uses the mask, its mask beat, whichever
is later. A slide uses the mask beat of the result beat, and a compress the mask beat of the
same number as its operand beat. The empty closing write of a compress needs its last source
beat and its mask beat, and the same bound holds for it. Beats that need no source beat, such as
the zero beats of a slide-down beyond VLMAX, have no such bound.

Registers
---------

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
       configuration pins. The sensor raises its alarm while it is enabled and its reading is
       above the threshold code.
   * - 0x03
     - ``TS_DATA``
     - ``rp_clk``
     - RO
     - Bits 7:0 the sensor's last reading, one ``rp_clk`` cycle behind the sensor. Bit 8 the
       alarm, synchronized to ``rp_clk``, two to three cycles behind ``ts_alarm``.
   * - 0x10
     - ``UOP_COUNT``
     - ``clk``
     - RW
     - Micro-ops completed, wraps. A write sets it. Every micro-op counts once it completes,
       ``LOAD`` and reserved opcodes included.
   * - 0x11
     - ``REPLAY_COUNT``
     - ``clk``
     - RW
     - Gather elements replayed after losing a switch, wraps. A write sets it. Every loss
       counts, so an element that loses twice counts twice.
   * - 0x12
     - ``STATUS``
     - ``clk``
     - RO
     - Bit 0 busy: a micro-op has been taken and has not completed. Bit 1: a gather may read
       the banks (after the last write of every earlier ``LOAD``) and has not retired its last
       beat. Both are sampled in the ``clk`` cycle that performs the read.
   * - others
     - reserved
     - ``rp_clk``
     - RO
     - Read 0, writes ignored, acknowledged.

Bits that a register does not define read 0 and ignore writes. A write to a read-only register
or a reserved address is ignored and acknowledged. An access to a ``clk`` register is
acknowledged only after the ``clk`` side has performed it, so a read that follows the
acknowledge of a write returns the written value, unless the count has moved on since. A write
to ``UOP_COUNT`` or ``REPLAY_COUNT`` wins over a count event in the same ``clk`` cycle, and that
event is not counted.

Ordering between micro-ops
--------------------------

Micro-ops take effect in the order received. The beats of a ``LOAD`` are taken only after every
earlier ``GATHER`` has retired its last beat, and a ``GATHER`` reads no bank before the last
write of every earlier ``LOAD`` has been performed. A bank row is therefore never written while
a gather can still read it, and a gather never reads a row that an earlier load has still to
write.

Back-pressure
-------------

The unit may hold any ready low in any cycle, and a sender may hold its valid low for as long as
it likes. Neither loses a beat or repeats one. A transfer on one bus may wait for a transfer on
another, for example an operand beat of a compress for its mask beat. The sender must therefore
offer each bus's beats without waiting for transfers on the other buses, apart from sending each
micro-op before its beats.

.. list-table::
   :header-rows: 1

   * - Bus
     - Ready is low in these cases
     - When the sender stalls
   * - ``uop``
     - The micro-op queue is full. The ``clk`` domain is in reset or in the three cycles after.
     - The unit finishes the micro-ops it holds and then idles.
   * - ``op``
     - The next beat belongs to a micro-op that the unit has not started. An operation that uses the
       mask waits for the mask beat of its operand beat. A slide uses the mask beat of the result
       beat that the operand beat completes, once a slide-up has discarded the mask beats below
       ``offset / EPB``. A compress or reduction uses the mask beat of the same number as its
       operand beat. Any micro-op after a gather, a ``LOAD`` included, waits for the gather to
       retire. A slide or compress waits for its result slots, so that its results still leave
       within 9 cycles. A reduction takes one beat every other cycle when the partitions have
       fewer than eight fold ALUs. Reset and the three cycles after.
     - The micro-op waits. Results already owed keep leaving, and the latency bound counts from
       the transfer.
   * - ``ix``
     - The next beat belongs to a micro-op that the unit has not started. The arbiter's index
       store is full. Reset and the three cycles after.
     - The gather, or the masked or compress operation, waits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Bank rows
     - A ``LOAD`` writes a group that an earlier ``GATHER`` still reads or replays.
     - The ``LOAD`` beats wait until the gather has retired its last beat. The gather returns
       the old data.
   * - Bank rows
     - A ``GATHER`` reads a group that an earlier ``LOAD`` is still writing.
     - The gather takes no grant before the last ``LOAD`` write. It returns the new data.
   * - Result bus
     - Writes of consecutive micro-ops.
     - Micro-op order, one write a cycle, and the latency bound holds for every beat that needs
       a source beat.
   * - East edge
     - A result write and a reduction result of neighbouring micro-ops.
     - The order between the two buses is free.
   * - Counter
     - A write to ``UOP_COUNT`` or ``REPLAY_COUNT`` and a count event in the same cycle.
     - The write wins, and the event is lost.
   * - ``res_last``
     - A micro-op with a vector destination and nothing to write.
     - One write with ``res_beat`` 0, ``res_we`` zero, ``res_data`` zero and ``res_last`` high.
   * - ``res_last``
     - A compress whose last written beat is completed before its last source beat.
     - That beat is written without ``res_last``. After the last source beat, one empty write with
       ``res_beat`` 0, ``res_we`` zero, ``res_data`` zero and ``res_last`` high.
   * - ``clk`` register
     - An access while the ``clk`` domain is in reset or in the three ``clk`` cycles after.
     - Held and not acknowledged, then performed and acknowledged once the ``clk`` side is out
       of reset.
   * - ``clk`` register
     - An access pending when ``rst_n`` falls.
     - It is acknowledged exactly once. Depending on when the reset takes effect, it is
       performed before it, and the reset then clears the register, or after it. A read-back
       of a write returns the written value or 0.
   * - ``clk`` register
     - ``rp_rst_n`` asserted while an access is pending.
     - A master that drops ``rp_req`` at the reset loses the access. A write may or may not have
       been performed, and it is not acknowledged. A master that still holds ``rp_req`` after
       the reset has the access performed then and acknowledged once.
   * - Register port
     - A request raised while the ``rp_clk`` domain is in reset or in the three ``rp_clk``
       cycles after.
     - ``rp_ack`` stays low, and the request is performed after those cycles, since the master
       holds it.

Resets
------

Each domain can be reset while the other runs. A reset takes effect two cycles of its own clock
after the port falls, because it passes a two-flop synchronizer, and it ends two cycles after
the port rises. Cycle counts start at the first clock edge after the port changes.

- From the third ``clk`` cycle after ``rst_n`` falls until three ``clk`` cycles after it rises,
  ``op_ready``, ``ix_ready``, ``uop_ready``, ``res_valid`` and ``red_valid`` are low. A transfer
  taken in the first cycles after ``rst_n`` falls is dropped with the other work in flight.
  Micro-ops and beats in flight are dropped and give no result and no ``res_last``. After a
  ``clk`` reset a bank row is undefined for a gather until a ``LOAD`` has written it again. The
  ``clk`` registers return to 0.
- A register-port access to a ``clk`` register during a ``clk`` reset is held, not
  acknowledged, and performed once the ``clk`` side is out of reset. The master sees a longer
  wait. The ``rp_clk`` registers keep working.
- From the third ``rp_clk`` cycle after ``rp_rst_n`` falls until three ``rp_clk`` cycles after it
  rises, ``rp_ack`` is low. An access that the master drops at that reset is lost. A write to a
  ``clk`` register may or may not have been performed, and it is not acknowledged. A master that
  still holds ``rp_req`` after the reset has the access performed then and acknowledged once.
  The ``clk`` side keeps running, and the crossing returns to idle. The ``rp_clk`` registers
  return to their reset values.

At power-up both resets must be held low for at least four cycles of their clocks, as at any
other time. A reset held low from power-up counts as falling just before the first clock edge,
so the outputs above are defined from the third edge, and no output is defined before it. While
its valid is low, a data output (``res_*`` other than ``res_valid``, and ``red_data``) carries
no defined value.

The first transfer offered after a reset ends is taken as soon as ready rises, and it is
performed like any other.
