=========================
Akeley-ASRC specification
=========================

The Akeley-ASRC is a 16-channel asynchronous sample-rate converter for studio and
broadcast clocking. It takes four TDM input ports of four 24-bit channels each and
converts every channel to the rate of a house word clock, with the jitter of the input
clocks filtered out. Input and house rates run from 44.1 to 192 kHz in any mix.

Each input word clock and the house word clock is timestamped against a free-running
counter on the core clock (MCLK, 115.2 MHz). One time-shared third-order loop filter
turns each port's timestamps into a smooth sample count and rate. On every house frame
the engine computes a position in each port's sample history and runs a 128-tap
polyphase filter there, whose coefficients are interpolated from a 4,096-tap prototype.
The 16 results leave on four TDM outputs clocked by the house bit clock. An SPI port
reads and writes every register, the loop filter's state and the coefficient tables.

The chip is one flat level, ``akeley_asrc``, in IHP SG13G2 with a 64-pad ring, a seal
ring and fill. Ports, pads, board timing, the register map and what is seen at the ports
in every case are given in the Akeley-ASRC interface document.

Units
=====

==========================  ===========================================  ==============  ====================================================================
Unit                        Module (instances)                           Clock           Job
==========================  ===========================================  ==============  ====================================================================
Input receiver              ``asrc_rx`` (``u_rx0`` to ``u_rx3``)         ``inN_bclk``    TDM deserializer, hands each frame of 4 x 24 bits to MCLK
Timebase                    ``asrc_timebase`` (``u_timebase``)           ``mclk``        32-bit free-running counter
Phase detector              ``asrc_phase_det`` (``u_pd0`` to ``u_pd4``)  ``mclk``        synchronizes a word clock, timestamps and counts its rising edges
Loop filter                 ``asrc_loop`` (``u_loop``)                   ``mclk``        five contexts (ports 0 to 3, house), one multiplier, one divider
Scheduler                   ``asrc_sched`` (``u_sched``)                 ``mclk``        frame sequencer, tap counter, sample write queue, bank clear
Coefficient interpolator    ``asrc_coef`` (``u_coef``)                   ``mclk``        four coefficient banks, mirror, slope times fraction, broadcast
MAC lane                    ``asrc_lane`` (``gen_lane[l].u_lane``)       ``mclk``        sample bank, 24 x 24 multiplier, 56-bit accumulator, rounding
Output buffer               ``asrc_outbuf`` (``u_outbuf``)               ``mclk``        two halves of 16 words, half index handed to the transmitter
Output transmitter          ``asrc_tx`` (``u_tx``)                       ``house_bclk``  four TDM serializers
SPI port                    ``asrc_spi`` (``u_spi``)                     ``spi_sck``     mode 0 shifter, requests handed to MCLK
Registers                   ``asrc_regs`` (``u_regs``)                   ``mclk``        register file, coefficient access, interrupt
Resets and test muxes       ``asrc_reset_sync``, ``asrc_clock_mux``      all             reset synchronizer per domain, test clock and reset selection
==========================  ===========================================  ==============  ====================================================================

The chip top holds the pad cells and ``asrc_core u_core``. Kit cells appear only inside
wrappers: ``asrc_sram`` holds ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its BIST port tied
off and ``A_DLY`` tied to 1, ``asrc_clock_gate`` holds ``sg13g2_slgcp_1`` and
``asrc_clock_mux`` holds ``sg13g2_mux2_2``. Synchronizers are two flops in ``asrc_sync``.
There is no memory BIST, because the coefficient banks can be read back over SPI and the
sample banks are cleared and rewritten continuously.

The eight SRAMs are four coefficient banks (``u_coef.gen_bank[b].u_coef_bank``) and one
sample bank per lane (``gen_lane[l].u_lane.u_sample_bank``). Lane l holds channel l of
every port, so the four lanes process one port's four channels together while a single
coefficient is broadcast to all of them.

Frame schedule
==============

MCLK is 2,400 times 48 kHz, so a 192 kHz house frame lasts 600 cycles, or 599 at the
specified house tolerance of 192 kHz + 1,000 ppm. On each house event the loop filter
computes the four port positions, and the scheduler then runs ports 0 to 3 back to back,
128 taps each. The accumulator loads the product at a port's first tap and adds at the
others, so the ports follow each other without a bubble.

================================================================  ===============
Step (192 kHz house, 4 lanes)                                     MCLK cycles
================================================================  ===============
House update and the four positions, from the sampled LRCLK rise  53 at most
Pipeline fill and drain, up to the half index passed              15
Ports 0 to 3, 128 taps each                                       512
Engine done, counted from the sampled house LRCLK rise            580 at most
House frame at 192 kHz + 1,000 ppm                                599
Left for the half index to reach ``house_bclk``                   19
================================================================  ===============

The half index crosses into ``house_bclk`` through a two-flop synchronizer, which takes
two house bit clock periods (81 ns, about 10 MCLK cycles), so the 19 cycles leave margin
for the synchronizer on the house word clock as well. Output frame f therefore carries the
result of house event f - 1. At lower house rates the frame is 1,200 (96 kHz), 2,400
(48 kHz) or 2,612 (44.1 kHz) cycles and the engine idles for the rest.

The engine alone chooses the output buffer half. It writes the half that it did not pass
last, and when the frame is complete it passes that half's index to ``asrc_tx`` by a
toggle with held data. The transmitter swaps halves at a house frame start only when a
new index has arrived, and otherwise replays its current half. The engine writes a result
only while the transmitter is known to play the half passed last, or nothing at all. It
knows this from the transmitter's half and playing flag, which return to MCLK through
two-flop synchronizers, or because that index was passed at least 31 cycles before a
house event, in time for its frame start. When a result is passed too late for a frame
start, the transmitter replays its current half there, the next result is written nowhere
and dropped, and the late result plays at the following frame start. The transmitter
thus only ever plays whole results. A house event that comes while the engine is still
busy is an overrun. It computes nothing and is counted, and the transmitter repeats the
last whole frame.

The workload target follows from the schedule. With the contexts written locked over
SPI, 64 frames at 192 kHz take 38,400 cycles, against a limit of 50,000 from the write
that sets ``RUN`` to the end of the 64th compared frame.

Sample banks
============

A sample bank word holds two samples of one channel, so each lane reads a word every
second cycle and keeps the previous one. Bank l's word at address ``{p[1:0], idx[7:1]}``
holds port p's sample with index idx even in bits 23:0 and idx odd in bits 55:32 (bits
31:24 and 63:56 are written 0). Every port therefore has a ring of 256 samples per
channel, and a write uses the bit mask to fill one half of a word.

A received frame of port p is written at ``idx = count_p[7:0]``, where ``count_p`` is the
port's phase detector count when the frame arrives in MCLK. That count was taken at the
word clock edge that started the frame, and the frame is handed over at slot 3 bit 23,
eight bit clocks before the next edge, so the count still belongs to it. All four banks
are written in the same cycle, channel l to bank l.

We address writes by the word clock count rather than by a counter of received frames
because the loop filter's sample count n is loaded from the same count at every start
(below). The read positions and the write addresses then refer to the same ring in every
case, including after a receiver reset, when a frame counter would restart from zero
while the count goes on.

From the set of ``RX_RESET[p]`` to the first frame taken after its release, every count
of port p is written once, with its frame or with zero. At the set the current count gets
a zero unless its frame has been taken already. While the bit is 1, the count of each word
clock event gets one, and after the release a count whose frame has not come by the next
word clock event gets one, since a frame arrives at edge 120 of its own count. The ring
therefore holds zeros followed by new samples and never stale ones. A frame that is taken
but not yet written at the set is written as zeros, because the receiver's reset also
clears the frame register that the write reads. Zero frames wait in the port's slot like
received frames but are never dropped or counted in ``DROP_COUNT``, and counts that fall
in a bank clear get none, since the clear leaves zeros behind.

