Cambrils-VPERM specification
============================

Cambrils-VPERM is the lane-crossing permute unit of a long-vector coprocessor. Every vector core
of the target server processor has one, and the chip has 16 cores. The unit runs slides, gather
by index, compress and integer reductions on 32-bit and 64-bit elements of 4,096-bit vector
registers. A register is four beats of 1,024 bits, and the unit takes and writes up to one beat
per cycle. Every operation moves its data through one nine-stage Benes network of 32-bit granules.

We build it in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). The plan counts about 105,000
placed cells, 16 SRAM macros and one sensor black box. What is seen at the ports and registers is
specified in the interface document. This document describes how the unit does it, and how it is
floorplanned, clocked, powered and tested.

Design
------

The unit is split into a lane-group partition, hardened once and placed four times, and a spine
that stays flat in the top level. Lane group ``p`` holds granules ``8p`` to ``8p + 7``, which are
bits ``256p`` to ``256p + 255`` of a beat. Operands enter each partition on its west edge and
results leave on its east edge, so data moves west to east inside the partitions and north to
south between them and the spine.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Contents
   * - ``vperm_lg``
     - ``u_lg0`` to ``u_lg3``
     - 30,587 each
     - Input registers for its 256-bit operand slice, its 8 indices and the full 32-bit mask.
       Four 128 x 64 banks. The index and mask queue. Network stages 0 to 2 and 6 to 8. Result
       staging, the slide merge and compress packing. ``FOLD_ALUS`` fold ALUs.
   * - ``vperm_spine``
     - ``u_spine``
     - 71,385
     - Network stages 3 to 5 over all 32 granules. The gather arbiter, the micro-op sequencer,
       the register port and ``clk``-side registers, the sensor and its interface, and the reset
       synchronizers of both domains.

A partition learns its number from the tied input pins ``lg_id[1:0]``, because a hardened block
is instantiated without parameter overrides.

The cell counts are measured. The partition has 30,587 cells at synthesis with ``FOLD_ALUS`` =
4 (run ci-06) and 40,380 once routed and repaired (run lg-13). The top's own logic, which is the
spine, has 71,385 cells at synthesis (run ci-06) and 64,768 in its routed and repaired netlist,
buffers and ties aside (run top-17). These replace the plan's 22,000 and 17,000. ``FOLD_ALUS``
= 4 is the legal value nearest the planned partition size, and eight fold ALUs add about 2,300
cells. The gather arbiter alone takes about 39,000 cells, most of them its per-lane index store
and the 16 oldest-first picks, so the spine is planned at about 65,000 cells. The top's cell
limit of 130,000 is twice that figure.

Module names
------------

Every module sits in its own file under the module's name.

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``vperm``
     - Top level, with four ``vperm_lg`` instances ``u_lg0`` to ``u_lg3`` and ``u_spine``.
   * - ``vperm_spine``
     - Network stages 3 to 5, gather arbiter, micro-op sequencer, register port, sensor
       interface, reset synchronizers. Holds ``u_ts`` (``vperm_ts``).
   * - ``vperm_lg``
     - Lane-group partition, hardened. Parameter ``FOLD_ALUS`` is set by its default only.
   * - ``vperm_gather_arb``
     - Gather arbiter with pending set, index store and beat window, inside the spine.
   * - ``vperm_regport``, ``vperm_csr``
     - Register port (``rp_clk``) and the ``clk``-side registers, inside the spine.
   * - ``vperm_bank``
     - Wrapper around ``fakeregfile_128x64``.
   * - ``vperm_sync``
     - Two-flop synchronizer wrapper.
   * - ``vperm_icg``
     - Clock gate wrapper around the kit's ``ICGx*`` cell, ``SE`` on ``scan_en``.
   * - ``vperm_ts``
     - Sensor black box (views written from the sensor figures).

Operations
----------

The micro-op format, the beats that each micro-op takes and the result writes are given in the
interface document. Here we describe how each operation uses the network and the banks.
``EPB`` is the number of elements per beat (32 for 32-bit and 16 for 64-bit elements), and
``VLMAX`` is ``LMUL * 128`` or ``LMUL * 64`` elements.

.. list-table::
   :header-rows: 1

   * - Operation
     - Network setting
     - Rate
   * - ``LOAD``
     - None. Operand slices go from the partition's input registers to its banks.
     - One beat a cycle.
   * - ``SLIDEUP``, ``SLIDEDOWN``
     - Rotation by the slide amount modulo a beat. Input half straight, output half routed by
       destination.
     - One source beat a cycle, with idle cycles between short back-to-back micro-ops (section
       Ordering and result slots).
   * - ``COMPRESS``
     - Routing by rank through the input half, output half straight.
     - One source beat a cycle, with idle cycles between short back-to-back micro-ops (section
       Ordering and result slots).
   * - ``GATHER``
     - Bank words enter stage 4 and route by destination lane. The older element wins a switch.
     - 16 elements a cycle without bank or switch conflicts.
   * - Reductions
     - Lane-by-lane combining in the fold ALUs, then rotations by 16, 8, 4, 2 and 1 granules.
     - One source beat every other cycle with 4 fold ALUs, and one a cycle with 8.

Slides
~~~~~~

A slide by ``offset`` elements splits the amount into a beat part ``q = offset / EPB`` and a
rotation ``r = offset mod EPB``. Every source beat is rotated by ``r`` elements (``r`` granules
for 32-bit, ``2r`` granules for 64-bit elements), so each element lands in its destination
granule. Result beat ``b`` of a slide-up takes its low ``r`` elements from rotated source beat
``b - q - 1`` and the rest from rotated source beat ``b - q``. A slide-down mirrors this with
source beats ``b + q`` and ``b + q + 1``. The slide merge in each partition keeps the previous
rotated beat and picks each granule from the previous or the current one. It also keeps the
rotated beat before that one in the older-beat register, for writes that leave a cycle after
their slot (section Ordering and result slots).

With ``r`` = 0 every result beat comes from one source beat. Otherwise a source beat completes
one result beat. The last source beat can complete two, when the second of them ends at ``vl``
or at ``VLMAX`` before it needs a later source beat.

Elements at or above ``vl`` keep their ``res_we`` low. With ``masked`` set, the mask beat that
serves a result beat clears the enables of its inactive elements. A slide-down also writes the
beats whose elements all lie beyond ``VLMAX``. These zero beats need no source beat, and the
sequencer produces them itself.

Compress
~~~~~~~~

Each selected element is routed by its rank, which is the running count of elements packed so
far plus the mask prefix count below its lane, taken modulo a beat. Each partition computes the
prefix counts of its own lanes from the full 32-bit mask and keeps the running offset itself, so
the offset never crosses a partition boundary. Compress packing in each partition appends the
routed elements to the open result beat and writes the beat when it is full. A source beat can
therefore complete the open beat and fill part of the next. The last beat is written when the
last source beat has been packed.

For 64-bit elements the mask bit of element ``j`` is lane ``2j``, the rank counts pairs, and the
pair moves as one.

Ordering and result slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Micro-ops take effect in the order received. Their result writes leave in that order, and so do
their reduction results, while the order between the two buses is free. The sequencer books one
result-bus slot for each write that a micro-op owes, zero beats and the single empty ``res_last``
write included. It takes a source beat of a slide or a compress only when the slots of the result
beats that this source beat completes leave within the bound of 9 cycles. While earlier writes still
hold the bus, ``op_ready`` is low.

The sequencer does this with credit counters behind ``op_ready`` and ``ix_ready``. It admits the
beats of the next micro-op only when the current one has at most two slots left, or three before
a compress, so no beat waits in a queue long enough to break the bound. The count includes a
slide's owed write from its first source slot on, unless the next micro-op's first slide slot
takes it along, a compress's owed write once its last source slot shows it, and a drain slot that
a held late write will need. The sequencer admits nothing while the offered slot waits for its
own operand beat, because the next micro-op's beats would then queue behind that late beat and
every slot after it.

This matters after a far slide-down. Take a 32-bit slide-down of LMUL 8, ``vl`` 1,024, by 512
elements. The sender sends only source beats 16 to 31, taken in cycles 0 to 15. Result beats 0
to 15 leave in cycles 7 to 22, and zero beats 16 to 31 leave in cycles 23 to 38. A slide-up by
one that follows has its first source beat taken in cycle 32 at the earliest, and its first
result leaves in cycle 39, 7 cycles later. Without the booking the beat would be taken in cycle
16 and its result would leave 23 cycles later.

Slots that take no source beat have slots of their own: the zero beats of a far slide-down, the
empty write, and a result beat that a slide writes after its last source beat when zero beats
follow or the slide is a masked slide-up. In a masked slide that slot takes the beat's mask beat.
Any other write after the last source slot is the micro-op's owed write: the beat that a
slide-down, or an unmasked slide-up, writes after its last source beat, or the last beat of a
compress whose last source beat completes one result beat and starts another. The owed write
leaves with the first slot of the next micro-op when that slot writes nothing (a slide-down with
``r`` other than 0, a compress whose first beat fills no result beat, or a reduction), or with the
first slot of a slide or compress that does write (late writes, below). Otherwise it goes alone in
a slot of its own.

The owed write of a masked slide-down takes the mask beat of its result beat in its own slot. It
therefore joins only a first slot that takes no mask beat and writes nothing, which is the first
slot of a slide-down with ``r`` other than 0, and only when that slot's operand beat is at the head
of the queue, so that the write never waits for the next micro-op's beat. It never makes a write
late. Otherwise it goes alone and leaves once its mask beat is there.

The slide-down itself is finished when its owed write is booked, so the next micro-op is already
current while that write waits for a late mask beat. Until the mask beat is taken, nothing of a
later micro-op may pass the owed write or wait behind it. A current micro-op that is neither
masked nor a compress takes no operand beat, and the micro-op after it is not admitted, because
the operand credits are a count and its credits would let the current one's beats in. A gather's
command waits until the owed write has left, because a gather writes through the arbiter and not
through the slots. A masked micro-op or a compress needs no such wait: its results count from its
own mask beats, which come after the awaited one. However late the mask beat comes, the writes
keep micro-op order, and every slide and compress result leaves within 9 cycles of the last beat
that it needs.

