r16: the short-packet count ECO
===============================

This run is the record run of the ECO configuration of release 1.2,
``signoff/bluefish_rsd_eco1.toml``, at commit 9596f53. It ran ``signoff run --record`` with eight
threads on the working build, whose base part is release 1.1's database as run r15 built it and
whose ECO part ``make eco1-build`` made at that commit. It is not a clean ``make signoff``. The
verdict is ``SIGNOFF OPEN``, with ``equiv`` the one open check, listed in ``tb/pending`` as a
tool row. The clean release run of the same commit (r17) was started but had not finished when
this record was written.

The gate change
---------------

The RTL patch adds one branch to ``short_count`` of ``rsd_input``: the count is cleared when
``config_first`` is set. The ECO stage writes it out in nine cells (``7_1_eco_gates.txt``)::

    eco_short_count_decode sg13g2_nand3_1 Y=eco_short_count_keep A=u_input.port_valid B=u_input.port_dest C=u_input.port_config_first
    eco_short_count_clear_0 sg13g2_and2_1 X=eco_short_count_next_0 A=_00752_ B=eco_short_count_keep
    ...
    eco_short_count_clear_7 sg13g2_and2_1 X=eco_short_count_next_7 A=_03192_ B=eco_short_count_keep

Detailed placement with every other cell locked moved the new cells by at most 7.2 um from their
flops, and only fillers gave way.

Routing the change
------------------

Four attempts were made, each judged with ``signoff run --only frozen``:

=============================================  ===============  ===============================
Attempt                                        nets_rerouted    Cause
=============================================  ===============  ===============================
plain incremental route of the 20 nets         322              the router routed all 193 clock
                                                                nets of the double-spacing rule
                                                                again and moved their neighbours
rule taken off during routing                  204              the router wrote the 193 nets
                                                                back without the rule, geometry
                                                                unchanged
wires of the start put back, every rule net    23               a Metal2 short between
                                                                ``clock_region_1_net`` and
                                                                ``u_input.port_dest``, found by
                                                                sign-off's routing and LVS checks
wires put back only where the router kept      24               the committed stage
their geometry (192 of 193)
=============================================  ===============  ===============================

In the third attempt the router had moved ``clock_region_1_net`` to make room for the new wire
of ``port_dest``, and putting the old wire back made the short. The stage now compares each rule
net's routing with the start, TAPER marks aside, and puts back only the unchanged ones.
``drt::check_drc`` in a new session was tried as a guard in the stage and found nothing on the
database with the short, so it was dropped; sign-off's checks judge the layout.

Timing of the changed paths
---------------------------

From ``7_eco_timing_before.txt`` and ``7_eco_timing_after.txt``, on the flow's extraction:

==============================================  ==========  ==========
Path                                            Before      After
==============================================  ==========  ==========
worst setup into the count, slow corner         +3.337 ns   +2.978 ns
worst hold into the count, fast corner          +0.259 ns   +0.294 ns
worst setup from the beat flops, slow corner    +3.340 ns   +2.978 ns
worst hold from the beat flops, fast corner     +0.176 ns   +0.216 ns
==============================================  ==========  ==========

No new cell needed resizing.

Sign-off
--------

From the log::

    PASS  frozen       6 of 6 items passed, 155 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 256 s
    PASS  drc          3 of 3 items passed, 1144 s
    SIGNOFF OPEN bluefish_rsd_eco1 (not signed off): 31 passed; open: equiv; not applicable: levels, record

Its figures are ``cells_added`` 9, ``cells_moved`` 0, ``cells_removed`` 0 and ``nets_rerouted``
24. The fault ``count_not_cleared`` puts release
1.1's input unit into the patched copy, and the bench's ``short_count`` run failed on it, as it
must. The own checks on the ECO's layout all passed: scan shift through the eight chains, four
states, clock (insertion 1.698 ns, skew 0.358 ns), stages (85.0% worst), fanout (24 at most) and
utilization, and ``make clock-power`` gave 6.720 mW.

=================================  ===========  ===========
Figure                             1.1 (r15)    ECO (r16)
=================================  ===========  ===========
setup slack, slow corner           +0.541 ns    +0.541 ns
hold slack, fast corner            +0.072 ns    +0.072 ns
clock slew                         145.3 ps     145.3 ps
power, sustained workload          31.47 mW     31.47 mW
clock power                        6.72 mW      6.72 mW
cells (buffers and ties aside)     33,006       32,938 logic cells, sign-off's count
mutants, all and control           30 of 30,    30 of 30,
                                   19 of 20     19 of 20
=================================  ===========  ===========

Open and not checked
--------------------

``equiv`` left two registers undecided, ``u_chien_forney.sum_numerator[1][4]`` and ``[2][2]``,
both outside the change. Its ABC run stops at 50,000 conflicts, and raising ``patience`` to 12
did not change that limit. Run on the check's leftover miter with a limit of 2,000,000,
yosys-abc proved both (two unsatisfiable calls, 90,591 conflicts on average). The row in
``tb/pending`` starts with ``tool:``. An own stand-in check was tried with Yosys's
``equiv_make`` and ``equiv_simple``, but it also reported the count of release 1.1's layout as
equal to the patched RTL, so it was not kept, and no own check stands in yet. ``rtl`` passed on
the same layout.

The timing views differ from release 1.1's by up to 10 ps at the input port registers, past the
rebuilt tolerance, so the ECO's Liberty files are committed under their own names. The LEF is
release 1.1's.

The release run r17 and ``signoff run --release`` on both configurations were not finished.
