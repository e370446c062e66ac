Manaus-EC specification
=======================

Manaus-EC removes the node's own downstream echo and up to two narrowband
ingress tones from the upstream receive stream of a DOCSIS 4.0 full-duplex
node. It takes two real 12-bit receive samples per clock at 1.024 GHz
(2.048 GS/s) and returns a 14-bit residual pair every clock, with no
backpressure. An echo canceller subtracts an FIR estimate formed from the
bulk-delayed downstream reference, and two notches subtract re-modulated
tones from their own NCOs. Both cancellers adapt from the same residual. A
context store keeps the adaptive state of 64 transmission groups and swaps it
at every upstream frame boundary. The block is hardened as one flat ASAP7
macro, and the node SoC places four of them, one per RF leg.

This document is the specification that the reference model, the RTL and the
testbench are written from. The ports and registers are in the interface
guide (Manaus-EC interface guide). Every number that verification needs is
given here once.

Conventions
-----------

All arithmetic is two's complement. ``rnd(v, s)`` is ``v / 2**s`` rounded to
the nearest integer, ties to even. ``sat_w(v)`` clamps ``v`` to the range of a
``w``-bit signed number. ``v >>> s`` is an arithmetic right shift (floor).

A value *presented in cycle c* is sampled by the rising ``clk`` edge that ends
cycle ``c``. A register loaded at that edge shows its new value from cycle
``c+1``. A *pair* is the two samples presented together on a bus. Sample 0 of
a pair is the earlier one and sits in the low bits.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Memory
     - Function
   * - Bulk delay
     - ``u_delay``
     - one ``fakeregfile_128x64``
     - Circular buffer of reference pairs
   * - Echo FIR and LMS
     - ``u_echo``
     - none
     - ``2*TAPS_PER_PHASE`` taps over both phases, sign-error LMS
   * - Ingress notch
     - ``u_notch0``, ``u_notch1``
     - none
     - NCO, sine and cosine, re-modulation
   * - Capture and least squares
     - ``u_rls``
     - two ``fakeram_256x64``
     - Ping-pong capture of the residual, block least-squares engine
   * - Context store
     - ``u_context``
     - two ``fakeram7_64x256``
     - Group rows, switch sequencer, freeze and load enables, port arbiter
   * - Residual
     - ``u_residual``
     - none
     - Subtraction, saturation, output registers
   * - APB registers
     - ``u_apb``
     - none
     - APB slave in ``pclk``, command handshake to ``clk``

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
module of the project's own (``ram_delay``, ``ram_capture``, ``ram_context``,
``clock_gate``, ``synchronizer``).

Reset and sample counting
-------------------------

``rst_n`` enters a two-flop synchronizer in ``clk``, and the synchronized
reset drives synchronous resets. If ``rst_n`` is presented low in cycle ``c``,
every core register takes its reset value at the end of cycle ``c+2``. If
``rst_n`` is first presented high again in cycle ``h``, the core runs
normally from the edge that ends cycle ``h+2``. Cycle ``c0 = h+2`` is the
*first core cycle*, and the pair presented in it is receive pair 0.
``rst_n`` must be held low for at least three ``pclk`` periods.

The *pair count* of the receive pair presented in cycle ``c >= c0`` is
``n(c) = (c - c0) mod 2**19``. It advances every cycle, whatever ``rx_valid``
says. Receive pairs presented before ``c0`` are not accepted.

A reset of ``clk`` alone clears every core register: configuration, live
state, the written flags, counters, captures and the engine. It does not touch
the contents of the macros. A reset of ``pclk`` alone clears the APB unit
only, and the core carries on with its configuration and state.

Residual path
-------------

For the receive pair presented in cycle ``c``, with samples ``x_s`` (``s`` =
0, 1), the block forms

``sum_s = 4*x_s - e_s - g0_s - g1_s``

where ``e_s`` is the echo estimate and ``g0_s``, ``g1_s`` the two notch
estimates, all in quarter-LSB units of the receive sample. ``sum_s`` fits 20
bits. The residual is ``sat_14(sum_s)`` in the same units.

The residual of the pair presented in cycle ``c`` is driven on ``res_data``
in cycle ``c+7`` (latency 7, against the limit of 8). ``res_valid`` in cycle
``c+7`` equals ``rx_valid`` of that pair. When ``res_valid`` is 0,
``res_data`` is 0. Both are 0 while the core is in reset and until the
residual of receive pair 0 arrives.

Inside the block, the receive pair is registered at the pins, carried by three
repeater stages and subtracted in cycle ``c+4``. The subtraction result is
registered (cycle ``c+5``), saturated and zeroed when invalid (``c+6``) and
registered again at the residual pins (``c+7``). Beside the saturation stage,
the residual unit registers one clip flag for each sample from the registered
subtraction result and its valid bit (``c+6``), and the saturation count adds
the flags at the end of that cycle. The count held in cycle ``c+7`` therefore
includes the pair that ``res_data`` carries in that cycle. No path grows by
more than a 16-bit saturating add.

The sign of ``sum_s`` (+1, 0 or -1) drives the LMS update, and ``sat_16(sum_s)``
is what the capture records.

Saturation count
----------------

``SATURATED`` counts the residual samples that are clipped to 14 bits.
Sample ``s`` of a pair counts if the pair is valid and ``sat_16(sum_s)`` lies
outside -8192 to 8191, that is, if its residual is clipped to 0x1FFF or
0x2000. A residual of exactly 8191 or -8192 is not counted. A clock thus adds
0, 1 or 2 to the count, which is 16 bits wide and holds at 0xFFFF.

A write to ``SATURATED`` clears the count, whatever the data. The clear wins
over a count in the same cycle, so a clear that executes in cycle ``X`` loses
the samples of the pair presented in cycle ``X-6``, and the pair presented in
``X-5`` is the first one counted after it. ``rst_n`` clears the count, and
``presetn`` alone leaves it as it is.

Reads and writes of ``SATURATED`` are core commands like those of the other
core registers (APB commands in the core, below), so the count is read and
cleared in ``clk`` and crosses no clock domain of its own. The APB unit
decodes address 0x058 as core register code 12 and pulses the clear to the
residual unit as it does for ``DROPPED``.

Bulk delay and echo estimate
----------------------------

Let ``d[2m+s]`` be reference sample ``s`` of the pair presented in cycle
``m``, and take ``d`` as zero for every pair presented before ``c0``. The
bulk delay ``D`` (``DELAY`` register, 0 to 127) is read by the delay unit in
every cycle. The delayed reference for the receive pair presented in cycle
``c`` is

``u[2c+s] = d[2*(c - 7 - D(c-6)) + s]``

where ``D(t)`` is the register value held in cycle ``t``. The echo path thus
adds a fixed offset of 7 cycles to the programmed delay. The buffer holds one
pair per 64-bit entry (bits 23:0, the rest written as zero). At ``D = 0`` the
read and the write of the register file meet at one address in one cycle; the
read data then comes from a bypass register that holds the write data,
because the macro does not define that read.

The echo FIR has ``N = 2*TAPS_PER_PHASE`` taps. Tap ``j`` holds a 22-bit
accumulator ``acc_j``, and its coefficient is ``h_j = acc_j >>> 8`` (14 bits,
eight guard bits). For output sample ``k = 2c+s``,

