Run 5: the top's first whole sign-off, and flat timing across the hierarchy
===========================================================================

The routed top of run 4, at commit 4173a05, went through one whole ``signoff run
signoff/track_core.toml`` (8 cores, 17 minutes), with the partition's passing run of run 3
under it. Flat timing then joined both levels' sign-off netlists and parasitics
(``make flat-timing``).

Sign-off verdict: ``SIGNOFF FAIL track_core: 28 passed; failed: structure, crossings,
record``. Excerpts::

    FAIL  structure    fail constant_output: 8 constant outputs not listed: scan_out[0] ...
    FAIL  crossings    2 crossings with no [[crossing]] entry: u_pll.LOCK (asynchronous)
                       to u_reset_sync.second_stage (clk_core)
    ERROR record       runs/signoff.csv has no row for track_core
    PASS  slack        42 of 42, setup +1.210 ns, hold +0.053 ns
    PASS  clocks       port skew 0.355 ns at ss (at most 0.5), clock slew 114 ps
    PASS  electrical   19 of 19
    PASS  ir           VDD 0.433% (at most 2), VSS 0.431%, vdda_pll 0.057%, vssa_pll 0.057%
    PASS  power        146.06 mW, of which 130.58 mW in the macros' own figures
    PASS  drc          236 KLayout rules, 0 markers (density not checked)
    PASS  lvs          11 of 11; partitions, SRAMs and PLL as black boxes
    PASS  levels       sector_finder's run says PASS
    PASS  goals        bench_crossing_cycles 4 (at most 4), bench_latency_cycles 15
                       (at most 18), bench_lost_crossings 0 (at most 0)

The ``crossings`` miss is the PLL's lock status, which joins ``rst_n`` ahead of the reset
synchronizer; it is now listed as a reset crossing. The ``structure`` miss is the top's
scan, which is not inserted yet (signoff/pending). ``record`` needs a run with
``--record``.

A second whole run, at commit d83f039 with the lock crossing listed and the scan miss in
``signoff/pending``, ended ``SIGNOFF OPEN track_core (not signed off): 29 passed; open:
structure``, with the same figures, which it recorded in ``runs/signoff.csv``.

Flat timing, one session per mode and corner, both levels' final netlists and SPEF (the
partition's once per instance)::

    func  ss  setup +0.918  hold +0.461  insertion 5.254  skew 0.560  FB offset -0.171  pass
    func  ff  setup +3.649  hold +0.105  insertion 1.904  skew 0.212  FB offset -0.057  pass
    shift ss  setup +20.370 hold +0.342                                                pass
    shift ff  setup +23.119 hold +0.089                                                pass

Across the boundary the worst paths keep at least 2.26 ns of setup and 0.47 ns of hold.
Insertion is measured from ``u_pll/CLK`` to every top and partition register (limit
6.0 ns at ss), skew over the flat design (limit 0.7 ns), and the feedback tap as the
arrival at ``u_pll/FB`` against the mean arrival at the 258 hit port registers (limit
0.25 ns). Every loaded net carried parasitics and the SPEF gave no warning. The worst
setup path lies inside ``u_sector2`` (history to fabric count), the worst hold in the top
(own-hit delay to window).

Placed cells at the end of the flow: 17,491 in each partition (with 2,765 scan flops,
111 clock buffers and 1,138 hold buffers) and 9,220 at the top, 79,184 in all, against
the 69,908 counted at placement in run 1.
