include = ["signoff/grep_engine_metal.limits.toml", "flow/power_sources.toml"]
design = "build/eco/design.json"

# the resynthesized patched RTL and the layout after the metal change
[files]
synth = "build/eco/syn/grep_engine.synth.v"
def = "build/eco/pnr/7_final.def"
gds = "build/eco/pnr/grep_engine.gds"

# Release 1.4's final layout is the start. The change rewires spare gates and
# one REVISION tie and moves no cell, so everything but the netlist and the
# routing of the touched nets is kept: ports, pins, pin order, outline,
# placement, the clock tree and the base layers with the fill.
[frozen]
start = "build/pnr/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# timing modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/lanes_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# summary banks and history memories, with the own plain-write models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and release through their own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rail_ack"]
reason = "the power manager's acknowledge is asynchronous and enters the sequencer through a two-flop synchronizer"

# reset indications between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.sync_stage[1]*", "u_prst_sync.sync_stage[1]*"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer"

# apb request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.req$*", "u_regs.u_engine.ack$*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.req_addr*", "u_regs.u_bridge.req_write*", "u_regs.u_bridge.req_wdata*", "u_regs.u_engine.ack_rdata*", "u_regs.u_engine.ack_err*"]
reason = "address, write flag and write data are held while the request is high, read data and error while the acknowledge is high, and each side samples them only after its synchronized handshake bit"

# scan is stitched in layout: scan_in and scan_out exist in the RTL but are
# rewired, and the clock gates' test enables are joined to scan_en
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the test enables of inferred clock gates are connected after synthesis"

# The change's own bounds: no cell added, removed, resized or moved. The ECO
# script rewires six nets, and its dry run rerouted five of them (the sixth,
# the open net that REVISION bit 0's tie-low takes, has one pin) and no
# other; the ceiling is the six that it rewires (runs/eco-rail-hold.rst).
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

[[goal]]
figure = "nets_rerouted"
max = 6
