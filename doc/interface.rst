==========================================================
Procyon-TDEC Interface
==========================================================

``tdec`` is the trellis stage of a four-channel 8-VSB gateway demodulator.
The equalizer on its west edge sends soft symbols on one input stream and
receives an expected level for every decoded symbol on two feedback lanes.
The Reed-Solomon decoders on its east edge receive the decoded bytes on four
byte lanes. A TAP on the south edge starts the memory BIST and reads the
status registers.

A cycle is one period of ``clk``. A word is accepted in cycle t when
``in_valid`` and ``in_ready`` are both high in that cycle, and it is sampled
at the rising edge that ends the cycle. An output that is high in cycle t
was launched at the rising edge that begins it.

1 Ports
=======

1.1 Port List
-------------

The ports of ``tdec`` are listed in the following table by edge.

==========  ============  ======  =====  ========  ==========================================
Port        Edge          Dir     Width  Clock     Function
==========  ============  ======  =====  ========  ==========================================
clk         West          in      1                Core clock, 137 MHz
rst_n       West          in      1      async     Core reset, active low
in_valid    West          in      1      clk       Input word valid
in_ready    West          out     1      clk       Input word accepted when both are high
in_data     West          in      32     clk       Input word (section 2)
fb_valid    West          out     2      clk       Feedback lane d valid in bit d
fb_data     West          out     46     clk       Lane d in bits 23d + 22 : 23d (section 5)
out_valid   East          out     4      clk       Byte lane c valid in bit c
out_first   East          out     4      clk       First byte of a segment on lane c
out_data    East          out     32     clk       Byte of lane c in bits 8c + 7 : 8c
tck         South         in      1                Test clock, 25 MHz
trst_n      South         in      1      async     TAP reset, active low
tms         South         in      1      tck       Test mode select
tdi         South         in      1      tck       Test data in
tdo         South         out     1      tck fall  Test data out
test_mode   South         in      1      static    Scan test mode
scan_en     South         in      1      clk       Scan shift enable
scan_in     South         in      8      clk       Scan chain inputs
scan_out    South         out     8      clk       Scan chain outputs
VDD, VSS    North, south  supply                   Two TopMetal2 taps per rail on each edge
==========  ============  ======  =====  ========  ==========================================

1.2 Timing Budgets
------------------

The external delays of the synchronous ports are given in the following
table. They are counted from the mean arrival of the clock at the port
registers, and the minimum delay is 0 ns on every port. Every input is
driven by ``sg13g2_buf_4`` and every output is loaded with 20 fF.

================================  ===========  ============  ===============================
Ports                             Clock edge   Budget        Value
================================  ===========  ============  ===============================
in_valid, in_data                 clk rise     Input delay   2.9 ns
in_ready                          clk rise     Output delay  2.9 ns
fb_valid, fb_data                 clk rise     Output delay  3.3 ns
out_valid, out_first, out_data    clk rise     Output delay  2.9 ns
test_mode, scan_en, scan_in       clk rise     Input delay   Half the mode's clk period
scan_out                          clk rise     Output delay  Half the mode's clk period
tms, tdi                          tck rise     Input delay   Half a tck period (20 ns)
tdo                               tck fall     Output delay  Half a tck period (20 ns)
================================  ===========  ============  ===============================

``tdo`` is launched on the falling edge of ``tck``, and the next device
samples it on the rising edge. Its budget is therefore set against the
falling edge, which requires the data at the rising edge half a period after
launch. ``rst_n`` and ``trst_n`` are asynchronous (section 9).

2 Input Words
=============

2.1 Symbol Words
----------------

A word with ``in_data[31]`` clear is a symbol word, with the fields in the
following table.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
11:0     symbol A   Earlier symbol, 12-bit two's complement
23:12    symbol B   Later symbol
25:24    channel    Channel c, 0 to 3
27:26    pass       Pass p, 0 to 3
28       sync       First word of a segment's pass
29       parity     Segment parity b, selects buffer (c, b)
30       reserved   Sent as 0, ignored
31       config     0
=======  =========  ==========================================================

A segment's pass is sent as one sync word followed by 414 data words. The
sync word carries the field number s (0 to 311) of the segment in bits 8:0
and no symbols, and its bits 23:9 are ignored. Data word w (0 to 413)
carries data symbol 2w as symbol A and 2w + 1 as symbol B. The four sync
symbols of the segment are not sent. The symbol scale is given in the
Procyon-TDEC Specification, section 2.2.

2.2 Configuration Words
-----------------------

