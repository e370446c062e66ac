Full scan of the APB reset synchronizer
=======================================

Release 3.0 left the two flops of the APB reset synchronizer
(``u_apb_reset_sync``) off the scan chains. They cleared asynchronously from
``presetn``, Yosys mapped them to ``DFFASRHQNx1``, and the kit's scan flops
(``SDFH``, ``SDFL``) have no set or reset. The floorplan and scan check and
the scan shift simulation passed them by instance name and cell, so the
checks that stand for full scan no longer held it. This record gives the
mend in the RTL and the checks, and run r38, the first layout of main's RTL.

Mend
----

* Both synchronizer flops are plain flops, swapped to scan flops and
  stitched into chain 7 like every other ``pclk`` flop (def2099).
  ``presetn`` enters reset through logic: it gates the synchronizer's output
  and the input of its second stage. The unit is therefore in reset at once
  when ``presetn`` falls, starts no core access at an edge that samples it
  low, and leaves reset on the second edge that samples it high, as before.
* A ``presetn`` pulse that no ``pclk`` edge samples now changes no flop. It
  holds ``pready``, ``pslverr`` and ``prdata`` low while it lasts and leaves
  no reset window behind. The interface guide ("APB transfers"), the
  integration notes ("Resets") and the specification ("The handshake and
  lone resets") say so. Before, such a pulse cleared the synchronizer and
  opened a window of two edges.
* The reference model enters its APB reset at an edge that samples
  ``presetn`` low, with no reset on the falling edge.
* The floorplan and scan check (``scan.flops``) and the scan shift
  simulation lost their special case and fail on any flop or latch off the
  chains. ``scan.flops`` now names the flops it finds, up to ten.

Checks seen failing before the mend
-----------------------------------

* The scan check's bad case (``tests/cases/scan_bad``) adds two flops with
  an asynchronous clear off the chains, named as the synchronizer's flops
  were (``u_apb_reset_sync.first_stage_scan_case``,
  ``apb_running_scan_case``). On run r38's global placement, the check with
  its former special case named only the case's plain flop::

    FAIL scan.flops  1 of 5907 flops and latches without scan, e.g. {scan_case_plain_flop (DFFHQNx1_ASAP7_75t_L)}

  The mended check names all three, and ``make test-check-scan`` now
  requires the failure to name them::

    FAIL scan.flops  3 of 5909 flops and latches without scan: {apb_running_scan_case (DFFASRHQNx1_ASAP7_75t_L)} {scan_case_plain_flop (DFFHQNx1_ASAP7_75t_L)} {u_apb_reset_sync.first_stage_scan_case (DFFASRHQNx1_ASAP7_75t_L)}

* The scan shift simulation has a second bad case
  (``tests/cases/scan_sim_async``): clean chains and two such flops off
  them. The former script passed it (``scan-sim: PASS``), and the mended one
  fails with ``2 flops or latches have no scan input``. The first bad case,
  a blocked clock gate, had failed with the former script on the special
  case's count (``should hold 2 flops without scan, found []``) before the
  shift was reached. It now fails in the shift, as it was meant to.

Tests
-----

The APB reset test has 35 cases. The bench now places the unit in reset at
edges that sample ``presetn`` low, not at the fall. Cases 3a to 3f require
the write under a pulse that no edge samples to complete at the same edge as
the same write without the pulse. Cases 7a to 7e put a pulse that only the
setup edge of a held transfer samples, at 25 phases against ``clk``, and
require the answer three edges after that edge. Case 4j requires that a
write whose only access edge samples ``presetn`` low never runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases that fail
   * - Main (def2099 on)
     - none of 35
   * - Synchronizer with an asynchronous clear (release 3.0's)
     - 3a to 3f (the write completes 7 edges after its first access edge
       against 4), and 6
   * - Plain two-flop synchronizer (``apb_reset_plain``)
     - 4j, 6, 7a to 7e
   * - Second stage not cleared by an edge that samples ``presetn`` low
       (``apb_reset_glitch``)
     - 6, 7a to 7e
   * - Output not gated by ``presetn`` (``apb_reset_ungated``)
     - 4j

Mutant 21 of the sign-off draw on main's RTL (``reset_n`` stuck at 1 in
``first_stage & reset_n``) survives the locked testbench. It is the fault of
the ``apb_reset_glitch`` copy, which the APB reset test catches in cases 6
and 7a to 7e. The locked testbench, its coverage and mutants passed in
``make function-check`` (survivors 0, 4, 21 and 107), and the lockstep test
passed 8 of 8 seeds. In run r38's fast configuration the draw also left
mutant 10 (``rtl/rls_product_sum.sv:75``, ``lane_adjust[8]`` stuck at 0)
alive, which the configuration at 976.5625 ps killed. It has not been
studied.

Run r38
-------

``make signoff THREADS=12 SIGNOFF_JOBS=12`` on a clean clone of def2099 with
an empty build folder. The flow's inputs are the same at 699b65f, whose
sign-off configurations judged the same final database for crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r36 (release 3.0)
     - Run r38
   * - Setup at 887.784 ps, global route
     - +11.8 ps
     - -16.0 ps
   * - Setup at 887.784 ps after the ECO stages (flow)
     - +19.1 ps
     - +6.5 ps
   * - Setup at SS, sign-off, 976.5625 / 887.784 ps
     - +80.0 / +19.1 ps
     - +85.4 / +6.5 ps
   * - Hold at FF, sign-off (functional, shift)
     - +5.3, +5.3 ps
     - +5.5, +1.6 ps
   * - Cells, standard cell area
     - 69,823, 9,277.8 um2
     - 70,323, 9,334.7 um2
   * - Power, IR drop (976.5625 / 887.784 ps)
     - 54.84 / 60.23 mW, 1.95% / 2.14%
     - 54.84 / 60.24 mW, 1.94% / 2.14%
   * - Skew over all ``clk`` registers at SS, FF
     - 27.7, 25.0 ps
     - **30.7** (288.0 to 318.7 ps), 24.0 ps
   * - Scan flops, ``pclk`` chain
     - 5,904 and 2 off the chains, 80
     - 5,906, 82
   * - Hold buffers, SLVT share
     - 509, 8.0%
     - 414, 6.9%

.. image:: img/route-r38.png
   :width: 600

Run r38's routed layout, written by the flow's final stage.

Both configurations gave SIGNOFF FAIL with 24 checks passed:

* ``crossings``: the configuration at def2099 still named ``presetn`` as a
  reset that reaches only synchronizers, and it now reaches five flops of
  the APB unit and the second stage through logic. 699b65f keeps a reset
  entry for the first stage and lists the rest under scheme ``other`` with
  its reason. ``signoff run --only crossings`` with that configuration on
  r38's final database passed 10 of 10 items (reset/presetn 1 crossing,
  other/presetn 6 crossings, the last listed as not verified).
