include = ["signoff/barito_er.limits.toml", "signoff/barito_er.common.toml"]
design = "designs/barito_er.json"

[files]
synth = "build/barito_er/1_synth.v"
def = "build/barito_er/final.def"
gds = "build/barito_er/final.gds"

[[macro]]
name = "barito_link"
lef = "build/barito_link/barito_link.lef"
gds = "build/barito_link/final.gds"
lib = { slow = "build/barito_link/barito_link_slow.lib", typical = "build/barito_link/barito_link_typ.lib", fast = "build/barito_link/barito_link_fast.lib" }
