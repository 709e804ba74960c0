Sequencer and register-port mend, checks of the function
==========================================================

Two defects of the frozen RTL broke the interface document's rules (sections Result writes and
Resets). A slide or compress result beat could leave 10 cycles after the last source beat that it
needs, and at power-up the ``clk`` side of the register port could write power-up data into
``UOP_COUNT`` or ``REPLAY_COUNT``. The mends are commits 3700c91 (admission while the offered
slot waits, the clk-side copy of ``rp_rst_n``) and a49728b (owed writes in the count, the early
``op_ready`` drop ahead of a short compress). The checks below ran in a clean checkout of commit
180207c with an empty ``HOME`` (``.ci/run``), as run ci-09.

Cause
-----

The sequencer admits the next micro-op's operand beats when few slots remain ahead of that
micro-op's first source slot (specification, section Ordering and result slots). Four cases
undercounted those slots:

- The count took the offered slot as going in this cycle, also while it waited for a late
  operand beat. The next micro-op's beats then queued behind that beat and every slot after it.
- A slide's owed write counted only once the slot that sets it had gone.
- A drain slot in front of a next micro-op that drains counted only once that micro-op had
  started.
- A compress's owed write is known only at its last source slot. A next compress of up to three
  beats then had every beat taken before ``op_ready`` dropped, and its own owed write left a
  cycle late.

On the register port, ``vperm_csr`` took a request from ``csr_req`` as it powered up, with the
unreset held fields of ``vperm_regport``, in the few nanoseconds between the ``clk`` side leaving
reset and the ``rp_clk`` reset clearing the request.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - On the frozen sequencer (3700c91 for the last two)
   * - Late slide-down beat, then a compress
     - ``corner``
     - micro-op 718 (COMPRESS e64 m1 vl=37) beat 2 left 10 cycles after its source beat
   * - Late slide-down beat, then a masked slide-up
     - ``corner``
     - SLIDEUP e32 m2 vl=86 off=63 beat 2 left after 10 cycles
   * - 100 random late-last-beat pairs
     - ``corner``
     - 3 of 100 miss alone
   * - Compress with an owed write, slide-up past its last beat, compress
     - ``corner``
     - micro-op 923 beat 2 after 10 cycles, also on 3700c91
   * - Compress with an owed write, then a compress of three beats, and 24 random pairs
     - ``corner``
     - micro-op 922 beat 2 after 10 cycles on 3700c91; 13 of the pairs miss alone
   * - Power-up, ``rst_n`` released long before ``rp_rst_n``
     - four-state run, second start (``+pending_write``)
     - ``UOP_COUNT reads e446aae2 after power-up with no micro-op sent``
   * - Power-up order in every bench run, counters read first
     - all twelve
     - fails only from random starts (runs ``ops64`` and ``regs``, at 2 of 40 Verilator seeds)

Beside the bench, random traffic of slides, compresses, reductions and loads with late last
beats (640 files of 300 micro-ops, written with the bench's generator and played in the bench)
failed in 44 of 200 files on the frozen sequencer, in 3 of 200 after commit 3700c91, and in none
of 640 on a49728b. These files are not kept.

Results on 180207c
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, ``vperm`` and ``vperm_lg``
     - all twelve runs pass at both levels; ``slide_latency`` 9, ``slide_bpc`` 1,024,
       ``compress_bpc`` 1,024, ``gather_epc`` 16, ``gather_transpose_epc`` 8.54
   * - Four-state runs (``make xcheck``)
     - both pass
   * - Mutants
     - 26 of 30 (86.7%), 19 of 20 in control (95.0%), the five survivors of record ci-08
   * - Coverage
     - 99.6% of lines, 98.8% of branches
   * - Routing proofs, budget table check
     - pass

The flow part of that run failed in the top's floorplan check: the mended spine synthesizes
smaller, the spine's width fell from 158.232 to 157.416 um, and the ``VDDA_TS`` bump point of
the committed bump plan no longer lay on its M9 wire. The plan was written again from the new
floorplan (``make top-bumps``, commit cf46ef5).

Not run here: gate-level runs and the rest of sign-off, which run with the layout.

The whole CI run (``.ci/run`` in a clean checkout with an empty ``HOME``) then passed on commit
cf46ef5 and on commit 28fde02, which adds only records and documents to it.