An owed write that goes alone, or a drain slot, in front of a compress holds ``op_ready`` low for
one cycle, because the compress's beats would otherwise wait a cycle in the queue. When a compress
owes the write and the next compress has up to three source beats, that cycle comes one cycle
earlier, or every beat of the next compress would be taken before it and that compress's own owed
write would leave a cycle late. The sequencer decides this at the last source slot of the compress
that owes the write, where the owed write is known. It holds ``op_ready`` low in the next cycle
only when the owed write will go alone, which is when the next compress's first mask beat has not
arrived yet, or when its first slot writes a beat of its own and its operand beat is already
waiting in the queue. The owed write then goes alone, and its slot lowers ``op_ready`` no further.

The owed write can also leave with the first slot of a slide or compress that writes a beat of its
own. That slot's write is then late. It leaves one cycle after its slot, and so does every later
write, until a cycle brings no write. A slot that writes nothing ends the delay, such as the first
slot of a slide-down with ``r`` other than 0 or a compress slot that completes no result beat, and
so does any cycle in which no slot goes. By the time a late write leaves, its slot has moved the
beats that it needs into the older-beat and previous-beat registers, and the write reads them
there. A compress slot whose write is late therefore stores every granule, so that the elements
held from earlier beats move to the older-beat register and its own beat to the previous-beat
register. A slide-up after a slide-down whose last source beat completes two result beats no
longer holds the operand bus for a cycle, and neither does a compress whose first beat fills a
result beat after a compress that owes a write.

A slide write that runs late leaves 8 cycles after its source beat instead of 7. A compress write
runs late only from a slot that goes at most two cycles after its operand beat was taken, so it
leaves at most 9 cycles after that beat. The sequencer sees this when it builds the slot: the
slot's operand beat is either not in the queue yet, or is the only beat left in it and was taken
in the cycle before. A late write never meets an owed write. Only slides that write nothing after
their last source beat run late, and a compress that owes a write has a source beat between its
first and its last that completes no result beat and so ends the delay, because each source beat
completes at most one result beat and the compress's elements do not fill its last beat. A late
write also never leaves with a reduction slot, which uses the write enables as lane enables, nor
with the first write of a slide-up that writes after its last source beat, nor with a compress
write whose operand beat has waited longer, because these have no cycle of latency to spare. The
sequencer puts a drain slot in front of them instead, in which only the late write leaves. A drain
slot still to come counts like a pending owed write when the sequencer admits the next micro-op's
beats.

With every beat offered as soon as its micro-op has been sent, back-to-back slides and compresses
of one kind take operand beats at the rates below once the stream runs. Whole register groups
(``vl`` = VLMAX) have four or more source beats, so slides and compresses of whole groups take one
operand beat a cycle. The rates depend on the number of source beats:

- Three or more: one beat a cycle. A slide-up whose last source beat completes two result beats
  (``vl`` below VLMAX) writes one beat more than it takes, so it takes one idle operand cycle per
  micro-op while the result bus carries a write in every cycle.
- Two: one beat a cycle for slides, apart from slide-downs that end with an owed write.
  Compresses, and those slide-downs, leave about one idle cycle for every two micro-ops, so four
  beats take five cycles.
- One: one beat every second cycle. Masked slide-downs that end with an owed write take two beats
  in three cycles.

A ``LOAD`` and a ``GATHER`` share the banks, and the interface document, section Ordering between
micro-ops, fixes their order. The sequencer holds ``op_ready`` low for the beats of a ``LOAD`` until
every earlier gather has retired its last beat (arbiter ``busy`` low, no command pending and the
index buffer empty), and it sends a gather's command to the arbiter only after the last bank write
of every earlier ``LOAD``. Every other micro-op after a gather also waits for the arbiter to go
idle, which keeps the result order without merging two result streams. A gather whose last beat has
all 32 indices in bank 0 takes 32 cycles of grants, and the rule keeps a following ``LOAD`` of the
same group from replacing words that this gather still has to read, or read again after a lost
switch.

Network
-------

The network is a nine-stage Benes network over the 32 granules of a beat. Each stage is a column
of 16 switches, and a switch exchanges two 32-bit granules whose indices differ in one bit.
Stage ``s`` exchanges index bit ``s`` for ``s`` = 0 to 4 and bit ``8 - s`` for ``s`` = 5 to 8.
Stages 0 to 2 and 6 to 8 therefore work on bits 0 to 2 and stay inside one partition, with four
switches per stage in each, and stages 3 to 5 work on the partition bits and sit in the spine.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Index bit exchanged
     - 0
     - 1
     - 2
     - 3
     - 4
     - 3
     - 2
     - 1
     - 0
   * - Placed in
     - partition
     - partition
     - partition
     - spine
     - spine
     - spine
     - partition
     - partition
     - partition

Stages 0 to 4 form the input half and stages 4 to 8 the output half, so stage 4 belongs to both.
Every granule carries a destination tag through the network. A routing switch sends each granule
to the output whose index bit equals the same bit of its tag, and a straight switch passes both
granules through. No switch setting is computed centrally. A conflict is two granules that want
the same output of one switch, and an empty granule (not selected, or not granted) never claims
an output.

Controls
~~~~~~~~

Every operation sets the stages and the tags in closed form.

.. list-table::
   :header-rows: 1

   * - Operation
     - Stages 0 to 3
     - Stage 4
     - Stages 5 to 8
     - Tag of the granule entering at granule ``g``
   * - Slide or fold, a rotation by ``r`` granules
     - straight
     - route
     - route
     - ``(g + r) mod 32``
   * - Compress
     - route
     - route
     - straight
     - ``(offset + p) mod 32`` for a selected lane, where ``p`` is the number of selected
       lanes below ``g`` and ``offset`` is the running count of packed elements
   * - Gather
     - not used
     - route
     - route
     - destination lane

A 64-bit element moves as the granule pair ``2j`` and ``2j + 1``, and the tags of its two words
differ only in bit 0. A rotation by ``r`` elements is therefore a rotation by ``2r`` granules,
and a compress rank counts elements and is doubled. Stages 0 and 8, which exchange bit 0, are
held straight for 64-bit elements.

A granted gather element enters stage 4 at the granule that holds it, which is ``index mod 32``
for a 32-bit element and the pair at ``2 (index mod 16)`` for a 64-bit element. When two granted
elements want one switch output, the one with the lower (age, lane) continues, and the other is
dropped, reported as lost and replayed. All grants of one cycle enter stage 4 in the same cycle,
because the bank read has the same depth in all four partitions, so elements granted in
different cycles never meet.

Conflict-free claims
~~~~~~~~~~~~~~~~~~~~

The routing proof of the network model checks the claims below and exits with an error when any
of them fails. It runs in CI (``make proofs``) in about 15 s on one thread. We have seen it fail
on two injected faults. A mirrored stage order fails the four compress claims and the check of
hand-worked beats, and switches that steer by the wrong bit fail all twelve claims. No
stage-order fault can fail the rotation claims, because rotations pass the output half for every
order of its stages, so the steering fault is the one that shows those checks can fail.

A self-routing path depends only on the granule's entry position and its tag, so a set of
granules passes without a conflict exactly when no two of their paths share a switch output. We
use this to cover every mask at 32 granules by enumerating pairs of lanes, and the model checks
the argument against its switch-level simulation on 40,000 random gather grant sets. The small
network has 8 granules and five stages that exchange bits 0, 1, 2, 1 and 0. At that size the
switch model passes exactly 4,096 of the 40,320 permutations through the output half, one for
each of its 2^12 switch settings.

.. list-table::
   :header-rows: 1

   * - Claim
     - Cases
     - Result
   * - Every rotation passes the output half
     - 8 rotations and 4 pair rotations at 8 granules, 32 rotations and 16 pair rotations at
       32 granules
     - No conflict, every granule at its tag.
   * - Compress by rank passes the input half
     - Every mask and every offset at 8 granules, for granules and pairs (2,112 cases)
     - No conflict, every selected granule at its rank.
   * - Compress by rank at 32 granules
     - All ones, empty, alternating, single bits and every run of lanes (runs that wrap from
       lane 31 to lane 0 included), each with every offset (51,264 cases), and 20,000 random
       masks and offsets for granules and as many for pairs
     - No conflict.
   * - Compress by rank at 32 granules, every mask
     - Every pair of selected lanes, every rank of the lower lane and every possible gap
       between the two ranks, for granules and pairs (185,472 cases)
     - No two paths meet.
   * - Identity and rotation gathers
     - Every rotation at 32 bits (32) and at 64 bits (16)
     - No two elements share a switch output, so every grant set is delivered in full.

Gathers whose routes collide in the output half are capped below 16 elements a cycle, which the
section Gather states with its figures.

Pipeline
--------

``op_ready`` and ``ix_ready`` are registered, and a queue of three entries stands behind each of
them in every partition. The spine keeps the same occupancy from the registered handshake, so it
knows in every cycle whether a partition holds the beat that the next slot needs.

The sequencer offers one slot a cycle to all four partitions. A slot names the queue heads that
it takes and the network setting for its beat, and it goes ahead only when those heads are
present, which the spine and the partitions work out alike. A slide beat taken on the operand bus
in cycle ``t`` goes at the earliest in cycle ``c = t + 1`` and reaches the ports in ``c + 6``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - ``t``
     - partition, west
     - Operand beat taken into the queue.
   * - ``c``
     - partition
     - Slot goes. A rotation passes stages 0 to 2 straight with its tag added at the ``xo_``
       register. A compress takes one of four precomputed routings of stages 0 to 2.
   * - ``c + 1``
     - spine
     - Crossing from the partition, stage 3, and the six (age, tag) compares of each butterfly
       of stages 4 and 5, into registers.
   * - ``c + 2``
     - spine
     - Stages 4 and 5 as multiplexers, register at the spine edge (``xi_``).
   * - ``c + 3``
     - partition
     - Crossing from the spine into the crossing register (``xr_``).
   * - ``c + 4``
     - partition
     - Stages 6 to 8, stage-8 register.
   * - ``c + 5``
     - partition, east
     - Slide merge, compress packing, fold ALU step or staging read into the result registers.
   * - ``c + 6``
     - partition, east
     - The result registers drive ``res_data`` and ``res_we``. The spine drives ``res_valid``,
       ``res_beat`` and ``res_last`` from its own delay register.

