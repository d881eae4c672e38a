Both releases and both ECO layouts from a fresh clone
=====================================================

A fresh clone of commit 67098db got an empty build folder (a link to its
own folder under ``/var/cache``) and an empty ``HOME``. In it these ran one
after the other:

.. code-block:: text

   make GRADE=1200 check-dropin        drop-in: pass           583 s
   make check-release-hashes           build/synth/tce.v: OK, build/flow/6_final.def: OK
   make GRADE=1200 check-release-hashes
                                       build/tce_1200/synth/tce.v: OK, build/tce_1200/flow/6_final.def: OK
   make eco                            122 s
   make GRADE=1200 eco                 112 s

The first command built the grade from synthesis to its hand-off abstract
and, through the rule that a grade's ``make signoff`` now uses, release
1.0's abstract as well, which a grade's drop-in check reads. Before, a
grade's run stopped there with ``cannot read the base abstract:
build/handoff/tce.lef`` unless a release 1.0 build had made it. Both
releases' synthesized netlists and final DEFs have release 1.1's SHA-256.

``make eco`` and ``make GRADE=1200 eco`` then synthesized the patched
copy, wrote the patch, ran the layout stage, the final stage and the GDS.
Both final DEFs are byte for byte those that run eco1-signoff signed off:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``6_final.def``
   * - ``tce_eco1``
     - e5faea87de49...
   * - ``tce_1200_eco1``
     - ca5d006f25cd...

Not run in this clone: ``make signoff``, which would sign off each release
and then its ECO, and ``signoff run --release``.
