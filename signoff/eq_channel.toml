include = "signoff/eq_channel.limits.toml"
design = "designs/eq_channel.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench builds the whole top around the partition, so the top's SRAM needs its model here too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