Inner and outer partitions keep the same depth. Every crossing starts and ends at a register,
and only the crossing into the spine has logic on its far side (stage 3 and the compares). The
crossing register ahead of stage 6 is the first of the two spare cycles that the plan keeps for
crossing registers. The east-edge controls of a slot (``sq_out_*``) leave spine flops in the
cycle in which their beat is on ``xi_`` and pass two registers in the partition, so they meet
their beat at the stage-8 register. ``sq_out_stage`` leaves the spine a cycle later and passes
only the second register. Between those two registers the partition decodes the source of every
result granule, so the result registers take a single AND-OR of registers.

Stages 0 to 2 do not depend on a late control. For rotations they are straight, so the rotated
destination tag is formed at the ``xo_`` register. For a compress, each queue entry keeps its
own prefix counts and local mask bits, registered one cycle after its mask beat arrives, and
the partition builds the routing of stages 0 to 2 for the four cases of element width and first
or later beat. The slot's late controls only select one of them.

One source beat can complete two result beats, and the result bus carries one beat a cycle, so
the second of them leaves a cycle after the first. Two cases reach it:

- A 32-bit slide-down by 1 of LMUL 1 with ``vl`` 128. Source beat 3 completes result beats 2 and
  3, which leave 7 and 8 cycles after it.
- A compress with 31, then 32, 32 and 32 selected elements. The last source beat completes two
  result beats.

.. list-table::
   :header-rows: 1

   * - Operation
     - Latency
     - Worst latency
     - Bound
   * - Slides
     - 7 cycles, 8 when late
     - 9 cycles
     - 9 cycles
   * - Compress
     - 8 cycles, 9 when late
     - 9 cycles
     - 9 cycles

A compress slot goes one cycle later than a slide slot when its mask beat arrives with its
operand beat, because the routing is built from registered prefix counts. The bench measures
the worst latency at 9 cycles, under valid gaps and late mask beats. Slides reach 9 cycles as
well, for example the second write of a source beat whose slot waited a cycle behind an owed
write or a drain slot, so neither slides nor compress keep a spare cycle.

Gather
------

Banks
~~~~~

A gather reads a source group that a ``LOAD`` has written into the banks. Each partition holds
four banks of 128 rows of 64 bits, 16 in all, which is four LMUL-8 groups. Beat ``b`` of group
``g`` is row ``32g + b``, and bank ``k`` (0 to 15) holds granules ``2k`` and ``2k + 1``, so
banks 0 to 3 are in ``u_lg0``. Element ``e`` of a 32-bit gather lies in bank ``(e mod 32) / 2``,
row ``32g + e / 32``, in the half ``e mod 2`` of the word. Element ``e`` of a 64-bit gather lies
in bank ``e mod 16``, row ``32g + e / 16``, and fills the whole word. An index at or above
``VLMAX`` reads no bank and gives zero.

Each bank is read at most once per cycle, so the unit reaches 16 elements a cycle when every bank
is read in every cycle. A 64-bit beat without bank conflicts is granted in one cycle, and a
32-bit beat in two.

Arbiter and replay
~~~~~~~~~~~~~~~~~~

The arbiter's pending set has one slot per lane. A slot holds its lane's oldest undelivered
element, which is a replay, or else the element of the next beat. Every cycle each bank is
granted to the oldest slot that requests it, ordered by beat age and then lane. A granted slot
refills in the next cycle from indices that the arbiter already holds, so the partition queues
stay outside this loop. The pending set, the 16 picks and the slot update form the spine's one
single-cycle loop. The picks and the winners' slot fields are registered in the pick registers
(``won``, ``won_bank``, ``won_row``, ``won_half``, ``won_tag`` and ``won_age``, one set per
lane), and the grant select reads them in the next cycle. The select is an AND-OR over the 32
lanes for each of the 16 banks, so it stays out of the loop, and a grant reaches the arbiter's
outputs two cycles after its pick.

A granted element reads its bank while its grant is on the arbiter's outputs, and its word then
crosses to stage 4. When it loses a switch it is dropped, its lane is reported as not delivered,
and it takes its slot again ahead of newer elements. A beat retires in order when all its lanes
are delivered, and result staging then writes it with ``res_we`` set for its active lanes.
Elements that are masked off or out of range take no grant and are marked delivered at once.
Staging returns zero for every granule of a retiring beat that no delivery wrote.

The grant loop holds no subtraction and no broadcast pointer. Each slot keeps the age of its
beat relative to the oldest beat in flight, and the registered retire steps every age down. An
empty slot holds the age ``WINDOW``, which loses every compare, so a bank's pick compares ages
and lanes only. A slot's window entry is held one-hot, the candidate for a refill is searched
from the oldest beat and over the whole window side by side, and the grant drives only the last
multiplexer into the slot. The retire decision is a flop, the AND of one registered done flag
per lane for the oldest beat.

The pick registers keep the age that a slot had at its pick, and no retire steps it. A retire in
the pick cycle or in the cycle after it moves the window on, so the age on the grant outputs can
be up to two above the beat's age at that time. This cannot change which element wins a switch.
Two elements meet at a switch only when their grants were on the outputs in the same cycle, so
both come from one pick and their ages share one oldest beat. Their (age, lane) order is
therefore the order of their beats in the window and then of their lanes, exactly as at the
pick. The pipeline model checks this order on every grant set (section Replay model).

Gather loop and beat window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Index beats reach the arbiter through the partitions' queues, the ``xo_index`` crossing and a
three-entry buffer in the spine, and the mask comes from the spine's own copy. The arbiter's grant
registers drive the banks directly (``sq_gnt_*``). A granted word leaves its partition through
the ``xo_`` register like a slide beat. In the table, grant cycle ``g`` is the cycle in which the
grant is on the arbiter's outputs, two cycles after its pick.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - ``g - 3``
     - spine
     - The index beat is taken into a window entry. Each element whose lane slot is free goes
       straight into the slot.
   * - ``g - 2``
     - spine
     - The grant loop picks an element for each bank and loads the pick registers.
   * - ``g - 1``
     - spine
     - The grant select reads the pick registers and loads the grant registers.
   * - ``g``
     - partition
     - The grant crosses to the bank, which takes the row address. The partition registers the
       element's lane, age and entry.
   * - ``g + 1``
     - partition
     - The bank word (218 ps after the clock at SS) is placed at its granule and goes into the
       ``xo_`` register.
   * - ``g + 2``
     - spine
     - Crossing, stage 3 straight, register.
   * - ``g + 3``
     - spine
     - Stages 4 and 5, where the older (age, lane) wins, ``xi_`` register.
   * - ``g + 4``
     - partition
     - Crossing into the crossing register (``xr_``).
   * - ``g + 5``
     - partition
     - Stages 6 to 8, stage-8 register. An element that lost a switch is gone.
   * - ``g + 6``
     - partition, spine
     - Deliveries are written to staging, and the stage-8 valid bits cross to the spine's
       delivery register.
   * - ``g + 7``
     - spine
     - ``dlv_lane`` reaches the arbiter (``DLV_LAT`` = 7) and acts in this cycle. A lost element
       takes its slot again. Each lane registers whether its element of the oldest beat is
       done.
   * - ``g + 8``
     - spine
     - The retire flop, the AND of those 32 lane flags, is set when the oldest beat is complete.
   * - ``g + 9``
     - spine
     - ``ret_valid`` is on the arbiter's outputs, the entry is free, and the next index beat
       enters it.

An entry is therefore reused every ``DLV_LAT + 5`` cycles, 12 with ``DLV_LAT`` = 7. A 64-bit
gather without conflicts needs one beat a cycle, so ``WINDOW`` must be at least ``DLV_LAT + 5``.
A 32-bit beat takes two grant cycles, so it needs ``(DLV_LAT + 6) / 2`` rounded up, which is 7.
``WINDOW`` stays at 12. The cycle that it kept for a further crossing register now holds the
grant select, so the window has no spare cycle left, and a further register anywhere in the loop
would bring 64-bit gathers down to 16 x 12/13 elements a cycle. ``TW`` is 4. The replay simulation follows this count. Its
64-bit stream stays at 16 elements a cycle for ``WINDOW`` 12 and above, and falls to 14.72 at
``WINDOW`` 11 and to 14.83 at ``DLV_LAT`` 8, close to 16 x 11/12 and 16 x 12/13.

A retiring beat leaves the arbiter in cycle ``r``, the partitions read it from staging into the
result flops, and the write is on the ports in ``r + 4``. Result staging in each partition holds
12 entries of 256 bits with a written bit per granule, so a retiring entry gives zero in every
granule that no delivery wrote, and the entry clears its written bits on retire.

Bound on colliding routes
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat can be free of bank conflicts and still collide in the output half. We keep the
self-routing output half and the replay of the younger element, and we state the bound. The
throughput goal of 16 elements a cycle applies to gathers with neither bank nor switch
conflicts. The transpose figure is measured and reported on its own, and it stays on the
project's list of misses until the first four stages can be set up per beat.

We define the 4 x 8 transpose on 32-bit elements within one beat. Lane ``l = 4c + r`` (``r`` = 0
to 3, ``c`` = 0 to 7) reads element ``8r + c`` of the same beat, so a 4 x 8 matrix stored
row-major is written as its 8 x 4 transpose. The index of lane ``l`` in beat ``b`` is
``32b + 8 (l mod 4) + l / 4``. Bank ``4r + m`` holds columns ``2m`` and ``2m + 1`` of row ``r``,
so every bank is read exactly twice and the beat has no bank conflict. In the bit reversal, lane
``l`` reads the element whose index is ``l`` with its five bits reversed, and it gives the same
figures.

