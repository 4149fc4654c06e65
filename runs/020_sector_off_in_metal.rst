Run 20: the sector switch-off in metal, and the review findings of release 1.2
==============================================================================

Release 1.3 adds ``CONTROL.SECTOR_OFF`` and ``ID`` revision 0x02 in metal alone on the
routed release 1.2 top, and takes up four findings of the review of release 1.2. This
record covers the development builds on one build folder: the change's trials, the views'
error, the clock-network count, the scan marker, and the first ``make signoff`` that built
and signed off the partition, the 1.2 top and the changed top together. Figures without a
named run are from these builds; the final ones are from that ``make signoff``.

The change and its trials
-------------------------

The RTL change is small: four ``CONTROL`` bits with their reset, their read-back, a gate on
each sector's candidate valid in the merger, and the ``ID`` revision. What set the design
was where the spares stand and what their outputs can drive. The north band's four groups
stand about 470 to 620 um apart; the register port, whose write strobe, write data, read
select and read values the change reads, lies beside ``north_2``, and the merger, which the
gates must reach, beside ``north_0`` and ``north_1``. The register port's nets are driven
by small cells (a ``nor2_2``, the port's ``clkbuf_1`` and ``clkdlybuf4s50_1`` cells, a
``nand4_1``).

The first four versions kept ``SECTOR_OFF`` per crossing: a held copy of each bit, loaded at
output cycle 0 from the crossing's token line, with the held copies and part of the logic
in the mask band's groups, 1,100 um south of the register port, because the north band
holds only eight flip-flops. Each version failed sign-off's electrical check on slew, by up
to 17, 12 and 4.7 ns in three successive versions as relays were added. In the fourth the
project's slew report on its layout still read 9.5 ns on the output cycle 0 signal (a
``sdfrtp_1`` of the token line driving a net to the mask band) and 1.3 to 3.4 ns on the
read-back nets that ran back north. The limit is 1.5 ns.

From the kit's tables at the wires' extracted 0.2 fF/um, a ``_1`` gate output reaches about
200 to 450 um before its slew passes 1.3 ns at ss, an ``inv_2`` about 900 um and a ``buf_4``
about 1,500 um, and the register port's own drivers can take only 160 to 380 um more wire.
With the held copies there was no assignment in which every net stayed within its driver's
reach, because the flip-flops with reset are all needed as the ``CONTROL`` bits and the
held copies had to stand far from both the token line and the merger. The fifth version
takes ``SECTOR_OFF`` at once (each output cycle uses the value ``CONTROL`` holds before its
edge; the specification's section Sector switch-off in metal gives the reasoning), puts all
32 cells in the north groups, reads every weak net in ``north_2`` and carries each signal
between groups on a ``buf_4`` or an ``inv_2``. Its routed layout passed sign-off's electrical
check with no slew or capacitance miss.

The first routed fifth version let the changed nets use met1 to met5. Its mask comparison
found 137 differing met4 shapes and 7 on met5. Routed on met1 to met3, as the stage now does,
met4 differs in 35 shapes and met5 in one, all where a net that the change rerouted ran in
1.2, and detailed routing ended with no violation.

The change's cells
------------------

The stage's report (``build/track_core_sector_off/eco/gates.txt``) gives each gate of the
change, its spare and group, and the distance from the spare to the nearest base cell on its
nets, clock and reset aside. A gate whose nets reach only other spares reads "spares only".

The names are the change script's. The patched RTL's netlist, synthesized afresh with the
top's script, is restructured beyond the change (41 masters differ in count from 1.2's
netlist), so its gates do not map one to one onto these; it holds the four new flip-flops
``u_registers.sector_off[0]`` to ``[3]`` (``dfrtp_1``), and sign-off's equivalence compares
the changed layout's netlist with it.