Writes take any cycle in which the engine does not read the sample banks, which at 4
lanes is every second cycle. Each port has one slot for a frame that waits, four in all,
served from port 0 up. A frame that arrives while its port's previous frame still waits,
or while the banks are being cleared after an engine reset, is dropped and counted. At 4
lanes this never happens in normal operation, since a port brings at most one frame
every 600 cycles and a waiting slot is served within 237 cycles (Schedule, below).

Coefficient and MAC pipeline
============================

The prototype has 4,096 taps and is even-symmetric (h[4095 - i] = h[i]), so only its
first half is stored. Entry m (0 to 2,047) is one 64-bit word with the coefficient h[m]
in bits 31:0 and the slope s[m] = h[m+1] - h[m] in bits 63:32, both signed with 30
fraction bits, and s[2047] = 0. Entry m is in bank ``b = {m[5], m[10]}`` at row
``{m[9:6], m[4:0]}``, so an even and an odd tap always fall in different bank pairs.
This serves the 8-lane case, and a pair never straddles the centre because 64 is even.

Interpolation and mirror
------------------------

A port position has an integer part i (8 bits, a ring index) and a fraction of 21 bits,
the phase p5 (5 bits) above a fraction f (16 bits). The newest sample used is
``base = (i + 64) mod 256``, and tap k (0 to 127) multiplies sample ``(base - k) mod 256``
by the coefficient at prototype point ``nt + f``, where ``nt = 32k + p5``. Points at or
above 2,048 are mirrored, because the stored slope only runs forward:

==============================  ===============  ===============  ==========  ==========
Case                            Entry m          Fraction fr      Base        Slope
==============================  ===============  ===============  ==========  ==========
nt < 2048                       nt               f                h[m]        s[m]
nt >= 2048, f = 0               4095 - nt        0                h[m]        s[m]
nt = 4095, f > 0                0                65536 - f        0           h[0]
nt >= 2048 otherwise            4094 - nt        65536 - f        h[m]        s[m]
==============================  ===============  ===============  ==========  ==========

The third row is the one point beyond the table, which interpolates between h[0] and
zero and gives (1 - f) h[0]. Without it, tap 127 at p5 = 31 with f > 0 would wrap to the
prototype's peak. The coefficient is then

.. code-block:: text

   cfull = base * 2^16 + slope * fr              signed, 49 bits
   c24   = (cfull + 2^23) >>> 24                 saturated to signed 24 bits

where ``>>>`` is an arithmetic shift (a floor division). The coefficient has 22 fraction
bits.

MAC and rounding
----------------

Lane l sums, for port p, the 128 products of a 24-bit signed sample and ``c24`` (48 bits,
sign extended) in a 56-bit accumulator that wraps. The output word is

.. code-block:: text

   y = (acc + 2^21) >>> 22                       saturated to [-2^23, 2^23 - 1]

and it is 0 when the port is not enabled (``port_en[p]``, under Loop filter). The word
goes to slot l of ``out_sdata[p]``. The multiplier forms sum and carry rows 56 bits wide
with its sign-extension constant running through bit 55, so that a zero product adds zero
to the accumulator.

Pipeline
--------

Both paths run at one tap per cycle. The table gives the register stage at each MCLK
edge, counted from the coefficient address register.

====  ===========================================================  =======================================  ==============
Edge  Coefficient path                                             Sample path                              Placed
====  ===========================================================  =======================================  ==============
1     index, mirror, bank select, coefficient address register                                              centre
2     SRAM captures the address                                                                             bank
3     output register at the bank's pin edge                                                                bank
4     flight to the centre, bank select register                   sample address register                  centre, lane
5     slope times fraction, first stage                            SRAM captures the address                centre, bank
6     add the base, round to 24 bits, broadcast register           read register at the pin edge            centre, lane
7     flight to the lanes, lane coefficient register               pair select, lane sample register        lane
8, 9  24 x 24 multiply to a sum and carry pair, 56 bits wide                                                lane
10    accumulator = accumulator + sum + carry, one cycle                                                    lane
====  ===========================================================  =======================================  ==============

Coefficient address to accumulator is 9 register stages against the limit of 11, which
leaves two stages for timing repair. The sample address is issued three cycles after the
coefficient address of the same tap, so both meet at edge 7. The accumulate loop closes in
one cycle through a 3:2 compressor and a 56-bit prefix adder.

Prototype
=========

The prototype is a Kaiser-windowed sinc with 32 phases of 128 taps, cut off at 0.43 of
the input rate:

.. code-block:: text

   g[i] = sinc(2 fc (i - 2047.5) / 32) w(i),   i = 0 .. 4095,   fc = 0.43
   w(i) = I0(beta sqrt(1 - ((i - 2047.5) / 2047.5)^2)) / I0(beta),   beta = 10
   h[i] = 32 g[i] / (g[0] + g[1] + ... + g[4095])

The 4,096 taps thus sum to exactly 32, and each phase's 128 taps to about 1.0. The stored
values are floor(h * 2^30 + 0.5). ``model/prototype.py`` writes the table both as the four bank images
(512 rows of 16 hex digits in row order) and as 2,048 entries ``{s, h}`` in entry order,
and the same table is loaded over SPI at power-up.

The cut-off follows the ring's rate. A port faster than the house is decimated before
its ring (Decimation, below), so the cut-off lies below the house Nyquist frequency for
every pair of rates.

Decimation
==========

A port whose rate class is above the house's would alias with the prototype alone,
because the prototype cuts at 0.43 of the port's own rate (review case C3: a full-scale
30 kHz tone on a 192 kHz port came out at 18 kHz at full level in a 48 kHz house).
Release 1.1 therefore decimates such a port by half-band stages before its samples enter
the ring, so the ring never runs faster than the house's class rate. The stages run on
the MAC lanes, since lane l already holds channel l of every port, and their results go
back into the lane's own sample bank. No memory is added.

Factor and stages
-----------------

With r_p and r_h the rate class exponents of port p and the house (r = log2 R), port p
decimates by F = 2^f with f = r_p - r_h when r_p > r_h, and f = 0 otherwise. A port with
f = 0 works exactly as in release 1.0.

=======  ===========================  ======================================
f        Stages, input to ring        Example
=======  ===========================  ======================================
0        none                         48 kHz port into a 48 kHz house
1        S2                           192 kHz port into a 96 kHz house
2        S1, then S2                  192 kHz port into a 48 kHz house
=======  ===========================  ======================================

Each stage is a linear-phase half-band filter that keeps every second output. S2, the
last stage, has 87 taps. Its nonzero taps are the centre (tap 43) and the 44 even taps 0,
2, ..., 86, which lie at odd distances from the centre, so 45 taps. S1 has 23 taps, 13 of
them nonzero (centre 11 and the 12 even taps). A stage output with newest input x[i] (i even) is

.. code-block:: text

   acc = 2^21 + sum over nonzero taps t of c[t] * x[i - t]        exact
   y   = acc >>> 22, saturated to [-2^23, 2^23 - 1]

which is the lane's own MAC and rounding, so the coefficients c[t] have 22 fraction bits
like the kernel's ``c24``. The centre coefficient is 2^21 (one half), and the others are
symmetric (c[t] = c[L - 1 - t]).

Coefficients
------------

The coefficients are integers with 22 fraction bits. Both stages have the centre
2^21 and the same value on the two taps at each odd distance from it, and the taps of
each stage sum to exactly 2^22, so the gain at DC is exactly 1:

