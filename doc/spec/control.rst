Firing, records and safety
--------------------------

The control block runs on ``ctrl_clk`` (50 MHz, 20 ns per cycle). It fires the PIM
from the motor encoder, sends each firing as a command on the CMD pair, tells the
processing domain what every firing was through a firing record, and stops firing
when a safety condition fails. The event model in ``model/records.py`` and the
command coding in ``model/commands.py`` are the reference for the rules below.

Firing sequence
~~~~~~~~~~~~~~~

A 32-bit time counter (``ctrl_time``) counts ``ctrl_clk`` cycles from power-on and
is cleared by nothing else. The encoder gives a line tick on each rising edge of
``ENC_LINE``, 512 per revolution, and ``ENC_INDEX`` is high during tick 0 of a
revolution. The line number is the count of ticks since the last index tick, modulo
512, and the index tick is line 0. The 16-bit revolution number increments at each
index tick and is 0 after power-on and after a ``ctrl_clk`` reset, so the first index
tick after either starts revolution 1. After
power-on and after a ``ctrl_clk`` reset no line is fired until the first index tick
has given the line number again.

A tick is accepted when at least 1,850 cycles have passed since the last accepted
tick, or when it is the first tick after a reset. An earlier tick is skipped and
counted in ``TICKS_SKIPPED``, but it still advances the line number, so the line is
lost and later lines keep their numbers. On an accepted tick, while firing is
enabled, the sequencer reads the line's entry in the 512-entry firing table,
latches the active code and weight banks, requests the low-band FIRE two cycles
after the tick, once the table entry is read, and requests the high-band FIRE
977 cycles after the tick.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Cycles
     - Arithmetic
   * - nominal line period
     - 1,953.125
     - 1 / 25,600 s = 39.0625 µs
   * - high-band FIRE after the tick
     - 977 (19.54 µs)
     - half the nominal period is 976.56 cycles, rounded up
   * - minimum line period
     - 1,850 (37.0 µs)
     - exactly 37.0 µs / 20 ns
   * - encoder late limit
     - 2,147 (42.94 µs)
     - 1.1 x 39.0625 µs = 42.969 µs is 2,148.4 cycles. The limit is rounded down
       and one more cycle is taken off for the sampling of the two tick edges, so
       that every tick later than a tenth of a line period is stopped
   * - heartbeat limit
     - 5,000,000 (100 ms)
     - 100 ms / 20 ns
   * - stale record age
     - 925 (18.5 µs)
     - half the minimum line period
   * - bank busy guard
     - 5,000 (100 µs)
     - derived under the bank rules below

The limits are fixed to the nominal period and never follow the measured one, so a
motor that slows down step by step is stopped at its first tick later than
42.94 µs. Each firing table entry holds the high-band code in bits [2:0] and the
low-band code in bits [6:4].

Events that fall in one ``ctrl_clk`` cycle are taken in this order: cause
detection, then the tick, then the register write. A tick in the cycle in which the
late limit expires is accepted for timing, but the stop has already been latched.

Command link
~~~~~~~~~~~~

Commands leave on the CMD pair at 50 Mb/s, one bit per ``ctrl_clk`` cycle, in the
8b/10b code of IEEE 802.3 clause 36 with the standard running disparity. Bit *a* of
each 10-bit symbol is sent first. The line idles with K28.5. A command is K28.5
followed by four data bytes, five symbols or 50 bits, which is 1.0 µs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - opcode: [7:6] ``01`` FIRE or ``10`` STOP, [5] band (1 high), [4:2] code,
       [1] 0, [0] line bit 8
   * - 1
     - line bits 7:0
   * - 2
     - revolution bits 7:0
   * - 3
     - CRC-8 over bytes 0 to 2, polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07),
       initial value 0, MSB first, no reflection and no final XOR

STOP is ``0x80 0x00 0x00`` and its CRC. A command starts only on a symbol boundary,
so it leaves 0 to 9 cycles after it is requested. A firing's ``fire_time`` is the
value of ``ctrl_time`` in the first cycle of its K28.5. A command already on the
line always completes. The PIM ignores a command whose CRC fails.

Records and matching
~~~~~~~~~~~~~~~~~~~~

