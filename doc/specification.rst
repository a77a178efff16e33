Spectrum engine specification
=============================

The spectrum engine ``spe`` takes one complex sample stream from the
down-converter, decimates it into three resolutions and turns overlapping
frames of each resolution into power traces. It is one flat hardened block on
sky130hd, closed at 75 MHz at the ss corner (1.60 V, 100 C). The IHP SG13G2
build is the reference: it uses the same RTL and is only synthesized, at its
slow corner (1.08 V, 125 C). Only the memory and clock-gate wrappers differ
between the two kits.

Ports, registers and what is seen at them are in the Spectrum engine interface.
This document gives the function, the arithmetic, the schedule and the physical
plan.

Overview
--------

Data flows west to east:

#. The decimator filters the input (R0) with four cascaded half-band stages and
   produces R1 (after two stages, decimated by 4) and R2 (after four, by 16).
#. Each resolution writes a circular 512x32 overlap buffer. A frame of N points
   is due when its last sample has been written.
#. The scheduler picks the next due frame, gives it one of two bank halves and
   grants the bank ports every cycle.
#. The loader reads the frame's samples in pairs, applies the window and, where
   log2(N) is odd, the first radix-2 stage, and writes the half.
#. The FFT engine runs in-place radix-4 passes on the half, one butterfly per
   cycle, with block floating point.
#. The detector reads four bins per cycle, computes their power, maps bins to
   trace points with a peak, sample or average detector, and sends trace words
   on a valid/ready stream.

All engine logic runs on ``clk`` (13.333 ns). The AXI4-Lite port and the
configuration registers run on ``cfg_clk``, which the chip's clock block
divides from ``clk`` by two with aligned rising edges. The two clocks are
timed together, so no synchronizer sits between them.

Sizes and codes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Frame sizes N
     - 64, 128, 256, 512 (code 0 to 3)
   * - Overlap
     - 0 to 4 eighths of N (0 to 50%); hop H = N - N x overlap / 8
   * - Bins per point K
     - 1, 2, 4 (code 0 to 2)
   * - Detectors
     - peak (0), sample (1), average (2)
   * - Sample word
     - I in bits 31:16, Q in bits 15:0, both signed 16 bit
   * - Complex multipliers in the butterfly
     - ``COMPLEX_MULTIPLIERS`` = 3

Only ``COMPLEX_MULTIPLIERS`` = 3 is built. With two, the latency of a
512-point frame would be 1,628 cycles, over the 1,600-cycle limit, which does
not scale with the multiplier count.

Arithmetic
----------

The engine is bit-exact against the reference model. Two
operations are used throughout, on integers of any width:

* ``rnd(v, n)`` is ``(v + 2**(n-1)) >> n`` with an arithmetic shift, for
  n >= 1, and ``v`` for n = 0 (round half up).
* ``sat16(v)`` clamps to -32768 .. 32767.

I and Q are always treated alike and independently where no complex product is
involved.

Decimator
~~~~~~~~~

Each stage is an 11-tap half-band filter with the coefficients

.. list-table::
   :header-rows: 1

   * - Tap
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
   * - h
     - 77
     - 0
     - -1445
     - 0
     - 9560
     - 16384
     - 9560
     - 0
     - -1445
     - 0
     - 77

They sum to 32768, so the DC gain is exactly one. A stage takes inputs
x[0], x[1], ... and produces one output for every two inputs, when an input
with an odd index arrives:

``y[j] = sat16(rnd(sum(h[k] * x[2j+1-k] for k in 0..10), 15))``

with x[i] = 0 for i < 0. The sum is exact (no intermediate rounding). R0 is the
input itself, R1 is the output of stage 2 and R2 the output of stage 4. So R1
sample i is produced by R0 sample 4i+3 and R2 sample i by R0 sample 16i+15.
An R0 sample at ``in_data`` in ``clk`` cycle t is written to its overlap buffer
in cycle t + 3, and the R1 and R2 samples that it completes in cycles t + 9 and
t + 15.
The delay lines are cleared when the engine starts.

Window and loader
~~~~~~~~~~~~~~~~~

The window is symmetric, w[N-1-n] = w[n], and its coefficients are unsigned
16-bit fractions (65535 is just under one). The window RAM holds a quarter
table for each resolution r at words 128r .. 128r + N/4 - 1:

``word(128r + n) = {w[n], w[N/2-1-n]}`` (w[n] in bits 31:16), for n < N/4.

Frame sample x[n] and x[n+N/2] are loaded as a pair. For pair index n < N/4
the loader reads word n and takes w[n] from the upper half and w[n+N/2] =
w[N/2-1-n] from the lower half. For n >= N/4 it reads word N/2-1-n and swaps
the halves. The windowed sample is

``xw = rnd(x * w, 16)`` per component, which fits 16 bits without saturation.

For even log2(N) (64, 256) the loader writes xw[n] to position n and
xw[n+N/2] to position n+N/2, and the frame's exponent starts at 0.

For odd log2(N) (128, 512) the loader also does the first radix-2
decimation-in-frequency stage, with a fixed shift of 2:

* ``a = xw[n] + xw[n+N/2]``, ``d = xw[n] - xw[n+N/2]`` (exact, 17 bit)
* position n gets ``sat16(rnd(a, 2))``
* position n+N/2 gets ``cmul(d, W(n * 512/N), 17)``

and the frame's exponent starts at 2.

Twiddles
~~~~~~~~

The twiddle table holds W512^k = cos(2 pi k/512) - j sin(2 pi k/512) for k =
0 .. 255 as ``{c, s}`` (c in bits 31:16, s in bits 15:0, both signed 16-bit;
firmware loads round(32767 cos) and round(32767 sin)). ``W(e)`` for an exponent
e from 0 to 511 is entry e, and for e >= 256 entry e - 256 with both c and s
negated. The complex product with a shift of m bits is

``cmul(v, W, m) = sat16(rnd(vr*c + vi*s, m)) + j sat16(rnd(vi*c - vr*s, m))``

with the two products summed exactly before rounding.

Radix-4 passes
~~~~~~~~~~~~~~

The transform runs on sub-transforms of size M = N (even log2(N)) or M = N/2
at base 0 and N/2 (odd log2(N)). There are P = log4(M) passes: 3 for N = 64
and 128, 4 for N = 256 and 512. In pass p (0 .. P-1) the group length is L =
M / 4^p and Q = L/4. For every base t, group g and j in 0 .. Q-1 the butterfly
takes the positions

``i0 = t + gL + j``, ``i1 = i0 + Q``, ``i2 = i0 + 2Q``, ``i3 = i0 + 3Q``

and computes, with ``e = j * 512 / L`` and the pass shift s:

* ``s0 = x0 + x2``, ``s1 = x0 - x2``, ``s2 = x1 + x3``, ``s3 = x1 - x3``
* ``u0 = s0 + s2``, ``u2 = s0 - s2``, ``u1 = s1 - j s3``, ``u3 = s1 + j s3``
* ``y0 = sat16(rnd(u0, s))``
* ``y1 = cmul(u1, W(e), 15 + s)``, ``y2 = cmul(u2, W(2e), 15 + s)``,
  ``y3 = cmul(u3, W(3e), 15 + s)``

The results are written back to i0 .. i3. The largest exponent is 3e = 378,
so no exponent reaches 512.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The engine measures the headroom of every stage's output over the whole frame.
For a component c, its magnitude bits are ``c XOR (c >>> 15)`` (15 bits). The
OR of these over all components written by a stage gives M, and the headroom r
is the number of leading zeros of M in 15 bits (15 if M is 0). The next pass
uses ``s = max(0, 3 - r)``, and the frame's exponent grows by s.

A radix-4 butterfly with a twiddle can grow a component by at most 4 sqrt(2),
under 3 bits, so with this shift no result needs saturation. The saturation is
kept as a guard. The exponent is at most 2 + 4 x 3 = 14 and is carried in the
trace word.

After the last pass, bin k sits at position ``rev4(k, P)`` for even log2(N),
where rev4 reverses P base-4 digits. For odd log2(N), bin k = 2m + b sits at
position ``b N/2 + rev4(m, P)``.

Detector
~~~~~~~~

The power of a bin is ``p = X.i^2 + X.q^2`` as a 32-bit unsigned number
(exact: at most 2^31). Point j of a frame covers bins jK .. jK+K-1, and the
frame gives N/K points in order. The detector types are:

* peak: the largest p of the K bins
* sample: p of bin jK
* average: the sum of the K powers, shifted right by log2(K) (truncated)

Each point is sent as one trace word, ``{resolution[1:0], exponent[4:0],
point[8:0], power[31:0]}``. The traces of one resolution leave in frame order,
each frame's points together and in order. The order of frames of different
resolutions follows the schedule.

Banks and addressing
--------------------

The four banks (256 x 32 each) hold two frames, half 0 in words 0 .. 127 and
half 1 in words 128 .. 255. Position i of a frame in half h lies in bank
``bank(i)`` at word ``128h + (i >> 2)``, where

``bank(i) = (sum of the base-4 digits of (i mod M) + 2 b) mod 4``

where M is the sub-transform size of section Radix-4 passes and b = i div M
(the radix-2 bit for odd log2(N), 0 otherwise). Taking the digits of i mod 256
instead would count the radix-2 bit twice at 128 points and put bins 4q and
4q+3 in one bank. The four positions
that share i >> 2 differ only in their lowest digit, so they fall in four
different banks and the map is one to one. The following sets always fall in
four (or two) different banks:

* the four positions of a butterfly, which differ in one base-4 digit
* the loader's pair n and n + N/2, which differ by 2 in the bank
* the four bins 4q .. 4q+3 that the detector reads in one cycle

The third item holds because bins 4q and 4q+2 differ in the lowest digit of m,
which the digit reversal moves to the top digit, and the odd bins add 2. The
schedule model checks all three sets exhaustively for every size (see
Verification).

Schedule
--------

Frames
~~~~~~

Each resolution r has a sample index counted from the engine start. Its
samples from index i0 on count for framing, where i0 is the first sample
produced by R0 sample ``PHASE(r)`` or later (the phase register, in R0
samples). Frame k of r ends at sample ``b(k) = i0 + N - 1 + kH`` and holds the
N samples up to it. Sample i is written at overlap buffer word ``i mod 512``.
The frame is due in the cycle in which sample b(k) is accepted, the cycle
before it is written.

A frame of 512 points must start its load at once, because its first sample is
overwritten by the next sample of its resolution. A frame of N < 512 points
has 512 - N samples of slack.

