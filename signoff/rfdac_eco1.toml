include = "signoff/rfdac.limits.toml"
design = "build/eco1/src/design.json"

# the layout of the functional ECO on release 1.0 (make ECO=eco1 eco)
[vars]
layout = "build/eco1"

[files]
synth = "$layout/synth/rfdac.v"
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

# Release 1.0's layout is the start. The ECO changes only the cones of the
# changed endpoints, so ports, pins, pin order, outline, clock trees and the
# place of every cell kept from the release stay as they were.
[frozen]
start = "build/rfdac/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates and buffers of the changed endpoints' old fan-in cones drive nothing once the new cones are in, and are removed"
except = [
  "_44178_", "_44179_", "_44180_", "_44182_", "_44183_", "_44185_", "_44186_", "_44188_",
  "_44190_", "_44294_", "_44295_", "_44297_", "_44299_", "_44301_", "_44303_", "_44304_",
  "_44305_", "_44307_", "_44308_", "_44310_", "_44311_", "_44313_", "_44315_", "_44434_",
  "_44435_", "_44437_", "_44438_", "_44440_", "_44441_", "_44443_", "_44445_", "_44549_",
  "_44550_", "_44552_", "_44554_", "_44556_", "_44558_", "_44560_", "_44561_", "_44563_",
  "_44564_", "_44566_", "_44567_", "_44569_", "_44571_", "_48236_", "_48237_", "_48238_",
  "_48239_", "_48240_", "_48241_", "_48242_", "_48243_", "_48244_", "_48245_", "_48246_",
  "_48247_", "_48248_", "_48387_", "_48388_", "_48389_", "_48390_", "_48391_", "_48392_",
  "_48393_", "_48394_", "_48395_", "_48396_", "_48397_", "_48398_", "_48399_", "_57682_",
  "_57683_", "_57684_", "_57685_", "_57686_", "_57687_", "_57688_", "_57689_", "_57690_",
  "_57691_", "_57692_", "_57693_", "_57694_", "_57945_", "_57946_", "_57947_", "_57948_",
  "_57949_", "_57950_", "_57951_", "_57952_", "_57953_", "_57954_", "_57955_", "_57956_",
  "_57957_", "hold6916", "hold6918", "hold7084", "hold7085", "hold7267", "hold7271", "hold7276",
  "hold8661", "hold8676", "rebuffer1573", "rebuffer1574", "rebuffer3224", "rebuffer3635",
  "rebuffer3636", "rebuffer3639", "rebuffer3640", "rebuffer3778", "rebuffer3779", "rebuffer3780",
  "rebuffer3782", "rebuffer4246"
]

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

# The ECO's own targets, set from the change's cones before the layout work
# (derivation in the run record of the ECO): the new cones' 131 gates with a
# tenth more for repair buffers, at most the 183 cells of the old cones in
# the release's layout, no kept cell resized or moved, and at most the new
# cones' 131 nets, the 166 and 102 nets that the new and old cones read, the
# 88 endpoint nets and 15 nets of repair buffers routed again.
[[goal]]
figure = "cells_added"
max = 145

[[goal]]
figure = "cells_removed"
max = 183

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 502