========  =======  =======  =======  =======
Distance  S1 taps  S1       S2 taps  S2
========  =======  =======  =======  =======
0         11       2097152  43       2097152
1         10, 12   1293238  42, 44   1332415
3         8, 14    -333048  40, 46   -437058
5         6, 16    117085   38, 48   253924
7         4, 18    -35519   36, 50   -172773
9         2, 20    7701     34, 52   125902
11        0, 22    -881     32, 54   -94876
13                          30, 56   72661
15                          28, 58   -55962
17                          26, 60   43061
19                          24, 62   -32927
21                          22, 64   24930
23                          20, 66   -18612
25                          18, 68   13666
27                          16, 70   -9822
29                          14, 72   6893
31                          12, 74   -4690
33                          10, 76   3087
35                          8, 78    -1938
37                          6, 80    1157
39                          4, 82    -635
41                          2, 84    319
43                          0, 86    -146
========  =======  =======  =======  =======

Each stage was designed by the Remez exchange over the cosines at odd distances, with
the last side tap tied to the others so that the sum holds before rounding. Every
stopband frequency of a stage is weighted by what the other stage and the prototype let
through there, taken over the twelve decimated pairs of rates and the band in which the
alias must stay 90 dB down (Alias and passband), and by at least 1 above 0.45 of the
stage's input rate. Three rounds that alternate between S2 and S1 settle the weights.
The values are then rounded, and if the taps miss their sum, the one
rounding nearest a half is turned the other way. ``python3 model/halfband.py`` computes
the values again and writes S1's 23 and S2's 87 taps in tap order, as 24-bit hex words,
to ``tests/cases/halfband.hex``.

Alias and passband
------------------

The ring of a decimated port runs at R_p / F, which across the two rate families is up to
96 / 88.2 = 1.088 times the house rate. The prototype is 6 dB down at 0.43 of the ring
rate, 20 dB at 0.44 and more than 100 dB from 0.455 up. A band that folds into the ring
below 0.43 of its rate must therefore be stopped by the stages alone, and one that folds
between 0.43 and 0.455 by the stages and the prototype together. The requirement is that
a full-scale tone anywhere from 0.57 of the house rate to 0.45 of the port rate comes out
at least 90 dB below full scale, and that a tone below 0.40 of the lower of the house and
ring rates keeps its level at equal rates within 0.1 dB.

For S2 that means 90 dB from 0.57 of its output rate, and between 0.545 and 0.57 only what
the prototype leaves when the ring runs faster than the house. S1's images fold into S2's
passband from 0.78 of S1's output rate up, and into S2's transition band and the
prototype's stopband between 0.72 and 0.78. The coefficients above were designed against
exactly this. S2 alone is 40 dB down at 0.545 of its output rate, 81 dB at 0.56 and at
least 90.6 dB from 0.57 up to its input's Nyquist frequency. S1 alone is 56 dB down at
0.72 of its output rate and at least 105 dB from 0.78 up. Both stay within 0.0003 dB of
unity up to 0.40 of the ring rate. Note that these figures hold for the prototype of this
specification, and a table loaded over SPI with a wider transition band lets more
through.

The twelve decimated pairs of rates give the following, with the stages and the kernel
run bit for bit at the positions of a locked loop. The worst alias is the level of the
whole output for a full-scale tone at the frequency shown, and the passband deviation
compares a half-scale tone with the same tone at equal rates.

==========  ===========  =  ================  ========  =============  ========
Port (kHz)  House (kHz)  F  Worst alias (dB)  At (kHz)  Passband (dB)  At (kHz)
==========  ===========  =  ================  ========  =============  ========
88.2        44.1         2  92.04             34.17     -0.0002        9.94
88.2        48           2  92.05             34.17     -0.0017        17.22
96          44.1         2  92.05             37.19     -0.0002        10.58
96          48           2  92.04             37.19     -0.0002        10.81
176.4       44.1         4  92.12             26.76     -0.0002        9.94
176.4       48           4  92.16             27.58     -0.0017        17.22
176.4       88.2         2  92.04             68.33     -0.0002        19.86
176.4       96           2  92.05             68.33     -0.0017        34.44
192         44.1         4  92.12             29.13     -0.0002        10.58
192         48           4  92.12             29.13     -0.0002        10.81
192         88.2         2  92.05             74.37     -0.0002        21.17
192         96           2  92.04             74.37     -0.0002        21.64
==========  ===========  =  ================  ========  =============  ========

The figures are printed (``FIGURE alias``) by ``AliasTest`` of the model tests
(``tests/model/test_decimation.py``), which fails below 90 dB or beyond 0.1 dB. The worst
alias of every pair lies between 92.0 and 92.2 dB, because S2's weights spread the margin
evenly. The same test shows that a plain equiripple S2 with its stopband from 0.57 of its
output rate gives only 79.8 dB (96 kHz into 44.1 kHz, at 26.85 kHz).

Sample bank regions
-------------------

A decimated port keeps its 256 sample slots (128 words) in each lane's bank, split into
regions. The ring holds the decimated samples that the kernel reads, S2's region the
history at S2's input rate, and S1's region the history at the port rate.

=====  ================  ================  ================  =========
f      Ring              S2 region         S1 region         Used
=====  ================  ================  ================  =========
1      slots 0 to 161    slots 162 to 255                    256
2      slots 0 to 133    slots 134 to 223  slots 224 to 255  256
=====  ================  ================  ================  =========

Slot s of a region with base b lies in word ``{p, (b + s)[7:1]}`` in the half given by
bit 0 of ``b + s``. Every base and size is even, so region slot pairs share a word.

A region has a write slot ``S``, the index ``N`` of its newest sample and a ``fresh``
flag. A write of a sample with index k steps ``S`` to ``(S + 1) mod size``, writes slot
``S`` and sets ``N = k``. The first write after a clear (``fresh``) writes slot 0. The
sample with index k' is read from slot

.. code-block:: text

   slot(k') = (S - ((N - k') mod 2^w)) mod size

