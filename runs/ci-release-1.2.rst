CI on the release 1.2 commit
============================

``.ci/run`` ran on a fresh clone of commit 23e6d5b with an empty build
folder and an empty ``HOME``, with the machine otherwise idle, and ended
with exit status 0 after 700 s (11.7 minutes)::

    ci: 27 passed, 0 failed

Step times in seconds: model 5, function 152, formal 25, xprop 1,
writeback 3, reset-start 6, flow 48, floorplan 12, scan 10, slvt 7,
equivalence 23, early 131; for the grade: function 2, formal 25, xprop 2,
writeback 2, reset-start 6, flow 45, scan 6, slvt 7, equivalence 22,
early 123; for the ECO: sources 2, function 17, grade lock 2, point
timing 11 and the test of the integration figures' generator 3.

The formal step, which had reached its 100 s timeout on 4a952ca with two
sign-off runs beside it (``runs/release-1.2.rst``), passed here in 25 s.
