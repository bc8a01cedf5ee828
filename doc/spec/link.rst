PIM link
--------

The PIM sends its echo samples over eight LVDS lanes at 400 Mb/s each, beside a
forwarded 200 MHz clock. Every lane carries its own stream of 128-bit frames, one
frame every 320 ns (32 ``link_clk`` cycles of four bits from the IDDRX2F). The
frame format and the lock rule follow the fixed-frame link described in
*Development of Data Processing Algorithms for the Upgraded LHCb Vertex Locator*
(Nonnenmacher), sections 4.1 and 5.1. The scrambler polynomial is the one given in
*Emerging Technologies and Development Methodologies for High-Throughput Data
Acquisition Systems* (Perro), section 6.2.1. The Python model in ``model/link.py``
is the reference for every bit described here.

Frame format
~~~~~~~~~~~~

Frame bits are numbered 127 to 0, and bit 127 is sent first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 127:124
     - header, ``0101`` for a data frame and ``0110`` for an idle frame
   * - 123:120
     - parity bits P0 to P3 of packets 0 to 3 (bit 123 is P0)
   * - 119:90
     - packet 0, sent first
   * - 89:60
     - packet 1
   * - 59:30
     - packet 2
   * - 29:0
     - packet 3

Each 30-bit packet carries two samples. Bit 29 is sent first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 29
     - ``line_start``
   * - 28
     - ``band``, 1 for the high band and 0 for the low band
   * - 27:14
     - sample A, 14-bit two's complement
   * - 13:0
     - sample B, 14-bit two's complement

An idle frame carries a plaintext payload of all zeros and the parity field
``0000``. Its payload is still scrambled, so idle frames keep the line toggling and
keep the descrambler filled. Between windows the PIM sends idle frames.

Parity
~~~~~~

P\ :sub:`i` is the exclusive OR of the 30 plaintext bits of packet *i*, so the packet
and its parity bit together hold an even number of ones. The header and the parity
field are sent in the clear and never pass through the scrambler.

The receiver keeps the samples of a packet with bad parity as received. A parity
error marks the window that contains it, and the line header then carries the
parity flag of that band (see the interface document).

Scrambler
~~~~~~~~~

The 120 payload bits of every frame are scrambled with the multiplicative
(self-synchronising) scrambler 1 + x\ :sup:`39` + x\ :sup:`58`, in transmission
order:

.. code-block:: text

   scrambled[n]   = data[n] ^ scrambled[n-39] ^ scrambled[n-58]
   descrambled[n] = line[n] ^ line[n-39] ^ line[n-58]

The scrambler runs continuously over the payload bits of successive frames of one
lane. Header and parity bits are skipped and are not shifted into the scrambler.
Each lane has its own scrambler. The transmitter's state at power-up is arbitrary,
and the model starts it at all ones.

Because the descrambler holds only the last 58 line bits, it gives correct output
58 bits after it starts or after a slip, whatever its earlier state. A single line
bit error is multiplied into three plaintext errors, at bits *n*, *n* + 39 and
*n* + 58. The parity catches each packet that receives an odd number of them.

Lock and loss
~~~~~~~~~~~~~

Each lane receiver searches all 128 bit offsets at once. It keeps one candidate
flag per offset and checks the four header bits of each offset once per frame
time. A search round starts with every flag set. A header that is neither ``0101``
nor ``0110`` clears the flag of its offset for the rest of the round. When every
flag is clear, a new round starts at once with every flag set.

A lane locks on the offset whose 23rd check in the round passes. The frame that
carries that 23rd header is the first frame after lock. Its payload fills the
descrambler, and it is discarded. Frames are delivered from the next one on.

A locked lane checks the header of every frame. It loses lock when 5 of the last
64 frames, the current one included, had a bad header. The search then restarts
at the next bit. A frame with a bad header that does not cause the loss is
delivered like a data frame and counted in the lane's header error count.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Relock step
     - Frames
     - Time
   * - loss after consecutive bad headers
     - 5
     - 1.6 µs
   * - new round to the 23rd good header
     - 23
     - 7.36 µs
   * - discarded first frame
     - 1
     - 0.32 µs
   * - total
     - 29
     - 9.28 µs

A lane that keeps its delay tap therefore relocks well inside the 50 µs of the
specification. After a loss of the link clock, the restart of the edge clock
divider and the link reset add about 1 µs.

Lane mapping
~~~~~~~~~~~~

A frame group is the eight frames, one per lane, that the PIM starts together. A
group carries 64 consecutive samples. Lane *k*, packet *j* carries sample
8\ *k* + 2\ *j* as sample A and sample 8\ *k* + 2\ *j* + 1 as sample B.

.. list-table::
   :header-rows: 1

   * - Lane
     - Packet 0
     - Packet 1
     - Packet 2
     - Packet 3
   * - 0
     - 0, 1
     - 2, 3
     - 4, 5
     - 6, 7
   * - *k*
     - 8\ *k*, 8\ *k* + 1
     - 8\ *k* + 2, 8\ *k* + 3
     - 8\ *k* + 4, 8\ *k* + 5
     - 8\ *k* + 6, 8\ *k* + 7
   * - 7
     - 56, 57
     - 58, 59
     - 60, 61
     - 62, 63