With every FIRE that starts on the line, the sequencer pushes a firing record to
``proc_clk`` through an asynchronous FIFO. It takes the record in the cycle in which
the command link accepts the FIRE and pushes it in the next cycle. The record
register and the write side of the FIFO are reset only at power-on, so the record of
a FIRE that starts as a ctrl reset begins is still pushed, and a ctrl reset flushes
no record.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - ``line``
     - 9
     - line number
   * - ``rev``
     - 16
     - revolution number
   * - ``band``
     - 1
     - 0 low, 1 high
   * - ``code``
     - 3
     - code of this band from the firing table
   * - ``code_bank``
     - 1
     - active bank of this band's codes, latched at the tick
   * - ``weight_bank``
     - 1
     - active weight bank, latched at the tick
   * - ``fire_time``
     - 32
     - ``ctrl_time`` at the start of the command
   * - ``tag``
     - 16
     - low 16 bits of the number of lines armed since power-on, the same in both
       records of a line

The processing side sorts records into one queue per band, eight records deep. A
record that finds its queue full pushes out the oldest, which is counted as stale.
It is stale by then in any case, because eight records of one band span at least
seven line periods.

When the link side starts a window, the matcher discards the records of that band
whose age (``proc_time`` minus ``fire_time``) exceeds 925 cycles and counts them as
stale. The window then takes the oldest remaining record of its band. A window that
finds no record is dropped and counted. Records of the other band are untouched.
A window that starts while the buffer of its band is still being read is dropped
and counted. It takes its record, which is therefore not counted again as stale.

A window's own record is about 150 cycles old at its start (1.0 µs of command,
1.0 µs of PIM delay and at most 1.0 µs through the link). The record of the line
before is at least 1,850 cycles old. Any age limit between the two separates them,
and 925 cycles leaves the same margin on both sides. At most one record of a band
is ever younger than the limit, so the oldest remaining record is always the right
one.

The tracker pairs each high-band line with the low-band result of the same line,
revolution and tag, and each low-band result pairs at most once. A low-band result
that no high-band line has taken is released 32,768 ``proc_clk`` cycles (327.68 µs)
after its last point. Its own high-band line reaches the tracker less than 100 µs
after that point, because the high-band FIRE follows the low-band FIRE by 19.54 µs
and a window that starts more than 925 cycles after its FIRE finds no record. At
most one line is armed per ``ctrl_clk`` cycle, so two lines with the same tag are
armed at least 65,536 cycles (1.31 ms) apart, and a held result is released before
a later line with its tag can reach the tracker. The tag thus tells apart the lines
that share a number and revolution on either side of ctrl resets, however many
windows are lost between them. A high-band window without its low-band result, or
with an aborted window in either band, is dropped before the line memory and
counted, and the next line restarts its tracker from ``LAG_INIT`` with the
``restarted`` flag. While the
PIM starts every window within its assumed delay, a lost or dropped window therefore
costs exactly one line, and it never shifts the number, code or bank of a later line.
A window that the PIM holds longer can also cost the next line, as described under
*Window rule and abort*.

The following case shows the rule at work. The motor runs 5% fast, with ticks
every 37.1 µs (1,855 cycles), and the low-band window of line *N* is lost on the
link.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time after tick *N*
     - Event
   * - 0 µs
     - low FIRE of line *N*, its record is queued
   * - 3 µs
     - nothing arrives for line *N* in the low band
   * - 19.54 µs
     - high FIRE of line *N*
   * - 22.5 µs
     - high window of line *N* takes its own record, finds no low result of line
       *N*, and is dropped as unpaired
   * - 37.1 µs
     - low FIRE of line *N* + 1
   * - 40.1 µs
     - low window of line *N* + 1 discards the record of line *N* (about 2,005
       cycles old) as stale and takes its own (about 150 cycles old)
   * - 59.6 µs
     - line *N* + 1 is paired and compounded with its own codes, with the
       ``restarted`` flag

Stop causes
~~~~~~~~~~~

