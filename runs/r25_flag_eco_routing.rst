r25: routing the trial-count flag ECO
=====================================

These trials ran the ECO stage ``flow/trial_flag_eco.tcl`` on a copy of release 1.3's final
database, as run r24 built it, with eight threads, seven in trials B and C, which ran side by
side. Trial C was then run again at eight threads as the committed stage. Each one joined the same 20 spare cells of groups 31, 32, 41 and 42 and released the
same nets. They differ only in how the clock nets of the double-spacing rule were treated while
the router worked. The ECO's own synthesis, ``make eco-synth``, changed only ``u_sequencer``
(``scripts/compare_netlists.py --allow u_sequencer``: "PASS: no difference outside
u_sequencer").

Trial A: rule taken off the clock nets
--------------------------------------

The stage took the rule off the 199 clock nets, routed, and put back the start wires of the 198
that the router left in place. It reported no router marker and no antenna violation, and
``signoff run --only equiv,frozen`` passed both checks: equiv proved every point in 26 s, with
the spare flops under their own names. Two faults followed all the same:

* The timing views moved every clock-to-output arc by +0.054 ns at the slow corner. The flow's
  extraction showed the clock trunk behind it: ``clock_trunk_2_net`` took 0.0426 to 0.0652 pF and
  ``clock_trunk_3_net`` 0.1765 to 0.2231 pF, and the clock reached ``m_axis_tdata[5]_reg`` at
  1.546 ns against 1.490 ns. The trunk runs on Metal3 at y = 522.5 um through the sequencer, and
  the rerouted ``decode_trials`` nets now ran beside it at the minimum spacing, because the rule
  that kept them away was off.
* sign-off's ``frozen`` figures gave ``cells_removed`` 1. The tie cell that drove
  ``output_status1[5]`` had no net left, so the netlist written for the check held it with no
  connection.

Trial B: rule left on
---------------------

With the rule left on the clock nets, the router routed them again: 144 of the 199 clock nets
came out with other geometry (``flow/eco_same_wires.py``), and one antenna violation was left.
This confirms the reason for taking the rule off, as in release 1.2's ECO (r16).

Trial C: the changed nets routed under the rule
-----------------------------------------------

The stage now takes the rule off the clock nets and puts it on the 37 changed nets for the
router, so that each new wire keeps the rule's spacing from every neighbour, the clock trunks
included. The rule comes off the changed nets after routing. The freed tie cell drives a net of
its own, ``eco_flag_free_tie``.

=================================  ==============  ==============  ==============
Figure                             Trial A         Trial B         Trial C
=================================  ==============  ==============  ==============
nets released                      36              37              37
clock nets rerouted                1 of 199        144 of 199      2 of 199
antenna violations                 0               1               0
router markers                     0               0               0
clock at ``m_axis_tdata[5]_reg``   1.546 ns        not timed       1.491 ns, 1.490 ns
stage time                         128 s           223 s           172 s
=================================  ==============  ==============  ==============

The clock arrival is from the flow's extraction at the slow corner, against 1.490 ns on release
1.3's database. Trial C gives 1.491 ns at seven threads and 1.490 ns at eight, the committed
count, where ``clock_branch_7_net`` and ``clock_drive_14_net`` moved. With trial C the largest
change of any arc in the rebuilt timing views is 0.0008 ns, and the LEF is release 1.3's byte for byte. Trial C is the committed stage, and the
sign-off run of its database is run r26.
