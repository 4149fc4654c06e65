Runs 26 and 27: the SRAM pins held to 0.09 ns at sign-off
===========================================================

The Track core specification, section Memories, holds every data, address, write-enable
and chip-select pin of both SRAM ports to 0.09 ns. The flow writes that limit into a
run-time copy of the SRAM Liberty, in place of the kit's 0.04 ns on ``addr0``, ``addr1``
and ``wmask0``, and sign-off reads the copy. The top's sign-off configuration still listed
those three groups as macro pins, with the reason that their limit was the kit's 0.04 ns.
Sign-off holds a listed macro pin to the SDC's design-wide limit, 1.5 ns in both modes, in
place of its own. The 160 ``addr0``, ``addr1`` and ``wmask0`` pins of the eight SRAMs were
therefore judged against 1.5 ns, and ``din0``, ``web0``, ``csb0`` and ``csb1`` against
0.09 ns. ``make sram-slew`` printed the worst slew of each pin group and passed whatever it
measured, and the exit summary had no line for these pins. The layouts met 0.09 ns (run
24: at most 0.088 ns), but a miss on ``addr1``, the stream address, would have passed.

Fix
---

* The listing is gone from the top's sign-off configuration, so the electrical check holds
  every one of these pins to the run-time Liberty's 0.09 ns at each corner and mode.
* ``make sram-slew`` holds every pin group, the clock pins included, to 0.09 ns
  (``SRAM_SLEW_LIMIT``), marks each group ``within`` or over, and fails a mode and corner
  with a pin over the limit.
* The exit summary has a line for the report (40 criteria). It judges the group figures
  again against the same limit and refuses a report made with another one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Limit at sign-off before
     - Limit at sign-off now
   * - ``addr0``, ``addr1``, ``wmask0`` (160)
     - 1.5 ns (SDC)
     - 0.09 ns
   * - ``din0``, ``web0``, ``csb0``, ``csb1`` (280)
     - 0.09 ns
     - 0.09 ns
   * - ``make sram-slew``, every group
     - none, passes
     - 0.09 ns, fails over it

Run 26: the new checks on the working build
-------------------------------------------

The working build made both levels from the sources of release 1.5 (``make
sector_finder``, ``make track_core``). ``signoff run --only parasitics,electrical`` with
the new configuration passed, with the worst slew of the design at an SRAM address pin:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
           pass slew/func/ss_100C_1v60: 0 pins over; worst u_mask_reader.u_mask_sram7.u_macro/addr1[0] 0.08757 ns (at most 0.09)
           pass slew/func/ff_n40C_1v95: 0 pins over; worst u_mask_reader.u_mask_sram7.u_macro/addr1[0] 0.04025 ns (at most 0.09)

``make sram-slew`` on that run's extraction passed in all four sessions. Run again with
``SRAM_SLEW_LIMIT=0.08``, below the measured figures, it failed at ss in both modes, as it
should:

.. code-block:: text

   func ss_100C_1v60 addr1   pins  64 worst 0.088 ns at u_mask_reader.u_mask_sram7.u_macro/addr1[0], limit 0.080 ns, ..., OVER on 16 pins
   func ss_100C_1v60 FAIL over 0.080 ns: addr0 0.085 ns at ...; din0 0.086 ns at ...; web0 0.084 ns at ...; csb0 0.085 ns at ...; addr1 0.088 ns at ...
   test $(grep -c " pass$" build/sram_slew_bad/summary.txt) -eq 4
   make: *** [checks.mk:334: sram-slew] Error 1

The exit summary's reader of this line, called on its own with that failing report (the
working build had no other inputs of the summary), failed it with a limit of 0.08 ns and
refused it with 0.09 ns (``the check ran with a limit of 0.080 ns, not 0.09``). It passed
the passing report with 0.088 ns at ``addr1[0]``. The whole summary read the line in run
27. The sign-off command's electrical check
was not given a bad input, since the project does not test that check.

Run 27: make signoff from a clean checkout
------------------------------------------

Commit aad792a holds the sources of this change. On a fresh clone of it, with an empty
build folder, an empty home folder and the kit's location unset, ``make signoff`` rebuilt
both levels from RTL to GDS, ran the sign-off command on each, every check of the
project's own, the exit-criteria summary and the footprint comparison. This time the
footprint step built release 1.4 from commit 9512342 itself, in ``build/release_1_4``.
The run took 83.1 minutes on 8 cores, and all 19 steps passed. Both levels' DEFs are byte
for byte those of run 26's working build, whose sources were release 1.5's, so the
layouts are release 1.5's (run 24).

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 113
   * - sector_finder sign-off, whole
     - SIGNOFF PASS, 29 checks
     - 486
   * - ``make track_core``
     - pass
     - 472
   * - track_core sign-off, whole
     - SIGNOFF PASS, 31 checks
     - 1,519
   * - flat timing
     - pass
     - 392
   * - view check
     - pass
     - 194
   * - capture timing
     - pass
     - 379
   * - SRAM slew
     - pass, worst 0.088 ns (``addr1``, ss)
     - 33
   * - clock slew
     - pass
     - 292
   * - spares
     - pass
     - 11
   * - four-state
     - pass
     - 5
   * - scan shift
     - pass
     - 3
   * - SRAM registers
     - pass
     - 1
   * - clock cells
     - pass
     - 127
   * - handshake proof
     - pass
     - 2
   * - mask gate proof
     - pass
     - 210
   * - RTL mutants
     - pass
     - 222
   * - exit summary
     - pass, 40 of 40
     - 3
   * - footprint, with the build of release 1.4
     - pass, 0 differences
     - 525

.. code-block:: text

   SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed, 208 s
   SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
   Slew at the SRAM data, address, control and clock pins, every mode and corner  0.088 ns at u_mask_reader.u_mask_sram7.u_macro/addr1[0] (func ss_100C_1v60)  <= 0.090 ns  PASS
   exit summary: PASS, 40 of 40 criteria pass
   footprint check: PASS

The electrical items of the top's whole run read as in run 26 (``addr1[0]`` 0.08757 ns at
ss, 0.04025 ns at ff, in both modes). The record check compared both levels' figures
with run 24's and passed. The worst slew per pin group, the same in both modes:

.. list-table:: Worst slew at the SRAM pins in ns (run 27)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Count
     - ss
     - ff
   * - ``addr0``
     - 64
     - 0.085
     - 0.039
   * - ``din0``
     - 256
     - 0.086
     - 0.040
   * - ``wmask0`` (tied)
     - 32
     - 0.001
     - 0.001
   * - ``web0``
     - 8
     - 0.084
     - 0.039
   * - ``csb0``
     - 8
     - 0.085
     - 0.039
   * - ``addr1``
     - 64
     - 0.088
     - 0.040
   * - ``csb1``
     - 8
     - 0.074
     - 0.035
   * - ``clk0``
     - 8
     - 0.080
     - 0.033
   * - ``clk1``
     - 8
     - 0.080
     - 0.033

``signoff run --release`` then ran for both configurations on the same build, each into a
folder of its own: SIGNOFF PASS for sector_finder (29 checks, 472 s) and track_core (31
checks, 1,349 s).

.. code-block:: text

   SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults

.. image:: images/track_core_1_5_run27.png
   :width: 600

``track_core`` as built in run 27, the routed top with its four partitions.

What was not checked
--------------------

No pin is over 0.09 ns, so no routed repair was needed and none was run. The SRAM inputs
still see about 2.2 times the last point of the macro's tables at ss, so setup and hold at
those pins stay estimates, as the Track core specification, section Memories, says. The
electrical check's margin at ``addr1[0]`` is 2.4 ps at ss.
