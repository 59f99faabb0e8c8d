Analyzer specification
======================

The analyzer is one image for an LFE5U-85F, speed grade 8, in the CABGA554
package. A 12-bit ADC samples a down-converted IF at 640 MS/s and delivers
it on two 12-lane LVDS ports. The fabric takes eight samples per 80 MHz
clock, forms the analytic signal of every sample, converts it to phase and
magnitude, unwraps the phase into instantaneous frequency and finds the
leading and trailing edge of each RF pulse. For each edge a least-squares
fit reports the final frequency, the settling time and the overshoot, and a
32,768-sample segment of raw samples is kept around the trigger. Segments
pass through on-chip double buffers into two synchronous SRAMs that hold
the last 32 pulses, and every record leaves over Gigabit Ethernet, which
also carries the register bus. Control, configuration, triggering and the
interlock are triplicated with voted state feedback, and every RAM word
carries SECDED.

Pins, registers and packet formats are given in the Analyzer interface
document, and the review of the design in the Design review document.

.. contents::
   :local:
   :depth: 1

Sample stream
-------------

Port A carries the even samples and port B the odd samples. Lane ``j`` of a
port carries bit ``j`` of every sample of that port at 320 Mb/s, DDR on the
port's own 160 MHz clock (DCO). Each lane enters a DELAYF and an IDDRX2F
whose edge clock comes from the DCO through ECLKSYNCB and whose slow clock
is the CLKDIVF output, so each port gives four bits per lane per 80 MHz
clock, ``Q0`` earliest. Port A's CLKDIVF output is dp_clk, the datapath
clock, and port B's is adc_b_clk.

IDDRX2F's ALIGNWD input is tied low, because the nextpnr packer does not
connect it. Word alignment is done in fabric instead. Each lane keeps its
last eight bits and selects four of them by a word offset of 0 to 3. Port
A's words are delayed three clocks to meet port B's words from the FIFO,
and port B's samples are then slipped against port A's by the pairing, so
that the assembled word holds eight consecutive samples.

The capture output is one word of eight consecutive samples per dp_clk,
lane 0 earliest, with a valid flag. Sample ``n`` of the stream is lane ``n
mod 8`` of word ``n div 8``. The valid flag rises 15 clocks after the voted
alignment is trained and no training, tap reload or port B reset is in
progress, so the pipeline never passes a word assembled from mixed
settings. The capture adds 68 to 70 samples of latency (about 109 ns).

Port B FIFO
~~~~~~~~~~~

Port B's bits cross from adc_b_clk into dp_clk through an 8-entry FIFO in
LUT RAM. An entry holds the four bit times of one adc_b_clk cycle, each bit
time as an 18-bit codeword of the twelve lane bits. The entry under the
read pointer is registered, and its codewords are checked in the next
clock, because the read pointer copies are placed near the training engine
and the storage near the port B pins. Word slip and pairing of port B are applied in
dp_clk after the FIFO. The write pointer is kept in three copies voted in
adc_b_clk, and a Gray copy of it crosses into dp_clk. The read pointer is
kept in three copies voted in dp_clk. An entry is 22 to 35 ns old when it
is read.

The two clocks have the same frequency, so the spacing of the pointers,
which is the FIFO's word delay, stays as the training set it. The spacing
is held only in the triplicated pointers. The fill seen through the
synchronized write pointer is reported with the training result and never
used to correct the spacing, because at some port phases the sampled fill
alternates by one while the true spacing is constant.

When port B's clock stops, the read pointer runs on over entries that are
no longer written. The valid flag is held low for every word that holds
such an entry, so no stale sample reaches the detector, and the pulse in
progress is cut by the loss that the slip below declares. Two checks find
a stale entry. Each entry stores three copies of its lap bit, the top bit
of a 4-bit write pointer, and a read whose voted lap
bit differs from the read pointer's top bit has passed the writer. This
covers the first eight entries after the stop. From then on, four equal
samples of the synchronized write pointer in a row mark every read,
because the pointer otherwise steps in every clock or two, and one upset in
the sample history cannot make four samples equal. A word pairs port B
reads from three clocks, so a stale read holds back each word that can
contain it.

A stop of either port clock that ends before the control copies declare a
loss still moves the spacing by the length of the stop. A stopped port B
writer is overtaken by the reader, and a stopped reader (port A, which
gives dp_clk) is lapped by the writer. Port B's samples are then paired
with port A samples of another clock, and only a training can measure the
new pairing, so the capture latches a slip and the copies handle it as a
clock loss (see Clock loss and recovery). Two watches latch it, each in
three voted copies that are rewritten every clock:

* In dp_clk, two Gray copies of the write pointer are synchronized, the
  second taken on the falling edge of adc_b_clk, half a clock after the
  first. The sum of the two spacings they give counts the spacing in half
  clocks. It is learnt for 512 clocks after each spacing change of the
  training, as the one value or the two neighbouring values it takes. From
  then on a value outside them in the current clock and in one of the three
  before, four equal write pointer samples, or the rise of the port B watch
  latches the slip. A first value that is not seen again in the 512 clocks,
  or a third value, means an upset or a stop while learning, and the
  learning starts over.
* In adc_b_clk, a Gray copy of the read pointer is synchronized, and four
  equal samples latch the slip once the pointer has moved 63 times since
  the adc_b_clk reset. This watch sees a port A stop of any length, also a
  multiple of the 16 pointer values, which leaves the dp_clk spacing where
  it was.

The dp_clk latch holds the valid flag low until the ADC domains are
reset. The words already in the pipeline when a port A stop begins leave
it unchanged, only later. In the capture unit bench, stops of either port
of 1 to 40 words let no word with a wrong pairing or a stale read keep the
valid flag, and in the top-level short stop cases the permit fell 0.09 to
0.11 us after the stop began.

A drift of the port phase leaves the pairing as the training set it. When
it takes port B's edges across the point where dp_clk samples one of the
two pointers, the sum moves by one, and a neighbour of a single learnt
value then joins the learnt pair without a slip. A stop of one clock or
more moves both samples, so the sum moves by two and leaves the pair. A
drift of more than half a word period (6.25 ns) from the phase of the
training can cross both sampling points and reads as a slip.

One limit remains. A stop shorter than 4 DCO half periods can remove no
edge of the divided clock, and it then moves the port's samples within a
word without moving a pointer, which neither watch can see.

Lane training
~~~~~~~~~~~~~

Training runs after configuration, after every return of the ADC clock and
on the train command. It uses two ADC test patterns, selected over the
ADC's SPI port, and takes 182,330 clocks (2.3 ms) with the default
parameters. The steps are:

1. The port B writer must be seen running, with its pointer moving in at
   least half of 32 clocks. The FIFO spacing is then loaded.
2. The ADC is set to PRBS-7 and the pattern is given 256 clocks to reach
   the checkers.
3. Eye scan. For each of the 24 lanes in turn, the DELAYF is set to zero
   and stepped through its 128 taps. At each tap the lane settles for 16
   clocks and is checked for 32 clocks against its own recurrence
   ``c[m] = c[m-2] xor c[m-4] xor c[m-6] xor c[m-7]`` over the port's
   samples, which is the PRBS-7 sequence taken every 24th bit. The tap is
   set to the centre of the widest error-free run, which must be at least
   16 taps wide.
4. Word offsets. For each lane the four offsets are tried for 32 clocks
   each against a fixed sum of lane 0 of the same port over the same and
   the six earlier port samples. Lane 0 is the reference at offset 2.
   Exactly one offset must pass.
5. Verification. With both ports assembled, every sample must satisfy
   ``b[t] = b[t-6] xor b[t-7]`` for bits t = 7 to 11 (counted from the MSB)
   over 1,024 clocks.
6. Pairing. The ADC is set to the ramp. One reading of the first port B
   sample against the first port A sample gives the port B word delay,
   which shifts the FIFO read pointer, and the sample slip. Every odd
   sample must then be one above the even sample before it for 1,024
   clocks.
7. The ADC is set back to normal mode, also after a failure at any step.

Each lane is scanned on its own recurrence because the intra-sample check
combines several lanes and cannot tell which lane failed while one lane's
taps are moving. The intra-sample check alone cannot set word offsets,
because bit 5 appears in none of its equations, so a lane 5 one word out
of place passes it. The fixed relation to lane 0 pins every lane, lane 5
included. The relations are recomputed from the generator and compared
with the RTL by ``tests/unit/capture/check_prbs_masks.py``. The ramp alone
cannot train bit 0 of either port, because port A carries the even values
and port B the odd values, so bit 0 is constant within a port. The ramp is
therefore used only for pairing.

The results (24 tap counts, 24 word offsets, the pairing and the fill) are
voted state in the trigger part of each control copy. The capture votes the
word offsets and the pairing into a register every clock, so an upset in
that register lasts one clock and spoils at most one word. The
copies take the result when the capture's done flag rises, not while it is
high. The capture holds done high until the next start and its result
registers are not protected, so an upset there would otherwise be copied
into all three copies.

The tap counts are reloaded into every DELAYF on the reload command of the
copies. A reload sets every delay to zero and walks it up to its voted
count at 5 clocks a tap, which holds the valid flag low for 20 clocks plus 5
for each tap of the largest count. A trained count is at most 119, so a
reload blanks at most 615 clocks (7.7 us). The copies therefore issue it
only between pulses, as given under Tap reload.

The DELAYF control is assumed, not verified on hardware, to take a MOVE
pulse of two clocks high and two low, with DIRECTION sampled on the falling
edge of MOVE.

ADC interface
~~~~~~~~~~~~~

The ADC is assumed to behave as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed behaviour
   * - Data
     - Port A lane ``j`` carries bit ``j`` of samples 0, 2, 4, and so on,
       port B of samples 1, 3, 5. DDR on the port's DCO, both edges centred
       in the data eye at the pins.
   * - Lane skew
     - Up to 0.4 bit (1.25 ns) between lanes of a port at the pins.
   * - SPI
     - Three-wire, 24-bit frames MSB first: read flag, 15-bit address, 8-bit
       data. SDIO is sampled on the rising SCLK edge. SCLK is ctrl_clk / 4.
   * - Test mode register 0x0D
     - 0x00 normal, 0x01 ramp (sample ``n`` is ``n mod 4096``), 0x02 PRBS-7
       (``x^7 + x^6 + 1``, state all ones when the mode is entered, 12 bits a
       sample, the first bit is bit 11).
   * - Conversion and output latency
     - 100 ns.

Fixed delays
~~~~~~~~~~~~

The tap reload is needed because a DELAYF keeps its tap in a counter in its
I/O logic, which the fabric cannot read. An upset in that counter shows in
no check, and only a reload clears it. One reload after every pulse keeps
such an upset to one record while pulses are more than 8,192 clocks apart
after the trailing trigger, which the 20 ms period leaves by far. The
reload blanks up to 615 clocks (4,920 samples) a pulse, which at 50 pulses
a second is 0.04 % of the stream. The stream is therefore not analyzed
without a gap.

A reload without a gap needs a tap to which every lane can return while its
samples stay valid, that is, a delay fixed at build time. nextpnr packs a
DELAYG as the same I/O logic delay with LOADN tied low, and gives DEL_MODE
ECLK_CENTERED a DEL_VALUE of 11 taps. For that mode the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (Receive Centered Interface) gives a
setup and a hold of 0.320 ns at the pins of a GDDRX2 receiver, which hold
over the device's operating conditions and so include its drift over
temperature and voltage. With such a delay, the eye left on each side of
the bit is as follows. Every figure is assumed.

.. list-table::
   :header-rows: 1

   * - Lane against the DCO at the pins
     - Arithmetic
     - Margin
   * - Board skew only (``adc_lane_skew``)
     - 1.5625 - 0.3 - 0.320 - 0.3
     - 0.643 ns
   * - ADC lane skew spread evenly about the DCO
     - 1.5625 - 0.3 - 0.320 - 0.625
     - 0.318 ns
   * - ADC lane skew on one side of the DCO
     - 1.5625 - 0.3 - 0.320 - 1.25
     - -0.308 ns

