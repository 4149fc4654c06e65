Run 10: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit 8c97fb9 with an empty build folder, on 8
cores. It rebuilt the partition and the top from RTL to GDS with their hand-off views, ran
the whole sign-off of each level and then the project's own checks, all in one go, in
27 minutes. Both levels gave SIGNOFF PASS and every check passed, so the design is
signed off at this commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``: partition to GDS and views
     - pass
     - 58
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 28 checks
     - 276
   * - ``make track_core``: top to GDS and views
     - pass
     - 143
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks
     - 954
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 172
   * - ``make four-state`` (RTL, synthesized and final netlists)
     - pass
     - 2
   * - ``make scan-shift``
     - 8 chains pass
     - 1
   * - ``make check-sram-registers``
     - pass
     - 0
   * - ``make formal``
     - pass
     - 1

Excerpts from the top's sign-off report::

    PASS  lock         2 of 2   0 of 2 locked files are missing or changed
    PASS  bench       16 of 16
    PASS  coverage     3 of 3   lines 318 of 318, branches 125 of 125
    PASS  mutants      2 of 2   29 of 30 caught; survivor: u_mask_reader.held is never reset
    PASS  slack       42 of 42  setup +0.584 ns (scan_out[6], func, ss), hold +0.059 ns
    PASS  clocks      10 of 10  port skew 0.139 ns (ss), clock slew 110.3 ps (tt)
    PASS  ir           4 of 4   VDD 0.435%, VSS 0.433%, vdda_pll 0.057%, vssa_pll 0.057%
    PASS  power                 146.8 mW (test=workload, tt)
    PASS  drc, lvs              (950 s and 514 s)
    PASS  levels       1 of 1   sector_finder's run says PASS
    PASS  record      18 of 18
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults

SRAM paths, read from the top's sign-off timing path list (func mode). They rest on the
macro's typical-only view with a 10% derate, so they are estimates::

    port 1 read, dout1 to the mask registers     setup +3.469 ns (ss)  +4.784 ns (ff)
    port 0 read, dout0 to reg_rdata              setup +1.092 ns (ss)  +3.957 ns (ff)
    into the macro, worst din0[6]                setup +6.188 ns (ss)
    chip select csb0                             hold  +0.337 ns (ff)

Flat timing (``make flat-timing``)::

    func  ss  setup +0.626  hold +0.358  insertion 4.554  skew 0.343  FB offset +0.070  pass
    func  ff  setup +3.765  hold +0.050  insertion 1.690  skew 0.148  FB offset +0.026  pass
    shift ss  setup +3.377  hold +0.335                                                pass
    shift ff  setup +4.112  hold +0.041                                                pass

Scan shift (``make scan-shift``)::

    scan chain 0: 1698 cycles traced, marker back after 1698, 0 of 144 bits wrong
    ...
    scan chain 7: 1697 cycles traced, marker back after 1697, 0 of 145 bits wrong
    scan shift check: PASS (8 chains, 1842 shift cycles)

What changed since run 9
------------------------

* The resets test gained a phase in test mode in which the master's request is dropped
  while ``test_clk`` is stopped and ``rst_n`` is low. The mutant that leaves the request
  synchronizer's first stage without reset is now caught by it (the runs with seeds 5 and
  6 both fail on it). One mutant survives, ``u_mask_reader.held`` without reset, for the
  reason given in run 6.
* ``make track_core`` writes the top's hand-off views (LEF, timing views for func and
  shift at ss, tt and ff, SPEF at each corner, the resolved SDC of each mode, netlist, GDS
  and the PLL's views), and ``make signoff`` builds them. The feedback arrivals written
  beside the func views are 4.018 ns (ss), 2.188 ns (tt) and 1.445 ns (ff).
* CI asks for coverage at both levels as well.
* The floorplan as built was reviewed (third review in the design review); the
  specification's floorplan section now derives the bands and the die from the layout's
  rules. No design file changed for it.

A first clean run at commit 7f9d5df passed in the same way in 31 minutes, but it was
cloned into a folder where the sign-off command found no locked limits to compare, so its
lock check was not applicable and the run is not counted. The run above compared them.

The layout is the same as in run 9: the clean rebuild gave the same DEF, netlists and flow
timing reports byte for byte, and the sign-off figures equal those in
``runs/signoff.csv`` (the record check compared 18 figures at the top and 17 in the
partition).

CI on a clean clone of the same commit (``.ci/run`` with an empty ``HOME``) passed 11 of 11
in 5.4 minutes, coverage at both levels included. A first try with the whole environment
cleared failed in the partition's synthesis stage, because the flow's own makefile did not
see the kit's location; the Makefile now exports it (commit ca0e4c7, which changes no
stage input).

Not checked
-----------

* The partition's and the top's timing views are checked only by the top's sign-off,
  which reads the partition's views, and by flat timing. The top's own timing views are
  not read by any check here; they were opened and their clock pins and arc counts looked
  at (func: 916 arcs on ``clk_ref``; shift: 982 arcs on ``test_clk``).
* The func timing view counts from the PLL output and needs the feedback arrival as a
  negative source latency at the chip level (interface specification, Hand-off views).