.. list-table:: The change's gates on spares (run 20)
   :header-rows: 1
   :widths: 28 10 30 10 22

   * - Gate in the patched netlist's terms
     - Type
     - Spare
     - Group
     - Nearest joined base cell (um)
   * - ``eco_sector_off_12``
     - ``dfrtp_1``
     - ``spare_north_2_dfrtp_1_0``
     - north_2
     - spares only
   * - ``eco_sector_off_next_12``
     - ``mux2_1``
     - ``spare_north_2_mux2_1_0``
     - north_2
     - 33.5 (``u_registers._0719_``)
   * - ``eco_read_data_12``
     - ``a22o_1``
     - ``spare_north_2_a22o_1_0``
     - north_2
     - 43.9 (``u_registers.reg_rdata[12]$_DFFE_PP_``)
   * - ``eco_read_data_13_t``
     - ``o21ai_1``
     - ``spare_north_2_o21ai_1_0``
     - north_2
     - 119.7 (``u_registers._0583_``)
   * - ``eco_read_value_13_n``
     - ``nor2_1``
     - ``spare_north_2_nor2_1_0``
     - north_2
     - 69.9 (``rebuffer4737``)
   * - ``eco_read_data_13``
     - ``nand2_1``
     - ``spare_north_2_nand2_1_1``
     - north_2
     - 325.0 (``u_registers.reg_rdata[13]$_DFFE_PP_``)
   * - ``eco_read_data_15_n``
     - ``a21oi_1``
     - ``spare_north_2_a21oi_1_0``
     - north_2
     - 109.7 (``u_registers._0583_``)
   * - ``eco_read_data_15``
     - ``xor2_1``
     - ``spare_north_2_xor2_1_0``
     - north_2
     - 49.5 (``u_registers.reg_rdata[15]$_DFFE_PP_``)
   * - ``eco_sector_off_12_n``
     - ``inv_2``
     - ``spare_north_2_inv_2_0``
     - north_2
     - spares only
   * - ``eco_write_data_13_n``
     - ``inv_2``
     - ``spare_north_2_inv_2_1``
     - north_2
     - 262.0 (``hold6459``)
   * - ``eco_control_read_east``
     - ``buf_4``
     - ``spare_north_2_buf_4_0``
     - north_2
     - 113.3 (``u_registers._0583_``)
   * - ``eco_sector_off_15``
     - ``dfrtp_1``
     - ``spare_north_1_dfrtp_1_0``
     - north_1
     - spares only
   * - ``eco_sector_off_15_east``
     - ``buf_4``
     - ``spare_north_1_buf_4_0``
     - north_1
     - spares only
   * - ``eco_cand_valid_3``
     - ``mux2_1``
     - ``spare_north_1_mux2_1_0``
     - north_1
     - 62.5 (``u_merger._147_``)
   * - ``eco_cand_valid_0``
     - ``a22o_1``
     - ``spare_north_1_a22o_1_0``
     - north_1
     - 209.6 (``u_merger._149_``)
   * - ``eco_write_data_13``
     - ``inv_2``
     - ``spare_north_1_inv_2_0``
     - north_1
     - spares only
   * - ``eco_control_write_west``
     - ``inv_2``
     - ``spare_north_1_inv_2_1``
     - north_1
     - 535.5 (``u_registers._0710_``)
   * - ``eco_sector_off_13``
     - ``dfrtp_1``
     - ``spare_north_0_dfrtp_1_0``
     - north_0
     - spares only
   * - ``eco_sector_off_next_13``
     - ``mux2_1``
     - ``spare_north_0_mux2_1_0``
     - north_0
     - spares only
   * - ``eco_sector_off_13_n``
     - ``inv_2``
     - ``spare_north_0_inv_2_0``
     - north_0
     - spares only
   * - ``eco_cand_valid_1``
     - ``a22o_1``
     - ``spare_north_0_a22o_1_0``
     - north_0
     - 286.3 (``u_merger._218_``)
   * - ``eco_sector_off_13_east``
     - ``buf_4``
     - ``spare_north_0_buf_4_0``
     - north_0
     - spares only
   * - ``eco_sector_off_14``
     - ``dfrtp_1``
     - ``spare_north_3_dfrtp_1_0``
     - north_3
     - spares only
   * - ``eco_control_hold_east``
     - ``inv_2``
     - ``spare_north_3_inv_2_0``
     - north_3
     - 653.4 (``u_registers._0911_``)
   * - ``eco_sector_off_next_14``
     - ``a22o_1``
     - ``spare_north_3_a22o_1_0``
     - north_3
     - 374.2 (``u_mask_reader.write_data[14]$_DFFE_PP_``)
   * - ``eco_cand_valid_2``
     - ``mux2_1``
     - ``spare_north_3_mux2_1_0``
     - north_3
     - 329.1 (``rebuffer2707``)
   * - ``eco_read_data_14_n``
     - ``a21oi_1``
     - ``spare_north_3_a21oi_1_0``
     - north_3
     - 1032.8 (``rebuffer4738``)
   * - ``eco_read_data_14``
     - ``inv_2``
     - ``spare_north_3_inv_2_1``
     - north_3
     - 358.1 (``u_registers.reg_rdata[14]$_DFFE_PP_``)
   * - ``eco_write_data_15_t``
     - ``nand2_1``
     - ``spare_north_3_nand2_1_0``
     - north_3
     - 347.2 (``u_mask_reader.write_data[15]$_DFFE_PP_``)
   * - ``eco_hold_15_t``
     - ``nand2_1``
     - ``spare_north_3_nand2_1_1``
     - north_3
     - spares only
   * - ``eco_sector_off_next_15``
     - ``o21ai_1``
     - ``spare_north_3_o21ai_1_0``
     - north_3
     - spares only
   * - ``eco_sector_off_next_15_west``
     - ``buf_4``
     - ``spare_north_3_buf_4_0``
     - north_3
     - spares only