A word with ``in_data[31]`` set is a configuration word. It carries a
register address in bits 27:24 and a value in bits 15:0, and bits 30:28 and
23:16 are ignored. The registers are listed in the following table. They are
write-only, and value bits above a register's width are ignored.

=======  ========  =====  ======================================  ========================
Address  Register  Width  Contents                                Reset
=======  ========  =====  ======================================  ========================
0        enable    4      Bit c enables channel c                 0xF, all enabled
1        passes    8      Bits 2c + 1 : 2c hold passes - 1        0xFF, four passes
2        scale     12     Bits 3c + 2 : 3c hold the scale k       0xB6D, k = 5
3        weight    8      Bits 2c + 1 : 2c hold the weight code   0x00, weight 1
4 to 15  none                                                     Write ignored
=======  ========  =====  ======================================  ========================

The weight register exists from release 1.1. Release 1.0 ignores a write to
address 3 and behaves as code 0 on every channel.

A written value applies to every word accepted after the configuration
word. The pass count, the scale and the weight code are latched into a
segment's descriptor when its pass-0 sync word is judged, so a new value reaches each channel at
that channel's next accepted pass-0 sync, and segments in flight keep their
own values. A pass that the previous segment of the channel did not run
starts from equal metrics (Procyon-TDEC Specification, section 3.4). The
enable bit is checked only for pass-0 sync words, so a disabled channel
finishes the segments it has in flight.

2.3 Extrinsic Weight
--------------------

The weight code of a segment scales the extrinsic values that each of its
passes but the last hands to the next pass, as given in the following table
(Procyon-TDEC Specification, section 2.6).

====  =======  ===========
Code  Weight   Numerator n
====  =======  ===========
0     1        8
1     7/8      7
2     3/4      6
3     5/8      5
====  =======  ===========

A value x, clamped to -31 to 31, is stored as
``sign(x) floor((|x| n + 4) / 8)``. The weight of a row is the code in the descriptor of the row's own
segment, also for the rows that a job writes after the next window time has
begun. ``rst_n`` and a BIST run (section 8.1) set every code to 0.

3 Input Handshake
=================

A word is transferred in a cycle in which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is driven from a register and does not depend on
``in_valid``.

Behind the port the word enters an input word register, or a skid register
when the input word register is still occupied. Words leave the input word
register one per cycle in the order in which they were accepted, and each is
judged by the rules of section 4 in the cycle in which it leaves, at the
earliest in the cycle after its handshake. A data word stays in the register
while the row queue of its buffer holds two rows, whether or not it would
complete a row, and every later word waits behind it. Configuration and sync
words never wait.

``in_ready`` is low exactly in the cycles in which both registers hold a
word. It is also low during a reset (section 9) and a BIST run (section
8.1), and in the cycle after each.
Under the obligations of section 7, ``in_ready`` is low for at most 7
consecutive cycles outside a reset and a BIST run, so every sync word is
judged at most 8 cycles after its handshake, within the 15 cycles of
section 6.

4 Acceptance Rules
==================

Every accepted word is judged by the following table, in the order in which
the words were accepted. Channel c, buffer (c, b) and pass p come from the
word's own bits, and the first row whose condition holds applies.

=============  ======================================  =========================================
Word           Condition                               Outcome
=============  ======================================  =========================================
Configuration  Always                                  The register at bits 27:24 is written.
                                                       Addresses 4 to 15 are ignored, and
                                                       address 3 in release 1.0. The value
                                                       applies to every word accepted after it.

Pass-0 sync    Channel c enabled and buffer (c, b)     The descriptor of (c, b) is written,
               holds no valid descriptor               stream (c, b, 0) opens, the ring base of
                                                       c advances by 207 (mod 256), and the row
                                                       counts of (c, b) are cleared.

Pass-p sync    p > 0, descriptor (c, b) valid and      Stream (c, b, p) opens.
               running more than p passes, stream
               (c, b, p) not yet opened

Data word      Stream (c, b, p) open and holding       Word w is the stream's next word. An
               fewer than 414 data words               even w is held as half a row. An odd w
                                                       completes row (w - 1) / 2 of pass p and
                                                       queues it for buffer (c, b).

Other symbol   Never                                   Dropped but handshaken. Sets the sticky
                                                       flag sync_error[c].
=============  ======================================  =========================================

The descriptor fields are defined in the Procyon-TDEC Specification,
section 3.4. A sync error is therefore any of the following symbol words:

- A pass-0 sync word of a disabled channel, or for a buffer whose
  descriptor is still valid.
