include = "signoff/rof_top.limits.toml"
design = "designs/rof_top.json"
patience = 4

[files]
synth = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/1_synth.v"
odb = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/6_final.odb"
gds = "build/flow/rof_top/results/ihp-sg13g2/rof_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rof_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rof_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"
