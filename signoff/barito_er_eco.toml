include = ["signoff/barito_er.limits.toml", "signoff/barito_er.common.toml"]
design = "designs/barito_er_eco.json"

# Release 1.2: the layout of release 1.1 with the change list of this level, and the RTL and testbench
# with the patches of eco/.
[files]
synth = "build/barito_er/release/1_synth.v"
def = "build/barito_er/final.def"
gds = "build/barito_er/final.gds"

# FROZEN
# The change of release 1.2 is metal only: every cell of the start database keeps its master and
# place, and the layers above Metal5 keep their shapes. The start is the database that the change list
# stage starts from, taken through finish with no change list, which adds the fill that the final
# layout holds too. It is read as DEF, since the sign-off's layout tool cannot read this flow's
# databases, and make check-start holds it to release 1.1.
[frozen]
start = "build/barito_er/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 changes the counters in metal only, on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "barito_link"
report = "build/signoff/barito_link_eco/report.json"
lef = "build/barito_link/barito_link.lef"
gds = "build/barito_link/final.gds"
lib = { slow = "build/barito_link/barito_link_slow.lib", typical = "build/barito_link/barito_link_typ.lib", fast = "build/barito_link/barito_link_fast.lib" }
