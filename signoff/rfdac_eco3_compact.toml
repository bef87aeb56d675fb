include = "signoff/rfdac.limits.toml"
design = "build/compact-eco3/src/design.json"

# release 1.3.1: the mend of release 1.6 (ECO eco3) on the routed database
# of release 1.3, the compact derivative (make VARIANT=compact ECO=eco3 eco)
[vars]
layout = "build/compact-eco3"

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
reason = "read data, error flag and counter snapshot change only while the acknowledge level is low or on the clk_dac edge that raises it, and hold while it is high, through a clk_dac reset too; clk_cfg samples the error flag into one register on every edge while the request is out and takes the answer from that register and the read data only after its synchronized acknowledge, two edges after the acknowledge rose"

# Release 1.3's layout is the start. The ECO changes only the cones of the
# changed endpoints, so ports, pins, pin order, outline, clock trees and the
# place of every cell kept from release 1.3 stay as they were.
[frozen]
start = "build/compact/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates and buffers of the changed endpoints' old fan-in cones drive nothing once the new cones are in, and are removed"
except = [
  "_43958_", "_44036_", "_44039_", "_44042_", "_44044_", "_44160_", "_44164_", "_44166_", "_44168_",
  "_44169_", "_44195_", "_44198_", "_44201_", "_44203_", "_44309_", "_44329_", "_44332_", "_44335_",
  "_44337_", "_44455_", "_44459_", "_44461_", "_44463_", "_44464_", "_44471_", "_44474_", "_44477_",
  "_44479_", "_46000_", "_46006_", "_46007_", "_46008_", "_46009_", "_46010_", "_46011_", "_46012_",
  "_46013_", "_46014_", "_46017_", "_46018_", "_46019_", "_46020_", "_46022_", "_46023_", "_46024_",
  "_46026_", "_46082_", "_46083_", "_46084_", "_46085_", "_46090_", "_46091_", "_46092_", "_46094_",
  "_46095_", "_46096_", "_46098_", "_46099_", "_46101_", "_46102_", "_48069_", "_48070_", "_48071_",
  "_48072_", "_48073_", "_48074_", "_48075_", "_48076_", "_48077_", "_48078_", "_48079_", "_48080_",
  "_48086_", "_48087_", "_48088_", "_48089_", "_48090_", "_48091_", "_48092_", "_48093_", "_48094_",
  "_48095_", "_48096_", "_48097_", "_48216_", "_48217_", "_48218_", "_48219_", "_48220_", "_48221_",
  "_48222_", "_48223_", "_48224_", "_48225_", "_48226_", "_48227_", "_48228_", "_48229_", "_48230_",
  "_48231_", "_48232_", "_48233_", "_48234_", "_48235_", "_48236_", "_48237_", "_48238_", "_48239_",
  "_66145_", "_66158_", "_66163_", "_75142_", "_75146_", "_75150_", "_75153_", "_75155_", "_75174_",
  "_75175_", "_75176_", "_75177_", "_75178_", "_75204_", "_75706_", "_75738_", "_43957_", "_44162_",
  "_44196_", "_44199_", "_44202_", "_44327_", "_44333_", "_44336_", "_44457_", "_44469_", "_44472_",
  "_44475_", "_44478_", "_45999_", "_46005_", "_46016_", "_46021_", "_46025_", "_46081_", "_46089_",
  "_46093_", "_46097_", "_46100_", "_66148_", "_66162_", "_71315_", "_75141_", "_75145_", "_75149_",
  "_75152_", "_75737_", "rebuffer1630", "rebuffer3351", "rebuffer3352", "rebuffer3353", "hold5086",
  "hold5091", "hold5126", "hold5145", "hold5167", "hold5251", "hold5273", "hold5298", "hold5538",
  "hold5544", "hold5549", "hold5600", "hold6437", "hold6439", "hold6754", "hold6763", "hold6966",
  "hold6971", "hold6982", "hold6989", "hold6994", "hold7015", "hold7051", "_44034_", "_44037_",
  "_44040_", "_44043_", "_44161_", "_44193_", "_44330_", "_44468_", "_45927_", "_45993_", "_45997_",
  "_45998_", "_46003_", "_46015_", "_46105_", "_66144_", "_66161_", "_75144_", "rebuffer1515",
  "rebuffer3354", "rebuffer4218", "rebuffer4219", "hold5125", "hold5144", "hold5166", "hold5207",
  "hold5507", "hold5510", "hold5515", "hold5537", "hold5543", "_44033_", "_44191_", "_44192_",
  "_44325_", "_44326_", "_44456_", "_44467_", "_45940_", "_45992_", "_45995_", "_45996_", "_46002_",
  "_46004_", "_46406_", "_66159_", "_66160_", "_75143_", "rebuffer3350", "hold5124", "_44031_",
  "_44032_", "_44190_", "_44324_", "_44466_", "_45935_", "_45943_", "_45944_", "_45945_", "_45994_",
  "_46001_", "_46104_", "_66156_", "_44030_", "_44158_", "_44308_", "_44454_", "_45930_", "_45934_",
  "_66154_", "_66155_", "rebuffer3674", "_43956_", "_45933_", "_66151_", "rebuffer2230", "_66149_",
  "_66150_"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run
[power]
workload = "+test=workload +cases=build/compact-eco3/src/tests/cases/"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The derivative's own targets (plan, Compact derivative): a die of at most
# four fifths of release 1.0's 29,628 um2, and no more power than release
# 1.1 (88.53 mW), as release 1.3 has them.
[[goal]]
figure = "die_area_um2"
max = 23700

[[goal]]
figure = "power_mw"
max = 88.53

# The ECO's own targets, set from the change's cones by flow/eco_goals.py
# (make VARIANT=compact ECO=eco3 eco-goals) before the layout work: the new cones'
# 363 gates with a tenth more for repair buffers, at most the 482 cells of the
# old cones in release 1.3's layout, no kept cell resized or moved, and at most
# the new cones' 383 nets with a tenth more, the 502 nets of the old cones and
# the 354 and 350 nets that the new and old cones read routed again.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 482

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1628