Nets changed and rerouted: 62, among them the eight tie nets of the four groups. The 30 of
them that had wires in 1.2 held 10.1 mm; the 62 routed nets hold 23.9 mm, so the change adds
13.8 mm of wire (sums of the DEF's segment lengths). The stage takes about 10 s (connection 4
s, routing 3 s on 8 threads, splice and database 3 s), the flow's final report and GDS 17 s,
and the checks inside the stage (floorplan, antenna, timing, clock) 25 s.

Layout against 1.2
------------------

The rebuilt 1.2 top's final DEF equals the release 1.2 build's (run 19) in its COMPONENTS,
PINS, SPECIALNETS and NETS sections, and so does the partition's. The changed top's
COMPONENTS and SPECIALNETS equal 1.2's, so every cell keeps its master, place and
orientation; its PINS differ only in a SPECIAL flag that the DEF writer adds to the PLL's two
supply pins, with the same shapes and places. Sign-off's ``frozen`` check (five items) found
no change in ``base_layers``, ``ports``, ``pins``, ``outline`` or ``clock_tree`` and counted
62 nets rerouted.

.. list-table:: GDS layers of the changed top against 1.2 (``make mask-diff``, run 20; shapes of the top cell after merging)
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - Layer
     - 1.2
     - 1.3
     - Differing
     - Area (um2)
   * - li1 (67/20)
     - 28,518
     - 28,547
     - 113
     - 3.0
   * - mcon (67/44)
     - 28,518
     - 28,547
     - 113
     - 3.0
   * - met1 (68/20)
     - 37,937
     - 38,083
     - 342
     - 1,159.4
   * - via (68/44)
     - 208,148
     - 208,372
     - 458
     - 10.3
   * - met2 (69/20)
     - 63,641
     - 63,888
     - 424
     - 1,464.6
   * - via2 (69/44)
     - 145,694
     - 145,968
     - 376
     - 15.0
   * - met3 (70/20)
     - 45,595
     - 45,695
     - 219
     - 2,805.5
   * - via3 (70/44)
     - 138,030
     - 137,962
     - 68
     - 2.7
   * - met4 (71/20)
     - 10,479
     - 10,444
     - 35
     - 1,020.5
   * - via4 (71/44)
     - 11,248
     - 11,246
     - 2
     - 1.3
   * - met5 (72/20)
     - 589
     - 588
     - 1
     - 5.9

All 342 cells below the top are the same in both files, and no layer up to licon1 differs.
li1 and mcon differ by the pads where new routes reach cell pins, which in this library lie
on li1.

Findings of the review of release 1.2
-------------------------------------

