Bluefish-RSD interface
======================

Bluefish-RSD takes symbols and configuration on one AXI4-Stream slave port and sends frame results
and configuration answers on one AXI4-Stream master port. Every port is synchronous to ``clk``.
``s_axis_tready`` and every ``m_axis`` output come straight from a flop. The master port has no
TREADY, so the deframer must take every beat.

Ports
-----

=================  =====  =====  ========================================================================
Port               Dir    Width  Description
=================  =====  =====  ========================================================================
``clk``            in     1      clock, 144 MHz in functional operation
``rst_n``          in     1      reset, active low, synchronized inside
``s_axis_tvalid``  in     1      beat valid
``s_axis_tready``  out    1      low in reset and while the answer queue is full, high otherwise
``s_axis_tdata``   in     8      symbol in the dual basis (TDEST 0) or configuration byte (TDEST 1)
``s_axis_tuser``   in     4      reliability of the symbol, 0 is least reliable (TDEST 0 only)
``s_axis_tdest``   in     1      0 data, 1 configuration
``s_axis_tlast``   in     1      last beat of a packet
``m_axis_tvalid``  out    1      beat valid, no back-pressure
``m_axis_tdata``   out    8      data symbol in the dual basis, status byte or answer byte
``m_axis_tuser``   out    1      1 on status and answer beats
``m_axis_tdest``   out    1      0 frame result, 1 configuration answer
``m_axis_tlast``   out    1      last beat of a packet
``scan_en``        in     1      scan shift enable and clock gate test enable, low in operation
``scan_mode``      in     1      test mode, bypasses the reset synchronizer, low in operation
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs, 0 while ``scan_mode`` is low
=================  =====  =====  ========================================================================

``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tdest`` and ``m_axis_tlast`` are 0 whenever
``m_axis_tvalid`` is 0.

Data frames
-----------

A data frame is 255 beats with TDEST 0, each carrying one symbol in the CCSDS dual basis (bit 7 is
z_0) and its reliability in TUSER. The first beat is position 254 and the 255th, which carries
TLAST, is position 0. Data beats must be at least three cycles apart from handshake to handshake,
which matches the line rate. ``s_axis_tready`` does not drop after a beat, so a data beat is
accepted in the first cycle in which you present it.

TDEST steers every beat on its own, and data and configuration keep separate packet state. You can
therefore send a configuration packet between two symbols of a frame. It takes no symbol slot and
leaves the frame unchanged.

Frame results
-------------

For every frame the macro sends a result packet with TDEST 0. It carries the 223 data symbols
(positions 254 to 32) in the dual basis with TUSER 0, and then two status beats with TUSER 1, the
second with TLAST. The 225 beats come in consecutive cycles, and results leave in frame order.

If the 255th data beat of a frame is accepted in cycle 0, the first data beat of its result has
``m_axis_tvalid`` high in cycle 704. This latency is the same for every frame, whatever its trial
count, errors or flags.

The macro runs the trials below the frame's trial count, and trial k erases the 8k least reliable
symbols. The lowest successful trial corrects the frame. If no trial succeeds, the frame is failed
and its data beats carry the received symbols unchanged.

==============  =====  ==============================================================
Beat            Bits   Field
==============  =====  ==============================================================
status beat 0   7      failed (no trial succeeded)
status beat 0   6      TLAST was missing on the 255th data beat
status beat 0   5      spacing flag
status beat 0   4:0    errors
status beat 1   7:6    trial
status beat 1   5      trial count changed (from release 1.4, 0 in release 1.3 and earlier)
status beat 1   4:0    erasures
==============  =====  ==============================================================

==================  =====================  ==========  ===============================
Outcome             Errors                 Erasures    Trial
==================  =====================  ==========  ===============================
trial k succeeded   deg sigma - 8k         8k          k
failed              0                      0           frame's trial count - 1
==================  =====================  ==========  ===============================

Erasures counts the erased positions whether or not they were in error, and errors counts the
other corrected positions. Here deg sigma is the degree of the winning trial's errata locator.

From release 1.4, status beat 1 bit 5 is 1 when the frame's trial count differs from the trial
count of the previous frame result, and 0 otherwise. The frame's trial count is the count that the
frame took at its first beat, not the trial in bits 7:6. For the first frame result after a reset,
the comparison is with 4, the trial count after reset. A refused configuration value, or a
configuration packet that repeats the count in effect, therefore sets no flag. A frame already in
progress keeps its count, so the flag appears on the first frame result that took the new count.
A short packet that takes the new count gives no result, so the flag waits for the next full
frame. In release 1.3 and earlier, bit 5 is always 0.

