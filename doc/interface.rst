Ashore-USBL interface
=====================

Ashore-USBL is the correlator and bearing engine of a USBL transceiver. One
instance takes five hydrophone channels on a sample bus, keeps the last 512
samples of each, correlates them after every sample against sign-quantized
replicas of four transponder codes in up to eight Doppler bins, detects replies
against a running noise floor, and reports the phase of every channel and the
unwrapped baseline differences on a packet chain. Four instances are abutted in
a row, and the sample bus and the chain pass through each of them from west to
east.

This document gives what is seen at the ports and registers. Everything here
is for the built size, ``LANES`` = 15 (H = 3 hypotheses per channel and pass,
B = 5 Doppler bins). The rules hold for every allowed size (``LANES`` = 15, 20
or 25, with B = floor(7H/4) = 5, 7 or 8).

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - south, west corner
     - 120 MHz functional clock, 25 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - south
     - reset, active low, synchronous to ``clk``
   * - ``inst_id``
     - 2
     - in
     - south
     - instance number, a static strap
   * - ``smp_in_valid``
     - 1
     - in
     - west
     - sample strobe
   * - ``smp_in_data``
     - 160
     - in
     - west
     - channel c in bits 32c+31 to 32c, I in the upper half, Q in the lower,
       both signed
   * - ``smp_out_valid``, ``smp_out_data``
     - 1, 160
     - out
     - east
     - ``smp_in_valid`` and ``smp_in_data`` delayed by exactly 2 cycles
   * - ``chain_in_data``, ``chain_in_valid``, ``chain_in_last``
     - 32, 1, 1
     - in
     - west
     - packet chain from the west neighbor
   * - ``chain_out_data``, ``chain_out_valid``, ``chain_out_last``
     - 32, 1, 1
     - out
     - east
     - packet chain to the east neighbor
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - south
     - scan chains
   * - ``bist_en``
     - 1
     - in
     - south
     - requests SRAM test access
   * - ``bist_sel``
     - 3
     - in
     - south
     - 0 to 4: history bank of that channel, 5: replica bits 31 to 0,
       6: replica bits 63 to 32
   * - ``bist_addr``
     - 9
     - in
     - south
     - SRAM word address
   * - ``bist_write``, ``bist_read``
     - 1, 1
     - in
     - south
     - write or read strobe
   * - ``bist_wdata``
     - 32
     - in
     - south
     - write data
   * - ``bist_rdata``
     - 32
     - out
     - south
     - read data

Sample bus
----------

A sample is one cycle with ``smp_in_valid`` high. Samples arrive at 32 kS/s,
one every 3,750 cycles at 120 MHz. The pass-through to the east edge is
unconditional: ``smp_out_valid`` and ``smp_out_data`` repeat the west inputs
exactly 2 cycles later, in reset too, and carry no reset themselves. Bits of
``smp_in_data`` are passed on while ``smp_in_valid`` is low as well.

Outside reset, every valid sample is stored. Sample numbers count the samples
stored since the end of reset, from 0, and wrap at 2^32. A sample is counted
when it is written to the history.

Sequencer
---------

After reset ends, the sequencer writes zeros to all 512 entries of every
history bank, one entry a cycle (512 cycles). Then it waits for samples. A
sample held over the clear is written 515 cycles after ``rst_n`` is first high
at the pins.

A stored sample is written into the five history banks in one cycle at the
write pointer W, which then holds the newest sample. W is 0 for the first
sample after the clear and advances by one, modulo 512, with each sample.
Position p of the window (p = 0 to 511) is history address (W + 1 + p) mod 512,
so position 0 is the oldest sample and position 511 the newest.

When ``run`` (CONTROL bit 0) is set, each write is followed at once by a sweep:
7 passes of 512 positions, 3,584 cycles, with no gap between passes. A sample
that arrives during the clear, a write or a sweep waits in a one-sample hold
register and is written when the sequencer becomes free. A sample that arrives
while the hold register is occupied is an overrun. It is dropped and counted
in OVERRUNS, and STATUS bit 2 is set.

