Cambrils-VPERM design review
============================

The plan of Cambrils-VPERM was reviewed before design work, against the requirements alone. The
review worked concrete cases through the plan and recomputed its budgets, and it kept only
faults that it could show with a failing case. Rows R1 to R8 come from the first pass over the
plan. Rows R9 to R11 come from a second pass over the plan and the interface document, and each
of them also held for the plan as first written. Row R12 was found by bench run ``stall`` and
changed the interface, so it is kept here with the same columns. Row R13 comes from the routed top
of run top-09 and changed the gather arbiter's pipeline after the RTL freeze, so it is kept here in
the same way. Every fix below is now part of the specification or the interface document.

A finding is serious when it breaks the function, a locked target or a sign-off check, and
moderate when it breaks a stated figure or rule but leaves a margin or a workaround.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 4 x 8 transpose gather has no bank conflicts, but after stage 5 each element's
       position depends on only three index bits. At most 8 of the 16 grants of a cycle are
       delivered, and with replay and four beats in flight the rate is about 4.45 elements a
       cycle. A bit reversal behaves the same.
     - serious
     - No fix to the mechanism. We keep the self-routing output half and the replay of the
       younger element, and the specification states the bound. The goal of 16 elements a
       cycle applies to gathers with no bank or switch conflicts. The transpose figure stays on
       the list of misses until the first four stages can be set up per beat.
     - Routing proof (``make proofs``), claims on the transpose and bit-reversal bound. Bench
       run ``workload`` printing ``gather_transpose_epc``, and run ``gather`` with transpose and
       bit-reversal beats. Pending row with the figure.
   * - R2
     - Four beats in flight do not cover the gather loop. In a 64-bit identity gather beats 0
       to 3 are granted in cycles 0 to 3 and beat 0 retires in cycle 6 or 7, which gives 9.1
       elements a cycle. In a 32-bit gather the round trip to the index queues makes the loop 9
       cycles against 8, which gives 14.2.
     - serious
     - The specification counts the loop from grant to reuse cycle by cycle. The window holds
       at least one beat more than the loop, 8 as planned plus one per crossing register. The
       next beats' indices are held in the spine, so the partition queues leave the loop.
       Staging, age tags and index storage are sized to the window.
     - ``gather_epc`` at 32 and 64 bits in bench run ``workload``, at least 16. Murphi model
       (``make model``).
   * - R3
     - One source beat can complete two result beats. A 32-bit slide-down by 1 of LMUL 1 with
       ``vl`` 128 completes result beats 2 and 3 with source beat 3, and they leave in cycles 6
       and 7. A compress with 31, then 32, 32 and 32 selected elements does the same.
     - moderate
     - The latency budget is 7 cycles against the bound of 9, with two cycles kept for
       crossing registers. As built, a compress waits one cycle more for its prefix counts, and
       a second write of one source beat leaves a cycle after the first, so slides and compresses
       both reach 9 and keep no spare cycle (specification, section Pipeline).
     - Both cases in bench run ``corner``, which prints ``slide_latency``, with late last source
       beats and owed writes ahead of the next slide or compress, and back-to-back slides and
       compresses in run ``workload``. Goal ``bench_max_slide_latency`` at most 9.
   * - R4
     - A micro-op that writes nothing never gives ``res_last``. A compress with an all-zero
       mask, a slide-up past ``vl`` or ``vl`` = 0 makes no result write, so a consumer that
       waits for ``res_last`` hangs.
     - serious
     - Every micro-op with a vector destination ends with exactly one write carrying
       ``res_last``, with all ``res_we`` low when it has nothing to write.
     - Bench run ``corner`` with the three patterns at both widths, and an assertion in every
       run that ``res_last`` comes exactly once per micro-op.
   * - R5
     - The register port can acknowledge a ``clk``-side write that a ``clk``-only reset then
       loses. With ``rst_n`` low and ``rp_clk`` running, a write to a ``clk`` register is
       acknowledged on ``rp_clk`` and dropped at the crossing. The same happens in the first
       cycle after ``rst_n`` rises.
     - moderate
     - No port accepts a transfer while the logic behind it is in reset. A ``clk``-side access
       is acknowledged only after the ``clk`` side has performed it, through a full handshake.
       The interface document states the outcome of an access pending across either reset.
     - Bench runs ``reset`` (``rst_n`` in mid-traffic with a register access pending) and
       ``rpreset`` (``rp_rst_n`` while ``clk`` traffic flows), each with an access in the first
       cycle after the reset ends, and run ``regs``.
   * - R6
     - Network traffic crosses the whole spine from west to east. With outbound pins in the
       west half of a partition and inbound pins in the east half, 1,216 nets cross the spine's
       midline. They take 47% of the horizontal tracks of a 40 um spine before its own nets,
       and 64% beside the sensor.
     - serious
     - Each local granule has its outbound and inbound pins side by side at the same x in
       every partition, so stages 3 to 5 run north to south. The pin columns leave the sensor's
       x range free, and west-to-east movement happens inside the partitions.
     - Top placement and global route with the congestion map. CI floorplan checks of the
       partition's pin columns and the top's sensor range.
   * - R7
     - The top's own rows have no path from the bumps. M8 and M6 both run horizontally, so
       without M7 straps over the spine, channels and strips no via stack reaches their rails,
       and the grid check fails on every top row.
     - serious
     - The top's rows get M1 and M2 rails, M5 and M6 straps and M7 straps, with the kit's cut
       pitches.
     - Sign-off grid and IR checks at the top, with the IR report per net.
   * - R8
     - Four banks cannot face one channel in the outer half. ``fakeregfile_128x64`` is 8.36 x
       33.6 um with all 210 signal pins on one 33.6 um edge. Two banks stacked on each side
       need 73.2 um against a partition about 66 um tall, and a bank turned by 90 degrees
       leaves its M4 pins unable to escape on M4.
     - serious
     - One row of four banks at the outer edge, as two mirrored pairs (``MY`` with pins east,
       ``R0`` with pins west), each pair facing its own channel. The bank region is the outer
       36 um. The row stands 6 nm below the core top, so that every bank pin lies on an M4
       track.
     - Partition floorplan and placement. CI floorplan check of bank orientation and position.
   * - R9
     - A ``LOAD`` can overwrite data that an unfinished gather still has to read. A gather whose
       last beat has all 32 indices in bank 0 takes 32 cycles of grants, and the next micro-op
       loads group 0. Replays could return the new data, and indices granted before a group is
       fully loaded could return the old.
     - serious
     - The ordering rule of the interface document, section Ordering between micro-ops. The
       beats of a ``LOAD`` wait until every earlier gather has retired, and a gather takes no
       grant before the last write of every earlier ``LOAD``.
     - Murphi model (``make model``) with a version number per bank group. Bench run
       ``gather`` with a ``LOAD`` right after such a gather and a gather right after a ``LOAD``.
   * - R10
     - A far slide-down owes many result beats after its last source beat. A 32-bit slide-down
       of LMUL 8, ``vl`` 1,024, by 512 writes zero beats 16 to 31 in cycles 38 to 53. A
       slide-up by one that follows delivers its first source beat in cycle 32, and its result
       would leave in cycle 54.
     - serious
     - The sender sends only the source beats that are needed. The sequencer books result
       slots, zero beats included, and holds ``op_ready`` low until the next micro-op's slots
       leave within the bound.
     - Bench run ``corner``, with the far slide-down followed at once by a slide-up by one at
       both widths, and a slide-down by 1,023.
   * - R11
     - The index and mask layout for 64-bit elements had two readings, one index beat per data
       beat or one per two data beats, so a bench and the RTL could each follow a different
       one.
     - moderate
     - For 64-bit elements each index or mask beat serves one data beat, element ``j`` uses
       lane ``2j``, and the odd lanes are ignored.
     - Bench run ``ops64`` (every operation at 64 bits with masks), and the 64-bit cases of runs
       ``gather`` and ``corner``.
   * - R12
     - A compress whose last selected element fills a result beat before its last source beat
       cannot know that the beat is its last until the later mask beats arrive. Holding the
       beat back until then breaks the 9-cycle bound when a mask beat comes late, and writing
       it at once leaves no write to carry ``res_last``.
     - serious
     - The beat is written at once without ``res_last``. When no later source beat selects an
       element, the compress ends with one empty write (``res_beat`` 0, ``res_we`` zero,
       ``res_last`` high) under the same bound, counted from the last source beat and its mask
       beat.
     - Bench runs ``corner``, ``gaps`` and ``stall`` (every kind of compress end at both
       widths, with valid gaps and late mask beats).
   * - R13
     - The grant select sits inside the single-cycle grant loop, after the 16 oldest-first
       picks. It is an AND-OR over the 32 lanes' row, half, lane, tag and age for each of the
       16 banks, about 10,000 terms. On the routed top of run top-09 setup misses by -208.1 ps
       into the grant registers ``gnt_*``, and 11,184 of the 13,231 violations left by the
       detailed route lie around the grant select.
     - serious
     - The picks and the winners' slot fields go into per-lane pick registers (673 flops), and
       the select runs from them in the next cycle into the grant registers. A grant reaches
       the arbiter's outputs two cycles after its pick, ``DLV_LAT`` stays 7 from the outputs,
       and an entry is reused every ``DLV_LAT + 5`` = 12 cycles, exactly ``WINDOW``. The cycle
       that the window kept for a further crossing register is used, and none is left. Ages
       stay as taken at the pick, which keeps the (age, lane) order of each cycle's grants.
     - Bench runs on the whole unit and the partition, with ``gather_epc`` at 16.00 at both
       widths in run ``workload``. Routing proof (``make proofs``), replay simulation at
       ``DLV_LAT`` 7 and two cycles from pick to grant. Pipeline model (``make model``) with
       the pick registers and the grant-age order check. Mutants, coverage and the four-state
       run. Timing and routing of the top are to be run on it.

