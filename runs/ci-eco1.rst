CI with ECO 1, on an idle machine
=================================

``.ci/run`` ran on a fresh clone of commit 587a151, with its build folder a
link to an empty folder under ``/var/cache``, an empty ``HOME`` and nothing
else running on the machine (15 cores). It ended with::

    ci: 26 passed, 0 failed

in 736 s, 12.3 minutes. The four steps of ECO 1 took 33 s of it:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - ``eco-sources``, ``make eco-src``
     - 2
   * - ``eco-function``, lock, design and the locked bench on the patched copy
     - 18
   * - ``eco-grade-lock``, lock and design of ``tce_1200_eco1``
     - 1
   * - ``eco-point-timing``, ``make check-point-timing``
     - 12

The longest steps were release 1.0's bench, coverage and mutants (171 s)
and the two early sign-off runs (144 and 127 s). The grade's bench is not
run, since its RTL, bench and defines are release 1.0's. The ECO's bench
runs once, on ``tce_eco1``: ``tce_1200_eco1`` shares the patched copy and
differs only in its clock periods. CI runs neither the ECO's synthesis nor
its layout stage, which start from a routed release.

The release 1.1 run of CI took 21 minutes with release runs beside it.
This run shows the idle time, 12.3 minutes, under the 20 minute aim.
