Dropped APB transfers and main's layout
=======================================

After the full-scan mend of the APB reset synchronizer, a ``presetn`` pulse
that no ``pclk`` edge samples changes no flop. Under AMBA APB the same pulse
resets the bus master, which drops its transfer. This record gives the fault
that followed, its mend, the clock ECO change that brought the skew of
``clk`` within its target, and run r39, the layout of main's RTL with both
the full-scan and the dropped-transfer mends.

Cause
-----

A core access holds the APB unit in its wait (``apb_wait``, then
``apb_done`` for one cycle) until the acknowledge. Nothing ended the wait
when the transfer that started it went away, so a transfer that the master
dropped in such a pulse left the wait running. ``immediate`` needs the unit
idle, so the master's next transfer waited as well, and ``pready`` completed
it on the dropped command's acknowledge with that command's data. A write in
its place was never given to the core. The reference model kept the same
wait, so the lockstep test could not see it. Before the full-scan mend, the
synchronizer's asynchronous clear ended the wait on any pulse.

Mend
----

An access phase that ends without ``pready`` ends the wait without an
answer, in the RTL and in the model (b57a4a0). Under APB3 only a master
reset drops a transfer in its access phase. The request toggle stays
outstanding, so the next core access waits for the dropped command's
acknowledge and then hands its own command over, as after a lone
``presetn``. A wait that ends on a core reset now also needs the transfer
to be held. The interface guide ("APB transfers"), the integration notes
("Resets"), the specification ("The handshake and lone resets") and design
review row R4 say that a transfer dropped in such a pulse is cut off as in a
lone ``presetn``.

Tests
-----

Cases 8a to 8g of the APB reset test put a 2 ns pulse that no edge samples
into the access phase of a core transfer, at 25 phases against ``clk``. The
master drops the transfer as ``presetn`` falls and sets up its next one for
the next edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Dropped transfer
     - Next transfers
   * - 8a, 8b
     - ``ROW_SEL`` write
     - ``ID`` or ``APB_STATUS`` read, then ``ROW_SEL`` read
   * - 8c
     - ``ROW_SEL`` write
     - ``DELAY`` read of a known value, ``ROW_SEL`` read
   * - 8d, 8e
     - ``DELAY`` write
     - two ``DELAY`` reads, or a ``DELAY`` write and a read
   * - 8f, 8g
     - ``ROW_DATA`` read held behind 96 cycles of strobes
     - ``DELAY`` and ``ROW_SEL`` reads, or ``ID`` and ``DELAY`` reads

``ID`` and ``APB_STATUS`` must answer with their data at their first access
edge. A core transfer must complete with its own data, as many edges after
its first access edge or after the dropped command's acknowledge, whichever
is later, as the same transfer without a pulse. A dropped write shows in
every later read or in none, and a later write wins. The bad copy
``apb_reset_dropped``, the RTL without the mend, fails all seven cases. In
8a its ``ID`` read completed two edges late with 0x0000200F, the old
``ROW_SEL`` value, and in 8f the ``DELAY`` read returned the row word.

.. list-table::
   :header-rows: 1

   * - Check on main's RTL (b57a4a0 on)
     - Result
   * - ``make apb-reset``
     - 42 of 42 cases
   * - ``make test-apb-reset``
     - each of the five bad copies fails its listed cases
   * - ``make lockstep``
     - 8 of 8 seeds
   * - ``make function-check`` (lock, design, bench 16 of 16, coverage,
       mutants)
     - pass; survivors 1, 5, 21 and 107

The mend adds mutant sites ahead of the others in the draw, so release 2.0's
survivors 0 and 4 of the locked pending list now have the numbers 1 and 5.
They are the same faults (``operand_valid_q`` stuck at 1 in the core reset
branch of the solver, ``issue_count_q[1]`` inverted).

The bench cannot tell from the ports whether a dropped read, or a dropped
``DELAY`` write that a ``DELAY`` write follows, ran, so it accepts both
completion edges there. Case 6 never drops a transfer in a pulse that no
edge samples.

Clock ECO: the spread of ``clk``
--------------------------------

The clock rehang took the tree-stage pads from 17 late leaves, with the new
rule for LVT leaves among them (2f71548). After its three rounds the clock
ECO still predicted 286.0 to 316.1 ps (30.0 ps) for the ``clk`` registers,
the top set by leaves that no flavour, size or parent brought in. Runs r32
and r38 ended 1.4 and 1.3 ps wider than this prediction, so the run was
stopped in the timing ECO. From ab4be80 the clock ECO raises the window's low
end to 27 ps under the latest register when the predicted spread is wider,
and two more rounds slow the early leaves::

    clock_eco: predicted after leaf round 3: 5824 registers 286.0 to 316.1 ps (spread 30.0, mean 299.8); 85 port registers 293.2 to 309.0 ps, mean 301.3
    clock_eco: predicted spread 30.0 ps over 27.0: window now 287.1 to 305.0 ps
    clock_eco: predicted after leaf round 4: 5824 registers 288.5 to 316.1 ps (spread 27.6, mean 299.8); 85 port registers 293.2 to 309.0 ps, mean 301.3
    clock_eco: predicted after leaf round 5: 5824 registers 289.5 to 316.1 ps (spread 26.6, mean 299.8); 85 port registers 293.2 to 309.0 ps, mean 301.3

