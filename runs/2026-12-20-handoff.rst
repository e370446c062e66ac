Hand-off views and node acceptance
==================================

The hand-off views are built by ``make handoff`` from the final database,
and ``make check-abstract`` plays a node integration of them. Both were
written on the final database of run route-t6 and then run inside ``make
signoff`` on the clean rebuild. The figures below are from the seventh
sign-off run (run clean-t4b, commit 02c4c98) unless a line says otherwise.

Views
-----

Each view is read back or checked when it is written, and the rule fails
when a check fails:

- The LEF abstract is ``CLASS BLOCK`` with the die's size. Its 188 signal
  pins are on their planned edges and layers, in the planned order (87 on
  the south edge on M5, 101 on the east edge on M4). VDD and VSS are supply
  pins made of the 19 M9 straps of each rail, found by query from the
  supply nets' wires. M1 to M8 are obstructed over the whole die, and M9
  everywhere but the strap columns. OpenROAD's own abstract was not used as
  it stands, since its obstructions stopped 2.16 um short of the die's edge,
  listed the implant layers and covered the M9 pins.
- Each Liberty model is written in a session of its own with one corner's
  cells loaded, on the extracted final database, from the functional SDC
  without ``set_driving_cell`` and ``set_load``. Clock-to-output orders slow,
  typical, fast at every load. With the driving cell kept, the slow model's
  ``clk`` to ``res_data[0]`` came out 44.9 ps longer on route-t6, and with
  the load kept every input's capacitance carried the 10 fF of the SDC.
- The standalone SDC of each mode names the register nearest the mean clock
  arrival as reference pin, as the flow's SDC picks it on the built tree,
  and reads no other file. Read on the netlist and SPEF, it gives the flow's
  WNS and every port's slack to 0.01 ps at the slow corner. At the fast
  corner the flow picks its register at that corner, so the port slacks
  may differ by up to 8 ps; the largest difference seen was 5.0 ps on
  route-t6, in setup, where the fast corner has over 260 ps of slack.
- The scan chains are traced from the database through buffers and
  inverters with the floorplan check's tracing: chains 0 to 6 hold 848 or
  849 ``clk`` flops, chain 7 holds 80 ``pclk`` flops, and chains 1, 2, 4, 5
  and 6 come out inverted.

``make test-handoff-checks`` shows each check failing on a broken copy: a
LEF without its VDD pin and with a south pin on M4, the typical model
checked as the fast one, a model with 10 fF of port load in its pins, the
corners out of order, and an SDC with a misspelt port and 10 ps more setup
uncertainty.

Node acceptance
---------------

The node top has four copies in a row at ``R0``, ``MY``, ``R0``, ``MY``, with
21.8 um channels, 921 x 153 um in all. ``clk``, ``pclk``, the resets, the
APB bus inputs, ``scan_en`` and ``test_mode`` are shared, and the other ports
are per copy (596 top ports). Mirrored copies come on track only half an M5
pitch from a site multiple. The node grid has an M9 strap over every block
strap and M8 straps in the margins, built by query, since mirroring swaps
the order of VDD and VSS within each 10.8 um pair and no single pdngen
pattern lines up with both orientations.

::

    PASS power.VDD 76 of 76 VDD pins on M9 under a VDD strap (76 expected), 0 touching VSS
    PASS route.overflow 0 gcells over capacity (0 horizontal, 0 vertical)
    PASS route.unrouted 0 of 596 nets with a pin that no guide reaches
    PASS route.access 0 copy pins without an access point; 1706 planar and 0 via access points
    PASS timing.slow.setup worst setup slack +262.0 ps at u_leg1/ref_data[16], against the block's OCV share of 19.0 ps
    PASS timing.fast.hold worst hold slack +31.3 ps at u_leg2/frame_strobe, against the block's OCV share of 10.5 ps
    PASS verdict 0 of 39 items failed

``write_timing_model`` leaves the SDC's 5% derates out of the models, so the
check compares the views' arcs with flat timing of the netlist and SPEF
without derates, at the tolerance of 5 ps or 3%, whichever is larger. All
112 setup and hold arcs at the sample inputs agreed to 0.1 ps at both
corners. The clock-to-output arcs read up to 3.1 ps less than flat timing,
which is the wire resistance between the output's driver and its pin that
the model cannot hold. The derates' own share is reported and the node must
keep it as slack at the block's ports: 17.2 ps on setup, 17.4 ps on hold
and 19.0 ps on clock-to-output at the slow corner, and 10.4, 10.5 and 11.1 ps
at the fast corner.

On route-t6 the first version of the check failed the hold arcs at
``frame_group[1]``, ``[2]`` and ``[4]`` by up to 19 ps even without
derates. The flat script had run ``report_net`` on the input nets before
reading the SDC, and the timer then timed those nets without their wire. The
script now measures the capacitances after the timing.

``make test-check-abstract`` derives bad views from the good ones (``rx_data[5]``
moved to the north edge, the slow view's ``clk`` to ``res_data[4]`` made 40 ps
slower, and ``frame_strobe``'s fast hold raised until the node's hold slack is
half the OCV share) and requires the check to fail on exactly
``views.pin_edges``, ``arcs.slow.clock_to_output``, ``arcs.fast.hold`` and
``timing.fast.hold``.

Not checked
-----------

- The node is global-routed only: no detailed route, DRC or drop analysis of
  the node grid was run. Overflow and pin access are read from the tools'
  printed summaries.
- The node has no clock tree of its own. Clocks are created at the copies'
  pins and propagated, which assumes that the node balances all four.
- The node timing covers the functional mode only, not the crossings
  between ``clk`` and ``pclk``, scan or shift.
- The OCV share is measured at the sample ports only, not at the APB ports.
- The typical model is checked for its cell and pins only.
- No view was given to ``signoff`` at a node level, and the LEF has no
  antenna data.
- The SRAM views are typical only, so every figure that includes an SRAM
  path is an estimate. No port arc reaches an SRAM.
