name = "masbate_cfo-eco"

# The function is unchanged, so the base's synthesized netlist stays the reference.
[files]
synth = "build/masbate_cfo/synth.v"
odb = "build/masbate_cfo_eco/final.odb"
gds = "build/masbate_cfo_eco/final.gds"

[frozen]
start = "build/masbate_cfo/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
# The layers held unchanged: the rehearsal routes on M1 to M4 alone.
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "metal-only ECO: spare inverter pairs spliced into one net of each clock domain, and only the changed nets routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12