Clearing ``run`` stops the sequencer at the end of the sweep in progress.
STATUS bit 0 (stopped) reads 1 when ``run`` is 0 and no sweep is in progress.
Samples are still written while stopped, without sweeps. Setting ``run`` does
not start a sweep by itself: the next stored sample does.

The busy time of a sample is counted from the cycle of its history write to
the cycle in which the accumulators take the last position of its last pass
(3,588 cycles at this size). BUSY holds the largest busy time seen since reset
or since BUSY was last written.

A sample at the west pins in cycle t is written in cycle t + 3 when the
sequencer is free. Such a sample does not wait, so the next one may follow in
cycle t + 1. While stopped, that one is written in cycle t + 4, and while
running it waits in the hold register for the first one's sweep. A held sample is written in the cycle after the last read
address of a sweep, 3,585 cycles after the previous write. A new sample that
reaches the west pins in the cycle before that write takes the freed place in
the hold register without an overrun. A steady stream of samples at least
3,585 cycles apart therefore never overruns, and a steady interval shorter
than that overruns after about I / (3,585 - I) samples.

FILL counts the samples written since the clear, and stops at 512. The window
is full when FILL reads 512. FILL can be written, so that a bench that loads
the history through the BIST port can declare the window full.

Correlation
-----------

Sample x[p] at position p of channel c has parts I and Q. Each of the 20
hypotheses j = 4b + k (bin b = 0 to 4, code k = 0 to 3) has, at each position,
a replica sign pair: bit 16k + 2b of replica word p is the I sign, and bit
16k + 2b + 1 the Q sign. A sign bit of 0 stands for +1, and 1 for -1. For
each channel and hypothesis the correlator forms

   Re = sum over p of ( I[p] r_I[p] + Q[p] r_Q[p] )

   Im = sum over p of ( Q[p] r_I[p] - I[p] r_Q[p] )

exactly, as 27-bit signed values. Pass q evaluates hypotheses 3q to 3q + 2
in its lanes 0 to 2, and the unused hypothesis 20 (pass 6, lane 2) gives no
result. In general pass q evaluates hypotheses qH to qH + H - 1, and those at
or above 4B are unused. Every size needs 7 passes.

Detection
---------

For each result, Re and Im are shifted right arithmetically by 9 bits to
18-bit values (Re_s, Im_s), and copies are saturated to the 16-bit signed
range. The channel sum S of a hypothesis is the sum over the five channels of
the squares of the saturated values, a 34-bit unsigned number.

Each code k keeps a noise floor F_k with 8 fraction bits (F_k is an unsigned
number with 8 fraction bits, and int(F_k) its integer part). The threshold is

   T_k = ( int(F_k) x factor_k ) >> 4

with the 8-bit factor of CODE_CFG k (four fraction bits). Results are taken
in order of hypothesis, which is the order of pass and lane. For each result
of code k, in that order:

1. If code k is disabled (CONTROL bit 4 + k is 0), nothing happens, and the
   code stays unseeded.
2. If the code is unseeded and the window was full when the sweep started,
   F_k is set to S (with zero fraction), the code becomes seeded with an
   update count of 0, and the step ends.
3. If the code is seeded, the crossing test and the update below are made,
   in that order, with the T_k of the old floor.
4. A crossing is S > T_k while the code is armed. A code is armed once its
   update count has reached 256.
5. The update clips S to C = min(S, max(T_k, FLOOR_MIN)) and moves the floor
   by a 256th of the difference, F_k = F_k + (C - F_k) / 256. In the 42-bit
   register R that holds F_k with its 8 fraction bits, this is exactly
   R = R + C - (R >> 8), and the seed is R = S << 8. The update count rises by
   one and stops at 256.

Disabling a code returns it to unseeded, clears its update count and closes an
open window without a report. Its armed and window bits in STATUS read 0 from
the first read after the CONTROL write. The report of a window that closed before the
disable is still sent. FLOOR k keeps its value while the code is disabled,
until the next seed.

