include = ["signoff/barito_link_125.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link_125.json"

# Release 2.x, the 125 MHz grade: the RTL of rtl/ in the layout of release 2.0, with the one testbench
# of tb/. The port budgets of the shared file hold at 8.000 ns (specification, section Port budgets).
[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"