Configuration
-------------

A configuration packet is one or more beats with TDEST 1, ending with a beat that carries TLAST.
Its first beat carries the trial count as the whole byte. The values 1 to 4 are accepted, and any
other value is refused and leaves the trial count unchanged. The macro ignores the further beats
of the packet up to and including the one with TLAST. The trial count after reset is 4.

The new count applies from the next data frame whose first beat is accepted after the
configuration packet's first beat. A frame already in progress keeps the count that it took at its
first beat.

Every configuration packet is answered by a two-beat packet with TDEST 1 and TUSER 1 on both beats,
with TLAST on the second. The answer's contents are taken when the packet's first beat is accepted.

Answer beat 1 carries the number of short packets dropped since the later of two events: the
acceptance of the previous configuration packet's first beat, and the last reset. The
short-packet count stops at 255. Taking it into an answer starts it again from 0, whether the value in the same beat is
accepted or refused. A short packet therefore counts in the answer of the first configuration
packet whose first beat is accepted after the short packet's TLAST beat, unless a reset comes
between them or the count already stands at 255.

==============  =====  ===============================================================
Beat            Bits   Field
==============  =====  ===============================================================
answer beat 0   7      refused (the value was outside 1 to 4)
answer beat 0   6:3    0
answer beat 0   2:0    trial count in effect for the next frame (1 to 4)
answer beat 1   7:0    short packets since the previous first beat or reset, 0 to 255
==============  =====  ===============================================================

Answers leave in the order of their configuration packets, each as two beats in consecutive cycles.
An answer is sent only where it cannot meet a frame result packet. It never goes inside one, and its
last beat comes at least four cycles before the first beat of a result. An answer's first beat comes
at most 236 cycles after its packet's first beat is accepted. Apart from that, the order between
answers and frame results is free, so a testbench compares the two streams separately.

Answer queue and tready
~~~~~~~~~~~~~~~~~~~~~~~

The answer queue holds four answers. An answer enters the queue when its packet's first beat is
accepted and leaves when its first beat is sent. ``s_axis_tready`` is low from the cycle after the
handshake that fills the queue, and rises in the cycle after the first beat of an answer. Because
one TREADY serves both kinds of beat, a full queue holds back data beats too. Keep fewer than four
configuration packets unanswered while a frame arrives, to avoid stalling the demodulator. Data
beats must keep their three-cycle spacing after such a stall.

Packets that break the rules
----------------------------

==================================  ================================================================
Case                                Outcome
==================================  ================================================================
data beat accepted one or two       The beat is discarded in every respect, its TLAST included. It
cycles after the previous data      sets the spacing flag, which is reported in the status of the
beat, whether that one was kept     next frame that closes after it, and then cleared.
or discarded
TLAST on a data beat before the     The short packet is dropped with no output, and the short-packet
255th                               count goes up by one unless it is already 255.
255th data beat without TLAST       The frame closes at that beat and is decoded normally, with
                                    status bit 6 set. The next data beat starts a new frame.
TLAST later than the 255th beat     The first 255 beats form a frame with status bit 6 set. The
                                    beats after it start a new frame, so a TLAST within the next
                                    254 beats ends a short packet.
configuration beat inside a data    The beat is steered by TDEST. The frame continues unchanged and
frame                               the new count applies from the next frame.
configuration value outside 1 to 4  The trial count is unchanged and answer bit 7 is set.
==================================  ================================================================

Requests on one resource
------------------------

Where two requests can meet on one resource, the outcome is fixed as follows. None of them is
visible at the ports except through the rules above.

==================================  ================================================================
Resource and requests               Outcome
==================================  ================================================================
input port, data and configuration  One beat per cycle, steered by TDEST. Neither kind changes
beats                               the other's packet state.
trial count, a configuration and a  The frame takes the count in effect when its first beat is
frame's first beat                  accepted.
answer queue, a further packet      tready is low and the beat waits.
when full
short-packet count, a short         The order of acceptance decides which answer counts the short
packet's TLAST beat and a           packet. A TLAST beat accepted in the cycle before the first beat
configuration packet's first beat   counts in that packet's answer. A TLAST beat accepted in the
accepted in neighbouring cycles     cycle after it counts in the next answer, which reads at least 1.
                                    Both beats can never be accepted in one cycle.