Run r39
-------

``make signoff THREADS=12 SIGNOFF_JOBS=12`` on a clean clone of 2f71548 with
an empty build folder, stopped in the timing ECO, then the same command at
ab4be80 on the same folder, which redid the stages from the clock ECO on.
The inputs of the earlier stages are the same at ab4be80. Both
configurations gave SIGNOFF PASS with 28 checks each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r38 (def2099)
     - Run r39 (ab4be80)
   * - Sign-off at 976.5625 / 887.784 ps
     - FAIL / FAIL (24 checks passed each)
     - PASS / PASS (28 checks each)
   * - Setup at 887.784 ps, global route
     - -16.0 ps
     - +12.4 ps
   * - Setup at SS, sign-off, 976.5625 / 887.784 ps
     - +85.4 / +6.5 ps
     - +97.2 / +8.4 ps
   * - Hold at FF, sign-off (functional, shift)
     - +5.5, +1.6 ps
     - +5.2, +5.8 ps
   * - Cells after synthesis, placed and routed; standard cell area
     - 70,323 routed, 9,334.7 um2
     - 72,222, 70,241, 9,321.8 um2
   * - Power, IR drop (976.5625 / 887.784 ps)
     - 54.84 / 60.24 mW, 1.94% / 2.14%
     - 54.95 / 60.36 mW, 1.97% / 2.16%
   * - Skew over all ``clk`` registers at SS, FF
     - **30.7** (288.0 to 318.7 ps), 24.0 ps
     - 26.7 (291.2 to 317.8 ps), 26.8 ps
   * - Mean ``clk`` insertion at the port registers, SS
     - 297.5 ps (r38b)
     - **302.5 ps** (294.2 to 310.1 ps)
   * - Hold buffers, SLVT share
     - 414, 6.9%
     - 598, 7.6%
   * - Scan flops, ``pclk`` chain
     - 5,906, 82
     - 5,906, 82

.. image:: img/route-r39.png
   :width: 600

Run r39's routed layout, written by the flow's final stage.

The own checks passed except the targets script, 17 of 18 targets met::

    targets: ok   clock skew, all flops (slow): 26.7 ps (limit 30 ps; build/manaus_ec/final.odb, wires from build/manaus_ec/final_slow.spef)
    targets: MISS clock insertion, port registers (slow): mean 302.5 ps (max 310.1) over 85 sinks (limit 300 ps mean; build/manaus_ec/final.odb, wires from build/manaus_ec/final_slow.spef)

The scan shift simulation shifted all 8 chains (5,906 flops, chain 7 with
82), the four-state Icarus start and flat timing passed, and the hand-off
and abstract checks passed at both grades. The worst setup and hold paths
at each grade are in ``runs/2026-12-24-r39-paths.txt``.

The port registers' mean was already 301.3 ps in the clock ECO's prediction
after round 3, before the spread rounds, which left it where it was. The
clock ECO aims every leaf at 294 ps within a window of 283 to 305 ps, and it
has no aim for the port registers' mean. The late port registers hang on
the leaves of ``clkbuf_5_20__f_clk_regs`` and ``clkbuf_5_21__f_clk_regs``,
both in SLVT, below ``clkbuf_4_10_0_clk_regs``, an LVT ``BUFx12``. The clock
ECO resized a dozen of those leaves from ``BUFx8`` to ``BUFx10`` and
predicted them at 302 to 306 ps. In the final database they lie at 306 to
311 ps (``clkbuf_leaf_339_clk_regs``: 305.5 ps predicted, 308.0 ps final),
because the larger leaves load their routed parent nets more than the
prediction, an estimate plus each register's offset, takes in.

A trial swap of LVT trunk buffers above late branches to SLVT was made after
the run, as a dry run of the clock ECO on r39's rehang database only. It
predicted the port registers' mean at 300.9 ps against 301.3 ps, and it left
``clkbuf_4_10_0_clk_regs`` alone, since the prediction put its branch inside
the window. It is not in the flow.

On r39's final database with its extracted wires at SS, static timing with
``clkbuf_4_10_0_clk_regs`` and ``clkbuf_4_9_0_clk_regs`` swapped to SLVT
(the same outline, so no wire changes) gives a port registers' mean of
299.8 ps, a skew of the ``clk`` registers of 27.1 ps and setup +8.8 ps at
887.784 ps. Swapping ``clkbuf_2_2_0_clk_regs`` as well gives 296.4 ps but a
skew of 32.9 ps. This was a measurement only, with no database written.

Left open
---------

* Main's RTL is not signed off: the mean insertion at the port registers
  misses its 300 ps by 2.5 ps. The clock ECO's prediction of resized leaves
  on a shared routed parent, or an aim for the port registers' mean, has to
  change first, and then a run from the clock ECO on, or a scripted flavour
  swap of trunk buffers on the routed database, which the measurement above
  supports with 0.2 ps to spare. None of these has been made.
* The 27 ps spread allowance and the 3 ps it keeps for drift are taken from
  three runs of this design.