Bank halves and port grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame holds a bank half from the start of its load until its last bins have
been read by the detector. The frame's size, bins per point, detector type,
resolution and exponent are stored with the half when the load is granted, and
every unit uses that copy until the half is free again. Register writes and a
configuration reset therefore never change a frame in flight. In the cycle
after ``ENABLE`` falls, while the engine still runs, a grant takes ``BINS`` and
``DETECTOR`` of the cycle before, because a configuration reset clears
``ENABLE`` and both fields at one edge.

The scheduler grants the bank ports each cycle in the order load, unload,
butterfly:

* A load writes two words per cycle through port A. While a load runs, no
  butterfly issues. The loader pipeline is exactly as deep as the butterfly
  pipeline, so its first write follows the last butterfly write in flight, and
  butterfly issue resumes only after the loader's last write.
* An unload reads four bins per cycle through port B of all four banks, in
  the cycles that the detector can take them.
* A butterfly reads four words through port B and writes four through port A
  D cycles later (D = 8). A pass starts after the last write of the one before.

When two frames are due together and both halves are free, the loader
alternates between them cycle by cycle. A pair every other cycle still
outruns one sample every six cycles.

The pass sequencer runs the passes of one frame at a time, and the unload
reader unloads one frame at a time, from the cycle after its last butterfly.
The sequencer takes a frame when its load is granted, a loaded frame before
one that is still loading. A frame that its grant sends ahead (section
Admission estimate) takes the sequencer once it is loaded, at the next pass
boundary of the frame in the other half, or before that frame's first pass.
The other frame then waits at that boundary and resumes after the last pass of
the one ahead, whose unload so comes first. At one bin per point a 512-point
frame holds its half for about 1,400 of the 1,536 cycles of its hop at 50%
overlap. Without going ahead, a 64-point frame granted beside it would wait for
all of its passes and its unload, and only two 64-point frames would pass in
each R0 hop against the two and a half that R1 and R2 bring.

Admission
~~~~~~~~~

* A 512-point frame that is due takes a free half at once. If no half is free,
  it is dropped and its resolution's overflow flag is set.
* A frame with slack is admitted earliest deadline first, and only if at least
  one half (not necessarily its own) will be free at every 512-point frame
  boundary that falls before it finishes. Otherwise it waits inside its slack.
* While another frame with slack waits, a frame with slack that is smaller than
  the frame in the other half goes ahead of it, unless that frame has no more
  than one pass and 33 cycles of its passes left (section Admission estimate).
* A frame whose slack runs out before its load can start is dropped, and its
  overflow flag is set.

The engine applies the rule with an estimate of when each half will be free.
The estimate starts from the frame's own budget at the grant and then follows
its progress (passes left, groups left), plus the stalls that other loads
cause. A frame with slack is refused when two 512-point boundaries fall before
its estimated finish, allowing one 512-point load of extra delay. Only the
frame with the earliest deadline is tried in a cycle. A frame with slack that
has no grant when sample b(k) + 512 - N of its resolution is written is
dropped, and its overflow flag is set. The unload terms of the
estimate are lengthened by the trace backpressure of the last measuring window
(section Backpressure in the estimate). Release 1.3 assumed that a frame held
by backpressure resumes at full rate. Under steady moderate backpressure that
dropped 512-point frames although the trace port had capacity to spare: with
R0 at 512 points and R1 and R2 at 64, ``trace_ready`` low about one cycle in
four dropped 4 of 15 R0 frames in a scratch run.

Admission estimate
~~~~~~~~~~~~~~~~~~

The estimate is kept in cycles. For a frame of N points and K bins per point
the budget is E = L + 8 + P + U + 40, with the load L (39, 77, 154 and 307
cycles for 64 to 512 points), the passes P (72, 120, 288 and 544), the unload
U = N/K and 40 cycles of pipeline to the detector.

Each busy half h keeps a remaining time R(h), which changes every cycle:

* at the grant, R = max(E + A(o), B(o) + U), where o is the other half;
* when a load starts in the other half and h has not reached its unload, R
  grows by that load's L;
* from the third cycle of its unload, R = G * 4/K + G/8 + M, where G is the
  number of groups of four bins still to read (at four bins per point the
  detector takes eight groups in nine cycles);
* from the third cycle of its passes, R = C + 16 + L' + U, where C is the
  number of butterflies and drains left in its passes plus 9 and L' the load
  cycles still to run;
* otherwise R falls by one, but not below P + U before the last butterfly and
  U + M after it.

M is 16 cycles, except after the release of a half at one bin per point. The
detector can still hold eight groups of that frame, which take it 32 cycles,
so M is 48 for the eight cycles after such a release and then falls by eight
every eight cycles back to 16.

Each rule gives the value that R takes at the end of the cycle that it names,
so a value set from the third cycle of the unload is first seen in the fourth.
The progress counts reach the scheduler through registers, which is why they
are used from the third cycle of a phase. A(h) = max(R(h) - U(h), 0) + N(h)/4
is the time until h stops taking port B from another frame, B(h) = R(h) + 16
the time until its unload has left the detector, and both are zero for a free
half. Both are a cycle old when used.

The waiting frame X with the earliest deadline is the candidate. Its target
is half 0 if that is free, else half 1, and o is the other half. Its finish is
F = max(E(X) + A(o), B(o) + U(X)). For each resolution r at 512 points, T(r)
is the time to its next frame end at the highest input rate: the samples of r
still to come times 6 * 4^r cycles, at most 8,191. The other half's free time
is D = R(o), plus L(X) while o has not reached its unload, because the
candidate's load holds o's passes. X is admitted if no T(r) is below F, or if
at most one T(r) is below F + 320 and o is free or D <= T(r) for every r with
T(r) below F. The check takes four cycles from the choice of the candidate to
the grant. A grant of either half in the last four cycles, the release of a
half at one bin per point in the last six, a change of ``BINS`` in the last
seven (the budgets follow it through two registers), or a 512-point frame due
in the cycle of the grant voids it.

The candidate goes ahead of o (section Bank halves and port grants) if, at its
choice, another frame with slack waits, X has fewer points than o, and o has
not reached its last butterfly and either has not started its passes or has
more than N(o)/4 + 33 cycles of them left. The 33 cycles cover one pass, its
drain and the four cycles to the grant, in which o may still issue. X then
waits at most for o's load or one of o's passes, so its finish is
F = E(X) + S(X) + L(o) + 16. R at its grant keeps the value above, which is
the longer, until its passes start. X delays o by its whole budget, so
D = R(o) + S(o) + E(X) + S(X). Two halves are
now busy until the earlier of F and D, so X is admitted if no T(r) is below
the later of the two, or if at most one T(r) is below the later of F + 320 and
D + 320 and no T(r) is below both F and D. While X runs ahead, both halves are
busy and no check reads R(o). Once X's half is free, o is in its passes again
and R(o) follows them.

A half is free again in the cycle after its last unload read is issued, and
``BUSY`` follows the halves. If ``ENABLE`` is set again while a granted load
still reads the overlap buffers, the engine starts only after that load ends,
because the buffers restart at word 0.

Backpressure in the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds this rule. The detector measures the backpressure on the
words that it offers. A cycle in which ``trace_valid`` is high is an offered
cycle, and a stall if ``trace_ready`` is low in it. The offered cycles are
counted in windows of 64 from the end of the core reset. With n stalls in a
window, 64 - n words left in its 64 offered cycles, so a word took
64 / (64 - n) cycles. At the end of each window the detector computes

``w = min(15, ceil(8 n / (64 - n)))``

(15 for n = 64), the extra time per word in eighths, and the longest run of
consecutive stalls in the window, b (at most 127). The hold level lambda takes
w if w is at least lambda, and otherwise falls by one. The burst length B takes
b if b is at least B, and otherwise falls by one. Both rise at once and fall
slowly, so a pattern that beats with the window cannot hide. No window closes
while no word is offered, so both hold through idle time, and a sink that only
raises ``trace_ready`` once a word is offered counts no stall. One stall in four
offered cycles gives n = 16, w = 3 (0.375 against the exact 0.333) and B = 1.
w reaches 15 at n = 41 (1.78 per word against 1.875 allowed), and from n = 42
on the rate term is short. ``trace_ready`` arrives late in the cycle, so each
offered cycle is counted from a register one cycle later. The detector lies at
the trace port, far from the scheduler, so the scheduler registers lambda and B
and uses them from the second cycle after the window ends.

A rate covers the stalls spread over an unload, but a run of stalls that falls
at the end of an unload holds the last reads of the half for its whole length,
however few words are left. B covers that run. The terms of the estimate that
count unload cycles are lengthened, always with the current lambda and B, by
the allowance

``S = 16 (lambda max(U, 128) / 128 + ceil(B / 16))``

which is U lambda / 8 + B rounded up to whole sixteenths (U is a power of two
of at least 16, so the first term is exact from 128 cycles up):

* A busy half h carries S(h), from its grant to the end of its unload, so
  B(h) = R(h) + S(h) + 16 and the other half's free time is D = R(o) + S(o),
  plus L(X) as before. In the unload S(h) still counts the whole unload, which
  errs long as the unload goes on. L(X) + S(o) is summed beside the candidate,
  from the S(o) of the cycle before, so that D is still one add on R(o) of the
  cycle that release 1.3 uses, and every check of a candidate, its first one
  too, reads D with that candidate's own load. S(o) once o is in its unload is
  added as it stands.
* S(h) of a half comes from registers that follow its grant, so it reaches D
  and B(h) a cycle after R(h) does. While lambda or B is not 0, a grant of
  either half therefore voids the checks of the five cycles after it, not
  four, so that no check reads a newly granted half without its allowance.
* The candidate's finish is ``F = max(E(X) + A(o), B(o) + U(X)) + S(X)``. Each
  resolution's E and U are kept with and without S, and the candidate takes
  the first.

R itself, A(h), E, the floors, the unload value and the value at the grant keep
their form. R at the grant holds B(o) with the allowance of that cycle, so a
frame that waits behind the other half's unload keeps that part at the values
of its grant. Its own allowance follows the current values. The allowances are
formed from registers two cycles after lambda and B change, and each sum is
one add of at most nine bits in a stage of its own, because synthesis builds a
sum with slack to spare as a ripple of full adders, about 0.9 ns a bit at ss.
The admission check so keeps the depth of release 1.3.

While ``trace_ready`` stays high no stall is counted, and lambda and B stay 0.
Until the first window closes
(64 offered cycles after the core reset) both are 0 as well.

The rule adds 197 flip-flops on ``clk``. The detector holds 40: the registered
offered and stall bits, the 6-bit count of offered cycles, the 7-bit count of
stalls, the 4-bit level, the 7-bit current run of stalls, the 7-bit longest run
of the window and the 7-bit burst length. The scheduler holds 157: its copies
of lambda and ceil(B/16), the allowance of each half and of each resolution in
sixteenths (9 bits each), each resolution's E and U with the allowance, and the
candidate's load with each half's allowance (13 bits each). Synthesis gates the detector's new registers with six new clock
gates: four for the 27 bits loaded in offered cycles and two for the 11 bits
loaded at the end of a window (its limit is 10 bits a gate).