which is defined only while ``(N - k') mod 2^w`` is below the size. Indices come from the
word-clock count. A received frame has index k, its count as in release 1.0. An S1
output with newest input x[i] has index i >> 1 in S2's index space, and an S2 output
has index i >> 1 in the ring's space. So the ring's index of the sample whose newest
input is x[k] is k >> f, and that is the loop filter's decimated count modulo 2^(16 - f)
(below). We use a write slot stepped modulo the size because a slot taken as the count
modulo a size that is not a power of two would jump when the 16-bit count wraps (review
case D2). The indices need no reseeding at a restart or a receiver reset, because the
count itself is the index.

Each halving drops one index bit, so a region keeps N and takes every index difference
modulo 2^w with its own width w:

=====  ============  ============  ============
f      Ring          S2 region     S1 region
=====  ============  ============  ============
1      15            16
2      14            15            16
=====  ============  ============  ============

Sizes
-----

The passes of a house event start from the regions' state after the waiting frames are
written (below). For a stage with U outputs at most in a frame, the oldest output due has
its newest input at most 2U - 1 behind the region's newest sample, and at most two more
frames arrive before its pass has read its last tap. The oldest tap is L - 1 further back,
and the slot that a new frame takes must not be one that a pass still reads. With U = 3
for S1 and U = 2 for S2 (Schedule, below):

.. code-block:: text

   S1 region, f = 2   5 + 2 + 22 + 1 = 30 slots, taken as 32
   S2 region, f = 2   3 + 86 + 1     = 90 slots (written by S1, never during S2 passes)
   S2 region, f = 1   3 + 2 + 86 + 1 = 92 slots, taken as 94
   ring               the rest: 134 (f = 2) and 162 (f = 1)

The kernel reads indices ``base - 127`` to ``base``, with ``base = pos_int + 64`` as in
release 1.0 but now modulo 2^(16 - f). Its reads are in the ring while

.. code-block:: text

   d = (N_ring - base) mod 2^(16 - f)        d <= size - 128

that is d up to 6 at f = 2 and up to 34 at f = 1. In lock d lies between 0 and 3, because
the kernel's newest sample trails the decimated count by about 2 and the newest ring
sample trails it by less than 1 plus one batch. A port whose d is out of range, whose ring
is still ``fresh``, or whose ring has not been refilled since a per-port clear gives zero
words in that frame. Its kernel pass then issues no taps and takes one cycle, like every
port's pass in a frame without ``RUN``.

Passes
------

Stage s of port p keeps the even index ``P`` of the newest input of its next output. At
a house event the outputs due are those with newest input index i even and
``(N_in - i) mod 2^w < 2^(w - 1)`` for i from ``P`` on, where ``N_in`` is the newest index
of the stage's input region and w its width. If more than U are due, only the newest U
are computed (i runs from ``(N_in & ~1) - 2 (U - 1)``), so a fault that piles up inputs
costs a gap instead of a late frame. After the passes ``P`` is the newest computed i plus
2. The first write into a ``fresh`` input region sets ``P`` to its index rounded up to
even, and a region that is still ``fresh`` has no output due.

The first stage of a port (S1 at f = 2, S2 at f = 1) takes ``S``, ``N`` and ``fresh`` of
its input region as they stand once the waiting frames are written (step 2 below), and
its passes read through that copy. Frames that arrive later are written during the passes
into slots that no pass reads, and count at the next house event. S2 at f = 2 reads its
region after the last S1 result is written.

A pass reads its nonzero taps newest first, then the centre tap, one tap per cycle, and
the interpolator puts the stage's coefficient into its broadcast register in place of an
interpolated one, so the coefficient path stays 9 stages long. Half-band taps leave the
coefficient banks free, and the engine serves an SPI coefficient access in any cycle that
issues no kernel tap. Each lane rounds and saturates its result as above and writes it
into its own bank, at the next slot of the stage's output region, in a cycle in which the
engine reads no sample word. The result reaches the lane's result register at edge 11 of
the pass's last tap, so the engine issues its write 8 cycles after that tap, and that cycle
issues no tap. The broadcast coefficient is zero in every cycle of a pass that issues no
tap, which leaves the accumulators as they are.

Schedule
--------

At each house event the engine

#. takes the positions, the factors F and the enables, as in release 1.0;
#. writes every waiting received frame into the banks, so that an input counts as
   arrived only once it is written, and copies the first stages' input regions;
#. runs every S1 pass, port 0 to 3, oldest first;
#. waits until the last S1 result is written, then runs every S2 pass in the same order;
#. waits until the last S2 result is written, then runs the four kernel passes of
   release 1.0.

Each stage takes one setup cycle for every port, in which the outputs due are found. Each
pass starts with one cycle without a read, in which a waiting frame can be written, and a
result write holds the issue of taps for one cycle. The result wait ends 12 cycles after
the stage's last tap, once its last result is written, or after 1 cycle when the stage
ran no pass. Before the kernel passes the engine spends 5 cycles finding each decimated
port's d and first ring slot. A house event at which every F is 1 goes straight to the
kernel passes, exactly as in release 1.0. The passes run whatever ``RUN`` is, so the
histories and rings stay current; ``RUN`` gates only the kernel passes. The worst case
over the 1,000 ppm tolerance of both clocks is 3 S1 outputs and 2 S2 outputs a port and
house frame (5 inputs at most in a 44.1 kHz frame from a 192 kHz port).

=====================================  ===============  ===============  ===============
Cycles                                 192 kHz house    96 kHz house     48 kHz house
=====================================  ===============  ===============  ===============
Waiting frames (4) and the copy                         6                6
S1, 4 + 12 x (1 + 13) + 11 holds                        4                183
Result wait                                             1                12
S2, 4 + 8 x (1 + 45) + 7 holds                          379              379
Result wait                                             12               12
Kernel setup                                            5                5
Kernel, as release 1.0                 580              580              580
Total                                  580              987              1,177
Budget at -1,000 ppm                   599              1,159            2,358
=====================================  ===============  ===============  ===============

The 88.2 and 44.1 kHz houses have longer frames, so the 96 and 48 kHz columns bound them.
A waiting frame is written within 237 cycles of its take, far inside the 599 cycles before
its port's next frame, so no frame is dropped. The S2 passes free a bank cycle only at the
start of each pass of 46 cycles (45 taps and a held result write) and at a change of port,
so port 3 waits longest, behind a received frame and a receiver reset's zero frame of each
other port (142 cycles without the zero frames). In a free cycle a result write comes
first, then the clear after an engine reset, the waiting frames from port 0 up, and a
per-port clear last.

Loop filter and positions
-------------------------

A decimated port's sample count n and its quotient Q count decimated samples. At a start
``n = k >> f``, a running update adds ``R_p >> f`` to n, and the divider forms
``div(R_p >> f, P)``. The update rule and the event order are those of release 1.0. The
position's integer part is taken as 16 bits (``x[79:64]``), of which the kernel uses
bits 15-f to 0 at a decimated port and bits 7 to 0 as before. ``POSITION_p`` still shows
bits 7 to 0. ``RATIO_p`` keeps its meaning in input samples per output sample,
``((P_h >> 24) * Q_p) >> (40 + r_h - f)``.

Rate class changes and clears
-----------------------------

F follows ``RATE_CLASS`` at once in the loop filter and at the next house event in the
engine, so no pass runs on a half-changed layout. A ``RATE_CLASS`` write that changes a
port's F restarts that port's context (as the lock rules do) and makes the engine clear
the port's 128 words in every bank, beginning at the house event at which the new F
takes effect. The clear takes the cycles that the engine leaves free, frames of that port
are not written while it runs, and afterwards every region of the port is ``fresh``. A
change of the house's class restarts every port whose F changes. Outputs of a cleared port
stay zero until its ring has been written as many times as it has slots (256 at f = 0).
The engine reset clears all four banks as in release 1.0, which makes every region
``fresh``, ends a per-port clear or hold and does not hold the outputs.

The engine takes F at every house event, also while it is held in engine reset, and
compares it with the one it took at the last. F is 1 after the chip reset, so the first
house event after power-up clears every port that ``RATE_CLASS`` decimates, and its
outputs stay zero until its ring is refilled. A change made while ``ENGINE_RESET`` is 1
over at least one house event is taken with no per-port clear and no hold. The bank clear
after the release leaves every region ``fresh``, and the port's words come from zeros
followed by new samples. A change over a shorter engine reset, with no house event in it,
is cleared and held at the first house event after the release.

A cleared port takes no frames from the house event at which its clear begins until MCLK
has detected the next house word clock edge, 3 to 5 cycles after it, and drops a frame
still waiting at the first of them. These frames are not counted in ``DROP_COUNT``. A
frame whose edge 120 comes within 3 MCLK cycles of that house edge is either dropped or
taken. The port runs no pass in that frame. Its clear writes the same word of all four
banks in one cycle, so it needs 128 free cycles and ends well before the next house event,
even when four ports are cleared in one 192 kHz house frame, because their kernel passes
are left out while they refill.

The zero frames of a receiver reset (Sample banks) are inputs of a decimated port's first
stage like any other, and since every count is written, the input region has no gap.

Latency
-------

The kernel centre trails the decimated count by 66 ring samples, as in release 1.0, and
a ring sample carries the input from D port samples before its newest input, the centre
of its stages: D = 43 at f = 1 (S2's centre) and D = 2 x 43 + 11 = 97 at f = 2. An input
therefore leaves the chip

.. code-block:: text

   latency = (66 F + D) / R_p + 1 / R_h

after its word-clock edge, where the last term is the output frame that carries a house
event's result. Release 1.0 converted the same port with 66 / R_p + 1 / R_h. For the twelve
decimated pairs:

==========  ===========  =  ============  ================
Port (kHz)  House (kHz)  F  Latency (ms)  Release 1.0 (ms)
==========  ===========  =  ============  ================
88.2        44.1         2  2.007         0.771
88.2        48           2  2.005         0.769
96          44.1         2  1.846         0.710
96          48           2  1.844         0.708
176.4       44.1         4  2.069         0.397
176.4       48           4  2.067         0.395
176.4       88.2         2  1.003         0.385
176.4       96           2  1.002         0.385
192         44.1         4  1.903         0.366
192         48           4  1.901         0.365
192         88.2         2  0.923         0.355
192         96           2  0.922         0.354
==========  ===========  =  ============  ================

The figures are the formula's. ``LatencyTest`` of the model tests measures the middle of
a step through the stages and the kernel at the positions of a locked loop and prints it
(``FIGURE latency``) for both paths. It agrees with the formula within a quarter of an
input sample, or 0.002 ms. Ports with f = 0 keep their release 1.0 latency.

Loop filter
===========

Contexts and formats
--------------------

The loop filter holds five contexts, c = 0 to 3 for the input ports and c = 4 for the
house. A context updates on every R-th event of its word clock, with R given by its rate
class, so that updates arrive at 44.1 to 48 kHz at every rate and one set of gains gives
its bandwidth within 10%.

=======  =====  ============================  ==============================================
Field    Bits   Format                        Meaning
=======  =====  ============================  ==============================================
T        56     unsigned 32.24, wraps         filtered time of the latest update (MCLK cycles)
P        60     unsigned 12.48                filtered time between updates
D        56     signed 8.48                   drift of P per update
Q        40     unsigned 0.40                 R / P in input samples per cycle, used for positions
QN       40     unsigned 0.40                 divider result waiting to become Q
n        16     unsigned                      input sample count at T
phase    2                                    0 wait first event, 1 wait second, 2 running
preset   1                                    P is valid, phase 0 goes straight to running
enable   1                                    outputs enabled
track    1                                    tracking gains (2 Hz), drives ``lock``
good     13     unsigned                      update counter for the lock rules
bad      3      unsigned                      consecutive unlock updates
tstamp   32                                   raw timestamp of the latest event (read only)
=======  =====  ============================  ==============================================

The rate class code in ``RATE_CLASS`` gives R = 1, 2 or 4 for codes 0, 1 and 2 (44.1/48,
88.2/96 and 176.4/192 kHz), and code 3 counts as 4. We write r = log2 R. Each of the six
gains is a 16-bit mantissa m with a 6-bit shift s, k = m * 2^-s, because k3 at 2 Hz is
about 2e-11. The acquisition set gives 50 Hz and the tracking set 2 Hz, and a context
uses the tracking set while ``track`` is 1. For bandwidth B at a 48 kHz update rate,
w = 2 pi B / 48000 and k1 = 3w, k2 = 3w^2, k3 = w^3. The mantissa is round(k * 2^s) with
s chosen so the mantissa lies in [32768, 65535]:

=====  ==========  ================  =========  =====
Set    Gain        k                 Mantissa   Shift
=====  ==========  ================  =========  =====
50 Hz  k1          1.9635e-2         41177      21
50 Hz  k2          1.2851e-4         34497      28
50 Hz  k3          2.8037e-7         38533      37
2 Hz   k1          7.8540e-4         52707      26
2 Hz   k2          2.0562e-7         56520      38
2 Hz   k3          1.7943e-11        40405      51
=====  ==========  ================  =========  =====

D needs its 48 fraction bits at 2 Hz. With 24 fraction bits, k3 e stays below one LSB
until e passes about 3,300 cycles, so D would freeze and the loop would fall back to
second order.

Events and their order
----------------------

The events are the five phase detectors' word clock edges and a tick every 2,048 MCLK
cycles (in the cycle where ``timebase[10:0]`` is 0, with that timebase value as its
timestamp). Events are processed strictly in the order of their timestamps, and equal
timestamps in the order port 0, 1, 2, 3, house, tick. Every computation reads the state
left by all earlier events, with interlocks on the multiplier and the divider, so the
results depend only on the order and never on how many cycles a step takes. The model
relies on this rule to match the RTL bit for bit. A context whose ``CTX_ENABLE`` bit is 0
ignores its events (``tstamp`` is still captured), and SPI writes to a context are
applied between events. House events run the engine whatever ``CTX_ENABLE[4]`` is, and
the positions then use the house context as it stands.

Updates
-------

An event of context c with count k is an update event when k mod R = 0. Other events
change only ``tstamp``. An update event with 32-bit timestamp t acts according to the
phase:

.. code-block:: text

   phase 0   T = t << 24, n = k
             if preset: phase = 2, Q = QN, QN = div(R, P)   else phase = 1

   phase 1   iv = (t - T[55:24]) mod 2^32
             if 512 <= iv < 4096: P = iv << 48, D = 0, T = t << 24, n = k,
                                  phase = 2, Q = QN, QN = div(R, P)
             else:                T = t << 24, n = k   (measure again)

   phase 2   pred = (T + (P >> 24)) mod 2^56
             e56  = ((t << 24) - pred) mod 2^56, read as signed
             e    = e56 saturated to signed 40 bits (16.24)
             ae   = |e|
             if ae > (P >> 26): restart, nothing else changes
             else:
               T = (T + (P >> 24) + ((m1 * e) >>> s1)) mod 2^56
               P = (P + sext(D) + (((m2 * e) << 24) >>> s2)) mod 2^60
               D = (D + (((m3 * e) << 24) >>> s3)) mod 2^56
               n = (n + R) mod 2^16
               Q = QN, QN = div(R, P)
               lock rules

   div(R, P) = floor((R << 56) / (P >> 32)), truncated to 40 bits (all ones if P >> 32 is 0)

The products are exact, and every shift right is arithmetic (a floor division). The
error e is measured against the prediction T + P, and ``P >> 26`` is a quarter of P in the
16.24 format of e. For example, a 48 kHz port with R = 1 settles at P = 2400 * 2^48, and
div(1, P) = floor(2^56 / (2400 * 2^16)) = 458,129,844, which is 1/2400 in 0.40.

Q lags one update
-----------------

The divider is serial and takes tens of cycles. A house event can follow a port's update
by a single cycle, and its positions must be ready within the 53 cycles of the frame
schedule. If positions waited for the new quotient, the house event's latency would
depend on how close the two events fell. So an update promotes the quotient of the
previous update (``Q = QN``) and starts the divider on the new P, which has a whole update
interval (at least 512 cycles) to finish. Positions therefore use R / P from one update
earlier. Once locked, P changes by a few parts per billion per update, so the lag costs
nothing audible, and the rule keeps the result a function of event order alone. A start
(phase 0 with preset, or phase 1) follows the same rule: Q takes the QN that was there
before, which software writes together with P when it presets a context, and the divider
starts on the new P. After a measured start Q is stale for one update, while the outputs
are still disabled. If positions waited for the quotient at a start, four ports starting just
ahead of a house event would push its latency to about 100 cycles, and the engine would
miss the next house frame.

Lock rules
----------

After a running update, with thresholds in 8.24 cycles from ``LOCK_THR`` and
``UNLOCK_THR``:

.. code-block:: text

   if ae > UNLOCK_THR: bad = bad + 1   else bad = 0
   if bad reaches 4: restart
   if not enable:  if ae < LOCK_THR: good = good + 1   else good = 0
                   if good == ENABLE_COUNT: enable = 1, good = 0
   elif not track: good = good + 1
                   if good == SWITCH_COUNT: track = 1, good = 0

A restart ends the update, so the enable and track rules do not run after it. It sets
phase, preset, enable, track, good and bad to 0 and keeps T, P, D, Q, QN and n until the
next start overwrites them. The context then starts again from its next two update
events.

The defaults are 8 cycles for ``LOCK_THR``, 64 cycles for ``UNLOCK_THR``, 64 for
``ENABLE_COUNT`` and 4,096 for ``SWITCH_COUNT``. Outputs are enabled after 64 good
updates, and the switch to 2 Hz comes 4,096 updates later (85 ms at 48 kHz), with audio
running. Because the states are kept in time units, the switch changes only the gains
between two updates, and the phase stays continuous. T's correction ``(m1 * e) >>> s1``
changes with k1, though, so a switch made with an error of e cycles steps the rate by
about ``(k1(50 Hz) - k1(2 Hz)) * e / P``, which is 79 ppm for e = 10 at P = 2,400. The
slope is therefore continuous once the error has settled, as the default counts ensure
(the step stays within the loop's own noise, under 2 ppm), and a shorter
``SWITCH_COUNT`` can step the rate. An earlier count of 256 switched before a 44.1 kHz
port, which starts from an interval rounded to whole cycles, had settled, and it lost
lock repeatedly. ``SWITCH_COUNT`` remains writable.

On every tick, each context whose ``CTX_ENABLE`` bit is 1 and that is in phase 2 is
checked for a stale update, in the order 0 to 4. With ``age = (ts - T[55:24]) mod 2^32``,
a context with ``age > 2 * (P >> 48)`` counts one bad update, and restarts when ``bad``
reaches 4. A pulled input cable or a lost house word clock is thus caught within 2P plus
four ticks (about 13,000 cycles, 0.11 ms, at a 48 kHz update rate). The check covers the
house context too, which has no house events to trigger it once its word clock stops.

Positions
---------

At a house event with house count kh (after the house context's own update, if it is
one), ``j = kh mod Rh`` and the house time is

.. code-block:: text

   tau  = (T_h + ((j * (P_h >> 24)) >> rh)) mod 2^56                 32.24
   dt   = (tau - T_p) mod 2^56, read as signed, saturated to 40 bits  16.24
   x    = (n_p << 64) + dt * Q_p - (66 << 64)
   pos_int[p]  = x[71:64]        ring index
   pos_frac[p] = x[63:43]        p5 = pos_frac[20:16], f = pos_frac[15:0]

so the kernel centre trails the newest written sample by about 66 samples. The port is
enabled when

.. code-block:: text

   port_en[p] = phase_p == 2 && enable_p && phase_h == 2 && enable_h
                && !RX_RESET[p] && !mute_sync && !SOFT_MUTE && RUN

so every output is zero while the house context acquires, and a port's outputs are zero
while it acquires or its receiver is held in reset. At each house event the ratio status
is also updated, ``RATIO_p = ((P_h >> 24) * Q_p) >> (40 + rh)`` truncated to 32 bits
(8.24 input samples per output sample). For a 44.1 kHz port into a 48 kHz house it reads
about 0.91875.

Clocks, modes and resets
========================

===================================  =================  ===========  =====  ============================
SDC clock                            Port               Period (ns)  Mode   Note
===================================  =================  ===========  =====  ============================
``mclk``                             ``mclk``           8.680        func   115.2 MHz, rounded down
``mclk``                             ``mclk``           40.0         shift  scan shift, 25 MHz
``in0_bclk`` to ``in3_bclk``         same               40.690       func   up to 24.576 MHz
``house_bclk``                       ``house_bclk``     40.690       func   up to 24.576 MHz
``spi_sck``                          ``spi_sck``        50.0         func   20 MHz
===================================  =================  ===========  =====  ============================

The bit clocks and SCK are asynchronous to MCLK and to each other. The modes are
``func`` and ``shift``. With ``test_mode`` at 1, ``asrc_clock_mux`` replaces every other
clock by ``mclk`` and every reset follows ``reset_n`` directly, so the shift mode has one
clock. Four scan chains are stitched in the flow, ordered by location and by clock
domain, with a lockup latch at each domain change. The shift mode leaves ``scan_en``
free, so that the capture paths between the functional domains, which all run on
``mclk`` in test mode, are timed as well, and the flow repairs their hold. Clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` as their test enable and gate the lanes' datapath,
the interpolator's datapath and the loop's multiplier and divider.

The clock domain crossings are the word clocks into the phase detectors, the receiver
frames into MCLK (toggle with held data), the output buffer's half index into
``house_bclk`` (toggle with held data), the transmitter's half and playing flag back into
MCLK (levels that change only at a frame start), SPI writes and read requests into MCLK
(toggle with held data), SPI read data back (held, sampled 400 ns later), ``mute`` and
the resets. Every synchronizer is two flops.

``reset_n`` resets every domain. It asserts asynchronously and is released through each
domain's own synchronizer (``u_rst_mclk``, ``u_rst_engine``, ``u_rst_in0`` to
``u_rst_in3``, ``u_rst_house``). Control bits in ``CONTROL`` reset one domain alone:
each receiver, the output transmitter and the engine. A receiver's bit also holds the
MCLK end of that port's frame handshake while it is set, and the bit clock side's toggle
is 0 when it is released, so both ends restart from 0 and no false frame is taken. The
MCLK end of each receiver handshake and the SPI-to-MCLK toggle are reset by ``reset_n``
alone, never by the engine reset. The SPI shifter has no synchronizer, because SCK only
runs inside a command. It is reset by ``spi_cs_n`` high or ``reset_n`` low, applied and
removed directly, and the removal at the CS fall is timed as recovery against
``spi_sck``. An engine reset keeps the output buffer's half index, and after it the
engine clears the four sample banks in 512 cycles. What each reset does at the ports and
its minimum length are given in the Akeley-ASRC interface document, Resets.

Floorplan
=========

Core and die
------------

The SRAM macro is 784.48 um by 191.34 um (150,102 um2), and the logic is estimated at
0.59 mm2. At 52% starting utilization:

.. code-block:: text

   SRAM          8 x 150,102 um2           = 1.201 mm2
   logic                                   = 0.590 mm2
   core area     (1.201 + 0.590) / 0.52    = 3.444 mm2
   core side     sqrt(3.444 mm2)           = 1,856 um
   die side      1,856 + 2 x (180 + 70 + 70 + 60) um = 2,616 um

The four terms per side are the pad ring (180 um), the bond pads (70 um), the seal ring
offset (70 um) and the core power ring (60 um). The first synthesis replaced the logic
estimate (0.919 mm2 with scan flops, run r06), which gave a core of 2,026.08 um and a die
of 2,790 um. That die was frozen with the RTL and is now a goal of the specification
(die area at most 7.79 mm2).

Release 1.1's netlist fills 54.9% of the 2,026.08 um core at the floorplan (run r28),
outside the project's 2 points around 52%, and a 52% core would not fit the frozen die
with 60 um for the core ring. The ring needs less: it sits 8 um off the core with two
10 um sides 3 um apart (31 um), and 10 um clear of the pad cells is enough, so
``flow/floorplan_size.py`` keeps the die at 2,790 um and takes the core side, on the
30.24 um step common to the 0.48 um sites and the 3.78 um rows, that comes nearest 52%
and leaves at least 41 um for the ring:

.. code-block:: text

   cells at the floorplan (scan twins and tie cells)   = 1.053 mm2
   SRAM          8 x 150,102 um2                       = 1.201 mm2
   52% side      sqrt(2.254 mm2 / 0.52)                = 2,082 um
   largest side  2,790 - 2 x (70 + 70 + 180 + 41) um   = 2,068 um
   core side     68 x 30.24 um                         = 2,056.32 um (53.3%)

The next step, 2,086.56 um (51.8%), would leave the ring 0.7 um from the pad cells. The
script's own area count leaves out the tie cells that the floorplan adds (one for each
constant pin, 4,049 in release 1.1, 0.7 points), and it stops when no side on the step
lies between 54% and the ring's limit.

Releases 1.1 to 1.4 are signed off in this core (``make utilization`` on run r32: 53.3% at
the floorplan and 60.1% after routing; run r38: 53.9% and 60.5%; run r41: 54.0% and
60.7%; run r43: 54.0% and 60.7%).

Macros
------

The eight banks stand flush with the core edge in a pinwheel, two a side, with the pin
edge facing the centre. The macro has its pins on its south edge, so the north banks
stand in R0 and the south banks in MX, while the west banks are turned to R90 and the
east banks to R270. Along each side a coefficient bank stands in the corner and a
sample bank follows it, going counterclockwise:

* C0 in the southwest corner and S0 east of it,
* C1 in the southeast corner and S1 north of it,
* C2 in the northeast corner and S2 west of it,
* C3 in the northwest corner and S3 south of it.

Each side then carries two bank lengths, the depth of the next side's corner bank and two
gaps:

.. code-block:: text

   2 x 784.48 + 191.34          = 1,760.3 um
   gaps  (1,856 - 1,760.3) / 2  = 48 um each

A corner bank's first 191 um of pin edge faces the end of the next side's bank. This
costs a coefficient bank nothing, since it needs only one row of output registers, while
every sample bank keeps its whole pin edge clear for its lane. The gaps hold no rows, so
no cell is placed there, and their routing is checked at global route. They are cut out
of the rows rather than blocked, because the global placer counts a placement blockage
against every fence region. A corner channel keeps a band of rows along the corner bank's
pin edge, 2 um of it the rows' halo, which holds the output registers of that bank's
first 191 um of pins. Beside the upright banks C0 and C2 the band is 17 um deep, four
rows across the channel. Beside the turned banks C1 and C3 the rows cross the band, so
it is 38 um wide to hold two scan flops of 16.8 um in every row (run r13 had 17 um there,
and those registers landed 236 to 255 um from their pins).

The floorplan cuts the rows 2 um short of every bank on all four sides. That alone does
not hold the kit's 1.8 um of PWell between NWell regions of different nets (NW.b1), which
the deck applies between a bank's NWell and a row's. A bank's NWell lies 0.225 um inside
its outline and a cell's reaches 0.14 um past the cell's edge (both read from run r14's
markers), so a row that ends beside a bank must stop 1.8 + 0.225 + 0.14 = 2.165 um short
of it. Run r14 left 1.635 um beside the turned banks' pin edges and broke the rule 416
times. Such rows are now trimmed to end 3 um from the bank, on the 0.48 um site grid,
right after global placement, and the detailed placer moves the few cells that stood in
the trimmed sites. Rows that run along a bank keep 2 um, where run r14's decks found no
marker. The trim waits until after global placement because a 3 um cut
in the floorplan changed the placement enough to stop its timing-driven repair
(``RSZ-2008``, wire step options empty, on ``u_coef.bank_pipe[4]``).

Logic
-----

Lane l sits in a strip about 200 um deep along the pin edge of S_l, with its sample read
register at the pins. A lane needs about 66,500 um2, or 79,800 um2 with 20% for the tree
and repair, against a strip of 784 x 200 = 156,900 um2, so the strip is about half full.
Each coefficient bank's output register sits at its pin edge, and the interpolator and
broadcast register sit at the core centre. A lane coefficient register at the far end of
its strip is about 1.2 mm (Manhattan) from the broadcast register, which is one cycle of
flight. The loop filter, scheduler and registers fill the centre.

Synthesis keeps ``asrc_lane`` and ``asrc_coef`` as modules and then writes one flat
netlist in which every cell carries its module path (``u_core.gen_lane[l].u_lane.`` and
``u_core.u_coef.``). The loop filter's back-unit adder (the 60-bit sum that feeds the
contexts' wide fields) is kept as a module of its own too, ``u_core.u_loop.u_back_adder``,
and synthesis maps it straight into library cells as a Kogge-Stone adder, six prefix
levels deep (``flow/back_adder_map.v``). ABC leaves such cells alone. Left to ABC, its
carries became a chain of 39 to 70 gates, and placement strung them across the core. Global placement holds each lane's cells in a fence region, the band
200 um deep along its sample bank's inner edge and as long as the bank, and the
interpolator's cells, less the coefficient banks' output registers, in a square at the
core centre sized for half density. The fences are lifted after global placement, so
that repair, clock and antenna cells may go anywhere, and ``make check-floorplan`` holds
each lane's cells to its strip within 10 um and every SRAM output's register to within
100 um of its pin. Receivers 0 and 1 lie west and 2 and 3 north,
next to their pads, the output buffer and transmitter east, and the SPI port south.

Clock tree
==========

MCLK enters at the southwest corner. A buffered trunk runs from the pad to the core
centre, and a balanced H-tree feeds the four quadrants from there, with clock gates at
the leaves and at most 8 sinks per cluster. The SRAM clock pins are tapped 0.15 ns ahead
of the flop mean, which cuts the hold requirement at the SRAM inputs and gives the read
path the same 0.15 ns.

Skew is the spread of arrivals at the slow corner, with the late derate on the latest
arrival and the early derate on the earliest, less the common path. Its budget against
the 0.6 ns target is:

=============================================================  ========
Term                                                           ns
=============================================================  ========
Flop spread                                                    0.20
SRAM lead                                                      0.15
5% OCV on the unshared tree, 1.8 ns late plus 1.65 ns early    0.17
Margin                                                         0.08
Total                                                          0.60
=============================================================  ========

Insertion from the pad is budgeted as the pad 0.35 ns, the trunk 1.0 ns and the tree
1.8 ns, 3.15 ns against the 3.5 ns limit.

In the flow (``flow/cts_clocks.tcl``) the trunk is six ``sg13g2_buf_16`` on a diagonal
from the inner corner beside the southwest banks to the core centre. Synthesis gives one
clock gate to each enable, with up to 512 flops spread over the die, so each gate is
copied once for every group of at most 16 of its flops and placed at the group's centre.
The tree builder then grows one H-tree from the trunk's end with the gate copies and the
free flops as its sinks, clusters of at most 8, and a small tree under each copy. Because
a gated flop sees the gate and its small tree on top, the register tree's root gets
buffers in front until the mean arrivals of gated and free flops agree. Each SRAM clock
pin gets a buffer beside it, fed from the tree net whose arrival puts it nearest the lead
ahead of the flop mean. The routed pins came 0.03 to 0.12 ns further ahead than the
placement estimate of that step (run r11), so the step aims at 0.08 ns to land near 0.15.
That is an estimate only: on run r22's routed chip the taps led by 0.086 to 0.197 ns. Run
r08 measured 0.49 ns of skew and 3.13 ns of insertion this way.

The placement estimates of that step miss what routing adds. Run r19's routed chip,
extracted as sign-off extracts it, read 0.663 ns of skew: the flops of two loop-filter
gate copies came 0.26 ns after the flop mean, behind a tree leaf net that ran late, and
the SRAM clocks of lane 1 and coefficient bank 0 led the mean by 0.29 and 0.27 ns. The
ECO on the routed chip therefore balances the tree once more on the extracted view
(``flow/eco_clock.tcl``): a gate copy whose flops come more than 0.15 ns after the mean
moves to the ungated tree net within 250 um, with room under the fanout limit, that
brings them nearest the mean. An SRAM tap outside the window of 0.10 to 0.20 ns first
gets the buffer or delay cell that brings its pin nearest the 0.15 ns lead. If the pin
still leads by less than 0.10 ns, the tap is fed from earlier in the tree: the pin takes
the tap's own input net, or an ungated tree net within 600 um, and the tap goes, or the
tap moves to such a net with whichever buffer or delay cell fits. Each way is timed on
the extracted view with the new wire added (0.08 ps a um to a pin and 0.13 ps a um to a
tap input, read on run r22's tree), and the one nearest 0.15 ns is taken if it lands
within the window. In run r22 this brought lane 3 from 0.086 to 0.187 ns, on a delay cell
fed from the tree of the clock gates, and coefficient bank 1 from 0.098 to 0.133 ns, with
0.445 ns of skew.

In test mode the port domains' clocks come from MCLK through their test clock muxes,
which hang on a buffer of their own, ``mclk_test_feed``, at the trunk's end. The tree
builder takes that buffer for one of its sinks and puts it on a leaf net, about 1.1 ns
after the tree's root. In run r30 the house transmitter's falling-edge registers then
came 1.478 ns after the flop mean in the shift mode at sign-off, against sign-off's
1.2 ns for registers on port paths. The ECO's balance therefore moves the feed's input to
the output of the tree's root buffer. On r30's database after global routing, with the
platform's estimates in the shift mode's constraints, that took the transmitter from
+1.567 to +0.611 ns and receiver 3 from +1.201 to +0.261 ns, with every port register
within 0.62 ns of the mean (the SPI's rising-edge registers at -0.568 ns); the first
level below the root gave +0.741 and -0.442 ns. The port domains' flops then clock
earlier in the shift mode, and the hold repair after the balance reads those paths on
``mclk_test`` (38 hold buffers in run r31). Run r31 read 0.649 ns of port skew at
sign-off.

Hold at the SRAM inputs
-----------------------

The macro's hold time at ``A_DIN``, ``A_BM`` and ``A_ADDR`` reaches 1.05 ns at the slow
corner and 0.42 ns at the fast corner. The data delay that every driven pin needs is

.. code-block:: text

   slow   1.05 hold + 0.05 uncertainty + 0.17 OCV - 0.15 lead - 0.29 flop clock-to-output = 0.83 ns
   fast   0.42 hold + 0.05 uncertainty + 0.08 OCV - 0.07 lead - 0.13 flop clock-to-output = 0.35 ns

where the lead and the OCV at the fast corner scale with the faster tree. A
``sg13g2_dlygate4sd3_1`` gives about 0.66 ns at slow and 0.29 ns at fast, so the slow
corner governs, and a pin needs one or two delay cells, about 1.5 on average. Some 740
SRAM input pins are driven by logic (address, data, mask and controls, less the constant
bits), so the repair adds about 740 x 1.5 x 16.3 um2 = 18,100 um2, about 3% of the logic area and
well under the 8% limit.

Timing budgets
==============

The SRAM read path has the least room. From the clock edge at the SRAM to the output
register at its pins:

.. code-block:: text

   period                                    8.68 ns
   SRAM clock to output, slow, 5% derate    -6.89 ns   (6.56 ns from the library)
   setup uncertainty                        -0.26 ns
   flop setup                               -0.15 ns
   scan mux                                 -0.18 ns
   early SRAM clock                         +0.15 ns
   OCV on the SRAM clock                    -0.15 ns
   left for the wire                         1.20 ns

So the output register must sit at the pin edge with no logic between. The scan mux costs
about 0.18 ns on every path. The 24 x 24 multiplier takes two stages, and the accumulate
stage holds a 3:2 compressor and a 56-bit prefix adder. The trial target is a placed slack
at the slow corner within 5% of the period (0.43 ns), with scan flops, clock gates, OCV
and uncertainty included.

Power grid
==========

The core ring uses TopMetal1 and TopMetal2 between core and pads, fed by the eight VDD
and eight VSS pads. Its VDD and VSS sides are 10 um wide and 5 um apart, the space that
the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a
parallel run of more than 50 um; the TopMetal1 sides keep the same space. Over the core, TopMetal1 straps run vertical and TopMetal2 straps
horizontal, and Metal1 carries the cell rails. Each SRAM gets a macro grid by its
orientation. The north and south banks have their Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins upright, so Metal5 straps run horizontally across them. The turned east and
west banks have those pins horizontal, so vertical TopMetal1 straps cross them with via
stacks from Metal4. ``VDD!`` reaches only 38.8 um in from the pin edge, so every bank has
a strap pair inside that band. Signals route on Metal1 to Metal5. Static IR drop is held
within 3% per rail, measured from the supply pads.

Every one of the sixteen core supply pads has a strap of its own to its net's side of
the ring, 16 to 20 um wide on TopMetal1 or TopMetal2, with TopVia2 arrays where it changes
layer. The ring's own pad connection is not used, because it puts a strap on the layer
above the pad's top pin. That skipped every VDD pad, whose pin reaches TopMetal2, and on
the north and south sides its straps ended short of the ring and were dropped, so only
the east and west VSS pads were joined (up to run r11). ``make check-floorplan`` lists each
pad with its strap. A strap carries at most 9 mA, far below the 240 mA that 16 um of
TopMetal1 or TopMetal2 allows.

Sign-off
========

The level is ``akeley_asrc``, configured in ``signoff/akeley_asrc.toml`` with the limits
in ``signoff/akeley_asrc.limits.toml``, in the modes ``func`` and ``shift``. The workload
run preloads the coefficient banks through the testbench's own SRAM model, writes every
context locked over SPI and prints ``FIGURE cycles N``, the MCLK cycles from the SPI write
that sets ``RUN`` to the end of the 64th output frame in which all 16 channels are enabled
and match the model. The project's own scripts measure MCLK skew and insertion to flops
and to each SRAM clock pin, the hold-buffer share, utilization, the scan shift through
every chain and the four-state reset check.

Cell count and LANES
====================

``LANES`` in ``asrc_pkg`` is 4 as planned, and 8 is the only other legal value, because
the 512 MAC slots of a port frame must divide evenly over the lanes and each sample bank
must stay with one channel. At 8 lanes, lanes L and L+4 take the even and odd taps of
channel L from one sample word, the interpolator makes two coefficients per cycle, and a
kernel that starts on an odd sample needs 65 word reads, so a port takes 65 cycles.

The first synthesis (run r01 in the run records) counted 57,663 logic cells at 4 lanes,
buffers, ties, pads and SRAMs aside, against the 31,000 of the estimate. Eight lanes were
not built: they would add four lanes of about 3,100 cells each and a second coefficient
path, about 65,000 cells in all, further from the estimate, so ``LANES`` stays 4. The
excess lies in the loop filter, which mapped to about 23,000 cells against 4,500. Its
five contexts hold about 1,450 state flops, and the read multiplexer over them, the
multiplier and the divider add about 8,600 cells. One clock gate for each context and field
group in place of a hold multiplexer on every state flop brought the chip to 52,430 logic
cells (r03), and the RTL that placed in r06 has 52,709. The count is 1.7 times the
estimate and within the 1.5 x 62,000 ceiling of the size check. Release 1.1's decimation
adds about 8,500 cells at synthesis (73,993 against 65,495 in run r23, pads, SRAMs and
buffers included), almost all of them the scheduler's region state: write slots, newest
indices, progress, the snapshot and the refill counters of four ports.

RTL freeze
==========

The RTL is frozen at commit ``4d3ba4d``, the RTL of release 1.3. At that commit it passes
every bench run, the decimated runs bit for bit with the model, and every run from 16
random starts. A change to it needs a reason from a report, a review or a failing test,
named in its commit message, and a new layout. Releases 1.0, 1.1 and 1.2 were built from
the RTL of commits ``751886e``, ``f1ed71e`` and ``9547f05``.
