Partition: sign-off again with the full-rate compress streams
=============================================================

The partition's RTL and flow are unchanged since run lg-16, but its sign-off runs the bench of
the whole unit, whose ``corner`` run gained the full-rate compress streams (record ci-10) and
which now drives the mended sequencer of commit 25b66eb. We ran the partition's parts of
``make signoff`` again at commit 4a2e5ce (``SIGNOFF_BUILDS="lg-build lg-signoff"``,
``SIGNOFF_SCRIPTS="scan-lg targets-lg"``), from 22:24 to 22:42 UTC. Every flow step kept its
database, since no input changed, and the routed views equal those that the top of run top-20
was built with.

::

   lg-build         PASS      2 s
   scan-lg          PASS     62 s  SCAN SHIFT PASS
   targets-lg       PASS     85 s  PHYSICAL TARGETS vperm_lg: PASS
   lg-signoff       FAIL   1072 s  SIGNOFF OPEN vperm_lg (not signed off): 28 passed; open: slack

Every figure equals run lg-16's: setup -30.1 ps at SS on 13 endpoints (``op_valid`` into the
operand queue's clock gate), hold met at every corner, record passes on all 20 rows, bench 15 of
15 with the same figures, gate-level runs 24 of 24, mutants and coverage pass. The check
statuses are in ``lg-17-signoff.txt``.
