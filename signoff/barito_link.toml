include = ["signoff/barito_link.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link.json"

[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"