A crossing opens the code's window, if it is not open, at the sample whose
sweep gave the crossing. The window covers that sweep and the next W - 1
sweeps, where W is 1 to 64 (CODE_CFG k bits 13 to 8 hold W - 1). W is taken
when the window opens, so a CODE_CFG write changes only the windows that open
after it. Inside the window the largest S of the code over all bins is the peak
(the first one on ties), and the peak keeps its bin, its sample number, its S,
and the five channels' Re_s and Im_s, unsaturated. The peak search starts with
the crossing result, and earlier results of that sweep do not compete.
Crossings inside an open window only compete for the peak. The window closes at
the end of its last sweep, and the code's report is then formed. The bearing
uses RATIO as it stands when the report is formed, up to 400 cycles after its
window closes. A window that is open when the sequencer stops waits for the
sweeps that follow the next start.

Phase and bearing
-----------------

The phase of channel c is a 16-bit binary angle (65,536 units a turn) of
(Re_s, Im_s), computed by a vectoring CORDIC that the model and the RTL share
bit for bit:

1. x = Re_s and y = Im_s, sign-extended to 21 bits. If x < 0, set x = -x,
   y = -y and z = 32,768, else z = 0.
2. For i = 0 to 15: if y >= 0, then x, y, z become x + (y >>> i),
   y - (x >>> i), z + A_i, else x - (y >>> i), y + (x >>> i), z - A_i.
   All right shifts are arithmetic, and x and y are updated from their old
   values together.
3. The phase is z modulo 65,536.

The constants A_i = round(atan(2^-i) x 65,536 / 2 pi) are 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 and 0.

Because the CORDIC takes Re_s and Im_s unscaled, its error against the exact
angle grows as the magnitude of (Re_s, Im_s) falls. It is about 4 units above
a magnitude of 10,000, 40 at 1,000 and 210 at 100.

Channel 0 is the reference element. Channels 1 and 2 are the short and long
baselines on X, and 3 and 4 those on Y. The short difference ds and the long
difference dl of an axis are the phase of its channel minus the phase of
channel 0, modulo 65,536, read as 16-bit signed values. The long difference is
unwrapped with the axis's ratio R (2 to 8, register RATIO) as

   B = dl + 65,536 x floor( (R x ds - dl + 32,768) / 65,536 )

which is a signed 20-bit value.

Chain
-----

The chain carries packets of 32-bit words. A word is a cycle with
``chain_in_valid`` high, and ``chain_in_last`` marks the last word of a
packet. The words of a packet must come in consecutive cycles: a cycle with
valid low ends any packet. There is no back-pressure.

The first word of a packet is its header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 28
     - type
   * - 27
     - broadcast, 0 in reports and responses
   * - 25, 24
     - instance: the target of a write, read or load, the source of a report
       or response
   * - 23 to 16
     - register address of a write, read or response; code in bits 17 and 16
       of a report
   * - 23 to 22, 21 to 13
     - code and first position of a load
   * - 8 to 0
     - packet length in words, header included

Bits not named are 0 in packets that an instance makes, and are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Words after the header
   * - 0
     - null
     - 1
     - none
   * - 1
     - register write
     - 2
     - the value
   * - 2
     - register read
     - 1
     - none
   * - 3
     - replica load
     - 2 to 257
     - one position each, bits 15 to 0 hold the 16 sign bits of the code at
       that position (bit 2b is the I sign and 2b + 1 the Q sign of bin b)
   * - 4
     - report
     - 8
     - see below
   * - 5
     - read response
     - 2
     - the register's value
   * - 6 to 15
     - reserved
     - any
     - any

An instance acts on a write, read or load whose broadcast bit is set, or
whose instance field equals ``inst_id``. An addressed packet is removed from
the chain, a broadcast one is acted on and passed on. Every other packet
(null, reports, responses, reserved types and packets for other instances) is
passed on unchanged and in order.

