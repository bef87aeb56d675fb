include = "signoff/rfdac.limits.toml"
design = "build/eco1/src/design.json"

# the layout of the power recovery on release 1.1 (make ECO=eco2 recover),
# with the function and the synthesized netlist of release 1.1
[vars]
layout = "build/eco2"

[files]
synth = "build/eco1/synth/rfdac.v"
def = "$layout/final/rfdac.def"
gds = "$layout/final/rfdac.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfdac_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rfdac_scan_shift.sdc"]

# the kit's models OR each write into the old word or are empty
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_dac_n"]
reason = "asynchronous reset of the clk_dac domain, asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
reason = "asynchronous reset of the clk_cfg domain, asserted at once and released through its own two-stage synchronizer"

# clk_cfg to clk_dac
[[crossing]]
scheme = "synchroniser"
from = ["*cfg_mute*", "*table_request*"]
reason = "single-level signals (the mute bit and the table request level) held for many clk_dac cycles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*table_address*", "*table_write_data*", "*table_write"]
reason = "address, write data and direction load on the clk_cfg edge that raises the request level and are held until the acknowledge falls; clk_dac takes them only after its synchronized request"

# clk_dac to clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["*table_acknowledge*", "*dac_status*"]
reason = "single-level signals (the acknowledge level, the muted and out-of-reset status bits) held for many clk_cfg cycles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*table_read_data*", "*table_error*", "*counter_snapshot*"]
reason = "read data, error flag and counter snapshot are loaded before the acknowledge level rises and held until the request falls, and clk_cfg takes them only after its synchronized acknowledge"

# Release 1.1's layout is the start. The recovery only swaps masters in
# place, and routes again only nets clear of every clock wire, so ports,
# pins, pin order, outline, clock trees and the place of every cell stay as
# they were.
[frozen]
start = "build/eco1/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run
[power]
workload = "+test=workload +cases=build/eco1/src/tests/cases/"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The release's power target, a twentieth of the logic power of release
# 1.1 (31.6 of its 88.53 mW), and the bounds of the recovery, set from its
# candidate list before the layout work (derivation in the run record of
# the recovery).
[[goal]]
figure = "power_mw"
max = 86.9

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 15807

[[goal]]
figure = "nets_rerouted"
max = 5547
