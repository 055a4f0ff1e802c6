Krazen-DPD interface
====================

Krazen-DPD is the predistortion actuator of a two-antenna, dual-band
transmitter. It has four band paths, each a copy of the partition
``dpd_path`` under the top level ``dpd_top``, and it runs on one clock,
``clk``, at 133 MHz (7.519 ns). This document gives what you see at the ports
and registers of both levels, fully enough to verify the design from it. The
reference model in ``model/`` follows it bit for bit and cycle for cycle.

Releases 2.0 and 2.1 run the same design at 153.6 MHz (6.510 ns). Release
2.1 draws less power than release 2.0 and changes nothing that is seen at the
ports or in the registers: every port of both levels shows release 1.3's
values in every cycle, and the lockstep benches (``lockstep/README.rst``)
compare the two releases port by port.

Release 3.0 is the three-tap derivative at 133 MHz: every path has three
memory taps (``TAPS`` = 3), so the design holds twelve SRAMs, and the top
accepts a fifth configuration operation, the coefficient burst, which loads
the full set of 3,072 words in 1,162 beats. It keeps release 2.1's ports and
cycle behaviour otherwise. Where this document gives a rule for ``TAPS`` =
3, release 3.0 follows it, and *Coefficient burst* below applies to no
earlier release.

Release 3.1 is release 3.0 with two more status flags: the overrange flag of
each path, in bit ``[13]`` of a threshold readback, and the top's
burst-complete flag, in bit ``[119]`` of every readback beat (see Status
flags). Every rule that this document gives for release 3.0 holds for
release 3.1, and nothing else changes at the ports. The rules marked release
3.1 apply to it alone.

Every port is sampled on the rising edge of ``clk``. Cycle numbers count
rising edges: a value that is driven in cycle *k* is sampled at the edge that
ends cycle *k*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Sample clock, 133 MHz in mode ``func``, 25 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Actuator reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     - Passing-bus reset, active low, asserted asynchronously
   * - ``cfr_valid``
     - in
     - 1
     - Input beat valid
   * - ``cfr_config``
     - in
     - 1
     - Input beat is a configuration beat (read only with ``cfr_valid``)
   * - ``cfr_data``
     - in
     - 128
     - Four sample lanes, or a configuration header and payload
   * - ``dac_valid``
     - out
     - 1
     - Output beat valid
   * - ``dac_config``
     - out
     - 1
     - Output beat is a readback beat
   * - ``dac_data``
     - out
     - 128
     - Four sample lanes, or a readback header and data
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - mixed
     - 71
     - Passing bus, upstream side (AXI4 write channels, slave side)
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - mixed
     - 71
     - Passing bus, downstream side (AXI4 write channels, master side)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode: resets come straight from the pins
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

