# Sign-off configuration of wpc

include = ["signoff/wpc.limits.toml", "signoff/wpc_power.toml", "signoff/wpc_common.toml"]
design = "design.json"

[vars]
level = "wpc"

# Supply feed points, generated from the power grid
[[rebuilt]]
committed = "signoff/wpc_power.toml"
built = "build/wpc/wpc_power.toml"

