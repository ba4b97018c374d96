r22: the clones, and two changes of the abstract and the views
==============================================================

This run built a clean clone of commit d66af68 with ``make gds views`` (eight threads, 22:41 to
22:59 UTC). The fanout report passed (24 loads at most), the ECO stage had nothing to repair
(setup +0.079 ns with the stage aim, hold +0.053 ns at the fast corner), and the stage report gave
82.8% for the Chien-Forney sum. Sign-off was not run, because the rebuilt views showed two faults.

The LEF differed from release 1.1's at one pin::

    PIN scan_en
    >   ANTENNADIFFAREA 6.0462 LAYER Metal2 ;
    <   ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    >   ANTENNAGATEAREA 0.3614 LAYER Metal2 ;

Repair had buffered the 5,000 scan enables with two fanout buffers 170 um north of the pin, and
the antenna repair put three diodes on the pin's wire. In release 1.1 the pin drove one buffer.
Commit 6f4f042 inserts one ``sg13g2_buf_1`` at the pin after repair and holds it, so the pin's
wire stays a few um long.

``scripts/compare_liberty.py`` on the rebuilt views against release 1.1's gave, at the slow
corner::

    m_axis_tvalid      clk        rising_edge            cell_rise                0.7474
    m_axis_tvalid      clk        rising_edge            cell_fall                0.6310
    scan_in[7]         clk        hold_rising            rise_constraint          0.3125

``m_axis_tvalid_reg`` stands beside its pin, but it also feeds the enable of the output unit's
clock gate, which the clock tree placed 600 um west. The register drove that wire directly, so
its clock to output grew by 0.75 ns. Commit 6f4f042 moves every held output register's loads
other than its port buffer behind a buffer beside the register. The scan port changes follow the
new chain order and are timed in shift mode at 25 MHz.
