Release run
===========

``signoff run signoff/tce.toml --release --out build/signoff/release`` ran
on the build of run signoff-fifth, in the same fresh clone of 14152f5
beside the locked limits, from 03:16 to 03:54 (about 38 minutes). It judged
every check again with the release bars, under which nothing may be open,
and compared the recorded figures with ``runs/signoff.csv``.

The verdict was SIGNOFF PASS, with the release flag set in its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 261 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  routing      6 of 6 items passed, 2170 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks are those with nothing to judge here: no frozen
ECO table, no antenna rules in the kit, no rebuilt view, no hardened macro
and no listed fault. The mutant survivors 19, 27 and 91 are reported as
before and stay among the known weaknesses in the plan. The figures are
those of ``signoff-fifth.rst``, which the record check found unchanged.
