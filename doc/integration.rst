Manaus-EC integration notes
===========================

``manaus_ec`` is a hard macro for the node SoC, which places four copies, one
for each RF leg. This guide gives what you need to place, supply, clock,
constrain and test a copy, and how to rebuild its views. It describes
release 3.0, whose one layout serves two speed grades: ``clk`` at
976.5625 ps (the specification's grade) and at 887.784 ps (the fast grade).
Release 3.0 keeps release 1.1's outline, pins, pin order, macro places and
supply straps, and release 2.0's function and cycle behaviour. The figures
come from the run named with each, and the README's table gives the latest
run. Where these notes give an earlier release's figure, they name it.

Outline and placement
---------------------

The block is 207.792 um wide and 131.760 um high (27,378.7 um2), with its
origin at the lower-left corner. Its core starts 2.16 um inside the outline on
every side.

You can place a copy at ``R0`` or ``MY``. Both keep the sample buses, ``clk``
and ``rst_n`` on the south edge, facing the data-converter interface and the
upstream demodulator. At ``MY`` the bit order along the south edge runs east
to west and the APB and scan pins face west. ``MX`` and ``R180`` would turn the
sample buses to the north edge and are not allowed.

Place a copy so that its signal pins land on the node's routing tracks. At
``R0`` the origin must lie on the placement site grid, and a mirrored copy
must be offset by half an M5 pitch so that its pins stay on track. Leave a
channel of at least 21.6 um between copies and between a copy and other
macros, for the node's routes to the east-edge pins and its supply straps.

The abstract obstructs M1 to M8 over the whole outline, and M9 everywhere
except the columns of the supply straps. The node may route nothing across a
copy. Its own M9 straps may run over the block's supply straps, and only there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - South
     - M5
     - ``rx_valid``, ``rx_data``, ``ref_data``, ``frame_strobe``,
       ``frame_group``, ``res_valid``, ``res_data``, ``clk``, ``rst_n``
       (87)
     - As in ``constraints/pin_order.txt``, bit 0 westmost at ``R0``
   * - East
     - M4
     - APB, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` (101)
     - As in ``constraints/pin_order.txt``, south to north

Every pin is 24 nm wide on its track and 240 nm deep into the block. The
south pins are spread evenly from 6.1 um to 201.6 um, and the east pins from
6.1 um up to 85.6 um, below the capture buffer in the north-east
corner. The exact order and positions are in ``pin_order.txt`` and the LEF
abstract.

Power
-----

The block's supply pins are its 19 VDD and 19 VSS straps on M9, 1.6 um wide,
running north to south over the whole core. Each rail repeats every 10.8 um,
and a VSS strap lies 3.2 um west of each VDD strap. Join every strap of a copy
to the node's M9 strap of the same net. At ``MY`` the order within each pair is
reversed, so the node's straps must follow the copy's orientation.

The static drop was analysed with bumps on every fourth M9 strap of each rail,
at three heights (22, 66 and 110 um), each a 16 um pad centred on its strap.
At the workload's power, with 4 mW for each 64x256 macro, 3 mW for each
256x64 macro and 2.5 mW for the register file, the block's own drop from
those points is 1.98% of the supply (release 1.1: 13.9 mV at 62.3 mW,
twelfth sign-off run, run clean11; release 1.2: 13.9 mV at 62.4 mW, run
clean13; release 2.0: 13.9 mV at 55.0 mW, run r22b). The node's grid and bumps must keep
the total within the 3% budget, so they may add at most 1.0% at the bump
positions above.

Clocks
------

``clk`` runs at 1.024 GHz (976.5625 ps) in the specification's grade and at
1.1264 GHz (887.784 ps) in the fast grade, which is signed off on the same
layout. ``pclk`` runs at 100 MHz, and the two clocks are asynchronous.
``pclk`` may be stopped while the bus is idle, because the core does not
depend on it. In shift mode both run at 100 MHz.

Choose the grade from the echo delay that the node must cover. The bulk
delay and the capture are counted in clocks and samples, so the fast grade
covers a shorter delay in time:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Cycles or samples
     - 976.5625 ps grade
     - 887.784 ps grade
   * - Programmable bulk delay (``DELAY``)
     - 0 to 127 clocks
     - 0 to 124.0 ns
     - 0 to 112.7 ns
   * - Reference delay of tap 0 (7 clocks and ``DELAY``)
     - 7 to 134 clocks
     - 6.8 to 130.9 ns
     - 6.2 to 119.0 ns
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

An echo 120 ns behind the reference needs about 116 clocks of ``DELAY`` at
976.5625 ps and about 128 at 887.784 ps, beyond the register's range, so it
is cancelled only at the specification's grade.

The Liberty views carry the block's clock insertion inside every arc, so the
node times a copy by propagating its clock to the copy's ``clk`` pin and
reading the views. In release 1.1 the mean arrival at the port registers
from the ``clk`` pin, without a driving cell, is 247.9 ps at the slow corner
and 156.6 ps at the fast corner (flat timing of the twelfth sign-off run's
netlist and SPEF, run clean11, in ``make check-abstract``). The
specification's own insertion figure, which starts at the input of the
``BUFx4_ASAP7_75t_L`` that the block's SDC assumes on ``clk`` and carries
the late derate, is 295.7 ps in release 1.1 (run clean11) and 294.4 ps in
release 1.2 (run clean13). ``pclk`` reaches its port registers 96.7 ps and
63.7 ps after its pin in release 1.1. In release 2.0 the specification's
insertion figure is 296.4 ps at the port registers (run r22b, own targets
script); the arrivals from the ``clk`` and ``pclk`` pins without a driving
cell were not read for release 2.0.

The node must balance ``clk`` at the four copies' pins as it balances its own
registers that exchange data with them. The skew inside a copy is the block's
own and is contained in the views. In release 2.0 the clocks of the four
single-port SRAMs pass through clock gates of their own, enabled with each
macro's chip enable. The gates are internal to the block: they add no port,
pin or constraint at the node, and the views contain their timing.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB unit. Each is synchronized
in the block and may be applied alone, in mid-traffic.

- Hold ``rst_n`` low for at least three ``pclk`` periods. While the core is in
  reset it ignores the sample and frame inputs, and every APB access to a
  core register completes with ``pslverr``. An access that the core reset
  ends also completes with ``pslverr``. Start the first core register access
  once bit 0 of ``APB_STATUS`` reads 0, which shows that the APB unit sees
  the core out of reset.
- The APB unit is in reset while ``presetn`` is low, and the ``pclk`` edge
  that first samples ``presetn`` high and the next one are still in reset.
  In reset it holds ``pready``, ``pslverr`` and ``prdata`` low and does not
  answer ``psel``. A transfer whose access phase is first sampled at the
  third edge or later is served normally. A pulse that no ``pclk`` edge
  samples resets nothing; it only holds those outputs low while it lasts.
  A transfer that the master drops in such a pulse is cut off as in a lone
  ``presetn`` (interface guide, section "APB transfers"). The core keeps
  running on its last configuration.

Port budgets
------------

The block's SDC counts each budget from the mean ``clk`` arrival at the port
registers, as defined in the specification's section "Clock insertion and
skew". A receive, reference or frame input must be valid at its pin within
its input budget after the launching ``clk`` edge reaches the port registers,
and the residual outputs are valid at the pins at least the output budget
before the next edge reaches them. Every sample port meets a register at the
pin, with no logic between.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
   * - ``rx_valid``, ``rx_data``
     - Input delay
     - 440
   * - ``ref_data``
     - Input delay
     - 540
   * - ``frame_strobe``, ``frame_group``
     - Input delay
     - 490
   * - ``res_valid``, ``res_data``
     - Output delay
     - 390
   * - APB inputs and outputs
     - Input and output delay against ``pclk``
     - 4,000

The budgets are the same at both grades. They assume a ``BUFx4_ASAP7_75t_L``
driving every input and 10 fF on every port, with 30 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation on cells and wires (10% on the
SRAMs). The Liberty views were written without the driving cell and the
load, so the node's own drivers and wires take their place.

The views carry no on-chip variation, since ``write_timing_model`` leaves the
derates out. The node must keep at least the block's own share of it as
slack at the block's ports. In release 1.1 that share is 16.7 ps on setup,
16.9 ps on hold and 19.1 ps on the clock-to-output arcs at the slow corner,
and 10.0 ps, 10.1 ps and 11.1 ps at the fast corner (twelfth sign-off run,
run clean11). In release 2.0 it is 17.3 ps, 17.6 ps and 21.3 ps at the slow
corner and 10.6 ps, 10.8 ps and 12.2 ps at the fast corner (run r22b).
``make check-abstract`` measures
that share at each corner on the views that it is given and requires the
node's slack to exceed it.

The clock-to-output arcs are indexed by the load beyond the pin. Add the
output pin's own capacitance from the view to the node's wire and load, as
OpenSTA does, or the arc reads about 13 ps short at ``res_data[27]``
(measured on the fourth sign-off run's views).

Scan
----

Scan is full, with eight chains. Shift with ``test_mode`` and ``scan_en``
high and ``clk`` and ``pclk`` at 10 ns. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``pclk``. The scan flop has only an inverting output, so a
chain inverts where it holds an odd number of inverting stages. Release
1.1's chains are these:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
   * - 0
     - ``clk``
     - 848
     - True
   * - 1, 2
     - ``clk``
     - 849
     - Inverted
   * - 3
     - ``clk``
     - 848
     - True
   * - 4, 5, 6
     - ``clk``
     - 849
     - Inverted
   * - 7
     - ``pclk``
     - 80
     - True

In release 1.2, chain 2 holds the 18 flops of the saturation count and its
clip flags as well, so it is 867 flops long; the other chains are as above.

In release 3.0 the chains keep release 2.0's ports, clocks and rule, and
their lengths follow release 3.0's netlist: chains 0 to 6 hold 832 flops
each and chain 7 80 (5,824 ``clk`` and 80 ``pclk`` flops, traced from run
r36's final database by ``make handoff``), and every ``scan_out`` is
inverted. A node that read release 2.0's scan description must take
release 3.0's ``scan_chains.txt``.

Release 3.0 leaves the two flops of the APB reset synchronizer off the
chains. On main they are scan flops in chain 7, which holds 82 flops in run
r38's final database (chains 0 to 6 hold 832 each). Main's layout is not
signed off, so take the chain table from the views of the release that you
integrate.

In release 2.0 each chain keeps its ports and its clock, and its length
follows the new netlist's flop count: chains 0 to 6 each hold a seventh of
the ``clk`` flops, and chain 7 the ``pclk`` flops. The order of the flops
in each chain follows the clock leaves, since the chains are ordered after
the clock tree so that consecutive flops share a leaf. The lengths, and so
the polarity of each ``scan_out``, can differ from release 1.1's and 1.2's,
and the order of every chain is release 2.0's own. A node that read release 1.1's or 1.2's
scan description must take release 2.0's ``scan_chains.txt``, which gives
each chain's ports, clock, length and polarity. Release 2.0's lengths, from
the floorplan and scan check of runs r21a's and r22b's placed databases: chains 0, 1, 2,
4 and 5 hold 851 flops each, chains 3 and 6 852, and chain 7 80 (5,959
``clk`` and 80 ``pclk`` flops).

In shift mode every sample, frame and scan port has 4 ns of input or output
delay against the 10 ns shift clock. With ``test_mode`` high every SRAM's chip
enable is held low, so the SRAM contents are neither read nor written during
test; in release 2.0 the four single-port SRAMs then also get no clock edge,
since their clock gates are enabled by the chip enable.

Views
-----

``make handoff`` builds the views from the final database into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``manaus_ec.gds``
     - Layout, merged with the kit's standard cells
   * - ``manaus_ec.lef``
     - Abstract: ``CLASS BLOCK``, pins, M9 supply straps, obstructions
   * - ``manaus_ec_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of the functional mode at SS, TT and FF
   * - ``manaus_ec.v``
     - Scan-inserted netlist
   * - ``manaus_ec_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics
   * - ``manaus_ec_func.sdc``, ``manaus_ec_func_fast.sdc``
     - Constraints of the functional mode, standing alone, at 976.5625 ps and
       at 887.784 ps
   * - ``manaus_ec_shift.sdc``
     - Constraints of the shift mode, standing alone
   * - ``pin_order.txt``, ``scan_chains.txt``
     - Pin order, and each chain's ports, clock and length
   * - ``MANIFEST.txt``
     - What each file is and where it came from

Each Liberty view is written in a session with only its own corner's
libraries loaded, so the fast view carries the fast corner's clock-to-output.
The standalone SDCs name the register nearest the mean ``clk`` and ``pclk``
arrival as the reference of the port budgets, so they follow the tree at
every corner. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

One set of views serves both grades. The Liberty arcs do not depend on the
period of ``clk``, and ``make handoff`` checks this by writing the slow and
fast models again at 887.784 ps and comparing every value. Read
``manaus_ec_func.sdc`` for the specification's grade and
``manaus_ec_func_fast.sdc`` for the fast grade. The two files differ in the
period of ``clk`` alone, and the shift SDC serves both grades.

Release 2.0's views are rebuilt by ``make handoff`` into ``build/handoff``
from release 2.0's own final database. Its outline, supply straps and pin
order are release 1.1's, and its LEF pins are to equal release 1.1's, which
is checked, so a node floorplan made for release 1.1 or 1.2 takes it
unchanged. Its timing models, netlist, parasitics and scan description are
written from its own database and replace those of release 1.1 or 1.2 as a
set.

Release 1.2's views are rebuilt from its own commit (2a241e2) with ``make
signoff``, by the same rules, from the ECO's final database. Their outline,
pins, supply straps and pin order are release 1.1's, and the node acceptance
below passed on them (run eco12: node setup +261.4 ps against the block's
OCV share of 19.0 ps, node hold +29.3 ps against 10.1 ps).

``make check-abstract`` plays a node integration of the views. It places
four copies at ``R0`` and ``MY`` in a node-sized top, joins a node M8 and M9
grid to every supply strap, routes the node's connections to every pin
globally, times the node at the slow and fast corners with the port budgets,
and compares the views' arcs at the sample ports with flat timing of the
netlist and SPEF. It runs once for each grade, with ``clk`` at that grade's
period and with that grade's functional SDC.

On run r23's build, which is release 2.0's layout, the node acceptance
passed all 40 items at both grades. The node's setup slack at the slow
corner was +256.2 ps at 976.5625 ps and +167.4 ps at 887.784 ps, and its
hold slack at the fast corner was +38.8 ps at both. The check times only the
node's paths to and from the copies. The block's own paths miss 887.784 ps
on the same build (setup WNS -72.4 ps at the slow corner, from the fast
SDC's read-back in ``make handoff``), so a passing node check does not make
the fast grade. That grade is decided by the block's own sign-off.

Estimates
---------

The kit's SRAM views are typical only, and the block's SDC derates them by
10% at every corner. Every figure that includes an SRAM path is therefore an
estimate: the setup and hold slack of paths to and from the macros, the
macros' hold buffers, and the drop, which rests on the assumed macro powers
above. The SRAM layouts are abstracts, so the GDS holds no SRAM cells. The
port arcs in the views reach no SRAM, since every sample port meets a
register at the pin.
