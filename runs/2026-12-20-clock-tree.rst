Clock tree and global route
===========================

The placed design of run place-t3 was taken through clock tree synthesis,
repair at both corners and global routing (run route-t3).

Clock tree
----------

The SRAM clock pins were disconnected before the tree was built and hung on
the nearest leaf of the register tree afterwards, and clock wires were
estimated on M5. The ``clk`` tree uses LVT buffers (BUFx4 to BUFx12) from the
south-centre pin. The measured latencies, from the flow's clock report after
repair:

::

    clk slow early: 11871 register pins, insertion mean 300.8 min 265.1 max 338.0, skew 72.9
    clk slow early port registers: 86, insertion mean 304.7 min 293.7 max 308.8, skew 15.1
    clk fast early: 11871 register pins, insertion mean 175.6 min 154.5 max 194.8, skew 40.3

The mean insertion delay meets the plan's 300 ps at the slow corner within
a picosecond, and the port registers lie within 15 ps of each other, but the
spread over all registers is 73 ps at the slow corner against the plan's
30 ps. The latest sinks sit behind the clock gates of the engine and the
echo taps, which the tree builder balances only coarsely against the free
branches.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - After placement (ideal clocks)
     - +4.1
     - 0
     - -7.6
     - 66,638
     - 53.0%
   * - After the tree and repair
     - +1.4
     - 0
     - +13.7
     - 73,359
     - 55.5%
   * - After global route
     - -0.1
     - -0.1
     - +10.0
     - 73,444
     - 55.5%

Hold repair with a 15 ps margin added most of the 6,700 cells. Global
routing finished with no overflow on any layer (M2 at 41% of its resource,
M7 at 1%), in 21 seconds:

::

    Total          3505009        721012           20.57%             0 /  0 /  0

Detailed route and the final database
--------------------------------------

Detailed routing converged in five iterations (26,402 violations after the
first, then 4,087, 3,213, 16 and 0). After fill, extraction at both corners
gave, by the flow's timer:

::

    setup_wns_slow_ps -19.8
    setup_tns_slow_ps -171.6
    hold_wns_slow_ps 19.7
    setup_wns_fast_ps 258.3
    hold_wns_fast_ps 2.8

The worst setup path starts at a notch enable flop behind the notch's own
clock gate (launch clock 352 ps) and ends at the engine's discard counter
(capture clock 290 ps), through 20 levels of logic that decide whether a
software write discards a result. The gated launch clock costs 60 ps and the
logic is about 880 ps, so the fix is in the RTL: register the discard
decision before the counter. A few nets also miss the 320 ps slew limit by
up to 45 ps.

Not checked in these runs
-------------------------

The first whole sign-off run on this database and GDS had not finished when
this record was written, so DRC, LVS, IR drop, power, crossings and the
netlist simulations are not judged here. The skew over all registers misses the
plan, and is listed in the open items.
