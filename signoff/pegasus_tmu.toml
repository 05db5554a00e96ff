include = "signoff/pegasus_tmu.limits.toml"
design = "designs/pegasus_tmu.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
