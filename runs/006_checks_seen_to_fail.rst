Run 6: the project's own checks, each seen to fail
==================================================

Each check that the project writes was run once on a deliberately bad input, made in a
scratch folder outside the repository, and failed as it should. None of the bad inputs is
kept.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - Result
   * - Register-port handshake proof (``make formal``)
     - ``core_registers`` whose acknowledge falls without waiting for the request to fall
     - two assertions fail (acknowledge without a request, release while requested)
   * - SRAM register check (``make check-sram-registers``)
     - the top's synthesized netlist with one address register swapped for a reset flop
     - FAIL on ``addr0`` of every SRAM that register drives
   * - Four-state reset check (``make four-state``)
     - RTL whose ``reg_ack`` register lost its reset
     - 316 cycles with an unknown output, FAIL
   * - Partition floorplan check (``check_floorplan.py``)
     - placed DEF with ``win_hits[0]`` moved to the north edge; a strap moved to met5
     - ``FAIL: pin win_hits[0] on the north edge, planned south``; met5 strap reported
   * - Top floorplan check (``check_top_floorplan.py``)
     - placed DEF with a partition moved 30 um, a cell and a wire in the PLL keep-out, an
       SRAM turned to R0, hit pins off their sector; a flow setting with met4 as top layer
     - five findings, exit 1; the layer setting fails too
   * - Stage gate (``check_design.tcl`` with the unmatched-constraint reader)
     - an SDC without output delays and with a false path from a missing port; a database
       with one VPWR pin unconnected; a stray unplaced SRAM
     - 15 unconstrained endpoints and STA-0366/STA-0471; "1 supply pins unconnected";
       macro not fixed and outside the core
   * - Routing summary of the partition flow
     - a global-route log with overflow left
     - the stage fails
   * - Equivalence of the partition netlist and RTL
     - netlist with one and2 replaced by an or2
     - not equivalent, exit 1
   * - Top clock report (feedback tap, insertion, skew)
     - database with ``FB`` moved onto the tree's root net; a missing database
     - offset -4.094 ns, exit 1; exit 1
   * - Flat timing (``make flat-timing``)
     - 13 inputs: missing folder, a SPEF with a net removed or renamed or broken, three
       partition instances, a renamed partition module, SDC copies with a 5 ns period, a
       1.0 ns hold uncertainty and a broken line, tightened skew, insertion and tap limits,
       a missing timer
     - each session or the target fails with the reason named
   * - Reference model tests (``make model-test``)
     - 17 copies of the model with one fault each
     - 16 caught; the one left widens the west guard's mask where the road mask already
       limits the result, so no test can see it
   * - Testbench's own model
     - 16 copies of the bench model with one fault each (latency, link timing, lane order,
       overflow bit, MIN_LAYERS compare, descent rule, guard position and others)
     - every one caught by at least one run

The sign-off command's mutant checks on the RTL (runs 3 and 5) left these survivors:
``u_registers.u_request_sync.first_stage`` never reset and ``u_mask_reader.held`` never
reset at the top. The first can show only if the clock stops while the core is in reset
and the request falls meanwhile; no bench run stops the test clock in reset, which is a
weakness of the bench. The second lets a write held by a collision finish after reset with
its own address and data, which writes the very word the specification already leaves
undefined, so no test can tell it from the design.
