ECO layout stage with an empty patch
====================================

Before the first real patch, the ECO's layout stage (``eco/layout.tcl``)
ran with a patch that removes, adds and connects nothing, on the final
layouts of both releases as make rebuilds them. Then the release's final
stage (``flow/final.tcl``) and the GDS ran in the ECO's folders, as
``make eco`` runs them. The stage must change nothing, so the point of the
run is that the stage's own steps (incremental routing session, locking,
filler and scan handling, saving) leave a layout as they found it.

The stage printed for release 1.0::

    start layout: 1047604 cells
    0 nets to route
    cells_added 0 cells_removed 0 nets_routed 0 fillers_replaced 0

and the same for the grade, with 1043557 cells (fillers included). Its DEF and the final stage's
DEF are byte for byte those of the releases:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``6_final.def``, release and empty ECO
   * - release 1.0 (``tce``)
     - 6b658cf8874d... in both
   * - 1.2 GHz grade (``tce_1200``)
     - 4ca0c7570077... in both

So 0 nets were rerouted and 0 cells added, moved or resized, and the
grade's coupling bound is the release's. ``make check-coupling`` on the
grade's empty ECO layout, in mode func at 833 ps::

    parasitics (ps)                               setup WNS  setup TNS   hold WNS   hold TNS
    tracks empty, coupling x2.0 late, x0 early          2.5        0.0        2.2        0.0
    chip wires, coupling x2.0 late, x0 early            3.8        0.0        1.0        0.0

that is +2.5 ps setup and +1.0 ps hold under the bound, as in release 1.1.

The ``frozen`` check could not judge this run. With ``[frozen] start`` at
the release's DEF and the final DEF equal to it, sign-off stopped with
``error run: frozen.start is the final layout itself``: it takes equal
files for a start that names the final layout. The byte comparison above
stands in for it here, and is the stronger test. The ``frozen`` check of
the real patch's layouts is in ``runs/eco1-first.rst``.

A trial patch of one buffer in front of ``u_tri.advance``'s D pin then ran
through the same stage on release 1.0, to see what the router does to the
wires around a patch. The stage took 100 s, detailed routing 2 s, and
sign-off's ``frozen`` check found ``nets_rerouted`` 2 (the two nets of the
buffer), ``cells_added`` 1, ``cells_moved`` 0, and ``placement`` and
``clock_tree`` unchanged. The 499 fillers that were put back in the
window around the buffer did not count as placement changes. The check
compared each layer that ``[frozen] layers`` names and failed those that
the buffer's two nets were routed on, M1 to M4 with their vias, listing
only those two nets. Since the check counts the patch's own wires as
changes there, ``layers`` can name only the layers that the patch leaves
alone.
