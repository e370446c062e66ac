Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, before any design work, and again later from the requirements and
the plan alone. Each row gives the failing case, its severity, the fix now in
the specification, and the testbench run or flow run that covers it. Runs are
named by their plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taps loaded in cycle 4 with five FIR stages after them: pairs 6 and 7
       reach the demodulator with the outgoing group's estimates, and the
       capture records mixed state.
     - serious
     - The switch is counted at the ports. The row is read in ``s+2`` and
       loaded in ``s+3``, and every state path has at most six stages to the
       subtraction, so pair 6 is the first pair made with incoming state
       alone. The capture starts at pair 6.
     - ``test=workload`` (``FIGURE switch_cycles`` against the model run on
       the incoming state alone; every cycle against the real model)
   * - R2
     - A 700-cycle frame then a 300-cycle frame leaves no free buffer; the
       engine falls behind on short frames.
     - serious
     - A capture with no free buffer is skipped and counted. The engine takes
       only closed buffers and has a fixed result latency of 640 cycles. The
       minimum frame length at which every burst is acquired is 700 cycles.
     - ``test=frames`` (700/300, 390, 8 to 40-cycle frames, ``SKIPPED`` and
       ``RESULTS``); RTL assertion that the capture never writes the engine's
       buffer; ``test=workload`` reads ``SKIPPED`` = 0
   * - R3
     - Strobes two cycles apart save frozen state into the wrong row; strobes
       one cycle apart put two requests on a single-port macro.
     - serious
     - A strobe one or two cycles after an accepted strobe is dropped and
       counted; three or more cycles apart it is accepted.
     - ``test=strobes`` (spacings 1 to 6, distinct and repeated groups, then
       a read-back of all 64 rows); RTL assertion of one macro user a cycle
   * - R4
     - ``presetn`` alone after an odd number of core writes makes the core
       see a new request; ``rst_n`` alone hangs or completes an access with
       stale data.
     - serious
     - Each side reloads its reference from the other's synchronized toggle
       while either domain is in reset, as it sees it. The APB side ends an
       outstanding access with ``pslverr`` on core reset. ``rst_n`` is held
       at least three ``pclk`` periods.
     - ``test=resets``; the sign-off crossings check
   * - R5
     - A write-back ready near a switch of its own group lands after the
       switch has read the stale row, or meets the load of the same flops.
     - serious
     - Row accesses start only while the sequencer is idle, and one that has
       started completes before the switch reads in ``s+2``. A live write
       never lands in a switch. No result is merged into a load or a save.
     - ``test=writeback`` (result ready from 3 cycles before to 6 after a
       strobe, G,H,G and G,G, with a software write at each offset)
   * - R6
     - Re-using a cross-correlation measured before a later correction
       counts the old error again; the amplitude rings over revisits.
     - serious
     - The stored state is ``R`` and ``a``; each burst sets ``R`` to
       ``lambda*R + Rb`` and ``a`` to ``a + R^-1 * r``.
     - ``test=tone`` (ten revisits, the specification's acquisition bound)
   * - R7
     - Six taps per phase left two or three guard bits per tap.
     - serious
     - The row is budgeted field by field at six taps per phase with eight
       guard bits, the notch state in 246 bits and the enables in 2; tap 11
       crosses into context B.
     - ``test=extremes`` (save and restore at field extremes); the row
       budget in the specification (264 + 246 + 2 bits at six taps per
       phase). No elaboration-time check of the fit is in the RTL yet.
   * - R8
     - The first visit to each group loads a row never written, so taps go
       unknown; the first switch saves reset state over a preloaded row.
     - serious
     - A written flag, cleared by ``rst_n``, makes an unwritten row read as
       zeros. The first switch after reset saves nothing. The bulk delay
       reads zero until filled, and adaptation is held for 160 pairs.
     - ``test=preload``; the four-state simulation in which no control output
       is unknown after reset
   * - R9
     - A retune keeps the old amplitude and least-squares state.
     - minor
     - A ``NOTCH_CTRL`` write clears the notch's amplitude and ``R`` and
       discards its results in flight.
     - ``test=retune``
   * - R10
     - At one delay setting the register file reads the address being
       written.
     - minor
     - A bypass register supplies the write data at ``D = 0``. The macro model
       returns unknown data on that read.
     - ``test=delay``, on RTL and on the netlists
   * - R11
     - Scan flop clock-to-output and setup with the derates left 89 ps for
       wires at 700 ps of logic a stage.
     - minor
     - Stages are planned for 660 ps of logic at the slow corner.
     - The slow-corner report after placement on the scan-inserted netlist,
       with the worst path of each unit in the run record
   * - S1
     - Software sets a notch of an unwritten group before the first strobe;
       the read-modify-write merges into random macro data and marks it
       written, so the first load brings random taps.
     - serious
     - An unwritten row reads as zeros in a read-modify-write as in a load.
       The macro models start with non-zero contents so that the fault shows.
     - ``test=preload``
   * - S2
     - Consecutive frames of one group: the second burst is captured with
       the old amplitude and the correction is applied twice.
     - serious
     - The capture records the amplitude it was made with, and the solve
       subtracts ``Rb*(a - a_cap)`` from ``rb``.
     - ``test=gaps`` (consecutive frames of one group), ``test=tone``
   * - S3
     - A software row write is read in the cycle a strobe for that group
       arrives, and lands after the switch has read the row.
     - serious
     - The switch reads in ``s+2``, so a read-modify-write started in the
       strobe's own cycle writes in ``s+1`` and the switch reads its data.
       The state paths were cut to six stages to make room.
     - ``test=writeback`` (software write at each offset around a strobe)
   * - S4
     - A gap in ``rx_valid`` shifts captured samples against the NCO phases.
     - serious
     - The pair count, NCO and bulk delay advance every clock; an invalid
       pair gives no update and closes an open capture.
     - ``test=gaps``
   * - S5
     - A lone reset clears one side's toggle while the other keeps its
       reference, giving a false request or acknowledge.
     - serious
     - Each side reloads its reference while the other domain is in reset
       (both resets are synchronized into both clocks).
     - ``test=resets`` (odd and even numbers of earlier accesses)
   * - S6
     - A result waiting for the live group's capture to close is lost when
       the next strobe repeats the group and the load is suppressed.
     - serious
     - No result is merged into a load. After any switch the pending result
       lands in the live state in cycle ``s+4`` or ``s+5``, or in the row.
     - ``test=gaps`` and ``test=writeback`` (G,G)
