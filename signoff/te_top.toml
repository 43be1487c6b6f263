include = ["signoff/te_top.limits.toml", "signoff/te_top.bumps.toml"]
design = "design.json"
# a top of 230,000 cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/te_top/synth.v"
odb = "build/te_top/final/final.odb"
gds = "build/te_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/te_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/te_top/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "te_tile"
lef = "build/te_tile/views/te_tile.lef"
gds = "build/te_tile/final/final.gds"
lib = { slow = "build/te_tile/views/te_tile_ss.lib", typical = "build/te_tile/views/te_tile_tt.lib", fast = "build/te_tile/views/te_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"
