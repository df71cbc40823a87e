include = ["signoff/barito_er_lp.limits.toml", "signoff/barito_er.common.toml"]
design = "designs/barito_er_125.json"

# Release 2.2, power recovery at the 125 MHz grade: the assembly with the power goal of the
# specification, section Power, judged by the testbench of release 2.1.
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

# The second bench of the top. Its cases show at the ports what some clock-gate enables of the AHB-Lite
# slave change, a take from behind a late run of seven entries on link 3, and the BIST drain behind an
# event in flight, which the locked testbench does not reach.
[[extra_bench]]
top = "barito_er_extra_tb"
files = ["model/barito_model.sv", "tests/extra_bench/barito_er_extra_tb.sv"]
plusargs = ["+case=preset_kept", "+case=bist_drain", "+case=read_data", "+case=late_run", "+case=bist_event"]