- A later-pass sync word for a buffer without a valid descriptor, for a pass
  that the descriptor does not run, or for a stream that was already opened.
- A data word of a stream that is not open, or beyond its 414th data word.

The words of segments that were in flight when a reset or a BIST run
cleared their descriptors are sync errors by these rules. The sync error
flags are cleared only by ``rst_n`` and by a BIST run.

A descriptor retires at the end of cycle t0 + D + 827, with t0 and D as
defined in section 6. Retiring closes the four streams of the buffer,
empties its row queue, drops the segment's remaining decoder jobs and stops
its feedback, so no feedback word of the segment appears after cycle
t0 + D + 828. Words for the buffer that are judged later find no valid
descriptor.

In the cycle in which a descriptor retires, a later-pass sync word or a
data word that its stream would take is lost without setting ``sync_error``,
because the stream accepts it while retiring closes the stream. A pass-0
sync word judged in that cycle still finds the descriptor valid and is a
sync error. Without a wait, the word judged in the retire cycle is the one
accepted in cycle t0 + D + 826.

5 Feedback Lanes
================

Lane d carries the expected levels computed by decoder d, which serves
channels 2d and 2d + 1. Its word in ``fb_data[23d + 22 : 23d]`` has the
fields in the following table and is meaningful only while ``fb_valid[d]``
is high.

=======  =========  =====================================================
Bits     Field      Meaning
=======  =========  =====================================================
7:0      level      Expected level, two's complement, -112 to 112
17:8     position   Data symbol index, 0 to 827
19:18    pass       Pass that produced the level
21:20    channel    Channel
22       parity     Segment parity
=======  =========  =====================================================

Every pass of every accepted segment sends the expected level of each of
its 828 data symbols once, unless the segment retires first. The symbols of
one window (Procyon-TDEC Specification, section 2.5) leave in decreasing
order, from the window's highest symbol to its lowest, and the windows of a
stream leave in increasing order. A lane carries at most one word per cycle.
It has no back-pressure, so the equalizer must take every word in the cycle
in which ``fb_valid`` is high.

The pass-0 expected level of a symbol must leave within 5,092 cycles (400
symbol positions of its channel) of the cycle in which the word that carried
the symbol was accepted.

6 Byte Lanes
============

Lane c carries the decoded bytes of channel c. The byte in
``out_data[8c + 7 : 8c]`` is meaningful only while ``out_valid[c]`` is
high, and the lane has no back-pressure. A byte is four successive dibits of
one trellis encoder (Procyon-TDEC Specification, section 2.1), with the first
dibit in bits 7:6 and each dibit as x2 above x1.

Let t0 be the cycle in which the pass-0 sync word of a segment with field
number s was accepted. The byte whose last dibit is data symbol i of that
segment leaves in cycle t0 + D + i, with D = 18,656. Symbol i closes a byte
when (s + i div 12) mod 4 = 3, so a segment sends 204 bytes when s mod 4 is
0, 1 or 2, and 216 when it is 3. ``out_first[c]`` is high with the first
byte that the segment actually sends, and low in every other cycle. This
timing holds when the sync word is judged within 15 cycles of its handshake
(section 3). A longer wait moves the segment's bytes, its retirement and its
overrun check later.

The first dibits of a byte can come from the previous segment of the
channel. Such a byte is sent only when the lane's previous scan was of field
number s - 1 (mod 312) and no reset or BIST run came between. Otherwise a
segment with s mod 4 not 0 sends 12 bytes fewer, one per encoder. This
applies to the first segment after a reset, after a BIST run, and after any
segment of the channel that was not scanned, such as one dropped while the
channel was disabled.

The packer does not wait for the decoder. It reads decision row 207 + m of
the segment's buffer in cycle t0 + D - 4 + 24 m (m = 0 to 34). When the
second window time of the segment's last job (Procyon-TDEC Specification,
section 3.5) has not ended by cycle t0 + D - 6, ``overrun[c]`` is set in
cycle t0 + D - 4, and the segment's bytes carry whatever decisions stand in
the rows when they are read. That window time ends 33 cycles after the
segment's last feedback word leaves. The overrun flags are sticky and
cleared only by ``rst_n`` and by a BIST run.

7 Equalizer Obligations
=======================

The equalizer must keep to the following rules. The budgets of the
Procyon-TDEC Specification, section 4, rest on them.

- Symbol words of every pass are sent in symbol order. A pair of pass
  p + 1 is sent only after both symbols' pass-p feedback was received.
