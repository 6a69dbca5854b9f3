# Sign-off configuration of wpc8, the block at eight tracks

include = ["signoff/wpc8.limits.toml", "signoff/wpc8_power.toml", "signoff/wpc_common.toml"]
design = "design8.json"

[vars]
level = "wpc8"

# Supply feed points, generated from the power grid
[[rebuilt]]
committed = "signoff/wpc8_power.toml"
built = "build/wpc8/wpc_power.toml"

