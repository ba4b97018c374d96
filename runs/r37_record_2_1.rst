r37: record run of the derivative, release 2.1
==============================================

This run renewed the derivative's rows of ``runs/signoff.csv`` on the working build of run r36,
once the views of that build were committed (commit 4c61636). It ran ``make compact-signoff-run
NUM_THREADS=12 SIGNOFF_ARGS=--record`` in 20 minutes, DRC taking 17 of them. The final database
is r36's: the committed views change no stage of the flow, and ``rebuilt`` compares them with
the views that r36's build wrote.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        30 of 30 items passed, 72 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  faults       4 of 4 items passed, 33 s
    SIGNOFF PASS bluefish_rsd_c: 31 passed; not applicable: frozen, levels, record

The own checks and their self-tests (``make compact-own-checks compact-self-tests``) ran on the
same database after the rule spacing exceptions were updated, and all passed. Releases 1.3 and
1.4 were not signed off in this run, and their rows did not change. Release 1.3's final
database, built on this machine from commit 1296c43, is byte for byte the one built from 4c9b366
before the hold repair change. The ECO's was built once, from 1296c43.

The rows that moved:

=====================  ===========  ===========
Figure                 r34          r37
=====================  ===========  ===========
setup_slack_ns         0.857751     0.583114
hold_slack_ns          0.088583     0.096173
power_mw               32.2605      32.3005
cell_area_um2          671477       671949
wire_length_um         1.9383e+06   1.97661e+06
timed_endpoints        21014        26161
exceptions             4            3
=====================  ===========  ===========

SHA-256 of the final databases of this build, for comparison with later runs on other machines:

=====================================  ====================================================================
File                                   SHA-256
=====================================  ====================================================================
``build/bluefish_rsd_c/6_final.odb``   1b718954a729424a632f1fa68c1df502ed7df5bf38b2ffccd93c7b51eb0c1778
``build/bluefish_rsd/6_final.odb``     ccbd01d75a514a4ed6ba8a59cea13e8985066645cfd6135451dacd55f01a613e
``build/bluefish_rsd_eco/7_final.odb`` 19039423f48a147d4a33647b034922b6ec49b35277e3c2f42b95109a7d649d6f
=====================================  ====================================================================

Earlier records give no hashes, so whether this machine rebuilds release 1.3 byte for byte as
r29 did on the earlier machine was not checked.