The ECO on the routed layout of release 1.3 is planned at no more than 1,900
cells added and 320 removed, with no cell of that layout moved or resized. It
adds the flip-flops and gates above with their leaf buffers, the copied
fan-in cones of the changed registers (1,091 cells, and a tie cell for each of
the five constant inputs), and the buffers of the repair, and sweeps the old
logic of those registers (288 cells). The 13 registers of the candidate's
load, which the free time no longer reads once the load is summed with the
allowance (release 1.4.1), go with their logic. Release 1.4 removed 279 cells
against a plan of 300; the plan was raised to 320 for release 1.4.1 once its
first layout removed 301, the 13 registers and 9 more swept cells. The clock tree of release 1.3 stays as it
is and only gains sinks: a new register on a leaf of the release would delay
the registers already there, so the new registers that no new gate drives get
new leaves (``clkbuf_16``, for a sharp edge on a stage that already drives its
own leaves). Each new leaf and each new gate hangs on the quarter stage of its
domain on which it adds the least load (its pin and the wire from the nearest
pin of the stage's net), counting 0.010 pF more for each new load that the
stage has taken already, among the stages whose routed load, read on
parasitics extracted as the sign-off extracts them at ss and with every new
load added, stays within the bound of the stage's cell. A stage loaded past its bound slows every leaf below it: the
clock path limit of 0.23 ns is not held by the sign-off's slew check on clock
pins (section Slew), so the layout stage itself keeps to the bounds.

Release 1.5 adds the schedule's rules to the same ECO: 87 flip-flops more in
the scheduler and the pass sequencer (284 new in all, 13 removed), no new clock
gate beyond the detector's six, and 253 registers of release 1.3 whose next
state changes (the scheduler's estimates and checks, and the sequencer's
candidate). Its patch copies about 3,200 cone cells, so the plan is raised to
at most 4,600 cells added and 1,400 removed, set from the first layouts of
release 1.5 (4,355 and 1,373 in the layout of release 1.5.1, run r41). The new
registers are held to few bits or loaded every cycle where a wider set would
have taken a new gate. New leaves take flops within 160 um of half perimeter
and at most 0.105 pF of estimated load, their wire taken as 1.5 times the
flow's clock wire estimate along the rectilinear spanning tree of the flops
(the routed leaves of release 1.5.2's first layout came to 0.15 to 0.27 fF/um
of it), and the wire from the stage; where no quarter stage has room
for a leaf a new quarter stage (a clkinv_4 in release 1.5.1) is set beside the
nearest centre stage with room for its input. Legalization can spread a leaf's
flops after its group is made, so a leaf whose load, estimated again on its
legalized flops, is over the bound gives half of them to a second leaf beside
it (three leaves in release 1.5.2). A load beside a stage's pin counts as its
pin and a stub of 0.0095 pF. Where the stages near a gate's registers have no
room for its wire, the gate is set beside its stage and drives the wire to its
registers, and a gate whose load estimated so is over the ``sdlclkp_4`` leaf
bound moves towards its registers until it is within it, its stage driving the
rest (two gates in release 1.5.2: one gate 96 um from its registers had driven
0.047 pF, 0.243 ns at ss).

The cones read 540 registers of release 1.3. A register whose release path
has less than 1.5 ns of slack at ss drives its new loads through a buffer
beside its output, so that its own paths see one input pin more (52 registers
in release 1.5.1). Without it, two cone cells on one estimate register took
0.39 ns from a release path of the scheduler.

A 512-point frame is protected as long as the allowance is no shorter than
the real stall time, that is while the backpressure measured before a check
holds for the frames in flight. Frames with slack drop, with their overflow
flags, when the trace port cannot take their words in the time that the
512-point frames leave free. A 512-point frame can drop again when the
backpressure rises after the windows that the estimate used (a sink that starts
to stall while no word is offered cannot be seen), when lambda falls short (n of
42 or more), when the trace port cannot carry the 512-point words at all (at
one bin per point, n above about 42 for R0 alone at 50% overlap), and when a
frame admitted before the first window closed holds a half. The results for the
configuration of the backpressure runs are in section Real-time
configurations.

Frame time
~~~~~~~~~~

For a load of N/2 pairs at the highest input rate, a write into that overlap
buffer takes port A for one cycle in six, so L = N/2 + L/6 cycles (307 for 512
points). Each pass costs N/4 + D cycles. The unload takes N/4 read cycles at
four bins per point and N cycles at one bin per point.

.. list-table::
   :header-rows: 1

   * - N
     - load
     - drain
     - passes
     - unload at 4 bins per point
     - engine cycles
   * - 64
     - 39
     - 8
     - 3 x (16 + 8)
     - 16
     - 135
   * - 128
     - 77
     - 8
     - 3 x (32 + 8)
     - 32
     - 237
   * - 256
     - 154
     - 8
     - 4 x (64 + 8)
     - 64
     - 514
   * - 512
     - 307
     - 8
     - 4 x (128 + 8)
     - 128
     - 987

The three resolutions at 512 points and 50% overlap need one frame every 1,170
cycles on average at the highest input rate, against 987 cycles of engine time.
The uncontended latency of a 512-point R0 frame at one bin per point is about
307 + 8 + 544 + 512 + 10 = 1,381 cycles, against the 1,600-cycle limit.

At four bins per point the unload reads 8 groups in 9 cycles, not one in
every cycle. A group takes 4 cycles from the read decision to the detector and
the detector frees its queue slot 4 cycles after that, which is one more than
its 8 credits cover. This costs 16 cycles on a 512-point frame.

.. list-table:: Measured frame time and latency of an uncontended 512-point R0 frame
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
     - Limit
   * - due to last trace point, four bins per point
     - 987 + about 10
     - 1,015
     - 1,024
   * - due to last trace point, one bin per point
     - about 1,381
     - 1,384
     - 1,600

Both measured figures come from the testbench runs workload and latency, in
the function sign-off run on commit 4cb4871. The frame time leaves 9 cycles
of margin, so any added latency in the decimator, loader or detector must be
paid for elsewhere.

Real-time configurations
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's measuring run (``make eco-realtime``) runs the engine's RTL
for 17,408 samples at the highest input rate, about 104,000 cycles, with
``trace_ready`` high, and reads the overflow flags. On release 1.5 (run r38):

* None of the 1,728 combinations of sizes and bins per point at 50% overlap
  and the reset phases drops a frame. Release 1.4.1 dropped frames with slack
  in five of them, among them R0 at 512 points with R1 and R2 at 64 at one bin
  per point.
* Of 500 settings drawn with any size, overlap and bins per point and with R1
  and R2 phases from 0 to 1023, 494 drop no frame. The six that do (four drop
  R0 frames, two R1 frames) each have an overlap under 50% in some resolution.
  A comparison outside the project of 1,500 other drawn settings found the
  same drops on the RTL of release 1.4.1 and of release 1.5 (run r38).

The reset phases are the ones shown real-time. Away from them a 512-point
frame can find both halves taken even though every rule is kept: with all
three resolutions at 512 points and one bin per point, the phases 0, 194 and
788 drop R0 frames, because an R2 frame's load holds the passes of an R0 frame
until the next R0 frame falls due while R2 holds the other half.

The schedule model (Schedule model results) runs its own admission bound, not
the engine's estimate, and does not let frames go ahead, so its real-time
lists are the model's and not the engine's.

With trace backpressure, the patched schedule model runs the configuration of
the testbench's backpressure runs (R0 at 512 points, R1 and R2 at 64, 50%
overlap, the reset phases, the same bins per point in every resolution) with
``trace_ready`` low in steady shares and in bursts (Schedule model results with
trace backpressure, on commit bd24118):

.. list-table:: Highest steady share of ``trace_ready`` low at which R0 stays real-time
   :header-rows: 1

   * - Bins per point
     - Rule of release 1.4
     - Rule of release 1.3
     - What drops R0 above the limit of release 1.4
   * - 1
     - 2 in 3
     - 1 in 13
     - the trace port cannot carry the 512 R0 words of a period
   * - 2
     - 5 in 6
     - 7 in 13
     - the model's lookahead, and from 11 in 13 the port
   * - 4
     - 10 in 13
     - 10 in 13
     - the model's lookahead

One cycle in four low, the steady runs of the testbench, lies well inside
every limit. In the model, bursts of up to 64 low cycles in every 256 drop no
R0 frame at any of its eight phases and any bins per point. On the engine, at
one bin per point, the first R0 frames can drop when the first window sees no
stall: with the bursts starting about 100 to 130 cycles into each period of
256 cycles from the write that sets ``ENABLE``, R1 frame 1 is admitted with
lambda and B at 0 and the bursts then hold R0 frame 0's unload, so R0 frame 1
drops (the exception of section Backpressure in the estimate). In the model, 96 and 128 in 256 drop R0's first
frame at one bin per point at three and two of the phases, before a window has
closed. The rule protects R0 only: at one bin per point and one cycle in four
low, R1 loses 346 of 481 frames and R2 104 of 118 in 240 R0 periods, where
the rule of release 1.3 drops 130 R0 frames (in 390 periods, until its
schedule repeats) and none of R1 or R2. Two of the 720 runs (9 in 13 and
11 in 13 at one bin per point) did not repeat within 4,800 R0 frames; their
figures are those of that length.

Phase rule
~~~~~~~~~~

A 512-point frame at one bin per point holds its half for 512 cycles after its
transform. The phase registers place the R1 and R2 boundaries 176 R0 samples
(1,056 cycles) after an R0 boundary, past the end of R0's transform, and in
different R0 hops from each other. The reset values are 0, 176 and 688. With
these, in the throughput configuration no second frame arrives during R0's
transform, and no R0 frame finds both halves taken, at one, two or four bins per
point.

Clocks, resets and test
-----------------------

Each reset is synchronized on both edges in its own domain by ``spe_reset_sync``
(two flip-flops) and used only as a synchronous reset. No register outside the
synchronizers has an asynchronous reset, so no reset edge can upset a crossing
between the two clocks or a RAM pin.

