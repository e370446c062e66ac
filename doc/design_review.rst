Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, before any design work, and again later from the requirements and
the plan alone. Each row gives the failing case, its severity, the fix now in
the specification, and the testbench run or flow run that covers it. Runs are
named by their plusargs (``test=NAME``) in the top-level testbench.

Rows F1 to F4 come from a review of the plan for release 3.0, the fast
speed grade at 1.1264 GHz on the same layout (specification, sections
"Speed grades" and "Release 3.0"). They rank severity as serious or minor.
Their checks belong to release 3.0's sign-off runs at both grades and to the
lockstep test.

Rows P1 to P5 come from a review of the plan for release 2.0, the respin
with ECO 1 in the RTL and the hold and power recovery (specification,
section "Release 2.0"). They rank severity as high, medium or low, and their
fixes are in the specification and the flow. Their checks belong to release
2.0's sign-off run and its run record ("Release 2.0: respin with ECO 1 in
the RTL, hold and power recovery").

Rows E1 to E5 come from a review of the plan for ECO 1, which adds the
saturation count of release 1.2 to the routed database of release 1.1. They
rank severity as high, medium or low, and their fixes apply to the ECO's build
rather than to the specification. Their checks belong to the ECO's own
sign-off run (run record "ECO 1: residual saturation count").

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
     - A lone reset of either side leaves both toggles alone. The
       acknowledge copies the request, and the core absorbs a request in its
       reset with an error mark. The toggle is cleared only in a reset of both
       sides, after ``apb_init`` has reached the core. ``presetn`` gates the
       output of the APB reset synchronizer, whose two flops are scan flops,
       and ``pready``, ``pslverr`` and ``prdata``, so the unit is in reset at
       once. A core access's wait ends when its access phase ends without
       ``pready``, so a transfer that the master drops in a pulse that no
       ``pclk`` edge samples is cut off as in a lone ``presetn``.
     - ``test=resets``; the APB reset test (``make apb-reset``): cases 1a to
       1f (pulses over one and two ``pclk`` edges after odd and even counts,
       the idle bus holding a write), 3a to 3f (a 2 ns glitch that no ``pclk``
       edge samples, during a core access, at every phase against ``clk``),
       4a to 4j (a transfer held in its access phase while ``presetn``
       falls), 5a to 5f (short and long ``rst_n`` pulses), 6 (200 random
       pulses), 7a to 7e (a pulse that only the setup edge of a held
       transfer samples), 8a to 8g (a pulse that no edge samples resets the
       master during a core access, and its next transfers start at once);
       ``make test-apb-reset``; the lockstep test; the sign-off crossings
       check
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
     - Neither side changes its toggle in a lone reset of either side; the
       core absorbs requests while in reset, and the toggle is cleared only
       while both sides are in reset (specification, "The handshake and lone
       resets").
     - ``test=resets`` (odd and even numbers of earlier accesses); the APB
       reset test, cases 1a to 1f, 2, 3a to 3f and 6, and its failing copies
       (``make test-apb-reset``)
   * - S6
     - A result waiting for the live group's capture to close is lost when
       the next strobe repeats the group and the load is suppressed.
     - serious
     - No result is merged into a load. After any switch the pending result
       lands in the live state in cycle ``s+4`` or ``s+5``, or in the row.
     - ``test=gaps`` and ``test=writeback`` (G,G)
   * - E1
     - A new scan link from a flop on one clock leaf to a new flop on another
       sees up to 30 ps of skew. In shift at the fast corner, a
       clock-to-output of about 27 ps against the scan input's hold, 8 ps of
       uncertainty and that skew leave about -8 ps, so the link needs a hold
       buffer. The ECO's plan routed first and ran the timing ECO after, then
       filled and extracted with no routing in between, so the buffer's nets
       had no wires.
     - high
     - Timing is repaired in both modes at both corners before the
       incremental route, which routes every touched net in one pass.
       Whatever the two-pass timing ECO changes is routed again before the
       fill goes back.
     - Routing, LVS and fast-corner hold in ``shift`` in the ECO's own
       sign-off run, and the hold buffers on new scan links listed in its
       run record
   * - E2
     - Release 1.1 is filled, so every empty site holds a fill cell. Placing
       new cells with every start cell locked finds no site, and removing the
       fill fails a frozen-placement check that counts fill among the start
       cells.
     - medium
     - Fill is removed first and put back last. The frozen start cells are
       every instance other than fill.
     - The ECO's ``frozen`` and ``placement`` checks. The frozen check leaves
       fill out of the start cells by itself, and it fails an exception that
       matches no change, so fill is not listed among the exceptions; the
       swept gates are.
   * - E3
     - Clip flags computed from the sum before saturation, in the capture
       stage, give each flag a name-matched cone that reaches back through
       the whole 16-bit subtraction. The base's adder stays because the
       capture registers still read it, so the ECO gains a second adder per
       sample and some 90 new loads.
     - medium
     - The flags are taken from the capture registers' outputs and
       ``capture_valid``, registered beside the output stage and counted one
       stage later. The rebuilt read select of the APB unit is counted in the
       ECO's targets.
     - The ECO's own target on cells added, and the copied cones with their
       sizes listed in the run record
   * - E4
     - A new flop hung on the nearest clock leaf can land behind a clock
       gate. A flag held while its gate is off counts every cycle and fills
       the count in 32,768 cycles without a clip, or clips are lost, and the
       layout no longer matches its RTL.
     - medium
     - The new flops are clocked only from leaves of the ungated register
       tree (``clk_regs``).
     - The ECO's ``equiv`` check (final netlist against the patched
       synthesis, clocks and edges included) and ``rtl`` of that synthesis
       (``make eco-rtl-synth``), since ``rtl`` of the final netlist stays
       open as a ``tool:`` row; ``clocks`` of that open ``rtl`` run passes
       (6,009 of 6,009 registers' clocks and edges equal to the RTL); and
       ``test=regs`` of the patched testbench, which counts clips of each
       sample and of both with the LMS, the captures and both notches
       disabled
   * - E5
     - The patched netlist's new flops are non-scan (DFFHQNx1, 1.08 um wide).
       Swapped for SDFHx1 (1.35 um) after legalization, they overlap locked
       neighbours wherever a gap had fewer than five spare sites.
     - low
     - The new flops are mapped to the scan flop before placement.
     - The ECO's placement check, and the CI floorplan and scan check run on
       the ECO's database
   * - P1
     - Removing the clock ECO's pads after the last hold repair takes up to
       some 40 ps from every hold path launched from a padded leaf into a
       later one; removing them before puts the hold buffers back and the
       skew moves toward 77 ps again.
     - high
     - The clock ECO's pads and sizes stay where it puts them. The tree stage
       balances the leaves by the clock ECO's own procedure on estimated
       wires, so that fewer pads are needed. The only pads taken out are the
       tree stage's, by the clock trunk rehang (release 3.0), ahead of the
       clock ECO and of the timing ECO's hold repair, and only on a late
       SLVT leaf behind SLVT pads; nothing removes a pad after that.
     - Skew over all ``clk`` flops at SS and FF (own targets script, 30 ps)
       and hold at FF in both modes after the timing ECO, in the sign-off
       run; the clock ECO's report of its pads in that run. Run r22b: 28.7
       ps at SS and 26.0 ps at FF, hold +5.5 ps at FF in both modes (run
       record "Release 2.0: respin with ECO 1 in the RTL, hold and power
       recovery", section "Runs r22a and r22b"). Run r36, where the rehang
       took out six leaves' tree-stage pads: 27.7 ps at SS and 25.0 ps at
       FF, hold +5.3 ps at FF in both modes (run record "Clock skew of
       release 3.0's layout")
   * - P2
     - A routing margin taken from release 1.1's change in hold slack from
       the tree stage to the final database mixes in the clock ECO's moves
       (up to some 50 ps) and the timing ECO's repair, giving a margin near
       40 ps or hiding the real loss.
     - medium
     - The margin is derived from release 2.0's first routed run, comparing
       the tree stage with the extracted route before either ECO, at FF in
       both modes.
     - The run record's table of that comparison (run r20a: 99th percentile
       of the loss 8.1 ps in ``func`` and 5.4 ps in ``shift`` over the
       endpoints within 20 ps at the tree stage) and the margin of 8 ps in
       the flow settings and the specification
   * - P3
     - With a smaller margin at the tree stage, the tree-stage count of hold
       buffers falls by rule alone; if routing takes more than the margin,
       the timing ECO puts them back and the final netlist holds as many.
     - medium
     - The tree and the hold repair are judged by the hold buffers and hold
       slack after the timing ECO on a routed run; the tree stage judges only
       the scan order and the clock gating.
     - The own count of hold buffers in the final database (targets script,
       at most 1,500, failing on a generated database with 1,501), and the
       run record's tables by class at the tree stage and in the final
       database. Run r22b: 420 at the tree stage, 52 at global route, 487
       in the final database
   * - P4
     - A clock gate on a load enable passes no edge while a core reset holds
       the enable low, so a gated register keeps its value through a reset
       that the specification says clears it.
     - medium
     - A new gate's enable is the load enable or the domain's synchronous
       reset. Release 2.0's only new gates are in front of the four
       single-port SRAMs, whose enable is the chip enable; an SRAM is not
       cleared by reset, and no register gained a gate.
     - The locked testbench's core reset in mid-traffic with reads in the
       first cycle after it (bench 16 of 16), and ``equiv`` and ``rtl`` of
       release 2.0's sign-off run (run r22b: bench 16 of 16, both pass)
   * - P5
     - A hold buffer of about 20 ps on a path with +20 ps of setup passes a
       15 ps guard read before insertion and leaves the path near 0; in a
       shift-mode repair every path shows some 9 ns of setup slack.
     - low
     - Every hold repair is guarded on the setup slack after insertion, with
       the functional constraints at SS (the flow's repair constraints, in
       which shift paths are timed at the core clock): 20 ps at the tree
       stage, 15 ps at global route and in the timing ECO (the target of
       12.2 ps and 3 ps for rerouted nets); each stage reports the hold
       buffers whose output has less setup slack than its guard.
     - Setup at SS in ``func`` in release 2.0's sign-off run against the goal
       of +12.2 ps, the stages' reports of hold buffers under the guard, and
       the worst setup path's cells in the run record. Run r22b: +16.4 ps,
       no hold buffer under its guard at the tree stage or in either timing
       ECO pass, none on the worst setup path
       (``runs/2026-12-22-r22b-paths.txt``)
   * - F1
     - The locked workload runs ``clk`` at 976.5625 ps and the limits charge
       the SRAMs 16.5 mW for the drop analysis. At 1.1264 GHz the same
       switching happens 10% more often, so a power or drop figure taken at
       the slower clock is about 9% low and can hide a breach of the 3% drop
       limit on a grid that release 3.0 cannot change.
     - serious
     - The fast grade's sign-off configuration (``signoff/manaus_ec_fast.toml``)
       runs the locked testbench with ``+period_ns=0.887784`` as its power
       workload, and its limits charge the SRAMs 4.4, 3.3 and 2.75 mW. The
       59.2 mW power goal stays with the specification's grade.
     - ``power`` and ``ir`` of the fast grade's sign-off run
   * - F2
     - A step-size select decoded into a register from ``cfg_mu_shift``'s
       output makes an APB write on edge t reach the tap update on edge t+2
       instead of t+1. The locked testbench never writes the step size while
       the taps adapt, so it passes 16 of 16, and ``rtl`` and ``equiv`` compare
       the new netlist with the new RTL and pass too.
     - serious
     - A select decoded ahead of its use is registered from its source's
       next value, so that both change on the same edge. A randomized
       lockstep test of the RTL against the reference model writes every
       core register over APB at random cycles during traffic and around
       context switches, and compares every port on every cycle.
     - ``make lockstep`` in CI, and ``make test-lockstep``, which must see it
       fail on a copy of the RTL whose step size reaches the echo canceller
       one cycle late
   * - F3
     - The bulk delay and the capture are counted in clocks and samples. At
       1.1264 GHz the largest delay of 127 clocks covers 112.7 ns against
       124.0 ns, so an echo that the specification's grade cancels can lie
       out of the fast grade's range.
     - minor
     - The specification (section "Speed grades") and the integration notes
       give each grade's delay, capture, latency and switch figures in
       nanoseconds.
     - The documents' tables, read against the testbench's bulk delay range
       (``DELAY`` 0 to 127, run ``test=delay``)
   * - F4
     - 5% over release 2.0's 9,131.8 um2 is 9,588.4 um2, so a ceiling of
       9,600 um2 would pass a layout 5.07% over.
     - minor
     - The area ceiling is 9,588 um2.
     - ``cell_area_um2`` as a goal of at most 9,588 in both sign-off
       configurations
