include = ["signoff/barito_link_lp.limits.toml", "signoff/barito_link.common.toml"]
design = "designs/barito_link_125.json"

# Release 2.2, power recovery at the 125 MHz grade: the ring queue and the clock gates of rtl/, judged
# by the testbench of release 2.1 with the power goal of the specification, section Power.
[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"

# The second bench of the top. The partition's design holds only its own files, so the top's RTL is
# listed here, as for the design's own bench.
[[extra_bench]]
top = "barito_er_extra_tb"
files = ["rtl/barito_sram_512x16.v", "rtl/barito_er.v", "rtl/barito_er_ahb.v", "rtl/barito_er_bist_ctrl.v",
         "rtl/barito_er_input.v", "rtl/barito_er_launch.v", "rtl/barito_er_time_base.v",
         "model/barito_model.sv", "tests/extra_bench/barito_er_extra_tb.sv"]
plusargs = ["+case=preset_kept", "+case=bist_drain", "+case=read_data", "+case=late_run", "+case=bist_event"]
