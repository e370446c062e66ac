Runs
====

One row for each flow run that decided something. Slacks are at the slow
corner with OCV and uncertainty unless a note says otherwise; before the clock
tree they use ideal clocks and estimated wires. A dash means that the run did
not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - place-t4
     - 98ffc43 (flow uncommitted)
     - detailed placement
     - 72,193
     - -2.5
     - -18.5
     - -8.4
     - --
     - --
     - 53.6%
     - Trial netlist
   * - place-t3
     - c5b044e
     - detailed placement
     - 66,638
     - +4.1
     - 0
     - -7.6
     - --
     - --
     - 53.0%
     - Trial netlist
   * - route-t3 (tree)
     - de85493
     - clock tree and repair
     - 73,359
     - +1.4
     - 0
     - +13.7
     - --
     - --
     - 55.5%
     - Clock tree and global route
   * - route-t3 (global route)
     - de85493
     - global route
     - 73,444
     - -0.1
     - -0.1
     - +10.0
     - 0
     - --
     - 55.5%
     - Clock tree and global route
   * - route-t3 (final)
     - de85493
     - detailed route, fill, GDS
     - 466,088 with fill
     - -19.8
     - -171.6
     - +2.8
     - 0
     - 0 (router)
     - 98.2% with fill
     - Clock tree and global route
   * - route-t3-2 (placement)
     - c7d5110, b68bec7
     - detailed placement
     - 65,791
     - +4.3
     - 0
     - -7.0
     - --
     - --
     - 52.8%
     - Second pass and timing ECO
   * - route-t3-2 (tree)
     - c7d5110, b68bec7
     - clock tree and repair
     - 71,693
     - +14.9
     - 0
     - +12.6
     - --
     - --
     - 55.1%
     - Second pass and timing ECO
   * - route-t3-2 (global route)
     - c7d5110, b68bec7
     - global route
     - 71,745
     - +13.9
     - 0
     - +10.1
     - 0
     - --
     - 55.1%
     - Second pass and timing ECO
   * - route-t3-2 (final)
     - c7d5110, b68bec7
     - detailed route, extracted
     - 71,745
     - -10.1
     - -207.2
     - +0.9
     - 0
     - 0 (router)
     - 55.1%
     - Second pass and timing ECO
   * - eco-t3-2
     - c1f0e0d
     - ECO, fill, GDS, second sign-off run
     - 71,772
     - +0.6
     - 0
     - +5.7
     - 0
     - 0 (router); drc pass
     - 55.1%
     - Second pass and timing ECO
   * - clean-t3-2
     - 7b54553
     - clean checkout, make signoff (no ECO)
     - 71,745
     - -10.1
     - -207.2
     - +0.9
     - 0
     - 0 (router); drc pass
     - 55.1%
     - Second pass and timing ECO
   * - eco-t3-2b
     - 3d46a51
     - ECO with driver upsizing, views (flow's timer)
     - 71,772
     - -1.1
     - -3.3
     - +5.7
     - 0
     - 0 (router)
     - 55.1%
     - Second pass and timing ECO
   * - eco-t3-2c
     - b4338ae
     - ECO with a 15 ps margin, third sign-off run
     - 71,772
     - +17.2
     - 0
     - +5.3
     - 0
     - 0 (router); drc pass
     - 55.1%
     - Second pass and timing ECO
   * - place-t5
     - c468e9e with synthesis by module and flops named after flattening (never committed)
     - detailed placement; tree trials 0 to D
     - 69,431 (synthesis)
     - +26.2
     - 0
     - -7.1
     - --
     - --
     - 52.9%
     - Closure pass
   * - place-t6
     - 500a2a2
     - detailed placement
     - 66,212
     - +4.7
     - 0
     - -8.6
     - --
     - --
     - 53.0%
     - Closure pass
   * - route-t6 (tree)
     - e14f05a
     - clock tree and repair
     - 71,236
     - +21.8
     - 0
     - +13.8
     - --
     - --
     - 54.8%
     - Closure pass
   * - route-t6 (global route)
     - e14f05a
     - global route
     - 71,465
     - +9.2
     - 0
     - +9.6
     - 0
     - --
     - 54.9%
     - Closure pass
   * - route-t6 (detailed route)
     - e14f05a
     - detailed route, extracted (flow's timer)
     - 71,465
     - -17.3
     - -18.6
     - +5.3
     - 0
     - 0 (router)
     - 54.9%
     - Closure pass
   * - eco-t6
     - c0112ab
     - ECO in three attempts, final database and views (flow's timer)
     - 71,469
     - +17.6
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 54.9%
     - Closure pass
   * - fourth sign-off run
     - c0112ab (configuration 09a45e7)
     - make signoff on eco-t6
     - 71,469
     - +17.6
     - 0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 54.9%
     - Closure pass
   * - clean-t4 (place, tree, route)
     - 18d7690 (flow 742eaf0), clean clone
     - detailed route
     - 71,285
     - -24.1 (extracted)
     - -406.6
     - -2.4
     - 0
     - 0 (router)
     - 54.9%
     - Clean rebuild, ECO and release 1.0
   * - fifth sign-off run
     - 18d7690
     - make signoff on clean-t4 after its ECO
     - 71,293
     - -16.9
     - -185.8
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - Clean rebuild, ECO and release 1.0
   * - sixth sign-off run
     - bb527e8 (ECO split)
     - make signoff, ECO onward
     - 71,336
     - -12.3
     - -217.6
     - +6.5
     - 0
     - 0 (router); drc pass
     - 54.9%
     - Clean rebuild, ECO and release 1.0
   * - seventh sign-off run (release 1.0)
     - 02c4c98 (ECO margin 35 ps); release run at aa264d7
     - make signoff, ECO onward
     - 71,337
     - -3.4
     - -23.0
     - +6.7
     - 0
     - 0 (router); drc pass
     - 54.9%
     - Clean rebuild, ECO and release 1.0; Hand-off views and node acceptance
   * - trial H2 (tree, route)
     - 18d7690 with a scratch tree script
     - detailed route, four threads
     - 71,363 (global route)
     - -7.3 (extracted)
     - -7.3
     - --
     - 0
     - 0 (router)
     - 54.9%
     - Clean rebuild, ECO and release 1.0
   * - clock ECO (t5)
     - dff3347
     - clock ECO on the route database of clean-t4b
     - --
     - -13.2 (extracted)
     - -25.8
     - -2.7
     - 0
     - 0 (router)
     - --
     - Clock leaf ECO after routing
   * - eighth sign-off run
     - dff3347
     - make eco, gds, views, handoff; signoff run --record
     - 71,372
     - -35.4
     - -1,736.4
     - +4.8
     - 0
     - 0 (router); drc pass
     - --
     - Clock leaf ECO after routing
   * - clock ECO (t6)
     - 792ee59
     - clock ECO on the route database of clean-t4b, three attempts
     - --
     - -13.7 (extracted)
     - -13.7
     - -1.0
     - 0
     - 0 (router)
     - --
     - Clock ECO on the routed load, and a timing ECO on kept wires
   * - timing ECO scratch (eco5)
     - d8827f8
     - timing ECO on the clock ECO database of t5, four threads
     - 71,355
     - +3.1 (extracted)
     - 0.0
     - +4.7
     - 0
     - 0 (router)
     - 54.9%
     - Clock ECO on the routed load, and a timing ECO on kept wires
   * - ninth sign-off run
     - 792ee59 (run t6); signoff/pending at aa8954a
     - make eco, gds, views, handoff; signoff run --record
     - 71,368
     - +12.0
     - 0.0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 54.9%
     - Clock ECO on the routed load, and a timing ECO on kept wires
   * - tenth sign-off run (t7)
     - d65ab78 (reverted in 743d596); records at 65c968b
     - make clock_eco eco signoff in a scratch clone; signoff run --record there
     - 71,368
     - +12.2 (final stage)
     - 0.0
     - +5.1
     - 0
     - 0 (router); electrical fails (7 SE pins, 337.5 ps)
     - --
     - Clock ECO on the routed load, and a timing ECO on kept wires
   * - eleventh sign-off run (t8)
     - 45a2729 (flow, uncommitted in the scratch clone)
     - make eco (two passes) on t7's clock ECO database, then make signoff; signoff run --record there
     - 71,370
     - +12.2
     - 0.0
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - A second timing ECO pass on its own routing, and a clean rebuild
   * - clean9
     - f40163d, clean clone
     - stopped in the clock ECO; route database equal to t7's
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - A second timing ECO pass on its own routing, and a clean rebuild
   * - clean10
     - 45a2729, clean clone
     - lost with the machine during the clock ECO; routing (DEF) equal to clean9's
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - A second timing ECO pass on its own routing, and a clean rebuild
   * - twelfth sign-off run (clean11)
     - 5248144, clean clone
     - make signoff THREADS=8 from an empty build folder; signoff run --record and own checks inside it
     - 71,370
     - +12.2
     - 0.0
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - A second timing ECO pass on its own routing, and a clean rebuild
   * - release 1.1 (clean11)
     - 8cdcb38 (tag release-1.1)
     - signoff run --release on the build folder of run clean11
     - 71,370
     - +12.2
     - 0.0
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - A second timing ECO pass on its own routing, and a clean rebuild
   * - thirteenth sign-off run (clean12)
     - 43e3ffe, clean clone
     - make signoff THREADS=8 from an empty build folder; base only; figures and final DEF equal to clean11's
     - 71,370
     - +12.2
     - 0.0
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - ECO 1: residual saturation count
   * - ECO 1 trial
     - flow of 0319cfe to 459c456, uncommitted steps
     - ECO stages on links to clean11's final files in the main checkout; sign-off stopped after structure, equiv and frozen failed
     - 71,476
     - --
     - --
     - --
     - --
     - 0 (router)
     - 55.0%
     - ECO 1: residual saturation count
   * - ECO 1 (eco12)
     - 29faa20 (stages), e863f7c (sign-off)
     - make eco-signoff THREADS=8 on a copy of clean11's build; SIGNOFF OPEN, rtl pending (tool row)
     - 71,476
     - +20.4
     - 0.0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 55.0%
     - ECO 1: residual saturation count
   * - release 1.2 (eco12)
     - 2a241e2
     - signoff run --release on run eco12's build; SIGNOFF FAIL, 29 passed, rtl failing (open, tool row)
     - 71,476
     - +20.4
     - 0.0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 55.0%
     - ECO 1: residual saturation count
   * - fourteenth sign-off run (clean13), base
     - 6f7f62b, clean clone
     - make signoff THREADS=8 from an empty build folder, both levels; base SIGNOFF PASS, 28 checks, final DEF equal to clean12's
     - 71,370
     - +12.2
     - 0.0
     - +5.1
     - 0
     - 0 (router); drc pass
     - 54.9%
     - ECO 1: residual saturation count
   * - fourteenth sign-off run (clean13), ECO 1
     - 6f7f62b, clean clone
     - the same make signoff, ECO level; SIGNOFF OPEN, 28 checks, rtl pending (tool row); final DEF equal to eco12's
     - 71,476
     - +20.4
     - 0.0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 55.0%
     - ECO 1: residual saturation count
   * - release 1.2 (clean13)
     - 6f7f62b (release 1.2 is 2a241e2; 6f7f62b adds records only)
     - signoff run --release on run clean13's build; SIGNOFF FAIL, 29 passed, record 21 of 21, rtl failing (open, tool row)
     - 71,476
     - +20.4
     - 0.0
     - +5.2
     - 0
     - 0 (router); drc pass
     - 55.0%
     - ECO 1: residual saturation count
   * - r20a (release 2.0's first routed run)
     - ff00dd7, clean clone
     - make final with release 1.1's flow on release 2.0's RTL; detailed route, stopped in the clock ECO; the tree stage and extracted route gave the hold repair's routing margin
     - 71,100 (global route)
     - +12.3 (global route)
     - 0.0
     - +10.2 (global route)
     - 0
     - 0 (router)
     - 54.8%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r20b
     - measures of 17e57f2 before its last two changes, four threads
     - make cts: leaf balance, scan order, setup guard, 15 ps hold margin; 1,882 hold buffers
     - 69,055
     - +17.4 (tree stage)
     - 0.0
     - +12.4 (tree stage)
     - --
     - --
     - 54.4%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r20c
     - 17e57f2, clean clone (clock ECO onward with b0dae77's flow/clock_balance.tcl)
     - make signoff, stopped in the clock ECO on a pad name; continued through the timing ECO's first pass; 1,445 hold buffers there
     - 68,762 (global route)
     - +13.3 (global route); +10.3 before the timing ECO
     - 0.0
     - +8.4 (global route); +1.4 before the timing ECO
     - 0
     - 0 (router)
     - 54.3%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r20t
     - scratch tree stages on r20b's placed database, four threads
     - SRAM clock lead trials at the tree stage; not adopted in the first form (register spread 98.7 ps), adopted as taps (63d842c)
     - 67,816 (first trial)
     - +20.8 (first trial)
     - 0.0
     - +6.4 (first trial)
     - --
     - --
     - 54.0%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r20d
     - b0dae77, clean clone
     - make signoff, cut off in the hand-off stage by the machine's shutdown (build lost); timing ECO left 1,319 hold buffers, setup +11.0 on its extracted wires
     - --
     - +11.0 (timing ECO, extracted)
     - 0.0
     - +4.5 (timing ECO, extracted)
     - 0
     - --
     - --
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r20e
     - 63d842c, clean clone
     - make signoff, cut off in the clock ECO by the machine's shutdown (build lost); tree stage 368 hold buffers
     - 67,550 (tree stage)
     - +19.4 (tree stage)
     - 0.0
     - --
     - --
     - --
     - --
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r21a
     - bc76479, clean clone; timing ECO's second pass again with ba1b0d4
     - make signoff; stopped in the timing ECO's second pass on a taken name, resumed there; 445 hold buffers after the first pass; SIGNOFF FAIL (setup +7.0 ps SS, hold -0.25 ps FF, SE slew), power 54.97 mW
     - 67,749 (before the second pass)
     - +8.9 (second pass, extracted, before its repairs)
     - 0.0
     - +5.7 (second pass, extracted, before its repairs)
     - 0
     - 0 (router)
     - 54.1%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r21b
     - 8c5f8cb (bc76479 with the SRAM clock taps off), clean clone, seven threads; second pass again as r21a
     - make signoff; stopped and resumed as r21a; 1,316 hold buffers after the first pass
     - --
     - +12.0 (second pass, extracted, before its repairs)
     - 0.0
     - +4.4 (second pass, extracted, before its repairs)
     - 0
     - 0 (router)
     - --
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r22a
     - bbac5f2 (checked out at a9fe3a0 before the timing ECO), clean clone; from the final stage at 29fd75c (a branch: a9fe3a0 with 87f612a's final stage)
     - make signoff; stopped in the hand-off SDC check on the tie nets' names, resumed from the final stage; SIGNOFF PASS (28); own targets 15 of 17 (skew over all flops 48.3 / 33.0 ps missed), 486 hold buffers, power 55.04 mW
     - 67,821
     - +17.8 (sign-off, SS)
     - 0.0
     - +5.7 (sign-off, FF)
     - 0
     - 0
     - 54.1%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r22b
     - 87f612a (main); r22a's build copied after detailed route; clock ECO and timing ECO at 08c6eea, six threads; from the final stage at 87f612a
     - make signoff; stopped and resumed as r22a; SIGNOFF PASS (28); every own check passes (targets 17 of 17, node acceptance 39 of 39), 487 hold buffers, power 55.04 mW, skew 28.7 / 26.0 ps
     - 67,824
     - +16.4 (sign-off, SS)
     - 0.0
     - +5.5 (sign-off, FF)
     - 0
     - 0
     - 54.1%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - r23
     - 87f612a, clean clone, empty build folder
     - make signoff in one invocation; SIGNOFF PASS (28), final DEF and figures equal r22b's; own checks as r22b's
     - 67,824
     - +16.4 (sign-off, SS)
     - 0.0
     - +5.5 (sign-off, FF)
     - 0
     - 0
     - 54.1%
     - Release 2.0: respin with ECO 1 in the RTL, hold and power recovery
   * - f0
     - ae42437 (release 2.0's RTL, flow at 887.784 ps), four threads
     - detailed placement; endpoint classes at 887.784 ps
     - 67,519
     - -16.4 (887.784 ps)
     - -555.9
     - -4.9
     - --
     - --
     - 53.5%
     - Release 3.0: the 1.1264 GHz speed grade
   * - r30a
     - 393ba0c (release 2.0's RTL), clean clone
     - make signoff; stopped after detailed route for run r30b; routed and extracted: 566 endpoints under 0 ps at 887.784 ps, tree stage -61.0 ps
     - 69,239 (global route)
     - -56.8 (extracted, 887.784 ps)
     - --
     - +8.0 (global route)
     - --
     - --
     - --
     - Release 3.0: the 1.1264 GHz speed grade
   * - m1
     - 1a73834 (engine and context store changes), four threads
     - tree stage; 11 endpoints under 0 ps at placement, 70 at the tree stage
     - 70,562 (tree stage)
     - -22.4 (tree stage, 887.784 ps)
     - -384.9
     - +7.9
     - --
     - --
     - 53.7% (placement)
     - Release 3.0: the 1.1264 GHz speed grade
   * - r30b
     - 3ab71ee, resumed at 3f26b10 (the hand-off's SDC comparison)
     - sign-off at both grades; SIGNOFF FAIL on the die area alone; own
       checks miss the skew (63.2 / 54.1 ps), the Icarus start, the node
       acceptance and the LEF pins
     - 69,813 placed
     - +12.5 at 887.784 ps, +66.9 at 976.5625 ps (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0 violations
     - 54.4% (routed)
     - Release 3.0: the 1.1264 GHz speed grade
   * - r30d
     - 51e93b9 (clock trunk rehang) on run r30b's routed database
     - sign-off at both grades; SIGNOFF FAIL on the die area alone; skew
       25.6 / 21.4 ps (SS / FF) meets the own target
     - --
     - +18.0 at 887.784 ps, +68.3 at 976.5625 ps (sign-off)
     - 0
     - +5.0 (FF)
     - --
     - --
     - --
     - Release 3.0: the 1.1264 GHz speed grade
   * - r30f
     - 7aa2e10 (frozen outline, Icarus-clean RTL), empty build folder
     - started; floorplan at 54.4%, outline.die passes
     - --
     - --
     - --
     - --
     - --
     - --
     - 54.4% (floorplan)
     - Release 3.0: the 1.1264 GHz speed grade
   * - r31
     - ed78dc1 (APB handshake mend, plain APB reset synchronizer), empty build folder, 12 threads
     - stopped in detailed route once the APB reset test showed the RTL wrong
     - --
     - +16.8 (placement)
     - 0
     - --
     - --
     - --
     - 53.7% (placement)
     - APB reset handshake and release 3.0's layout
   * - r32
     - 11692e6 (reset synchronizer with asynchronous clear), empty build folder, 12 threads
     - sign-off at both grades; SIGNOFF FAIL on ``electrical`` alone (3 pins over the slew limit behind the timing ECO's split buffers); own checks miss the skew (32.2 ps at SS)
     - 68,230 placed
     - +17.6 at 887.784 ps (timing ECO, extracted)
     - 0
     - +5.8 (FF)
     - 0
     - 0 violations
     - 54.6% (routed)
     - APB reset handshake and release 3.0's layout
   * - r33
     - a691cb5 (the ECO upsizes a split net's driver) on a copy of run r32's build folder, from the timing ECO on
     - sign-off at both grades; SIGNOFF PASS at both; own checks miss the skew only
     - 69,824 routed
     - +17.3 at 887.784 ps, +80.2 at 976.5625 ps (sign-off)
     - 0
     - +5.9 (FF; shift +3.2)
     - 0
     - 0 violations
     - 54.6% (routed)
     - APB reset handshake and release 3.0's layout
   * - r34
     - 163d33e (rehang hangs late gates on their parent's input net) on a copy of run r33's build folder, from the clock trunk rehang on
     - clock ECO; stopped: the trunk net's new load put other leaves 7 to 9 ps later, ECO prediction 285.2 to 319.2 ps
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - Clock skew of release 3.0's layout
   * - r35
     - af2c7a3 (rehang moves the late gates' parent) on the same folder, from the rehang on
     - timing ECO; stopped: 285.9 to 316.5 ps after the clock ECO (30.6 ps), a notch gate behind its tree-stage pad the latest
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - Clock skew of release 3.0's layout
   * - r39
     - 2f71548 (dropped-transfer mend, rehang rule for LVT leaves), empty build folder, 12 threads, stopped in the timing ECO; then ab4be80 (clock ECO spread rounds) on the same folder from the clock ECO on
     - sign-off at both grades; SIGNOFF PASS at both (28 checks each); own checks pass but the targets script (mean clk insertion at the port registers 302.5 ps at SS against 300; skew 26.7 ps)
     - 70,241 routed
     - +8.4 at 887.784 ps, +97.2 at 976.5625 ps (sign-off)
     - 0
     - +5.2 (FF; shift +5.8)
     - 0
     - 0 violations
     - 54.6% (floorplan)
     - Dropped APB transfers and main's layout
   * - r38b
     - 8ce6291 (ECO routing routes a net left without a wire) on r38's folder, from the clock rehang on
     - sign-off at both grades; SIGNOFF PASS at both (28 checks each); own checks pass but the targets script (skew 30.7 ps at SS)
     - --
     - +8.0 at 887.784 ps, +85.3 at 976.5625 ps (sign-off)
     - 0
     - +5.5 (FF; shift +1.2)
     - 0
     - 0 violations
     - --
     - Full scan of the APB reset synchronizer
   * - r38
     - def2099 (main's RTL with full scan), empty build folder, 12 threads
     - sign-off at both grades; SIGNOFF FAIL at both (crossings on the former configuration; routing, lvs and parasitics on one net without a wire); own checks pass but the targets script (skew 30.7 ps at SS)
     - 70,323 routed
     - +6.5 at 887.784 ps, +85.4 at 976.5625 ps (sign-off)
     - 0
     - +5.5 (FF; shift +1.6)
     - 0
     - 0 violations, 1 net without a wire
     - 54.9% (ECO pass 2)
     - Full scan of the APB reset synchronizer
   * - r37
     - 67a8536, then d2eb00e (rehang takes out tree-stage pads) on the same folder, from the rehang on
     - rehang stopped on a Tcl error at 67a8536; at d2eb00e stopped in the clock ECO, which run r36 had reached with the same database
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - Clock skew of release 3.0's layout
   * - r36
     - d2eb00e, empty build folder, 12 threads (tree-stage and routed databases equal run r32's)
     - sign-off at both grades; SIGNOFF PASS at both; every own check passes (skew 27.7 ps at SS); release runs at c8db5d2: SIGNOFF PASS at both (29 checks each)
     - 69,823 routed
     - +19.1 at 887.784 ps, +80.0 at 976.5625 ps (sign-off)
     - 0
     - +5.3 (FF; shift +5.3)
     - 0
     - 0 violations
     - 54.6% (routed)
     - Clock skew of release 3.0's layout