Each row takes half the bit period, ``adc_dco_skew`` (taken to include the
ADC's own drift), the centred setup or hold and the lane's offset from the
DCO. A fixed delay therefore holds only while every lane lies within 0.94 ns
(0.30 bit) of the DCO, whereas the ADC interface above allows 0.4 bit
between lanes and does not place the DCO among them. A DEL_VALUE set per
lane at build time could take out the board's share of the skew, which the
layout fixes, but not the ADC's, which varies between parts. Every tap
added to the centred value also drifts with temperature by an amount for
which no figure is given. Because the training finds each lane's eye
wherever the DCO puts it, the capture keeps the training and the reload.

Reloading only a lane that drifts does not remove the gap either. The ADC's
normal output carries no check, so a drifting or upset lane would show only
on a second sampler of the same lane, which its I/O logic does not have.

Note that a reload restores the trained count, not the trained delay. The
delay of that count drifts with temperature and voltage, and only a new
training centres the lanes again. The ADC rows under I/O timing budgets do
not include that drift.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - 12-bit two's complement
   * - Stored sample
     - 18-bit codeword: 12 data bits, 5 Hamming bits, an overall parity bit
   * - I and Q
     - 16-bit two's complement, I is the sample times 16
   * - Phase
     - 16-bit unsigned, one turn is 2^16
   * - Magnitude
     - 16-bit unsigned, CORDIC gain times ``|I + jQ|`` divided by 2
   * - Phase step
     - 16-bit two's complement, one unit is 9,765.6 Hz
   * - Clock frequency F
     - 19-bit two's complement sum of 8 phase steps, one unit is 1,220.7 Hz
   * - Block frequency B
     - 21-bit two's complement sum of 32 phase steps, one unit is 305.2 Hz
   * - Final frequency
     - 32-bit two's complement fraction of 640 MHz, one unit is 0.149 Hz
   * - Settling time
     - 24-bit count of samples (1.5625 ns) after the trigger word
   * - Overshoot
     - 16-bit unsigned fraction of ``|A|``, Q1.15

The arithmetic below is exact: the bit-exact model and the RTL compute the
same integers.

Hilbert filter
--------------

Each of the eight sample phases has its own Hilbert lane, and the lanes
share one delay line. The filter is a 47-tap antisymmetric FIR whose 24
nonzero taps form 12 coefficient pairs at odd offsets ``k = 2j + 1``:

::

   d[j]  = x[n - k] - x[n + k]                     13 bits
   acc   = sum over j of c[j] * d[j]                exact
   Q[n]  = sat16((acc + 4096) >>> 13)
   I[n]  = 16 * x[n]

Each pair is pre-subtracted in fabric and multiplied once in a MULT18X18D,
which gives 12 multipliers a lane and 96 in all. A pipelined adder tree in
carry chains sums the products. The coefficients ``c[j]`` are 18-bit
unsigned values, ``c[j] = round(h[j] * 2^17)``, generated by the model's
Hilbert design module and committed as a generated include file:

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - c[j]
     - 82852
     - 26084
     - 13947
     - 8357
     - 5114
     - 3071
     - 1764
     - 949
     - 466
     - 201
     - 72
     - 18

They are a weighted least-squares design of the response ``2 sum c[j]
sin(2 pi f k)`` towards 1 over the passband 0.06 to 0.44 of the sample rate
(38.4 to 281.6 MHz), reweighted towards equal ripple. After quantization
the passband ripple is 5.0e-5 (-86 dB), which the model's tests check. The
nominal IF is 160 MHz, a quarter of the sample rate.

A lane's window of 47 samples spans parts of seven clocks, so the delay
line holds the current word and six before it. A word without the valid
flag enters the filter as zeros. I and Q of word ``k`` leave the filter 10
dp_clk cycles after word ``k`` leaves the capture. A word whose seven-word
span holds a stale port B word (see Port B FIFO) leaves without the valid
flag, because the zeros would pull its magnitude down like a trailing edge.

CORDIC
------

Each lane has a 16-stage pipelined CORDIC in vectoring mode. Its results
are defined by this arithmetic in 22 bits for x and y and 20 bits for the
angle z, in which one turn is 2^20:

::

   fold:      I < 0:  x = -I, y = -Q, z = 2^19
              else:   x =  I, y =  Q, z = 0
              x and y are then multiplied by 4
   stage i:   y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
              y <  0: x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   A[i]     = round(atan(2^-i) / 2 pi * 2^20),  i = 0 .. 15
   phase[n] = ((z mod 2^20) + 8) >> 4, mod 2^16
   mag[n]   = x >> 3

The lanes keep x and y narrower than 22 bits, which is needed to meet the
LUT budget (22-bit registers take about 12,300 LUTs for the eight lanes).
After the fold x is never negative, and because I is a multiple of 16 and
both inputs are at most 32,768 in magnitude, x never leaves 0 to 305,250
and y shrinks stage by stage. Every value therefore fits the narrower
registers, no bit that the 22-bit arithmetic would carry is dropped, and
the results are identical. ``tests/unit/dsp/cordic_range.py`` runs every
input the Hilbert bank can deliver and fails if a value needs more bits
than its register.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
   * - x, every stage
     - 19 bits, unsigned
   * - y after the fold and stages 0 and 1
     - 19 bits
   * - y after stage 2
     - 18 bits
   * - y after stages 3 and 4
     - 16 bits
   * - y after stage i, i = 5 to 14
     - 20 - i bits (15 down to 6)
   * - y after stage 15
     - not kept, only x and z are used
   * - z
     - 20 bits, the rounding constant 8 is loaded by the fold

The magnitude keeps the CORDIC gain of 1.6468, so a full-scale sample
amplitude of 2047 gives a magnitude of about 26,970. Phase and magnitude of
word ``k`` leave the CORDIC 18 cycles after its I and Q enter.

Unwrap and frequency
--------------------

Each lane forms its phase step as the difference from the previous sample
modulo 2^16, read as a signed number, which is already the wrapped
instantaneous frequency. Lane 0 takes lane 7 of the previous word:

::

   s[n] = (phase[n] - phase[n-1]) mod 2^16, as signed 16 bits
   U[k] = U[k-1] + (sum of s[8k + lane] over the eight lanes) mod 2^32
   F[k] = U[k] - U[k-1], as signed 19 bits
   M[k] = (sum of mag[8k + lane] over the eight lanes) >> 3
   G[k] = 1 when every mag[8k + lane] >= mag_gate

The word total of the eight steps is formed by a pipelined adder tree with
no feedback, so the only loop is the 32-bit accumulator U that adds one
total a clock. F is taken as the clock-to-clock difference of U, so an
upset in the accumulator shifts every later U by a constant and spoils one
value of F only. Unwrapped values of single samples are not formed,
because nothing downstream uses them. F is the frequency of the clock, M
its magnitude and G its gate. A fit block is four clocks. Its block
frequency B is the sum of the four F and its gate the AND of the four G.

Detection and triggers
----------------------

Edge detector
~~~~~~~~~~~~~

The edge detector is a two-state machine that scans each word's samples in
lane order. In state off, the first sample whose magnitude is at least
``mag_on`` is a leading edge and the state becomes on. In state on, the
first sample whose magnitude is below ``mag_off`` is a trailing edge and
the state becomes off. At most one edge is taken per clock: after the first
transition in a word, the remaining lanes of that word are ignored. The
detector reports the edge with its lane, so the trigger is sample-accurate.
A word without the valid flag gives no edge, and the state is kept across
it. The state is off after reset.

The detector's result for word ``k`` (F, M, G, edge and lane) leaves the
detection unit exactly 32 dp_clk cycles after word ``k`` leaves the
capture. The edge and the values of a word leave together, so no history
memory is needed. The segment buffers rely on this latency being exact.

Trigger sequencer
~~~~~~~~~~~~~~~~~

The trigger part of each control copy runs on dp_clk and turns detector
edges into triggers. While the run setting is on, both port clocks are
present and the lanes are trained:

* In state waiting, a leading edge issues a leading trigger with the next
  pulse number and the state becomes in-pulse.
* In state in-pulse, the first trailing edge issues a trailing trigger
  with the same pulse number and the state becomes waiting.
* A pulse that is cut by a stop, a training or a clock loss before its
  trailing edge ends without a trailing trigger. It is reported with the
  no-trailing-edge flag if it has taken its number, and otherwise takes
  none, like a phantom edge (below).

While the run setting is off, no pulse takes a number or leaves a record,
but the excursion check still runs (see Excursion check and interlock).

The three copies' triggers are voted bitwise by each consumer. The voted
trigger for word ``T`` is visible 33 cycles after word ``T`` leaves the
capture. Pulse numbers start at 0 after reset and carry on through a clock
loss, because the trigger part reloads its counter from the ctrl_clk part's
count before it arms again.

A pulse takes its number in the clock in which its excursion window is
confirmed (see Excursion check and interlock), which is 10 clocks after
the leading trigger for a pulse whose M reaches ``mag_on`` at its leading
edge. The number is taken once per leading trigger, also when the trailing
trigger came first. The counter, and the lead and trail counts that the
ctrl_clk part reads, step in the next clock. A leading edge in that clock
never reads the old count, because the confirmation has already closed the
window to leading edges. A leading edge that the confirmed window does not
take, because M has not yet been below ``mag_on`` for the 64 consecutive
valid clocks that end three clocks before it, carries the number of the
leading trigger before it and takes none.

A phantom edge, which one datapath upset gives without RF, is therefore
never numbered. Its triggers carry the number of the next confirmed pulse,
and its segments and fits reach the record manager before that pulse's
own, fill the pulse's record and leave the pulse's own items to be dropped
as repeats. The phantom spoils that one record, and every later record keeps
its number. A glitch inside a confirmed pulse gives a trailing trigger and
a leading trigger with the pulse's own number, so it spoils only that
pulse's record. A pulse whose M never stays at or above ``mag_on`` for 8
clocks, and a pulse that starts less than 66 clocks (0.825 us) after M of a
confirmed pulse fell below ``mag_on``, take no number of their own in the
same way.

Pulse reports
~~~~~~~~~~~~~

The control copies report every pulse once on ctrl_clk when it takes its
number, with the number, the timestamp at which the number reached ctrl_clk
and the flags below. A pulse that later gains a flag is reported a second
time with the same number and timestamp, at least 16 cycles after the first
report.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set
   * - 0
     - ``PULSE_CLOCK_LOSS``
     - in a second report, on a clock loss in the pulse, with bit 3
   * - 1
     - ``PULSE_INTERLOCK``
     - in a second report, on a trip
   * - 2
     - ``PULSE_FROZEN``
     - in the first report, when the ring was frozen
   * - 3
     - ``PULSE_NO_TRAIL``
     - in a second report, when a clock loss, a stop or a training cuts the
       pulse off
   * - 4
     - ``PULSE_RELOAD``
     - in the first report, when the last leading trigger that the
       sequencer issued before the pulse took its number came within 1,023
       dp_clk cycles after a tap reload was issued
   * - 5
     - ``PULSE_RESTART``
     - in every report of pulse 0, which is the first pulse after a
       ctrl_clk reset

A clock loss or a cut that the copies see in the ctrl_clk cycle in which
the pulse's number arrives sets its flags in the first report instead.

The freeze level and the first frozen pulse (``freeze_pulse``) change on
the same ctrl_clk edge, and ``freeze_pulse`` takes the number of the next
pulse to be numbered. A pulse counted on that edge is already included and
is reported without ``PULSE_FROZEN``. Every pulse reported with
``PULSE_FROZEN`` therefore has a number at or above ``freeze_pulse``,
and every other pulse a number below it. The release clears the level and
leaves ``freeze_pulse``. The record manager copies ``PULSE_RELOAD`` into
record flag bit 5.

Tap reload
~~~~~~~~~~

The trigger part issues the tap reload only while no pulse window is open:

* one dp_clk cycle after a successful training result, and
* 8,192 dp_clk cycles (102.4 us) after a trailing trigger or after a pulse
  cut off without one. The delay is 2^SEG_LOG2 clocks for the trailing
  segment's post-trigger capture plus 4 x 1,024 clocks for the longest
  trailing fit window, and it follows the parameter in short simulations.

A leading trigger within the delay cancels the reload, and the next
trailing trigger starts the delay again. A leading trigger is never held
back by a reload. An edge that the detector reports during a reload is
triggered as usual and reported with ``PULSE_RELOAD``, because its segment
and fit window can miss samples.

Excursion check and interlock
-----------------------------

The excursion check is armed in every clock ``k`` with ``holdoff <= k -
T_lead < pulse_end`` once the pulse has been confirmed, where ``T_lead`` is
the word of the leading edge that started the window. The window and the
check work in the run state with the lanes trained, whatever the run
setting. A detected trailing edge never disarms it, so a loss of RF inside
the pulse is a magnitude excursion and trips the interlock, and a single
upset that fakes a trailing edge cannot leave the rest of the pulse
unguarded. An excursion that begins before the first armed clock is timed
from that clock.

The datapath is a single copy, so the trigger part does not arm the check
on a detector edge alone. It compares M with ``mag_on`` in every valid clock
and counts the consecutive valid clocks on either side of it. The window's
pulse is confirmed when M has been at or above ``mag_on`` in each of the
last G + 1 = 8 valid clocks, where G is the longest run of clocks that one
upset can change (derived below). The copies see the confirmation two
clocks after the last word of that run, and no earlier than the clock after
the leading edge, and arm from the clock after that. A pulse whose M
reaches ``mag_on`` at its leading edge is therefore armed from ``T_lead +
10`` at the earliest, and a holdoff below 10 acts as 10. A pulse whose M
never stays at or above ``mag_on`` for 8 clocks is not checked.

A leading edge restarts the window, with a new ``T_lead``, while the
window's pulse is unconfirmed. After the confirmation it restarts the
window only once M has been below ``mag_on`` for the 64 consecutive valid
clocks that end three clocks before the leading edge. The window takes a
leading edge in the same way when the trigger sequencer ignores it because
it is still in-pulse, so a lead without a trail cannot hold the window. The
sequencer's triggers do not depend on the window, but the pulse numbers do
(see Trigger sequencer). A pulse that starts less than 66 clocks (0.825 us)
after M of a confirmed pulse fell below ``mag_on`` gets no window of its
own, and a dropout or a noise edge inside a pulse does not move the window.

These rules rest on the spread of one upset. One bad sample at the filter
input changes Q of every sample within 23 of it, and these lie in at most
seven consecutive words, because a sample in lanes 1 to 6 of word ``w``
reaches words ``w - 3`` to ``w + 3``. The CORDIC works on one sample at a
time, and the unwrap and detection stages hold each word for one clock. A
flop anywhere from the capture to the detector output, a whole capture word
or a delay line register included, therefore changes M, the gate and the
edge flags in at most G = 7 consecutive clocks, and a flipped detector
state flop changes only the edge flags. F can differ in G + 1 clocks,
because lane 0's phase step takes lane 7 of the word before. Without RF,
every clock that the upset leaves alone has M below ``mag_on``, because a
lane at or above ``mag_on`` would be a leading edge, so no run of 8 clocks
at or above it can form and the window of a phantom edge is never armed.
Inside a pulse whose M stays at or above ``mag_on``, no run of 64 clocks
below it can form, so a glitch that gives a trailing and a leading edge
cannot restart the window over the pulse's fall. The run of 64 is also
longer than the slowest trip, L - 1 + 48 = 63 clocks, so a loss of RF that
the check sees as an excursion trips before any leading edge can restart
its window.

Near the leading edge one upset can still move the window. It can hide or
fake the detector's edge for up to G clocks, and before the confirmation it
can make the window restart up to 2G = 14 clocks after the first clock in
which M reaches ``mag_on``. Choose ``holdoff`` and ``pulse_end`` so that the
window starts at least 16 clocks (200 ns) after the settling and ends at
least 16 clocks before the fall. Add to the second margin the clocks that M
takes after the leading edge to reach ``mag_on``.

A leading edge taken while a tap reload window is open (reported with
``PULSE_RELOAD``) can come up to the whole blank after the true edge,
because the detector sees the edge only at the first valid word. Its check
still starts ``holdoff`` words after the edge, but it ends ``pulse_end``
words after the reload was issued. The edge and the blank pass through the
same datapath, so the true edge cannot reach the trigger part before the
first blanked word, which comes after the issue. The window therefore never
reaches past the end that the true edge would give, and it is empty when the
holdoff ends later. The window end is taken at the leading edge, so a
``pulse_end`` write applies from the next pulse.

Each clock the trigger part computes

::

   avg = (sum of the last L values of F) >>> log2(L),  L = 1, 2, 4, 8 or 16

over the current clock and the L - 1 before it. The average runs over every
clock, armed or not, and is cleared only when L changes. A word without the
valid flag enters the history as zero. An armed clock is an excursion clock
when ``avg`` is below ``freq_low`` or above ``freq_high``, or M is below
``mag_low`` or above ``mag_high``. A persistence count counts consecutive
excursion clocks and trips in the clock in which it reaches the threshold

::

   N = min(max(persist, L + 12), 48)

The register write already limits ``persist`` to 48, and the trigger part
applies the limit again so that the bound does not rest on the register
path. The running average and the persistence count are state of the
control copies. A trip sets the interlock flag of the record of the pulse
whose window tripped, when that pulse took a number. A trip in the window
of a pulse that took none, with the run setting off, drops the permit and
is counted in TRIPS, but marks no record.

The floor ``L + 12`` is chosen so that no single upset upstream of the
copies can trip the interlock inside an armed window. One upset changes F
in at most G + 1 clocks, which the average holds for L - 1 clocks more, and
M in at most G clocks. Held capture settings are applied from voted state
every clock, so they cannot hold an error longer. The longest excursion
that one upset can cause is therefore ``L + 7`` clocks, five below the
floor.

The check is pipelined in four registers after the trigger register
(running sum, average, excursion clock and persistence count). A trip holds
an excursion level into the copy's ctrl_clk part for eight dp_clk clocks,
which is five ctrl_clk cycles. The ctrl_clk part
latches the interlock, which drops the permit until the interlock reset
command. The permit is also low while the lanes are untrained or a port
clock is missing. Each copy drives its permit from a flop, and the pin is
the majority of the three flops with no flop after the voter.

Latency
~~~~~~~

The limit is 2 us from an excursion at the ADC pins to the permit pin. From
the detector word that starts an excursion, the persistence count reaches N
on the word N - 1 clocks later, and the trip level rises three dp_clk cycles
after that word's trigger register edge, which is N + 2 cycles in all (30 at
N = 28, 50 at N = 48). A frequency excursion first has to move the average
across the window, which adds up to L - 1 clocks. The trip level then passes
two synchronizer flops, and the permit flop falls on the third ctrl_clk
edge, 40 to 60 ns after the trip level. No flop follows the voter.

The budget below takes the longest average (L = 16), the persistence clamp
(N = 48) and a frequency excursion:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Time
   * - ADC conversion and output (assumed)
     -
     - 100 ns
   * - Capture, at most 70 samples
     -
     - 109.4 ns
   * - Hilbert filter
     - 10 at 80 MHz
     - 125 ns
   * - CORDIC
     - 18 at 80 MHz
     - 225 ns
   * - Unwrap and detection
     - 4 at 80 MHz
     - 50 ns
   * - Average crossing the window, L - 1
     - 15 at 80 MHz
     - 187.5 ns
   * - Persistence and trip level, N + 2
     - 50 at 80 MHz
     - 625 ns
   * - Synchronizer and permit flop
     - 3 edges at 50 MHz
     - 60 ns
   * - Voter, routing and output buffer (assumed)
     -
     - 20 ns
   * - Total
     -
     - 1,501.9 ns