The PIM sets ``line_start`` only in packet 0 of lane 0 of a window's first group,
and sets ``band`` to the window's band in every packet.

Frame groups
~~~~~~~~~~~~

The lanes are aligned by small per-lane FIFOs. A frame of lane 0 is grouped with
the frame of every other lane that starts within half a frame (64 bit times) of it.
The 1.5 ns pair skew of the specification is 0.6 of a bit time, so the frames of
one group always start within two bits of each other after the delay taps. A group
exists only when all eight lanes are locked and have delivered their frame. A
frame time in which any lane has no frame is a gap.

Window rule and abort
~~~~~~~~~~~~~~~~~~~~~

A window starts at a group in which lane 0 carries a data frame (``0101``) whose
packet 0 has ``line_start`` set and good parity. The window's band is the band bit
of that packet. The ``line_start`` and ``band`` bits of every other packet are
ignored. A window is exactly 32 groups (2,048 samples). At least one idle group
must come before a window starts. The firing sequence always leaves at least 7 µs
of idle frames between two windows, so only a PIM that holds a window by that much
can send two windows back to back. The image then loses the second window. It gets
no descriptor, and its record is discarded as a stale record when the next window of
its band starts. The held window is read later than usual, so the next window of its
band can find its buffer busy and be dropped as well. Every other line is processed
as usual.

A window ends early, with an abort descriptor, when a gap (a lane out of lock) or an
idle frame on any lane comes before its 32nd group. The reader then delivers the
remaining beats of the window as zeros with ``abort`` on the last beat. The line is
dropped at the line memory and counted, and the buffer is freed for the next
window of its band. A window that starts while the buffer of its band is still
being read is dropped and counted (see the record matching rules).

The PIM starts a window's first group 1.0 µs (assumed) after the end of the FIRE
command that asked for it.

The writer tells processing about each window with a start or drop descriptor and
then an end or abort descriptor, through a crossing of four entries. A start waits
at the head of the crossing while the reader of its band is busy. Outside a link
reset that never happens, because a window only starts once its band's reader has
finished. After a link reset, a start can wait until the reader has zero-filled the
window from before the reset, and the crossing can then fill. An end or abort that
finds the crossing full waits in the register in front of it until there is room,
so that no reader is left waiting for the end of its window. A window whose start
finds no room in the crossing is neither started nor counted.

Delay training and the retraining rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a DELAYF in front of its IDDRX2F to absorb the pair skew. Training
sweeps the tap from 0 to 124 in steps of 4 (32 settings). At each setting it
dwells for 32 frame times (10.24 µs) and counts a setting as good when the lane's receiver
is locked at the end of the dwell and saw no header miss and no parity error during
it. The trained tap is the centre of the widest run of good settings. A sweep
takes about 330 µs. A sweep that finds no good setting returns to the stored tap.
``LANE_STATUS`` has no flag for it. The lane then shows its stored tap and is not
training, and like a lane that has lost its lock it shows locked only once it
relocks at that tap.

The trained tap of every lane is stored in a ``ctrl_clk`` register that only the
power-on reset clears. After every link reset the stored tap is loaded back into
the DELAYF, so a relock never waits for training. Training runs once at start-up
for each lane that shows data, and again when you write the lane's bit to
``TRAIN``.

Training reruns by itself only after a lane has failed to relock with its stored
tap for 1 ms. The 1 ms (100,000 ``link_clk`` cycles) is counted only while the link
clock runs and that lane's data toggles, which means a transition within the last
511 ``link_clk`` cycles. The count holds while either of them stops and restarts
from zero on lock, on a load and on a sweep. If the lane's data stops during a
sweep, the sweep is aborted and the stored tap is restored. If the link clock stops,
the link reset that follows its return ends the sweep and reloads the stored tap.

A lane reads out of lock from the start of its sweep until it has locked again at
its trained tap. ``LANE_STATUS`` [8], ``STATUS`` [7:0], ``LED[1]`` and the ``lane lock
lost`` cause follow this lock, so training while firing stops firing with that cause,
and a resume is refused until the lane has relocked. The start-up sweep keeps the
cause active from power-on, so it is part of the power-on stop and ``STOP_NUMBER``
reads 0 after it. You therefore retrain lanes while firing is stopped.

Link clock monitor
~~~~~~~~~~~~~~~~~~

A flop in the link domain toggles every eight ``link_clk`` cycles (every 80 ns). Its
output crosses into ``ctrl_clk`` through a two-flop synchroniser, and the control
domain declares the link clock lost after 50 ``ctrl_clk`` cycles (1 µs) without a
change. About twelve changes are expected in that time at any PIM clock offset
within 200 ppm, so a healthy link never trips the monitor. A lost link clock stops
firing with the ``link clock lost`` cause and makes register accesses to the link
domain complete with status 4. The link domain is reset when the clock returns.
