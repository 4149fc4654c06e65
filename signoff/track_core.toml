include = "signoff/track_core.limits.toml"
design = "designs/track_core.json"
patience = 4

[timing]
max_delay_ns = 11.792

[files]
synth = "build/track_core/synth/track_core.v"
def = "build/track_core/final/track_core.def"
gds = "build/track_core/final/track_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_core_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "clock_pll"
lef = "views/pll/clock_pll.lef"
lib = { slow = "views/pll/clock_pll_ss_100C_1v60.lib", typical = "views/pll/clock_pll_tt_025C_1v80.lib", fast = "views/pll/clock_pll_ff_n40C_1v95.lib" }
model = ["views/pll/clock_pll.v"]

[[macro]]
name = "sector_finder"
lef = "build/sector_finder/views/sector_finder.lef"
gds = "build/sector_finder/final/sector_finder.gds"
lib = { slow = "build/sector_finder/views/sector_finder_ss_100C_1v60.lib", typical = "build/sector_finder/views/sector_finder_tt_025C_1v80.lib", fast = "build/sector_finder/views/sector_finder_ff_n40C_1v95.lib" }

[[timing.analog_port]]
name = ["pll_cfg*", "pll_lock"]
reason = "static configuration straps into the PLL and its lock status pin, wired straight between port and PLL pin"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's request is asynchronous to the core clock"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "the register bundle is held stable by the master while the synchronized request is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK"]
modes = ["func"]
reason = "the PLL's lock status joins rst_n ahead of the reset synchronizer, so the core leaves reset only on a locked clock"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[inserted]]
hold = { scan_en = 0, "u_sector*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; in functional mode the partitions' scan inputs, which the RTL wires from the top's scan ports and the layout from the top's chains, reach only the scan muxes that scan_en = 0 closes"
