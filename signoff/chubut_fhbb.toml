include = ["signoff/chubut_fhbb.limits.toml", "signoff/chubut_fhbb.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
