Manaus-EC build and checks
==========================

This guide gives the make targets that build, test and sign off the block,
the stages of the flow, and the hand-off views. The README gives the test
command, the tools and the latest figures.

Test command
------------

``make ci`` is what ``.ci/run`` calls. It runs the sign-off command on the
RTL, the testbench, its coverage and its mutants at both speed grades
(``make function-check`` and ``make function-check-fast``), the flow from
synthesis through global placement with its constraint, floorplan and scan
checks (``make ci-place``), the early sign-off of the placed constraints of
both levels (``make early-check``), the lockstep test (``make lockstep``
and ``make test-lockstep``), and the APB reset test (``make apb-reset`` and
``make test-apb-reset``).

``make ci`` runs these as parallel make jobs. The function checks run beside
synthesis and placement, and every check of the placed database runs beside
the others once global placement has written it. ``CI_JOBS`` (default 6)
sets the number of jobs and ``CI_SIGNOFF_JOBS`` (default 6) the cores of the
function checks, so that they fit beside placement at its eight threads on a
15-core machine. The flow's own ``THREADS`` is unchanged, so CI builds the
same database as ``make global_place``.

Lockstep test
-------------

``make lockstep`` runs the RTL of ``design.json`` beside the reference model
on random traffic, frames and register writes, and compares ``res_valid``,
``res_data`` and ``scan_out`` with the model in every ``clk`` cycle. The APB
outcomes cross between the clocks, so ``prdata`` and ``pslverr`` are
compared per transfer in order, as in the locked testbench. Every register
is written and read at random cycles, and part of the transfers are aimed at
the cycles in which a setting takes effect: around a strobe, at the capture
decision, when the engine takes a buffer, and at a write-back. Each seed
starts from random power-up values in every flop and SRAM word.
``LOCKSTEP_SEEDS`` (default 1 to 8) and ``LOCKSTEP_CYCLES`` (default
300,000) set the run, and ``build/lockstep/obj/lockstep +seed=N +cycles=N``
repeats one seed (``+trace`` lists the APB outcomes). ``make test-lockstep``
shows the test failing on a copy of the RTL in which the echo canceller sees
``LMS_CTRL.mu_shift`` one cycle late (``tests/cases/lockstep_lag/``). The
lockstep test runs in ``make ci`` only; ``make signoff`` does not run it.

APB reset test
--------------

``make apb-reset`` drives the RTL of ``design.json`` directly, without the
model, through 42 directed cases of ``presetn`` and ``rst_n`` pulses of every
width and phase against core and local transfers, and checks each outcome
against the interface guide and the specification's section on the handshake
and lone resets. Each case runs on its own from power-up, and
``APB_RESET_CASES`` picks cases (``tests/apb_reset/README.txt`` lists them).
``make test-apb-reset`` shows the test failing on five broken copies of the
RTL, each in its own folder under ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Cases that must fail
   * - ``apb_reset_lone``
     - a lone APB reset clears the request toggle
     - 1a, 1b, 1d, 1e, 1f
   * - ``apb_reset_plain``
     - ``presetn`` enters through a plain two-flop synchronizer
     - 4j, 6, 7a to 7e
   * - ``apb_reset_glitch``
     - an edge that samples ``presetn`` low does not clear the synchronizer's
       second stage
     - 6, 7a to 7e
   * - ``apb_reset_ungated``
     - the synchronizer's output is not gated by ``presetn``
     - 4j
   * - ``apb_reset_dropped``
     - a core access's wait outlives a transfer that the master drops in a
       ``presetn`` pulse that no ``pclk`` edge samples
     - 8a to 8g

Both targets run in ``make ci``.

Placement gate
--------------

``make ci-check-func`` and ``make ci-check-shift`` read the globally placed
database in each mode's constraints. Among other items they fail on any
unconstrained endpoint, unclocked register pin or combinational loop that
``check_setup`` counts, in the singular or the plural, and on a count line
that they cannot read. ``make test-ci-checks`` shows the gate failing on two
flops, one of them clocked from a port without a clock
(``tests/cases/setup_one/``).

Floorplan and scan checks
-------------------------

At global placement the floorplan check also traces the scan chains from
each ``scan_in`` port to its ``scan_out`` port, through any buffers and
inverters. It requires every flop to be a scan flop on ``scan_en``, chains 0
to 6 to hold the ``clk`` flops and chain 7 the ``pclk`` flops, and each chain
to have its planned length. The stitch cuts the ``clk`` flops into seven
chains by position, so their planned lengths differ by one flop at most; the
order after the clock tree keeps each chain's flops. ``make
test-check-floorplan`` shows the check failing on a bad floorplan, and
``make test-check-scan`` on a copy of the placed database with broken chains,
a plain flop and two flops with an asynchronous clear off the chains. The
script, the items that must fail and the flops that the ``scan.flops``
failure must name are in ``tests/cases/scan_bad/``.

