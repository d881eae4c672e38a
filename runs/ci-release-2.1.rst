CI with release 2.1
===================

``.ci/run`` now checks release 2.1's sources, revision 2 with ECO 1's
patches and the point stream mend, in place of ECO 1's and revision 3's
steps. For the RTL it runs the lock of both configurations, the locked
bench with coverage and mutants, the proof, the four-state, write-back and
reset runs, the point timing check with its nine patterns and its planted
faults, the mend's tests on the unmended and released sources, and the
SRAM clock check. For each grade it runs synthesis, the flow through scan
stitching with its checks, the scan shift, SLVT share, equivalence, the
SRAM gates and the early sign-off. Last, the releases' netlists are
compared with their signed-off hashes.

On a fresh clone of commit 935e49d, with an empty build folder and an
empty ``HOME``, it ended with exit status 0 after 952 s::

    ci: 26 passed, 0 failed

The machine was not idle: both grades' layouts and sign-offs of release
2.1 ran beside it, so the time is a loaded figure. Its slowest steps were
the function run 181 s, the early sign-offs 141 and 131 s and the reset
runs from random starts 94 s.

On a fresh clone of commit 1dbd7ec, the last commit that changes a
script, it ended with exit status 0 after 1,110 s::

    ci: 26 passed, 0 failed

That run too had the sign-off of ``tce_rev2`` and the hand-off checks
beside it. The commits after it change documents, run records,
``runs/signoff.csv``, ``tb/pending`` and the integration table script,
which no step of CI runs.

A last run on a fresh clone of commit 873834b, after every script change,
with no other run of ours beside it, ended with exit status 0 after
1,139 s::

    ci: 26 passed, 0 failed
