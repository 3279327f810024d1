# Synthesis of one level with every module built within its own borders, for
# the specification's per-unit cell tables: each cell then belongs to one
# module, whose path its name keeps. The flow's settings are those of
# tools/synth.tcl, which this sources; nothing here is read by the flow.
set_keep_hierarchy -all
source tools/synth.tcl
write_netlist -flat -paths $out/synth_paths.v