The passing-bus signals on each side are ``awid[3:0]``, ``awaddr[31:0]``,
``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``,
``awcache[3:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid``, ``wready``,
``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` and ``bready``, 142 wires in all.
On the ``s_axi`` side the design is the slave, on the ``m_axi`` side the
master.

Scan chains 4p to 4p+3 (``scan_in[4p+3:4p]`` to ``scan_out[4p+3:4p]``) run
through band path p, with p = 0 for a1, 1 for a2, 2 for b1 and 3 for b2.
Chains 16 to 19 run through the top level's own registers. In the RTL every
``scan_out`` bit is 0. The chains exist only in the netlist after scan
insertion, and you see them only with ``scan_en`` and ``test_mode`` high.
In mode ``func`` hold both at 0.

Sample streams
--------------

Both streams are valid-only: there is no back-pressure. A beat with
``cfr_valid`` high and ``cfr_config`` low is a sample beat, and carries one
sample for each band path.

.. list-table::
   :header-rows: 1

   * - Bits
     - Lane
     - Contents
   * - ``[31:0]``
     - 0, path ``u_path_a1``
     - I in ``[15:0]``, Q in ``[31:16]``
   * - ``[63:32]``
     - 1, path ``u_path_a2``
     - I in ``[47:32]``, Q in ``[63:48]``
   * - ``[95:64]``
     - 2, path ``u_path_b1``
     - I in ``[79:64]``, Q in ``[95:80]``
   * - ``[127:96]``
     - 3, path ``u_path_b2``
     - I in ``[111:96]``, Q in ``[127:112]``

I and Q are 16-bit two's complement numbers. The output stream uses the same
lanes. A beat that is sampled on ``cfr_*`` at edge *k* leaves on ``dac_*``
in the cycle after edge *k* + 25, so a downstream register samples it at edge
*k* + 26. The latency is 26 cycles for every beat, sample or configuration,
and output beats keep the order of input beats. An input cycle with
``cfr_valid`` low gives an output cycle with ``dac_valid`` low, 26 cycles
later.

While ``dac_valid`` is low, ``dac_config`` and ``dac_data`` are 0.

Configuration beats
-------------------

A beat with both ``cfr_valid`` and ``cfr_config`` high is a configuration
beat. It takes the slot of one sample in every path: no path gives an output
for that slot, and the slot's own output cycle carries either the readback
beat of a read, or nothing (``dac_valid`` low).

The header is ``cfr_data[127:96]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[127:124]``
     - Operation
     - 1 threshold write, 2 threshold read, 3 coefficient write,
       4 coefficient read, 5 coefficient burst (release 3.0)
   * - ``[123:122]``
     - Path
     - 0 a1, 1 a2, 2 b1, 3 b2
   * - ``[121]``
     - Tap pair
     - 0 for taps 0 and 1; 1 for tap 2, which exists only when ``TAPS`` is 3;
       ignored by threshold operations
   * - ``[120:104]``
     - Reserved
     - Ignored
   * - ``[103:96]``
     - Address
     - Coefficient address; for threshold operations ``[99:96]`` is the
       threshold index, 0 to 14, and ``[103:100]`` is ignored

The payload is ``cfr_data[95:0]``:

.. list-table::
   :header-rows: 1

   * - Operation
     - Payload
   * - Threshold write
     - ``[11:0]`` new threshold, unsigned; ``[95:12]`` ignored
   * - Coefficient write
     - ``[47:0]`` word of tap 2 x pair; ``[95:48]`` word of tap 2 x pair + 1
       (ignored for pair 1)
   * - Reads
     - Ignored

A read returns a readback beat in the read's own output slot, 26 cycles after
it was sampled, with ``dac_valid`` and ``dac_config`` high:

.. list-table::
   :header-rows: 1

   * - Bits
     - Threshold read
     - Coefficient read
   * - ``[127:96]``
     - The header as received, with the malformed-beat flag in ``[120]``
       and, in release 3.1, the burst-complete flag in ``[119]``
     - The header as received, with the malformed-beat flag in ``[120]``
       and, in release 3.1, the burst-complete flag in ``[119]``
   * - ``[95:0]``
     - Threshold in ``[11:0]``, the path's clip flag in ``[12]``, in release
       3.1 its overrange flag in ``[13]``, zero above
     - Word of tap 2 x pair in ``[47:0]``, word of tap 2 x pair + 1 in
       ``[95:48]`` (zero for pair 1)

A write gives no output beat. Bit ``[120]`` of a readback beat and bit
``[12]`` of a threshold readback are the status flags of release 1.3, and bit
``[119]`` of a readback beat and bit ``[13]`` of a threshold readback those of
release 3.1 (see Status flags). Release 1.2 and earlier returned the received
bit ``[120]`` and 0 in bit ``[12]``, and releases before 3.1 return the
received bit ``[119]`` and 0 in bit ``[13]``.

A beat is malformed if its operation is not 1 to 4, if a threshold operation
names index 15, or if a coefficient operation names pair 1 while ``TAPS`` is
2. A malformed beat is dropped: it changes nothing and its output slot is
empty. In release 3.0, operation 5 and payload beats are taken as
*Coefficient burst* says: every configuration beat with bit ``[127]`` set
(operations 8 to 15 in the header's place) is a payload beat, and is
malformed only outside a burst. A malformed burst header or a payload beat
outside a burst is dropped in the same way.

Status flags
------------

Release 1.3 adds two sticky flags, the clip flag of each path and the top's
malformed-beat flag. Release 3.1 adds two more, the overrange flag of each
path and the top's burst-complete flag.

.. list-table::
   :header-rows: 1

   * - Flag
     - Release
     - Returned in
     - Cleared by
     - Reset with
   * - Clip flag of a path
     - 1.3
     - Bit ``[12]`` of a threshold readback of the path
     - A threshold read of the path
     - The partition
   * - Overrange flag of a path
     - 3.1
     - Bit ``[13]`` of a threshold readback of the path
     - A threshold read of the path
     - The partition
   * - Malformed-beat flag
     - 1.3
     - Bit ``[120]`` of every readback beat
     - Every read
     - The configuration decoder
   * - Burst-complete flag
     - 3.1
     - Bit ``[119]`` of every readback beat
     - Every read
     - The configuration decoder

Every flag is 0 after ``rst_n``. The clip and overrange flags are reset with
the partitions and the other two with the configuration decoder, all by the
second internal reset of ``rst_n`` (see Resets). ``axi_rst_n`` clears no
flag. Apart from ``rst_n``, only a read that returns a flag clears it.
Writes, samples, idle cycles and dropped beats, a threshold read of index 15
among them, neither return nor clear a flag.

Clip flag of a path
~~~~~~~~~~~~~~~~~~~

Each path has a clip flag. It is set by every valid output sample of the path
whose I or Q part was limited by ``sat16``, that is whose scaled sum lay
outside [-32767, 32767] before the clamp: -32768 counts, and so do sums far
outside. Every threshold readback of the path returns the flag in bit
``[12]``, and a threshold read of the path clears it. Bits ``[95:13]`` of a
threshold readback are 0 (bits ``[95:14]`` in release 3.1). Coefficient
readbacks, and reads of other paths, neither return nor clear it.

The flag is taken by a read in the partition's readback stage, seven cycles
ahead of the stage where a sample's saturation is known. In input beats: let
a threshold read of path p be sampled on ``cfr_*`` at edge *k*.

* It reports the clips of the path's sample beats sampled at edge *k* - 8 or
  earlier that no earlier threshold read of the path reported.
* A sample beat sampled at edge *k* - 7 clips at the same edge at which the
  read takes the flag. The clip wins: the read clears nothing of it, and the
  next threshold read of the path reports it.
* Sample beats sampled from edge *k* - 6 on are reported by a later read.

So each clip is reported by the first threshold read of the path that is
sampled at least eight edges after the clipped beat, and a second threshold
read of the path right after a first one returns 0 in bit ``[12]`` unless a
clip came between their windows. A configuration beat carries no sample and
never sets the flag.

Overrange flag of a path (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each path has an overrange flag. It is set by every valid sample of the path
whose own segment is 15, that is whose magnitude reaches every threshold of
the path (see Segment). Such a sample lies at or above the highest
threshold, where the coefficients of the top segment extrapolate. Every
threshold readback of the path returns the flag in bit ``[13]``, and a
threshold read of the path clears it. Coefficient readbacks, and reads of
other paths, neither return nor clear it. A configuration beat carries no
sample and never sets the flag.

The flag is set at the address stage from the history of tap 2, in the
sample's partition cycle 13, and a read takes it in its own cycle 14 (see
Partition ports). In input beats: let a threshold read of path p be
sampled on ``cfr_*`` at edge *k*.

* It reports the path's segment-15 sample beats sampled at edge *k* - 1 or
  earlier that no earlier threshold read of the path reported.
* A sample beat sampled at edge *k* + 1 sets the flag at the same edge at
  which the read takes and clears it. The set wins: the read does not report
  it, and the next threshold read of the path does.
* Sample beats sampled from edge *k* + 2 on are reported by a later read.

So a read reports exactly the segment-15 samples that came ahead of it in
the input stream since the path's previous threshold read, and none that came
after it. A second threshold read of the path right after a first one returns
0 in bit ``[13]``. One sample that both clips and lies in segment 15 sets
both flags, and a read 8 or more edges after it returns both. A read 1 to 7
edges after it returns bit ``[13]`` alone, and bit ``[12]`` goes to the first
threshold read of the path 8 or more edges after the sample.

Malformed-beat flag
~~~~~~~~~~~~~~~~~~~

The top has one malformed-beat flag. A malformed configuration beat (see
Configuration beats) sets it when the decoder drops it. The next readback beat, of either read and any path, returns
the flag in header bit ``[120]`` in place of the received bit, and the read
of that beat clears it. The decoder takes beats in their input order, so a
read reports exactly the malformed beats that came ahead of it in the input
stream since the previous read, and none that came after it. Writes neither
return nor clear the flag.

Burst-complete flag (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has one burst-complete flag. A coefficient burst that ends normally
(see *End of a burst*) sets it in the slot of the beat that completes its
last word, so a burst with a count of 1 or 2 sets it at its header. The next
readback beat, of either read and any path, returns the flag in header bit
``[119]`` (bit 23 of the read's header) in place of the received bit, and the
read of that beat clears it. The decoder takes beats in their input order, so
a read reports every burst that ended normally ahead of it since the
previous read, a read in the beat right after the completing beat included.
A read never falls in the slot of a completing beat, because a read that
comes while a burst runs ends it early.

A burst that ends early, whether by a sample, a header of any kind or
``rst_n``, never sets the flag. Neither does a malformed burst header or a
payload beat outside a burst. A read that ends a burst early therefore
returns 0 in bit ``[119]`` for that burst and 1 in bit ``[120]``. The flag is
one bit, so two bursts that end normally ahead of one read give a single 1,
and the read after it returns 0.

With the malformed-beat flag, one read after a burst tells you whether the
whole burst landed, without reading its words back:

.. list-table::
   :header-rows: 1

   * - ``[119]``
     - ``[120]``
     - Since the previous read or ``rst_n``
   * - 1
     - 0
     - At least one burst ended normally, and no beat was malformed and no
       burst ended early
   * - 1
     - 1
     - A burst ended normally, and a beat was malformed or another burst
       ended early
   * - 0
     - 1
     - No burst ended normally, and a beat was malformed or a burst ended
       early
   * - 0
     - 0
     - No burst ended, normally or early, and no beat was malformed

To learn the outcome of one burst alone, you read once before its header,
send the burst with no sample or header between its beats (idle cycles may
come between), and read once after its last beat. A reset between the burst
and the read clears both flags, and the read then returns 0 in both, whether
or not the burst's words were written (see Resets). Once a readback beat has
shown 1 in bit ``[119]``, the words of that burst are written: an ``rst_n``
that would drop any of them falls within 11 edges of the completing beat, and
so also drops the read, which is then still in flight.

Coefficient word
----------------

Each memory tap has one 256 x 48 SRAM. A word holds a complex gain g and a
complex offset o, four 12-bit two's complement fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Scale
   * - ``[11:0]``
     - Gain, I part
     - 1.0 is 1024
   * - ``[23:12]``
     - Gain, Q part
     - 1.0 is 1024
   * - ``[35:24]``
     - Offset, I part
     - One magnitude unit (16 input LSBs) per LSB
   * - ``[47:36]``
     - Offset, Q part
     - One magnitude unit per LSB

The address of a word is ``{own segment, sibling segment}``: bits ``[7:4]``
hold the path's own segment and ``[3:0]`` the segment of its sibling, both for
the same sample. The siblings are a1 and a2, and b1 and b2.

Arithmetic
----------

All shifts ``>>>`` are arithmetic (they round toward minus infinity), and
every intermediate value is wide enough that nothing wraps. ``sat16(v)``
clamps v to [-32767, 32767], so an output lane never carries -32768, and a
negated or conjugated sample stays in range downstream. Release 1.0 clamped to
[-32768, 32767].

Magnitude and phase vector
~~~~~~~~~~~~~~~~~~~~~~~~~~

The quadrant fold sets f = 1 when I < 0, and then

* X\ :sub:`0` = 4 x (f ? -I : I), Y\ :sub:`0` = 4 x (f ? -Q : Q).

Twelve vectoring iterations follow, for i = 0 to 11, with
d\ :sub:`i` = (Y\ :sub:`i` >= 0):

* d\ :sub:`i` = 1: X\ :sub:`i+1` = X\ :sub:`i` + (Y\ :sub:`i` >>> i),
  Y\ :sub:`i+1` = Y\ :sub:`i` - (X\ :sub:`i` >>> i)
* d\ :sub:`i` = 0: X\ :sub:`i+1` = X\ :sub:`i` - (Y\ :sub:`i` >>> i),
  Y\ :sub:`i+1` = Y\ :sub:`i` + (X\ :sub:`i` >>> i)

The magnitude is 12 bits, unsigned, in units of 16 input LSBs, with the CORDIC
gain taken out:

* mag = min(4095, (X\ :sub:`12` x 2487 + 2\ :sup:`17`) >> 18)

The phase vector is rebuilt from the direction bits by twelve rotation
iterations from U\ :sub:`0` = 2487, V\ :sub:`0` = 0:

* d\ :sub:`i` = 1: U\ :sub:`i+1` = U\ :sub:`i` - (V\ :sub:`i` >>> i),
  V\ :sub:`i+1` = V\ :sub:`i` + (U\ :sub:`i` >>> i)
* d\ :sub:`i` = 0: U\ :sub:`i+1` = U\ :sub:`i` + (V\ :sub:`i` >>> i),
  V\ :sub:`i+1` = V\ :sub:`i` - (U\ :sub:`i` >>> i)

Then c = (U\ :sub:`12` + 2) >>> 2 and s = (V\ :sub:`12` + 2) >>> 2, and the
unfold gives cos = f ? -c : c and sin = f ? -s : s, 12-bit two's complement
with 1.0 at 1024. The value 2487 is 2\ :sup:`12` / K, where K = 1.64676 is the
gain of twelve iterations, so no gain correction is needed on the phase
vector. For I = Q = 0 the magnitude is 0 and the phase vector is whatever the
iterations give, so only the offset reaches the output.

Segment
~~~~~~~

The quantizer counts the thresholds that the magnitude reaches:

* seg = number of k in 0 to 14 with mag >= T\ :sub:`k`

The thresholds need no order. Thresholds in ascending order give the usual
segments, 0 for the smallest magnitudes and 15 above the last threshold.

Tap term and output
~~~~~~~~~~~~~~~~~~~

For output slot n, memory tap m (0 to ``TAPS`` - 1) uses the history entry of
slot n - m: its magnitude, phase vector, own and sibling segments, and valid
bit. The word w = SRAM\ :sub:`m`\ [{own, sibling}] gives

* P\ :sub:`I` = (g\ :sub:`I` x mag + o\ :sub:`I` x 1024 + 128) >>> 8
* P\ :sub:`Q` = (g\ :sub:`Q` x mag + o\ :sub:`Q` x 1024 + 128) >>> 8
* T\ :sub:`I` = P\ :sub:`I` x cos - P\ :sub:`Q` x sin
* T\ :sub:`Q` = P\ :sub:`I` x sin + P\ :sub:`Q` x cos

A tap whose history entry is empty (an idle slot, a configuration slot, or a
slot from before the last reset) adds 0. The outputs are

* out_I = sat16((sum of T\ :sub:`I` over the taps + 128) >>> 8)
* out_Q = sat16((sum of T\ :sub:`Q` over the taps + 128) >>> 8)

A gain of 1.0, a zero offset and one tap give the input back, to within the
rounding of the magnitude (16 input LSBs) and of the phase vector. P is 17 bits, each T is 29 bits, and the sum of three taps
is 31 bits.

Output valid
~~~~~~~~~~~~

A path's output for slot n is valid only when slot n is a sample slot. The
memory terms of the last samples before an idle slot or a configuration beat
are therefore dropped, not carried into the empty slot. An SRAM is read only
for a valid history entry of a valid slot.

Configuration timing and ordering
---------------------------------

Every write takes effect between the beat before it and the beat after it:

* The segment of sample n is computed with the thresholds as they stand
  after every beat before n.
* Every tap of output slot n reads the coefficients as they stand after every
  beat before n, including the tap terms of older samples.
* A read at beat n returns the value after every beat before n.

So a write and a read of one address in adjacent beats return the new value
when the write comes first, and the old one when the read comes first. Two
writes to one address in adjacent beats leave the second. A threshold write
applies to the very next sample. The first sample after a configuration beat
has an empty tap-1 entry, so its memory term for that tap is 0. Samples may
follow the last configuration beat, and configuration beats may follow the
last sample, in any cycle; no gap is needed. Beats may go to different paths
in any order.

With two taps, the full set of 2,048 words loads in 1,024 coefficient-write
beats, one per cycle. With three taps, release 3.0 loads its 3,072 words in
one burst of 1,162 beats (*Coefficient burst*). The first sample that enters after the last of them uses the whole new
set.

Coefficient burst
-----------------

Release 3.0 loads coefficient words in runs with operation 5. You send one
header beat, which names the first word and the word count and carries the
first two words, and then payload beats, each of which carries 127 bits of
the following words packed back to back. One burst of 1,162 beats, sent
with no gap, loads the full set in 1,162 cycles.

Word numbering
~~~~~~~~~~~~~~

The 3,072 words of the full set are numbered k = 0 to 3,071. Word k belongs
to SRAM j = k mod 12 at address k div 12, so the path changes fastest and
then the tap:

.. list-table::
   :header-rows: 1

   * - j = k mod 12
     - Path
     - Tap
   * - 0, 1, 2, 3
     - a1, a2, b1, b2
     - 0
   * - 4, 5, 6, 7
     - a1, a2, b1, b2
     - 1
   * - 8, 9, 10, 11
     - a1, a2, b1, b2
     - 2

For example, word 1,070 is tap 0 of path b1 at address 89.

Header and payload beats
~~~~~~~~~~~~~~~~~~~~~~~~

A burst header is a configuration beat with operation 5:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[127:124]``
     - Operation
     - 5
   * - ``[123:120]``
     - Reserved
     - Ignored
   * - ``[119:108]``
     - Word count
     - 1 to 3,072
   * - ``[107:96]``
     - First word k
     - 0 to 3,071
   * - ``[95:48]``
     - Word k + 1
     - Ignored when the count is 1
   * - ``[47:0]``
     - Word k
     -

A payload beat is a configuration beat with bit ``[127]`` set. Operations 1
to 5 all have bit ``[127]`` clear, so a payload beat never looks like a
header, and every configuration beat with bit ``[127]`` clear is a header.
Bits ``[126:0]`` of a payload beat carry the burst's words.

Packing
~~~~~~~

The words of a burst form one bit stream, each word least significant bit
first. Stream bits 0 to 95 are the header's bits ``[95:0]``, and payload beat
p (p = 1, 2, ...) holds stream bits 96 + 127 (p - 1) to 96 + 127 p - 1 in its
bits ``[126:0]``, bit 0 first. Word k + i of the burst is stream bits 48 i to
48 i + 47. A word is complete in the beat that holds its bit 48 i + 47, and
it is written in that beat's slot, so a word split across two beats is
written in the later beat's slot. Bits after the last word, in the last beat,
are ignored.

With k = 0, for example, payload beat 1 holds word 2 in ``[47:0]``, word 3 in
``[95:48]`` and the low 31 bits of word 4 in ``[126:96]``; payload beat 2
holds the high 17 bits of word 4 in ``[16:0]``, and word 4 is written in the
slot of payload beat 2.

A burst of count words takes 1 beat when the count is 1 or 2, and
1 + ceil((48 x count - 96) / 127) beats otherwise. The full set takes
1 + 1,161 = 1,162 beats. A beat completes at most three words, and
consecutive words belong to different paths, so no partition and no SRAM
takes more than one word in a slot.

Writes and their order
~~~~~~~~~~~~~~~~~~~~~~

Each word is written as if the beat that completes it were a coefficient
write of that word alone, by the rules of *Configuration timing and
ordering*: it takes effect between that beat and the next. The beats of a
burst give no output beat, so their output slots are empty, like those of
other writes.

Header checks
~~~~~~~~~~~~~

A burst header whose count is 0, or whose first word k plus count exceeds
3,072, is malformed. Nothing of its burst is written, it sets the
malformed-beat flag, and the payload beats that follow it are outside a
burst. This is decided at the header. A first word of 3,072 or more is
therefore malformed for every count.

End of a burst
~~~~~~~~~~~~~~

A burst ends normally with the beat that holds the last bit of its last
word. It ends early with any of the following, if that comes before the
beat that completes its last word:

* a sample beat (``cfr_valid`` high and ``cfr_config`` low);
* a header of any operation, whether it is a valid request or malformed;
* ``rst_n`` (see *Resets*).

At an early end by a beat, the words completed by the beats before it are
written whole, and the partial word and the rest of the burst are dropped.
The early end sets the malformed-beat flag, and counts as a malformed beat
that came just ahead of the beat that caused it. A read that ends a burst
therefore returns bit ``[120]`` set in its own readback beat, and clears the
flag. The beat that ends a burst is then taken as what it is: a sample, a
read, a write, a new burst, or a malformed header, which sets the flag
again. A malformed header that ends a burst leaves the flag set once.

Cycles with ``cfr_valid`` low inside a burst carry nothing, and the burst
goes on with the next payload beat. A payload beat outside a burst (before
any header, after the last word of a burst, after a malformed burst header,
after an early end, or after ``rst_n``) is malformed: it is dropped and sets
the malformed-beat flag.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read of a word that a burst writes
     - A read is a header, so it ends a running burst early. It returns the
       new word if the beat that completes the word came before it, and the
       old word otherwise; a word that the burst had not completed is never
       written. A read after a burst that ended normally returns every word
       of the burst.
   * - A coefficient pair write (operation 3) to a word inside a running
       burst's range
     - The operation-3 header ends the burst early and sets the flag. The
       words completed before it stay written, the pair write then writes
       its two words, and the burst's later words are never written. Its
       later payload beats are outside a burst and malformed.
   * - A burst over words that were just read
     - A read before the burst's header returns the old words, whatever the
       spacing. The burst's words are written from the beats that complete
       them on.
   * - A sample during a burst
     - The sample beat ends the burst early. Its taps read the coefficients
       as they stand after every beat before it, so they use the words
       completed by the burst's earlier beats. The first sample after a
       complete burst uses every word of it.
   * - A new burst header while a burst runs
     - The first burst ends early, and the second starts at its own header.
   * - Two words of one beat
     - They belong to different paths, and both are written in that beat's
       slot.

Load time
~~~~~~~~~

The testbench counts the load of the full set from the cycle of the header
to the cycle of the last payload beat, both included: 1,162 cycles when the
beats are sent with no gap, below the required 1,200.

Resets
------

``rst_n`` and ``axi_rst_n`` are independent. Each is asserted asynchronously
and released through a two-stage synchronizer. In ``test_mode`` both
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - While low
     - ``rst_n``
     - ``axi_rst_n``
   * - Input beats
     - Dropped
     - Not affected
   * - ``dac_valid``
     - Low
     - Not affected
   * - Beats in flight
     - Dropped; a write in flight is completed whole or dropped whole
     - Not affected
   * - Passing bus
     - Not affected
     - Every VALID and READY driven by the design is low; transfers held in
       the slices are dropped
   * - Thresholds, coefficients
     - Kept
     - Kept

Either reset must stay low for at least 2 clock cycles. After release:

* If ``rst_n`` rises in the cycle before edge *k*, the first input beat that
  is taken is the one sampled at edge *k* + 2. Beats sampled at edges *k* and
  *k* + 1 are dropped.
* If ``axi_rst_n`` rises in the cycle before edge *k*, ``s_axi_awready``,
  ``s_axi_wready`` and ``m_axi_bready`` are first high in the cycle after
  edge *k* + 2, so the first handshake on either side is taken at edge
  *k* + 3.

A coefficient pair is written whole or not at all, whatever cycle
``rst_n`` falls in, because both words are written at one edge from registers
that are cleared only synchronously. A threshold write is likewise whole or
dropped. To make this hold, the top derives two resets from each reset pin.
The first is asserted at once and released through the synchronizer, and
clears the valid bit of the input port register, the output alignment and
output port registers, and the passing-bus slices. The
second is also asserted through a two-stage synchronizer, so it changes only
after a clock edge. It resets the configuration decoder and the partitions,
whose ``rst_n`` port it drives, so no request on its way to a threshold
register or an SRAM changes inside a setup window. The partitions therefore
go into reset two cycles after ``rst_n`` falls, while the top already drops
their outputs. A read in flight is dropped and gives no readback beat. The tap
history is empty after a reset, so the first sample after it has no memory
terms from before.

The window of coefficient writes that ``rst_n`` drops is exact in every
release, for operation 3 and, from release 3.0, for operation 5. Let
``rst_n`` fall in the cycle before edge *f*, so that edge *f* is the first to
sample it low, and stay low for at least 2 cycles:

* A coefficient word is written if the beat that completes it (the pair
  write's beat, or the burst beat that holds the word's last bit) was sampled
  at edge *f* - 12 or earlier. It lands in its SRAM at edge *f* + 2 at the
  latest.
* Every word whose beat was sampled at edge *f* - 11 or later is dropped,
  together with the partial word of a running burst. That is the words of
  the beats sampled at the last 11 edges before edge *f*, up to 30 words of
  a burst.
* The burst ends. Payload beats that are taken after the release (from edge
  *k* + 2 on, see above) are outside a burst, and are malformed.

To finish a load after such a reset, you resend the burst from its header,
or send a new header whose first word is at or before the first word that
no beat sampled at edge *f* - 12 or earlier completed. A threshold write is
written if its beat was sampled at edge *f* - 9 or earlier, and dropped if at
*f* - 8 or later, so it can land while a coefficient write sampled before it
is dropped. An ``rst_n`` that falls within the setup and hold window of an
edge may be taken at that edge or the next.

The thresholds and coefficients are undefined after power-up. Load them
after the first reset and before you send samples. They then keep their values through both resets, so
you need not reload them after ``rst_n``.

Passing bus
-----------

The bus passes through two register slices, one near the west edge and one
near the east edge. Each slice registers the AW, W and B channels in full
(valid, payload and ready), and adds one cycle. The bus does not look at
addresses, lengths or burst types: every field is passed unchanged, and the
rules of the AXI4 protocol for bursts of every type (see *AXI-Full Burst
Transfers: A Complete Guide*, sections 2 and 3) hold on ``m_axi`` if they
hold on ``s_axi``.

* Each channel keeps its order. AW and W are independent, so W beats may come
  before their address on either side.
* A VALID driven by the design never waits for the matching READY, and once
  high it stays high with its payload unchanged until the handshake.
* An AW or W handshake on ``s_axi`` at edge *k* makes the transfer visible on
  ``m_axi`` in the cycle after edge *k* + 1, so it can be taken there at edge
  *k* + 2, or, when an earlier transfer of that channel still waits on
  ``m_axi``, in the cycle after the edge that takes it there. B runs the other
  way with the same latency.
* With READY held high by the far side, every channel carries one transfer
  per cycle.

Partition ports
---------------

Every partition port is registered inside the partition next to its pin. All
timing below is in the partition's own cycles, with cycle 0 the cycle in which
a slot's sample is on ``smp_*``. The top drives ``smp_*`` in cycle 0 for a
beat that it sampled on ``cfr_*`` two cycles earlier.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Cycle
     - Description
   * - ``clk``, ``rst_n``
     - in
     -
     - Clock; reset from the top, asserted and released on clock edges
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     -
     - Scan controls and chain inputs
   * - ``scan_out[3:0]``
     - out
     -
     - Chain outputs, 0 in the RTL
   * - ``smp_valid``, ``smp_i[15:0]``, ``smp_q[15:0]``
     - in
     - 0
     - Sample; ``smp_valid`` low marks an empty slot
   * - ``thr_valid``, ``thr_write``, ``thr_index[3:0]``, ``thr_data[11:0]``
     - in
     - 8
     - Threshold request of the slot
   * - ``cfg_valid``, ``cfg_write``, ``cfg_pair``, ``cfg_addr[7:0]``,
       ``cfg_data[95:0]``
     - in
     - 10
     - Coefficient request of the slot; in release 3.0 ``cfg_tap_select[2:0]``
       takes the place of ``cfg_pair``
   * - ``seg_out[3:0]``
     - out
     - 10
     - Segment of the slot's magnitude
   * - ``seg_in[3:0]``
     - in
     - 11
     - Sibling's segment for the same slot
   * - ``rb_valid``, ``rb_data[95:0]``
     - out
     - 15
     - Readback of a read request; ``rb_data`` is 0 while ``rb_valid`` is low
   * - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]``
     - out
     - 22
     - Output sample; ``out_i`` and ``out_q`` are 0 while ``out_valid`` is low

Inside the partition a threshold write takes effect at the edge that ends
cycle 9, the edge at which the slot's segment is registered. A coefficient
write or read reaches the SRAMs that it names (both, with two taps) at the
edge that ends cycle 12, the slot's tap-0 access, when no tap reads for that slot because its output is empty.
``seg_out`` is not defined for an empty slot, and nothing uses it then. With
``thr_index`` at 15, a write changes nothing and a read returns 0. A request
with both ``thr_valid`` and ``cfg_valid`` never reaches one slot, because the
top sends each configuration beat to one port.

In release 3.0 a coefficient request names its taps with
``cfg_tap_select``, one bit for each tap that it writes or reads. Taps 0 and
2 take ``cfg_data[47:0]`` and tap 1 takes ``cfg_data[95:48]``. A pair write
or read of pair 0 selects taps 0 and 1 (``3'b011``), one of pair 1 selects
tap 2 (``3'b100``), and a burst word selects its own tap alone. A read
returns tap 0's or tap 2's word in ``rb_data[47:0]`` and tap 1's word in
``rb_data[95:48]``, with 0 in the lanes of taps that it did not select. The
top sends each path its own request, so up to three paths take a burst word
in one slot, each with its own tap, address and data.

The clip flag lives in the partition. A valid slot whose scaled I or Q sum
lies outside [-32767, 32767] sets it at the edge that ends cycle 21, the edge
that loads its output sample. A threshold read takes it into ``rb_data[12]``
at the edge that ends cycle 14 of the read's slot and clears it there; a
clip at that same edge wins. A read with ``thr_index`` at 15 also returns the
flag and clears it. Were a threshold read and a coefficient read to reach
the readback stage together, the coefficient read would be returned and the
flag kept; the top never sends that.

In release 3.1 the overrange flag lives in the partition too. The tap-2
history entry, which in cycle 11 of a slot holds the own segment and valid
bit of the slot two before it, sets the flag when it is valid and its
segment is 15, so a slot sets it at the edge that ends its own cycle 13. A
threshold read takes it into ``rb_data[13]`` at the edge that ends cycle 14
of the read's slot and clears it there, and a set at that same edge wins.
The two rules above for a read with ``thr_index`` at 15 and for a threshold
and a coefficient read together hold for this flag as they do for the clip
flag.

The top delays the requests of a configuration beat so that they reach the
partition in exactly these cycles, delays ``seg_out`` of each path by one
register into ``seg_in`` of its sibling, and delays ``rb_data`` by seven
cycles to merge it with the header into the readback beat.