View check. The top's timing views took their arcs from the router's own extraction of the
top alone, which reads port nets and clock trunks up to a fifth lower than sign-off's; the
widest port, ``east_tx_data[9]``, differed by 0.284 ns at ss in func. The views are now
timed on both levels' netlists with parasitics extracted from the final DEF as sign-off
extracts them, with the partitions inside, so the shift budgets' reference register is
chosen among both levels' registers as in flat timing. The check now moves each maximum
delay with ``-ignore_clock_latency`` by the clock arrival that the port's own arc folds in
(a new hand-off file, ``track_core_port_clocks.txt``) instead of the feedback tap's mean.
On the 1.2 layout the widest differences fell to 0.074 ns in func (``reg_addr[2]``, whose
one setup arc per edge folds in the clock of another register than flat timing's worst path
ends at) and 0.149 ns in shift (``scan_in[2]``, whose falling-edge scan head flat timing
drives through the input's buffer while the check gives the view an ideal edge), and the
tolerances are 0.11 and 0.18 ns. The mean arrival at ``FB`` at ss in func is 3.718 ns and the
budgets' early-to-late spread 0.372 ns (half of it 0.186 ns), the figures that the interface
specification gives the chip.

.. list-table:: Widest difference between the views and flat timing (``make view-check``, run 20)
   :header-rows: 1
   :widths: 20 40 40

   * - Mode, corner
     - 1.2 top
     - changed top
   * - func ss
     - 0.074 ns, ``reg_addr[2]`` rise, setup
     - 0.063 ns, ``reg_addr[2]`` rise, setup
   * - func tt
     - 0.051 ns, ``reg_addr[2]``
     - 0.052 ns, ``reg_addr[2]``
   * - func ff
     - 0.043 ns, ``reg_addr[2]``
     - 0.040 ns, ``reg_addr[0]``
   * - shift ss
     - 0.149 ns, ``scan_in[2]`` fall, setup
     - 0.148 ns, ``scan_in[2]`` fall, setup
   * - shift tt
     - 0.081 ns, ``scan_in[3]``
     - 0.082 ns, ``scan_in[3]``
   * - shift ff
     - 0.050 ns, ``scan_in[3]``
     - 0.051 ns, ``scan_in[3]``

Clock networks. ``make clock-cells`` counts the cells of each level's clock network by
master and measures rise against fall arrival at the SRAM clock pins and at the registers
that capture the SRAMs' half-cycle read.

.. list-table:: Clock networks (``make clock-cells``, run 20, the 1.2 layout)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ss
     - ff
   * - Top: clock cells / data buffers and inverters / other
     - 122 / 273 / 1 (the clock mux)
     - same
   * - Partition: clock cells / data buffers and inverters
     - 4 (the clock gates) / 172
     - same
   * - Rise minus fall arrival, 16 SRAM clock pins
     - -0.091 to +0.099 ns, mean +0.025
     - -0.098 to -0.041 ns, mean -0.066
   * - Rise minus fall arrival, 288 half-cycle capture registers
     - -0.107 to +0.181 ns, mean +0.015
     - -0.109 to -0.008 ns, mean -0.070
   * - Mean share over the 304 pins: clock cells / data cells / other / wires
     - -0.116 / -0.280 / +0.412 / -0.001 ns
     - -0.002 / -0.134 / +0.067 / -0.001 ns

On the changed top the counts are the same, and the rise-to-fall differences move by a few
picoseconds where the change's wires run beside the tree (SRAM pins at ss up to +0.093 ns,
mean +0.022; capture registers up to +0.171 ns, mean +0.012), though no clock cell or clock
wire changed.

Scan marker. The shift check now looks for each chain's marker only from its traced length,
fails if it comes back after any other length, and gives the summary the lengths that the
comparison proves. Run with a chain length set one off (``SCAN_SHIFT_DEFINES``), it failed.
On the 1.2 layout and on the changed layout it reports 8 chains of 1,696 to 1,698 registers with 0 bits wrong.

