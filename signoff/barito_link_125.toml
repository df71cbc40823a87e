include = ["signoff/barito_link_125.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link_125.json"

# Release 2.0, the 125 MHz grade: a new layout of the RTL of rtl/, with the testbench of release 1.2. The
# port budgets of the shared file hold at 8.000 ns (specification, section Port budgets).
[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"

# The second bench of the top, whose cases show the queue's key compares at the ports. The partition's
# design holds only its own files, so the top's RTL is listed here, as for the design's own bench.
[[extra_bench]]
top = "barito_er_extra_tb"
files = ["rtl/barito_sram_512x16.v", "rtl/barito_er.v", "rtl/barito_er_ahb.v", "rtl/barito_er_bist_ctrl.v",
         "rtl/barito_er_input.v", "rtl/barito_er_launch.v", "rtl/barito_er_time_base.v",
         "tests/extra_bench/barito_er_extra_tb.sv"]
plusargs = ["+case=take_keys", "+case=held", "+case=deep", "+case=entry_25", "+case=bist_refusal", "+case=registers"]