``e_s = sum over j of rnd(h_j * u[k-j], 11)``

``e_s`` fits 19 bits. The estimate subtracted in cycle ``c+4`` uses the taps
as held in cycle ``c-2``.

Sign-error LMS
--------------

The update from the receive pair presented in cycle ``c`` lands at the end of
cycle ``t = c+7``. For each tap,

``delta_j = sgn(sum_0)*u[2c-j] + sgn(sum_1)*u[2c+1-j]``

``acc_j <= sat_22(acc_j + (delta_j >>> MU))``

where ``MU`` is ``LMS_CTRL.mu_shift`` held in cycle ``t``. The update lands
only if all of these hold:

* the pair was valid (``rx_valid``),
* ``LMS_CTRL.enable`` is 1 in cycle ``t``,
* a group is live in cycle ``t``,
* the pair count of the pair, counted from receive pair 0 without wrapping,
  is at least 160, so that the bulk delay has been filled at any setting,
* *freeze* is not asserted in cycle ``t``.

Freeze is asserted in cycle ``t`` if some accepted strobe presented in cycle
``s`` has ``s+3 <= t <= s+12``. This discards the updates of the last four
pairs before the strobe, which would land after the load, and of pairs 0 to 5
of the new frame, which were made with mixed state. The first update made
with the incoming state alone is that of pair 6. A software write to a tap
in the same cycle as an update wins over the update.

Ingress notches
---------------

Each notch ``k`` (0, 1) has a 20-bit frequency word ``f``, an enable ``en``,
and a 14-bit amplitude pair ``aI``, ``aQ`` in quarter-LSB units. The
amplitude that cancels a tone is the tone's amplitude times 2048/2047, since
the table peaks at 2047. For receive sample ``s`` of the pair presented in
cycle ``c``, with ``n = n(c)``,

``q = 2*n + s``, ``phi = (f*q) mod 2**20``, ``m = ((phi + 512) >> 10) mod 1024``

``g_s = rnd(aI*COS[m], 11) + rnd(aQ*SIN[m], 11)`` if ``en`` is 1, else 0.

``g_s`` fits 16 bits. The estimate subtracted in cycle ``c+4`` uses ``f`` as
held in cycle ``c-2`` and ``en``, ``aI`` and ``aQ`` as held in cycle ``c+1``.
The phase is a product of the frequency word and the free-running pair count,
not an accumulator, so a stored amplitude stays valid across the frames of
other groups, and the engine can regenerate the phase of any captured sample.
The table index is the phase rounded to ten bits, not truncated, so that the
table has no mean phase lag. A truncated index would lag by half a step on
average and bias every acquired amplitude by about ``A*pi/1024``, some 24
quarter-LSB for a full-scale tone.

The sine and cosine tables have 12-bit signed entries built from one
quarter-wave table ``Q[i] = round_half_even(2047*sin(2*pi*i/1024))``, ``i`` =
0 to 256. For ``m = 256*p + i`` (``i`` = 0 to 255):

.. list-table::
   :header-rows: 1

   * - Quadrant ``p``
     - ``SIN[m]``
   * - 0
     - ``Q[i]``
   * - 1
     - ``Q[256-i]``
   * - 2
     - ``-Q[i]``
   * - 3
     - ``-Q[256-i]``

and ``COS[m] = SIN[(m + 256) mod 1024]``. The generated package
``sine_table_pkg`` holds ``Q``; its generator is ``model/gen_sine_table.py``.

State-path depths
-----------------

A state register reaches the subtraction through the register stages below.
The context switch is timed from them.

.. list-table::
   :header-rows: 1

   * - State
     - Stages to the subtraction
     - Stages
   * - Tap accumulators
     - 6
     - multiplier (2), adder tree (2), repeater, estimate register
   * - Notch frequency word
     - 6
     - phase product (2), sine and cosine table, re-modulator (2),
       estimate register
   * - Notch amplitude and enable
     - 3
     - re-modulator (2), estimate register

Live state and the context row
------------------------------

The live state is one 512-bit vector, laid out exactly as a context row. A
row is one 512-bit word across both macros at one address: bits 255:0 in
context A and bits 511:256 in context B. The layout is fixed for every
``TAPS_PER_PHASE``, and is budgeted at 6.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``22j+21 : 22j``, ``j`` = 0 to 11
     - ``acc_j``, tap accumulator (14-bit coefficient and 8 guard bits).
       Taps at and above ``N`` do not exist; they are written as zero and
       read as zero.
   * - ``b+19 : b``
     - notch frequency word ``f``
   * - ``b+33 : b+20``
     - ``aI``
   * - ``b+47 : b+34``
     - ``aQ``
   * - ``b+72 : b+48``
     - ``R11`` (25 bits)
   * - ``b+97 : b+73``
     - ``R12`` (25 bits)
   * - ``b+122 : b+98``
     - ``R22`` (25 bits)
   * - ``510``, ``511``
     - ``en`` of notch 0, notch 1

with ``b = 264`` for notch 0 and ``b = 387`` for notch 1. Twelve taps take
264 bits, the notches 246 and the enables 2, so the row is full at six taps
per phase. Tap 11 crosses from context A into context B.

Eight guard bits follow from the LMS step. With ``mu_shift`` at its reset
value of 8 and a reference sample of typical size (about 2**9), one update
moves an accumulator by about 2 LSB, a quarter of one coefficient LSB, so the
coefficient's own jitter stays below one LSB. Fewer guard bits would move the
coefficient itself on every update.

The reset value of every field is zero. A 64-bit *written flag* marks the rows
that hold data. ``rst_n`` clears it, and a save or any row write sets the
row's flag. A row whose flag is clear reads as all zeros wherever it is used
(a load or a read-modify-write), whatever the macro holds.

Context switch
--------------

``frame_strobe`` presented in cycle ``s`` with ``frame_group = G`` starts a
switch into group ``G`` if the sequencer is idle in cycle ``s+1``. The
sequencer is busy in cycles ``s+1``, ``s+2`` and ``s+3`` of an accepted
strobe. A strobe that finds it busy (one presented one or two cycles after an
accepted strobe) is dropped, ``DROPPED`` counts it, and the switch in progress
completes. A strobe presented three or more cycles after an accepted strobe is
accepted.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - ``s``
     - Strobe and group presented, registered at the pins.
   * - ``s+1``
     - The sequencer sees the strobe. No new row access starts.
   * - ``s+2``
     - Both context macros read row ``G``.
   * - ``s+3``
     - Load: the live state takes row ``G`` (zeros if unwritten). On the same
       edge both macros write the outgoing group's row with the live state
       held in cycle ``s+3``, and its written flag is set.
   * - ``s+4``
     - ``G`` is live.
   * - ``s+10``
     - Receive pair 6 is subtracted with estimates made from the incoming
       state alone.

If ``G`` is already live, nothing is read, loaded or saved, and the live
state carries on. The first switch after ``rst_n`` has no outgoing group and
saves nothing. Each accepted strobe starts a frame: the pair presented in
cycle ``s`` is pair 0 of the frame, and freeze and capture count from it.
Before the first accepted strobe no group is live, the live state holds its
reset values, and the residual is ``sat_14(4*x)``.