After stage 5 an element of the transpose sits at granule (c2, c1, c2, c1, c0), where c2 to c0
are the bits of its column. The beat's 32 elements therefore use only 8 outputs of stage 5, and
at most 8 of 16 grants are delivered in a cycle, whatever the grant set and the ages. The bound
is reached. A 4 x 4 transpose of 64-bit elements uses 4 outputs of stage 5 and is held to 4 of
16.

.. list-table::
   :header-rows: 1

   * - Transpose grant sets checked
     - Delivered in the cycle
   * - All 65,536 sets that take one element from every bank
     - 4 in 16 sets, 5 in 448, 6 in 4,704, 7 in 21,952 and 8 in 38,416
   * - 20,000 random sets of up to 16 grants with random ages
     - Never more than 8

The arbiter's own grant sets are among the worst. Within a beat the lower lane wins each bank,
so the four banks that hold one pair of columns all pick the same column, and only 4 of the 16
grants are delivered. The routing proof also simulates the replay rules with ``WINDOW`` = 12
and ``DLV_LAT`` = 7: one slot per lane, each bank to its oldest slot by age and lane, a grant on
the outputs two cycles after its pick, a lost element pickable again two cycles after its
report, in-order retirement, and the elements of a new beat pickable in the cycle after their
entry is taken.

.. list-table::
   :header-rows: 1

   * - Stream in the replay simulation
     - Elements a cycle
   * - Identity or rotation, 32 and 64 bits
     - 16.00
   * - 128 transpose beats back to back, first to last result write
     - 8.19, never more than 8 in a cycle
   * - One LMUL-8 transpose gather (32 beats), first to last result write
     - 9.36
   * - Bit reversal
     - as the transpose

The transpose rate depends on the parity of the replay loop, the cycles from a pick to the next
pick of the same element after it lost. That loop is 11 cycles (2 to the outputs, ``DLV_LAT`` to
the report and 2 back to the pick). With 10 cycles, before the grant select was registered, the
simulation gave 4.05 and the bench 4.15. Over loops of 8 to 16 cycles (``DLV_LAT`` 4 to 12,
``WINDOW`` 12) the simulation gives 4.02 to 4.17 for every even loop and 7.51 to 8.33 for every odd one. With the
odd loop of 11 cycles almost every pick holds even columns of one beat and odd columns of
another, and it delivers 8. With the even loop of 10 every pick holds columns of one parity, and
it delivers 4. The bound itself does not depend on the timing.

The simulation counts the loop as section Gather loop and beat window does, but it rests on our
model and not on the RTL. Beats of a short gather retire in a burst at its end, so a figure
taken from the first to the last result write overstates a gather of a few beats, and both
figures above 8 come from that. The bench therefore runs each transpose pattern over a whole
LMUL-8 group.

Replay model
~~~~~~~~~~~~

The grant, loss, replay, refill and retire rules and the ordering between ``LOAD`` and
``GATHER`` are model-checked in Murphi before the arbiter's RTL. ``make model`` runs two models,
which take about 4 minutes together on one thread, and ``make -C model faults`` builds six copies
with injected faults and requires each of them to fail (79 s).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Result
   * - Protocol (``gather.m``)
     - 4 lanes, 2 banks of 2 granules, a 2-stage output half, a window of 3 beats, up to 2
       grant rounds in the network, programs of 3 micro-ops (``LOAD`` or ``GATHER``, 0 to 2
       index beats, 32 or 64 bits, 2 groups)
     - Passes, 2,809,689 states, about 30 s of search and 90 s for the liveness proof
   * - Pipeline (``gather_pipe.m``)
     - The arbiter's registers cycle by cycle (command pair, window entries with waiting and
       in-flight bits per lane, slots with binary age, pick registers, grant registers, the
       delivery delay line, the network's report pipeline, the registered per-lane done flags
       and the retire flop), 4 lanes, a window of 3, ``DLV_LAT`` = 2, 1 group, programs of 3
       micro-ops with up to 2 index beats per gather
     - Passes, 931,178 states in about 26 s on 4 threads

The protocol model takes its index beats from six patterns: identity, a 2 x 2 transpose that
collides at a switch, all indices in one bank, masked and out-of-range elements, a 64-bit beat all
in one bank, and a single 64-bit element. It keeps a version number for each bank group, and it
checks that no element is lost or delivered twice, that every delivered element carries the version
of its group that its gather must see, that beats retire in order, that the oldest waiting element
is granted in every round, and that nothing starves or deadlocks. Its grant rounds and network
rounds interleave freely, so a retire can already fall between a grant and its round through the
network. The pipeline model follows the arbiter's registers cycle by cycle and bounds progress.
With ``DLV_LAT`` = 2 and two cycles from the pick to the grant outputs, the oldest beat retires at
most 13 cycles after the one before it, and the bound fails at 13 on a single 2 x 2 transpose
beat whose lost elements are replayed. With one cycle from pick to outputs the bound was 11. It
also checks that the ages on the grant outputs, taken at the pick, order the grants of a cycle as
their beats are ordered in the window. A copy whose grant select reads the slot's current age
instead fails that check after 2,609 states.

The models leave out the full sizes (32 lanes, 16 banks, a window of 12 and ``DLV_LAT`` = 7),
element data beyond the group versions, the other operations, and the result bus after
retirement. Among the injected faults, an element reads a stale or half-written group without
the ordering rule (after 3,786 states), and one round mixes grants of both widths without the
width drain below (after 15,592 states).

The models made us decide the following:

- A lost element takes its lane's slot again only when it is older than the slot's occupant.
  The displaced occupant keeps its waiting bit in the index store and is picked again in age
  order. Letting every replay displace the occupant loses nothing, but it breaks the rule that
  the oldest waiting element is granted in every round, which is what bounds the wait of the
  oldest beat.
- All grants of a cycle share one width. The arbiter takes no index beat of a gather of the
  other width until its window has drained, so a change of width between gathers costs the
  drain.
- The ordering rule is kept by the sequencer, because the arbiter has no hold input. It raises
  ``cmd_valid`` for a gather only after the last bank write of every earlier ``LOAD``, and it
  takes the beats of a ``LOAD`` only when the arbiter is idle (``busy`` low, with no command
  pending).

Gather arbiter interface
------------------------

``vperm_gather_arb`` runs on ``clk`` with the synchronous active-low reset ``rst_n``. Its
parameters are ``WINDOW`` (beats in flight) and ``DLV_LAT`` (cycles from a grant on its outputs
to the delivery report for it). ``TW`` is ``$clog2(WINDOW)``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - One gather micro-op: ``cmd_sew64``, ``cmd_group[1:0]``, ``cmd_lmul_log2[1:0]``,
       ``cmd_vl[10:0]`` (already clamped to VLMAX), ``cmd_masked``.
   * - ``ixb_valid``, ``ixb_ready``
     - in, out
     - 1, 1
     - One index and mask beat, in order: ``ixb_index[383:0]``, ``ixb_mask[31:0]``. The
       sequencer's three-beat buffer shifts toward its head on a pop, so both come from flops.
   * - ``gnt_valid``
     - out
     - 16
     - Bank ``k`` is granted this cycle (registered).
   * - ``gnt_row``
     - out
     - 16 x 7
     - Row to read in bank ``k``.
   * - ``gnt_half``
     - out
     - 16
     - 32-bit elements: 0 for granule ``2k``, 1 for ``2k + 1``. Unused for 64-bit.
   * - ``gnt_lane``
     - out
     - 16 x 5
     - Destination lane.
   * - ``gnt_tag``
     - out
     - 16 x TW
     - Beat window entry of the element, which addresses result staging.
   * - ``gnt_age``
     - out
     - 16 x TW
     - Age of the element's beat relative to the oldest beat in flight at its pick, two cycles
       earlier, 0 for the oldest. Two elements that meet at a network switch were granted in
       the same cycle, and the one with the lower (age, lane) wins.
   * - ``gnt_sew64``
     - out
     - 1
     - Width of the granted elements. All grants of a cycle share it.
   * - ``dlv_lane``
     - in
     - 32
     - Lane ``l`` delivered the element granted to it ``DLV_LAT`` cycles earlier. A granted
       element whose bit is low lost a switch and is replayed.
   * - ``ret_valid``
     - out
     - 1
     - Oldest beat retires: ``ret_tag``, ``ret_beat[4:0]``, ``ret_we[31:0]`` (granule enables),
       ``ret_last``. Beats retire in order. A gather with ``vl`` = 0 retires one beat with
       ``ret_we`` zero and ``ret_last`` high.
   * - ``busy``
     - out
     - 1
     - A gather command or beat is still in flight.
   * - ``replay``
     - out
     - 6
     - Number of elements found lost this cycle.

Element ``e`` of a 32-bit gather lies in bank ``(e mod 32) / 2``, half ``e mod 2``, row
``32 * group + e / 32``. Element ``e`` of a 64-bit gather lies in bank ``e mod 16``, row
``32 * group + e / 16``, and fills both granules of the destination pair. For 64-bit elements
the lane fields and ``dlv_lane`` use the even lane ``2j`` of the pair, and ``ret_we`` sets both
granules.

Elements with an index at or above VLMAX, and masked-off elements, take no grant and are marked
delivered at once. Result staging returns zero for every granule of a retiring entry that no
delivery wrote, so such elements read as zero. The arbiter accepts the next gather's command and
index beats while the previous gather is still retiring, so back-to-back gathers leave no gap on
the result bus.

Reductions
----------

A reduction first combines its source beats lane by lane in the fold ALUs of each partition.
Masked-off and tail elements are replaced by the operation's identity before they are combined.
Each fold ALU is 32 bits wide, and two of them pair for a 64-bit element. ``FOLD_ALUS`` is 4,
the legal value that comes nearest the planned partition size, so a partition combines its
256-bit slice of a beat in two passes, and the sequencer takes a source beat only every other
cycle. With eight ALUs a beat takes one pass.

Source beats pass the network with a rotation of 0 and are combined after the stage-8 register,
where ``sq_out_we`` marks the active lanes. The ALU operands, the pass selection, the lane enable
and the identity are picked and registered one cycle ahead of the ALU step, so the step itself
is one 32-bit add or compare and the accumulator write. A first-pass operand is taken from the
stage-8 outputs, so every lane that a first pass enables must arrive at stage 8 in that cycle,
which the sequencer's slot order gives. For a 64-bit pair the high word forms both sums, and the
low word's carry picks one.

