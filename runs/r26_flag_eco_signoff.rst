r26: first sign-off of the trial-count flag ECO
===============================================

This run is ``make eco-signoff`` with eight threads on the working build at commit 74172d7. Its
base part is release 1.3's database as run r24 built it, copied in unchanged, and its ECO part
was built at that commit with the stage of run r25's trial C. It is not a clean run.

Verdict
-------

::

    SIGNOFF FAIL bluefish_rsd_eco (not signed off): 32 passed; failed: record; not applicable: levels

``record`` failed because ``runs/signoff.csv`` held no row of the ECO configuration yet. Every
other check passed: ``equiv`` proved every point against the patched RTL synthesized unit by unit,
with no undecided point, ``frozen`` found no change in the base layers, the clock tree, ports,
pins, pin order or outline, ``rebuilt`` found the LEF equal to release 1.3's and the four ECO
Liberty views equal to the rebuilt ones, and ``faults`` caught both planted faults with bench run
``trial_flag``. The ``frozen`` figures::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58

The own checks of the ECO failed at first on ``check-spares``, which read the floorplan report
from the ECO's folder, where none exists::

    FAIL  floorplan report                   build/bluefish_rsd_eco/reports/2_floorplan.txt is missing

Commit 54c9c19 copies release 1.3's report there, since the floorplan is release 1.3's, and every
own check then passed, the spare check with the list of used spares::

    PASS  used spares                        20 spare cells in 4 groups listed in build/bluefish_rsd_eco/reports/eco_spares_used.txt
    PASS  spare pins off live nets           inputs on 207 spare ties of at most 8 loads, outputs open; exception: 65 spare flop clocks on the clock, 20 listed spares in use

Its self-test failed the check, as it must, with the last listed spare (``spare_31_mux2``) left
off the list, on ``spare pins off live nets`` alone, and without a list on that item and on
``spares off the scan chains``.

Spares used
-----------

====================  =====  =============================================
Cell                  Count  Groups
====================  =====  =============================================
``sg13g2_sdfrbpq_1``  4      31 (status bit 5), 32, 41, 42 (held count)
``sg13g2_mux2_1``     4      31, 32, 41, 42
``sg13g2_nor2_1``     4      31, 32, 41, 42
``sg13g2_xor2_1``     3      32, 41, 42
``sg13g2_inv_1``      3      32, 41, 42
``sg13g2_nand2_1``    1      31
``sg13g2_buf_1``      1      31
====================  =====  =============================================

Timing of the new cells
-----------------------

From ``7_eco_timing_after.txt``, on the flow's extraction: the worst setup path through a new
cell, from ``u_sequencer.cycle_count[4]_reg`` through the decision to ``spare_42_flop``, has
+2.720 ns at the slow corner, and the worst hold path, from ``spare_31_flop`` to
``u_output.status_beat1[5]_reg``, +0.200 ns at the fast corner. The worst setup path into
``m_axis_tdata[5]_reg`` is unchanged at +0.461 ns on the flow's timing, against +0.462 ns on
release 1.3's database.

Clock figures
-------------

The own clock check on the ECO's final database, which measures over the register and SRAM clock
pins as for release 1.3, gives ``insertion delay 1.730 ns`` and ``skew 0.350 ns``, the figures
of release 1.3 (r23). Sign-off gives a clock slew of 142.2 ps, a mean clock arrival of 1.482 ns
and a skew over the registers of 0.335 ns, each equal to r23's within 1 ps.