Several cases held when they were worked through. Every rotation passes the output half without
a conflict, and compress by rank passes the input half without a conflict (20,000 random masks
and offsets at 32 granules, and granule pairs). A slide-down by 5 across two beats and a sum
reduction by folds gave the right result. The pin counts held on every edge, 700 crossing
signals fit about 2,187 M7 tracks over a 140 um partition, an outer crossing came to about
300 ps, and the alarm path to about 56 um. The ``VDDA_TS`` drop and the scan plan, with
synchronous resets and one clock per chain, held as well.

The RTL later brought the crossing signals of an outer partition to 1,039 against the 700 that
the review checked. The specification recomputes the M7 use for that count, at 50% of the tracks
over a 132 um partition and 44% over the 150 um one, before the power straps.

What the covering runs have shown so far:

- The routing proof passes all twelve claims, and it fails on both injected faults. The
  transpose and bit-reversal bound of 8 of 16 grants a cycle is reached. With the registered
  grant select the replay simulation runs the transpose at 8.19 elements a cycle and the bench
  measures 8.54, against 4.07 and 4.15 before it (R1, R13).
- With the crossing register ahead of stage 6, ``DLV_LAT`` is 7, and with the registered grant
  select an entry is reused every 12 cycles, which is the window (R2, R13). The bench measures
  ``gather_epc`` at 16 on the whole design, as it did with the 11-cycle loop (run ci-04). The
  replay simulation falls to 14.72 at 64 bits with a window of 11, so the routing proof fails
  there.
- Both Murphi models pass, and each of six injected faults fails, the missing ordering rule (R9)
  among them.
- At commit 40564bf all twelve bench runs pass, among them ``gather`` (R9), ``corner`` (R4,
  R10 and R12), ``gaps`` and ``stall`` (R3 and R12 under valid gaps and late beats) and both
  64-bit runs (R11). The worst slide and compress latency is 9 cycles, exactly the bound (R3).
- The flow runs for R6, R7 and R8 reach placement at the top. The partition's global route had
  no overflow on a trial database. The top's global route, its congestion map and the IR
  analysis have not been run to completion.