Firing stops, and one STOP command is sent, when any of these causes appears.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Bit
     - Cause
     - Detected when
     - Cause to last firing
   * - 0
     - lane lock lost
     - any lane is out of lock, training, or not yet relocked after its sweep
     - 5 frames (1.6 µs), 2 cycles of synchroniser, plus 1.0 µs for a FIRE on the
       line, 2.7 µs in all
   * - 1
     - link clock lost
     - the link clock monitor sees no change for 50 cycles
     - 1.0 µs, 2 cycles, plus 1.0 µs, 2.1 µs in all
   * - 2
     - encoder late
     - 2,147 cycles pass after the last accepted tick without a new tick
     - no FIRE is pending then, because the high-band FIRE left at 19.54 µs
   * - 3
     - heartbeat missed
     - 5,000,000 cycles pass without a write to ``HEARTBEAT``
     - 1.0 µs for a FIRE on the line
   * - 4
     - ctrl reset
     - a ``ctrl_clk`` reset, from the pin or the ``RESET`` register
     - 1.0 µs for a FIRE on the line, because the command serialiser is reset only
       at power-on
   * - 5
     - host stop
     - a write to ``HOST_STOP``
     - 1.0 µs for a FIRE on the line
   * - 6
     - power-on
     - the power-on reset
     - none

Every path stays inside one firing period (19.53 µs). At a ctrl reset the command
already on the line finishes, and a FIRE that still waits for its symbol boundary
is withdrawn with the rest of the sequencer. The sequencer then asks for a STOP
during the 16 cycles of the reset and once more after it. You therefore see two STOP
commands when the line reaches a free symbol boundary during the reset, and one when
the command on the line runs past the end of the reset. Causes 0 to 3 are levels and
are shown live in ``CAUSE_ACTIVE``. A ctrl reset and a host stop are events. The
heartbeat timer is cleared only by a heartbeat write and by power-on, so it runs on
through a ``ctrl_clk`` reset. The encoder late limit starts at the first accepted
tick after a reset.

Stop number and resume
~~~~~~~~~~~~~~~~~~~~~~

Each new cause (a level cause becoming active, or an event) latches its bit in
``STOP_CAUSE`` and increments the 16-bit stop number, also while firing is already
stopped. The stop number is kept in registers that only power-on clears. The
power-on state is stopped, stop number 0, cause power-on. Causes that are present
at power-on count as part of the power-on stop.

Firing resumes only when you write the current stop number to ``RESUME`` while no
cause is active. The write then clears ``STOP_CAUSE``, and firing starts at the next
accepted tick that has a valid line number. A resume with any other number, or
while a cause is active, is refused with status 3 and changes nothing. A delayed or
repeated resume, or one sent before a ``ctrl_clk`` reset, therefore never restarts
firing after a newer stop. A STOP command is also sent after power-on and after
every ``ctrl_clk`` reset.

Bank rules
~~~~~~~~~~

The high-band codes, the low-band codes and the compounding weights each have two
banks. One bank of each is active. The active banks live in ``ctrl_clk``, are latched
at each accepted tick and travel in both records of the line, so a line never mixes
banks and a ``proc_clk`` reset cannot change the bank in use. The rules are the same
for the three memories.

* A load into the active bank is refused with status 3.
* A load into the inactive bank is refused with status 3 while that bank is busy,
  which is for 5,000 cycles (100 µs) after the commit that made it inactive.
* A code counts as written once its taps 0 to 109 (high band) or 0 to 24 (low band)
  have been loaded in ascending order since the last commit. A host that loads only
  taps 0 to 99 of a high-band code therefore has its commit refused, and the bank
  never runs with taps 100 to 109 left from an earlier code. A repeated or
  out-of-order tap is stored but not counted. The weight bank counts as written
  once its depths 0 to 1,023 have been loaded in ascending order.
* A commit naming the active bank changes nothing and succeeds.
* A commit naming the other bank is refused with status 3 unless all eight codes
  (or the whole weight table) of that bank are written. An accepted commit makes it
  active, starts the busy time of the bank it replaced and clears that bank's
  written marks.

Every power-on reset, also one from ``RESET_N``, writes the default codes and
weights into every word of both banks before it ends, makes bank 0 active and marks
both banks written.

The busy time must outlast the last read of a bank by a line that was ticked before
the commit. The worst line is ticked in the same cycle as the commit, because the
tick latches the bank before the commit takes effect. Its last read is the
compounding of its high-band line.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step after the tick
     - Cycles
     - Time
   * - high-band FIRE requested
     - 977
     - 19.54 µs
   * - wait for the symbol boundary
     - 9
     - 19.72 µs
   * - FIRE command
     - 50
     - 20.72 µs
   * - PIM delay to the first group (assumed)
     - 50
     - 21.72 µs
   * - link, deskew and window write (assumed at most)
     - 50
     - 22.72 µs
   * - window arrival
     - 512
     - 32.96 µs
   * - high-band compression, at most the per-line budget of 3,400 ``proc_clk``
       cycles
     - 1,700
     - 66.96 µs
   * - envelope, tracker tail and compounding
     - 25
     - 67.46 µs

