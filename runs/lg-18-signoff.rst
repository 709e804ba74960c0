Partition: sign-off again with the RTL's fourth change
======================================================

The partition's RTL and flow are unchanged since run lg-16. Its sign-off runs the bench of the
whole unit, which now drives the sequencer of commit 12d036d and whose ``corner`` run gained 26
full-rate streams of masked slide-downs and compresses (record ci-11). We ran the partition's
parts of ``make signoff`` at commit 022868d (``SIGNOFF_BUILDS=lg-signoff``,
``SIGNOFF_SCRIPTS="scan-lg targets-lg"``), from 05:09 to 05:26 UTC on 2026-12-25, beside the
top's build of run top-21. Every flow step kept its database, since no input changed, and the
routed views are those that run top-21 is built with. The part ``lg-build`` was left out, because
it copies the views again into the folder that the running top build reads.

::

   scan-lg          PASS     55 s  SCAN SHIFT PASS
   targets-lg       PASS     72 s  PHYSICAL TARGETS vperm_lg: PASS
   lg-signoff       FAIL   1052 s  SIGNOFF OPEN vperm_lg (not signed off): 28 passed; open: slack

Every figure equals run lg-17's: setup -30.1 ps at SS on 13 endpoints (``op_valid`` into the
operand queue's clock gate), hold met at every corner, record passes on all 20 rows, bench 15 of
15 with the same figures, gate-level runs 24 of 24, mutants and coverage pass. The check
statuses are in ``lg-18-signoff.txt``.