output port, an answer and a frame  The frame result keeps its cycle, and the answer waits for idle
result                              time.
frame bank, an output read and an   The read goes first, and the write follows one cycle later from
input write in one cycle            a holding register. No symbol is lost.
``u_poly_ram``, a ring read and an  The ring read goes first, and the write is held for one cycle.
erasure write in one cycle          Reads never come in consecutive cycles.
``u_corr_ram``, output reads of     Never in the same cycle, by schedule. The next frame's first
one frame and correction writes of  write comes after the last read even at the minimum frame
the next                            spacing, and an RTL assertion checks this.
``u_list_ram``, sorter writes and   Never in the same cycle, by schedule. The erasure unit reads a
erasure reads                       list only after the sorter has written all of it.
==================================  ================================================================

Reset
-----

``rst_n`` is active low. Its assertion and its release both pass through two synchronizer flops,
so the ports change only after a clock edge and never in the cycle in which ``rst_n`` changes. Hold
``rst_n`` low for at least two cycles.

Count the rising edges of ``clk`` from the first at which ``rst_n`` is low. From release 2.1,
``s_axis_tready`` goes low at the third edge, so no beat is accepted from the fourth edge until it
rises again, and ``m_axis_tvalid`` goes low at the fourth edge. The input unit is held in reset
from the fourth edge. A beat accepted at one of the first three edges is lost with the rest of the
state. After a two-cycle pulse the third edge is the first at which ``rst_n`` is high, so a beat
that you present in the cycle in which ``rst_n`` rises is lost too. Under ``scan_mode`` these
edges come two earlier. ``s_axis_tready`` goes low at the first edge, the input unit is held in
reset and ``m_axis_tvalid`` goes low from the second, and a beat accepted at the first edge or at
one of the two edges before it is lost.

===================================  ==================================================
Item                                 In and after reset
===================================  ==================================================
``s_axis_tready``                    low
``m_axis_tvalid``                    low, a packet in progress is cut without TLAST
frames in flight and their results   lost
queued answers                       lost
trial count                          4
previous trial count                 4, from release 1.4
short-packet count, spacing flag     0
data and configuration packets       the next beat of each kind is a first beat
===================================  ==================================================

``s_axis_tready`` rises within eight cycles after ``rst_n`` goes high. The first cycle after the
release is the one that follows the first edge at which ``rst_n`` is high. A beat that you present
from that cycle, or after a pulse of three cycles or more from the cycle in which ``rst_n`` rises,
is held until then and is accepted in the cycle in which ``s_axis_tready`` rises.

You can reset the macro alone while the demodulator and the deframer keep running. The input
accepts nothing while ``s_axis_tready`` is low. If the demodulator goes on with a frame after the
release, the rest of that frame is taken as a new frame, its TLAST ends it as a short packet, and
the following frame is aligned again. A configuration packet cut by the reset must be sent again
from its first beat. On the output, a result or answer in progress is cut without TLAST. The
deframer must therefore be reset with the macro, or it joins the next packet onto the cut one.

Under ``scan_mode`` the synchronizer is bypassed and the internal reset follows ``rst_n`` directly.
In functional operation ``scan_mode`` and ``scan_en`` are held low.

Observable state
----------------

The macro keeps the following state between packets. You can see it only through the port fields in
the last column.

=====================  ============  ===========  =================================  ====================
State                  Range         After reset  Changed by                         Seen at
=====================  ============  ===========  =================================  ====================
trial count            1 to 4        4            first beat of a configuration      answer beat 0 bits
                                                  packet with a value of 1 to 4      2:0, trial of a
                                                                                     failed frame
short-packet count     0 to 255      0            one up per short packet up to      answer beat 1
                                                  255, cleared by reset and when an
                                                  answer takes it
spacing flag           0 or 1        0            set by a discarded data beat,      status beat 0 bit 5
                                                  cleared when reported
previous trial count   1 to 4        4            each frame result, to the trial    status beat 1 bit 5,
                                                  count that its frame took          from release 1.4
data beat count        0 to 254      0            one up per kept data beat, back    position of the next
                                                  to 0 after the 255th beat or a     data beat
                                                  TLAST
configuration packet   open, closed  closed       opened by a first beat without     whether the next
                                                  TLAST, closed by a beat with       configuration beat
                                                  TLAST                              is a first beat
answer queue           0 to 4        0            one up per configuration packet,   ``s_axis_tready``
                                                  one down per answer sent
=====================  ============  ===========  =================================  ====================