The margin is 498.1 ns. With the default settings (L = 16, N = 28) the
persistence stage is 30 cycles and the total 1,251.9 ns. A magnitude
excursion needs no average and is 187.5 ns faster. The budget holds for an
excursion that begins in an armed clock, and the confirmation of the pulse
adds nothing to it, because it only moves the first armed clock. The
control unit testbench measures 50 dp_clk cycles from the first excursion
word to the trip level and 678 to 683 ns from the same word to the permit
flop at N = 48, depending on the phase between the two clocks. It samples
the permit on the falling ctrl_clk edge, which adds 10 ns.

Settling fit
------------

For each edge the fit models the gated block frequency as

::

   B(n) = f_final + A q^n,    n = 0, 1, ... blocks after the trigger word

The leading window runs from the block that starts at the leading trigger
word to the last whole block before the trailing trigger word. The
trailing window runs from the trailing trigger word until the first block
whose gate is 0. Each window is at most 1,024 blocks (51.2 us). Blocks whose
gate is 0 inside the leading window carry no weight.

Settling time is the time after the trigger word at which the fitted curve
enters the band ``fit_band`` around f_final for good, ``tau ln(|A| /
band)`` with ``tau = -1 / ln q`` blocks, and zero when ``|A|`` is within
the band. Overshoot is the largest excursion of the trace, smoothed by a
moving average of ``2^fit_smooth`` blocks, beyond f_final on the side
opposite to A, as a fraction of ``|A|``.

The fit engine below computes these from the gated blocks in fixed point.

Fit engine
~~~~~~~~~~

Each edge type has its own trace buffer of 1,024 words, written on dp_clk
one block a word and read by the fit engine on sram_clk. A word is a 36-bit
SECDED codeword of 29 data bits (B, the gate and seven zero bits), and a
block with an uncorrectable word carries no weight. A scrubber reads one
word every 8 sram_clk cycles and sweeps both buffers in about 0.17 ms.
While the writer fills a buffer, only words at least four behind its count
are scrubbed, and words 0 to 3 only while the engine holds the buffer.
Edges reach the engine through a 16-entry event queue in trigger order, and
the engine fits one edge at a time, the oldest first.

An event entry holds the edge type, a flag for an edge that found its
trace buffer busy and the pulse number, as a 41-bit SECDED codeword and a
34-bit plain copy. A double error makes the codeword uncorrectable only
when both bits lie in it, and the copy is then whole, so the engine takes
the copy instead. An entry read as skipped would leave its window
unclaimed, and the writer would then refuse every later edge of its type
until the next sweep.

The buffers are swept between pulses. Once the engine has been idle with an
empty event queue for 64 sram_clk cycles, and every 64 cycles after that,
each trace buffer that is held or whose window has closed is given back to
its writer. The event of a window is in the queue within a few cycles of
the trigger that opened it, so a buffer found this way belongs to no edge.
An upset in the engine's edge under way, its event handshake or a buffer's
ownership flags, which could otherwise leave a window unclaimed or a buffer
held for good, then spoils the fits of one pulse, either its own pulse or
the next one.

A capture word dropped for an uncorrectable port B FIFO codeword enters
the Hilbert filters as zeros, which changes the detect words from three
before it to three after it. The core follows each dropped word through
the datapath latency (32 dp_clk cycles) and flags these seven detect
words. Each writer notes a flagged word in the blocks it writes and in the
block that closes a trailing window, and the note is read from sram_clk
with the closed flag, which rises later. The engine sets FIT_UNCORRECTABLE
for an edge whose window holds a note, whose event entry was uncorrectable
or for which it reads an uncorrectable trace word in any pass. The mark is
kept in its own flop and joins the status when the result is handed over,
so it adds no logic to the finishing states.

The trace is taken relative to its first gated block, so the sums stay
small. For a trial factor ``q`` the engine forms exact sums over the gated
blocks, with ``p[n] = q^n``:

::

   S0 = sum 1        Y0 = sum B       YY = sum B^2
   S1 = sum p        S2 = sum p^2     Y1 = sum B p
   D  = S0 S2 - S1^2                  (determinant)
   Na = S0 Y1 - S1 Y0                 (numerator of A)
   Nc = S2 Y0 - S1 Y1                 (numerator of f_final)

The basis ``p[n]`` is kept in Q0.24. It starts at 2^24 - 1 and each block
takes ``floor(p q / 2^24)``. Two trial factors are evaluated in alternate
clocks through a two-clock loop in four MULT18X18D. Each trial is ranked
by its key ``Na^2 / D``, which is S0 times the sum of squares that the
exponential explains. The key is computed from 24-bit mantissas of ``|Na|``
and D as a 25-bit mantissa with an exponent.

The factor is searched as ``q = 1 - 2^-u``:

1. A scan takes u = 0.5 to 12.5 in octaves (13 trials), which covers tau
   from 0.8 to about 5,800 blocks.
2. The two highest local maxima of the key are kept, the lower u first on
   a tie.
3. Each is refined by halving steps from half an octave down to 2^-9
   octave, and the better of the two wins.
4. One more pass forms the sums at the chosen factor, from which
   ``f_final = Nc / D`` and ``A = Na / D``.

Both maxima are refined because a search that refined only the higher one
missed a window in the accuracy run whose key had two maxima within 0.5 %
of each other.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - u
     - Q4.11, 1,024 to 25,600
   * - B relative to the first gated block
     - 22 bits signed
   * - S0, Y0, YY
     - 11 bits, 33 bits signed, 53 bits
   * - S1, S2, Y1
     - 34 bits, 58 bits, 56 bits signed
   * - D and Na
     - 72 bits
   * - Key
     - 10-bit exponent, 25-bit mantissa
   * - f_final and A
     - 42 bits signed with 11 fraction bits, saturated at 2^40 - 1
   * - Logarithms
     - base 2 by repeated squaring of a 32-bit mantissa, 30 fraction bits

The settling time is ``32 log2(|A| / band) / (-log2 q)`` samples, formed
from the two logarithms, and 0 when ``|A|`` is within the band. f_final is
added to the reference block and returned with 11 fraction bits, which is
the 32-bit fraction of 640 MHz. ``blocks`` reports S0.

The status follows the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Case
     - Status
     - Fields
   * - No gated block
     - FIT_SHORT_WINDOW
     - all 0
   * - Fewer than 8 gated blocks
     - FIT_SHORT_WINDOW
     - f_final the mean of the gated blocks, settling and overshoot 0
   * - Search ends at u = 0.5 or 12.5
     - FIT_SEARCH_EDGE, FIT_NO_SETTLING
     - settling 0xFFFFFF, overshoot 0
   * - Exponential not significant
     - FIT_NO_SETTLING
     - f_final the mean, settling and overshoot 0
   * - Settling longer than the window
     - FIT_NO_SETTLING
     - settling as computed, overshoot 0
   * - Otherwise
     - FIT_OK
     - all fitted

The exponential is significant when ``J (S0 - 3) >= 16 (E - J)``, where J
is its key divided by S0 and E the sum of squares of the trace about its
mean. FIT_CLOCK_LOSS is added when the window was sealed by a clock loss,
and FIT_UNCORRECTABLE as described above. A chirp has no settling, and its
leading window is reported through one of the three FIT_NO_SETTLING rows.

A 1,024-block window was measured at 57,049 sram_clk cycles (0.57 ms). The
worst case of about 81,000 cycles (0.81 ms) applies to a window of any
length. Both edges of one pulse can therefore take more than 1 ms together,
which is well inside the 20 ms pulse period. An edge whose trace buffer is
still held by the previous edge of its type is not fitted. An edge that
finds all 16 event entries taken gets no window and no fit result.

A dp_clk reset alone reports the open window as FIT_NOT_FITTED. An sram_clk
reset alone drops results that have not yet been handed over. After a clock
loss the seal must be followed by a dp_clk reset before the ADC clock runs
again, which the control copies ensure.

Accuracy
~~~~~~~~

The bit-exact model of the fit is compared with a double-precision
nonlinear least-squares fit of the same gated blocks on 200 synthetic
pulses (steps, ringing, chirps and noise, 400 windows) at 40 dB SNR, for
four seeds. The targets are 1 kHz on the final frequency and 5 % on the
settling time. The double-precision fit places each window in one of three
groups (settled, no settling or short), and the status of the bit-exact fit
must agree with it. The final frequency is judged on every window whose
record carries one, which is every window of the four runs. The settling
time is judged on the settled windows.

.. list-table::
   :header-rows: 1

   * - Seed
     - Settled windows
     - No-settling windows
     - Final frequency judged
     - Final frequency misses
     - Worst final frequency, settled windows
     - Worst final frequency, all windows
     - Worst settling time
   * - 2024
     - 210
     - 190
     - 400
     - 50
     - 124.9 Hz
     - 1.53 MHz
     - 0.166 %
   * - 7
     - 212
     - 188
     - 400
     - 57
     - 193.6 Hz
     - 39.5 MHz
     - 0.196 %
   * - 99
     - 212
     - 188
     - 400
     - 41
     - 151.4 Hz
     - 7.02 MHz
     - 0.451 %
   * - 31337
     - 219
     - 181
     - 400
     - 43
     - 149.7 Hz
     - 4.86 MHz
     - 0.920 %

The settling time meets its target, and the status agrees with the
double-precision fit, on every window. The final frequency target is missed
on 191 of the 1,600 windows. All of them are windows that both fits flag
FIT_NO_SETTLING, and all but one (a trailing window of a noise pulse) are
leading windows. In these windows the fitted curve settles far beyond the
window, and f_final is its asymptote. That value moves by ``|A|`` (0.7 to
190 MHz here) times any relative error in the decay factor. The engine's
basis (2^-u from its table, floored in every block), its search step of
2^-9 octave and its 25-bit key leave such an error. These misses are errors
of the bit-exact fit. The double-precision fit computes f_final from the
same gated blocks by the same rows of the status table, at the factor that
it finds best.

.. list-table::
   :header-rows: 1

   * - Cause
     - Misses (seeds 2024, 7, 99, 31337)
     - Error
   * - Both fits end at u = 12.5, where the engine's basis decays 1 to 2
       parts in 10^4 faster than q^n.
     - 30, 26, 22, 20
     - 1.0 to 10.3 kHz
   * - The double-precision fit ends at u = 12.5, and with the engine's
       basis the key peaks 1 to 17 steps of 2^-9 inside the edge. The engine
       reports the fit at that factor, or the mean when it finds the
       exponential not significant.
     - 4, 10, 5, 7
     - 3.3 kHz to 39.5 MHz
   * - Neither fit ends at an edge and the settling time is longer than the
       window. The residual at the engine's u is within 3 parts in 10^5 of
       the best, and that u lies up to 15 steps of 2^-9 from the other
       fit's.
     - 16, 21, 14, 16
     - 1.4 kHz to 1.65 MHz

``make accuracy`` runs seed 2024. Each expected miss is listed in
``tests/cases/accuracy/expected_misses.txt`` with its seed, pulse, edge and
cause. The run prints every miss, marked as listed or not, and the number of
windows on which the final frequency was judged. It fails on a miss that is
not listed and on a listed window that no longer misses.

The run record (Settling fit accuracy run) gives the pulse set, and the
record of the run that judges every window (Settling fit accuracy run,
final frequency of every window) splits each miss into its causes.
Overshoot has no target and was not judged. The model has no ringing term,
so a ringing pulse is judged against the best exponential. The run injects
no SECDED errors and has no window cut short by a clock loss. The fit unit
testbench covers the clock-loss case.

Segment buffers
---------------

Unit 0 keeps a segment around each leading edge and unit 1 around each
trailing edge, both from the same sample stream, so overlapping segments
never share storage. A unit has two halves of 32 EBRs each, organized as 8
lanes by 4 EBRs of 1,024 x 18. A half holds 4,096 clocks, which is 32,768
samples as codewords:

::

   4,096 clocks x 8 samples x 18 bits = 589,824 bits = 32 x 18,432 bits

The half size is 2^SEG_LOG2 clocks, a top-level parameter that is 12 at
full size and smaller in the short simulations. The write port runs on
dp_clk and fills the free half as a ring while the trigger part arms the
unit. Each word passes a register stage before the memory. For a trigger in
word ``T`` the segment is words ``T - pre`` to ``T - pre + 2^SEG_LOG2 -
1``, and capture goes on after the trigger until the last of these words is
written. The half is then sealed with its start address and trigger lane,
and the ring moves to the other half.

The pre-trigger length ``pre`` is the PRETRIGGER register, clamped to
``2^SEG_LOG2 - 50`` (4,046 at full size). The unit sees a trigger 33 clocks
after its word and writes that word a clock later, so above ``2^SEG_LOG2 -
34`` the ring would already have overwritten the start of the segment.
Sixteen clocks more are kept so that the drain side can grant the next half
before the capture ends.

The unit counts the clocks written since the ring entered the half. A
trigger is taken only when at least 33 clocks have been written, and the
record gives the valid pre-trigger length ``min(pre, clocks written -
33)``, which is short for an edge soon after arming. Halves start as zero
codewords after configuration.

A word that leaves the capture without its valid flag, during a tap reload
or for an uncorrectable port B FIFO codeword, is written as zero samples.
The unit counts the words written since the last such word, and flags a
segment that holds one in its pretrigger span or its capture as blanked
(segment flag bit 2). Words written before the ring entered the half are
not counted, because the valid pre-trigger length already excludes them.
Each half's flag crosses to sram_clk through the claim's synchronizer,
because it settles no later than the claim falls.

The pulse number of a trigger is taken from the voted trigger into two
registers. The parity of the second travels with the number through the
trigger entry, the drain side and the descriptor, so an upset in any
register on the way shows as a parity error. The later numbers of a held
run are formed by an adder, and their parity is formed again from the
number, the stored parity and the sum, so an error in the stored number
still shows. The fit carries the parity of each fit event's number from
the decoded event to its result in the same way. The run count of a held
run is not protected.

An edge is a lost segment when it arrives while the unit is still in the
post-trigger capture of the previous edge of its type, while the other half
is still sealed, draining or granted, or while the queue of trigger entries
is full. The edge keeps its fit, and its record says that the segment was
lost. Trigger entries cross to sram_clk through a four-entry FIFO, each
entry a SECDED codeword. Lost edges that find the FIFO full are held as one
run with a count. Every trigger gives exactly one descriptor, in trigger
order, and a lost descriptor waits behind a stored one ahead of it. The
descriptors of a held run have consecutive pulse numbers, and every one
after the first reports lane 0.

Beside its codeword each FIFO entry keeps a plain copy of the stored flag,
the half, the pulse number with its parity and the run count (51 bits). A
double error makes the codeword uncorrectable only when both bits lie in
it, and the copy is then whole. The drain takes an uncorrectable entry with
the fields of its copy and clears the others, so its start, offset and lane
are not used. It still waits for the half of a stored entry to be sealed
and then gives it back without reading it, because the write side may have
sealed that half and would otherwise never get it again. The segment is
reported lost with segment flag bit 3 under the copy's pulse number, so the
record leaves with the other parts. The entry is counted as uncorrectable
and its segment as lost.

The write count crosses to sram_clk as a Gray count, and it moves a clock
after the memory write, so the drain side never sees a word counted before
it is in the memory. When the ADC clock stops, the sram_clk side seals the
half at the last word written and marks the segment short. The word in the
register stage is lost with the clock, so the length is exactly what is in
the memory. The ADC domain reset may be asserted only while the seal request
is raised, and the request stays raised until the reset is asserted (see
clock loss).

The read port runs on sram_clk and reads 8 lanes a cycle for the drain and
for the scrubber. The drain checks and corrects every codeword and passes
the corrected codeword on. The scrubber reads one address every 64 cycles
from a half that the write side does not claim and writes back only a word
with a corrected codeword. A sweep of the 8,192 addresses of both halves
takes 524,288 cycles (5.2 ms). The half that the ring is writing is never
scrubbed, because it is rewritten every 4,096 clocks (51 us). The corrected
counter of a unit counts corrections by the drain and by the scrubber.