The accumulated beat is then folded through the network. Each fold sends the accumulator into
stage 0 rotated by a distance of 16, 8, 4, 2 and then 1 granules and combines it with itself,
and 64-bit elements stop after the distance of 2. The folds leave 6 cycles apart with eight ALUs
and 7 with four (``FOLD_GAP`` = 5 in the sequencer), so that the last ALU step has written the
accumulator before the next fold reads it. Every granule then holds the result, and the spine
takes it from the low two granules of ``u_lg1`` (``st_red``) into its ``red_data`` register.
``red_valid`` rises 2 cycles after the last ALU step.

Partition ports
---------------

Port names of ``vperm_lg`` start with a prefix that fixes their edge, because the floorplan
scripts place pins by name.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Edge
     - Contents
   * - ``op_``, ``ix_``
     - west
     - Operand slice (256 bits), the partition's 8 indices, the full 32-bit mask, and the
       handshake signals that the partition needs to capture them.
   * - ``res_``
     - east
     - ``res_data[255:0]``, ``res_we[7:0]``.
   * - ``xo_``, ``xi_``
     - spine-facing
     - Network crossings to and from the spine. A bus that carries one field per local granule
       keeps granule ``k`` in bits ``[W*k +: W]``, so the pin script can put granule ``k``'s
       outbound and inbound pins side by side.
   * - ``sq_``, ``st_``
     - spine-facing
     - Control from the sequencer and arbiter (inputs) and status to the spine (outputs).
   * - ``clk``, ``rst_n``
     - spine-facing, near the west corner
     - ``rst_n`` is the spine's synchronized ``clk`` reset.
   * - ``lg_id``
     - spine-facing
     - Tied at the top to the instance number.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - Eight chains. ``scan_out`` is tied low in the RTL and stitched by the flow.

The ports as built are listed below. ``TW`` is 4, and a width written ``8x32`` is a bus of
eight fields of 32 bits, local granule ``k`` in bits ``[32k +: 32]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - spine, west corner
     - Core clock, and the spine's synchronized ``clk`` reset (``u_spine.lg_rst_n``).
   * - ``lg_id``
     - in
     - 2
     - spine
     - Instance number, tied 0 to 3 at the top.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - west
     - Scan enable, also ``SE`` of the clock gates, and eight chains.
   * - ``op_valid``, ``op_ready``
     - in
     - 1, 1
     - west
     - The top's ``op_valid``, and a copy of the spine's ``op_ready`` flop.
   * - ``op_data``
     - in
     - 256
     - west
     - Operand slice, granules ``8p`` to ``8p + 7``.
   * - ``ix_valid``, ``ix_ready``
     - in
     - 1, 1
     - west
     - The top's ``ix_valid``, and a copy of the spine's ``ix_ready`` flop.
   * - ``ix_index``
     - in
     - 96
     - west
     - The eight local indices, lane ``k`` in bits ``[12k +: 12]``.
   * - ``ix_mask``
     - in
     - 32
     - west
     - The full mask, for the prefix counts of compress.
   * - ``res_data``, ``res_we``
     - out
     - 256, 8
     - east
     - Result slice and granule enables, from flops. Granules not written carry zero.
   * - ``xo_data``, ``xo_valid``
     - out
     - 8x32, 8
     - spine
     - Stage-2 output register, or the bank words of a gather, and a valid bit per granule.
   * - ``xo_tag``
     - out
     - 8x5
     - spine
     - Routing tag, which is the destination granule (rotation, gather lane) or the rank
       (compress).
   * - ``xo_age``, ``xo_entry``
     - out
     - 8x4, 8x4
     - spine
     - Gather only. Age of the element's beat (0 for the oldest) and its staging entry.
   * - ``xo_index``
     - out
     - 8x12
     - spine
     - The index beat forwarded to the arbiter's ``ixb`` port.
   * - ``xi_data``, ``xi_valid``
     - in
     - 8x32, 8
     - spine
     - Stage-5 output from the spine's flops, and a valid bit per granule.
   * - ``xi_tag``
     - in
     - 8x3
     - spine
     - Destination bits 2 to 0, on which stages 6 to 8 route.
   * - ``xi_age``, ``xi_entry``
     - in
     - 8x4, 8x4
     - spine
     - As on ``xo_``.
   * - ``sq_in_*``
     - in
     - 28
     - spine
     - Input slot of this cycle, broadcast.
   * - ``sq_out_*``
     - in
     - 32
     - spine
     - East-edge slot. It comes in the cycle in which its beat is on ``xi_`` and passes two
       registers. ``sq_out_stage`` comes a cycle later and passes one.
   * - ``sq_gnt_*``
     - in
     - 89
     - spine
     - Grants of the four local banks, straight from the arbiter's registers.
   * - ``st_dlv``
     - out
     - 8
     - spine
     - Stage-8 valid flops. A lane received a gather element this cycle.
   * - ``st_red``
     - out
     - 64
     - spine
     - Fold accumulator of local granules 1 and 0. The spine reads that of ``u_lg1``.
   * - ``st_fold_half``
     - out
     - 1
     - spine
     - Constant 1 when ``FOLD_ALUS`` is below 8, so a reduction beat takes two cycles.

The input slot ``sq_in_*`` goes ahead ("go") only when the queue heads that it takes are present.
For a compress slot the mask head must also have been present in the cycle before.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sq_in_valid``
     - 1
     - A slot is offered this cycle.
   * - ``sq_in_pop_op``, ``sq_in_pop_ix``
     - 1, 1
     - The slot takes the operand queue head, and the index and mask queue head.
   * - ``sq_in_net``
     - 1
     - The slot sends a beat into stage 0.
   * - ``sq_in_fold``
     - 1
     - The network beat is the fold accumulator, not the operand head.
   * - ``sq_in_compress``
     - 1
     - Stages 0 to 2 route by rank, for a compress. Otherwise they are straight.
   * - ``sq_in_first``
     - 1
     - First beat of a compress, and the running offset restarts at 0.
   * - ``sq_in_sew64``
     - 1
     - 64-bit elements, moved as granule pairs.
   * - ``sq_in_rot``
     - 5
     - Rotation in granules. The destination is ``(granule + rot) mod 32``.
   * - ``sq_in_bound``
     - 6
     - Compress, the number of granules of the beat below ``vl`` (0 to 32).
   * - ``sq_in_load``, ``sq_in_row``
     - 1, 7
     - The operand head is written to the four banks, at this row (``32 * group + beat``).
   * - ``sq_in_fwd``
     - 1
     - The index head goes out on ``xo_index`` for a gather.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sq_out_write``
     - 1
     - Load the result registers.
   * - ``sq_out_split``
     - 6
     - Granules below the split take the previous-beat register, the others the high source.
       A split of 33 to 63 marks a late write, whose granules below the split minus 32 take the
       older-beat register and the others the previous-beat register.
   * - ``sq_out_hi_cur``
     - 1
     - The high source is the stage-8 register. Otherwise it is zero.
   * - ``sq_out_store``
     - 2
     - Previous-beat register. 0 keeps it, 1 loads every granule and moves the old beat to the
       older-beat register, 2 loads the valid granules
       (compress).
   * - ``sq_out_we``
     - 8
     - Granule enables of the write, also the active lanes of a reduction beat. A fold step
       enables every lane. The spine drives 32 bits, and partition ``p`` takes bits ``8p + 7``
       to ``8p``.
   * - ``sq_out_ret``, ``sq_out_entry``
     - 1, 4
     - Gather retire. The result is this staging entry, with zero in granules never written.
   * - ``sq_out_stage``
     - 1
     - The stage-8 register holds gather deliveries, to be written to staging.
   * - ``sq_out_red``, ``sq_out_red_op``
     - 1, 3
     - Fold ALU step with the stage-8 register. The operation is 0 sum, 1 min, 2 max, 3 and,
       4 or, 5 xor.
   * - ``sq_out_red_first``
     - 1
     - The accumulator starts from the identity.
   * - ``sq_out_red_phase``
     - 1
     - Second half of a two-cycle ALU step, when ``FOLD_ALUS`` is below 8.
   * - ``sq_out_red_unsigned``
     - 1
     - Unsigned min and max.
   * - ``sq_out_sew64``
     - 1
     - 64-bit elements.

The bank grants ``sq_gnt_valid[3:0]``, ``sq_gnt_row`` (4x7), ``sq_gnt_half[3:0]``,
``sq_gnt_lane`` (4x5), ``sq_gnt_age`` (4x4), ``sq_gnt_entry`` (4x4) and ``sq_gnt_sew64`` carry
the arbiter's ``gnt_*`` outputs for global banks ``4p`` to ``4p + 3``. The spine has the same
ports widened to all 32 granules in global order, and it takes ``st_red`` from ``u_lg1`` and
``st_fold_half`` from ``u_lg0``.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 2:1, wide, at 46% utilization. The plan counted 22,000 cells at about
0.13 um2 each and four banks of 8.36 x 33.6 um (1,124 um2), which gave an outline of 8,700 um2,
about 132 x 66 um. The first synthesis of the partition (Yosys, LVT cells only, ``FOLD_ALUS`` =
8) gives more cells of the same mean size.

.. list-table::
   :header-rows: 1

   * - First synthesis of ``vperm_lg``
     - Count
   * - Cells
     - 31,502
   * - Flops (all become ``SDFHx1``)
     - 5,747
   * - Clock gates (``ICGx1``)
     - 121
   * - Buffers
     - 2,851
   * - Standard-cell area
     - 4,078 um2
   * - Banks
     - 4, 1,124 um2

