include = "signoff/felloe_eq.limits.toml"
design = "design.json"