SRAM and records
----------------

Two 512K x 36 pipelined synchronous SRAMs with no bus turnaround share
address and control and act as one 512K x 72 memory at 100 MHz. The SRAM
controller on sram_clk writes the drained segments of every pulse, keeps
the pulse headers in an on-chip header store, sends each complete pulse as a
record and scrubs both memories. A 72-bit word holds four sample
codewords, lanes 0 to 3 or 4 to 7 of one clock, exactly as the segment
buffer delivered them, so codes pass into the SRAM unchanged and are
checked at every hop.

The segment units' block RAM rows lie far from the SRAM pins. Each drain
stream therefore reaches the record manager through a register slice and
then a two-entry FIFO. Each descriptor stream and the fit result pass two
two-entry FIFOs, one in the core and one in the record manager. The
manager's acceptance then reaches only its own FIFO, and the offered pulse
numbers are compared from that FIFO's flops. The unit to accept is a
flop, and the fit's pulse number is compared from a copy in flops of its
own, because the fit FIFO's data flops are placed with the wide held fit
at the header store. A
slice or FIFO passes one word a clock, keeps the order and drives its
valid and ready from flops (ready is low in reset and in the first clock
after it), so a record is the same with or without them, and no path runs
from a segment unit or the fit engine to the command queue within one
clock. The FIFO loads the entry under its write pointer in every cycle in
which that entry is free, so the enables of its data flops come from its
own flops alone. The record manager's drain or descriptor ready reaches
only the FIFO's state flops, and the command queue grants a drain from
flops (see Command order), so no path runs from a FIFO's valid through the
queue's arbitration back into the FIFO.

The two-entry FIFOs hold items across pulses, and one wrong pointer or
fill flag would add or lose an item and shift every later record. Each
FIFO therefore keeps its state in three copies, each reloaded from the vote
every clock. A copy holds the read pointer, the output valid, the input
ready and a load flag for each entry, which marks the free entry under the
write pointer. The write pointer and the fill flags are derived from these.
The output valid, the input ready and each entry's load enable are the
vote of three flops, and the output data is selected by the voted read
pointer. A single upset in a copy is outvoted and rewritten one clock
later, so the FIFO neither adds nor loses an item.

An upset in a slice's valid or last flag, or in the last flag held in a
FIFO entry, can still drop or add a word, or end a drain early. The words
left over from a drain ended early are flushed by the record manager (see
Records), so such an upset spoils only the record of that drain. The line
buffer of the segment unit's drain side has the same exposure.

Memory layout
~~~~~~~~~~~~~

The memory is a ring of 32 slots of 16,384 words, one slot a pulse. Slot
``s = pulse mod 32`` holds words ``16,384 s`` to ``16,384 s + 16,383``. The
leading segment starts at word 0 of the slot and the trailing segment at
word 8,192, two words a clock:

::

   32 slots x 2 segments x 4,096 clocks x 2 words = 524,288 words = 512K

A drain longer than 8,192 words has its excess dropped, so it cannot reach
the next segment. The slot of a pulse is its voted pulse number modulo 32.

Header store
~~~~~~~~~~~~

The header store holds 64 entries of eight 72-bit words in two EBRs (512 x
72). A pulse uses entry ``{frozen, pulse[4:0]}``: its slot entry, pulse
modulo 32, or the live entry 32 plus pulse modulo 32 if it started while
the ring was frozen. Each word is a SECDED
codeword of 64 data bits, laid out so that most header packet fields are
halves of one word:

.. list-table::
   :header-rows: 1

   * - Word
     - Data bits 63 to 32
     - Data bits 31 to 0
   * - 0
     - record flags in bits 39 to 32
     - pulse number
   * - 1
     - timestamp, high half
     - timestamp, low half
   * - 2, 4
     - final frequency (leading, trailing)
     - settling time
   * - 3, 5
     - overshoot, status
     - blocks in bits 26 to 16
   * - 6, 7
     - segment length, trigger offset (leading, trailing)
     - valid pre-trigger length, lane, lost and short flags

The store has one write port and one read port. The record manager always
wins the write port and the readout the read port, and the scrubber uses a
port in a cycle the others leave. A record manager write reaches the EBR a
cycle after it is issued, the record manager signals a record a cycle after
its last header write, and the readout reads the entry at least two cycles
after that, so it always sees the complete header.

Records
~~~~~~~

The pulse report of the control copies opens a pulse. The record manager
acts on a report only after it has waited eight cycles, so that a freeze set
before the pulse started has reached the voted settings. It then claims the
pulse's header entry and writes its defaults (lost segments, fits with
status 0x02). At most two pulses are open, indexed by the low bit of the
pulse number.

A descriptor or fit result whose pulse number is 1 to 15 past the newest
report waits in its queue until that report arrives, and so does every item
before the first report after a reset. Every other item is taken. One that
matches an open pulse is written to its entry, and one that matches no open
pulse belongs to a closed pulse and is dropped with its drain data. An item
whose pulse number fails its parity is taken at once and matches no pulse,
so an upset number spoils only its own record and never holds back the
items behind it. A taken descriptor or fit result is compared with the open
pulses in the cycle after it is taken, and the registered result is acted
on a cycle later, so the table and the header writes never wait for a
compare of 32-bit pulse numbers in the same clock.

The manager takes an item only after it has been offered in an idle cycle
that took nothing, with no pulse report waiting or arriving and no pulse to
complete. A descriptor must also find its unit's drain idle in that cycle.
A fit result must be offered in two such cycles in a row, because its
pulse number is copied into a register first and classified from there.
These rules only delay an item by a cycle and never change a record.

Each unit's drain has a busy flag in a single register. A drain word is
offered only after its descriptor, so a word offered while the unit has
neither a drain in progress nor a descriptor waiting is left over from a
drain that an upset ended early. It is flushed with the rest of that drain,
up to its last word, without an SRAM write. A busy or flush flag that has
seen no drain word for 255 cycles is cleared, because a drain word follows
its descriptor within a few cycles. An upset in the busy flag or in a
slice's valid or last flag therefore spoils at most the record of its
drain.

A record is sent when its pulse has its report, both descriptors with their
drains complete and both fits. A report marked without a trailing edge,
either the first report or a second report of the same pulse, completes the
record without the trailing parts. A report whose number and timestamp
equal those of the last pulse opened at its index is a second report and
adds its flags. If that pulse's record has already been queued, the flags
are written into header word 0 and the record is queued again, so it is
sent whole a second time. A report with the same number and another
timestamp carries an upset and is dropped, unless it has ``PULSE_RESTART``
and its number is not the newest pulse number plus one. Such a report
closes both open pulses with what they have, as below, opens its pulse and
forgets the pulse last opened at the other index, so the next report is not
taken for a second report of an earlier pulse. A restart flag on a report
that continues the numbering comes from an upset and is ignored. A report
that arrives while the pulse two numbers earlier is still open closes that
pulse with what it has, sets record flag bit 3 if its trailing descriptor
or trailing fit is missing, and leaves the missing parts at their defaults.
Records complete in pulse order: a complete pulse waits while the pulse
just before it is open. A claim cuts a readout of its entry in progress and
drops a record of its entry that is still queued. Status counter 17 counts
the cut readouts when the claim arrives, and counter 18 the dropped records
when the readout skips them.

The readout first copies the header entry into its packet buffer, then
reads the whole record once to count uncorrectable codewords for the
header, then sends the header from the copy. Each sample packet is read
into the packet buffer and counted before its first word is sent. Every
codeword is checked on both reads, and one that is uncorrectable on the way
out is sent as 0x8000. The packet buffer is not scrubbed, because a word
lives there for a few microseconds and is checked when it leaves. The
readout hands its words to the record FIFO through a two-entry FIFO, so the
record FIFO's ready, which comes from its voted room flags, reaches only that
FIFO's pointer and fill flops and not the readout's state. A word is
offered to the record FIFO one clock after the readout loads it.

The record queue holds four records. A pending dump and the queue are
served in turn. At the specified rates the queue never holds more than two
records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Records per pulse, at most (one, plus one for a late report that
       sends a closed pulse again)
     - 2
   * - Pulse period at 50 pulses a second
     - 20 ms
   * - Bytes on the wire per record, header packet and 128 sample packets
       with 66 bytes of Ethernet, IP and UDP overhead each
     - 141,706
   * - Time on a 1 Gb/s link per record
     - 1.13 ms
   * - Count pass, 16,384 reads
     - 0.16 ms
   * - Packet fills, 128 times 128 reads and pipeline
     - 0.18 ms
   * - Readout time per record or dump, at most
     - 1.5 ms
   * - Longest wait of a record (one record in service, one dump, one
       record ahead)
     - 4.5 ms

A record that finds the queue full is not sent, and status counter 11
counts it. This needs the record stream to be held off for at least two
pulse periods.

Freeze and dump
~~~~~~~~~~~~~~~

A rising edge of the post-mortem input or the freeze command sets the
freeze in the control copies, which record the number of the next pulse to
start as the first frozen pulse. A pulse is frozen when the voted freeze
level is set and its pulse number minus the first frozen pulse, taken as a
signed 32-bit difference, is zero or positive. A pulse that started before
the freeze therefore still completes into its slot. Each copy's settings
are synchronized on their own into sram_clk, the freeze bit is delayed one
cycle more than the pulse number that came with it, and the three are voted
bit by bit.

The decision is made twice, each time into its own triplicated register.
When the pulse report has waited eight cycles, it chooses the header entry,
the slot entry or the live entry. When a descriptor is taken, it is made
again from the descriptor's pulse number. A drain writes the SRAM only if
both decisions say not frozen and the descriptor matches the open pulse.
The slot and write enable of each drain are also kept in triplicated
registers. Record flag bit 0 comes from the intake decision.

The intake decision also takes the ``PULSE_FROZEN`` flag of the report,
which can add a freeze but never remove one. The report crosses into
sram_clk in single registers, so one upset in it must not drain a frozen
pulse into its slot. An upset in its pulse number that makes a frozen pulse
look older than the freeze still leaves it in a live entry.

A frozen pulse is a live pulse. Its drains are consumed without an SRAM
write, and its record carries flag bit 0 and no sample packets. A write of
DUMP_SLOT sends that slot again from the SRAM with flag bit 4, whether the
ring is frozen or not. The release command clears the freeze and cancels a
dump that has not started. It moves no live entry. A pulse that was frozen
at intake stays in its live entry after a release, so its drains are still
dropped.

Command order
~~~~~~~~~~~~~

Every SRAM access passes through one command queue, which issues at most
one command a cycle. The order in which it issues commands is the order in
which the SRAM executes them.

.. list-table::
   :header-rows: 1

   * - Priority
     - Source
     - Rule
   * - 1
     - drain write
     - While both segment units drain, only the unit with the turn may
       write. The turn passes to the other unit when that unit offers a
       word and the unit with the turn either writes or offers none.
   * - 2
     - scrub write-back
     - Only a word with a corrected codeword is written back, and an
       uncorrectable codeword is written back as it was read.
   * - 3
     - scrub read
     - One read is owed every 188 cycles, and owed reads are kept, so a
       drain burst delays the sweep but does not lengthen it.
   * - 4
     - readout read
     - Takes every cycle the others leave, and never holds off a drain word.

A read is issued only when no write was issued in the two cycles before it,
so every read finds the data of every earlier write in the array and the
controller never relies on the part forwarding its own write data. A write
is never issued in the cycle after a read, so the SRAM releases DQ before
the controller drives it. In that cycle no command is issued, and a write
that waits for it goes first in the next cycle. A drain write to the word
under scrub, in any cycle from the scrub read to its write-back, drops the
write-back. A record is queued for readout only after its last drain word
has been issued.

The drain grant is formed from flops alone (the turn, the busy flags of the
two drains and the read issued in the last cycle) and never from the words
offered in the same clock, so a drain's ready does not wait for the queue's
arbitration. A unit that holds the turn and offers no word therefore loses
that cycle, and the other unit writes one cycle later. When both units
offer a word in every cycle they alternate word by word.

The idle cycle costs the drain nothing while it offers a word every cycle,
because a read is issued only after three cycles without a write and the
drain has priority over every read. A drain with gaps is delayed by at most
one cycle for each read, and each read needs three drain-free cycles before
it, so the drain is lengthened by at most a third. A segment of 8,192 words
drains in 82 us alone and 164 us when both units drain together.

Scrubbing
~~~~~~~~~

The SRAM scrubber owes one read every 188 cycles, so a sweep of 2^19 words
takes 0.986 s and uses 0.53 % of the cycles, plus one write for each
corrected word. The header store scrubber reads one word every 1,024
cycles, and its 512 words take 5.2 ms. Both write back only a word with a
corrected codeword. Every word they find uncorrectable is counted on every
pass.

Bandwidths
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Traffic
     - Words a pulse
     - Share of the bus at 50 pulses a second
   * - Drain writes
     - 16,384
     - 0.82 %
   * - Readout reads, two passes
     - 32,768
     - 1.64 %
   * - Scrub reads, one sweep a second
     -
     - 0.53 %

Ethernet and register bus
-------------------------

The MAC drives an external 1000BASE-T PHY over RGMII at 1 Gb/s, full
duplex only. It answers ARP requests for its address, ICMP echo requests
and UDP register requests. Frames carry no VLAN tag and are 64 to 1,518
bytes with the FCS. Each pulse goes out as a header packet and then up to
128 sample packets of 512 samples, 141,706 bytes on the wire. At 50 pulses
a second this is 56.7 Mb/s, 5.7 % of the link.

Records cross from sram_clk into eth_tx_clk through a FIFO of 512 words of
33 bits in EBR, each word a SECDED codeword. The FIFO takes a packet with
its length and publishes it only when its last word is written, so a packet
is sent only when it is complete. Readout never stalls the drain.

The link is up when activity of the receive clock has been seen within the
last 255 eth_tx_clk cycles, the in-band link status of the PHY is set, and
MDIO does not report the link down. MDIO can only veto, and only when a PHY
answers at address 0. The PHY reset is held for 2^20 eth_tx_clk cycles
(8.4 ms). The analyzer reads the PHY's status register 2^17 eth_tx_clk
cycles after the end of its previous read (1.08 ms between reads), from the
eth_tx_clk reset on, also during the PHY reset.

A record packet is dropped and counted when the link is down, when its
length is 0 or above 1,472 bytes, when the FIFO runs empty in the middle
of it, or when a FIFO word outside its samples is uncorrectable. Answers
without a link are discarded. The transmitter sends one frame at a time and
takes an answer ahead of the next record packet.

The FIFO's write side tracks the packet boundaries of the record stream in
a single flop (``cut_packet``), which is datapath state. It is set while a
packet is taken and cleared by the packet's last word. The write side reads
it only while it waits for a header word, and finds it set there only when
an eth_tx_clk reset ended in the middle of a packet. The rest of that
packet is then taken and discarded. An upset that sets the flop between
packets discards the next packet in the same way, without counting it, and
that record arrives without one of its packets. The packet's last word
clears the flop again, so no later packet is affected.

The FIFO decoder's uncorrectable flag is stored with each word in the
prefetch queue and the head register, and the transmitter acts on it as it
loads the word. It takes the packet type from payload byte 2. From payload
byte 16 of a sample packet on, an uncorrectable word is loaded as
0x80008000, so both its samples leave as 0x8000 like those of an
uncorrectable SRAM codeword. An uncorrectable word anywhere else sets the
same state as a FIFO underrun, which asserts TX_ER from the word's first
byte to the end of the FCS and counts the packet as dropped. An
uncorrectable length word is treated like an oversized one. The packet is
dropped before it starts, and its data words are discarded as words outside
a packet. The uncorrectable counts in the packet headers cannot include
these words, because a word is decoded only a few cycles before it is sent
and the header has left by then.