The 605 um reach. The four registers farthest from a spare at the top, 605 um away, are
``CROSSINGS`` counter registers in the SRAM row gap (``u_registers.crossings[16]`` the
farthest). The change does not reach them: its logic sits at the register port, in the
north band, and its ``ID`` swap moves the read terms of ``CROSSINGS`` bits 8 and 9, whose
registers stand in the north band. The 605 um cost this change no wire, slew, delay or
spare. What distance did cost is the span between the north groups: nine of the 32 spares
are relays (four ``buf_4``, five ``inv_2``) that carry a signal from one group to the next,
and the slowest path through the change, the SRAM's half-cycle read into ``reg_rdata[13]``,
ends on a 325 um net from ``north_2``.

Tests of the change
-------------------

The patched testbench keeps every test of the base and adds ``sector_off`` (each bit alone,
all four and none, with traffic in every sector and overflow in the silenced one),
``sector_timing`` (writes landing in each output cycle of a crossing and between crossings,
against the interface's table), ``sector_registers`` (read-back and ``ID``),
``sector_resets`` (each reset alone in traffic, with an access in the first cycle after it)
and ``sector_random``. They share the bench's 12 runs with base tests (``+test=`` lists),
so that all runs together stay as short as sign-off asks.
On the patched RTL: bench 12 of 12 runs, coverage 100% of lines (320) and branches (125),
sign-off's mutants 29 of 30. ``sector_timing`` was run on three wrong copies of the RTL and
failed on each (``SECTOR_OFF`` held per crossing, taken one edge late, overflow counted in
output cycle 1).

Sign-off's draw put none of its 50 mutants on the change's lines, so ``make
sector-off-mutants`` tests them with 18 mutants of its own (``eco/sector_off/mutants.py``):
the merger's gate stuck, inverted or held per crossing, the register's reset, write and
read-back, the ``ID`` revision, the wiring between register and merger, and the overflow
count. Each runs the patched testbench until a run fails. 17 are caught, most by 5 to 12 of
the 12 runs (the two reset mutants by the 4 runs with resets, the overflow-in-cycle-1 mutant
by 3). The merger's ``output_active`` guard held at 1 survives and is listed: the encoders
set their candidate valids only in the output window, so it is taken as equivalent, without
a proof. The test failed, as it must, on an unlisted mutant that changes nothing, on a listed
survivor that is caught, on an old text not found once, on a missing result, a time-out and a
crash. The simulator ignores the bench's random-start plusargs, so its runs 6 and 10 start
from unknown registers like the others. The test takes about 1.5 minutes.

make signoff
------------

``make signoff`` on the development build folder took 73.7 minutes on 8 cores. It rebuilt
nothing of the two 1.2 levels, whose layouts were current, and ran the three sign-off runs
and every own check on both tops. 27 of 30 steps passed. The three that failed:

* ``exit_summary`` stopped with a Python error: the summary's function for a changed top's
  label was shadowed by a loop variable of the same name. It was renamed while the run went
  on; the base's summary, run again after the run without ``--since``, passed 37 of 37.
* ``sector_off_signoff`` passed 31 checks and failed ``record``: ``runs/signoff.csv`` had no
  row for ``track_core_sector_off``. The configuration was then run once more, whole, with
  ``--record`` (``SIGNOFF PASS track_core_sector_off: 31 passed; not applicable: rebuilt,
  faults, record``), and ``runs/signoff.csv`` holds its figures.
* ``sector_off_exit_summary``, with the renamed function, passed 34 of 36 criteria. It
  failed the changed top's sign-off verdict (the record above) and read the PLL keep-out
  check of the changed top as from an earlier run, because the stage that writes it had run
  before this ``make signoff`` began. A clean build writes it within the run (run 21).

Verdicts::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL track_core_sector_off (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Sign-off's figures of the changed top beside the 1.2 top's, from the same run::

    track_core             setup_slack_ns=1.4916 hold_slack_ns=0.057211 wire_length_um=2.0135e+06 power_mw=147.24 excepted_endpoints=522
    track_core_sector_off  setup_slack_ns=0.1937 hold_slack_ns=0.054269 wire_length_um=2.0273e+06 power_mw=147.27 excepted_endpoints=530

The changed top passed ``gatesim`` (24 items: the patched testbench on the changed layout's
netlist), ``bench``, ``coverage`` and ``mutants`` (29 of 30, the survivor the base's
``u_mask_reader.held``), ``equiv`` (6 of 6, against the patched RTL's netlist) and ``frozen``
(5 of 5).

Release 1.2 against 1.3
-----------------------

Both columns are from this run: the 1.2 top and the changed top, each with the partition's
run. Flat figures come from ``make flat-timing``, the through-change figures from its
``FLAT_THROUGH_SPARES`` report, power and IR drop from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2
     - 1.3
   * - Flat setup, func ss / ff
     - +0.535 / +3.809 ns
     - +0.194 / +3.809 ns
   * - Flat setup, shift ss / ff
     - +3.366 / +4.116 ns
     - +3.366 / +4.116 ns
   * - Flat hold, func ss / ff
     - +0.472 / +0.075 ns
     - +0.472 / +0.076 ns
   * - Flat hold, shift ss / ff
     - +0.339 / +0.044 ns
     - +0.324 / +0.040 ns
   * - Worst setup through the change's spares, func ss / ff, shift ss / ff
     - none
     - +0.194 / +3.829 / +19.411 / +22.966 ns
   * - Worst hold through the change's spares, func ss / ff, shift ss / ff
     - none
     - +1.006 / +0.285 / +0.644 / +0.147 ns
   * - Top sign-off, setup / hold
     - +1.492 / +0.057 ns
     - +0.194 / +0.054 ns
   * - Insertion, ss / ff
     - 4.218 / 1.544 ns
     - 4.216 / 1.544 ns
   * - Skew, ss / ff
     - 0.485 / 0.142 ns
     - 0.483 / 0.142 ns
   * - ``FB`` offset, ss / ff
     - +13 / -11 ps
     - +13 / -11 ps
   * - Power at tt (sign-off)
     - 147.24 mW
     - 147.27 mW
   * - Static IR drop, top / PLL supply
     - 0.369% / 0.057%
     - 0.369% / 0.057%
   * - Wire length of the top
     - 2.0135 m
     - 2.0273 m
   * - Spares left, top
     - 182 (and 14 tie cells)
     - 150: inv_2 21, nand2_1 25, nor2_1 13, a21oi_1 12, o21ai_1 12, a22o_1 10, xor2_1 13, mux2_1 10, buf_4 10, dfxtp_1 14, dfrtp_1 10
   * - Reach of the spares left (farthest register from each type)
     - 605 um (xor2_1), all types within 650 um
     - 1,454 um (buf_4); a22o_1 1,446, dfrtp_1 1,445, mux2_1 1,444, inv_2 1,402, o21ai_1 1,187, a21oi_1 1,181, nand2_1 819, nor2_1 694, xor2_1 684, dfxtp_1 600 um

The worst setup through the change is also the top's worst: the SRAM's half-cycle read
(``u_mask_sram1`` ``dout0[13]``) through the read mux and the change's ``nor2_1`` and
``nand2_1`` in ``north_2`` into ``u_registers.reg_rdata[13]``. The ``nand2_1`` drives 0.067
pF over 325 um with a 1.08 ns edge, and the register's setup time grows to 1.27 ns. In 1.2
the read term's last stages (a ``nand4_4`` and a ``buf_6``) drove the register directly. The worst hold through
the change at ff in func is a ``CONTROL`` bit's own hold loop (the flip-flop through its
write mux, +0.288 ns in the report), and in shift ff +0.147 ns.

Flat hold in shift at ff fell from +0.044 to +0.040 ns on the same path, ``reg_wdata[27]``
into ``u_mask_reader.write_data[27]``: the data arrives 1 ps later and the capturing
register's clock 5 ps later (1.587 against 1.592 ns), though its tree is unchanged; the
change's wires run in the same channels, and the cause was not traced further.

Pictures: ``doc/images/track_core_sector_off.png`` (the changed top, the 62 routed nets in
yellow, the 32 used spares in green) and ``doc/images/track_core_sector_off_north.png`` (the
register port with ``north_2``, 1,380 to 1,880 um in x, where the spares show at their size)
are copies of the pictures that ``make sector_off`` draws with ``flow/scripts/eco_image.tcl``
in this run.
