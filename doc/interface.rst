=====================
Cocoon-RTS Interface
=====================

Cocoon-RTS synthesizes radar target and clutter echoes. It receives a stream
of 12-bit I/Q samples at 10.9375 MS/s over four deserializer lanes, delays
each sample by a programmed range delay, convolves the delayed stream over
8 range bins for each convolution engine with a fading profile, rotates the
result for Doppler and sends one echo sample every 8 core cycles on a
three-pin transmit lane. Registers and coefficients are loaded over a serial
register ring.

The design is built as two parts that differ only in the engine count
``NUM_ENGINES``. They are listed below.

================  ===============  ====  =================  ===========
Part              ``NUM_ENGINES``  Bins  Coefficient banks  ID register
================  ===============  ====  =================  ===========
``cocoon_rts``    4                32    0 to 3             0xC0C00401
``cocoon_rts40``  5                40    0 to 4             0xC0C00501
================  ===============  ====  =================  ===========

Everything in this document holds for both parts. Where a value depends on
the engine count, it is given for each part or in terms of
``NUM_ENGINES``.


1 Ports
=======

1.1 Signal ports
----------------

Every signal port passes through a pad cell of the PDK's I/O library. The
signal ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 50

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock, 87.5 MHz (11.4286 ns)
   * - ``rx0_clk`` .. ``rx3_clk``
     - in
     - Lane clocks, 10.9375 MHz, one per lane
   * - ``rx0_data[2:0]`` .. ``rx3_data[2:0]``
     - in
     - Lane data, double data rate on the lane clock
   * - ``tx_clk``
     - out
     - Forwarded core clock (TXCLK)
   * - ``tx_data[2:0]``
     - out
     - Transmit words, single data rate on ``tx_clk``
   * - ``tx_frame``
     - out
     - High during the first word of each output sample
   * - ``ring_clk``
     - in
     - Register ring clock (RCLK), 25 MHz
   * - ``ring_in``, ``ring_load``
     - in
     - Ring data and frame load
   * - ``ring_out``
     - out
     - Ring data to the next device or the host
   * - ``trigger``
     - in
     - Profile step request, asynchronous
   * - ``rst_n``
     - in
     - Chip reset, asynchronous, active low
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls, held low in functional operation
   * - ``scan_in[3:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - Scan chain outputs, held low while ``test_mode`` is low

The lane clocks are derived from the same board reference as ``core_clk``, so
their average frequency is exactly one eighth of the core clock. Their phase
is arbitrary and wanders slowly. The lane clocks and ``ring_clk`` are
asynchronous to the core clock and to each other.

1.2 Pin timing
--------------

Every input is driven from the board with a 1.0 ns transition, and every
output drives a 10 pF board load. Pin timing in functional operation is given
below, with each figure counted from the named clock edge at the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Ports
     - Reference
     - Timing
   * - ``rxN_data[2:0]``
     - each edge of ``rxN_clk``
     - Data change 3.0 ns at the earliest and 20.5 ns at the latest after
       the edge. They are captured by the opposite edge.
   * - ``tx_data[2:0]``, ``tx_frame``
     - rising edge of ``tx_clk``
     - The board captures on the rising edge after the launch with 5.1 ns
       setup and 0.8 ns hold.
   * - ``ring_in``, ``ring_load``
     - rising edge of ``ring_clk``
     - Change 0 to 18 ns after an edge and are sampled at the next edge.
   * - ``ring_out``
     - rising edge of ``ring_clk``
     - Changes 0 to 20 ns after an edge. The host samples it at the next
       edge.
   * - ``trigger``
     - none
     - High for at least 25 ns and low for at least 25 ns.
   * - ``rst_n``
     - none
     - Low for at least 200 ns with every clock running. Its release
       follows the board rule of section 3.9.


2 Formats
=========

2.1 Sample
----------

A sample is 24 bits, ``sample[23:12]`` = I and ``sample[11:0]`` = Q, each a
12-bit two's complement number. Input samples, output samples and stored
capture samples all use this format.

2.2 Lane words
--------------

Each lane carries 6 bits of every sample as one lane word per lane clock
cycle. The lanes split a sample as follows.

=====  ===============
Lane   Lane word
=====  ===============
0      ``sample[23:18]``
1      ``sample[17:12]``
2      ``sample[11:6]``
3      ``sample[5:0]``
=====  ===============

A lane word is sent as two 3-bit half-words. The first half-word,
``word[5:3]``, is launched after a rising edge of the lane clock and captured
by the following falling edge. The second half-word, ``word[2:0]``, is
launched after the falling edge and captured by the next rising edge.
``rxN_data[2]`` carries the most significant bit of each half-word.

2.3 Transmit words
------------------

Each output sample leaves as 8 words of 3 bits on 8 consecutive rising edges
of ``tx_clk``, most significant word first. Word k (k = 0 .. 7) is
``sample[23-3k -: 3]``, and ``tx_frame`` is 1 during word 0 only. A new
output sample starts every 8 core cycles, so ``tx_frame`` is 1 in exactly one
cycle of every 8 while the datapath is out of reset, also while the echo is
stopped (the words are then zero).

``tx_data`` and ``tx_frame`` are 0 while ``rst_n`` is low and until the
first frame. After the chip reset ``tx_frame`` stays low until the link has
handed over its first sample (section 3.7). The first two frames then carry
zero, and the third carries output sample 0 of section 7. The first output
slot is a full 8 cycles.


3 Link
======

3.1 Training
------------

A multiframe is 32 lane words, 256 core cycles. During training the source
sends the marker word as word 0 of every multiframe and the training word as
words 1 to 31, then it changes to data at a multiframe boundary. The
multiframe boundaries continue in data, although nothing marks them. The
link constants are listed below.

=============================  ======================================
Constant                       Value
=============================  ======================================
Training word TRAIN            ``6'b101100``
Marker word MARK               ``6'b010011``
Multiframe                     32 words, 256 core cycles
Release window                 d = 3 to 42 core cycles
``rst_n`` window               5 ns to 9 ns
E0                             16
Default release offset R       E0 + 38 = 54
=============================  ======================================

The ``rst_n`` window is counted at the pins from the core clock edge at
which the source launches a multiframe. Every later multiframe launch then
falls on the core clock edge that starts the cycle with F = 254.

3.2 Lane receiver
-----------------

Each lane receiver captures the two half-words of every lane clock cycle and
moves through the states below.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - State
     - Action
     - Left when
   * - SEARCH
     - Tries both half-word alignments. Four consecutive TRAIN words in one
       alignment fix that alignment.
     - alignment fixed, to MARK_WAIT
   * - MARK_WAIT
     - Accepts TRAIN words until MARK arrives. Any other word returns to
       SEARCH.
     - MARK received, to ALIGNED
   * - ALIGNED
     - Counts words modulo 32 from MARK (MARK is word 0) and writes every
       word into the elastic buffer as 7 bits
       ``{multiframe_start, word[5:0]}``, with ``multiframe_start`` = 1 for
       word 0.
     - lane retrain or ``rst_n`` only

STATUS.LANE_ALIGNED[N] is 1 while lane N is in ALIGNED.

3.3 Elastic buffer
------------------

Each lane has an elastic buffer of 8 entries of 7 bits. The lane side writes
one entry per lane clock cycle through a 4-bit Gray write pointer and never
stalls. The core side reads through a 4-bit Gray read pointer. Each pointer
reaches the other side through a two-flop synchronizer.

Errors are detected on both sides:

* A write while the lane side sees the buffer full (write pointer minus
  synchronized read pointer equal to 8) sets a sticky overflow flag, which is
  reported as BUFFER_ERROR of that lane.
* A core-side occupancy of 9 or more (synchronized write pointer minus read
  pointer), or a read from an empty buffer, is also a BUFFER_ERROR, and ends
  the lock if the link is locked. The occupancy error is an event of the
  cycle in which the occupancy reaches 9, once for each excursion. An
  excursion that is already under way when the link locks is not reported
  again and does not end that lock. This happens after a read from an empty
  buffer, when the unlocked link reads on past the write pointer and the
  next marker is held 8 entries later.

With every marker in the window (section 3.5) and the pin timing of
sections 1.2 and 3.9, no BUFFER_ERROR occurs, also while the link hunts.
The exception is a write of RELEASE_OFFSET while locked (section 10).

A lane whose buffer has overflowed must be retrained (section 3.8) before
the link is locked and used again. Without the retrain the link gives no
assurance that a new lock carries correct samples.

3.4 Frame counter and marker positions
--------------------------------------

The core frame counter F is 8 bits and runs freely. F is 0 in the first core
cycle after the core reset synchronizer releases. It is never restarted by a
lane retrain or by the datapath reset, so it keeps the phase of the source's
multiframe from ``rst_n`` on.

The marker position P of lane N is the value of F in the core cycle in which
a word of lane N with ``multiframe_start`` = 1 first becomes visible to the
core, which is the cycle in which the synchronized write pointer first
includes it. P is updated for every such word and can be read in
MARKER_POSITION.

3.5 Release window
------------------

The release offset R is held in RELEASE_OFFSET. A marker with position P is
in the window when d = (R - P) mod 256 lies between 3 and 42 inclusive. The
lower limit covers the read path. The upper limit keeps the held marker and
the words behind it inside the buffer while the read pointer reaches the
lane side late through its synchronizer.

While the link is not locked, a marker that reaches the head of its buffer
out of the window sets STATUS.LATE_MARKER of its lane. It is read and
discarded and takes no part in the release. A held marker whose release
cycle has passed without a lock is discarded without an error. While the
link is locked, markers are judged only by the locked checks of section 3.6,
and LATE_MARKER is never set.

3.6 Lock and loss of lock
-------------------------

While the link is not locked, each aligned lane discards words until an
in-window marker is at the head of its buffer, and holds it there. At the
cycle with F = R, the link locks if all four lanes hold an in-window marker.
Otherwise it stays unlocked and tries again at the next multiframe.

Once locked, all four lanes are read together at F = R and then every 8 core
cycles (F = R, R + 8, R + 16, and so on). Each read is checked:

* At F = R every word read must have ``multiframe_start`` = 1, and at every
  other read it must be 0.
* No lane may have a buffer error.

A failed check sets STATUS.LOSS_OF_LOCK, ends the lock, and all lanes hunt
for markers again. A lane retrain also ends the lock, but it does not set
LOSS_OF_LOCK. STATUS.LINK_LOCKED is 1 while the link is locked.

3.7 Sample stream
-----------------

The link hands the datapath one sample every 8 core cycles at all times,
whether the link is locked or not. The sample is taken at a fixed phase of F
that follows R. While the link is locked the sample is rebuilt from the four
words of one read (section 2.2). While any lane is masked by a retrain, or
the link is not locked, the sample is zero in all 24 bits.

The capture delay line stores every sample of the stream, zeros included, so
samples stored before a retrain still leave exactly RANGE_DELAY samples later
(section 7.1).

3.8 Lane retrain
----------------

Writing 1 to LANE_CONTROL.RETRAIN[N] retrains lane N alone. The steps are:

1. The core masks lane N in the deskew, which ends the lock, stops reading
   lane N and raises a reset request to the lane. The read pointer keeps
   its value.
2. While the synchronized request is high, the lane side holds its write
   pointer at 0 and its receiver in SEARCH, and returns an acknowledge.
   While the acknowledge is high the lane side takes the read pointer as 0.
3. When the core sees the acknowledge, it clears the read pointer to 0 and
   drops the request on the same clock edge.
4. The lane side leaves reset and drops the acknowledge. When the core sees
   the acknowledge low, it releases the read side at pointer 0.

The read pointer is cleared only after the acknowledge, because a lane that
is still writing could otherwise see the pointer move backwards and flag an
overflow that never happened. LANE_CONTROL.RETRAIN[N] reads 1 from the write
until step 4 ends. The lane then aligns on the training pattern, and the
link locks again at the next F = R at which all markers are in the window.
The other lanes keep running and stay aligned.

A retrain write and an out-of-window marker of the same lane can meet in one
core cycle while the link is not locked. Such a marker may set
STATUS.LATE_MARKER of the lane or not, because the order of the two is free.
The ring write crosses from RCLK, so the cycle in which the mask takes effect
cannot be placed from the pins.

3.9 Deterministic latency
-------------------------

The delay from the source to the transmit pins is the same after every
retrain, to the core cycle, whatever the lane phases and lane skew. This
rests on one board rule: ``rst_n`` is released at the pin inside the
``rst_n`` window of section 3.1. The source launches its multiframes at a
fixed phase of the board reference, so F keeps a known phase to them.

The lane delay d\ :sub:`N` is the time from that launch to the rising edge of
the lane clock that carries the first half of word 0 of lane N. It may take
any value from 0 to 31 core cycles, and need not be a whole number of cycles.
A lane whose first half-word is launched after the falling edge (an inverted
lane clock) is received in the other half-word alignment and delivers its
words 4 core cycles later. Those 4 cycles count as lane delay, so such a lane
must keep d\ :sub:`N` + 4 at 31 core cycles or less.
With zero lane delay the marker becomes visible at F = E0, and with lane
delay d\ :sub:`N`, taken with its wander at that moment, within one core
cycle of F = E0 + d\ :sub:`N`. Every marker therefore lies at
P = E0 .. E0 + 31, with one cycle of synchronizer uncertainty either side.
Every marker is then in the window for R = E0 + 35 to E0 + 41. The reset
value of RELEASE_OFFSET is the centre of that range, E0 + 38.

The pad-to-pad delay is measured from the core clock edge at which the source
launches a sample (the time at which that sample reaches the lane pins with
zero lane delay) to the rising edge of ``tx_clk`` at the pins that launches
word 0 of the output sample holding its echo (the board captures it on the
next one). For a single-bin profile at bin b and a delay D (section 7.1), the
echo of input sample s leaves in output sample s + D + b plus a fixed
pipeline. The pad-to-pad delay grows by one core cycle for every cycle added
to R, and by 8 core cycles for every sample added to D or b. It does not
depend on the lane delays. With the reset values of RELEASE_OFFSET and
RANGE_DELAY and a one-bin profile at bin 0, it is 115 core cycles in both
parts.


4 Register ring
===============

4.1 Frames
----------

A frame is 48 bits, shifted in on ``ring_in`` most significant bit first and
sampled on rising edges of ``ring_clk``. Its fields are listed below.

============  =========  ==============================================
Bits          Field      Meaning
============  =========  ==============================================
47            WRITE      1 for a write, 0 for a read
46:32         ADDRESS    32-bit word address (section 5)
31:0          DATA       Write data, ignored for a read
============  =========  ==============================================

The ring holds a 48-bit shift register ``sr``. At an edge with ``ring_load``
low, ``sr`` shifts by one bit, taking ``ring_in`` into bit 0, and
``ring_out`` shows ``sr[47]``. At an edge with ``ring_load`` high, the frame
just shifted in is copied into a holding register and handed to the core,
``sr`` is loaded with the response to the previous frame, and ``ring_in`` is
ignored. The response is then shifted out on ``ring_out`` while the next
frame is shifted in. A device in a daisy chain therefore delays the ring by
48 bits.

Edges with ``ring_load`` high must be at least 49 RCLK cycles apart (48
shifts and the load). The core completes every access well within that
spacing, and accesses are performed in frame order. While the ring clock
domain is in reset, ``sr`` holds zero, so ``ring_out`` is low, and
``ring_in`` and ``ring_load`` are ignored.

4.2 Responses
-------------

The response to frame k is loaded at the ``ring_load`` of frame k + 1. Its
fields are listed below.

============  ===========  ================================================
Bits          Field        Meaning
============  ===========  ================================================
47            ACK          The core completed the previous frame's access
46            REFUSED      A memory access forbidden by the run state
45            BAD_ADDRESS  No register or memory at the address
44            WRITE        Echo of the frame's WRITE bit
43:32         ADDRESS      Echo of ADDRESS[11:0]
31:0          READ_DATA    Read result, 0 for a write, a refused or a bad
                           access
============  ===========  ================================================

A refused or bad access changes nothing. The first response after ``rst_n``
is all zeros. A write to a read-only register is acknowledged without an
error and ignored.


5 Registers
===========

Registers are 32-bit words at the addresses below. Unused bits read 0, and
writes to them are ignored. Every address that is not listed returns
BAD_ADDRESS. This includes the coefficient addresses of the banks that do
not exist, from 0x1000 + 0x200 x ``NUM_ENGINES`` to 0x1FFF. They are 0x1800
to 0x1FFF (banks 4 to 7) in ``cocoon_rts`` and 0x1A00 to 0x1FFF (banks 5 to
7) in ``cocoon_rts40``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 8 10 32

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - 31:0
     - ID
     - RO
     - per part
     - ``{16'hC0C0, NUM_ENGINES[7:0], 8'h01}``, 0xC0C00401 in
       ``cocoon_rts`` and 0xC0C00501 in ``cocoon_rts40``
   * - 0x0001
     - CONTROL
     - 0
     - RUN
     - RW
     - 0
     - Echo runs while 1
   * -
     -
     - 1
     - DP_RESET
     - RW
     - 0
     - Datapath held in reset while 1
   * - 0x0002
     - STATUS
     - 3:0
     - LANE_ALIGNED
     - RO
     - 0
     - Lane N in ALIGNED (live)
   * -
     -
     - 4
     - LINK_LOCKED
     - RO
     - 0
     - Link locked (live)
   * -
     -
     - 11:8
     - LATE_MARKER
     - W1C
     - 0
     - Lane N saw a marker out of the window
   * -
     -
     - 12
     - LOSS_OF_LOCK
     - W1C
     - 0
     - A locked check failed
   * -
     -
     - 19:16
     - BUFFER_ERROR
     - W1C
     - 0
     - Lane N's elastic buffer overflowed, underflowed or was seen over-full
   * - 0x0003
     - LANE_CONTROL
     - 3:0
     - RETRAIN
     - RW1S
     - 0
     - Writing 1 starts lane N's retrain. Reads 1 until the handshake ends.
   * - 0x0004
     - RELEASE_OFFSET
     - 7:0
     - R
     - RW
     - 54
     - Release offset (section 3.5)
   * - 0x0005
     - MARKER_POSITION
     - 8N+7:8N
     - P
     - RO
     - 0
     - Marker position of lane N
   * - 0x0006
     - FRAME_COUNT
     - 7:0
     - F
     - RO
     - 0
     - Frame counter
   * - 0x0008
     - RANGE_DELAY
     - 11:0
     - DELAY
     - RW
     - 4
     - Range delay in samples. Values below 4 act as 4 and read back as
       written.
   * - 0x0009
     - OUTPUT_SHIFT
     - 4:0
     - SHIFT
     - RW
     - 0
     - Right shift k of the bin sum
   * - 0x000A
     - DOPPLER_STEP
     - 31:0
     - STEP
     - RW
     - 0
     - Phase step per output sample
   * - 0x000B
     - PROFILE_RANGE
     - 5:0
     - FIRST
     - RW
     - 0
     - First profile of the step sequence. From release 2.3 a write of
       this register also makes the next applied step give FIRST
       (section 8.2).
   * -
     -
     - 13:8
     - LAST
     - RW
     - 0
     - Last profile of the step sequence
   * - 0x000C
     - PROFILE
     - 5:0
     - PROFILE
     - RW
     - 0
     - Write: profile from the next boundary. Read: profile in use.
   * - 0x000D
     - TRIGGER_COUNT
     - 15:0
     - COUNT
     - RO
     - 0
     - Rising edges of ``trigger``, wraps at 2\ :sup:`16`
   * - 0x1000 + 0x200e + 8p + j
     - COEF e, p, j
     - 31:0
     - see below
     - RW
     - none
     - Coefficient of bank e (0 .. ``NUM_ENGINES`` - 1), profile p
       (0 .. 63), bin j (0 .. 7)
   * - 0x2000 + 2w + h
     - CAPTURE w, h
     - 31:0
     - see below
     - RW
     - none
     - Capture word w (0 .. 2047), bits [31:0] for h = 0, [63:32] for h = 1

STATUS bits marked W1C are cleared by writing 1 to them. An event in the
same cycle as its clear leaves the bit set, so no event is lost. A retrain
write to a lane whose RETRAIN bit already reads 1 is ignored.

A coefficient word holds ``hI = c[11:0]`` and ``hQ = c[23:12]`` as signed
mantissas, the shift ``s = c[27:24]`` unsigned, and 4 spare bits
``c[31:28]``, which are stored and read back. Bank e serves bins 8e to
8e + 7. The banks take addresses 0x1000 to 0x17FF in ``cocoon_rts`` and
0x1000 to 0x19FF in ``cocoon_rts40``, where bank 4 serves bins 32 to 39.

A capture word packs two samples: bits [23:0] hold location 2w and bits
[47:24] location 2w + 1. Sample n of the stream is stored at location
n mod 4096, counted from the last reset of the datapath (section 9). Bits
[63:48] are not used by the delay line. They are written as 0 whenever the
capture line stores location 2w + 1, and hold a ring-written value until
then.

Neither memory is cleared by any reset. The coefficient banks must be
written after power-up before the echo is run.


6 Memory access
===============

Ring accesses to the memories depend on CONTROL as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Access
     - Allowed while
     - Otherwise
   * - Coefficient read or write
     - RUN = 0 and DP_RESET = 0
     - REFUSED, nothing changes
   * - Capture write
     - RUN = 0 and DP_RESET = 0
     - REFUSED, nothing changes
   * - Capture read
     - DP_RESET = 0
     - REFUSED
   * - Coefficient address of a bank e at or above ``NUM_ENGINES``
     - never
     - BAD_ADDRESS, whatever RUN and DP_RESET are. Nothing changes.

The RUN and DP_RESET values that decide are those in CONTROL when the core
takes the access. A bank is accessed only after the engines have stopped
reading it, at the output-sample boundary that applies RUN = 0. The capture
memory is accessed in a spare cycle of each 8-cycle slot.

The capture line keeps writing the sample stream while RUN = 0. A ring write
to the capture memory therefore lasts until the capture line next writes
that location, and a delayed sample read from it in between is the written
value. A location that the capture line has not written since the last reset
still gives zero (section 7.1).


7 Datapath arithmetic
=====================

The datapath is bit-exact to the rules below. Arithmetic is on signed
integers of unbounded width unless a width is given, and ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity.

7.1 Capture delay
-----------------

Let x[n] be sample n of the stream of section 3.7, counted from the last
reset of the datapath. The delayed sample is

   x\ :sub:`d`\ [n] = x[n - D],  with D = max(RANGE_DELAY, 4)

and x\ :sub:`d`\ [n] = 0 in both I and Q when n - D is less than zero, that
is, when sample n - D has not been written since the last reset.

7.2 Convolver
-------------

The tap line holds tap[k] = x\ :sub:`d`\ [n - k] for
k = 0 .. 8·``NUM_ENGINES`` - 1 and is cleared to zero by the chip reset and
the datapath reset. Bin b = 8e + j is served by engine e with
the coefficient c = bank\ :sub:`e`\ [{p, j}], where p is the profile in use
for this output sample. With x = tap[b] split into xI and xQ,

   pI = xI·hI - xQ·hQ

   pQ = xI·hQ + xQ·hI

   A\ :sub:`I`\ (e) = Σ\ :sub:`j` (pI >>> s),  A\ :sub:`Q`\ (e) = Σ\ :sub:`j` (pQ >>> s)

   S = Σ\ :sub:`e` A(e) over e = 0 .. ``NUM_ENGINES`` - 1, for I and Q each

The products are exact and each is shifted by its own coefficient's s before
the sum, so every product is aligned to one accumulator exponent. This
follows the block scaling of "A Block Scaling FFT/IFFT Processor for WiMAX
Applications", section II.A.

7.3 Output shift
----------------

With k = OUTPUT_SHIFT, each of I and Q is

   T = S for k = 0, else T = (S + 2\ :sup:`k-1`) >>> k

saturated to 13 bits, [-4096, 4095].

No product exceeds 2\ :sup:`23` in magnitude, so \|S\| is at most
2\ :sup:`23` times the number of bins, 268,435,456 in ``cocoon_rts`` and
335,544,320 in ``cocoon_rts40``. The datapath holds S and 2S in full, so
no sum wraps before the shift. An OUTPUT_SHIFT of 17 keeps every sum of
either part inside 13 bits. The 13th bit of T is a guard bit, and the
output is saturated to 12 bits only after the rotation (section 7.4).

7.4 Doppler rotation
--------------------

A 32-bit phase accumulator φ gives the phase of each output sample. The
output sample uses φ, and then φ = (φ + DOPPLER_STEP) mod 2\ :sup:`32`. φ is
0 while RUN = 0 and after the chip reset or the datapath reset, so the first output sample after RUN
rises uses φ = 0.

The table angle is a = φ[31:22], 10 bits for one turn. The quarter table is
QT[r] = round(2047·sin(πr/512)) for r = 0 .. 256, with halves rounded away
from zero. With q = a[9:8] and r = a[7:0], sine and cosine are

=====  ===========
q      sin(a)
=====  ===========
0      QT[r]
1      QT[256 - r]
2      -QT[r]
3      -QT[256 - r]
=====  ===========

and cos(a) = sin((a + 256) mod 1024). The rotation is

   RI = TI·cos - TQ·sin

   RQ = TI·sin + TQ·cos

   Y = (R + 1024) >>> 11, saturated to 12 bits, [-2048, 2047]

for I and Q each. The output sample is y = {YI, YQ}.

7.5 Run control
---------------

While RUN = 0 the output sample is zero. RUN, RANGE_DELAY, OUTPUT_SHIFT,
DOPPLER_STEP and the profile take effect at an output-sample boundary, so
every output sample is computed with one consistent set of them. The RUN
that counts is the one applied at that boundary.


8 Profile sequencing
====================

The ``trigger`` pin passes through a two-flop synchronizer, and each rising
edge is one step request and increments TRIGGER_COUNT. At each output-sample
boundary the profile for the next output sample is chosen as follows:

1. If PROFILE was written since the last boundary, the written value is used.
   A step request in the same interval is dropped, although it was counted.
2. Else, if a step request is pending, the profile becomes FIRST when it
   equals LAST, and profile + 1 modulo 64 otherwise.
3. Else the profile is unchanged.

Several requests within one interval give one step. A step compares the
profile with LAST only, so a profile outside FIRST .. LAST steps up by one,
wrapping from 63 to 0, until it reaches LAST.
All banks, four in ``cocoon_rts`` and five in ``cocoon_rts40``, change to the
new profile on the same output sample and keep it for the whole sample.

Rule 2 differs between releases. The rule above is that of releases 1.0 to
2.2. Release 2.3 (``cocoon_rts40-eco``) adds the range-write rule of
section 8.2, so that a profile left outside a new range does not walk
through unrelated profiles after PROFILE_RANGE is written while running.

================  ======================  ==============================================
Release           Configuration           Step with a request pending
================  ======================  ==============================================
1.0, 1.1          ``cocoon_rts``          FIRST when profile = LAST, else profile + 1
2.0, 2.1, 2.2     ``cocoon_rts40``        FIRST when profile = LAST, else profile + 1
2.3               ``cocoon_rts40-eco``    FIRST when profile = LAST or after a
                                          PROFILE_RANGE write, else profile + 1
================  ======================  ==============================================

8.1 Coefficient copies
----------------------

From release 2.1, each bank of ``cocoon_rts40`` keeps a copy of the eight
coefficients of the profile it used last, and reads its memory only when
the applied profile differs from the copy's or the copy is invalid. Nothing
at the ports or in the registers shows whether a sample used the copy or the
memory, and every output sample equals that of release 2.0. The cases where
the copy meets another request are listed below with their outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - PROFILE write or trigger step while RUN = 1
     - All banks change to the new profile on the same output sample, as in
       section 8. They read it from memory in that sample and the next.
   * - Step that arrives while a copy is refilled
     - The step applies at the next boundary, as in section 8. No output
       sample mixes two profiles.
   * - Coefficient write between RUN = 0 and RUN = 1
     - The written coefficient is used from the first output sample after
       RUN = 1. The write marks that bank's copy invalid.
   * - Chip reset or datapath reset while a copy is refilled
     - The copy is marked invalid. The first output sample after the reset
       and RUN = 1 reads the memories, which keep their contents.
   * - RUN = 1 after RUN = 0, with no coefficient written between
     - A copy of the applied profile is used from the first output sample,
       with the coefficients in memory.
   * - Scan shift
     - The copies' contents are lost. The chip reset that must follow test
       marks them invalid.


8.2 Range-write rule
--------------------

In release 2.3 the profile sequencer holds one flag that is not readable.
It is set by every write of PROFILE_RANGE, also one that writes the values
already held. A boundary that applies a step or a PROFILE write clears it,
and so do the chip reset and the datapath reset. Rule 2 then reads: if a
step request is pending, the profile becomes FIRST when the flag is set or
the profile equals LAST, and profile + 1 modulo 64 otherwise. Rule 1 is
unchanged, so a PROFILE write still wins over a step and clears the flag.

The flag is updated once per core cycle in the priority below.

========  ==============================================================  ========
Priority  Condition in the cycle                                          Flag
========  ==============================================================  ========
1         datapath reset held (DP_RESET = 1, from the cycle after the     cleared
          write that sets it, and the first cycle after the chip reset)
2         PROFILE_RANGE write taking effect                               set
3         boundary that applies a step or a PROFILE write                 cleared
4         any other cycle, and a boundary with nothing to apply           kept
========  ==============================================================  ========

A boundary uses FIRST, LAST and the flag as they stood before its own
cycle. A PROFILE_RANGE write that takes effect in the boundary cycle counts
for the next interval, as trigger edges and PROFILE writes do, and its new
FIRST and LAST and the set flag serve the next step. The cases where the
rule meets other requests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome in release 2.3
   * - PROFILE_RANGE write while RUN = 1, then a trigger
     - The profile becomes FIRST at the boundary that applies the step,
       whether it was inside or outside the new range. Later steps follow
       rule 2 with a clear flag.
   * - Step request already pending when PROFILE_RANGE is written
     - The step is applied at a later boundary with the flag set and gives
       FIRST.
   * - Boundaries with no request between the write and the step
     - The flag is kept, and the first step gives FIRST.
   * - PROFILE write after the PROFILE_RANGE write
     - The written profile is applied and the flag is cleared. The next
       step counts from the written profile.
   * - Write of the same FIRST and LAST again
     - The flag is set. With profile 2 in the range 1 .. 3, the next step
       gives 1.
   * - FIRST = LAST
     - Every step gives FIRST.
   * - FIRST greater than LAST
     - The first step gives FIRST, the next ones FIRST + 1 up to 63, then
       0 up to LAST, then FIRST again.
   * - PROFILE_RANGE write while RUN = 0
     - Boundaries run whenever the link delivers samples, so steps are
       applied while the echo is stopped as well. The first step after the
       write gives FIRST, stopped or running.
   * - PROFILE_RANGE write while DP_RESET = 1
     - FIRST and LAST change and the flag stays clear. After the release,
       steps follow rule 2 with a clear flag until the next PROFILE_RANGE
       write.
   * - Datapath reset after a PROFILE_RANGE write
     - The flag is cleared, and the next step counts from the profile.
   * - PROFILE_RANGE write in the same cycle as a PROFILE or CONTROL write
     - Cannot happen. Loads of ring frames are at least 49 RCLK cycles
       apart (section 4.1), so two register writes never fall in the same
       interval of 8 core cycles.
   * - Trigger and PROFILE_RANGE write before one boundary
     - When both are taken before the boundary, the step gives the new
       FIRST. When the write is taken in the boundary cycle or later, the
       step is applied with the former FIRST, LAST and flag, and the next
       step gives the new FIRST. For a trigger edge within the
       synchronizer's uncertainty of the write, either outcome is free.

9 Resets
========

There are three resets. Each one and what it covers is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Started by
     - Effect
   * - Chip reset
     - ``rst_n`` low
     - Every clock domain is reset, with asynchronous assertion and a
       release two clock edges after ``rst_n`` rises, in each domain on its
       own clock. All registers take their reset values, F restarts, the
       lanes return to SEARCH and the link unlocks. Memories keep their
       contents.
   * - Lane retrain
     - LANE_CONTROL.RETRAIN[N]
     - Both sides of lane N's elastic buffer and the lane receiver, by the
       handshake of section 3.8. F, the other lanes, the registers and the
       datapath keep running.
   * - Datapath reset
     - CONTROL.DP_RESET = 1
     - Capture line, tap line, engines, bin sum, Doppler rotator and
       transmit lane, synchronously, for as long as DP_RESET is 1. The
       link, the profile sequencer and the registers keep running. In
       release 2.3 it also holds the range-write flag clear (section 8.2).

While the datapath reset is held, ``tx_data`` and ``tx_frame`` are 0 and the
memory accesses are refused. After its release the sample count n restarts
at 0, so the delay line gives zeros for the first D samples, the tap line is
zero, and φ is 0. ``tx_frame`` resumes at its former phase, because the
sample stream from the link keeps its phase, with three or four zero frames
ahead of output sample 0 (section 7). Which of the two is free.

No interface accepts a transfer while the logic behind it is in reset. An
access in the first cycle after a reset ends is served normally.


10 Requests that meet
=====================

Where two requests meet on one address or resource, the outcome, or the fact
that the order is free, is given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Ring access to a coefficient bank while RUN = 1
     - REFUSED. The bank and the echo are unchanged.
   * - Ring access to the coefficient address of a bank at or above
       ``NUM_ENGINES`` (0x1A00 to 0x1FFF in ``cocoon_rts40``) while RUN = 1
       or DP_RESET = 1
     - BAD_ADDRESS, not REFUSED. The address decides before the run state,
       and nothing changes.
   * - Ring read of the capture memory while RUN = 1
     - Served in the spare cycle of a slot, after that slot's sample write,
       so the word read holds every sample stored up to that slot.
   * - Ring write of the capture memory while RUN = 1
     - REFUSED, nothing changes.
   * - Coefficient access in the frame after a write of RUN = 0
     - Allowed. The access waits for the boundary that applies RUN = 0 and
       completes before the next ``ring_load``.
   * - Back-to-back ring frames at the minimum spacing
     - Each access completes before the next load and is performed in
       frame order. A read after a write to the same address returns the
       written value.
   * - Profile step near an output-sample boundary
     - A request that is synchronized by the boundary applies at that
       boundary, else at the next. For an edge within the synchronizer's
       uncertainty of a boundary, either of the two output samples is free
       to be the first with the new profile. All banks change together.
   * - Trigger and PROFILE write before one boundary
     - The written profile wins. The trigger is counted in TRIGGER_COUNT
       and its step is dropped.
   * - Lane retrain against a deskew read
     - If the mask and a read fall in one cycle, that read's sample is free
       to be the rebuilt sample or zero. Every later sample is zero until
       the link locks again.
   * - Write of RANGE_DELAY, OUTPUT_SHIFT or DOPPLER_STEP while RUN = 1
     - The new value applies from an output-sample boundary after the
       write. Which of two consecutive output samples is the first with it
       is free, and no output sample mixes old and new values. A new
       DOPPLER_STEP first changes the phase of the output sample after the
       first one that applies it.
   * - Write of RUN
     - Applies at the next output-sample boundary. Writing 0 makes the
       output zero from there and clears φ. Writing 1 starts the echo with
       φ = 0.
   * - Write of DP_RESET = 1 while running
     - The datapath enters reset in the next core cycle. The output sample in flight is
       lost and ``tx_data`` and ``tx_frame`` go to 0.
   * - Write of RELEASE_OFFSET while locked
     - The new R is used at once. A change of less than 8 either way
       (modulo 256) is free to keep the lock, with the reads moved to the
       new R, or to fail a locked check. Any other different value fails a
       locked check within 256 core cycles. A failed check sets
       LOSS_OF_LOCK, and the link then locks at the new R if every marker
       is in its window. A change of R[2:0] moves the phase of the sample
       stream, so one interval between samples differs from 8 cycles and
       the output samples next to it are not defined. A lane whose marker
       lies at d = 3 to 10 or d = 35 to 42 (section 3.5) for the old R can
       then report BUFFER_ERROR, and must then be retrained (section 3.8).
       Write R before RUN is set.
   * - Write of PROFILE_RANGE
     - Used at the next step. The profile in use is not changed. In release
       2.3 the next step gives FIRST (section 8.2).
   * - Write to a read-only register or bit
     - Ignored, with ACK = 1, REFUSED = 0 and BAD_ADDRESS = 0.
   * - W1C clear and a new event in one cycle
     - The bit stays set.
   * - Retrain write while the lane's retrain is running
     - Ignored.

The first output sample that uses a write of RUN, RANGE_DELAY, OUTPUT_SHIFT,
PROFILE or PROFILE_RANGE has its word 0 at the transmit pins 29 to 44 core
cycles after the ``ring_clk`` edge that loads the write, counted to the
launching edge of section 3.9. For PROFILE_RANGE this holds when a step
request is pending at the boundary that uses the new range.


11 Speed Grades
===============

The five-engine part is made in two speed grades with the same pins, pads,
registers, modes and function. Release 3.0 (``cocoon_rts40-100``) runs the
core at 100 MHz, and everything counted in core cycles above holds for it
unchanged: one output sample every 8 core cycles, 32 cycles from the capture
read to the transmit pins, 115 cycles pad to pad with the reset values of
RELEASE_OFFSET and RANGE_DELAY, and the same retrain behaviour. Its range
rule is the released one of section 8 (release 2.3's rule of section 8.2 is
not part of it). The figures that follow from the clock are listed below.

==================================  ======================  ======================
Figure                              87.5 MHz (2.0 to 2.3)   100 MHz (3.0)
==================================  ======================  ======================
Core clock period                   11.4286 ns              10.0 ns
Lane clocks                         10.9375 MHz             12.5 MHz
Sample rate, in and out             10.9375 MS/s            12.5 MS/s
Range bin (one sample)              91.43 ns, 13.71 m       80.0 ns, 12.00 m
Longest capture delay (4,095)       374.4 us                327.6 us
Doppler frequency per DOPPLER_STEP  2.5466 mHz              2.9104 mHz
Pad-to-pad delay (115 cycles)       1.314 us                1.150 us
==================================  ======================  ======================

The range bin is c·T/2 for one sample period T. The Doppler frequency of a
step is DOPPLER_STEP · f\ :sub:`s` / 2\ :sup:`32`, with f\ :sub:`s` the sample
rate, since the phase advances once per output sample.

Pin timing in nanoseconds is the same in both grades (section 1.2), and so
is the ``rst_n`` window of 5 ns to 9 ns (section 3.1). At 100 MHz the release
must still be taken on the core clock edge after the multiframe launch, so
the window leaves 1.0 ns before that edge (2.43 ns at 87.5 MHz), and the
grade is timed for it at both corners. The register ring clock stays at
25 MHz.