A double error that inverts the header flag (bit 32) of a FIFO word is
not handled. The read side then counts one packet too many or too
few, and until the next reset of either side a packet can be sent one
packet late or start before it is complete and be dropped as an underrun.

The network settings (LOCAL_MAC to DEST_PORT) are configuration, so the
Ethernet side keeps them in three stores, one for each control copy. Each
copy sends one byte and its index every eight ctrl_clk cycles, and every
byte comes again within 256 cycles (5.12 us). Each copy's word passes its
own synchronizer, and its store takes the byte after three equal reads.
The transmitter's stores hold all 22 bytes and the receiver's the first
ten (LOCAL_MAC and LOCAL_IP), 768 bits in all. The frame builders latch
the bitwise vote of the three stores once per frame. The vote has no
output register, because that register would be a single copy again. An
upset in one store is outvoted until its byte comes again and rewrites it.

The register bus is a UDP request and response with a sequence number. The
receiver parses each frame into a buffer of 2,048 bytes, each byte a SECDED
codeword, and passes a descriptor to the responder on eth_tx_clk. The
responder builds one answer at a time, and a frame that needs an answer
while it is busy is dropped, so the host repeats it. The buffer is not
scrubbed, and a corrected byte is not counted, because a frame lives there
for microseconds.

The transmitter reads the buffer only for the body of an echo reply
(identifier, sequence number and data), because every other answer is
built from the descriptor. The reply's ICMP checksum is derived from the
request's, so a byte sent as read from an uncorrectable codeword would show
only as a bad checksum at the host. The decoder's uncorrectable flag leaves
a register together with its byte, and the transmitter then asserts TX_ER
from that byte to the end of the FCS and counts the byte at counter 19.
The host's receiver drops the reply, and the host repeats the request.

A register request crosses from the responder into ctrl_clk, where the
register router passes it to the control copies, the flash updater or the
counters and votes the copies' answers. The router holds one request at a
time and drops a request that arrives meanwhile. A request reaches the
copies one cycle after the router takes it and they answer in the next, so
the router answers three ctrl_clk cycles after the request. It answers a
counter read itself in the first cycle. Each control copy and the flash
updater recompute the CRC-16 check over operation, address and data, and a
copy answers status 1 on a mismatch for a read as well as a write.

A write to a trigger setting (MAG_ON to PULSE_END, or a change of the run
bit) is refused with status 3 while the previous settings transfer into
dp_clk is in flight, which lasts about ten ctrl_clk cycles. Requests are
separate frames at least 672 ns (33 cycles) apart, so a refusal can only
follow a transfer that the sequencer started, at a change of mode or a
recovery. The responder stores the last executed response with
SECDED. A request whose sequence number equals the stored one is answered
from the store and not executed again, unless the stored response is found
uncorrectable, in which case it is executed again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Gives up after
     - Then
   * - Router, waiting for the control copies
     - 15 ctrl_clk cycles
     - answers status 3
   * - Router, waiting for the flash updater
     - 511 ctrl_clk cycles
     - answers status 3
   * - Register agent on ctrl_clk
     - 1,024 ctrl_clk cycles (20.5 us)
     - answers status 3
   * - Responder on eth_tx_clk
     - 2^17 eth_tx_clk cycles (1.05 ms)
     - drops the request without an answer

Each stage gives up before the one outside it, so the responder never
abandons a request that the agent still holds, and an answer given on a
time-out is stored like any other.

Flash updater
-------------

The flash updater writes the update region of the configuration flash
through USRMCLK and refuses any erase or program below 0x400000. It checks
the address when it accepts the command and again where the frame leaves
for the pins. A 16 MB flash is assumed. Its page buffer of 256 bytes holds
each byte as a SECDED codeword and is scrubbed one byte every 1,024
ctrl_clk cycles (5.2 ms a sweep).

The flash image is built with ``ecpmulti`` by ``flow/flash_layout.sh``. The
golden image is the first input at 0x000000 with its boot pointer to
0x400000, and the update image at 0x400000 points back to 0x000000, because
``ecpmulti`` does not accept address 0 as its golden address. The design
assumes that the ECP5 multiboot logic falls back to the golden image when
the update image fails to load. This has not been tested on hardware. The
golden region's blocks are to be write-protected in the flash, and the
updater has no command that changes the flash's protection.

Triplicated control
-------------------

Copies A, B and C each hold the configuration registers, the control state
machine, the trigger sequencer for both edge types, the excursion average
and persistence count, the pulse counter and timestamp, the freeze state
and the interlock latch. A copy's flops, apart from its synchronizers and
its request register, which takes the router's held request every clock, form
two state vectors, 751 bits on ctrl_clk and 959 bits on dp_clk, and each
vector has three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - ctrl_clk bits
     - dp_clk bits
     - Voted
   * - Dynamic: sequencer, counters, trigger sequencer, excursion check, slice pointer
     - 350
     - 240
     - every clock, all bits
   * - Held: configuration registers, trigger settings, lane alignment
     - 401
     - 396
     - one 32-bit slice a clock
   * - Excursion history: 16 clock frequencies and the leaving value
     - none
     - 323
     - not voted

A dynamic bit takes its next value from the majority of the three copies'
current values, so a single upset there is gone one clock later. The held
part changes only on register writes, settings transfers and training
results. A one-hot pointer in the dynamic part selects one of its 13 slices
in each clock, each copy sends that slice to the other two, and the slice
takes the majority of the three. A write in the slice's own clock takes
precedence and leaves the correction to the next pass, so an upset in held
state is gone within 26 clocks on ctrl_clk (520 ns). On dp_clk each copy
sends its slice from a flop, because the nets between the bands took most
of the clock, and corrects the slice of the previous clock's pointer one
clock later. A write in either of those two clocks leaves the correction to
the next pass, so an upset there is gone within 27 clocks (337.5 ns). The
next-state logic reads the copy's own held bits, which keeps the slice
multiplexer and its voter out of the timed paths, and the output voters at
every consumer mask the copy meanwhile. A history entry is not voted
because it leaves the running sum once, within 16 clocks, and the sum is
dynamic state. A copy thus sends 382 bits on ctrl_clk and 272 bits on
dp_clk to the other two, 654 in all, where voting every bit took 1,648 and
the router could not find room for those nets. Each copy has
its own voters, its own reset synchronizers (the dp_clk part's taken from
``adc_hold``) and its own synchronizers on every input, in ctrl_clk and in
its dp_clk trigger part. The edge detector behind each synchronizer is part
of it and is not voted, so the copies see an event at most one cycle apart
and two of the three always agree.

Settings reach the datapath through voters at the consumer. Settings in
dp_clk cross from each copy's ctrl_clk part into its trigger part with a
handshake and are voted state there.

Each copy is a separate module kept by synthesis and placed in its own
nextpnr region. The regions are three bands of nine rows across the full
width of the die, x 4 to 122 and y 35 to 43, 48 to 56 and 61 to 69, so
each pair is at least four rows apart. Between x 40 and 100 the third and
sixth rows of each band are left to other logic, so a band holds 7,592
LUT sites, and a copy has 4,873 LUT cells. Each band is split into two
parts of its own columns, the copy's ctrl_clk part in x 4 to 62 (3,880
LUT sites) and its trigger part in x 63 to 122 (3,712), and the nets
between the copies cross each gap along the length of each part. Other
logic may be placed in a band too. The
static placer adds no filler cells when more than 70 % of the LUTs are
used, so without the
left-out rows each copy's configuration and trigger logic packed at 95 %
or more into some twenty columns, which the router could not clear.
Narrower bands left the copy rows
nearly full, eleven-row bands let the placer pack a copy at full density
into half the band, and in narrow strips or a triangle the crossing nets
met in one area. The router could not clear any of these layouts. The RTL
must be read with ``read_slang --keep-hierarchy`` (or
``--best-effort-hierarchy``). Plain ``read_slang`` flattens the hierarchy
and loses the ``keep_hierarchy`` attribute, and synthesis then merges the
three copies' voters into one.

Protected state is every flop of the three copies, the Ethernet side's
three stores of the network settings, the triplicated port B FIFO
pointers, the triplicated SRAM address and write-control registers, the
triplicated pointers of the FIFOs that live across pulses, the triplicated
state of the two-entry stream FIFOs and of the record FIFO's prefetch
queue, the voted reset synchronizers of the trigger entry FIFOs' read sides
and of the record FIFO, and every RAM word. All other logic is datapath,
which is meant to clear its state between pulses, so that an upset there
spoils at most one record.

The trigger entry FIFOs, the fit event queue and the Ethernet record FIFO
hold entries of several pulses, so one wrong pointer would shift every
later record. Each keeps its write and read pointers (and the record FIFO
its packet counts) in three copies. Each copy crosses through its own
synchronizer, the far side votes the three synchronized values, and every
copy is reloaded from its own side's vote each clock. A synchronized copy
holds either the old or the new Gray value, so the vote of three copies
caught in one change is one of those two. Each side decides its handshake
from three registered flags (room on the write side, a word on the read
side), one a copy, each comparing the pointer its side will hold with the
far pointer from its own synchronizer. A flag is therefore a clock late
to see a freed entry or a new word, and an upset in one copy's chain
reaches one flag and is outvoted.

The record FIFO votes flags instead of the synchronized pointers. Each
write copy keeps a registered room flag, which compares the Gray pointer
that the copy will hold in the next cycle with the full pattern of the read
pointer from its own synchronizer, and a word is written when two of the
three flags are set. Each read copy keeps a registered not-empty flag,
which compares the Gray pointer that the copy will hold in the next cycle
with the write pointer from its own synchronizer, and a word is read when
two of the three flags are set. An upset in a copy, a synchronizer stage
or a flag therefore changes one flag for one cycle, and the other two
outvote it. The far pointer in each compare is one cycle older than the
near one, which can delay a word by a cycle but never writes a full or
reads an empty FIFO. The room
in the eight-word prefetch queue is likewise a flag computed a cycle ahead
from the queue count and the words in flight.

The prefetch queue behind the decoder holds words of one packet at a time,
but its state lives across records. A single wrong count or pointer would
refill the head from stale queue slots or leave the queue credit wrong, and
no later record would leave whole. The read side therefore keeps this
state in three copies, each reloaded from the vote every clock: the flags
of the words on their way from the RAM through the decoder, the queue's
write and read pointers, its word count and stored count, a flag for a
stored word, the room flag and the head's valid flag. The queue takes a
word when the voted flag of the decoder's last stage is set. The
decoder's own valid flag only qualifies its corrected and uncorrectable
flags, so an upset there can miss one correction count or one
uncorrectable mark. A word is read when two of the three not-empty flags
and two of the three room flags are set.

The record FIFO's block RAM is written one clock after the word is taken,
from registers and from three copies of the write enable and address that
are voted at the RAM. The SECDED encoder is split at those registers: the
cycle of the take registers the data word and the parities of groups of up
to four of the bits that each check bit and the overall parity cover, and
the code word is formed from them on the way to the RAM. No group parity
reaches two bits of the code word, so an upset in any of these registers
changes one bit of the stored code word, which the decoder corrects. Each copy of the write pointer is published to
the read side one clock after it counts the word, so the read side never
sees a word before the RAM holds it.

The datapath fault campaign shows exceptions that are still open: an upset
in the Hilbert, CORDIC or capture sample path can trip the interlock, and
some held data and pointers keep an upset for many pulses (review rows D51
to D53).

Floorplan
---------

The design is placed by nextpnr's static placer. Before placement,
``flow/regions.py`` confines the control copies and the block RAMs and
multipliers of the largest units to these sites. Block RAM sites lie in
rows 22, 46, 70 and 82 and multiplier sites in rows 10, 34 and 58, 52 to a
row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Sites
   * - Control copies A, B and C
     - every cell of the copy
     - bands x 4 to 122, y 35 to 43, 48 to 56 and 61 to 69, without rows
       37, 40, 50, 53, 63 and 66 between x 40 and 100; the cells outside
       the trigger part in x 4 to 62 of the copy's band
   * - Trigger part of each control copy
     - the copy's dp_clk flops, the logic that feeds only them and the
       carry chains of that logic
     - x 63 to 122 of the copy's band, without the left-out rows
   * - Segment unit 0
     - 64 DP16KD
     - rows 70 and 82
   * - Segment unit 1
     - 64 DP16KD
     - rows 46 and 22
   * - Hilbert bank
     - 96 MULT18X18D
     - rows 10 and 34
   * - Settling fit
     - 12 MULT18X18D
     - row 58
   * - SRAM read data registers
     - 72 flops, one a pad
     - seven by seven tiles around the pad's tile, clamped to the logic
       tiles
   * - SRAM address, chip enable and write enable outputs
     - the voter and its three register copies, for each of 21 pads
     - seven by seven tiles around the pad's tile, clamped in the same way

Each copy's trigger part reads the other two copies' trigger state
through its voter in every dp_clk cycle. Across the whole band the placer
spread it over 118 columns, and a vote path ran from one end of a band to
the other and back within a clock. In the same 60 columns of each band the
three trigger parts lie one above the other and fill 58 % of the LUT
sites there; the ctrl_clk parts fill 70 % of theirs. The parts do not
overlap: with the trigger part inside a band that the ctrl_clk part also
held, the static placer's legalisation traded the two parts' cells against
each other and gave up on two of four seeds. The refinement after
placement swaps cells without testing the region of the cell it
displaces, so the region repair before routing moves each copy cell back
into its own part as well as into its band. The SRAM
queue, record manager, header store and readout are not boxed: a box that
holds part of the logic of one sram_clk cycle draws that part away from
the rest, such as a segment unit's drain logic from its block RAM rows.

Each copy band is nine rows high, and four rows without copy cells lie
between two bands (y 44 to 47 and 57 to 60). Left free, the placer spread
each segment unit's block RAMs and the Hilbert multipliers over every row of
the die, so their address and data nets crossed it. In the floorplan
attempts of 2026-12-21 the rows above cut the placer's wirelength by 12 % on
the same netlist and seed. The multipliers and the segment RAMs stay out of
the copies' bands, and rows 46 and 58 lie in the gaps between them.

Each unit takes whole rows. After static placement nextpnr refines the
placement by moves of up to three tiles, with the place of a cell clamped
into its region's bounding box, and it retries a move without end when no
site of the region lies that close. With a region that held only part of a
row, a cell left on the far end of that row could stall the placer, as
seeds 2 and 4 of commit 902b243 did. The SRAM pad boxes are seven by seven
tiles for the same reason, because with five by five tiles the strict
legalisation ran without end on two of four seeds of 1ec1e26 and of
7a5b545.

Tile coordinates run from x 0 at the left edge to x 126 at the right edge
and from y 0 at the top to y 95 at the bottom. The pins, listed in the Pin
and bank plan document, surround the bands: the SRAM data along the top
edge (x 4 to 121), the oscillator and the SRAM address, control and clock
pins on the left edge in rows 11 to 44, ADC port A and its control on the
left edge and port B on the right edge in rows 47 to 92, RGMII on the right
edge in rows 14 to 44, and the machine interface and the configuration
flash on the bottom edge. The I/O registers (IDDRX2F, IDDRX1F, ODDRX1F,
and OFS1P3DX and OFS1P3BX for the SRAM write data and DQ enables) sit in
the I/O logic of their pins. The SRAM read data registers are fabric
flops, because the read path takes no I/O register, and each is kept within
three tiles of its pad, as are the voters of the SRAM command outputs and
their register copies. Placed freely, the read registers lay up to 3.2 ns
of wire from their pads and the command voters up to 7.75 ns of clock,
logic and wire, and the read data and command setup margins went negative
on seeds 2 and 3 of df45872. The SRAM controller's logic and the
first of the three stages that load the command copies are kept in one box
along the top edge, between the command pins and the Ethernet pins. Placed
freely, the queue's arbitration followed the readout towards the right
while the record manager and the first stage lay on the left, and sram_clk
paths crossed the die in one clock. The readout is placed freely, because
in the box it drew the Ethernet record FIFO's read side across the die.
The later stages and the rest of each interface are placed freely.