The last read comes 3,373 cycles (67.5 µs) after the commit at the latest, so the
100 µs guard holds with 32.5 µs to spare. The bound takes the whole per-line budget
for the compression, not the time of one code length, so it holds at 110 taps, where
the array takes 3,192 of the 3,400 cycles. The line cannot wait for the line before
it, because that line's compression ended at most 34 µs after its own window, and
its window came at least 37 µs earlier. The low-band codes are read earlier in the
line.

For example, line *N* ticks at 0 µs with bank 0 active. You commit bank 1 at 1 µs
and start to load bank 0 at 5 µs. The load is refused with status 3, because
bank 0 stays busy until 101 µs. Line *N* fires both bands with bank 0, and line
*N* + 1 fires with bank 1.

Register protocol
~~~~~~~~~~~~~~~~~

The register engine takes requests from UDP port 5000 one at a time, in the order
in which they arrived, and answers each one that it carries out with a reply to the
request's source MAC, IP address and port. It drops a write request that is older
than the last write it carried out, as described under *Sequence numbers*. The request and reply formats and the register map are
given in the interface document.

A request is checked as a whole before any word is applied. A request whose
opcode is not 1 or 2, whose count is outside 1 to 64, or whose length does not
match its opcode and count is refused with status 1, and the reply carries no
words. Otherwise the words apply to addresses A to A + N - 1 in order, and
processing stops at the first word that fails. The reply then carries that word's
status and index, and a read reply carries N words with zeros for the words not
read. A write to a read-only register, a read of a write-only register and any
address outside the map fail with status 2. A load or commit refused by a bank rule
fails with status 3. An access that needs a domain held in reset, or the link domain
while its clock is lost, fails with status 4 within 2 µs (100 ``ctrl_clk`` cycles).

Every write is idempotent, so a host that repeats a request after a lost reply
gets the same state. The only writes with an effect beyond their value are
``RESET``, ``HOST_STOP``, ``HEARTBEAT`` and ``TRAIN``, and repeating them repeats a
reset, a stop, a heartbeat or a sweep, none of which changes the image's settings.

Sequence numbers
~~~~~~~~~~~~~~~~

The network can deliver a delayed copy of an old request after newer ones. If the
engine carried it out, a delayed commit of bank 1 that arrives after you have
committed bank 0 and reloaded bank 1 would make bank 1 active while you believe
bank 0 is, and a delayed load would rewrite a code in the same way. The engine
therefore orders write requests by their sequence numbers.

The engine keeps the sequence number of the last write request that it carried
out. A write request is carried out when its number *s* is the same as that number
*L* (a repeat) or newer, which is when (*s* - *L*) modulo 2\ :sup:`32` lies between
1 and 2\ :sup:`31` - 1. Any other write request is older. It is dropped without a
reply and counted in the old-write counter (0x00AF), and nothing of it is applied.
A write request counts as carried out once it has passed the format check, also
when one of its words then fails, so its repeat is carried out again. A malformed
request is answered with status 1 and leaves the number alone. The format check
comes first, so a malformed write request with an old number is answered with
status 1 and is not counted at 0x00AF.

Read requests are always carried out and never change the number. The number is
0 after power-on and keeps its value through a ``ctrl_clk`` reset, so a write sent
before the reset and delayed past it is still dropped. You read it at
``LAST_SEQUENCE``. A host that starts afresh, or that has lost count, reads
``LAST_SEQUENCE`` and numbers its next write one higher. Number every new request
one higher than the last, and keep the number when you repeat a request.

The following case shows the rule. You commit bank 1 with sequence number 100, and
the network holds a copy of it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Number
     - Request
     - Outcome
   * - 100
     - commit bank 1
     - carried out, bank 1 active, last number 100
   * - 101 to 140
     - load every code of bank 0, commit bank 0, load every code of bank 1 again
     - carried out, bank 0 active, last number 140
   * - 100
     - the delayed copy of the first commit
     - dropped without a reply and counted, bank 0 stays active
   * - 140
     - a repeat of the last load
     - carried out again and answered
   * - 90
     - a read of ``BANK_STATUS``
     - answered, last number still 140