At 46% the standard cells and the banks of the first synthesis asked for 11,300 um2, about 150
x 75 um at 2:1, and the partition was built at 150.066 x 75.33 um up to run lg-13. Placement,
the tree and repair then grew the cells, and the routed partition filled 57.3% of the core
beside the banks (run lg-13). We therefore derive the outline from the routed standard cells,
without taps, fill and decaps, which is also how utilization is measured.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Routed standard cells (run lg-13)
     - 5,695 um2
   * - Core beside the banks, at 45% so that a few percent of growth stays under 46%
     - 12,656 um2
   * - Core with the four banks (1,124 um2)
     - 13,780 um2
   * - Core at 2:1, on whole sites (54 nm) and rows (270 nm)
     - 165.78 x 82.89 um (3,070 sites by 307 rows)
   * - Die, with the core two rows inside it on every side
     - 166.86 x 83.97 um, 14,011 um2

The same routed cells fill 45.1% of that core. The sensor range, 60% along the width, moves with
the outline. The pin margins, the clock pin's position, the bank region and the grid pitches are
set by the pins, the banks and the cells rather than by the outline, and stay as they were.

The banks stand in one row at the outer edge, as two mirrored pairs, 6 nm below the core top.
Their pin pitch of 0.144 um is three M4 tracks, but flush with the core top every pin centre
lies 6 nm off the M4 track grid, and detailed routing did not converge (run lg-05). The drop is
the least that centres every signal pin on a track (run lg-06). In each pair one
bank is placed ``MY`` with its pins east and the other ``R0`` with its pins west, so the two face
one pin-access channel. All 210 signal pins of a bank sit on one 33.6 um edge on M4, so a bank
can't be turned. Two stacked banks would need 73.2 um against a partition 66 to 75 um tall, and
a bank turned by 90 degrees leaves its M4 pins unable to escape on M4. The bank region is the
outer 36 um, which is the bank height and a 2.4 um clearance. Stages 0 to 2 and 6 to 8, staging
and the fold ALUs lie between the banks and the spine-facing edge.

Pins sit on the edge that their prefix names. The west and east edges take pins on the
horizontal layers, and the spine-facing edge on the vertical ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Tracks at 132 x 66 um
     - Tracks at 166.9 x 84.0 um
   * - West
     - 405 (256 operand, 96 index, 32 mask, 4 handshake, 17 scan)
     - 1,375 on M4 (48 nm pitch), 29% used
     - 1,666 on M4, 24% used
   * - East
     - 264 (256 result data, 8 enables)
     - 1,375 on M4, 19% used
     - 1,666 on M4, 16% used
   * - Spine-facing
     - 1,042 (464 ``xo_``, 352 ``xi_``, 149 ``sq_``, 73 ``st_``, and ``clk``, ``rst_n``,
       ``lg_id``)
     - 2,145 on M5 (48 nm pitch) outside a 29 um sensor range, 49% used
     - 2,788 on M5 outside the sensor range, 37% used

The west pins are spread evenly over the edge, 2 um from each corner, so at this outline no two
stand closer than four M4 tracks (0.192 um). The top reaches each one by an M4 stub from the west
strip and a via up to M5 or M3. M3 and M5 stay empty in the partition's outer 0.48 um along that
edge (a routing obstruction in the partition, and the abstract's M3 and M5 obstructions start
there), so such a via may also land on the pin itself. The top's rows stop 1.5 um short of
each partition's west and east edges, so no cell stands against a pin field. The pins stay on M4 alone. M4 and M6 both allow only on-grid wires,
and since the top's M4 and M6 tracks have offsets of 12 and 16 nm at pitches of 48 and 64 nm, no
position of a mirrored copy puts the pins of both layers on the top's tracks.

Each local granule has its outbound and inbound pins side by side, in a column at the same x in
every partition. The exchange partners of stages 3 to 5 differ only in the partition bits, so
the middle stages run north to south in the spine and no network bit crosses the spine from west
to east. Along the spine-facing edge, from the west:

- The control pins (``sq_``, ``st_``, ``rst_n``, ``lg_id``) packed at one M5 track on both
  sides of ``clk``, which sits about 20 um from the west corner.
- Granule columns 0 to 3, each with its 58 ``xo_`` pins and then its 44 ``xi_`` pins at one M5
  track, so a column is 102 pins and about 4.9 um wide. The columns are centred in equal slots
  up to the sensor range, with gaps of 4 to 5 um between them.
- The sensor range from x = 85.62 um to 114.62 um, free of pins. It is the sensor, its two 4 um
  keep-outs and 0.5 um on each side, centred 60% along the width.
- Granule columns 4 to 7, east of the sensor range.

Top level
~~~~~~~~~

The four partitions stand in a column. North to south the column holds ``u_lg0``, a channel,
``u_lg1``, the spine, ``u_lg2``, a channel and ``u_lg3``. The southern pair is mirrored about the
x axis (``MX``), so every spine-facing edge faces the spine. A west strip and an east strip hold
the port buffers and the clock entry. Every channel and strip is at most 12 um wide.

The plan's spine of 40 um came from 17,000 cells. The first synthesis of the top's own logic,
before the gather arbiter existed, gave 4,950 um2. With 15% more for scan flops and repair, at
65% utilization across the die, and with the sensor's 28 x 24 um keep-out, the spine needs 56 um.
With the real arbiter and the restructured RTL the top's own logic comes to 9,784 um2 of cells,
and the spine is now derived from that area by the floorplan script, as the table gives.

.. list-table::
   :header-rows: 1

   * - Size
     - Plan
     - Floorplan script
     - Derivation
   * - Partition slot
     - 132 x 66 um
     - 166.86 x 83.97 um
     - The partition outline, rounded up to whole sites and rows.
   * - Strips, west and east
     - 10 um
     - 9.72 um (180 sites)
     - Port buffers and the clock entry, under the 12 um limit.
   * - Channels
     - 10 um
     - 8.1 um (30 rows)
     - The outer partition's ``clk`` branch and repeaters for the crossing nets (1,039
       buffers take about 80 um2), under the 12 um limit.
   * - Spine
     - 40 um
     - 158.232 um on the RTL of a428f8b and the new outline (run top-18)
     - The top's own cells, their synthesized area times 1.213 for placement growth, at 42% of
       the spine's rows, plus the sensor's 28 x 24 um keep-out and a 0.54 um row halo on each
       side, rounded up to whole rows. The floorplan script derives it from each synthesis. At
       60% (121.77 um) and 50% (144.18 um) the global route after the tree and hold repair did
       not converge, at 42% it ends without overflow (runs top-07 and top-08).
   * - Core margin
     - 3 um
     - 0.27 um (one row)
     - Keeps the vias of the outer rails inside the die.
   * - Die
     - 152 x 330 um
     - 186.30 x 510.84 um (run top-18)
     - The slot and two strips wide, four slots, two channels, the spine and the margins
       tall.

The outer partitions cross their inner neighbour on M7, vertically, straight above their own pin
columns. The plan counted about 700 such signals for an outer partition, and the RTL has 1,039,
which is every spine-facing pin but ``clk``, which comes through the channel, and the tied
``lg_id``. A 132 um partition has 2,062 M7 tracks at 64 nm pitch and a 167 um one has 2,607, so the
crossing takes 50% or 40% of them before the power straps. The M7 pitch is wider than the M5 pin
pitch, so the 102 wires of a granule column need about 6.5 um of M7 above a 4.9 um column and spread
to its sides. The M7 straps of the top go only in the gaps between the pin columns, one ``VDD`` and
``VSS`` pair in each gap of at least 5.6 um, 2 um clear of the columns. With gaps of 4 to 5 um
between the granule columns, those straps go to the wider gaps beside the sensor range and the
control pins. The crossing is the densest routing of the top, and the top's global route has to show
it. We estimate an outer crossing at about 300 ps of wire and repeaters, which the
register-to-register crossing cycles of the pipeline leave room for.

The spine holds stages 3 to 5 in eight columns under the partitions' pin columns, the arbiter and
sequencer at its centre and west, the register port at its west end, and the sensor.

Sensor
~~~~~~

The analog team's thermal and droop sensor ``u_spine/u_ts`` is a 20 x 16 um black box east of
the spine's centre, with its alarm pin facing east. A 4 um keep-out surrounds it as a hard
placement blockage with M1 to M3 blocked, so it takes 28 x 24 um of the spine. The top centres
it in the widest gap between the partitions' pin columns that lies east of their centre, which
is the sensor range of the partition. The alarm runs about 56 um from the sensor pin to the
``ts_alarm`` port on the east edge, against a limit of 200 ps from pin to port.

The sensor has its own ``VDDA_TS`` supply at core voltage, fed from its own bump above it. We
write its views from the stated figures.

- The abstract has its digital pins on M4 on the west edge (``code[7:0]``, ``clk``, ``en`` and
  ``thr[7:0]`` at a 0.576 um pitch) and ``alarm`` on M4 on the east edge. Its supplies are six
  vertical M5 stripes each of ``VDDA_TS``, ``VSS`` and ``VDD``, over the full height, and M1 to
  M3 are obstructed over the whole body.
- The height of 16 um is not a multiple of the M4 pitch, so the sensor is placed ``R0`` or
  ``MY`` only, with its origin on the 48 nm grid of the tracks. A flip about the x axis would
  put its M4 pins 8 nm off the tracks.
- The Liberty views have ``code`` 300 ps after ``clk`` at SS, ``en`` and ``thr`` with 120 ps
  setup and 20 ps hold, and no timing arc on ``alarm``. The sensor draws 0.4 mW from
  ``VDDA_TS``, 0.38 mW of leakage and 0.02 mW for its clock at 250 MHz, at every corner.

Inside the spine, ``TS_CTRL`` drives ``en`` and ``thr`` straight from its ``rp_clk`` flops, and
one ``rp_clk`` flop samples ``code``, which is synchronous to ``rp_clk``. The alarm goes to
``ts_alarm`` without a flop, and a two-flop synchronizer brings it into ``TS_DATA``.

Clocks
------

``clk`` enters at the west end of the spine. The top tree runs along the spine and up and down
the west strip, and it reaches each partition's ``clk`` pin on the spine-facing edge about 20 um
from the west corner. The mirrored partitions keep the pin at the same distance from the west
corner, so all four internal trees are the same.

The top balances its spine flops against the insertion delay inside the partitions, which their
abstracts give. The outer partitions get the longer top branch, through the west strip and their
channel, and the top tree adds the matching delay to the inner branches and the spine.

