Run 3: the partition signed off
===============================

After the bench fixes of run 2 (the period argument at the partition level, the test-mode
and sparse-hit runs), the same routed ``sector_finder`` of run 2 went through one whole
``signoff run signoff/sector_finder.toml`` at commit e1f1632, on 8 cores in 5.5 minutes.
The verdict was ``SIGNOFF PASS sector_finder: 28 passed; not applicable: frozen, macros,
rebuilt, levels, goals, faults``.

Excerpts of the report::

    PASS  bench        15 of 15 items passed    (tested as dut.u_sector0 to dut.u_sector3)
    PASS  gatesim      24 of 24 items passed
    PASS  coverage      3 of  3 items passed
    PASS  mutants       2 of  2 items passed    (6 set aside by rule and redrawn)
    PASS  equiv, rtl                            (compared with scan_en = 0)
    PASS  slack        36 of 36 items passed    setup +0.574 ns (ss), hold +0.143 ns (ff)
    PASS  clocks       10 of 10 items passed    insertion 1.645 ns, skew 0.071 ns, slew 129 ps
    PASS  power         3 of  3 items passed    10.56 mW on the workload
    PASS  ir            2 of  2 items passed    0.0076% (0.137 mV), fed over its 63 met4 pins
    PASS  drc           3 of  3 items passed    density not checked
    PASS  lvs           8 of  8 items passed

Before and after run 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2
     - Run 3
   * - sdc
     - 20 of 22 (scan ports without a budget in func)
     - 22 of 22
   * - bench, coverage, mutants, gatesim
     - fail or error
     - pass
   * - power, IR drop
     - not measured
     - 10.56 mW, 0.0076%
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The partition's IR drop is measured with ideal supplies at its own pins; at the top the
partition hangs from the top's met5 straps, whose drop is the top's share (2%). The
figures are recorded in ``runs/signoff.csv``.
