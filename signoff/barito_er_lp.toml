include = ["signoff/barito_er_lp.limits.toml", "signoff/barito_er.common.toml"]
design = "designs/barito_er_125.json"

# The assembly at the 125 MHz grade with release 2.2's power recovery and the power goal of the
# specification, section Power. It is judged by the design's own testbench alone.
[files]
synth = "build/barito_er/1_synth.v"
def = "build/barito_er/final.def"
gds = "build/barito_er/final.gds"

[[macro]]
name = "barito_link"
report = "build/signoff/barito_link_lp/report.json"
lef = "build/barito_link/barito_link.lef"
gds = "build/barito_link/final.gds"
lib = { slow = "build/barito_link/barito_link_slow.lib", typical = "build/barito_link/barito_link_typ.lib", fast = "build/barito_link/barito_link_fast.lib" }