The load drives every live state flop, and freeze every tap accumulator, in
one cycle. Both come from registers replicated near their loads, each driving
at most about 150 flops, with no multicycle exception. The save path from the
live state to the macro write data and the load path from the macro read data
to the live state are single-cycle paths.

Port arbiter and row access
---------------------------

Each context macro has one port and no write mask, and both always work
together at one address. The users are the switch (reads in ``s+2``, writes
in ``s+3``), the least-squares write-back and software. A partial row write
is a read-modify-write: the row is read in cycle ``X`` and written in cycle
``X+1`` with the read data (zeros if unwritten) merged with the new fields.
A read-modify-write or a row read may start in cycle ``X`` only if the
sequencer is idle in ``X`` and no read-modify-write is in its write cycle in
``X``; the write-back starts first if both want the same cycle. A
read-modify-write that has started always completes, and if a strobe is
presented in ``X`` its write in ``X+1`` lands before the switch reads in
``X+2``. No macro ever sees two requests in one cycle.

A write to the live group's state does not use the port. It lands at the end
of the cycle in which it executes, and may execute in any cycle in which the
sequencer is idle.

Capture
-------

For the frame of an accepted strobe presented in cycle ``s``, with live group
``G``, the capture decision is taken in cycle ``D = s+7``. A capture starts if,
in cycle ``D``, ``RLS_CTRL.enable`` is 1, at least one notch of the live
state has ``en`` = 1, receive pair 6 of the frame was valid, and no further
strobe was accepted in cycles ``s+3`` to ``s+6``. It then needs a free buffer.
If neither capture buffer is free in cycle ``D``, the capture is skipped and
``SKIPPED`` counts it. The group keeps its amplitude.

A started capture records receive pairs 6, 7 and so on of the frame, and
closes after the last pair ``p_l`` that is still valid, is presented before
the next accepted strobe, and fits the buffer (512 pairs, 1,024 samples).
Its tag holds the group, the pair count ``n0`` of pair 6, the sample count
``M`` (twice the number of pairs), and for each notch a valid bit (``en`` in
cycle ``D``), the frequency word and the amplitude ``aI_cap``, ``aQ_cap``
held in cycle ``D``. That amplitude is the one that every captured residual
was made with.

Buffer word ``w`` holds captured pairs ``2w`` and ``2w+1``, each sample as
``sat_16(sum)``: bits 15:0 and 31:16 hold pair ``2w``, bits 47:32 and 63:48
pair ``2w+1``. The capture never writes a buffer that the engine holds.

Least-squares engine
--------------------

The closed buffer becomes available in cycle ``Z = p_l + 8``. The engine
takes the oldest available buffer in the first cycle ``T >= Z`` in which it
holds no result, and its result is pending from cycle ``P = T + 640``. The
engine's own work fits in that time for a full buffer and both notches, and
the result waits for ``P`` so that its timing does not depend on the burst.

For each notch ``k`` with its valid bit set, over captured samples ``i`` = 0
to ``M-1``, with ``y_i`` the captured sample, ``n = (n0 + (i >> 1)) mod
2**19``, ``q = 2*n + (i & 1)``, ``phi = (f*q) mod 2**20``, ``m = ((phi + 512) >> 10) mod 1024``,
``C = COS[m]``, ``S = SIN[m]``:

``Rb11 = sum rnd(C*C, 14)``, ``Rb12 = sum rnd(C*S, 14)``,
``Rb22 = sum rnd(S*S, 14)``, ``rb1 = sum rnd(C*y_i, 3)``,
``rb2 = sum rnd(S*y_i, 3)``

The result is applied in its write-back cycle ``W`` (below) to the group's
state as it is in cycle ``W`` (the live state if ``G`` is live, else the row
read in ``W``): ``R11``, ``R12``, ``R22`` and ``a = (aI, aQ)`` of notch ``k``
become

* ``R' = sat_25(R - (R >>> L) + Rb)`` for each of the three entries, where
  ``L = RLS_CTRL.lambda_shift`` in cycle ``T`` (forgetting factor
  ``1 - 2**-L``);
* ``dI = aI - aI_cap``, ``dQ = aQ - aQ_cap``;
* ``v1 = rb1 - (Rb11*dI + Rb12*dQ)``, ``v2 = rb2 - (Rb12*dI + Rb22*dQ)``;
* ``det = R'11*R'22 - R'12*R'12``;
* if ``det <= 0``, ``a`` is unchanged; otherwise
  ``aI' = sat_14(aI + div(R'22*v1 - R'12*v2, det))`` and
  ``aQ' = sat_14(aQ + div(R'11*v2 - R'12*v1, det))``, where ``div`` is the
  exact quotient rounded to the nearest integer, ties to even.

This is recursive least squares in block form. ``Rb`` and ``rb`` are the
burst's correlation matrix and cross-correlation, and the correction
``Rb*(a - a_cap)`` removes the part of the error that an amplitude applied
after the capture has already corrected. A steady tone therefore settles
instead of ringing, also when a group has consecutive frames.

The engine needs the group's ``R`` and ``a`` before ``W``. Only software
writes (which discard the result, below) and this engine's own earlier
results change them, so the engine takes them from the live state at the
capture decision, or from its own last result for the group if that was
applied after the decision, and the result equals the definition above.

Write-back
----------

The write-back cycle ``W`` is the first cycle ``>= P`` in which the sequencer
is idle and either

* ``G`` is live and its amplitude may change: with ``s`` the last accepted
  strobe, ``W - s`` is 4 or 5, or ``W - s >= 7`` and either no capture started
  in ``s+7`` or ``W >= p_l + 2`` of that capture; the result lands in the live
  state at the end of ``W``; or
* ``G`` is not live and a read-modify-write may start in ``W``; the row is
  read in ``W`` and written in ``W+1``, and its written flag is set.

A live amplitude therefore never changes inside a capture. The buffer is
released, and the engine free, from cycle ``W+1``. ``RESULTS`` counts each
notch result applied.

A software write that changes notch ``k`` of group ``G`` (a ``NOTCH_CTRL``
write, or a ``ROW_DATA`` write of a word that holds any bit of that notch's
fields or enable) in a cycle from ``D`` to ``W`` of a burst of ``G`` discards
that notch's result. ``RESULTS`` counts one discard for each burst of ``G``
in flight whose result for that notch is still valid, and nothing otherwise.
One write that meets two bursts of the group counts two, and a notch with no
valid result in flight (``en`` 0 at ``D``, or already discarded) counts
nothing. If no notch result remains valid at ``P``, the buffer is released
from ``P+1`` and nothing is written. A result whose last valid notch is
discarded by a write executed in cycle ``X >= P`` is dropped, nothing is
written, and its buffer is free from ``X+1``.

Minimum frame length
--------------------

With frames of ``L >= 518`` cycles a full capture closes at pair 517, the
buffer is available at ``s+525`` and the result is pending at ``s+1165``.
The engine is free for the next frame's buffer if ``L >= 641``, and the first
buffer is free again for the capture decision two frames on if ``L >= 580``.
Every burst is therefore acquired when every frame is at least 700 cycles
long, which leaves room for port waits. Shorter frames give shorter bursts,
and the engine falls behind by ``641 - L`` cycles a frame until a capture is
skipped.