Inside a partition, the banks' clock pins are served by a tree of their own that hangs on the
register tree, so the bank read sits in the same cycle as the grant and data registers around
it.

``rp_clk`` serves the register port and the sensor interface only, at the spine's west end. It
is asynchronous to ``clk``. An access to a ``clk`` register crosses by a full four-phase
handshake, with a two-flop synchronizer (``vperm_sync``) on the request and on the
acknowledge. The write flag, address and data are held in ``rp_clk`` flops while the request is
high, and the read data in ``clk`` flops while the acknowledge is high, so they cross as
qualified data without synchronizers.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_regport`` ``csr_req``
     - ``u_csr.u_req_sync``
     - Synchronizer.
   * - ``u_csr`` ``csr_ack``
     - ``u_regport.u_ack_sync``
     - Synchronizer.
   * - ``u_regport`` ``we_q``, ``addr_q``, ``wdata_q``
     - ``u_csr`` ``we_q``, ``addr_q``, ``wdata_q``
     - Qualified by the synchronized request.
   * - ``u_csr`` ``csr_rdata``
     - ``u_regport`` ``rp_rdata``
     - Qualified by the synchronized acknowledge.
   * - ``u_ts`` ``alarm``
     - ``u_regport.u_alarm_sync``
     - Synchronizer. The pin is asynchronous.
   * - ``rst_n``, ``rp_rst_n`` ports
     - ``vperm_rst_sync``
     - Reset synchronizer.
   * - ``rp_rst_n`` port
     - ``u_rst_rp_clk``
     - Reset synchronizer on ``clk``. The ``clk`` side takes no register request while it is low.

The held fields are loaded at least one ``rp_clk`` period before ``csr_req`` rises. The ``clk``
side captures them on the third ``clk`` edge after ``csr_req`` rises, or on the fourth when its
synchronizer resolves late, so they settle for at least two ``clk`` periods and one ``rp_clk``
period. The constraints bound every path between the two clocks to 1.0 ns without clock
latency and check no hold on them.

The fields must also stay held until that capture. An ``rp_clk`` reset can act on the first
``rp_clk`` edge after ``csr_req`` rises, while the master, reset with the port, drives other
values. The port then returns to idle, and its held fields load the bus again on the next edge,
two ``rp_clk`` edges after ``csr_req`` rose. Four ``clk`` periods must therefore be shorter than
two ``rp_clk`` periods, so the crossing needs ``rp_clk`` slower than half the ``clk`` frequency.
The rated pair, 1.0 GHz and 250 MHz, meets this by a factor of 2. The crossing also relies on
the minimum reset length of four cycles. It is not used in ``shift``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``func``
     - 1.0 ns
     - 8 ps, 30 ps
   * - ``rp_clk``
     - ``func``
     - 4.0 ns
     -
   * - ``clk``, ``rp_clk``
     - ``shift``
     - 10.0 ns
     -

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's port budgets are our own, and they follow the top, because the same budgets must
hold in all four placements. Budgets count from the mean clock arrival at the registers, like the
top's. They are measured on the placed top, with ideal clocks and placement wires, in ``func`` and
``shift``, for each pin group (one bus or one control signal):

- An input's ``-max`` budget is its latest arrival at SS over the four copies, and its ``-min``
  budget its earliest arrival at FF.
- An output's ``-max`` budget is the period less the top's earliest required time at SS, which is
  the delay outside that the top leaves it. Its ``-min`` budget is the top's latest hold
  requirement at FF with its sign turned.
- The ``-max`` figure gets 50 ps of margin for the clock tree, the routing and the extraction that
  placement does not see. The ``-min`` figure gets 20 ps, since routing only makes the earliest
  arrivals later and the tree stage balances the partitions' clock pins against the spine to
  within one delay cell. Flat timing of the routed top must confirm both.

A group gets one budget for every mode unless ``shift`` would move its ``func`` figure by more
than 10 ps. On the first measurement (run own-04) no group differed by more than 3 ps. The
figures, the margin and the run they come from are kept in the budget table
(``constraints/vperm_lg_budgets.csv``). ``make budgets`` writes the partition's port delays and
its sign-off budgets from it, CI checks that they agree (``make budgets-check``), and ``make
top-budgets BUDGET_RUN=name`` measures the placed top again and rewrites the table.

The other ports keep budgets set by hand:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reason
   * - ``lg_id``
     - Input 200 ps
     - Tied at the top. It gets the delay of a tie and a short wire in the spine.
   * - ``st_fold_half``
     - Output 750 ps
     - A constant (``FOLD_ALUS``), so the top times no path through it.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - Half the cycle at speed, 4.5 ns of the 10 ns cycle in ``shift``
     - The top's own scan ports take 4 ns (40%) in ``shift``, and the top's wires and port
       buffers get 0.5 ns more.

Every input is driven by a ``BUFx4``. The ``xo_`` and ``st_`` outputs see 12 fF, the first stretch
of M7 before the top's repeaters, and the result and scan outputs 4 fF. The banks have only a
typical Liberty view, so they carry a 10% derate, and every other cell and net has 5% early and
late.

Resets
------

Each domain has one reset, active low, synchronized in its own domain by two flops and applied
synchronously, because ASAP7 scan flops have no asynchronous reset. Only control state is reset,
and datapath flops and bank contents are not. A reset of one domain leaves the other running,
and the crossings between them return to idle. The visible outcome of each case is given in the
interface document, section Resets.

``rst_n`` alone
  The sequencer, the arbiter, the skid buffers, the partitions' control state and the
  ``clk``-side registers return to their reset values. Micro-ops and beats in flight are dropped
  and give no result. ``op_ready``, ``ix_ready`` and ``uop_ready`` stay low while the reset is
  asserted and for three ``clk`` cycles after ``rst_n`` rises, and ``res_valid`` and
  ``red_valid`` stay low. The banks are not reset, but a ``LOAD`` in flight can leave its rows
  part-written, so a bank row is undefined for a gather until a ``LOAD`` has written it again.
  A register-port access to a ``clk`` register waits until the ``clk`` side is out of reset, and
  the ``rp_clk`` registers keep working.

``rp_rst_n`` alone
  The register port, its crossing and the sensor interface return to idle, and ``TS_CTRL``
  returns to 0, which disables the sensor. ``rp_ack`` stays low while the reset is asserted and
  for three ``rp_clk`` cycles after it rises. An access that the master drops at the reset is
  lost, and a write to a ``clk`` register may or may not have been performed. An access that
  the master still holds after the reset is performed then and acknowledged once. The ``clk``
  side keeps running, but takes no register request from two ``clk`` edges after ``rp_rst_n``
  falls until two after it rises. A request that powers up high is therefore never performed.

The ``clk`` reset reaches each partition as ``rst_n`` on its spine-facing edge, already
synchronized in the spine.

Power
-----

The supplies are ``VDD``, ``VSS`` and the sensor's ``VDDA_TS``.

- Partitions have M1 rails, and M5 and M6 straps, with their supply pins on M6. The banks get a
  grid that reaches their M4 supply pins.
- The top's own rows (spine, channels and strips) get M1 and M2 rails along the rows, M5 and
  M6 straps on a 5.4 um pitch, and M7 straps. M6 and M8 both run horizontally, so only M7 straps
  join these rows to the upper grid.
- M7 straps over the partitions join the partitions' M6 pins to the upper grid. They go only in
  the gaps between the spine-facing pin columns that are wide enough for a ``VDD`` and ``VSS``
  pair with 2 um clear on each side (5.6 um), and in the strips, so the crossing tracks above the
  columns stay free. The gap that holds the sensor's x range also holds the middle of the
  partitions' pin straps, where the abstract draws each partition's current. It gets four pairs
  at the minimum spacing from that middle eastwards, and then a pair every 5.4 um.
- M8 straps cross the die as a ``VDD`` and ``VSS`` pair every 5.4 um, 1.7 um wide. M9 straps,
  2 um wide on a 3 um pitch, fill each run of bump columns of one net, with 2.5 um between runs
  of the two nets. The via connections use the kit's cut pitches.
- ``VDDA_TS`` has its own bump above the sensor and its own M6 to M8 straps over the sensor, down
  to the sensor's M5 stripes. It is a distinct net in LVS.

The bumps stand 40 um apart along a row, and rows are 40 um apart with every other row shifted by
half a pitch, so the bump columns are 20 um apart. Along a row ``VDD`` and ``VSS`` alternate,
except that each edge column takes the net opposite to its neighbour's, so that both nets have a
column near each edge. The ``VDDA_TS`` bump sits over the sensor's middle row, where its M9 strap
clears the other columns, and regular bumps within 30 um of it are dropped. The bump plan is generated from the
floorplan of each synthesis (``make top-bumps``). On the 169.506 x 439.83 um die of commit
40564bf it gives 44 bumps. The IR analysis models each pad as
16 um square, feeding every M9 strap of its net under it at five points along 16 um.

Static IR drop on ``VDD`` and ``VSS`` is limited to 3% per rail. The drops of the two levels add,
so the limit is shared out between them. Every SRAM macro is taken to draw 3 mW, 12 mW for the
four banks of a partition.

.. list-table::
   :header-rows: 1

   * - Net
     - Partition
     - Top
     - At 0.63 V
   * - ``VDD``, ``VSS``
     - 1%
     - 2%
     - 6.3 mV and 12.6 mV
   * - ``VDDA_TS``
     -
     - 2%
     - 12.6 mV

Scan
----

Every flop is scanned. The flow swaps flops to ``SDFH*`` cells and stitches the chains by
location in the team's own scripts, because the flow's own scan replacement fails on ASAP7.
``SDFH*`` cells have only an inverted output, so the swap keeps the functional polarity and the
chains account for the inversion. Chains never mix clocks. Clock gates are ``ICGx*`` cells
from Yosys ``clockgate``, with ``SE`` on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Where
   * - 0 to 31
     - ``clk``
     - Partitions, eight each, ``u_lg0`` first.
   * - 32 to 35
     - ``clk``
     - Spine.
   * - 36
     - ``rp_clk``
     - Register port and sensor interface.

