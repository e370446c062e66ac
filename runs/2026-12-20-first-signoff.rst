First sign-off run
==================

``signoff run signoff/manaus_ec.toml`` with every group, on the routed
database, GDS and extracted views of run route-t3 (commit de85493). The
layout was synthesized before the sine table package took its packed form;
the two forms were proved equal with a Yosys equivalence check of the two
modules that use the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items
   * - slack
     - fail
     - setup -19.8 ps at the slow corner in ``func`` (16 endpoints, a notch
       enable behind its clock gate to the engine's discard counter); hold
       -19 ps in ``shift`` from ``scan_in[6]`` to the first scan input.
       Hold in ``func`` and setup at the fast corner pass.
   * - clocks
     - fail
     - clock-pin slew 99.5 ps at the typical corner against 60 ps, on 26
       pins behind lightly buffered clock-gate nets
   * - electrical
     - fail
     - 11 to 41 pins over the 320 ps slew limit per corner; 16 ports
       without a buffer, ``scan_in`` among them
   * - ir
     - fail
     - VDD 4.03% (28 mV) against 3%, worst at the register file
   * - drc
     - pass
     - no judged marker; 31,279 markers in rules that stock blocks also
       break
   * - lvs, routing, antenna, equiv, gatesim, structure, crossings,
       placement, grid, macros, power, parasitics, corners
     - pass
     - routing 0 violations; crossings 7 of 7
   * - lock, design, size, bench, coverage, mutants, sdc, constrained,
       exceptions
     - pass
     -
   * - rtl, goals, record
     - not judged
     - the run was stopped before it judged these, so it gave no verdict
       and no report; ``record`` also needs ``runs/signoff.csv``

Causes and next fixes
---------------------

The setup miss comes from about 880 ps of logic between a notch enable and
the engine's discard counter, launched 60 ps late behind the notch's clock
gate; registering the discard decision removes it. Hold repair with a 15 ps
margin inserted 5,703 buffers, some on flop outputs of setup-critical paths
(one adds 38 ps to the worst path); shift-mode hold should be repaired on
the scan inputs alone. The clock-pin slew comes from the small trees under
the clock gates, which need their own buffering. The drop on VDD is highest
at the register file, the only macro away from the north edge, and needs
more feed points or wider M8 and M9 straps there.