APB commands in the core
------------------------

An APB access to a core register is handed to the core through a toggle
handshake with two-flop synchronizers, and is executed there as a command.
A core access starts at the first ``pclk`` edge of its access phase, or at
the first edge after it at which no earlier command is outstanding (see the
handshake below). For the access started at ``pclk`` edge ``Q``, the command
*arrives* in the cycle that ends at the third ``clk`` rising edge after
``Q``. Configuration and status registers execute in the
arrival cycle: a write lands at its end, and a read returns the value held in
it. A counter cleared in the same cycle that it would count is cleared.

A state command (``NOTCH_CTRL``, or ``ROW_DATA`` read or write) for group
``G`` executes in the first cycle ``X >=`` arrival in which the sequencer is
idle and, if ``G`` is not live in ``X``, a read-modify-write or row read may
start and the write-back does not start. A write to a live group lands in the
live state at the end of ``X``. A write to another group is a
read-modify-write read in ``X`` and written in ``X+1``. A read returns the
live state held in ``X`` if ``G`` is live, else the row read in ``X`` (zero if
unwritten). If the write-back lands in the live state in the same cycle as a
software write, the software write wins on the fields that it writes.

A ``NOTCH_CTRL`` write sets ``f`` and ``en`` of the notch and clears its
``aI``, ``aQ``, ``R11``, ``R12`` and ``R22``. A ``ROW_DATA`` write sets one
32-bit word of the state vector as it stands.

The handshake and lone resets
-----------------------------

The APB side toggles a request (``apb_request``), and the core acknowledges
it by copying the request into its acknowledge (``core_ack``). Each toggle
crosses through a two-flop synchronizer, and the command and read data are
held while they are used on the other side. ``rst_n`` is also synchronized
into ``pclk``, and ``presetn`` reaches the core only through the handshake.

A lone reset of either side leaves both toggles alone, so no side sees a
false request or acknowledge when the other leaves reset:

* In its reset the core absorbs a request without running it. It copies the
  toggle and marks the acknowledge as an error (``core_error``). The APB side
  ends an outstanding core access with ``pslverr`` when it sees the core reset
  or that mark, and answers every access to a core register with ``pslverr``
  while it sees the core in reset.
* A lone ``presetn`` clears the APB unit but not its toggle. The command of a
  transfer that it cuts off runs once or not at all, and the next core access
  waits until that command has been acknowledged, so that every core access
  completes on its own acknowledge. ``pready``, ``pslverr`` and ``prdata`` are
  gated by ``presetn`` itself and are low as soon as it is low.
* A core access waits only while the master holds its transfer. An access
  phase that ends without ``pready`` ends the wait without an answer, because
  only a reset of the master drops a transfer, also in a ``presetn`` pulse
  that no ``pclk`` edge samples. The toggle stays outstanding, so the cut-off
  command is handled as after a lone ``presetn``.

The toggle is cleared only while both sides are in reset, to give it a known
value at power-up. The APB side first raises ``apb_init``, which reaches the
core through its own synchronizer and makes the core absorb requests, and
clears the toggle one ``pclk`` period later. A core access starts only after
``apb_init`` has been low for a ``pclk`` edge. The core must therefore see
each change of ``apb_init`` within one ``pclk`` period, which holds for any
``pclk`` period of at least four ``clk`` periods (10 ns against 0.98 or 0.89
ns here).

The APB unit's reset synchronizer (``u_apb_reset_sync``) has two plain flops
on the scan chains. ``presetn`` enters reset through logic: the
synchronizer's output is gated by ``presetn``, so the unit is in reset from
the moment ``presetn`` falls and no core access starts at an edge that
samples it low, and an edge that samples it low also clears the second
stage. The unit leaves reset on the second ``pclk`` edge that samples
``presetn`` high. A pulse that no ``pclk`` edge samples changes no flop.
The core ignores ``rx``, ``ref`` and ``frame`` inputs while in reset.

Receive gaps
------------

The pair count, the NCO phase and the bulk delay advance every clock. An
invalid pair gives no LMS update and a zero, invalid residual, and the first
invalid pair closes an open capture with the sample count it has reached.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 976.5625 ps, or 887.784 ps in the fast grade
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

``clk`` and ``pclk`` are asynchronous. Scan is full, with eight chains:
chains 0 to 6 hold ``clk`` flops and chain 7 ``pclk`` flops. Clock gates use
the kit's ICG cell behind ``clock_gate``, with ``scan_en`` on the test
enable of every gate in front of flops. With ``test_mode`` high every
macro's chip enable is held low.

Speed grades
~~~~~~~~~~~~

From release 3.0 one layout serves two speed grades. The specification's
grade runs ``clk`` at 1.024 GHz (976.5625 ps), five times the DOCSIS
204.8 MHz base rate. The fast grade runs it at 1.1264 GHz (887.784 ps), 5.5
times the base rate. Function, cycle behaviour, ports and registers are the
same in both, so every figure in cycles or samples holds for both grades,
and a figure in time scales with the period. ``pclk`` and the shift clock
stay at 100 MHz.

The node chooses a grade from the echo delay that it must cover. The bulk
delay and the capture are counted in clocks and samples, so the fast grade
reaches a shorter delay in time:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Cycles or samples
     - 1.024 GHz grade
     - 1.1264 GHz grade
   * - Sample rate
     - 2 samples per clock
     - 2.048 GS/s
     - 2.2528 GS/s
   * - Programmable bulk delay ``D``
     - 0 to 127 clocks
     - 0 to 124.0 ns
     - 0 to 112.7 ns
   * - Fixed offset of the echo path
     - 7 clocks
     - 6.8 ns
     - 6.2 ns
   * - Reference delay of tap 0 (offset and ``D``)
     - 7 to 134 clocks
     - 6.8 to 130.9 ns
     - 6.2 to 119.0 ns
   * - Span of the echo FIR (``2*TAPS_PER_PHASE`` taps, 3 planned)
     - 6 samples
     - 2.9 ns
     - 2.7 ns
   * - Capture buffer
     - 1,024 samples
     - 500.0 ns
     - 454.5 ns
   * - Residual latency
     - 7 clocks
     - 6.8 ns
     - 6.2 ns
   * - Context switch
     - 6 clocks
     - 5.9 ns
     - 5.3 ns

For example, an echo 120 ns behind the reference at the block's pins needs
about 116 clocks of bulk delay at 1.024 GHz and about 128 at 1.1264 GHz,
beyond the largest ``D`` of 127. That echo can only be cancelled at the
specification's grade.

From release 2.0 the clock of each single-port SRAM (the two context macros
and the two capture buffers) passes through a ``clock_gate`` of its own in
the macro's wrapper. Its enable is the macro's chip enable (the wrapper's
enable with ``test_mode`` low) and its test enable is tied low, so a macro
sees a clock edge only in a cycle in which it is enabled, and none in test
mode. The register file's clock is not gated. The reason is given in
section "Release 2.0", below.

Acquisition bound
-----------------

