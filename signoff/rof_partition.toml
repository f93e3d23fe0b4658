include = "signoff/rof_partition.limits.toml"
design = "designs/rof_partition.json"
patience = 4

[files]
synth = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/base/1_synth.v"
odb = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/base/6_final.odb"
gds = "build/flow/rof_partition/results/ihp-sg13g2/rof_partition/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rof_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rof_partition/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"
