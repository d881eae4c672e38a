CI with revision 3
==================

``.ci/run`` ran on a fresh clone of commit 32e2e1a with an empty build
folder and an empty ``HOME`` and ended with exit status 0 after 831 s
(13.9 minutes)::

    ci: 37 passed, 0 failed

The machine was not idle: both revision 3 sign-offs ran beside it with
seven threads each, so this is a loaded figure.

A second run on a fresh clone of commit 3d9db78, with an empty build
folder and ``HOME`` and the machine otherwise idle, ended with exit
status 0 after 630 s (10.5 minutes)::

    ci: 37 passed, 0 failed

Its slowest steps were the function run 125 s, the early sign-offs 100
and 94 s, the release netlists 29 s and each revision 3 flow through scan
stitching 34 and 33 s.

Step times in seconds: model 4, function 169, formal 18, xprop 1,
writeback 2, reset-start 5, the releases' and ECO layouts' netlists 37;
for the grade: function 1, formal 16, xprop 1, writeback 2, reset-start 6;
for the ECO: sources 2, function 14, grade lock 1, point timing 8 and the
test of the integration figures' generator 2; for revision 3: sources 2,
function 18, grade lock 5, SRAM clock check 20; ``tce_rev3``: netlist
against revision 2's hash 12 (with synthesis), flow through scan stitching
44, spare cells 7, scan 7, SLVT 7, equivalence 29, SRAM gates 7, early
sign-off 132; ``tce_1200_rev3``: netlist 13, flow 48, spare cells 6, scan
11, SLVT 7, equivalence 26, SRAM gates 8, early sign-off 130.

Revision 3's steps take the place of revision 2's. Revision 2 is held by
its synthesized netlists, which ``check-rev3-netlist`` requires revision
3's synthesis to equal by the hashes in ``eco/release-1.1.sha256``; its
layouts, with the releases', are rebuilt and compared in full by revision
3's ``make signoff`` (``check-release-hashes-all``). The spare step runs
``make check-spares SPARES_STAGE=3_2_scan_stitch``, which holds the
stitched layout's spares to the spare stage and their flops on the
``clk`` port's own net, before the trees.