For a steady tone with no other signal in a group's frames, and a frequency
word from 1,024 to ``2**19 - 1024`` (so that a full burst spans at least one
period and the tone stays clear of zero and half the sample rate), each
amplitude component lies within 4 quarter-LSB units of the amplitude that
cancels the tone (the tone's amplitude times 2048/2047, since the table peaks
at 2047) after the first acquisition. It stays within that bound, without
changing sign, over every later burst, at the reset ``lambda_shift`` of 3.

Once ``R`` has settled, a burst corrects about ``2**-L`` of the remaining
error, so an error below about ``2**(L-1)`` quarter-LSB is no longer
corrected. This is the resolution of the stored amplitude, not a fault.

Reference model and testbench
-----------------------------

The reference model is written from this specification. It keeps its state
in variables that each clock process updates with blocking assignments, in
the order in which the rules above apply in a cycle. Only values that cross
between the processes use nonblocking assignments.

The testbench's own check runs the bench on a stand-in design: the reference
model behind the design's ports, with one fault chosen when the simulation
starts. The faults are a residual one cycle late, one residual bit flipped
once, no ``pslverr`` for an access to the unmapped address 0x05C, and
``SKIPPED`` read one too high. Each fault shows one kind of the bench's
checks failing.

Floorplan
---------

The outline is derived from the synthesis of the frozen RTL at
``TAPS_PER_PHASE`` = 3: 8,997 um2 of standard cells with every flop counted as
a scan flop, 4,798 um2 of macros (two 33.25 x 46.8 um context macros, two
16.72 x 42.0 um capture buffers and the 8.36 x 33.6 um register file) and
about 151 um2 of taps, 13,946 um2 in all. At 54% this needs a core of
25,825 um2, which at 1.6:1 is 203.27 x 127.05 um. The floorplan script snaps
the core to 203.472 x 127.440 um (1.597:1), so that the macro pins land on M4
tracks and whole rows fit, and the die adds a 2.16 um margin on each side.
Cells, taps and macros then fill 53.6% of the core.

.. list-table::
   :header-rows: 1

   * - Outline (frozen)
     - Width (um)
     - Height (um)
   * - Die
     - 207.792
     - 131.760
   * - Core, from (2.16, 2.16)
     - 203.472
     - 127.440

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation, pins facing
   * - Context A
     - North edge, west of centre
     - R0, pins west toward the taps
   * - Context B
     - North edge, back to back with A
     - MY, pins east toward the notches and engine
   * - Capture buffer 0
     - North-east corner, west of buffer 1
     - MY, pins east into the channel between the buffers
   * - Capture buffer 1
     - North-east corner, flush with the east edge
     - R0, pins west into the channel
   * - Register file
     - Above the reference pins, at least 14 um from the south edge
     - MY, pins east toward the FIR

The kit's macro pins all lie on M4 along the west side at R0, so the macros
are only mirrored, never rotated. Each pin side has a channel of at least 8 um for the hold buffers
that the macros' 50 ps hold time needs, and a macro either touches the core
edge or stands at least 14 um from it, so that no short row loses its taps.
The FIR and LMS taps take the west band between the register file and context
A, the notches and residual unit sit south-east of centre near the residual
pins, the sequencer at the centre, and the APB unit on the east edge below
the capture buffers.

Timing budget
-------------

At the slow corner the clock period of 976.6 ps loses 30 ps to setup
uncertainty, about 60 ps to the 5% derates on data and unshared clock paths,
and about 100 ps to the scan flop's clock-to-output and setup. Every stage is
therefore planned for 660 ps of logic, which leaves about 130 ps for wires
after placement. The stages that cross the block (the reference and error-sign
broadcasts, the save and load paths and the frequency words) have their own
register stages.

The port budgets are the specification's input and output delays counted from
the mean clock arrival. They leave 536 ps for the receive inputs, 436 ps for
the reference, 486 ps for the strobe and 586 ps for the residual outputs, so
every sample port meets a register at the pin with no logic between. The SRAM
views are typical only and carry a 10% derate.

The fast grade's period of 887.8 ps loses the same 30 ps of uncertainty,
about 55 ps to the derates and about 100 ps to the flops, which leaves about
700 ps for logic and wires, 89 ps less in every stage. The port budgets stay
in absolute time, as the converter interface and the demodulator state them,
so they leave less time inside the block: 417.8 ps from a receive pin, 317.8
ps from a reference pin, 367.8 ps from the strobe and group pins, and 467.8
ps to a residual pin, after the uncertainty. A register at every sample pin
still meets them.

In ``shift`` mode every sample, frame and scan port has 4 ns of input or
output delay against the 10 ns shift clock, and the APB ports keep their
4 ns.

Clock insertion and skew
------------------------

The ``clk`` tree is planned for about 300 ps of insertion delay and 30 ps of
skew.

