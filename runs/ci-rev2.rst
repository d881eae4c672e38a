CI with revision 2
==================

``.ci/run`` ran on a fresh clone of commit 62d245d with an empty build
folder and an empty ``HOME``, with the machine otherwise idle, and ended
with exit status 0 after 1,054 s (17.6 minutes)::

    ci: 33 passed, 0 failed

Step times in seconds: model 5, function 174, formal 27, xprop 2,
writeback 3, reset-start 8, the releases' and ECO layouts' netlists 48;
for the grade: function 2, formal 25, xprop 2, writeback 3, reset-start 8;
for the ECO: sources 2, function 19, grade lock 9, point timing 11 and the
test of the integration figures' generator 3; for revision 2: sources 2,
function 28, grade lock 9, SRAM clock check 29; ``tce_rev2``: flow 61,
scan 9, SLVT 9, equivalence 30, SRAM gates 8, early sign-off 199;
``tce_1200_rev2``: flow 71, scan 19, SLVT 11, equivalence 32, SRAM gates
11, early sign-off 181.

The revisions' synthesis, flow through scan stitching, scan shift,
equivalence and early sign-off took the place of the releases', which took
about 230 and 200 s per configuration in release 1.2's CI
(``runs/ci-release-1.2.rst``, 700 s in all). The releases are held by
``make check-release-netlists``, which synthesized both releases and both
ECO layouts and found the four netlists equal to their signed-off
SHA-256. Adding the revisions' steps beside the releases' would have
taken CI to about 24 minutes (1,054 s, less the 48 s of netlists, plus about 430 s).
