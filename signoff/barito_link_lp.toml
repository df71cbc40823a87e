include = ["signoff/barito_link_lp.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link_125.json"

# Release 2.2, power recovery at the 125 MHz grade: the ring queue and the clock gates of rtl/, judged
# by the testbench of release 2.1 with the power goal of the specification, section Power.
[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"
