Revision 2: integration figures
===============================

Revision 2 (``doc/rev2.rst``) keeps the pins, the outline, the supply
straps and the feed points of release 1.0, which ``make REVISION=rev2
check-dropin`` shows by holding its LEF abstract and feed points to
release 1.0's. It is laid out anew from synthesis, though, so it has a new
clock tree and new scan chains, and many timing figures of the integration
notes (``doc/integration.rst``) and the bus plan (``doc/bus_plan.rst``)
differ from the releases'. This file gives, for each revision layout,
every generated figure of those two documents that differs from its
release's.

``make REVISION=rev2 rev2-tables`` (and ``make GRADE=1200 REVISION=rev2
rev2-tables``) writes each layout's part below. It regenerates both
documents from the revision layout into copies under the layout's build
folder, with the scripts that write the releases' parts, and compares
each generated part of the copies with the committed part of its release:
release 1.0 for ``tce_rev2``, the 1.2 GHz grade for ``tce_1200_rev2``.
For the grade, the outline, pins, scan, supply and feed point parts are
compared with release 1.0's, which the grade shares. All bus plan parts
but the source are compared, the control nets too. A part that reads the
same is only named. For a part that differs, each table cell that changed
is listed with both values, and each paragraph whose text changed is given
as the revision layout reads it. Paths that name the layout's own build
folder, sign-off folder or configuration are read as the release's own
when comparing. The pin list must be the same, or the script stops.

The target reads the revision's sign-off report and the clock reports of
``make REVISION=rev2 check-clocks``, and stops unless they are newer than
the final layout. It also reads the bus plan copy of ``make REVISION=rev2
rev2-bus-report``, which must be newer than the sign-off report, since the
copy takes its slack from that run. It builds the LEF abstract, the
hand-off SDC files and the traced scan chains that it needs, and never
starts a layout stage. The revision's clock reports also list the SRAM
clock gates, which the integration notes have no table for, so the target
leaves that block out of the copies that it regenerates the notes from.

No sign-off report of the rebuilt revision layouts exists yet, so their
parts are not written. Each will stand under a heading of its own, between
the begin and end lines that ``eco/eco_tables.py`` writes for
``tce_rev2`` and ``tce_1200_rev2``, as in ``doc/eco1_integration.rst``.