A packet that an instance acts on is malformed when its ``last`` does not come
exactly on the word that its length gives (a cycle with valid low counts as the
end), when its length does not suit its type, or when a load would pass
position 511. A malformed packet is counted in ERRORS bits 7 to 0. A malformed
write or read does nothing. Positions of a malformed load that arrived before
the fault stay written. A fault of length or position is found at the header,
so such a load writes nothing. The word on which a fault of ``last`` shows is
not written. Malformed packets are removed or passed on by their address like
any other.

A load writes the code's 16 bits of the replica words at the first position
and the ones after it. It is carried out only if, in the cycle of its header,
``bist_en`` is low and a STATUS read would show the sequencer stopped (bit 0)
and test access ended (bit 4 low). Otherwise the whole load is discarded and
counted in ERRORS bits 15 to 8. A malformed load that is also
refused counts in both fields, unless its header shows the fault, which counts
as malformed only.

A read is answered by a response, which carries the register's value at the
cycle in which the read's header arrived. An instance keeps up to 4 responses
waiting. A read whose header reaches the west pins in cycle h finds waiting
every earlier response whose header reaches the east pins in cycle h + 2 or
later. A read that finds 4 waiting is discarded and counted in ERRORS bits
31 to 24. Writes and reads take effect in chain order, so a read after a write
to the same address returns the written value.

Insertion
~~~~~~~~~

An instance inserts its own packets (responses first, in order, then reports in
order of code) only between packets of the passing traffic, and only when its
passing queue is empty. Passing words that arrive while it inserts wait in a
16-word queue, which empties in later cycles with no passing input word (idle,
or a word that the instance removes). Inserted packets and passing packets
never interleave, and each packet leaves as consecutive words. With nothing
inserted, a word leaves the east edge 2 cycles after it entered the west edge.

Each code has one report slot. A report that is formed while its code's
previous report still waits is discarded and counted in ERRORS bits 23 to 16.

Report
~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: type 4, instance ``inst_id``, code, length 8
   * - 1
     - sample number of the peak
   * - 2
     - peak S, bits 33 to 2
   * - 3
     - phase of channel 1 (31 to 16), phase of channel 0 (15 to 0)
   * - 4
     - phase of channel 3 (31 to 16), phase of channel 2 (15 to 0)
   * - 5
     - bin of the peak (18 to 16), phase of channel 4 (15 to 0)
   * - 6
     - bearing B of the X axis, sign-extended to 32 bits
   * - 7
     - bearing B of the Y axis, sign-extended to 32 bits

Registers
---------

Registers are 32 bits wide and addressed by word. Reads of unused addresses
return 0, and writes to them or to read-only registers do nothing. A write
that meets a counter's own increment in the same cycle wins.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - RO
     - 31 to 16: 0x05B1, 15 to 8: ``LANES``, 7 to 4: metal revision (0 in
       releases 1.0 and 1.1, 1 in release 1.2), 1 to 0: ``inst_id``
     -
   * - 0x01
     - CONTROL
     - RW
     - 0: run, 7 to 4: code enables
     - 0
   * - 0x02
     - STATUS
     - RO, bit 2 cleared by writing OVERRUNS
     - 0: stopped, 1: window full, 2: overrun seen, 3: clear in progress,
       4: test access active or ending, 11 to 8: enabled codes armed,
       15 to 12: windows open (0 in releases 1.0 and 1.1)
     -
   * - 0x03
     - FILL
     - RW
     - 9 to 0: samples written since the clear, at most 512. A write above
       512 stores 512.
     - 0
   * - 0x04
     - BUSY
     - RW, any write clears
     - 11 to 0: largest busy time in cycles
     - 0
   * - 0x05
     - SAMPLES
     - RO
     - 31 to 0: samples stored since reset
     - 0
   * - 0x06
     - OVERRUNS
     - RW, any write clears
     - 15 to 0: overruns, saturating
     - 0
   * - 0x07
     - ERRORS
     - RW, any write clears
     - 7 to 0 malformed packets, 15 to 8 discarded loads, 23 to 16 dropped
       reports, 31 to 24 discarded reads, each saturating
     - 0
   * - 0x08
     - RATIO
     - RW
     - 3 to 0: R of X, 7 to 4: R of Y, each held to 2 to 8
     - 0x44
   * - 0x09
     - FLOOR_MIN
     - RW
     - 15 to 0: least clip level of the floor update
     - 0x0100
   * - 0x10 + k
     - CODE_CFG k
     - RW
     - 7 to 0: factor (four fraction bits), 13 to 8: W - 1
     - 0x3F50
   * - 0x14 + k
     - FLOOR k
     - RO
     - 31 to 0: int(F_k) bits 33 to 2
     - 0
   * - 0x18 + k
     - DETECTS k
     - RW, any write clears
     - 15 to 0: reports formed for code k, saturating
     - 0

