include = ["signoff/chubut_fhbb.limits.toml", "signoff/chubut_fhbb.common.toml"]
name = "chubut_fhbb-eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# Release 1.1's routed database is the start. The new sinks are the six lane
# flags, on a leaf of the free-running tree with room for one more sink, or on
# a new leaf buffer beside the nearest leaf buffer of that tree.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["gen_lane*.u_accum.saturated_q*", "eco_clock_leaf_*"]
reason = "the lane flags of STATUS[7] are new clock sinks of the free-running core_clk tree, and a lane with no leaf in reach gets a new leaf buffer on the input net of the nearest one"

# The edit adds 30 cells: per lane the flag, its set and clear gates and its
# buffer, and the STATUS decode (three gates), the OR of the flags (two) and
# the merge into read data bit 7. Up to 6 more are leaf buffers, one a lane
# where no leaf of the free-running tree has room within a cluster's reach,
# and 4 are left for the repair round.
[[goal]]
figure = "cells_added"
max = 40

# A trial of the stage rerouted 119 nets, 88 of them touched by the edit and
# the rest moved by the router. The bound adds a quarter.
[[goal]]
figure = "nets_rerouted"
max = 150
