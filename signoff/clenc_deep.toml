include = "signoff/clenc_deep.limits.toml"
design = "design_deep.json"

# MACROS
# The FIFO's two 512x32 take the place of its 256x32, and the code counts
# keep theirs.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
