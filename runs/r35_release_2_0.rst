r35: release run of release 2.0
===============================

This run cloned commit 5ef0e79 into a clean folder and ran the three parts of ``make signoff``
at eight threads each: ``make signoff-base`` then ``make eco-signoff`` (71 minutes), and beside
them ``make compact-signoff`` (51 minutes). It then ran ``signoff run --release`` on
``signoff/bluefish_rsd.toml``, ``signoff/bluefish_rsd_eco.toml`` and
``signoff/bluefish_rsd_c.toml`` in turn. The whole run took 90 minutes.

::

    SIGNOFF PASS bluefish_rsd: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS bluefish_rsd_eco: 33 passed; not applicable: levels
    SIGNOFF PASS bluefish_rsd_c: 32 passed; not applicable: frozen, levels

Each of the three configurations gave the same verdict with ``--release``, the derivative's
mutants at 100%. All three parts exited 0: every own check passed, and every self-test failed
its broken input, the rule-spacing self-test among them, which r34 could not run. The final
databases of release 1.3 (``6_final.odb``) and of the ECO (``7_final.odb``) are byte for byte
those of release run r29, and the derivative's ``6_final.odb`` is byte for byte that of record
run r34 and working run r33, so r34's figures are this run's. No committed file changed.
