include = "signoff/rfdac_fast.limits.toml"
design = "build/fast-eco3/src/design.json"

# release 1.4.1: the mend of release 1.6 (ECO eco3) on the routed database
# of release 1.4, the 1.2 GHz speed grade (make VARIANT=fast ECO=eco3 eco),
# with clk_dac at 0.833 ns; its bench and model are release 1.6's with the
# grade's patch eco/fast.patch, which aims each script's closing mute with
# the script and lengthens the tail
[vars]
layout = "build/fast-eco3"

[files]
synth = "$layout/synth/rfdac.v"
def = "$layout/final/rfdac.def"
gds = "$layout/final/rfdac.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfdac_func.sdc"]
vars = { CLK_DAC_PERIOD_PS = "833" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/rfdac_scan_shift.sdc"]
vars = { CLK_DAC_PERIOD_PS = "833" }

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

# Release 1.4's layout is the start. The ECO changes only the cones of the
# changed endpoints, so ports, pins, pin order, outline, clock trees and the
# place of every cell kept from release 1.4 stay as they were.
[frozen]
start = "build/fast/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates and buffers of the changed endpoints' old fan-in cones drive nothing once the new cones are in, and are removed"
except = [
  "_43923_", "_44000_", "_44003_", "_44006_", "_44008_", "_44111_", "_44115_", "_44117_", "_44119_",
  "_44120_", "_44188_", "_44191_", "_44194_", "_44196_", "_44297_", "_44373_", "_44376_", "_44379_",
  "_44381_", "_44484_", "_44488_", "_44490_", "_44492_", "_44493_", "_44562_", "_44565_", "_44568_",
  "_44570_", "_46366_", "_46372_", "_46373_", "_46374_", "_46375_", "_46376_", "_46377_", "_46378_",
  "_46379_", "_46380_", "_46383_", "_46384_", "_46385_", "_46386_", "_46388_", "_46389_", "_46390_",
  "_46392_", "_46394_", "_46395_", "_46396_", "_46397_", "_46449_", "_46450_", "_46451_", "_46453_",
  "_46454_", "_46455_", "_46457_", "_46458_", "_46479_", "_46480_", "_48747_", "_48748_", "_48749_",
  "_48750_", "_48751_", "_48752_", "_48753_", "_48754_", "_48755_", "_48756_", "_48757_", "_48758_",
  "_48831_", "_48832_", "_48833_", "_48834_", "_48835_", "_48836_", "_48837_", "_48838_", "_48839_",
  "_48840_", "_48841_", "_48842_", "_48961_", "_48962_", "_48963_", "_48964_", "_48965_", "_48966_",
  "_48967_", "_48968_", "_48969_", "_48970_", "_48971_", "_48972_", "_48973_", "_48974_", "_48975_",
  "_48976_", "_48977_", "_48978_", "_48979_", "_48980_", "_48981_", "_48982_", "_48983_", "_48984_",
  "_67260_", "_67285_", "_67288_", "_75383_", "_75386_", "_75390_", "_75392_", "_75411_", "_75412_",
  "_75413_", "_75440_", "_75896_", "_75928_", "_43994_", "_44113_", "_44189_", "_44192_", "_44195_",
  "_44374_", "_44377_", "_44486_", "_44560_", "_44563_", "_44566_", "_44569_", "_46365_", "_46371_",
  "_46382_", "_46387_", "_46391_", "_46393_", "_46448_", "_46452_", "_46456_", "_46478_", "_67259_",
  "_67286_", "_67287_", "_75895_", "_75927_", "rebuffer2860", "rebuffer3094", "rebuffer3095",
  "rebuffer3356", "rebuffer3361", "rebuffer3362", "rebuffer3517", "rebuffer3518", "rebuffer3519",
  "rebuffer3520", "rebuffer3610", "rebuffer4094", "rebuffer4095", "hold5903", "hold6001",
  "hold6120", "hold6179", "hold6334", "hold6551", "hold7805", "hold7810", "hold8098", "hold8103",
  "hold8117", "hold8308", "hold8314", "hold8323", "hold8332", "_43998_", "_44001_", "_44004_",
  "_44007_", "_44112_", "_44186_", "_44296_", "_44371_", "_44380_", "_44485_", "_44558_", "_44559_",
  "_46338_", "_46358_", "_46364_", "_46369_", "_46381_", "_50756_", "_67284_", "_75389_",
  "rebuffer3540", "rebuffer3763", "rebuffer3775", "hold6000", "hold6178", "hold6336", "hold6340",
  "hold6342", "hold6358", "_43922_", "_43997_", "_44184_", "_44369_", "_44370_", "_44557_",
  "_46350_", "_46357_", "_46362_", "_46363_", "_46368_", "_46370_", "_67280_", "_67283_", "_75388_",
  "rebuffer3355", "rebuffer3359", "_43995_", "_44185_", "_44295_", "_44483_", "_46345_", "_46347_",
  "_46349_", "_46354_", "_46355_", "_46356_", "_46361_", "_46367_", "_67279_", "_67282_", "_75382_",
  "_44183_", "_46339_", "_46341_", "_46344_", "_65528_", "_67278_", "_75380_", "rebuffer2470",
  "rebuffer2857", "_43859_", "_43996_", "_44110_", "_46343_", "_50755_", "_67275_", "_46342_",
  "_51995_", "_67274_"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run, at the grade's period
[power]
workload = "+test=workload +cases=build/fast-eco3/src/tests/cases/ +period_ns=0.833"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The ECO's own targets, set from the change's cones by flow/eco_goals.py
# (make VARIANT=fast ECO=eco3 eco-goals) before the layout work: the new cones'
# 369 gates with a tenth more for repair buffers, at most the 473 cells of the
# old cones in release 1.4's layout, no kept cell resized or moved, and at most
# the new cones' 389 nets with a tenth more, the 493 nets of the old cones and
# the 354 and 350 nets that the new and old cones read routed again.
[[goal]]
figure = "cells_added"
max = 406

[[goal]]
figure = "cells_removed"
max = 473

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1625