The synthesized netlist has one clock gate for each enable (44 gates in
front of 2,804 of the 5,941 ``clk`` flops in release 1.1's synthesis).
Before the tree is built, each gate is cloned so that every group of at most
24 neighbouring flops, at most 20 um wide and high, has a gate of its own,
placed in the middle of the group, and drives the group directly. The tree
builder then buffers ``clk`` and ``pclk`` down to the free flops and the
gates. In release 1.1 the leaf buffers and gates were then sized so that the
mean arrival at each leaf's flops came as close as the sizes allowed to the
median of all leaves; release 2.0 balances them instead by the clock ECO's
procedure (below). The register file's clock pin hangs on a buffer of its
own beside the nearest register leaf. In release 1.1 the four single-port
SRAMs did the same; from release 2.0 each hangs on its own clock gate
(Clocks and modes, above), which the tree clocks as it clocks a register
clock gate.

From release 2.0 the SRAMs are clocked ahead of the registers. Each macro
needs 50 ps of hold on every input at every corner, while its inputs and
read paths have setup to spare, and on the tree builder's own nets the
macros' clock pins came 323 to 343 ps at SS against the registers' mean of
316 ps (run r20t), so that most of the tree stage's hold buffers stood on macro pins
(709 of 1,072 in run r20d). After the tree is built, each macro's clock
driver (its clock gate, or the register file's buffer) gets a BUFx8 tap of
its own on a tree net one to three levels above its own net, placed at that
net's driver, so that the net gains only a short branch. The level taken is
the one whose arrival at the macro's clock pins at SS comes nearest to the
registers' mean less 30 ps, among the levels that move no register's
arrival by more than 10 ps; the taps go in before the leaf balance, which
takes up what they move. In runs r20e and r21a the taps put the context
RAMs at 268.1 and 280.5 ps, the capture buffers at 283.5 and 290.5 ps and
the register file at 299.4 ps against a target of 289.8 ps, and the tree
stage put in 368 hold buffers, 89 of them on macro pins only. Moving a
macro's clock driver itself onto a higher net was tried first and left out:
it slowed that trunk's other loads, and the register skew at the tree stage
rose to 98.7 ps (run record "Release 2.0: respin with ECO 1 in the RTL,
hold and power recovery", section "SRAM clock lead").

The tree stage judges the tree on wires estimated from placement. Before the
wires are extracted, the arrival at a leaf's input is off by up to 25 ps at
the slow corner, while the leaf's own stage, from its input to its flops, is
estimated to within about a picosecond. Over the 585 ``clk`` register leaves
of run clean-t4b, the extracted arrival at a leaf's input came 16.8 ps before
the estimate on average, with a standard deviation of 4.8 ps, and the
estimate of the leaf's own stage was off by 0.1 ps on average, with a
standard deviation of 1.3 ps (run record "Clock leaf ECO after routing", no
derates). On release 1.1's routed database of run clean13, with the SDC's
derates, the extracted arrival at the 5,941 ``clk`` register leaves' flops
came 19.2 ps before the estimate on average (standard deviation 5.4 ps, range
2.2 to 29.4 ps). So
no balance on estimated wires is finer than the trunk's error. Release 1.1
therefore balanced the leaves a second time once the design was routed, by
the clock ECO stage, on the extracted wires.

Release 2.0 runs the clock ECO's balancing at the tree stage as well, on the
estimated wires with every arrival shifted by that mean offset of -19.2 ps,
so that the window below means the same at both stages and hold is
repaired on the skew that the block will have. The clock ECO after routing
stays, as a touch-up of what the trunk's error leaves outside the window, and
the buffers and sizes that it gives stay where it puts them.

The balancing aims every ``clk`` register leaf at a window of 283 to 305 ps
at the slow corner (late arrival with the SDC's derates, the measure below),
whose middle, 294 ps, keeps the port registers' mean under 300 ps. A leaf
whose flops reach outside the window, less a 2 ps guard for the prediction,
is given the cheapest change that brings it in: its other threshold flavour
(LVT or SLVT, the same outline and pins, so an SLVT swap needs no new wire),
another of the tree stage's sizes, or one to three buffers ahead of it. A
parent buffer whose leaves stay late may take its SLVT flavour. After
routing, larger gates (the DC clock gates) and larger parents are not used:
they add input load at the far end of a routed trunk net, which the
prediction misses, and in the clock ECO's first run they put a dozen leaves
8 to 21 ps later than predicted and one leaf over the clock-pin slew limit.
At the tree stage, where the estimate sees that load, a parent of late
leaves may also take a larger size (BUFx10, BUFx12 or BUFx16f, either
flavour) or its grandparent's input net. A clock gate whose
enable has less than 20 ps of setup slack is aimed at the top of the window
instead, which gives its enable that much more time. Each change is judged
by the arrival and the clock-pin slew that it predicts: the starting value
(the extracted one after routing, the shifted estimate at the tree stage)
plus the change that the edit makes to the placement estimate, which only
the leaf's own stage and its input net see. A leaf's predicted slew stays
under 60 ps at the slow corner, or under the slew that it had if that was
higher. In the clock ECO the changed cells are legalized with every other
cell locked, and only the nets that they touch are routed again; an attempt
that the router stops on a pin without access starts again with the same
choices, kept in the build folder.

Ahead of the clock ECO, the clock trunk rehang (release 3.0) takes the one
error that the balancing cannot reach: a leaf buffer or clock gate that the
tree builder hung on a trunk net whose driver stands far away. The tree
stage times that wire on the M5 estimate; routed, it can take several times
as long, and the leaf's parent is already the largest that the clock ECO
may give it. A tree cell of ``clk`` whose extracted input wire takes more
than 20 ps (its siblings' take 4 to 10 ps) moves to the nearest ungated
tree net within 30 um whose pins arrive from 3 ps before to 8 ps after its
siblings' median, never to a net in its own fanout, and a cell that clocks
an SRAM stays, since the SRAM taps are aimed ahead of the registers. The
rehang also takes a leaf clock gate that the clock ECO cannot bring in: one
that is already the largest and fastest gate that the ECO may give it
(ICGx5 in SLVT), on a parent buffer that is already in SLVT, and whose
registers arrive after the top of the ECO's window (305 ps at SS). The
cause then lies ahead of the parent, in a long input wire with a poor
slew, so the parent moves to the nearest ungated tree net within 30 um
that clocks no SRAM and has a pin early enough to bring the gate's latest
register to the ECO's aim (294 ps), and at most 10 ps earlier than that;
the clock ECO then balances the parent's leaves again. In the same way, a
late leaf in SLVT behind buffers that the tree stage put ahead of it (its
estimate found the leaf early), all in SLVT, loses those buffers, since a
larger leaf only loads the small buffer more; the clock ECO pads it afresh
where it needs to. Only the nets whose pins change are routed again, and the clock ECO balances on the wires
extracted after the rehang.

The timing ECO then works on the wires extracted after the clock ECO. It
keeps the extracted wires of every net that it does not change and estimates
each net that it changes from placement. It first repairs slew, splits long
nets with far loads, and takes out the hold buffers of the tree stage that a
setup path within 30 ps of failing runs through, where the hold slack
through the buffer less its delay stays above 10 ps; those buffers were
sized for the skew before the clock ECO. It then repairs setup with a 20 ps
margin for the rerouted nets, without gate cloning (a clone is placed among
its loads, away from the routed wire), and hold with a 5 ps margin; from
release 2.0 that hold repair keeps the setup guard of section "Release 2.0",
below. It routes again the nets that its edits touch and the nets of the
cells within 2 um of them, but keeps the clock wires that the clock ECO
balanced: a clock net is routed again only if its own pins changed. Routing
the clock nets near its edits again moved the late end of the tree by 3 to
4 ps in run t6.

The routing of the first pass is extracted and timed once more, and a
second pass repairs only what fails on those wires: slew within 10% of the
limit, capacitance over the limit, setup below the release's target of
+12.2 ps at SS, or hold below 0. The target replaced 0 for release 2.0: in
run r20d the first pass left +11.0 ps on its own extracted wires, and a
second pass that looked only for failing setup kept that database. The first
pass judges the nets that it changes by their placement estimates and
routes again many nets that it did not change, so a net can come out
slower than either figure; in run t7 the scan enable net of the
accumulator's clock gates, which no edit touched, came out 337.5 ps at the
fast corner against the 320 ps limit on a longer route. If nothing fails,
the second pass keeps the first pass's database as it is.

The second pass's own routing is extracted in turn, and a flavour swap
closes the stage. The second pass also judges the nets that it changes by
placement estimates: in run r21a the worst setup path, into the enable of
the clock gate ``u_notch1.g_gate[0].u_gate``, read +8.9 ps before the second
pass and +7.0 ps at sign-off. The swap times the extracted wires and, in
rounds, takes each LVT logic cell on the paths below the target and 3 ps
(+15.2 ps) and gives it its SLVT twin. A twin has the same outline and pins
and differs only in its implant layers, so no wire changes and the
extracted wires stay those of the layout. Flops, clock gates, macros, tie
cells and cells that drive a clock net keep their flavour, and only the
cells after a path's launching register count, not the clock network
ahead of it. A swap after which any pin of the cell has less hold than the
timing ECO's 5 ps margin is undone. The stage stops when the worst setup
path reaches +15.2 ps or no LVT cell is left on the paths below it, and
fails if hold ends worse than it began (or than 0).

Each hold repair, at the tree stage, at global route and in the timing
ECO, gives the core's data inputs (``rx_valid``, ``rx_data``, ``ref_data``,
``frame_strobe``, ``frame_group``) 10 ps of hold margin over its own. In run
r21a ``rx_valid`` to ``rx_pin_valid`` came out -0.25 ps at FF at sign-off
after the timing ECO's 5 ps margin, and the node's acceptance of the views
asks for the block's OCV share of hold, 9.6 ps, at the ports.

The insertion delay of a sink is the arrival time of the rising ``clk`` edge
at its clock pin. It is taken with the functional SDC as read after the tree
is built: clocks propagated, no source latency, and the late side of the
SDC's 5% derates. The edge starts at the input of the driving cell that the
SDC puts on every input, so the delay of that cell into the ``clk`` net is
part of every arrival. Arrivals are measured at the slow corner (SS
libraries) and at the fast corner (FF libraries).

The wires are those of the extracted SPEF of each corner, which the views
stage writes from the final database. Every other database, including the
one after clock tree synthesis, is measured on wires estimated from
placement, with the clock wires on M5 as the tree stage estimates them. An
estimated figure is always reported as estimated, and it is not comparable
with an extracted one.

Arrivals are summarized over three groups of sinks. Each group gives its
mean, its maximum and its minimum at each corner, and its skew is the
maximum minus the minimum over the same group at the same corner. This is
the spread of arrival times, not the timer's launch-to-capture skew.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Judged
   * - Port registers
     - Clock pins of the registers that capture ``rx_valid``, ``rx_data``,
       ``ref_data``, ``frame_strobe`` and ``frame_group``, and of those that
       drive ``res_valid`` and ``res_data``
     - Insertion (mean, slow corner); skew at both corners
   * - All flops
     - Clock pins of every ``clk`` register outside the SRAMs
     - Skew at both corners
   * - SRAM clock pins
     - Clock pins of the five macros
     - Reported only

The 300 ps applies to the mean arrival at the port registers at the slow
corner, because that is the mean clock arrival from which the port budgets
are counted (Timing budget, above). It is met at 300.0 ps or less. The
maximum and the mean over all flops are reported beside it but are not
judged. The 30 ps applies to the skew of the port registers and of all
flops, at each corner. ``make targets`` measures these figures and names the
wires that it used.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 landing
straps at 10.8 um and a mesh of 1.6 um straps on M8 and M9 at 10.8 um for each
rail. The M9 straps are the block's supply pins. Macro grids join the SRAMs'
M4 rails through M5. Bumps for each rail are assumed about 44 um apart, on
every fourth M9 pin of the rail at three heights (22, 66 and 110 um), each
with a 16 um pad that lands on its pin at its centre and 7 um either side.
The static drop at the workload's power, with 4 mW for each 64x256 macro, 3 mW
for each 256x64 macro and 2.5 mW for the register file, must stay within 3%
of the supply on each rail. The worst drop is at the register file, the only
macro away from the north edge, which stands over the reference pins among
the FIR taps.

Build and own checks
--------------------

Each flow stage is rerun on content alone. Its input stamp records the hash
of every input file and setting of the stage, and is rewritten only when one
of them changes, so ``make`` reruns a stage when an input's content changes
and not when only its time does.

The project's own checks measure what sign-off does not: the scan shift
through every chain, the four-state RTL after reset, the timing of the
freeze and load enables, the targets (cell flavours, floorplan, clock tree
and the bench workload), the hand-off views' own checks and the node's
acceptance of the views. Each must fail on a bad case of its own (``make
own-checks``). The bad case
of the scan shift is a scan netlist in which the clock gate ahead of chain
3's second flop has its enable and test enable tied low, so that chain
cannot shift. The node acceptance never takes the hand-off views as
prerequisites, so that ``make`` never rebuilds them, or a flow stage, for
it; it reads the views as they are.

RTL freeze
----------

The RTL is frozen at commit c7d5110, which registers the engine's discard count
and gives the solver forms that Icarus reads. The outline above is frozen
with it. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in the run record
of the run that follows it.

Release 1.2 differs from release 1.1 only by the ``SATURATED`` register
(Saturation count, above) and the ``ID`` value. Release 2.0 takes that
change into its RTL, with the SRAM clock gates (Clocks and modes, above),
each for the reason given in section "Release 2.0", below.

Release 1.2 was built as an ECO on the final database of release 1.1. The
fill cells were removed first, so that the new cells found free sites, and
were put back last. The cones of the new and changed registers were taken
from the synthesis of the release 1.2 RTL and copied in by register name.
The new flops were mapped to the scan flop before they were placed, stitched
into the nearest ``clk`` chain and clocked from the nearest leaf of the
ungated register tree (``clk_regs``). A flop behind a clock gate would miss
clips or count a held flag over and over. Timing was then repaired at both
corners in both modes, the touched nets were routed incrementally, and the
base's two-pass timing ECO followed.

ECO 1 targets
-------------

This section is the history of ECO 1, which built release 1.2. The ECO level
retired from the main line with release 2.0, which takes ECO 1's change into
its RTL (Release 2.0, below). Release 1.2 is rebuilt from its own commit,
2a241e2.

The ECO's own targets bounded how much of release 1.1's layout it might
disturb. They were sized from the patch. Synthesised, the release 1.2 RTL
differs from release 1.1's final netlist in 18 new flops (the 16-bit count
and the two clip flags) and in 24 endpoints whose function changes: bits
15:0 of the core's read data, which take the count through the rebuilt read
select, two bits of the held register code, ``apb_busy`` and
``apb_request``, which now start a core access for 0x058, and the
``pready``, ``pslverr`` and ``prdata[1:0]`` outputs (the new decode and
``ID``). Copied back to the first nets that release 1.1 already carries,
their cones hold 296 gates, 201 of them in the read select.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 640
     - The 314 copied cells, and at most one repair cell (a buffer for slew
       or setup, or a hold buffer on a new scan link) for each of them.
   * - Cells moved
     - 0
     - Every start cell is locked whenever a placer runs.
   * - Nets rerouted
     - 19,500
     - The incremental route takes every net of a changed cell and of each
       cell within 2 um of one, because the router finds no access point on
       an untouched neighbour's pin otherwise (DRT-1231). Release 1.1's own
       timing ECO took 56 nets per changed cell with its edits spread over
       the die, and its second pass 29. The copied cones are placed
       together, so 30 nets are allowed for each of the 640 cells above.

The sign-off configuration of the ECO held these bounds as goals on the
frozen check's figures.

Release 2.0
-----------

Release 2.0 re-implements release 1.2's function from a fresh synthesis.
Release 1.2 carries the ``SATURATED`` register only as a netlist ECO, whose
``rtl`` check stayed open; a fresh synthesis of the same function closes that
and lets hold and power be recovered at their cause.

The function is release 1.2's: ECO 1's RTL and model changes are in the RTL
and the reference model, the testbench is release 1.2's and locked, and
``ID`` reads 0x4D454302. The one further change is the SRAM clock gates
(Clocks and modes, above). The sign-off power run of release 1.2 (run
clean13) puts 33.7 of its 62.37 mW in the macros. Their views charge the
access energy on every clock edge, while the workload enables the context
macros in 1.3% of its cycles and the capture buffers in about 47%. A macro
acts on no edge without its chip enable, so the gates change no function:
the sign-off bench check on the gated RTL passes 16 of 16 items with the
same workload figures as before. The gain rests on the macro views charging
every edge whatever the chip enable; a memory whose view charges only
enabled edges would gain only its clock pin's load.

The recovery measures below are release 2.0's flow. Run r22b took them
through sign-off (SIGNOFF PASS, with every own check): 487 hold buffers in
the final database against 4,121 in release 1.1's, 55.04 mW on the locked
workload, setup +16.4 ps at SS and hold +5.5 ps at FF (run record "Release
2.0: respin with ECO 1 in the RTL, hold and power recovery", section "Runs
r22a and r22b").

1. Tree balance. At the tree stage the ``clk`` register leaves are balanced
   by the clock ECO's own procedure on the estimated wires, shifted by the
   trunk's mean offset (Clock insertion and skew, above). The clock ECO after
   routing stays as a touch-up, and the buffers ahead of leaves and the sizes
   that it gives are kept.
2. Hold repair. Hold is repaired with the sign-off's 8 ps hold uncertainty
   and, at the tree stage, a margin for what routing takes, derived from
   release 2.0's first routed run; the value is given in the run record of
   that run. The last hold repair is made on the extracted wires, in the
   timing ECO. A hold buffer goes in only where the setup slack after its
   insertion, in ``func`` at the slow corner, stays at least +12.2 ps, the
   release's setup target. The tree stage guards each hold buffer with
   20 ps, its setup margin for the extracted wires; the timing ECO guards it
   with 15 ps, the target and 3 ps for the nets that it routes again.
3. Scan order after the tree. After the balance, each scan chain is
   reordered so that consecutive flops share a clock leaf, which takes the
   leaves' skew out of most shift-mode links. Each chain keeps its flops,
   and so its clock and its planned length (a seventh of the ``clk`` flops
   for each of chains 0 to 6, the ``pclk`` flops for chain 7), and its last
   flop. The groups of flops on one clock leaf net are visited nearest first
   from the chain's scan input, and repeaters left without loads are
   removed.
4. Clock power. The SRAM clock gates (above). Flops with a load enable and
   oversized leaf buffers are further candidates, each judged by the power
   breakdown.

The outline, the pins and their order, the places of the macros, the power
grid and the clocks of the eight scan chains are release 1.1's.

Release 2.0's targets are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.1 (run clean11)
     - Release 2.0
   * - Power on the locked workload
     - 62.33 mW
     - at most 59.2 mW
   * - Hold buffers in the final netlist
     - about 4,000 (4,124 in release 1.1's final database)
     - at most 1,500
   * - Setup slack at SS
     - +12.2 ps
     - at least +12.2 ps
   * - Hold slack at FF
     - +5.1 ps
     - at least 0 ps, with 8 ps uncertainty
   * - Standard cell area
     - 9,348.6 um2
     - less than release 1.1's
   * - ``rtl`` and ``equiv``
     - pass
     - pass, with the function of release 1.2

The power target is 5% under release 1.1's power. The sign-off
configuration holds the power, setup, hold and area targets as
the project's own goals on the figures ``power_mw``, ``setup_slack_ns``,
``hold_slack_ns`` and ``cell_area_um2``. Sign-off does not count hold
buffers, so that bound goes into the own targets script.

Release 3.0
-----------

Release 3.0 adds the fast speed grade (section "Speed grades") to release
2.0's function. The layout is implemented at 887.784 ps from synthesis on
and signed off twice on one final database: at 976.5625 ps by
``signoff/manaus_ec.toml`` and at 887.784 ps by
``signoff/manaus_ec_fast.toml``. The two differ only in the period of
``clk``, in the fast grade's power workload, which runs the locked
testbench at 887.784 ps, and in the SRAM power of the fast grade's drop
analysis (4.4, 3.3 and 2.75 mW, the figures above scaled by the clock). The
outline, pins and their order, macros, power grid and the eight scan chains
are release 1.1's. ``ID`` still reads 0x4D454302, since the function and
the registers are unchanged.

Release 2.0's final database misses 887.784 ps by up to 72.4 ps on 1,001
endpoints, in a few deep cones of 20 to 26 gates, about half of them SLVT
already. The cones were shortened in the RTL without changing the cycle at
which any register or port changes:

1. Selects decoded ahead of their use (the solver's step decodes, the echo
   canceller's step size, the engine's held buffer fields) are registered
   from their source's next value, so that both change on the same edge. The
   step size register exports its next value (``cfg_mu_shift_next``) for
   this. A decode registered from the source itself would make a software
   write take effect one cycle late, which the locked testbench cannot see
   and the lockstep test can.
2. Software writes and loads are merged ahead of the arithmetic, so that
   the new value enters the state registers at the last mux level.
3. Adders are split where a carry chain limits the cone: carry-select
   blocks with the saturation decided per block, rounding decided from the
   carry-save rows ahead of the product register, a carry-save phase
   product.
4. Quasi-static commands are decoded on ``pclk`` and held with the
   register code, so the core's command selects come from flops.

The flow then works to the fast period: synthesis maps for it, placement
repairs to a 20 ps setup margin for what the tree and the wires take, and
the timing ECO and the flavour swap aim at +5 ps at SS. Hold repair, the
tree balance and the hold buffers' setup guard are release 2.0's, the guard
at the fast grade's target (8 ps in the timing ECO). The clock trunk rehang
(Clock insertion and skew, above) is new: at the fast grade the tree builder
hung two leaf buffers 80 to 95 um from their parent, and their routed wire
put the ``clk`` registers' skew at 63 ps at SS.

Release 3.0's targets are these, beside every target above:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0 (run r23)
     - Release 3.0
   * - Fast grade (``manaus_ec_fast``)
     - --
     - SIGNOFF PASS at 887.784 ps: setup at least 0 at SS with 5% OCV and
       30 ps, hold at least 0 at FF with 8 ps, in both modes
   * - Specification's grade (``manaus_ec``)
     - SIGNOFF PASS, setup +16.4 ps at SS
     - SIGNOFF PASS on the same database
   * - Power on the locked workload at 1.024 GHz
     - 55.04 mW
     - at most 59.2 mW
   * - Power and IR drop at 1.1264 GHz
     - 60.45 mW, 2.18% (release 2.0's layout)
     - reported; IR drop at most 3%
   * - Hold buffers in the final netlist
     - 487
     - at most 1,500
   * - SLVT share
     - 8.0%
     - at most 35%
   * - Standard cell area
     - 9,131.8 um2
     - at most 9,588 um2 (5% over release 2.0)
   * - Function
     - bench 16 of 16; 48,240 / 6 / 7 cycles
     - the same on the locked testbench at both periods; ``rtl`` and
       ``equiv`` pass; the lockstep test passes
   * - Layout
     - outline, pins, macros, grid, eight chains
     - unchanged; LEF pins equal release 1.1's
   * - Clock tree
     - skew 28.7 ps over all flops at SS, insertion 296.4 ps
     - skew at most 30 ps, insertion near 300 ps

Both sign-off configurations hold the area ceiling, and the fast one setup
and hold at 0, as the project's own goals; the specification's grade keeps
release 2.0's power, setup and hold goals. The hold buffers and the SLVT
share are counted by the own targets script.
