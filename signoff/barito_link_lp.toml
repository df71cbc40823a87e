include = ["signoff/barito_link_lp.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link_125.json"

# The partition at the 125 MHz grade with release 2.2's clock gates and the power goal of the
# specification, section Power. The ring queue was left out, so the queue is release 2.0's. The
# partition is judged by the design's own testbench alone.
[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"
