include = "signoff/sector_finder.limits.toml"
design = "designs/sector_finder.json"
patience = 2

[timing]
max_delay_ns = 11.792

[files]
synth = "build/sector_finder/synth/sector_finder.v"
def = "build/sector_finder/final/sector_finder.def"
gds = "build/sector_finder/final/sector_finder.gds"

[[mode]]
name = "func"
sdc = ["constraints/sector_finder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_finder_shift.sdc"]

[[timing.port]]
name = ["win_load", "win_first", "win_hits*", "min_layers*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["mask_first", "mask_row*"]
modes = ["func"]
input_ns = [0.0, 8.2]

[[timing.port]]
name = ["cand_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"