* ``routing``, ``lvs`` and ``parasitics``: one net had no wire::

    fail opens: 1 of 71144 signal nets open: eco_split_net_14 (_113139_/B on M1 at 138.267 111.087 um does not reach _113137_/B)

  The timing ECO's first pass had split a far-load net, and the incremental
  global route gave the new net no guides (0 guides in ``eco.odb``), so the
  detailed route left it without a wire and without a marker. On a copy of
  ``eco.odb``, a whole global route and a second detailed route routed it
  with no violation left and kept every other wire (455 s at 8 threads).
  8ce6291 adds these two steps to the ECO routing wherever a net comes out
  without a wire, and fails the stage if one still does.

The own checks passed except the targets script, 17 of 18 targets met:

::

    targets: MISS clock skew, all flops (slow): 30.7 ps (limit 30 ps; build/manaus_ec/final.odb, wires from build/manaus_ec/final_slow.spef)

The five latest registers (318.5 to 318.7 ps) sit behind the notch gate
``u_rls.g_tag[1].u_tag.g_notch[1].u_notch_gate_clone_15``, an ICGx4 in SLVT
behind a BUFx4 pad in SLVT (22.9 ps) on ``clkbuf_leaf_16_clk``, a BUFx8 in
LVT. Without them the registers span 288.0 to 315.2 ps (27.2 ps). The clock
rehang did not list this leaf (its registers were not later than 305 ps
there), and the clock ECO predicted an excess of 12.4 ps over its aim for
the pad and left it. No fix of this is in the flow yet.

Run r38b
--------

``make signoff THREADS=12 SIGNOFF_JOBS=12`` at 8ce6291 on r38's build
folder, which redid the stages from the clock rehang on. The ECO routing
routed every net, and both configurations gave SIGNOFF PASS with 28 checks
each: setup +85.3 ps at 976.5625 ps and +8.0 ps at 887.784 ps, hold at FF
+5.5 ps (functional) and +1.2 ps (shift).
The own checks passed except the targets script, which missed the skew at
SS again at 30.7 ps, set by the same notch gate behind its pad. The layout
that carries the skew fix is recorded in "Dropped APB transfers and main's
layout".

Left open
---------

* The crossing of ``presetn`` into the APB unit's flops is taken on its
  reason by the sign-off command. The APB reset test is what shows it.
* The APB reset test still accepts the old or the new value after a write
  that case 6 cuts, so a write whose only access edge samples ``presetn``
  low is caught only by case 4j. Case 4i cannot see a held write that runs
  twice with the same value.