- The resend of a window of pass p + 1 is ready to start within 128 cycles
  of the window's last pass-p feedback word (its lowest symbol, because
  feedback runs in decreasing order), and its words then follow at one word
  per two cycles. A word may wait longer only while the port carries other
  words or ``in_ready`` is low. At peak both decoders' resends and the
  pass-0 words ask for about 1.16 words per cycle, so such waits do occur
  (up to 232 cycles in the testbench's ``turnaround`` run).
- Two words for the same buffer are at least two cycles apart.
- Pass-0 words of a channel keep to the line rate.
- Consecutive segments of a channel alternate the parity bit and carry
  consecutive field numbers (mod 312).

8 Shared Resources
==================

Requests from different sources can meet at the resources in the following
table. The outcome is fixed in every case, and the order is free only where
the table says so.

=======================  ===========================  ============================================
Resource                 Requests                     Outcome
=======================  ===========================  ============================================
Buffer (c, b) port       Packer read, decoder read    Packer first, then decoder, then input
                         or decision write, input     writer. The decoder uses the frame slots of
                         writer row                   the Procyon-TDEC Specification, section
                                                      3.3. A queued row waits for a cycle in which
                                                      neither of the others uses the port. A
                                                      decoder read that meets a packer read
                                                      returns the packer's row, and a decision
                                                      write that meets one is lost. Both occur
                                                      only while the segment is still decoding
                                                      during its own scan.

Stores and banks         Units of their own decoder   The extrinsic stores and window banks follow
                                                      a fixed frame, which keeps requests apart.

Input registers          Words of all channels        One word judged per cycle, in the order of
                                                      acceptance (section 3).

Configuration registers  Configuration word, pass-0   Applies to every word accepted after it.
                         sync word                    Segments in flight keep the values latched
                                                      at their own pass-0 sync (section 2.2).

Descriptor (c, b)        Pass-0 sync, later words,    Section 4. A pass-0 sync word for a valid
                         retirement                   descriptor is a sync error, and retirement
                                                      wins over a word judged in its cycle.

Feedback lane d          Jobs of channels 2d and      One job at a time. The order within a
                         2d + 1                       stream is fixed (section 5). The order of
                                                      windows of different streams is free.

Byte lane c              Scans of buffers (c, 0)      One scan at a time. When the pass-0 sync
                         and (c, 1)                   words of the two scans are accepted in
                                                      cycles t0 and t1 fewer than 831 cycles
                                                      apart, the earlier segment sends no byte
                                                      after cycle t1 + D - 4.

Sticky flags             Sync errors, overruns,       Set by the events of sections 4 and 6,
                         resets                       cleared only by rst_n and by a BIST run. No
                                                      TAP access clears them.

Functional logic         BIST run, traffic            Section 8.1.

clk domain               rst_n, traffic               Section 9.1.
=======================  ===========================  ============================================

8.1 BIST During Traffic
-----------------------

A BIST run can be started at any time. From cycle 0 of the run (section
10.4) until it ends, the functional logic is held as in reset and loses its
state as section 9.1 lists for ``rst_n``, including the configuration
registers and the sticky flags. A word accepted in the cycle before cycle 0
is lost with the segments in flight. After the run the functional logic
restarts as after ``rst_n``, with ``in_ready`` high from cycle 5,129. The
March test overwrites every macro, which is harmless because no descriptor
survives the run.

9 Resets
========

``rst_n`` resets the ``clk`` domain and ``trst_n`` resets the TAP. Neither
acts on the other domain beyond what is stated here.

9.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. The ``clk`` domain is in reset while ``rst_n`` is low and
until the second rising edge of ``clk`` that finds it high. In that time:

- ``in_ready`` is low, so no word is accepted.
- ``fb_valid``, ``out_valid`` and ``out_first`` are low.
- The input registers are emptied and every decoder job is abandoned.
- Every descriptor, stream, row queue, ring base and byte carry is cleared.
- The configuration registers take their reset values, and ``sync_error``
  and ``overrun`` are cleared.
- A BIST run in progress is stopped (section 9.3).

The segments that were in flight send no further feedback and no bytes.
Their remaining words find no open stream, so each channel drops its words,
as sync errors, until its next pass-0 sync word. The first segment of every
channel starts every pass from equal metrics.

``in_ready`` rises at the third rising edge of ``clk`` that finds ``rst_n``
high. A word accepted in the first cycle in which ``in_ready`` is high is
judged like any other word by section 4. With every descriptor clear and the
configuration at its reset values, a pass-0 sync word of any channel opens
its stream, a configuration word writes its register, and any other symbol
word is a sync error.

9.2 TAP Reset
-------------

``trst_n`` is asserted asynchronously and puts the TAP into Test-Logic-Reset.
It selects IDCODE, drives ``tdo`` low, clears the BIST request and clears the
status synchronizers. Clearing the request is not a rising edge, so it
neither starts nor stops a run. A request that ``trst_n`` clears starts a
run only if a rising edge of ``clk`` found it high. The ``clk`` domain does
not see ``trst_n``. Traffic continues, and a BIST run continues and its
status is readable again two ``tck`` cycles after the release.

The first rising edge of ``tck`` after the release samples ``tms`` like any
other edge. With ``tms`` low the controller moves to Run-Test/Idle, and a DR
scan without an IR scan reads the device ID. The registers on the falling
edge of ``tck`` load their reset values in Test-Logic-Reset anyway, so
``trst_n`` may be released with the timing of ``tms``.

9.3 Test Logic
--------------

The two resets act on the test logic as given in the following table.
Test-Logic-Reset entered through ``tms`` has the same effect on the TAP as
``trst_n``, except that the status synchronizers keep running.

============  ======================================  ======================================
Reset         TAP                                     BIST controller
============  ======================================  ======================================
``trst_n``    Test-Logic-Reset, IDCODE selected,      A run continues, and done and fail
              request cleared, ``tdo`` low            stay readable
``rst_n``     No effect, the request keeps its level  A run ends at once, and running,
                                                      done and fail read as clear
============  ======================================  ======================================

9.4 Scan Test
-------------

When ``test_mode`` is high, ``rst_n`` reaches the ``clk`` flip-flops directly
without the synchronizer, and a BIST run does not hold the functional logic
in reset, so that the scan test controls the reset. ``test_mode`` is held low
in functional operation and during BIST.

10 Test Access and Memory BIST
==============================

The test access port follows IEEE 1149.1 and runs on ``tck`` alone. It has
the standard 16-state controller, a 4-bit instruction register and five data
registers, and it starts and reads the memory BIST. The BIST controller runs
on ``clk`` and tests all sixteen macros at speed through their BIST ports
with a March C- test. The TAP has no boundary-scan register.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo``
changes on the falling edge and is low in every state other than Shift-IR
and Shift-DR. Registers shift least significant bit first.

10.1 Instructions
-----------------

Capture-IR loads 4'b0101 into the instruction register. The instruction
takes effect on the falling edge of ``tck`` in Update-IR, and IDCODE is
selected in Test-Logic-Reset. The instructions are listed in the following
table.

======  ==============  ==============  ======  ==================================
Code    Instruction     Register        Length  Update-DR
======  ==============  ==============  ======  ==================================
0x1     IDCODE          Device ID       32      None
0x2     BIST_CONTROL    BIST control    1       Sets the BIST request to bit 0
0x3     BIST_STATUS     BIST status     18      None
0x4     ERROR_STATUS    Error status    8       None
0xF     BYPASS          Bypass          1       None
Other   BYPASS          Bypass          1       None
======  ==============  ==============  ======  ==================================

10.2 Data Registers
-------------------

Every register is loaded in Capture-DR. Bits shifted into a read-only
register are discarded. The device ID register captures 0x17DEC001, and the
bypass register captures 0.

The BIST control register holds the request level, which is also what it
captures.

=====  ===========  =====================================================
Bit    Field        Meaning
=====  ===========  =====================================================
0      request      Request level, written in Update-DR (reset 0)
=====  ===========  =====================================================

The BIST status register captures the following fields.

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
0        running      A run is in progress
1        done         A run has completed since the last start or rst_n
17:2     fail         Fail bit of macro 15 to 0, read as 0 while done is 0
=======  ===========  ===================================================

The error status register captures the sticky error flags of the four
channels (sections 4 and 6).

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
3:0      sync_error   Bit c is the sync error flag of channel c
7:4      overrun      Bit c is the overrun flag of channel c
=======  ===========  ===================================================

The status and error bits are synchronized into ``tck`` by two
flip-flops, so a capture shows them two to three ``tck`` cycles late. The
status crosses as two bits, started and done. started is set by a start and
cleared by ``rst_n``. done is set when a run ends and cleared by the next
start. The fail bits take a run's result in the cycle in which done is set
and keep it until the next run ends. ``rst_n`` leaves done and the fail
bits, which have no reset. A capture reads running while started is set
and done is clear, and done while both are set, and it takes the fail bits
only while both are set. The end of a run, a start after a completed run
and ``rst_n`` each change one bit, so a capture near one of them reads the
status from before it or from after it, and from the first start to the
next ``rst_n`` it reads exactly one of running and done. A start after
``rst_n`` can change both bits, at the third or fourth rising edge of
``clk`` after the Update-DR that wrote the request (section 10.4), but no
BIST_STATUS capture comes sooner than seven ``tck`` cycles after that
Update-DR, since an instruction scan lies between.

In releases 1.0 and 1.1 running and done cross apart and change in the
same cycle at the start and the end of a run, so a capture in that window
can read both or neither. The fail bits clear at a start, and ``rst_n``
clears them while the synchronized done can still be set, so a capture in
the three ``tck`` cycles after ``rst_n`` can read done with the fail bits
clear.

10.3 Macro Numbering
--------------------

The fail bits and the BIST groups use the macro numbers in the following
table. Macros 0 to 7 form the south group and 8 to 15 the north group.

=======  ===================================  =======  =======
Macro    Memory                               Size     Group
=======  ===================================  =======  =======
0, 1     Buffers (0, 0) and (0, 1)            256x48   South
2, 3     Buffers (1, 0) and (1, 1)            256x48   South
4, 5     Extrinsic stores 0 and 1             256x48   South
6, 7     Window banks 0 and 1                 256x64   South
8, 9     Buffers (2, 0) and (2, 1)            256x48   North
10, 11   Buffers (3, 0) and (3, 1)            256x48   North
12, 13   Extrinsic stores 2 and 3             256x48   North
14, 15   Window banks 2 and 3                 256x64   North
=======  ===================================  =======  =======

10.4 BIST Run
-------------

A run is started by writing 1 to the BIST control register while it holds
0. The request level crosses into ``clk`` through two flip-flops, and a run
starts on its rising edge. The run tests the south group and then the north
group, because all sixteen macros at once would exceed the power that the
grid is sized for. Each group receives the March C- elements in the
following table, one operation per cycle, with every data word all zeros or
all ones.

=======  =========  ===========  ==========
Element  Addresses  Operations   Cycles
=======  =========  ===========  ==========
0        0 to 255   w0           256
1        0 to 255   r0, w1       512
2        0 to 255   r1, w0       512
3        255 to 0   r0, w1       512
4        255 to 0   r1, w0       512
5        0 to 255   r0           256
=======  =========  ===========  ==========

A read is compared on the macro's capture register two cycles after the
read request, over 48 or 64 bits as the macro has. Any mismatch sets the
macro's fail bit. The sequence of a run is given in the following table,
with cycle 0 as the first cycle in which the run is active. Because
``A_MEN`` and ``A_BIST_MEN`` are low for at least one cycle before and after
every change of ``A_BIST_EN``, the macro's mode-change rule is met.

============  =======================================================
Cycle         Event
============  =======================================================
0             Functional logic held in reset, every ``A_MEN`` low
2             ``A_BIST_EN`` rises on all sixteen macros
4 to 2563     South group March C- (2,560 operations)
2564 to 5123  North group March C- (2,560 operations)
5124          ``A_BIST_MEN`` low on all macros
5126          ``A_BIST_EN`` falls
5128          Run ends, done set, functional logic released
============  =======================================================

A run lasts 5,128 cycles (37.4 us at 137 MHz). Cycle 0 begins at the third
or fourth rising edge of ``clk`` after the falling edge of ``tck`` in the
Update-DR that wrote the request. The fail bits are final when done is set.
done is held until the next start and the fail bits until the next run
ends, and after ``rst_n`` both read as clear (section 10.2). The effect of a
run on traffic is given in section 8.1.

A rising edge of the request is ignored unless cycle 0 of the new run would
come after cycle 5,128 of the run in progress. A second run needs the
request to be written to 0 and then to 1 again. Cycle 0 begins at the sixth
rising edge of ``clk`` that finds ``rst_n`` high at the earliest. A request
that is already high when ``rst_n`` is released, or whose rising edge would
start a run earlier, starts none. A new run then needs the same 0 and 1
writes.

A ``rst_n`` during a run removes ``A_BIST_EN`` and ``A_BIST_MEN`` in the
same cycle, so the mode-change rule of the macros is not met and the
contents of the group under test are undefined afterwards. The macros of a
group that has finished keep the zeros of the last March element, because
their ``A_BIST_MEN`` is already low.
