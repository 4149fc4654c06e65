Run 9: both levels pass their whole sign-off runs
=================================================

With the top's scan chains in (run 7) and ``signoff/pending`` empty, the top went through a
whole ``signoff run signoff/track_core.toml --record`` at commit 0c92a18, with the
partition's passing run of run 3 under it (8 cores, 25 minutes, the DRC deck most of it).
The verdict was ``SIGNOFF PASS track_core: 30 passed; not applicable: frozen, rebuilt,
faults, record``. A first attempt had stopped on the pending rows that the scan had made
empty (``nothing fails under the pending row``), and was ended to rerun without them.

Excerpts::

    PASS  structure     6 of 6   (no constant output: the scan outputs are driven)
    PASS  equiv, rtl             compared with scan_en = 0 and u_sector*/scan_in* = 0
    PASS  crossings     6 of 6
    PASS  slack        42 of 42  setup +0.584 ns, hold +0.059 ns
    PASS  clocks       10 of 10  port skew 0.241 ns, clock slew 110 ps
    PASS  ir            4 of 4   VDD 0.435%, VSS 0.433%, vdda_pll 0.057%, vssa_pll 0.057%
    PASS  power                  146.81 mW
    PASS  drc, lvs
    PASS  levels                 sector_finder's run says PASS
    PASS  goals                  crossing cycles 4, latency 15, lost crossings 0

Flat timing on both levels' sign-off netlists and parasitics (``make flat-timing``)::

    func  ss  setup +0.626  hold +0.358  insertion 4.554  skew 0.343  FB offset +0.070  pass
    func  ff  setup +3.765  hold +0.050  insertion 1.690  skew 0.148  FB offset +0.026  pass
    shift ss  setup +3.377  hold +0.335                                                pass
    shift ff  setup +4.112  hold +0.041                                                pass

The flat timing script first stopped on the eight falling-edge scan head registers,
because it measures the tree on rising-edge registers only and stops on any other. It now
takes the head registers by name (``scan_head_*``), counts them apart (8) and still stops
on any other falling-edge register.

Placed cells: 17,491 in each partition and 9,617 at the top, 79,581 in all. The run's
figures are recorded in ``runs/signoff.csv``.

Not done in this run: ``make signoff`` from a clean checkout, which rebuilds every level
and runs all of the above in one go, has not been run end to end.
