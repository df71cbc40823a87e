include = ["signoff/barito_er_125.limits.toml", "signoff/barito_er.common.toml"]
design = "designs/barito_er_125.json"

# Release 2.0, the 125 MHz grade: a new layout of the RTL of rtl/, with the testbench of release 1.2.
[files]
synth = "build/barito_er/1_synth.v"
def = "build/barito_er/final.def"
gds = "build/barito_er/final.gds"

[[macro]]
name = "barito_link"
report = "build/signoff/barito_link_125/report.json"
lef = "build/barito_link/barito_link.lef"
gds = "build/barito_link/final.gds"
lib = { slow = "build/barito_link/barito_link_slow.lib", typical = "build/barito_link/barito_link_typ.lib", fast = "build/barito_link/barito_link_fast.lib" }

# The second bench of the top, whose cases show the queue's key compares at the ports.
[[extra_bench]]
top = "barito_er_extra_tb"
files = ["tests/extra_bench/barito_er_extra_tb.sv"]
plusargs = ["+case=take_keys", "+case=held", "+case=deep", "+case=entry_25", "+case=bist_refusal", "+case=registers"]