Core reset (``rst_n``)
  Within three core cycles after ``rst_n`` falls, the core closes: samples are
  ignored and ``trace_valid`` is low. The configuration side sees the closing
  and accepts no new AXI transfer. A table request already accepted completes
  and gets its response, because the core side of the table access is reset
  only by the configuration reset. Eight core cycles after closing, the core logic enters
  reset: frames in flight are lost, the halves are freed and the status flags
  clear. A pulse that keeps the synchronized reset asserted for fewer than
  eight cycles only closes the core for that time, and the engine then starts
  anew without a reset. With such a pulse, frames waiting in their slack are
  discarded without a flag and granted frames finish, but the frame being sent
  loses the points that the detector holds or reaches while the core is closed.
  The configuration registers and the RAM contents keep their values.
  When ``rst_n`` rises, the core leaves reset after the synchronizer, and the
  AXI port opens again one configuration cycle later. If ``ENABLE`` is still
  set, the engine starts anew, as after a rising ``ENABLE``.

Configuration reset (``cfg_rst_n``)
  The AXI port accepts no transfer while the synchronized ``cfg_rst_n`` is
  asserted, and the registers return to their reset values. With ``ENABLE``
  cleared the engine starts no new frame and finishes the frames in flight with
  their own stored settings. The core status flags and the RAM contents are
  kept.

Scan and clock gating
  Every register is a scan flip-flop on eight balanced chains. A chain that
  passes from one clock tree to the other gets a lockup latch. Each unit's
  datapath registers sit behind one clock gate (``spe_clock_gate``) enabled while
  the unit is active, with ``scan_en`` on the gate's test enable. Registers that
  share an enable are gated again by clock gates that synthesis makes (section
  Clock gating), whose test enables the layout also joins to ``scan_en``. In
  ``test_mode`` the reset synchronizers are bypassed, so the resets are
  controlled from their ports. Scan is inserted after the floorplan and the
  chains are stitched by location after global placement.

Size
----

The cells per unit come from synthesis at ss (100 C, 1.60 V) with the units
kept apart, before scan insertion and placement (Cell counts at synthesis, on
commit 57808aa). The plan's estimates are beside them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flip-flops
     - Main cost
   * - ``spe_fft`` (with ``spe_butterfly``)
     - 16,000
     - 16,106
     - 2,555
     - twelve 18x16 multipliers, crossbars
   * - ``spe_detector``
     - 4,000
     - 7,898
     - 1,780
     - eight squarers, 8-group input queue
   * - ``spe_decimator``
     - 5,000
     - 7,005
     - 1,635
     - delay lines of four stages
   * - ``spe_scheduler``
     - 2,500
     - 4,467
     - 768
     - admission estimates, per-half settings
   * - ``spe_loader``
     - 4,500
     - 4,462
     - 582
     - window multipliers, two load contexts
   * - ``spe_overlap_buffer`` (3)
     - 1,800
     - 1,093
     - 288
     -
   * - ``spe_axi_regs``
     - 2,500
     - 908
     - 321
     -
   * - reset synchronizers, top
     - 300
     - 59
     - 4
     -
   * - total
     - 36,600
     - 41,998
     - 7,933
     -

The count is 10% over the 38,000 of the requirements' estimate, mostly in the
detector, whose queue and eight squarers are needed for four bins per cycle,
and in the scheduler's admission logic. The planned size is therefore
corrected to 42,000 cells. The flat netlist that goes to layout has about
40,000 cells of 414,000 um2, because flat synthesis shares logic across units. With the clock gates of
release 1.3 the multiplexers of the gated enables go, and the same runs give
38,547 cells by unit and 38,118 cells of 394,970 um2 flat (Cell counts at
synthesis, regenerated).

Floorplan
---------

The core is sized from the synthesized area, cells and macros, at 45%
utilization and 1.4 wide to 1 high. With 414,161 um2 of cells and 2,282,429
um2 of macros the core is 2896.62 by 2069.92 um (6,297 sites by 761 rows), and
the macros take 38% of it. A margin of 10.12 um (22 sites) and 10.88 um (4
rows) around the core gives a die of 2916.86 by 2091.68 um, 6.101 mm2.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ab70fa4, and the outline above is fixed from then
on (the flow takes it as a given core size). The measured cell area at freeze
is 414,161 um2 at synthesis and 555,909 um2 in the routed layout, with scan,
clock tree, repair and tap cells, which fills 48.4% of the core with the
macros. From freeze on, an RTL change needs a reason from a sign-off report, a
review or a failing test, and gets its own record.

* West column: the three overlap buffers and the window RAM (683 by 417 um
  each) stacked with equal gaps of about 82 um, which leaves 60 um channels
  and room for the snap of each top edge to the 6.9 um routing tile. The
  window RAM on top is flipped so that its AXI port faces the north edge.
* Centre and east: the six 256x32 macros (480 by 398 um) in two rows of three.
  The north row is flipped so that every port B read-data bus faces the
  central band, which holds the loader, the capture registers, the crossbars,
  the butterfly and the detector. The banks take the two columns next to the
  loader and the twiddle copies the east column.
* What is left across the core goes 35% to a west strip for the decimator,
  35% to the link between the west column and the grid, and 30% to an east
  strip for the detector's output stage.
* Every macro keeps at least 60 um on all sides, also towards the core edge,
  because each of its edges carries signal pins. Soft blockages cover the
  middle of each channel and leave a 20 um strip along each macro edge for the
  pin registers and their drivers.
* Pins: sample input on the west edge and trace output on the east (met3),
  AXI on the north and scan and test on the south (met2), the clocks and
  resets within 40 um of the south-west corner.

Clock tree
----------