The placed netlist is routed by router1 in a second nextpnr run, with the
router named in the netlist (``flow/route_settings.py``). nextpnr does not
keep the clock targets it derived while packing when it reads the placed
netlist back, so ``flow/route_clocks.py`` sets each clock's target of the
Clocks table again before routing, and the router is timing-driven towards
them. Router2 cleared the seed 2 placement of an earlier netlist only
without targets, and on later netlists its count of overused wires fell to
a floor of thousands and rose again.

The static placer's last refinement leaves a few hundred cells of the
copies outside their regions, so ``flow/region_repair.py`` moves each to
the nearest free legal site of its region before routing. nextpnr routes
without ``--timing-allow-fail``. When a clock misses its target or hold
fails, it exits with an error after it has written its report, the routed
netlist and an SDF file, and the flow judges these files all the same.
``make pnr`` fails, and packs no bitstream, when any of the following
holds:

* placement takes more than 3,600 s or routing more than 10,800 s
* nextpnr exits with an error, or a clock misses its target in the timing
  summary, which also counts the failing endpoints of each clock by unit
* a hold violation is reported, or a report section or the log's timing
  section is missing
* a cell of a copy lies outside its region or in a left-out row of the
  routed netlist, or two regions are fewer than four rows apart
* a clock network has no routing
* an I/O timing budget has a negative margin or a figure that cannot be read
* the crossing check rejects an endpoint, or a routed delay through a
  crossing RAM exceeds its bound or cannot be read

The flow writes its verdict to ``verdict.txt`` in the run folder. A
release needs the verdict ``pnr: passed`` on the committed seed 1 and on at
least one of seeds 2 to 4 (``make release-timing``).

The figures below are those of the committed seed 1 of the release run of
b74ff51, given in its run record (Release run of b74ff51, 2026-12-25) and
in the seed's reports. Seed 2 passed as well. Seeds 3 and 4 missed sram_clk
(87.6 and 91.9 MHz), and seed 4 also the SRAM write data setup budget.

.. list-table:: Placement of the release
   :header-rows: 1

   * - Figure
     - Seed 1
   * - Copy cells moved back into their regions before routing
     - 427
   * - Copy cells outside their regions after routing
     - 0 of 20,157
   * - Router1 time
     - 2,725 s
   * - Place and route stage, checks and packing included
     - 3,743 s
   * - Verdict
     - passed, bitstream packed

The floorplan confined the 64 block RAMs of each segment unit to 104 sites,
the 96 Hilbert multipliers to 104 sites, the 12 fit multipliers to 52, the
156 SRAM pad cells to their boxes and the 63 first command stage flops to
theirs. Only the copy regions are checked again on the routed netlist.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 14 40

   * - Clock
     - Frequency
     - Source
     - Network
     - Drives
   * - adc_a_eclk
     - 160 MHz
     - port A DCO, ECLKSYNCB
     - bank 6 edge clock
     - port A IDDRX2F and CLKDIVF
   * - dp_clk
     - 80 MHz
     - port A CLKDIVF
     - primary
     - datapath, fit trace write, segment write, trigger parts, port A
       IDDRX2F slow side, port A presence divider
   * - adc_b_eclk
     - 160 MHz
     - port B DCO, ECLKSYNCB
     - bank 3 edge clock
     - port B IDDRX2F and CLKDIVF
   * - adc_b_clk
     - 80 MHz
     - port B CLKDIVF
     - primary
     - port B FIFO write side, port B IDDRX2F slow side, port B presence
       divider
   * - ctrl_clk
     - 50 MHz
     - oscillator pin, no PLL
     - primary
     - control copies, interlock, watchdogs, ADC SPI, register router and
       agent, flash updater
   * - sram_clk
     - 100 MHz
     - PLL CLKOP
     - primary
     - SRAM controller, the DQ write data and enable registers in the I/O
       logic, segment read, drain, fit engine, records, record FIFO write
       side
   * - forwarded SRAM clock
     - 100 MHz, 1.5 ns ahead of sram_clk
     - PLL CLKOS3
     - primary
     - the two ODDRX1F of ``sram_clk_out``
   * - eth_tx_clk
     - 125 MHz
     - PLL CLKOS
     - primary
     - MAC transmit, responder, PHY management, record FIFO read side,
       transmit data ODDRX1F
   * - 90-degree transmit clock
     - 125 MHz, 2 ns after eth_tx_clk
     - PLL CLKOS2
     - primary
     - the TXC ODDRX1F
   * - eth_rx_clk
     - 125 MHz
     - PHY RXC
     - primary
     - MAC receive, receive buffer write side, receive IDDRX1F

One EHXPLLL on the oscillator runs its VCO at 500 MHz. Control runs from
the oscillator pin directly, so it keeps running when the PLL or the ADC
clock is lost.

The PLL takes the oscillator pin (``ULC_GPLL0T_IN``) with CLKI_DIV 1 and
feeds back from CLKOP with CLKFB_DIV 2, so its VCO runs at 50 x 2 x 5 = 500
MHz and a CPHASE step is one VCO period (2 ns). An output's phase is
CPHASE - (divider - 1) + FPHASE / 8 VCO periods.

.. list-table:: PLL outputs
   :header-rows: 1

   * - Output
     - Clock
     - Divider
     - CPHASE, FPHASE
     - Phase
   * - CLKOP
     - sram_clk, and the PLL feedback
     - 5
     - 4, 0
     - 0
   * - CLKOS
     - eth_tx_clk
     - 4
     - 3, 0
     - 0
   * - CLKOS2
     - eth_tx_clk at 90 degrees
     - 4
     - 4, 0
     - 2 ns late
   * - CLKOS3
     - forwarded SRAM clock
     - 5
     - 8, 2
     - 8.5 ns late, 1.5 ns ahead of the next sram_clk edge

Every clock of the fabric reaches its loads through a DCCA on a primary
clock network, and so does the sram_clk reset (see Resets).
Only primary networks 0 to 7 reach pins other than flop and LUT-RAM clocks
(LSR, block RAM, multiplier and PLL clock pins), and nextpnr hands out the
networks in netlist order, lowest number first, and leaves a net without a
network, silently, when none of the eight is left. Five clocks (sram_clk,
dp_clk, ctrl_clk, eth_tx_clk and the RGMII receive clock) and the reset
need six of the eight. adc_b_clk, the 90-degree transmit clock and the
forwarded SRAM clock need none, but nextpnr gives each the lowest network
free when its turn comes, so the six fit only if at most two of those three
come before the last of the six. The two forwarded clocks need primary
networks for their phase: on fabric routing the 90-degree clock reached the
TXC register 6.6 ns late on a reduced design. The flow fails a route in
which a clock network has no routing. The port DCOs drive the edge clock
network of their bank (ECLK0 of banks 6 and 3) through ECLKSYNCB. The pins
of the clock inputs are listed in the Pin and bank plan document.

On seed 1 of the release run of b74ff51, nextpnr gave the primary networks
in this order, and all nine were routed:

.. list-table:: Primary networks of the release route
   :header-rows: 1

   * - Network
     - Net
   * - 0
     - sram_clk reset
   * - 1
     - sram_clk
   * - 2
     - forwarded SRAM clock
   * - 3
     - 90-degree transmit clock
   * - 4
     - eth_rx_clk (``rgmii_rxc``)
   * - 5
     - ctrl_clk (``osc_50m``)
   * - 6
     - eth_tx_clk
   * - 7
     - dp_clk
   * - 8
     - adc_b_clk

The LPF gives the input clocks their frequencies (``osc_50m`` 50 MHz, both
DCOs 160 MHz, ``rgmii_rxc`` 125 MHz), and nextpnr derives the PLL and
CLKDIVF outputs from them while packing. The timing targets are the
frequencies above, kept for nextpnr and the timing summary in
``scripts/clock_targets.py``: ctrl_clk (``osc_50m``) 50 MHz, dp_clk and
adc_b_clk 80 MHz, sram_clk 100 MHz, eth_tx_clk and the RGMII receive clock
125 MHz. The 90-degree transmit clock clocks only the TXC output register,
whose inputs are constant, so it has no path to time. The forwarded SRAM
clock clocks only the two ODDRX1F of ``sram_clk_out``, whose inputs are
constant too. The 160 MHz edge clocks reach only the IDDRX2F and CLKDIVF,
whose capture the training centres.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - From
     - To
     - Signal
     - Method
   * - adc_b_clk
     - dp_clk
     - port B bit times
     - 8-entry LUT RAM FIFO with SECDED entries. Write pointer in three
       voted copies, its Gray copy synchronized (``write_pointer_sync``),
       and a second Gray copy half a clock later (``write_late_sync``) for
       the slip watch.
       The RAM read is bounded by the age of the entry, 22 ns at least.
   * - adc_b_clk
     - dp_clk
     - port B reset
     - level synchronizer (``port_b_reset_sync``), holds the valid flag low
   * - dp_clk
     - adc_b_clk
     - read pointer of the port B FIFO
     - Gray copy synchronized (``read_pointer_sync``), watched for a
       stopped reader only
   * - adc_b_clk
     - dp_clk
     - port B slip flag
     - each of three copies synchronized on its own
       (``reader_slip_sync``) and voted, its rise taken
   * - dp_clk, adc_b_clk
     - ctrl_clk
     - capture slip flags
     - levels latched until the ADC domain reset, each of the three latch
       flops of a flag synchronized on its own in every copy and voted
       after
   * - dp_clk, adc_b_clk
     - ctrl_clk
     - clock presence toggles
     - never-reset dividers, each level held 100 ns, own synchronizer per
       copy
   * - dp_clk
     - ctrl_clk
     - trip level, trained flag, lead, trail and cut counts, training done,
       settings acknowledge, the last lead's reload flag, training
       acknowledge, restart flag
     - trip level held 8 dp_clk clocks, 2-bit Gray counts, toggles and
       levels, own synchronizer per copy
   * - ctrl_clk
     - dp_clk
     - trigger settings, run enable, pulse count, training request
     - settings request toggles and four-phase training request, through
       each copy's own synchronizer. The settings
       are held stable from one ctrl_clk cycle before the request until the
       acknowledge, because writes to them are refused meanwhile. They are
       sampled at least one ctrl_clk cycle and two dp_clk cycles after
       their last change, so their routed delay must stay below 20 ns.
   * - ctrl_clk
     - dp_clk
     - ``adc_hold``
     - reset synchronizer per copy
   * - dp_clk and ctrl_clk
     - each other
     - ADC SPI test mode
     - four-phase handshake (``mode_crossing``), done toggle back
       (``done_sync``)
   * - dp_clk
     - DELAYF
     - LOADN, MOVE, DIRECTION
     - asynchronous control inputs of the primitive, held for two clocks.
       nextpnr times the port B ones on adc_b_clk, the clock of their I/O
       logic.
   * - ctrl_clk
     - IDDRX2F and CLKDIVF
     - gearbox and divider reset
     - the vote of the copies' ``clock_div_reset``, raised and lowered
       only while ``clock_stop`` holds the edge clocks (see Clock loss and
       recovery)
   * - dp_clk
     - sram_clk
     - segment write count, half claims and blanked flags
     - Gray count and levels, synchronized (``count_sync``, ``claim_sync``).
       A blanked flag settles no later than its half's claim falls.
   * - dp_clk
     - sram_clk
     - trigger entries
     - four-entry FIFO with SECDED entries and triplicated Gray pointers
   * - dp_clk
     - sram_clk
     - segment samples, fit trace
     - dual-clock EBR, read only after the Gray count shows the word
       written
   * - sram_clk
     - dp_clk
     - half grants and drained toggles
     - levels, synchronized (``grant_sync``, ``drained_sync``)
   * - sram_clk
     - dp_clk
     - sram_clk reset
     - reset synchronizer in each segment unit and in the fit
       (``sram_reset_dp``)
   * - dp_clk and sram_clk
     - each other
     - fit events, block counts, trace buffer state
     - FIFO with triplicated Gray pointers, Gray counts and levels. A
       trace writer's count steps on the edge that writes the block into
       the trace buffer, never before. The closed flag rises one dp_clk
       cycle after the last count change and two after the last change of
       the writer's dropped-word note, so their routed delays may exceed
       the flag's by less than 12.5 ns.
   * - ctrl_clk
     - sram_clk
     - SRAM and fit settings, freeze, dump and release
     - each copy synchronized on its own, freeze bit one cycle later, voted.
       The fit takes its voted settings only after three equal reads, so
       their routed delays must stay within one sram_clk period.
   * - ctrl_clk
     - sram_clk
     - pulse report
     - voted at the source, four-phase handshake (``pulse_crossing``)
   * - ctrl_clk
     - sram_clk
     - clock-loss seal request
     - each copy synchronized on its own (``loss_seal_sync``), voted
   * - sram_clk
     - ctrl_clk
     - seal acknowledge of both segment units and the fit
     - ANDed and registered in sram_clk, then a level through each copy's
       own synchronizer
   * - sram_clk
     - eth_tx_clk
     - record stream
     - 512-word FIFO in EBR with SECDED words, triplicated Gray pointers and
       Gray packet counts, each side held in reset while the other is
   * - ctrl_clk
     - eth_tx_clk, eth_rx_clk
     - network settings
     - one byte and its index from each copy every eight ctrl_clk cycles,
       each copy's word through its own synchronizer (``settings_sync``)
       into its own store, which takes a byte after three equal reads. The
       three stores are voted at the frame builders.
   * - eth_rx_clk
     - eth_tx_clk
     - parsed frame descriptor, receive buffer
     - four-phase handshake (``desc_crossing``), dual-clock EBR read while
       the descriptor holds it, release toggle back (``release_sync``)
   * - eth_rx_clk
     - eth_tx_clk
     - in-band link status, receive heartbeat
     - level synchronizer (``link_sync``)
   * - eth_tx_clk and ctrl_clk
     - each other
     - register requests and responses
     - four-phase handshakes (``request_crossing``, ``response_crossing``)
   * - every domain
     - ctrl_clk
     - status counters
     - 16-bit Gray counts moving by at most one a cycle, synchronized in
       the register router. Events that arrive together are queued.
   * - pins
     - ctrl_clk
     - post-mortem, fiducial, PLL lock
     - own synchronizer per copy
   * - ctrl_clk, PLL lock
     - every domain
     - resets
     - per-domain synchronizer, and each copy its own for ctrl_clk and
       dp_clk

Every synchronizer's first flop has ``sync`` in its instance path. The
crossing check (``scripts/check_crossings.py``) reads the routed nextpnr
report and the placed netlist. Every path between two clocks must end on
a synchronizer's first flop, fed by one register of the other clock, or
on a register that an entry of the check's allow list names with the
handshake that holds its data. Every routed delay must stay within the
shorter of the two clock periods. On seed 1 of the release run of 2c5b2b9
the check found 17 clock pairs and 3,102 endpoints, none rejected or over
its bound. On the stopped run of dcccb00 it rejected the
slip flags, which then reached the copies' synchronizers through a vote.

nextpnr times the write of a LUT RAM to its write clock and its read from
the read address, but it has no arc from the write clock to the RAM
output, so the data of the LUT-RAM FIFOs reach the read side untimed.
``scripts/check_ram_crossings.py`` reads the SDF file of the route and adds,
for every used RAM output, the write clock to output delay (0.717 ns, the
largest of the Project Trellis timing database for speed grade 8), the
routing and logic to each read-side register and its setup time. This read
delay must stay within the shorter of the two periods, and the arrival at
the RAM's write inputs within the write clock's period. Dual-clock block
RAMs are judged the same way from their clock-to-output delay. The same
seeds have 1,829 RAM read endpoints, all within their bounds.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset: its ready is low and its valid is ignored.

