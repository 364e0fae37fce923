include = ["signoff/psync.limits.toml", "signoff/psync_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