A RATIO field written outside 2 to 8 is stored as the nearer end of that
range.

Window flags and revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds two read-only fields, and both read 0 in releases 1.0 and
1.1. ID bits 7 to 4 hold the metal revision, which is 1 in release 1.2 and
rises with every later metal-only change. A host reads it before it relies on
the window flags.

STATUS bit 12 + k reads 1 while the window of code k is open and the code is
enabled. The flags serve a host that stops the sequencer to reload replicas. A
window that is open at the stop stays open and goes on with the sweeps after
the next start, which then correlate against the new replicas (see
Detection). From the flags the host can decide to let such a window finish
before the load, or to disable the code, which drops the window without a
report. While the sequencer runs, a window can open between a read and the
host's next write, so the flags are exact only while the sequencer is stopped
and no sweep runs.

The figures below count cycles at the west pins. A read is timed by the cycle
in which its header is at the west pins, and w is the cycle in which a sample
is written to the history (t + 3 for a sample at the pins in cycle t that finds
the sequencer free).

.. list-table::
   :header-rows: 1

   * - Event
     - First read that shows it
   * - window opened by hypothesis j = 4b + k of the sweep of w, which pass
       q = floor(j / H) evaluates in lane h = j mod H
     - w + 534 + 512q + 10h
   * - window closed at the end of its last sweep, that of w
     - w + 3,627
   * - code k disabled by a CONTROL write
     - the read whose header directly follows the write's value word
   * - STATUS bit 0 (stopped), with ``run`` cleared during the sweep of w
     - w + 3,584

A flag rises in the cycle after the floor update that opens its window, so a
read one cycle earlier than the figure still reads 0. At this size a window
opened by the first result of code 0 in a sweep (bin 0, pass 0, lane 0) shows
from w + 534, and one opened by that of code 3 (pass 1, lane 0) from
w + 1,046. A window closes when the detector has taken the last result of its
last sweep. A CONTROL write takes effect at the end of its value word, and the
detector drops the window one cycle later. Each flag is ANDed with its enable,
so a read in the cycle right after the write already reads 0 and the flags
keep chain order like every other register.

STATUS can show stopped up to 43 cycles before the detector has taken the last
results of the final sweep, and a window can still open or close in those
cycles. The flags are therefore final in every read whose header reaches the
west pins 43 cycles or more after the first read that shows stopped. They then
hold until the sweep of the first sample after the next start, or until a
CONTROL write disables a code.

BIST port
---------

The BIST port reaches every SRAM through its own test port. All ``bist_*``
inputs are registered at the south edge.

Raising ``bist_en`` requests test access. The request takes effect only when
the sequencer is idle (no clear, write or sweep in progress) and no replica
load is in progress. While it is pending or granted, the sequencer starts
nothing new, so a sample that arrives waits in the hold register. Entry and
exit each hold every memory enable low for two cycles on each side of the
change of the SRAMs' test select, and
STATUS bit 4 reads 1 from the first cycle in which test accesses are carried
out, and through the exit until loads are carried out again. A host therefore
waits for it to read 0 with ``bist_en`` low before a load. If ``bist_en`` falls
during the entry and stays low, bit 4 reads 1 from then until the exit ends,
and no command is carried out. If it rises again before the entry ends, bit 4
reads 1 while it is low, and test access begins as if it had stayed high. A ``bist_read`` or ``bist_write`` is carried out only
while test access is active, and is ignored otherwise. Lowering ``bist_en`` ends test access in
the same way, after which the sequencer resumes. A sample held over test
access is written 7 cycles after ``bist_en`` is first low at the pins. A
command in the cycle in which ``bist_en`` is first sampled low is still
carried out, and later ones are ignored.