Both clocks enter at the south-west corner, about 2.5 mm of wire from the
middle of the registers, and the tree must reach every sink within 4.0 ns with
0.7 ns of skew at ss. The sinks are every register, lockup latch and SRAM
clock pin of a clock: 7,746 for ``clk`` (5,620 of them behind the units' eight
clock gates, and 20 SRAM pins) and 210 for ``cfg_clk`` (127 behind the
register file's gate). 3,143 of the registers sit behind a further gate that
synthesis made for their shared enable (section Clock gating). Insertion is the mean of the early and late rising
arrival at the pin, without derate, from the clock's edge at the port, so it
includes the port's assumed driver. Skew is the spread of that figure over all
sinks of one clock.

Slew
~~~~

The sign-off holds every register clock pin to 150 ps at tt, and the release
goal is 130 ps. The register pins are driven by the leaf buffers
(``clkbuf_8`` and ``clkbuf_4``) and the leaf gates (``sdlclkp``), whose output
transition at tt is 0.62 to 0.64 of that at ss, so 150 ps at tt is about
0.238 ns at ss and 130 ps about 0.206 ns. The constraints therefore hold
every clock net to 0.23 ns at ss
(``set_max_transition -clock_path``), and the tree is designed for 0.20 ns at
ss on every stage, which leaves about 13% for the difference between the flow's
wire estimate and the sign-off's extraction at maximum RC. The router's timer
holds clock pins to that limit, but the sign-off's electrical check does not:
its timer holds them to the design limit of 0.75 ns. The clock path limit is
therefore read on the sign-off's parasitics by the project's own check
(``make clock-loads``, ``scripts/clock_stage_loads.tcl`` with
``LOADS_ALL_NETS=1``), which reads every pin of every clock net, lists the
pins over the limit and fails if there is one; its figures are in the release
records.

Each stage is sized by its load. The table gives the Liberty figures of the
tree's cells at ss with an input transition of 0.20 ns: the largest load that
keeps the output within 0.20 ns, the delay at that load at each corner, and the
ratio of the output transition at tt and ff to that at ss (``clock_plan.py`` in
``scripts``, which reads the kit's tables).

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (pF)
     - Load at 0.20 ns (pF)
     - Delay ss / tt / ff (ns)
     - Slew tt/ss, ff/ss
     - Bound used (pF)
   * - ``clkinv_16``
     - 0.038
     - 0.176
     - 0.254 / 0.158 / 0.120
     - 0.69, 0.56
     - 0.170
   * - ``clkinv_8``
     - 0.020
     - 0.102
     - 0.250 / 0.147 / 0.110
     - 0.63, 0.51
     - 0.090
   * - ``clkinv_4``
     - 0.010
     - 0.055
     - 0.252 / 0.136 / 0.100
     - 0.56, 0.44
     - 0.045
   * - ``clkbuf_16``
     - 0.008
     - 0.114
     - 0.405 / 0.239 / 0.167
     - 0.65, 0.50
     - 0.110
   * - ``clkbuf_8``
     - 0.004
     - 0.067
     - 0.390 / 0.225 / 0.155
     - 0.63, 0.48
     - 0.060 (leaf 0.055)
   * - ``clkbuf_4``
     - 0.002
     - 0.038
     - 0.401 / 0.225 / 0.155
     - 0.63, 0.48
     - 0.035 (leaf 0.032)
   * - ``sdlclkp_4``
     - 0.004
     - 0.036
     - 0.454 / 0.242 / 0.163
     - 0.62, 0.46
     - 0.036 (unit gate), 0.028 (leaf gate)
   * - ``sdlclkp_2``
     - 0.003
     - 0.021
     - 0.437 / 0.226 / 0.147
     - 0.63, 0.48
     - 0.017 (leaf gate)
   * - ``sdlclkp_1``
     - 0.004
     - 0.012
     - 0.378 / 0.201 / 0.131
     - 0.64, 0.49
     - 0.009 (leaf gate)

The flow estimates clock wires at 0.165 fF/um. The routed upper clock nets of
release 1.1, on met3 and met4 at double spacing, measured 0.147 fF/um of
Manhattan distance on average and up to 0.194. The leaf nets are routed on
every layer without the wider spacing, so the leaf bound is lower than the
cell's. The SRAM clock pins load 0.0069 pF each.
In release 1.1
a first-level ``clkinv_16`` drove 0.558 pF with 0.544 ns of slew at ss,
because its four loads were quarter centres up to 1 mm apart, and 68 clock
nets were over 0.23 ns.

Structure
~~~~~~~~~

The trunk of each clock runs from its port along the south edge, north
through the free column beside the west SRAM column and on to the root, the
centre of all its leaf drivers. The port's assumed driver is a ``clkbuf_4``
(set in the constraints). A ``clkbuf_8`` at the pin keeps the port's load at
0.016 pF and drives a ``clkinv_16`` beside it, and further ``clkinv_16`` at
most 800 um apart carry the edge to the root, on met3 and met4 at double
spacing. The inverters from the one beside the buffer to the root are even in
number, so the root is in phase with the port.

Below the root, each clock has one domain for its free sinks and one for each
clock gate, and every domain is built from the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place
   * - head
     - the unit's clock gate (``sdlclkp_4``), or ``clkbuf_4`` for the free sinks
     - root
   * - feed 0
     - ``clkbuf_16``
     - root
   * - feed 1
     - ``clkinv_16``
     - root
   * - feed 2
     - ``clkinv_16``
     - half way from the root to the domain's centre
   * - centre
     - ``clkinv_16``
     - centre of the domain's leaf drivers
   * - quarter
     - ``clkinv_16``
     - centre of each quarter of the leaf drivers
   * - leaf
     - ``clkbuf_8``, or a clock gate of synthesis (``sdlclkp_1``, ``_2`` or
       ``_4``) for registers that share an enable
     - centre of its sinks

A gated register and a free one therefore see the same cells from the root,
and the only differences by construction are the head and the leaf. At the load of its first
feed buffers (0.01 to 0.03 pF) the clock gate takes 0.35 to 0.42 ns at ss and
the ``clkbuf_4`` 0.29 to 0.36 ns, so the free sinks are about 0.06 ns early at
ss (0.03 at tt, 0.02 at ff). The two scale alike between corners (0.56 and 0.57
of the ss delay at tt), so the match holds at every corner. The first feed
inverter sits a quarter of the way out, but no more than 300 um from the root,
which the ``clkbuf_16`` before it drives within its bound with room for a
detour of the route, and the second half way from there to the domain's
centre. The two inverting feed stages therefore drive about 600 um each to the
farthest domain, the decimator at the west edge, 1,500 um from the root. The path to a far
domain bends once, x first or y first, whichever crosses less macro area, and
the upper cells keep 45 um from every macro, which clears the channels between
stacked SRAMs. A clock net into such a channel is routed round the macros.

The leaf groups are formed by place, each domain apart, with at most 32 sinks
and 300 um of half perimeter. Then every stage is checked against its bound
from the leaves up, on legal places and estimated wires, in two passes. A
stage over its bound is split into as many copies of its driver as the load
needs, each with a share of the loads of near equal count, cut across the
longer side of their box. The copies of a leaf or quarter driver go to the
centre of their share and those of a centre half way towards it. The copies
of a feed stage or of a head stay where that stage is. A split
adds inputs to the stage above, which is checked next, so that the tree
widens where its loads are spread. A centre or inverting feed stage with a
single far load moves towards it, at most three times and half way each time,
and no further from the stage above than that stage can drive alone. A unit's
clock gate is split like the free sinks' head, against 0.036 pF, and a gate of
synthesis like a leaf buffer (section Clock gating). The copies are made
after the equivalence check of the placed netlist, and the sign-off's
equivalence check of the final netlist sees them. Finally
each stage with a light load takes the smallest cell of its kind that meets
the bound (``clkinv_8`` or ``clkinv_4``, ``clkbuf_8`` for a feed buffer,
``clkbuf_4`` for a leaf), which cuts its internal power and halves its input's
load on the stage above. A last check lists every clock net, the trunk and the
gates included, whose estimated load is over its driver's bound.

Balance
~~~~~~~

The stages are matched, but their wires are not. The feed stages of a domain
near the root are short and those of the decimator long, and the loads of
split stages differ within their bounds. These spread the leaf groups' mean
arrival by about 0.6 ns at ss.

The stages were checked on estimated wires, and a route can go round the
SRAMs or zigzag through a crowded channel. The ECO stage therefore times every
clock net above the leaves at ss first, on the parasitics that the sign-off
takes there (the kit's maximum RC rules and cut resistances): the flow's own
extraction reads the long clock nets up to 12% lower, and on it the layout of
release 1.3 had looked clean while the sign-off's parasitics put 15 clock pins
on 7 nets over the 0.23 ns limit, up to 0.249 ns. A net with a load over
0.220 ns gets a ``clkbuf_16`` at 0.7 of the path to its farthest load, which
takes that load and every other load nearer to it than to the driver; a
``clkbuf_16`` drives about 0.6 of a ``clkinv_16``'s load for the same slew, so
the repeater sits nearer the load than half way. This is done in up to three
rounds, each routed and timed again. The bound leaves 10 ps under the limit
for the rerouted neighbours of a later ECO, which moved such nets by up to
2 ps. A repeater adds a stage to its branch, which the balance then sees.

The balance budget follows from what the timing needs of the spread of the
leaf groups' mean arrival at ss:

* The skew limit is 0.7 ns over all sinks, and the sinks of one leaf group
  spread by up to 0.1 ns, so the groups must lie within 0.6 ns.
* The sign-off holds every port register within 0.5 ns of the clock's mean
  arrival, at every corner. A port register can lie the groups' spread plus
  the 0.1 ns within its group from that mean, so the groups must lie within
  0.40 ns.
* The paths between ``clk`` and ``cfg_clk`` are single-cycle. Their worst
  setup slack is about 4 ns at ss and their worst hold slack 0.23 ns at ff.
  A spread on the inverter stages shrinks to 0.47 of it at ff and the delay
  buffers to 0.40, so a group padded by 0.30 ns keeps more of its lead at ff.
  With the budget at 0.30 ns the spread at ff stays near 0.18 ns. The
  sign-off times these paths at ff with 5% OCV on the balanced layout.
* Hold at ff inside each clock is repaired by buffers, one for every few tens
  of picoseconds of spread against a short path, so every tenth of a
  nanosecond at ss costs hold buffers.

The budget is 0.30 ns at ss, which leaves room under the port skew limit and
costs only a few hold buffers. The ECO stage times every leaf group on the
extracted wires and delays only groups earlier than the latest group of
either clock less the budget. The delay goes on the branch: from the root
down, a cell whose groups are all early gets delay buffers at its input for
the earliest of them, as far as the latest of them allows, and a leaf group
gets only what its branches leave. A ``clkbuf_2`` (0.18 ns at ss) goes ahead
of a buffer and a ``clkbuf_8`` (0.30 ns) ahead of an inverter, whose input a
smaller cell would drive too slowly. On the release layout (run r33) the ECO
stage puts 25 delay buffers ahead of 19 branches and 4 leaf groups, and no
net needs a repeater on the flow's own extraction. From release 1.5.2 the
stage times the nets on the sign-off's parasitics: nine nets get a repeater
(eight feed nets of about 600 um, four of the decimator's domain and two each
of the domains of ``u_buffer0`` and ``u_buffer1``, and the farthest leaf of a
quarter stage of the loader's domain), the latest
group arrives behind one of them at 3.514 ns at ss on the flow's parasitics,
and 78 delay buffers go ahead of 31 branches and 32 leaf groups (run r43).
Release 1.2 had 92 delay buffers and 5 repeaters, and release 1.1 2,322 delay
buffers.

At ss the trunk brings the edge to the root in about 1.2 ns, counted from the
port with its ``clkbuf_4`` driver. Below the root the head takes 0.29 to
0.43 ns, the first feed buffer 0.27 to 0.38 ns, each of the four inverting
stages 0.08 to 0.26 ns and the leaf 0.20 to 0.45 ns, about 1.6 to 2.1 ns, so a
group without delay buffers arrives at 2.8 to 3.3 ns. Delay buffers add to the
branches that get them. The release layout reads 2.84 to 3.17 ns over every
sink of ``clk`` and 2.95 to 3.15 ns over those of ``cfg_clk`` (run r33),
against the 4.0 ns limit; the layout of release 1.5.2, whose latest groups
sit behind the decimator's repeaters, reads 2.92 to 3.36 ns and 3.10 to
3.33 ns (run r43).

Alternatives
~~~~~~~~~~~~

* Release 1.1 balanced a tree of equal stage counts by padding every leaf
  group to the latest group of either clock: 2,322 ``clkbuf_2`` ahead of 689
  of the 697 leaf buffers, 5.1 mW at the workload, behind a gated branch with
  a repeater stage that the free branches lacked.
* A second H-tree level with 16 taps and the tree builder below them. The
  builder put four to seven levels under each tap or gate (1.1 ns even for 32
  registers), and a tree of its own from the port reached 4.78 ns at ss.
* A copy of each unit's clock gate for every leaf group, so that no gate
  drives across its unit, made before the equivalence check of the placed
  netlist. That check found no partner for the copies and ended undecided
  after 20 minutes. Copies made by the tree builder, after that check, pass the
  sign-off's equivalence check, so the unit gates are now split by load at the
  root only.
* Release 1.3 first kept each unit gate whole. The decimator's gate then drove
  nine first feed buffers (0.071 pF) with 0.38 ns of slew and took 0.59 ns at
  ss, so its groups arrived 0.27 ns after every other domain's, and 124 delay
  buffers matched them. Split in three it takes 0.43 ns, its first feed
  buffers see a sharper edge, and 25 delay buffers remain.
* Repeaters half way along the path, for nets over 0.215 ns: a ``clkbuf_16``
  drives less than a ``clkinv_16``, so the repeaters' own halves of the long
  feed nets came out over the bound again, 17 repeaters were placed in three
  rounds, the latest group sat behind two of them (3.76 ns at ss) and 153
  delay buffers matched it (release 1.5.2, run r43).
* With the first feed stage up to 400 um from the root, the routes of the
  west domains' first feed nets came out over 0.215 ns at ss and took three
  to five repeaters, the latest group sat behind two of them (3.89 ns at ss), and
  126 delay buffers matched it. At 300 um no repeater is needed.

Clock gating
------------

Each unit's datapath registers sit behind the unit's clock gate from the RTL
(``spe_clock_gate``, nine in all), which is open while the unit is active.
Inside an active unit most registers still load only in some cycles. 3,332 of
the 7,933 flip-flops have an enable, a hold arm in the RTL that synthesis would
otherwise build as a multiplexer from Q back to D. At the highest input rate
the decimator's first stage takes a sample one cycle in 6, and each later
half-band stage half as often. Behind the unit gates alone these registers
took 4.8 mW of the workload power in release 1.2 (run r31).

Synthesis turns a shared enable into a clock gate of the kit (``sdlclkp`` on
sky130hd), so the RTL stays as frozen:

* A gate needs at least 4 register bits that share one enable. A gate takes
  the place of a leaf buffer in the tree (below), so it costs about what a leaf
  buffer does. At tt an ``sdfxtp_1`` clock pin takes 40 fJ a cycle, 3.0 uW at
  75 MHz, and the switching of its pin and its share of the leaf wire about
0.8 uW more. Four bits saving
  3.8 uW each in every closed cycle outweigh the gate's extra internal power
  once the gate is closed in more than about a quarter of the cycles.
* A gate drives at most 10 bits. The tree's leaf bound for a gate is
  0.0355 pF on an ``sdlclkp_4`` (0.20 ns output transition at ss). A
  register's clock pin is 0.0017 pF, and the routed leaf nets of release 1.2
  carried about 0.0018 pF of wire per sink, so 10 compact bits fit.
* An enable that synthesis finds late or untimed, or a set of fewer than 4
  bits, keeps its multiplexer.
* A register that a synchronous reset loads has the reset in its enable, so
  its gate is open while the reset is asserted. The equivalence checks prove
  this with the rest of the next-state function.

On this RTL synthesis makes 344 gates for 3,167 bits (its own count). Two of
them drive nothing in the netlist, because their 24 registers
(``u_fft.stage_mask[h][11:0]``) are never read and synthesis removes them
after gating. The floorplan step removes the two gates, which leaves 342 gates
over 3,143 registers. The other 189 enable registers keep their multiplexers:
124 bits in sets below 4 (synthesis reports them), and 65 in sets that
synthesis left without a stated reason (among them ``phase_field``,
``run_phase`` and ``twiddle1_a_wdata``, each loaded in reset and on a write).
Without the constraints' exceptions on the reset inputs synthesis gates the
same bits, so those exceptions are not the reason. The gates nest: a gate for registers inside a unit takes its clock from
that unit's gate.

Place in the tree
~~~~~~~~~~~~~~~~~

A gate of synthesis is a leaf driver. It takes the place of a leaf buffer in
the domain that it sits in (the free sinks of its clock, or its unit's gate),
and is driven by that domain's quarter stage. A gated register therefore sees
the same head, feed, centre and quarter stages as a free one, with a gate
where a free register has its leaf ``clkbuf_8``.

The registers of one enable are placed by their data, not by their clock, and
can lie further apart than one gate can drive. The tree builder then splits
the gate as it splits a leaf buffer: each copy takes a share of the
registers, sits at the centre of its share, and gets the gate's clock, enable
and test enable. Each gate and copy then takes the smallest size
(``sdlclkp_1``, ``_2`` or ``_4``) whose bound covers its load. The bounds are
0.8 of the cells' own (0.009, 0.017 and 0.028 pF on estimated wires), because
the routed leaf loads of the first layout with these gates came out at up to
1.26 times the estimate. A copy can hold fewer than 4 bits; the release
record gives the count of gates, copies and registers by unit. The ECO stage
counts a gate as a leaf group, and may put delay buffers ahead of its clock pin
as ahead of a leaf buffer.

The leaf gate is a little slower than the leaf buffer. Over the loads of the
release layout (run r33) the gates take 0.25 to 0.45 ns at ss (median 0.39 ns) and the
leaf buffers 0.20 to 0.41 ns (median 0.33 ns), so a gated group arrives about
0.06 ns after a free group on the same quarter stage, within the balance
budget of the ECO stage. At ff both take 0.07 to 0.15 ns, with medians within
5 ps.

Test enable
~~~~~~~~~~~

Synthesis ties the test enable (``SCE``) of its gates low. The floorplan step,
which swaps the flip-flops for scan flip-flops, joins every gate's test enable
to ``scan_en`` before the chains are stitched, as the RTL does for the unit
gates. With ``scan_en`` high every gate is open, so every chain shifts. The
scan shift check fails on any gate on a scan flop's clock path whose test
enable is not ``scan_en`` behind buffers (seen to fail on a netlist with one
gate's test enable tied low), and then flushes every chain in the simulator.
The IHP reference is a netlist of synthesis without scan. Its scan insertion
would join the test enables in the same step.

Enable timing
~~~~~~~~~~~~~

The gate latches its enable while its clock is low and is timed by the clock
gating setup check at the rising edge of its clock pin. That pin sees the
quarter stage's edge, one leaf stage (0.25 to 0.45 ns at ss) before the
registers that launch the enable, so an enable path has that much less time
than a path between registers, and hold into the enable gains as much. A unit
gate's enable loses the whole way from the root to the leaves, as it did
before. Enables that come from the other clock are timed as the crossings
between the clocks already are (single-cycle at ss and ff). The sign-off's
slack check times every gate's enable at each corner, and the release record
lists the ten worst setup paths with any that end at a gate.

Equivalence
~~~~~~~~~~~

The gates are proved in these checks:

* before the tree, the equivalence check of the placed netlist against the
  RTL (``make equiv``), with ``scan_en`` held at 0 and the stages of synthesis
  as hints;
* the sign-off's ``equiv`` (final netlist against the synthesized one) and
  ``rtl`` (final netlist against the RTL), both with ``scan_en`` and
  ``test_mode`` at 0: both on the placed netlist before the first layout run,
  ``equiv`` again on the netlist after the tree builder's copies, and both in
  every sign-off of the routed netlist;
* the x-check, which runs the synthesized and the routed netlist from an
  unknown state through reset and requires every control output known.

Both checkers take the gate's function from the kit's Liberty.

The IHP reference
~~~~~~~~~~~~~~~~~

The IHP netlist is synthesized with the same rule and the kit's
``sg13g2_slgcp_1``, at most 8 bits to a gate, because the kit's fan-out limit
of 8 would bind a gate's leaf there (407 gates). It has no layout, so no gate
is copied. The own IHP check proves it equal to the RTL and runs the
testbench on it.

Power grid
----------

The grid uses met1 rails, met4 vertical straps (1.6 um at a 27.14 um pitch)
and met5 horizontal straps (1.6 um, one VSS and one VDD strap every 27.2 um).
The met5 straps continue the chip's grid: VSS straps are centred at 13.6 um
plus a multiple of 27.2 um above the block origin and VDD straps at multiples
of 27.2 um, so the block origin must sit on a multiple of 27.2 um in the
chip. The SRAMs join the met5 straps through their own met4 rings. Signals
stay on met1 to met4.

The static IR budget is 3% of 1.60 V, 48 mV per rail, for this block alone,
because it is hardened flat with no level below it. The analysis feeds every
met5 strap at both ends, where the chip grid continues it, and counts 5 mW for
each of the ten SRAMs (an estimate from typical-only models), 50 mW in all,
beside the logic's power from the workload run. At about 80 mW in all, some
50 mA flows in each rail, shared by the 76 met5 straps of each net.

Power
-----

The power figure is the sign-off's, for the workload run of the testbench at
tt, with the activity of every net from a zero-delay simulation of the routed
netlist. The SRAMs have only typical views, so the sign-off counts each at
5 mW beside the Liberty figures of the instance table, and every SRAM figure is
an estimate.

The release target is 127.0 mW, the figure before release 1.1 padded its clock
tree. The SRAMs take 84.1 mW of it. The registers' clock pins are not fixed by
the frozen RTL, as release 1.2 assumed: 3,332 of them have an enable, and their
clock pins toggled in every cycle that their unit's gate was open. Power is
recovered in four places:

* Registers that share an enable are clock gated by synthesis, and each gate
  is a leaf driver of the tree (section Clock gating).
* The tree is balanced by structure, so only branches outside the 0.30 ns
  budget get delay buffers, one set ahead of each early branch (section Clock
  tree).
* Each tree stage takes the smallest cell that meets its slew bound.
* A recovery stage after the ECO takes a logic cell to the next smaller size
  of its kind where the setup slack at its output is at least 0.55 ns at ss and
  its load at most 0.025 pF, in two rounds, from the most slack down. Slew,
  load and setup are then repaired at a 0.45 ns margin, once on global routes
  and once on the extracted wires. A driver of a heavier load keeps its size,
  because a smaller one broke the 0.75 ns slew limit at sign-off on nets that
  the router had taken round a macro.

The release run r33 reads 124.65 mW, against 128.48 mW in release 1.2:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (r31), mW
     - Release 1.3 (r33), mW
   * - tree cells and repeaters
     - 13.73
     - 12.99
   * - clock gates
     - 0.05
     - 1.07
   * - delay buffers
     - 0.20
     - 0.10
   * - registers
     - 16.53
     - 12.86
   * - combinational logic
     - 13.88
     - 13.54
   * - SRAMs
     - 84.09
     - 84.10
   * - total
     - 128.48
     - 124.65

The registers lose 3.7 mW and the leaf buffers that the gates replace about
0.7 mW, for 1.0 mW more in the gates. In the workload a gate of synthesis is
open in 1 to 15% of its clock's cycles, weighted by its registers, and the unit gates
in 6 to 93% (release record). ``scripts/power_classes.py`` makes the table
from the sign-off's instance table, and ``scripts/gate_shares.py`` the shares
from its activity.

Constant registers
~~~~~~~~~~~~~~~~~~

Synthesis keeps every register of the RTL by name, for the register-by-register
checks. So 119 scan flip-flops remain whose D input is tied low, because the
RTL never writes their bits with anything but 0. Each has a tie cell of its
own beside it, placed by the layout, so no constant net crosses the die (in
release 1.2 one tie cell drove 76 of them over 0.92 pF). Narrowing these
registers is an RTL change, which would also change the mutant draw and the
own proof of the locked testbench, so they stay in this release and are listed
as a weakness.

.. list-table::
   :header-rows: 1

   * - Register bits
     - Flops
     - Why they hold 0
   * - ``u_scheduler.frame_unload[2:0][12:10,3:0]``, ``unload_length[1:0][12:10,3:0]``
     - 35
     - an unload length is a multiple of 16 from 16 to 512
   * - ``u_scheduler.unload_reads[1:0][12:8,3:0]``
     - 18
     - loaded only with 16 shifted left by the size code, at most 128
   * - ``u_scheduler.waiting_floor[1:0][12:11,2:0]``
     - 10
     - a multiple of 8 from 88 to 1,056
   * - ``u_scheduler.hop[2:0][2:0]``
     - 9
     - the hop is shifted left by at least three places
   * - ``u_scheduler.frame_estimate[2:0][12:11]``, ``unload_estimate[12:11]``,
       ``candidate_load[12:9]``
     - 12
     - the estimates stay below 1,412, 1,068 and 308
   * - ``u_buffer0/1/2.boundary_cycles``, bits 18:16 and 0, 18 and 2:0, 4:0
     - 13
     - an even 16-bit product, shifted left by 0, 2 or 4
   * - ``u_fft.u_sequencer.candidate_twiddle[16,9:7,0]``
     - 5
     - the twiddle exponent is even and below 128, and bit 8 is a constant 0
   * - ``u_decimator.product_inner[1:0][2:0]``
     - 6
     - the half-band coefficient 9,560 is a multiple of 8
   * - ``u_detector.square_re[3:0][1]``, ``square_im[3:0][1]``
     - 8
     - a square is 0 or 1 modulo 4
   * - ``u_fft.u_butterfly.negate_s1[1:0]``
     - 2
     - the FFT ties its negate inputs to 0
   * - ``u_axi_regs.axi_bresp[0]``
     - 1
     - both responses that the register file gives have bit 0 clear

Release 1.4 adds five: bit 8 of each allowance in sixteenths
(``u_scheduler.half_allowance[1:0]``, ``resolution_allowance[2:0]``), which
stays below 15 x 16 + 8 = 248, so 124 flip-flops hold 0.

Beside these, ``u_fft.u_butterfly.negate_s2[1:0]`` copy ``negate_s1`` and
also hold 0. ``scripts/constant_flops.py`` lists the flip-flops and their
power from a netlist and the sign-off's instance table. On the release layout
the 119 take 0.20 mW (run r33).

Verification
------------

The bit-exact model generates the stimulus and the expected traces of every
testbench run. The schedule model runs the admission and grant rules over every
combination of sizes, overlaps, phases and bins per point at the highest input
rate, and checks the bank function exhaustively.

The testbench has twelve runs. Each compares the trace stream bit-exactly with
the model's vectors (or, where frames may drop, as an ordered subsequence with
the overflow flags checked) and checks the AXI and trace handshakes.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it shows
   * - workload
     - workload
     - all resolutions at 512 points, 50% overlap, highest rate, four bins per
       point on R0, no drop; frame time and multiplier count
   * - latency
     - latency, rounding, load_r2
     - uncontended latency; products and filter sums on exact rounding halves;
       a frame with slack admitted beside a 512-point frame end, whose load
       holds another frame's passes (see below)
   * - onebin
     - onebin, unload_r2; in release 1.5 also onebin_64, onebin_512,
       fourbin_64, ahead_128
     - the throughput configuration at one bin per point, no drop; a frame
       with slack checked against a 512-point frame in the first cycles of its
       unload (see below). Release 1.5 adds three cases of about 104,000
       cycles with ``trace_ready`` high in which every frame must arrive and
       no flag be set: R0 at 512 points with R1 and R2 at 64 at one bin per
       point (frames going ahead), the same with R2 at 512 (the two halves
       counted against the later of F and D), and the same with R1 and R2 at
       four bins per point (the detector backlog after R0's release); and R0
       and R2 at 64 points with R1 at 128, where 128-point frames wait for a
       64-point frame going ahead and resume
   * - sizes_a, sizes_b
     - sizes_a, contention_r0; sizes_b, contention_r1
     - sizes 64 to 512, overlaps 0 to 50%, every detector; frames with slack
       refused and waiting beside 512-point frames
   * - two_due
     - two_due, odd_start, boundary_r2
     - two 512-point frames due together; frames starting on an odd word; a
       frame with slack held back from the half that a 512-point frame needs
       (see below)
   * - reset_core
     - traffic, restart, reset_pulse
     - ``rst_n`` alone in traffic, the closed port, an access in the first
       cycle after it; a one-edge pulse
   * - reset_cfg
     - traffic, restart; in release 1.5 also grant_reset, slack_reset
     - ``cfg_rst_n`` alone with a frame in flight, register reset values, an
       access in the first cycle after it. Release 1.5 sweeps ``cfg_rst_n``
       across the grant of a frame at four bins per point with the average
       detector, at both ``cfg_clk`` phases and 2 to 4 ``cfg_clk`` cycles
       low, and across the grant of a frame that waited in its slack: each
       step sees either no frame or the frame whole with its run's settings
   * - backpressure
     - traffic, deadline, deadline_r2; in release 1.4 also steady_k1,
       steady_k2, steady_k4, heavy, level_r2, ceiling_r2, first_r2,
       finish_r2, window_r2
     - random and long trace stalls, dropped frames and their flags, frames
       with slack dropped at their deadline; the overflow flag of an R2 frame
       read back to back around the end of its slack, exact to one R2 sample.
       Release 1.4 adds the steady configuration (R0 at 512 points, R1 and R2
       at 64, 50% overlap) at one, two and four bins per point under one stall
       in four, a FIFO sink of 16 words that drains three words in four
       cycles, bursts of 64 stalls in 256 cycles at four phases
       and backpressure that starts after an R0 grant, none of which may drop
       an R0 frame but the last; a sink that raises ``trace_ready`` only with
       ``trace_valid``, whose stream must equal that with ``trace_ready``
       high; three stalls in four, where every drop must carry its flag;
       bursts of 32 stalls in 256 cycles, spaced over several windows;
       cases that pin the hold level at 3 and at 15; the first check of a
       new candidate and a finish that the candidate's own allowance
       decides; and the first window after a core reset (see below)
   * - tables
     - traffic
     - table access while the engine runs
   * - config_change
     - config_change, config_change_alt
     - settings changed with frames in flight
   * - overrun
     - overrun
     - samples closer than six cycles discarded and flagged

The case load_r2 checks the estimate's load term. R0 runs at 512 points, one
bin per point and no overlap, R1 at 512 points, four bins per point and 50%
overlap, and R2 at 128 points, one bin per point and no overlap, with phases
4, 256 and 96. Each R2 frame falls due 80 samples into the passes of an R0
frame, with half 1 free and an R1 frame end 160 samples ahead. At its check
T(1) = 936 cycles and R = 825 for the R0 frame, so D = 825 + 77 = 902 is 34
cycles inside T(1), F = 971 lies 35 cycles beyond it, and R1 is the only
resolution with a frame end before F + 320. The R2 frame is therefore
admitted at once, and its load of 64 pairs holds the R0 frame's passes: at
least 64 cycles less one drain of 8, and at most 77 plus the butterfly
pipeline of 8. The testbench requires each such R0 frame to send its first
word 56 to 85 cycles later after its due sample than the R0 frame before it,
which has no load in its passes. The engine gives 65 cycles for all four.

The case unload_r2 checks when the unload term of R enters the estimate. R0
runs at 512 points, four bins per point and no overlap, R1 at 128 points, four
bins per point and no overlap, and R2 at 512 points, four bins per point and
50% overlap, with phases 160, 132 and 0. The gap before R0 sample 8290 is 26
cycles instead of 6, which moves the later samples against the engine so that
R1 frame 15 falls due in the first cycle of the unload of R2 frame 0 in half
0, with half 1 free and an R0 frame end 26 R0 samples ahead (T(0) = 156). Its
first check reads R of the R2 half as it stands in the third cycle of that
unload. The value that follows the unload is taken at the end of that cycle,
so R is still counted down, D = 154, and D lies 2 cycles inside T(0). F = 277 +
154 = 431 lies beyond T(0), and R0 is the only resolution with a frame end
before F + 320, so the frame is admitted at once. With the unload value of 160,
D would exceed T(0) by 4 cycles, and as both fall by about a cycle per cycle
the frame would wait until the R2 half is free, about 150 cycles later. The
admitted frame waits only while the R2 unload takes port B, A = 154 cycles
against 85 for its own load and drain. The frame before it, R1 frame 14, finds
the engine idle, and the load of an R0 frame that falls due 162 cycles after
each holds the passes of both alike. The testbench requires R1 frame 15 to send
its first word 40 to 100 cycles later after its due sample than R1 frame 14.
The engine gives 61 cycles. A frame that waited for the R2 half would start
its load only once that half is free and would push the R0 frame's load back
by as much, about 130 cycles in all.

The case boundary_r2 checks the admission estimate where a 512-point frame
end falls inside another frame's unload. R0 runs at 512 points, one bin per
point and no overlap, R1 at 64 points, four bins per point and 50% overlap,
and R2 at 512 points, four bins per point and 50% overlap, with phases 286, 8
and 0. The R0 frame due at R0 sample 7965 takes half 1, because an R1 frame
still holds half 0, and the next R1 frame falls due while it transforms. The
first R2 frame ends at R0 sample 8191, and ``trace_ready`` is held low from
sample 8140 until eight samples after it, so the R0 frame still holds half 1
at that frame end. From the R1 frame's due time to the R2 frame end, the R0
frame's free time D exceeds T(2) by 11 cycles or more in every cycle, with
T(2) below F, so the R1 frame must wait and half 0 must be free for the R2
frame. Every frame arrives and no overflow flag is set. Once the stall ends,
the R0 frame's unload ends about 1,370 cycles before the next R0 frame falls
due.

The case level_r2 checks the hold level that a steady pattern gives. It has
the settings of load_r2 with the R1 phase at 276 (phases 4, 276 and 96), a gap
of 64 extra cycles before R0 sample 4170, and ``trace_ready`` low one cycle in
four from the start of the case. Every window then counts 15 or 16 stalls and
the longest run is one stall, so w = 3, lambda = 3, B = 1, and the R0 frame
carries S = 16 (3 x 4 + 1) = 208 cycles. A
level left by the segment before falls to 3 well before the first check,
because R0 frames 0 to 2 send 1,536 words, over 30 windows. Each R2 frame falls
due about 40 samples into the passes of an R0 frame, with half 1 free and an R1
frame end 180 samples ahead (T(1) = 1,056). F is about 1,212 and T(0) = 2,502,
so T(1) is the only frame end below F + 320, and the frame is admitted only if
D <= T(1).

At the check of R2 frame 0, R = 827 for R0 frame 3, so D = 827 + 208 + 77 =
1,112, 56 cycles beyond T(1). T(1) falls in steps of 24 cycles while D falls by
one each cycle, so D stays 37 to 62 cycles beyond T(1) through the passes and
the frame waits. It is admitted when the R0 unload starts and L(X) leaves D,
after the passes. The gap lets R0 frame 7 run 64 cycles further before the
check of R2 frame 1, so there R = 763, D = 1,048 lies 8 cycles inside T(1),
and the frame is admitted at once. Its load of 64 pairs then holds the passes
of R0 frame 7, as in load_r2.

Each step of lambda moves D by 64 cycles. At lambda = 2, R2 frame 0 would be
admitted at its first check, 8 cycles inside T(1). At lambda = 4, D would stay
37 to 62 cycles beyond T(1) through the passes of R0 frame 7, and R2 frame 1
would wait. A higher level only lengthens D and F, so one admission check can
show a level that is too high or one that is too low, not both, and the case
needs one check of each kind. The testbench requires R0 frame 3 to send its
first word within 8 cycles of the latency of R0 frame 2 after their due
samples, and R0 frame 7 to send it 56 to 85 cycles later than R0 frame 6. The
engine gives 0 and 65 cycles.

The segment of spaced bursts checks that the burst length holds a run over
the windows that follow it. It runs steady_k1 with ``trace_ready`` low for 32
cycles in every 256, the bursts starting at cycle 32 of the pattern, counted
from the first sample. The 224 cycles between two bursts offer up to 224
words, so a window with a burst of 32 stalls (n = 32, w = 8, b = 32) is
followed by three or four windows with no stall. B then falls from 32 to 29 or
28 before the next burst, so ceil(B/16) stays 2 and an R0 frame carries 32
cycles of burst term on top of lambda U / 8. At this phase a burst falls at
the end of an R0 unload, where it holds the last reads of the half for its
whole length. The testbench requires that no R0 frame is dropped and that the
overflow flags name exactly the resolutions with missing frames. The engine
drops no frame.

A burst length taken from the last window alone is 0 in the windows without a
stall, so an R0 frame granted there lacks the 32 cycles, and that design drops
one R0 frame in this segment.

The case ceiling_r2 checks the top of the level scale. It has the settings of
load_r2 with the R1 phase at 392 (phases 4, 392 and 96), a gap of 200 extra
cycles before R0 sample 4170, and ``trace_ready`` low two cycles in three from
the start of the case. Every window counts 42 or 43 stalls and the longest run
is two stalls, so w = 15, lambda = 15 and B = 2. The R0 frame carries S = 16
(15 x 512/128 + 1) = 976 cycles and the R2 frame S(X) = 16 (15 x 128/128 + 1) =
256. The first window raises the level at once, whatever the segment before
left. As in level_r2, each R2 frame falls due about 40 samples into the passes
of an R0 frame with half 1 free, and the R1 frame end is now 73 R1 samples
ahead (T(1) = 1,752).

At the check of R2 frame 0, R = 827 for R0 frame 3, so D = 827 + 976 + 77 =
1,880, 128 cycles beyond T(1), and D stays 109 to 134 cycles beyond T(1)
through the passes. F = 2,196 puts T(0) = 2,502 14 cycles below F + 320, so two
frame ends count and the frame would be refused on that alone. It waits until
the R0 unload has started. The gap lets R0 frame 7 run 200 cycles further
before the check of R2 frame 1, so there D = 1,680 lies 72 cycles inside T(1),
F = 1,996 leaves T(0) 186 cycles above F + 320, and the frame is admitted at
once. Its load of 64 pairs holds the passes of R0 frame 7.

At lambda = 11 the two allowances shrink to 720 and 192 cycles. D = 1,624 then
lies 128 cycles inside T(1) at the first check of R2 frame 0, and F = 1,876
leaves T(0) well above F + 320, so the frame is admitted at once and its load
holds the passes of R0 frame 3. The R2 frame then keeps half 1 until its unload
has followed that of R0 frame 3, and R1 frame 0, due at R0 sample 2439, finds
no free half and is dropped. The testbench requires R0 frame 3 to send its
first word within 8 cycles of the latency of R0 frame 2 after their due
samples, and R0 frame 7 to send it 56 to 85 cycles later than R0 frame 2. R0
frame 6 cannot serve as the reference, because the passes of R1 frame 1 hold
it. The engine gives 0 and 66 cycles.

The cases first_r2 and finish_r2 check the candidate's terms at its first
check. R0 runs at 512 points, one bin per point and no overlap, R1 at 512
points, four bins per point and 50% overlap, and R2 at 256 points, four bins
per point and no overlap, so L(X) = 154 cycles for the R2 frame and U(X) = 64.
The single R2 frame falls due at R2 sample 4191, about 92 samples into the
passes of R0 frame 7, with half 1 free. No other frame with slack waits before
it, so it is the first candidate of the case.

In first_r2 (phases 4, 286 and 96) ``trace_ready`` is low one cycle in four, so
lambda = 3, B = 1 and the R0 frame carries S = 208 cycles, as in level_r2. At
the first check R = 827, D = 827 + 208 + 154 = 1,189 lies 85 cycles beyond
T(1) = 1,104, F = 1,180 lies beyond T(1), and T(0) = 2,502 is above F + 320,
so the frame must wait; it is admitted once the R0 unload has started and
L(X) has left D. A D that still held the load of no candidate (39 cycles) would
lie about 30 cycles inside T(1) at that check and admit the frame at once, and
its load would hold the passes of R0 frame 7. The testbench requires R0 frame 7
to send its first word within 8 cycles of the latency of R0 frame 6 after
their due samples. The engine gives 0 cycles; the RTL of run r35 gives 131.

In finish_r2 (phases 4, 274 and 96) ``trace_ready`` is low one cycle in ten.
Every window counts 6 or 7 stalls and the longest run is one stall, so w = 1,
lambda = 1 and B = 1: the R0 frame carries S = 16 (1 x 512/128 + 1) = 80
cycles and the R2 frame S(X) = 16 (1 x 128/128 + 1) = 32. At the first check
F = 1,030 lies 2 cycles before T(1) = 1,032 and T(0) = 2,502, so no frame end
falls before F and the frame is admitted at once, although D = 1,061 lies 29
cycles beyond T(1). Its load then holds the passes of R0 frame 7. With S(X)
32 cycles longer, F would pass T(1), D would decide, and the frame would wait
for the R0 unload. The testbench requires R0 frame 7 to send its first word
116 to 146 cycles later than R0 frame 6 after their due samples. The engine
gives 130 cycles.

The case window_r2 checks where the windows lie after a core reset, which the
testbench applies just before the case. It has the settings of load_r2 with the
phases 1028, 336 and 96, so R0 frame 0 falls due at sample 1539 and R2 frame 0
at sample 2143, in the passes of R0 frame 1. ``trace_ready`` is high for the
first 23 offered cycles, low for the next 41 and high from then on. The first
window therefore closes on the 41st stall with n = 41 and a run of 41, and
lambda = 15 and B = 41. The other 489 words of R0 frame 0 close seven more
windows without a stall, and no other word is offered before the check, so
lambda = 8 and B = 34 there. R0 frame 1 carries S = 16 (8 x 512/128 + 3) =
560 cycles, and the R1 frame end is 59 R1 samples ahead (T(1) = 1,416). At the
first check R = 827, D = 827 + 560 + 77 = 1,464 lies 48 cycles beyond T(1), and
D stays 29 to 54 cycles beyond it through the passes. F = 1,700 and T(0) =
2,502, so the frame waits until the R0 unload has started.

Windows counted from one offered cycle earlier would close the first one on the
40th stall, with n = 40 and w = 14. The last stall would fall into the second
window and continue the run there, so B would reach 41 one window later. At the
check lambda = 7 and B = 35, S = 16 (7 x 512/128 + 3) = 496, and D = 1,400
lies 16 cycles inside T(1), so the frame is admitted at once and its load holds the
passes of R0 frame 1. The testbench requires exactly 41 stalls in the case and
R0 frame 1 to send its first word within 8 cycles of the latency of R0 frame 0
after their due samples. The engine gives 0 cycles.

The mutant draw of release 1.4 left one mutant in the new logic without a
case: general mutant 21 holds bit 1 of the candidate's ceil(B/16) at 1, so
the candidate's finish F is 32 cycles late whenever that bit is 0 (B up to 16,
or 49 to 80). It changes a decision only where T(r) of a 512-point resolution
lies in [F, F + 32), or a second one in [F + 320, F + 352), while the other
half is not free in time. Of about 3,400 variants of the level cases searched
for it (run r35), 86 reached such a check, and in each the mutant granted the
same frame in the same cycle or one cycle later: with D read short at the
first check (finding A8 of the design review), the other half looked free in
time to the mutant as well. With the free time read whole, finish_r2 is such a
case, and the draw of release 1.4.1 (the same mutant 21) is caught by the
backpressure run (run r36).

The fifth voided cycle after a grant (section Backpressure in the estimate)
has no case. A scratch search of 3,360 variants of the first_r2 and level_r2
settings under one stall in ten, one in four and two in three found no run in
which a build that voids four cycles differs from the design (run r36), so
that term rests on the reasoning of that section alone.

Mutant proof
~~~~~~~~~~~~

The sign-off's mutant check sets a mutant aside when its proof shows that the
mutant changes no output, and that proof leaves general mutants 11 and 12
undecided.
Mutant 11 inverts bit 6 of the pass sequencer's counter when the last
butterfly of the last pass issues, so the idle sequencer holds another
counter. The project's own proof (``make mutant-proof``, an own check of
``make signoff``) shows that it changes no port. It splits the design at the
count of cycles left in the passes, which the transform engine gives the
scheduler alone:

* the engine with the mutant gives the same outputs as the engine without it,
  from the same inputs, except that count after a cycle in which the
  sequencer was idle, and except SRAM pins in a cycle in which their enable
  is low (write data: in which no write is made);
* two schedulers whose counts differ only after a cycle in which the
  sequencer was idle give the same outputs, given that a half in its passes
  means an active sequencer.

All else in ``spe`` is the same in both designs, so by induction over the
cycles both drive the same ports and make the same SRAM accesses. Each claim
is proved by property-directed reachability from a start of zeros, with every
register pair of the two copies compared as well (apart from the counter and
the pipeline registers that carry the sequencer's fields whether or not their
stage is valid). The clock gates are modelled as the clock enables of the
registers behind them, and the products of the complex multipliers are cut
out as functions that give equal products for equal operands in both copies.
The same run must refute two wrong claims: the scheduler's estimate of the
passes equal in every cycle, and the engines equal with their products not
assumed equal.

General mutant 12 feeds the decimator's clock gate the inverted clock. The
gate's latch then opens while the clock is high, and the registers behind it
load on the falling edge, half a cycle before the rising edge at which they
load without the mutant, from values that do not change within the cycle. No
zero-delay simulation of the ports can see this, and the sign-off's proof
models the gate as a cut point, so it finds a difference at the gate's clock
pin and no more. The own proof covers it in four parts:

* the decimator with the mutant against the decimator without it, in a model
  with both clock edges, in which one step is half a cycle. The inputs
  ``reset``, ``scan_en``, ``running`` and ``closing`` change only with a
  rising edge; ``in_valid`` and ``in_data`` may change in every half cycle.
  Then ``overrun``, ``sample_valid`` and every register that loads on the
  rising edge in both designs are equal at all times; after each rising edge
  every register pair is equal; and before each rising edge each part of the
  sample words is equal unless that edge loads the part (L0: a sample is
  accepted; L1 and L2: the R1 or R2 filter result is written);
* in the decimator without the mutant, ``sample_valid`` of a part is never
  high in a cycle whose edge loads that part;
* two overlap buffers whose sample words differ only in cycles without a
  valid sample give the same outputs, SRAM pins whose enable is low aside,
  for each of the three resolutions;
* the structure of ``spe``: the sample words reach only the overlap buffers,
  part R buffer R together with bit R of ``sample_valid``, and the four held
  inputs of the decimator come only from registers outside it that load on
  the rising edge of ``clk``, from constants and from the port ``scan_en``,
  which the function mode holds at 0.

Before each rising edge, where the overlap buffers and every other register
take them, the decimator's outputs with the mutant therefore equal those
without it wherever they are read, and in the high half of each cycle they
are equal outright; the rest of ``spe`` is the same in both designs. The
first part is proved by k-induction (no failure in 24 half cycles from the
start, and the inductive step over three half cycles), with the coefficient
products cut out as functions: equal operands give equal products in both
copies and in consecutive half cycles of one copy, and a zero operand gives
zero. The others are proved by property-directed reachability, and the
structure is read from the elaborated design. All models start from zeros.
The same run must refute the sample words compared before every rising edge,
a load of part 0 in the cycle before its valid, and buffer 0 with words that
are equal only in bits 0 to 30 while valid, and the structure check must
fail on buffer R given part R+1 and on held inputs allowed from no register.

