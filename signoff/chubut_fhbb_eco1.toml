include = ["signoff/chubut_fhbb.limits.toml", "signoff/chubut_fhbb.common.toml"]
name = "chubut_fhbb-eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# Release 1.1's routed database is the start. The new sinks are the six lane
# flags, each on a leaf buffer of its own beside the leaf buffer of hit_q in
# its lane, because no leaf of that clock within a cluster's reach had fewer
# than eight sinks.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["gen_lane*.u_accum.saturated_q*", "eco_clock_leaf_*"]
reason = "the lane flags of STATUS[7] are new clock sinks, and each is clocked by a new leaf buffer on the input net of hit_q's leaf buffer"

# edit: per lane a flag, its set and clear gates, its buffer and a clock leaf
# buffer (30); the STATUS decode, the OR of the flags and the merge into
# read data bit 7 (6); repair cells of the round
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 2000