A write stores ``bist_wdata`` at ``bist_addr`` of the memory that ``bist_sel``
names (for the replica, only the half that it names). A read returns the word
on ``bist_rdata`` from the fourth rising edge after the edge at which
``bist_read`` was sampled high, and ``bist_rdata`` holds it until the next read
returns or the internal reset clears it to 0. A read in flight when the
internal reset begins returns nothing. A ``bist_write`` and a ``bist_read`` in
one cycle are carried out as the write. ``bist_sel`` 7 names no memory, so a
write to it does nothing and a read returns 0. While scan shift is enabled, and
in the first cycle after it ends, no SRAM is enabled and test select is low.

Reset
-----

``rst_n`` is retimed by two flip-flops, so the internal reset follows the port
by 2 cycles on both edges. While ``scan_en`` is high, the internal reset is
held inactive. The internal reset clears the sequencer, the lanes, the
detector, the registers, the decoder and the BIST control, and discards the
reports and responses that wait. While it is asserted, no sample is stored, no
packet is acted on, no report or response is formed, and ``bist_*`` commands
are ignored.

The sample pass-through never stops. The chain switch (packet tracking,
removal, insertion and the passing queue) is not cut by a reset in mid-packet:
a removal in progress continues to the end of its packet, an insertion in
progress completes with its full length and ``last``, and the queue keeps
emptying. While the internal reset is asserted, every packet that starts is
passed on unchanged, and nothing is inserted. The switch itself is cleared
only when the internal reset has been asserted for 32 consecutive cycles with
``chain_in_valid`` low in every one of them. After power-up, ``rst_n`` must be
held low for at least 34 cycles after the chain at the west pins has become
idle. The east chain outputs are known and idle from the 36th cycle of such a
reset, so in a row of n instances that share ``rst_n`` and whose first
instance sees an idle chain, the reset must last at least 36n cycles (144 for
four).

After reset ends, an instance acts on packets whose header follows a word with
``last`` or a cycle with valid low. With ``rst_n`` first high at the pins in
cycle x, packets whose header reaches the west pins in cycle x + 1 or later,
and samples from cycle x + 1, are taken. Earlier ones are passed on or
dropped. A packet whose header reaches the west pins in the first cycle with
``rst_n`` low is still taken, and the reset that follows discards it. A packet already in flight when the reset ends is passed on. On an
idle chain, the first packet after reset therefore takes effect.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests on one resource
     - Outcome
   * - sample during the clear, a write or a sweep
     - held, and written when the sequencer is free; a second one is an overrun
   * - sample while test access is pending or active
     - held, and written after the exit; a second one is an overrun
   * - load while running, or while test access is requested, active or
       ending
     - discarded and counted, the replica is unchanged
   * - ``bist_en`` raised during a load
     - takes effect when the load ends
   * - register write and read of one address
     - in chain order; the read returns the value after the write
   * - register write and a counter increment in one cycle
     - the write wins
   * - STATUS read and a CONTROL write that disables a code with its window
       open
     - in chain order, so a read right after the write reads the code's window
       flag as 0
   * - report or response against passing traffic
     - passing traffic first; the instance inserts only between packets with
       its queue empty, and queued passing words follow the inserted packet
   * - two codes' reports, or responses and reports
     - responses first, then reports by code
   * - ``bist_en`` raised during a sweep
     - takes effect when the sweep ends
   * - reset during a removal or an insertion
     - the packet completes, see Reset