The sram_clk reset leaves its synchronizer through a DCCA onto a primary
clock network. The eth_tx_clk, dp_clk, ctrl_clk, eth_rx_clk and adc_b_clk
resets run on fabric routing, because the primary networks that reach LSR
pins are needed by the clocks (see Clocks). In the synthesized netlist of
the release run of 40e785a (Release run of 40e785a, 2026-12-24), which had
no status counter 19, the domain resets drive the LSR pins of 11,374 flops
(sram_clk), 2,937 (eth_tx_clk), 1,613 (ctrl_clk), 1,534 (eth_rx_clk), 586
(dp_clk) and 11 (adc_b_clk). Flops reset through the control copies' own
synchronizers, or through a unit's synchronizer of another domain's reset,
are not counted. Every release is timed to every flop it reaches. Pure
data pipelines (the Hilbert, CORDIC and detection data registers) have no
reset at all, because their valid flags flush them within their latency.
The control copies keep their own reset synchronizers on fabric, inside
their regions.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Domain reset
     - Asserted by
     - Synchronizer
     - Distribution
   * - ctrl_clk
     - ``por``
     - ``ctrl_reset``, and ``ctrl_reset_sync`` in each copy
     - fabric
   * - dp_clk
     - ``por``, voted ``adc_hold``
     - ``dp_reset``, and ``dp_reset_sync`` in each copy from its own
       ``adc_hold``
     - fabric
   * - adc_b_clk
     - ``por``, voted ``adc_hold``
     - ``adc_b_reset``
     - fabric
   * - sram_clk
     - ``por``, PLL unlock
     - ``sram_reset``, and ``read_reset`` in each segment unit for its
       trigger entry FIFO's read side
     - DCCA, fabric after ``read_reset``
   * - eth_tx_clk
     - ``por``, PLL unlock
     - ``eth_tx_reset``
     - fabric
   * - eth_rx_clk
     - ``por``
     - ``eth_rx_reset``
     - fabric

``por`` is high for the first 15 ctrl_clk cycles after configuration, from
a counter that configuration clears. Every synchronizer has three flops
that configuration sets, asserts its output with its input and releases it
on the third edge of its clock after the input falls. Some units also take
another domain's reset: the segment buffers and the fit take the sram_clk
reset into dp_clk (``sram_reset_dp``), the capture takes the adc_b_clk
reset into dp_clk as a level (``port_b_reset_sync``), and the record FIFO
holds each of its sides in reset while the other side is: each side ORs
a voted synchronizer of its own domain reset (``write_reset_sync``,
``read_reset_sync``) with one of the other domain's reset
(``write_reset_far``, ``read_reset_far``), so that no LUT stands between
a reset flop and the synchronizers' LSR pins.

A few LUTs read a domain reset as data, for example to hold a grant low
during the reset. A LUT input on a primary clock network left other
inputs of its tile without any route, and nextpnr stopped at its first
router pass on some placements. After synthesis, ``flow/global_loads.py``
therefore connects every load of a DCCA other than a clock, LSR or CE pin
to the DCCA's input net, which is the same signal on fabric. A port of a
kept submodule, such as the voted SRAM registers, stays on the DCCA's
output when every load inside the submodule is such a pin.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Domain reset
     - Cause
     - What it does
     - What the far side of each crossing sees
   * - ctrl_clk (each copy its own)
     - configuration
     - Settings return to their defaults, the freeze is cleared, the
       permit is low, the ADC domains are held and training restarts. The
       router, the register agent, the flash updater and the ADC SPI
       clear, and the ADC is held in reset for 64 cycles. ``interlock_permit``
       and the LEDs are low, and ``adc_spi_csn`` and ``flash_csn`` are high.
     - The other copies outvote a copy reset alone. The dp_clk and
       adc_b_clk domains are held in reset. A pulse report in flight is
       lost. A register request in flight gets no answer. A reset of the
       capture's ADC SPI alone leaves the sample stream undisturbed.
       Pulse numbers restart at 0, and the first report after the reset
       carries the restart flag (pulse flag bit 5). The record manager
       then closes its open pulses with what they have and opens the
       reported pulse, although its number may repeat one that it still
       holds.
   * - dp_clk and adc_b_clk
     - configuration, the copies' hold after a clock loss, an upset in a
       reset synchronizer
     - The capture, filters, detector, fit write side and segment write
       side clear, and the lanes must be trained again. The pulse in
       progress ends without its trailing edge.
     - The sram_clk side has sealed the segment and the trace, or after a
       seal timeout the request stays raised until it does. The copies
       ignore trigger counts while they hold the domains. The valid flag
       stays low until training completes. A reset that the copies did not
       order is handled as a clock loss (see Clock loss and recovery).
   * - sram_clk
     - configuration, PLL unlock
     - Command queue, record manager, readout, drain sides and scrubbers
       clear. The SRAM and the header store keep their contents, so a
       frozen ring survives. A command on the pins or in the command
       stages when the reset asserts completes with its write data, and the
       command pins show a deselect from the fourth edge. The
       segment write sides, the fit window writers and the dp_clk side of
       the trigger entry and fit event FIFOs follow the reset through a
       reset synchronizer in dp_clk.
     - Records open or queued are lost, and a packet in progress ends
       without its last word. The record FIFO's eth_tx_clk side is held in
       reset with it. Trigger entries and fit events in flight, the
       segments and fit windows in progress and the triggers during the
       reset are lost. The ring restarts in its first half and every
       trigger after the reset is handled whole.
   * - eth_tx_clk
     - configuration, PLL unlock
     - The MAC, the responder and the stored response clear. The network
       settings read zero until each byte has come again from the copies,
       within 5.2 us. ``rgmii_tx_ctl`` falls at the next edge, so a frame
       in progress ends without its FCS, and the PHY is reset again (see
       PHY management in the Analyzer interface document).
     - The record FIFO's sram_clk side is held in reset with it and takes
       no record words. After the reset it takes the rest of a packet that
       the readout was writing and drops it, so only whole packets are
       sent. A register request in flight gets no answer.
   * - eth_rx_clk
     - configuration
     - The receiver clears, and the local address reads zero for up to
       5.2 us.
     - No frame is passed on. A frame being received is lost, and so is a
       frame that arrives before the local address is known again.

Clock loss and recovery
-----------------------

A watchdog in each control copy sees the toggles of a divider on each
divided port clock, behind ECLKSYNCB. The dividers are never reset, so the
watchdog sees the clock return while the logic behind it is held in reset.
A port clock is missing after 64 ctrl_clk cycles (1.28 us) without a
toggle.

After reset the ADC domains are held. Once both port clocks have toggled
for CLOCK_WAIT cycles, the copies restart the clock dividers, release the
ADC domains, request a training and go to run when it reports success. A
failed training is retried after CLOCK_WAIT cycles or on the train command.
The permit is high only in run, with the lanes trained, both clocks present
and the interlock latch clear. The run setting does not affect it.

.. list-table::
   :header-rows: 1

   * - Sequencer step
     - ctrl_clk cycles
   * - Clock declared lost, no toggle seen
     - 64
   * - Restart, ``clock_stop`` high, ``clock_div_reset`` high in cycles 2
       to 7
     - 12 of 16
   * - Settle after the release, then training request
     - 64
   * - Training result checked after its done event
     - 4
   * - Seal wait before the hold, at least
     - 32
   * - Seal timeout, hold without the acknowledge
     - 50,000 (1 ms)
   * - Training timeout, request again
     - 16,777,215

When a port clock stops in any state after the restart, each copy drops the
permit, reports the pulse in progress again with the clock-loss and
no-trailing-edge flags if it has taken its number (see Trigger sequencer),
and stops triggers through the settings transfer.
On the same edge it raises ``loss_seal_req`` and ``clock_stop``. The
segment buffers then seal the half at the last word written, and the fit
finishes with the blocks written so far. Only after ``loss_seal_ack``, or
after the seal timeout, do the copies assert ``adc_hold``, so the sram_clk
side seals before the dp_clk side is reset.

The seal is a four-phase handshake, and the copies keep to these rules:

* ``adc_hold`` rises only while ``loss_seal_req`` is high, apart from
  configuration.
* ``loss_seal_req`` falls only after ``adc_hold`` has been high for a cycle
  and the acknowledge is seen. After a timeout the request stays up, with
  the ADC domains held, until the acknowledge comes.
* ``clock_stop`` stays high from the loss until the acknowledge has
  returned to zero, so a port clock that returns during the seal cannot
  run dp_clk or adc_b_clk.
* The restart waits until the acknowledge has returned to zero.

The stop is lifted during the hold, before the restart. The presence
dividers run behind ECLKSYNCB, so with the stop held until the restart no
toggle would reach the watchdogs and the copies would wait in the hold for
ever. The ADC domains stay in reset while the clocks run again, and the
restart stops the clocks once more and resets the dividers. The copies
clear the training request while they hold the ADC domains.

The training request is a four-phase handshake. The copies raise the
request, the trigger part starts the training and raises its acknowledge,
the request falls when the copies see the acknowledge, and the acknowledge
falls after it. A dp_clk reset therefore never loses a pending request,
which the trigger part takes when the reset ends, and never starts a
training that was not requested.

A port clock stop shorter than the watchdog is seen by the capture's
slip watches (see Port B FIFO). Each of the three latch flops of both
watches crosses into every copy through a synchronizer of its own, because
a vote ahead of a synchronizer could glitch into it. The copy votes each
flag after its synchronizers, and a copy in run handles either flag as a
clock loss: it drops the permit, counts CLOCK_LOSSES, reports
the pulse in progress again with the clock-loss and no-trailing-edge flags
if it has taken its number, seals the sram_clk side, holds the ADC domains
and trains the lanes again after CLOCK_WAIT cycles, as for a stop that the
watchdog declares. The ADC domain reset clears both flags. A port clock
that stops and returns within 1.28 us therefore costs the analysis a
training, and the pulses in that time are not recorded.

A dp_clk reset that the copies did not order, which only an upset in a
reset synchronizer gives, sets the trigger part's restart flag. The flag is
cleared when the next training starts. When the copies see it in train,
check, failed or run with no training request pending, they handle it as a
clock loss. The pulse in progress is reported again with the clock-loss and
no-trailing-edge flags, the sram_clk side seals, the ADC domains are held
and the lanes are trained again after CLOCK_WAIT cycles. CLOCK_LOSSES counts
it. The copies ignore trigger counts and the training done toggle while the
flag is set, so the return of the counts to zero reports no pulse, and pulse
numbers carry on. Because the reset comes before the seal, the segment and
fit window in progress end where the reset cut them.

Reset hazards
~~~~~~~~~~~~~

An sram_clk reset alone, which a PLL unlock gives, would reset the read
side of the dp_clk to sram_clk FIFOs (trigger entries and fit events) while
their write side kept its pointer, and the read side would take stale
entries again. A half that the write side had sealed would also wait for
ever for its drained toggle. The segment write sides, the fit window
writers and the write side of both FIFOs therefore follow the sram_clk
reset through a reset synchronizer in dp_clk. The reset asserts on both
sides at once, and the write side releases a few dp_clk cycles after the
read side, so the read side sees an empty FIFO until the first new entry.
The segment write side's sample registers have no reset, to keep the load
of this local reset small.

The ADC domain reset clears the segment write side. Asserted without the
seal request, it would hand back a half that the sram_clk side has not
sealed, so the copies assert it only while the seal request is raised,
and at configuration.

The read side of each trigger entry FIFO follows the write side's reset
through a reset synchronizer in sram_clk, and each side of the record FIFO
follows the other side's reset in the same way. An upset in one stage of
such a synchronizer would reset one side of the crossing alone. The
trigger entry FIFO's read side would then take the stale entries left in
its memory again and fall out of step with the write side's halves, which
spoils every later record. Each of these synchronizers is
therefore built as three chains that are kept apart and voted, so a single
upset in a stage is outvoted. The vote of three flops does not glitch when
one of them flips, so it can drive the asynchronous resets.

The sram_clk reset of each trigger entry FIFO's read side also comes from
a voted synchronizer in the segment unit (``read_reset``), clocked by
sram_clk and set by the domain reset on its primary network. Read as
logic, the domain reset leaves that network at its synchronizer flop beside
the SRAM pins, and from there it cannot reach the read side's LSR pins by
the segment RAM rows within one sram_clk period. ``read_reset`` asserts
with the domain reset and releases on the third sram_clk edge after it.
The read side's synchronizer of the write side's reset releases later
still, because the write side releases three dp_clk edges after the domain
reset and that synchronizer adds three sram_clk edges. The read side
therefore leaves reset with the write side's reset, as it did when it read
the domain reset directly.

Protocol model checking
-----------------------

The protocol that passes segment halves, trace buffers, SRAM slots, header
entries and register requests between the units, and the SRAM command
pipeline, were model-checked with two Murphi models before the RTL was
complete. ``make model`` runs them with rumur outside CI. The run record
(Protocol model checking) gives the sizes, the parts the ownership model was
split into and what each model leaves out. The rules that had to be decided
are listed below, each marked as held by the RTL or not.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - No.
     - Rule
     - Held by the RTL
   * - 1
     - Every trigger queues exactly one descriptor at the trigger, in
       trigger order. A stored segment's descriptor is passed on when its
       half is sealed, and a lost one waits behind it.
     - held
   * - 2
     - The record manager takes a descriptor or fit result only once its
       pulse has been reported, and one that arrives before the report
       waits. The first item of an edge fills the open pulse. A repeat, or
       an item of a closed pulse, is dropped and its half is read out and
       released.
     - held, for an item 1 to 15 pulse numbers past the newest report
       whose number passes its parity
   * - 3
     - A pulse report claims its header entry, cuts a readout of that entry
       and drops a queued record of it, and both are counted.
     - held
   * - 4
     - A live pulse uses entry 32 plus its pulse number modulo 32, and a
       release does not move live entries.
     - held
   * - 5
     - Records complete in pulse order. A complete pulse waits while the
       pulse before it is open.
     - held
   * - 6
     - The freeze decides from voted state. A live pulse's drain reads and
       releases its halves and writes no SRAM word.
     - held, and the report's frozen flag can add a freeze
   * - 7
     - The copies stop ECLKSYNCB on entering clock loss and keep it stopped
       until the restart.
     - held in a modified form. The stop is kept until the acknowledge
       has returned to zero, then lifted in the hold with the ADC domains
       in reset, and raised again by the restart.
   * - 8
     - After a seal timeout the ADC domain reset is asserted, but the seal
       request stays raised until it is acknowledged. A half in
       post-trigger capture is left for the sram_clk side to seal. The
       restart waits until the acknowledge has returned to zero.
     - held
   * - 9
     - The ADC domain reset frees the half that the ring was writing and
       never a sealed or draining half. A pulse cut before its trailing
       trigger gets no trailing descriptor or fit.
     - held
   * - 10
     - The scrubber sweeps only halves that the write side does not claim,
       and a drained half is released only after a scrub of it has ended.
     - held
   * - 11
     - The responder never gives up on a request that the agent holds.
     - held, see the time-out table
   * - 12
     - The register bus protects only against a repeat of the last executed
       sequence number.
     - held
   * - 13
     - Drain writes have priority over scrub write-backs, scrub reads and
       readout reads, one command a cycle.
     - held
   * - 14
     - A read of a word waits while either of the last two commands is a
       write to it.
     - held in a stronger form, a read waits after a write to any address
       in either of the two cycles before
   * - 15
     - A drain write to the scrub's word between the scrub read and its
       write-back cancels the write-back.
     - held
   * - 16
     - Read and write data are both on the bus two cycles after the
       command, so reads and writes can alternate.
     - not held, a write never follows a read in the next cycle (see
       Command order)
   * - 17
     - A pulse is reported when its window is confirmed, also after its
       trailing trigger. A leading trigger carries the next number, or the
       last reported one while a confirmed window holds, so a lead that is
       never confirmed, or is cut by a clock loss before its confirmation,
       shares its number with the next reported pulse. That lead's items can
       complete the record before the pulse ends, and a late flag then
       arrives for a closed pulse.
     - held, the record is queued again with the flag (the model leaves
       this out)
   * - 18
     - The lead and trail counts step only for a numbered pulse, and the
       trail count never ahead of the lead count.
     - held

