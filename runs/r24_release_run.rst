.. ============================================================================
.. r24_release_run.rst : first release 1.1 run, stopped before its end
.. ============================================================================

==========================================
R24 Release run, stopped
==========================================

``make signoff NUM_THREADS=12`` was started on a clean clone of commit
f063394 with the lock beside it and an empty build folder. The clone was
moved forward by fast-forward while the partition was built, to 6bdd9e9
(the ECO clock target) and to 4485f7c (the bound checkers out of the
sign-off bench). The run gives no release verdict, because it did not build
one commit and did not reach its end.

First attempt
=============

Two faults ended the first attempt. The partition's sign-off failed on one
item, since the bench then still bound the latency checkers inside the
design:

::

    SIGNOFF FAIL npd_corr: design (bench/inside)

Commit 4485f7c had moved the checkers to ``tb/npd_checks.sv``, built only by
``tb/run.sh``, the delay cases and CI, but the partition had been judged
before the clone took it.

The top's route stage stopped with error EST-0104 in the antenna buffer
fallback of commit 2e8e0d6. The resizer refused the global-route parasitics left from the diode rounds.
Commit ab9a69d estimates placement parasitics before the fallback inserts
its buffers.

Second attempt
==============

``make signoff`` was started again at ab9a69d. The partition was rebuilt
from its route stage and gave the same figures as R22 with
``SIGNOFF PASS npd_corr`` (29 passed). The top was rebuilt from its clock
tree stage. Its router ended with 0 violations, and the ECO stage made the
same 15 clock edits as stage run R23. Every item of the top's sign-off up
to ``lvs`` passed, and the run ended with the session while ``drc`` ran.
The own checks, started beside it, passed up to the bad-input cases, which
were still running.

The top picture ``npd_top_final_r24.png`` was not kept. Release run R25
repeats the whole run from one commit.
