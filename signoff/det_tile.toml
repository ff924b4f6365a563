# Speke-DET user tile, hardened once and placed eight times
include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/1_synth.v"
odb = "build/det_tile/6_final.odb"
gds = "build/det_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile_shift.sdc"]

# The spine's SRAMs, which the top's bench simulates around the tile
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# The tile's port budgets (Constraints, Tile port budgets): each crossing
# of the tile edge is one cycle, 630 ps of it outside the tile.
[[timing.port]]
name = "fwd_*"
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "bp_*"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pri_*"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "msg_*"
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# scan ports: the functional budget at speed, half of each shift cycle
# outside the tile
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.630]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after floorplanning; the RTL ties scan_out low"

# design exceptions
[[allow]]
what = "unread_input"
names = ["ctl_row"]
reason = "the forward product needs only the slot; the row number feeds the assertions that hold a slot's rows in order"

[[allow]]
what = "unread_input"
names = ["ctl_slot[3]", "msg_slot[3]"]
reason = "with RE_INTERLEAVE = 6 a slot number fits three bits, and the ports keep four for interleaving up to 12"

[[allow]]
what = "constant_output"
names = ["fwd_q[15]"]
reason = "Q = |H|^2 v is below 16 (|H|^2 at most 8, v below 2), so the top bit of its u16.10 format is always zero"