Sign-off
--------

``make signoff`` is the whole sign-off. It builds every stage to GDS, the
extracted views and the hand-off views, runs ``signoff run
signoff/manaus_ec.toml`` (976.5625 ps) and ``signoff run
signoff/manaus_ec_fast.toml`` (887.784 ps) on the same build folder with
every group and ``--record``, and then ``make own-checks``, the project's
own checks: the scan shift simulation through all eight chains, a
four-state Icarus start, flat timing of the freeze and load enables, the
targets that sign-off does not measure (cell flavours, floorplan, clock skew
and insertion, the bench workload, and the count of hold buffers in the
final netlist), the node's acceptance of the hand-off views at both grades,
the hand-off views' own checks, and the LEF pin comparison with release 1.1.
It fails if either configuration or any own check fails. Each own check is
first shown to fail on its bad case under ``tests/cases/`` or on a broken
copy of the views. A build folder from an earlier run is reused stage by
stage where the inputs' content is unchanged.

``OUT`` and ``WORK`` move the build, and ``SIGNOFF_DIR`` (default
``build/signoff``) the sign-off runs. ``signoff run CONFIG --release`` on the
built folder then makes a release run.

Stages
------

The stages, in order: synthesis, floorplan, global placement, detailed
placement, the tree stage (``make cts``: the tree, the SRAM clock taps, the
leaf balance on the estimated wires, the scan order, then setup and hold
repair), global route, detailed route, the clock trunk rehang (``make
clock_rehang``: a leaf buffer or clock gate of ``clk`` whose extracted input
wire takes over 20 ps moves to the nearest ungated tree net within 30 um
whose pins arrive with its siblings; the SLVT parent buffer of a leaf
clock gate already ICGx5 in SLVT whose registers arrive after 305 ps at SS
moves to the nearest ungated tree net with a pin early enough to bring them
to 294 ps; a late leaf in SLVT behind tree-stage pads in SLVT loses the
pads; only the changed nets are routed again), the clock ECO (``make
clock_eco``: registers left on a trunk buffer given a leaf buffer of their
own, then the leaves balanced again on the rehang's extracted wires), the
timing ECO (``make eco``:
two passes on extracted wires, the second on the first pass's own routing,
repairing what fails there and setup below the target of +5 ps at
887.784 ps, then a flavour swap of LVT cells for their SLVT twins on the
paths below the target and 3 ps, timed on the second pass's routing,
extracted), and the final database, GDS and views. Each ECO routes only the
nets that its edits touch, and the timing ECO keeps the clock wires. ``make
place`` and ``make final gds`` stop at detailed placement and at the final
database. The flow implements at ``CLOCK_PERIOD_PS`` (887.784 ps, in
``flow/config.mk``) from synthesis on. ``THREADS`` (default 8) fixes the
thread count so that runs repeat exactly.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff``: the GDS merged with the kit's cells, a ``CLASS BLOCK``
LEF abstract with the M9 supply straps as pins, Liberty timing models at the
slow, typical and fast corners (each written in a session of its own, from
the functional SDC without its driving cell and port load), the
scan-inserted netlist, the SPEF of each corner, a standalone SDC for each
mode, the pin order and the scan chains, with a manifest. One set of views
serves both speed grades. The Liberty arcs do not depend on the period of
``clk``, which is checked by writing the slow and fast models again at the
fast grade's period. The functional mode has a standalone SDC for each
grade, ``manaus_ec_func.sdc`` at 976.5625 ps and
``manaus_ec_func_fast.sdc`` at 887.784 ps (``SPEC_PERIOD_PS`` and
``FAST_PERIOD_PS`` in ``flow/config.mk``).

``make check-abstract`` places four copies in a node-sized top, joins a node
grid to their supply straps, routes to every pin, times the node at both
corners and compares the views' port arcs with flat timing. It does so once
for each grade, with that grade's period and SDC, and writes each grade's
results to its own folder (``build/scripts/check_abstract/spec`` and
``build/scripts/check_abstract/fast``). ``make lef-pins`` compares the LEF's
pins (name, layer, shape) with release 1.1's, listed in
``flow/lef_pins_release11.txt`` (written by ``make lef-pins-reference`` from
release 1.1's LEF), and ``make test-lef-pins`` shows it failing on a moved
pin. Placement, supply, clocks, budgets, scan and the views are described in
the integration notes.
