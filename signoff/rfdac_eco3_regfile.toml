include = "signoff/rfdac_regfile.limits.toml"
design = "build/regfile-eco3/src/design.json"

# release 1.5.1: the mend of release 1.6 (ECO eco3) on the routed database
# of release 1.5, the register-file derivative (make VARIANT=regfile
# ECO=eco3 eco), whose tree is release 1.6's with eco/regfile.patch after it
[vars]
layout = "build/regfile-eco3"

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

# the kit's register-file model has other ports than its LEF, so the
# derivative's tree brings its own
[[macro]]
name = "fakeregfile_64x64"
model = ["build/regfile-eco3/src/rtl/models/fakeregfile_64x64.v"]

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

# Release 1.5's layout is the start. The ECO changes only the cones of the
# changed endpoints, so ports, pins, pin order, outline, clock trees and the
# place of every cell kept from release 1.5 stay as they were.
[frozen]
start = "build/regfile/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates and buffers of the changed endpoints' old fan-in cones drive nothing once the new cones are in, and are removed"
except = [
  "_42667_", "_42746_", "_42749_", "_42752_", "_42754_", "_42941_", "_42945_", "_42947_", "_42949_",
  "_42950_", "_42956_", "_42959_", "_42962_", "_42964_", "_43124_", "_43163_", "_43166_", "_43169_",
  "_43171_", "_43274_", "_43278_", "_43280_", "_43282_", "_43283_", "_43307_", "_43310_", "_43313_",
  "_43315_", "_43984_", "_43990_", "_43991_", "_43992_", "_43993_", "_43994_", "_43995_", "_43996_",
  "_43997_", "_43998_", "_44001_", "_44002_", "_44003_", "_44004_", "_44006_", "_44007_", "_44008_",
  "_44010_", "_44012_", "_44013_", "_44014_", "_44017_", "_44019_", "_44020_", "_44022_", "_44024_",
  "_44026_", "_44078_", "_44079_", "_44081_", "_44083_", "_44702_", "_46558_", "_46559_", "_46560_",
  "_46561_", "_46562_", "_46563_", "_46564_", "_46565_", "_46566_", "_46567_", "_46568_", "_46569_",
  "_46572_", "_46573_", "_46574_", "_46575_", "_46576_", "_46577_", "_46578_", "_46579_", "_46580_",
  "_46581_", "_46582_", "_46583_", "_46704_", "_46705_", "_46706_", "_46707_", "_46708_", "_46709_",
  "_46710_", "_46711_", "_46712_", "_46713_", "_46714_", "_46715_", "_46716_", "_46717_", "_46718_",
  "_46719_", "_46720_", "_46721_", "_46722_", "_46723_", "_46724_", "_46725_", "_46726_", "_46727_",
  "_64398_", "_64406_", "_72354_", "_72358_", "_72360_", "_72376_", "_72377_", "_72378_", "_72379_",
  "_72380_", "_72404_", "_72890_", "_72921_", "_72923_", "_42666_", "_42943_", "_42954_", "_42957_",
  "_42960_", "_42963_", "_43167_", "_43276_", "_43305_", "_43308_", "_43311_", "_43314_", "_43983_",
  "_43989_", "_44000_", "_44005_", "_44009_", "_44011_", "_44016_", "_44018_", "_44021_", "_44023_",
  "_44025_", "_44077_", "_44080_", "_44082_", "_63812_", "_64397_", "_64404_", "_64409_", "_72889_",
  "_72922_", "rebuffer3589", "rebuffer3590", "rebuffer3591", "rebuffer3592", "rebuffer3593",
  "rebuffer3594", "rebuffer3695", "rebuffer3696", "rebuffer3697", "rebuffer3698", "rebuffer5749",
  "rebuffer5874", "hold7324", "hold7728", "hold8018", "hold8039", "hold8041", "hold8164",
  "hold8178", "hold9293", "hold9301", "hold9730", "hold9766", "hold9999", "hold10042", "hold10107",
  "_42744_", "_42747_", "_42750_", "_42753_", "_42942_", "_42952_", "_42953_", "_43161_", "_43164_",
  "_43170_", "_43275_", "_43303_", "_43304_", "_43976_", "_43977_", "_43982_", "_43987_", "_43999_",
  "_63811_", "_64403_", "_72888_", "rebuffer3721", "rebuffer3735", "hold7885", "hold8153",
  "hold8157", "_42741_", "_42743_", "_42940_", "_42951_", "_43159_", "_43160_", "_43270_",
  "_43302_", "_43969_", "_43975_", "_43979_", "_43981_", "_43986_", "_43988_", "_63809_", "_63810_",
  "_72351_", "_72357_", "hold7884", "_42740_", "_42742_", "_42855_", "_43158_", "_43272_",
  "_43966_", "_43968_", "_43972_", "_43974_", "_43978_", "_43980_", "_43985_", "_63805_", "_72350_",
  "_72356_", "rebuffer2314", "_42665_", "_43122_", "_43965_", "_63804_", "_72349_", "_43960_",
  "_43964_", "_63803_", "_72348_", "_43963_", "_63796_", "_72337_", "_72347_", "_72346_", "_72345_"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run
[power]
workload = "+test=workload +cases=build/regfile-eco3/src/tests/cases/"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Release 1.5's power goal: no more power than release 1.1 (88.53 mW), whose
# function the derivative had, with the same stated macro power. The
# outline's goal is in the limits.
[[goal]]
figure = "power_mw"
max = 88.53

# The ECO's own targets, set from the change's cones by flow/eco_goals.py
# (make VARIANT=regfile ECO=eco3 eco-goals) before the layout work: the new cones'
# 359 gates with a tenth more for repair buffers, at most the 482 cells of the
# old cones in release 1.5's layout, no kept cell resized or moved, and at most
# the new cones' 379 nets with a tenth more, the 502 nets of the old cones and
# the 354 and 350 nets that the new and old cones read routed again.
[[goal]]
figure = "cells_added"
max = 395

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
max = 1623