I/O timing budgets
------------------

Each budget adds three kinds of figure. Routed figures are read from a
routed seed: the arrival at every output pad from its launching clock and
at the first register from every input pad, from nextpnr's detailed net
timing, and the clock networks with their insertion delay to each I/O
register, the input pad routes, the drivers of each output pad and the PLL
settings from the routed netlist through nextpnr's Python interface. Device
figures are the buffer and I/O register delays of speed grade 8 from the
Trellis timing database of the device. Assumed figures are those of the
external parts, the board and the clock networks, and must be replaced by
the data sheets of the parts chosen, the board's trace delays and the
device data sheet.

You print the budgets of a routed seed with ``python3 scripts/io_budgets.py
build/pnr/seed1`` (add ``--terms`` for every term). The script reads the
assumed figures from the table below, fails when any figure cannot be read
and fails on any negative margin. It also fails when any of the 72 DQ pads
is not driven from its own output and tristate registers in the I/O logic,
because the write data budget then no longer holds. It runs nextpnr once on
the seed's ``routed.json`` and keeps the clock networks in
``io_clock_tree.json`` next to it.

nextpnr gives every programmable connection of a primary clock network a
nominal 0.05 ns, so all registers of one network see nearly the same
insertion delay, and the Trellis database has no figures for these
networks. The skew between two sinks of one network, or of two networks of
the PLL, is therefore taken as ``clock_tree_skew``, and the insertion delay
from the RXC pin to the I/O logic, which decides the receive budget, is
assumed outright.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 28 57 15

   * - Symbol
     - Figure
     - Value
   * - ``sram_setup``
     - SRAM setup before its clock
     - 1.4 ns
   * - ``sram_hold``
     - SRAM hold after its clock
     - 0.4 ns
   * - ``sram_clock_to_output``
     - SRAM clock to read data valid, maximum
     - 3.2 ns
   * - ``sram_output_hold``
     - SRAM read data held after its next clock, minimum
     - 1.0 ns
   * - ``sram_clock_to_high_z``
     - SRAM clock to DQ released, maximum
     - 2.6 ns
   * - ``phy_setup``
     - PHY transmit setup at its pins
     - 1.0 ns
   * - ``phy_hold``
     - PHY transmit hold at its pins
     - 0.8 ns
   * - ``phy_rx_valid_before``
     - receive data valid before RXC at the FPGA pins, PHY clock delay off
       (a negative value lets the data change after the edge)
     - -0.5 ns
   * - ``phy_rx_valid_after``
     - receive data valid after RXC at the FPGA pins, PHY clock delay off
     - 3.5 ns
   * - ``adc_dco_skew``
     - ADC data to DCO skew
     - 0.3 ns
   * - ``adc_lane_skew``
     - board skew between the lanes of one ADC port
     - 0.3 ns
   * - ``board_trace``
     - trace delay of each SRAM signal and clock
     - 0.5 ns
   * - ``board_skew``
     - trace mismatch within one SRAM or RGMII interface
     - 0.1 ns
   * - ``clock_tree_skew``
     - skew between two sinks of one primary clock network, or of two
       networks of the PLL
     - 0.2 ns
   * - ``pll_jitter``
     - PLL output jitter, peak
     - 0.1 ns
   * - ``rx_clock_insertion_min``
     - RXC pin to the IDDRX1F clock through the primary network, minimum
     - 2.5 ns
   * - ``rx_clock_insertion_max``
     - the same, maximum
     - 3.5 ns
   * - ``delay_step``
     - DELAYF step, and the residual of the training after centring
     - 0.025 ns
   * - ``delay_range``
     - DELAYF range, 128 steps
     - 3.2 ns

The device figures used are those of the LVCMOS33 and LVCMOS25 buffers
(PADDO to PAD, PADDT to PAD and PAD to PADDI), ODDRX1F clock to output, the
clock to output of the I/O logic's output register (CLK to IOLDO) and
tristate register (CLK to IOLTO), the DI setup and hold of IDDRX1F and
IDDRX2F, and the hold of a slice register. The database gives each as a
minimum and a maximum for speed grade 8, and the budgets take whichever is
worse.

The margins below were read from seeds 1 and 2 of the release run of
b74ff51 (Release run of b74ff51, 2026-12-25), routed by the committed flow,
unless a column names another route. The SRAM table adds seed 1 of the
first route with the DQ I/O registers (Place and route with the SRAM I/O
registers, 2026-12-25). All four seeds of that run give the same ADC and
RGMII margins.

ADC LVDS ports
~~~~~~~~~~~~~~

The bit period at 320 Mb/s is 3.125 ns, and the DCO is assumed centred in
the eye at the pins. Each lane's delay is centred in its measured eye, so
the setup and hold of the IDDRX2F are met by training rather than by a
static figure. The static budget has to leave an eye at the gearing wider
than the 16-tap run that the training requires, and the delay line has to
reach across one bit, so that the centre of an eye is always within its
range. Every lane's pad reaches its DELAYF and IDDRX2F through the same
dedicated path, so the routed spread between lanes is zero.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Path
     - Arithmetic
     - Margin
   * - Eye left for training, each port
     - 3.125 - 0.3 - 0.3 - (0.284 + 0.098) - 0 - 0.025 - 16 x 0.025
     - 1.718 ns
   * - Delay line reach over one bit
     - 3.2 - 3.125
     - 0.075 ns

SRAM bus
~~~~~~~~

The bus cycle is given under SRAM bus in the Analyzer interface document.
The address, ``sram_ce_n`` and ``sram_we_n`` registers are triplicated and
voted straight onto the pins, because a register after the vote would be
an unprotected copy of every command. Each copy is loaded through a chain
of three stage copies of its own, the first of which takes the queue's
decision, and no vote lies between them. A single upset in any of these
registers is therefore outvoted, and the route from the queue to the pad
copies is split into flop-to-flop steps. A command reaches the pins four
sram_clk edges after the queue decides it, and the read tags and the write
data pipeline are one stage longer for each command stage. On seed 3 of
16b6544 the chip and write enable copies took the decision logic and that
route in one clock (10.87 ns). With one stage, seed 2 of 613ae93 placed
the stage copies beside the pad copies, so the decision still crossed the
die in one clock. With two stages, seed 1 of c90f462 placed the first
stage beside the command pins (x 6), while the arbitration lay at x 61 to
66, and the path into it took 11.23 ns. The third stage was added so that
the first stage can stay beside the arbitration and the last beside the
pins.

The write data and the DQ output enable leave from the I/O logic of each
DQ pin, an OFS1P3DX for the data and an OFS1P3BX for the enable, which
drive the pad's data and tristate inputs directly. The queue hands both a
clock early, and every pin has its own enable register, so an upset in one
drives or releases one bit of a word, which SECDED corrects. The forwarded
clocks leave from ODDRX1F on sram_clk, and the DQ inputs go straight from
the input buffers to a register in the controller.

Times are counted from the sram_clk edge at the PLL. The forwarded clock
reaches the SRAM through its primary network, the ODDRX1F (0.739 to 0.743
ns), the output buffer (1.819 to 2.193 ns) and the trace, 3.308 to 3.686 ns
after its own edge. CLKOS3 puts that edge 1.5 ns ahead, so on seeds 1 and 2
the clock reaches the SRAM 1.808 to 2.186 ns after the sram_clk edge. A
command bit reaches it through the launching register's clock, the routed
arrival at the pad (register, voter and route), the output buffer and the
trace. A write data bit reaches it through sram_clk's insertion delay to
its I/O logic, the output register (1.018 ns), the output buffer and the
trace, and a DQ enable through the tristate register (0.763 ns) and the
tristate buffer (2.113 to 2.542 ns) instead, so neither depends on the
placement. Read data leave the SRAM at its clock plus its clock-to-output
time and are taken by the next sram_clk edge. The setup rows subtract
``clock_tree_skew``, ``board_skew`` and ``pll_jitter``, the hold rows the
first two.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Path
     - Seed 2 of b9ffdb4, clock with sram_clk
     - Seed 3 of b9ffdb4, clock with sram_clk
     - Seed 1 of b74ff51, clock 1.5 ns ahead
     - Seed 2 of b74ff51, clock 1.5 ns ahead
     - Seed 1 of 2c5b2b9, DQ I/O registers, clock 1.5 ns ahead
   * - Command setup at the SRAM
     - 2.086 ns
     - 2.782 ns
     - 3.557 ns
     - 4.263 ns
     - 4.162 ns
   * - Command hold at the SRAM
     - 2.157 ns
     - 2.130 ns
     - 1.374 ns
     - 1.374 ns
     - 1.025 ns
   * - Write data setup at the SRAM
     - 3.758 ns
     - 3.110 ns
     - 1.682 ns
     - 1.883 ns
     - 5.953 ns
   * - Write data hold at the SRAM
     - -0.769 ns
     - -0.770 ns
     - 0.731 ns
     - 0.731 ns
     - 0.701 ns
   * - Read data setup at the fabric register
     - -0.419 ns
     - -0.692 ns
     - 1.539 ns
     - 1.552 ns
     - 1.615 ns
   * - Read data hold at the fabric register
     - 5.669 ns
     - 5.666 ns
     - 4.160 ns
     - 4.160 ns
     - 4.169 ns
   * - Bus release, read then write after the idle cycle
     - 8.216 ns
     - 8.381 ns
     - 9.631 ns
     - 9.886 ns
     - 8.840 ns

With the forwarded clock in phase with sram_clk, two margins were negative
on both seeds of b9ffdb4. The write data hold failed because a DQ output
register placed next to its pad reached the SRAM at 3.616 ns (0.284 +
1.013 + 1.819 + 0.5 on seed 3), before the forwarded clock's latest edge
plus the SRAM hold and the skews (3.686 + 0.4 + 0.2 + 0.1). The read data
setup failed because the forwarded clock, the SRAM's 3.2 ns, the trace, the
input buffer (0.97 ns) and the routed path to the capture register (up to
2.22 ns on seed 3) exceeded one period by 0.692 ns. The command paths
stayed positive because the voter and the route from the SRAM controller to
the left edge took 3.9 to 5.7 ns.

A forwarded clock that leads sram_clk by 1.5 ns adds 1.5 ns to both failing
margins and to the command hold, and takes 1.5 ns from the setup margins at
the SRAM and the read data hold. The PLL's fourth output gives it (CLKOS3,
divider 5, CPHASE 8, FPHASE 2, that is 8.5 ns after sram_clk, which is 1.5
ns before its next edge), on a primary network, and every SRAM margin of
seeds 1 and 2 is positive. The read data registers and the command voters
are held beside their pads (see Floorplan). Between the two seeds the read
data margins differ by less than 0.02 ns and the command hold not at all,
while the command setup differs by 0.706 ns. Up to c90f462 the write data
registers and their output enable were fabric flops placed freely, and
their setup at the SRAM varied most from seed to seed, from 1.883 ns on
seed 2 of b74ff51 to -0.273 ns on its seed 4 and -1.324 ns on seed 4 of
c90f462. In the I/O logic the write data setup and hold do not depend on
the placement. Because the data now leave their I/O register as the
forwarded clock leaves its ODDRX1F, the write data hold rests on the
clock's 1.5 ns lead, and with the clock in phase with sram_clk it would be
about -0.8 ns.

RGMII
~~~~~

The transmit data leave through ODDRX1F, the low nibble and TX_EN on the
rising edge, the high nibble and TX_EN xor TX_ER on the falling edge. TXC
leaves through an ODDRX1F on the PLL's 90-degree output, so at the FPGA
pins it is centred in the data, and the PHY must take it without its own
transmit clock delay. The receive side uses IDDRX1F on RXC with the same
coding.

The receive clock reaches the IDDRX1F through the primary network, whose
insertion delay (``rx_clock_insertion_min`` to ``rx_clock_insertion_max``)
already exceeds the 2 ns that a PHY receive clock delay would add. With
that delay on, the data would be valid for only 1 ns after RXC at the pins
and the hold margin would be -1.921 ns. The PHY must therefore be strapped
with its receive clock delay off, so that RXC is edge-aligned with the
data at the FPGA pins within the RGMII skew of 0.5 ns, and the primary
network delays the clock into the data eye.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Path
     - Arithmetic
     - Margin
   * - Transmit setup at the PHY
     - 2 + insertion difference - 0.034 - 1.0 - 0.2 - 0.1 - 0.1
     - 0.566 ns
   * - Transmit hold at the PHY
     - 4 - 2 - insertion difference - 0.034 - 0.8 - 0.2 - 0.1
     - 0.866 ns
   * - Receive setup at IDDRX1F
     - -0.5 + 2.5 - 0.876 - 0.05 - 0.305 - 0.1
     - 0.669 ns
   * - Receive hold at IDDRX1F
     - 3.5 - 3.5 + 0.826 + 0.05 - 0.197 - 0.1
     - 0.579 ns

The 0.034 ns is the spread of the ODDRX1F and LVCMOS25 output path between
its minimum and maximum. The insertion difference is the delay of the
90-degree clock to the TXC output register less that of eth_tx_clk to the
data output registers, and the two rows hold while it stays between -0.566
and 0.866 ns. A 90-degree clock on fabric routing from the PLL in the upper
left corner to bank 2 on the right edge takes several nanoseconds (6.6 ns in
a reduced design), so it must stay on a primary network, or the TXC phase
must be reduced by its route. Both clocks ride primary networks, and on
seed 1 of the release run of b74ff51 the insertion difference is zero. The
receive rows hold for any insertion delay from 1.83 to 4.08 ns, which the
device data sheet must confirm.

None of the budgets applies a fast-corner derate to the hold rows, because
the database gives one corner of the speed grade.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Figure
   * - Segment
     - 4,096 clocks x 8 samples
     - 32,768 samples
   * - On-chip segment store
     - 2 units x 2 halves x 32 EBR
     - 128 EBR
   * - Longest pre-trigger
     - 4,096 - 33 - 1 - 16 clocks
     - 4,046 clocks
   * - SRAM capacity
     - 32 slots x 16,384 words of 72 bits
     - 36 Mbit, 32 pulses
   * - Header store
     - 64 entries x 8 words of 72 bits
     - 2 EBR
   * - Drain time of a segment
     - 8,192 words at 100 MHz, both units together twice as long
     - 82 us, 164 us
   * - Ethernet load
     - 141,706 bytes x 50 per second
     - 56.7 Mb/s
   * - Segment half scrub period
     - 8,192 addresses x 64 cycles at 100 MHz
     - 5.2 ms
   * - Header store scrub period
     - 512 words x 1,024 cycles at 100 MHz
     - 5.2 ms
   * - Flash page buffer scrub period
     - 256 bytes x 1,024 cycles at 50 MHz
     - 5.2 ms
   * - SRAM scrub period
     - 524,288 words x 188 cycles at 100 MHz
     - 0.986 s, 0.53 % of the bus
   * - Interlock latency, L = 16 and N = 48
     - see the latency table
     - 1,501.9 ns of 2 us, 498.1 ns margin
   * - Tap reload delay after a trailing trigger
     - 4,096 + 4 x 1,024 clocks at 80 MHz
     - 8,192 clocks, 102.4 us
   * - Fit time of a 1,024-block window
     - 57,049 cycles measured, about 81,000 at most, at 100 MHz
     - 0.57 ms, 0.81 ms