The partition declares ``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL, and the top brings
every chain out. Shift runs at 100 MHz on both clocks in mode ``shift``, with ``scan_en`` high.
In the first stitched top, before the arbiter was added, chain 36 held 134 flops and the four
spine chains on ``clk`` 1,474 or 1,475 each, so the chains are balanced to one flop.

RTL freeze
----------

The RTL was frozen at the content of ``rtl/`` in commit cd8c4ea. From there on an RTL change
needs a reason from a report, a review or a failing test, and the commit that makes it names that
reason. Coverage is in CI since the freeze: 99.6% of lines and 98.8% of branches on this RTL (run
ci-06), against the 90% asked for.

The transpose gather of the frozen RTL misses its target (4.15 elements a cycle against the
stated 16) and stays on the pending list. It needs an architectural change to the arbiter that
has not been reviewed, so it is not a reason to change the frozen RTL yet. The top's own logic
(71,385 cells at synthesis) is within the top's limit of 130,000 cells.

One RTL change has been made after the freeze, in commit a428f8b. The gather arbiter registers
its picks and the winners' slot fields, and the grant select runs from those registers in the
next cycle (section Arbiter and replay, row R13 of the design review). The reason is run top-09.
There setup missed by -208.1 ps into the grant registers ``gnt_*``, and 11,184 of the 13,231
violations left by the detailed route lay around the grant select. The change touches
``vperm_gather_arb`` and ``vperm_gather_lane`` only, and the rest of ``rtl/`` is unchanged from
cd8c4ea. It uses the window's spare cycle (section Gather loop and beat window).

On the changed RTL we ran the checks of the function, not yet the flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, whole unit and partition (``make bench``, ``make bench-lg``)
     - All twelve runs pass at both levels. ``gather_epc`` 16.00, ``slide_bpc`` 1,024,
       ``compress_bpc`` 1,024, ``slide_latency`` 9, ``gather_transpose_epc`` 8.54
   * - Routing proof (``make proofs``)
     - All twelve claims pass. The replay claim fails with ``--window 11``
   * - Murphi models (``make model``, ``make -C model faults``)
     - Both pass, and all six injected faults are caught
   * - Four-state run (``make xcheck``)
     - Passes
   * - Coverage
     - 99.6% of lines (1,760 of 1,767) and 98.8% of branches (672 of 680)
   * - Mutants
     - 26 of 30 (86.7%) and 19 of 20 in control logic (95%), with the same five survivors as
       run ci-06

The change raises the transpose and bit-reversal gathers from 4.15 to 8.54 elements a cycle in
the bench, because the replay loop becomes 11 cycles (section Bound on colliding routes). The
top of this RTL has since been placed, routed to a GDS and run through the sign-off command
(runs top-10 to top-12); no path into the grant registers fails there any more, and the worst
setup paths are the grant loop's own, from the slots' ages into the slots' entries (section Open
points).

The second change after the freeze, in commits 3700c91 and a49728b, mends two defects that the
bench's ``corner`` run and the four-state run show on the frozen RTL. The sequencer undercounted
the slots ahead of the next micro-op's first source slot: after a late last source beat, a
slide's owed write, and a compress's owed write ahead of a short compress, a result beat could
leave 10 cycles after its source beat (section Ordering and result slots). At power-up the
``clk`` side of the register port could take a request that ``rp_clk`` had not yet cleared and
write power-up data into a counter (section Resets). The change touches ``vperm_seq``,
``vperm_csr`` and ``vperm_spine`` only. All twelve bench runs pass at both levels with
``slide_latency`` 9 and ``slide_bpc`` and ``compress_bpc`` 1,024, both four-state runs pass,
coverage reads 99.6% of lines and 98.8% of branches, and the mutants stay at 26 of 30 and 19
of 20 with the same five survivors (run ci-09).

The third change, in commit 25b66eb, touches ``vperm_seq`` alone. Ahead of a compress of up to
three source beats, ``op_ready`` now drops only where a compress's owed write must go alone
(section Ordering and result slots). The earlier rule dropped it whenever such a write was
foreseen, which left up to 11 idle operand cycles over the last 20 compresses of a full-rate
stream of three-beat compresses. The bench's ``corner`` run now holds twelve such streams and
fails on the RTL before this change. All twelve bench runs pass at both levels with the same
figures, coverage reads 99.6% of lines and 98.8% of branches, and the mutants stay at 26 of 30
and 19 of 20 with the same five survivors (run ci-10).

The fourth change, in commit 12d036d, also touches ``vperm_seq`` alone. Back-to-back masked
slide-downs lost an operand cycle per micro-op, because the write after their last source beat
took a slot of its own, and so did compresses behind a compress that owes a write, because that
write went alone and ``op_ready`` dropped for it. The masked slide-down's last write is now an
owed write that takes its mask beat, and a compress write may run a cycle late (section Ordering
and result slots). The ``corner`` run now holds 26 more full-rate streams of both kinds and fails
with 349 idle operand cycles on the RTL before this change. All twelve bench runs pass at both
levels with ``slide_latency`` 9 and ``slide_bpc`` and ``compress_bpc`` 1,024, both four-state
runs pass, coverage reads 99.6% of lines and 98.7% of branches, and the mutants stay at 26 of 30
and 19 of 20 with the same five survivors (run ci-11). The new uncovered branch is the last-beat
case of a slide-down's flush slot, which now comes only ahead of zero beats.

The fifth change, in commit 1c8af05, also touches ``vperm_seq`` alone. While a masked
slide-down's owed write waits for its mask beat, the micro-ops after it take no beat that would
wait behind it and send no gather command (section Ordering and result slots). All twelve bench
runs pass at both levels with ``slide_latency`` 9 and ``slide_bpc`` and ``compress_bpc`` 1,024,
both four-state runs pass, the 38 full-rate streams keep one operand beat a cycle, coverage reads
99.6% of lines and 98.7% of branches, and the mutants stay at 26 of 30 and 19 of 20 with the same
five survivors (run ci-12).

Open points
-----------

We keep here what does not hold yet, and what has not been run. The runs are recorded under
runs/.

- The top places at -31 ps in func mode after the setup repair (run top-05), with the grant loop
  and the rest of the arbiter in two regions, bands for the network registers and trees for
  nets of many loads. In the flow's own mode, with ``scan_en`` free, the ``scan_en`` paths to
  the partitions read about -260 ps at 1 GHz, which no mode of sign-off times. After the clock
  tree, with the spine's own tree and hold repair, hold is met at placement (run top-07). The
  global route converged only with the spine at 42% of its rows (170.64 um, run top-08), since
  about 5,700 spine nets cross the line where the grant loop's region meets the rest of the
  arbiter. Its detailed route left about 73,000 violations after three passes and was stopped.
  Most of them lay in the west half of the grant loop's region, around the grant select, a
  crossbar from 32 lanes to 16 banks whose pins are about twice as dense as the rest of the
  top's logic. With the loop and the arbiter spread (placement density 0.50, regions at 0.40
  and 0.45) the route converges but slowly: 13,231 violations were left after its bound of five
  passes, 11,184 of them there (run top-09). The top of that run has a GDS and a full sign-off
  run, which ends SIGNOFF FAIL: setup -208.1 ps into the grant registers, hold -93.1 ps at fast,
  slew, the routing violations and the shorts they leave, and IR drop of about 9%. These figures
  are of the frozen RTL. The grant select is now registered one cycle after the pick, out of the
  single-cycle loop, in the window's spare cycle (section RTL freeze), and the change has not had
  a review pass of its own. The select and the grant registers now have a placement region of
  their own west of the loop. On that top (run top-10) placement reaches -0 ps in func mode after
  the setup repair, the tree -53.5 ps, and the global route -121.2 ps without overflow, with
  nothing into the grant registers failing. The worst paths were the loop's refills, from the
  window's ``from_head`` register in the arbiter's region and from the slots' ages. With every
  arbiter register that mostly feeds the loop placed in the loop's region (runs top-11 and
  top-12), ``from_head``'s paths read -36 ps at global route, and the worst are the slots' ages
  into the slots' entries (-89 ps), the ``ix_valid`` broadcast into the outer partitions and the
  first network stage's inputs from ``u_lg0``. The bounded detailed route left 581 violations,
  nearly all in the spine's west strip and the grant select's region. The sign-off command's run
  on that top (run top-12) reads setup -130.6 ps at SS in func mode (555 endpoints), hold
  -32.3 ps at FF on the partitions' ``op_data`` inputs, and 2,580 pins over the slew limit; the
  top has no repair after the route in a finished run yet, since the ECO stage's route was
  stopped by the machine's memory. Its netlist-reading checks did not run, because the written
  Verilog named one clock-tree buffer and its net alike.
- The partition is routed on the frozen RTL, with a GDS and a full sign-off run (run lg-08):
  setup -172.6 ps at slow on the input ``sq_in_first`` to ``xo_data[]``, output setup -7.0 ps,
  70 pins over the slew limit and two clock pins over the clock slew limit at typical, all
  caught only after routing. Hold is met at every corner, and the gate-level runs pass. The ECO
  stage on the routed database takes setup to -116.5 ps and the slew misses to 12 pins, and
  one clock pin stays over its slew limit (run lg-09).
- The transpose and bit-reversal gathers reach 8.54 elements a cycle against the stated 16
  (bound 8, section Bound on colliding routes), 4.15 on the frozen RTL.
- The worst slide and compress latency in the bench is 9 cycles, exactly the bound, so no
  spare cycle is left for a further crossing register. The gather window has none left either
  (section Gather loop and beat window).
- Some mutant survivors cannot be reached from the ports: the tie-break of stage 3, which no
  legal input exercises, and reset values whose only effect is on outputs while ``res_valid``
  is low, for which the interface gives no value.
- Static IR drop of the top, estimated on the placed database with the partitions' power at
  one point each, is about 10% on VDD and VSS against the top's 2% share. The top's M7 straps
  (17 a rail) are too few to feed the partitions.
- The RTL has 1,039 crossing signals per outer partition against the 700 reviewed. The gaps of 6
  to 7 um between granule columns take one M7 strap pair each, and IR analysis has to show that
  this is enough.
