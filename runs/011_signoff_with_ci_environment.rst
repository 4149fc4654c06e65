Run 11: make signoff from a clean checkout, with the kit's location unset
========================================================================

``make signoff`` ran again on a fresh clone of commit 8a8eed9, with an empty build folder,
an empty home folder and ``PDK_ROOT``, ``PDK`` and ``FLOW_HOME`` removed from the
environment, so that the Makefile's own defaults (exported to the flow since run 10)
had to reach every stage. It took 31 minutes on 8 cores, 9 of 9 steps passed, and both
levels gave SIGNOFF PASS again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 68
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 28 checks
     - 325
   * - ``make track_core``
     - pass
     - 162
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks
     - 1102
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 215
   * - ``make four-state``, ``make scan-shift``, ``make check-sram-registers``,
       ``make formal``
     - pass
     - 7

Excerpts from the two verdicts::

    SIGNOFF PASS sector_finder: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
      setup_slack_ns=0.57372 hold_slack_ns=0.14296 power_mw=10.557
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
      setup_slack_ns=0.58426 hold_slack_ns=0.059161 power_mw=146.81

Flat timing::

    func  ss  setup +0.626  hold +0.358  insertion 4.554  skew 0.343  FB offset +0.070  pass
    func  ff  setup +3.765  hold +0.050  insertion 1.690  skew 0.148  FB offset +0.026  pass
    shift ss  setup +3.377  hold +0.335                                                pass
    shift ff  setup +4.112  hold +0.041                                                pass

The final DEF and netlist of each level are byte-identical to run 10's; the GDS files
differ from run 10's in their bytes and were not compared shape by shape. Every figure
above equals run 10's. Only documents changed between the two commits, apart from the
Makefile's export of the kit's location.
