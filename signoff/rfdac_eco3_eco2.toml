include = "signoff/rfdac.limits.toml"
design = "build/eco2-eco3/src/design.json"

# release 1.2.1: the mend of release 1.6 (ECO eco3) on the routed database
# of the power recovery, release 1.2 (make ECO=eco3 ON=eco2 eco)
[vars]
layout = "build/eco2-eco3"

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

# Release 1.2's layout is the start. The ECO changes only the cones of the
# changed endpoints, so ports, pins, pin order, outline, clock trees and the
# place of every cell kept from release 1.2 stay as they were.
[frozen]
start = "build/eco2/final/rfdac.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates and buffers of the changed endpoints' old fan-in cones drive nothing once the new cones are in, and are removed"
except = [
  "_44105_", "_44293_", "_44418_", "_44548_", "_46237_", "_46243_", "_46244_", "_46245_", "_46246_",
  "_46247_", "_46248_", "_46249_", "_46250_", "_46251_", "_46254_", "_46255_", "_46256_", "_46257_",
  "_46259_", "_46260_", "_46261_", "_46263_", "_46265_", "_46266_", "_46267_", "_46268_", "_46270_",
  "_46271_", "_46272_", "_46274_", "_46275_", "_46276_", "_46278_", "_46279_", "_46281_", "_46283_",
  "_65861_", "_65884_", "_65885_", "_75362_", "_75364_", "_75367_", "_75373_", "_75376_", "_75393_",
  "_75394_", "_75395_", "_75396_", "_75397_", "_75920_", "_75951_", "_75953_", "rebuffer3015",
  "eco1_9", "eco1_12", "eco1_15", "eco1_17", "eco1_22", "eco1_24", "eco1_26", "eco1_27", "eco1_33",
  "eco1_36", "eco1_39", "eco1_41", "eco1_50", "eco1_53", "eco1_56", "eco1_58", "eco1_63", "eco1_65",
  "eco1_67", "eco1_68", "eco1_74", "eco1_77", "eco1_80", "eco1_82", "eco1_83", "eco1_84", "eco1_85",
  "eco1_86", "eco1_87", "eco1_88", "eco1_89", "eco1_90", "eco1_91", "eco1_92", "eco1_93", "eco1_94",
  "eco1_95", "eco1_96", "eco1_97", "eco1_98", "eco1_99", "eco1_100", "eco1_101", "eco1_102",
  "eco1_103", "eco1_104", "eco1_105", "eco1_106", "eco1_107", "eco1_108", "eco1_109", "eco1_110",
  "eco1_111", "eco1_112", "eco1_113", "eco1_114", "eco1_115", "eco1_116", "eco1_117", "eco1_118",
  "eco1_119", "eco1_120", "eco1_121", "eco1_122", "eco1_123", "eco1_124", "eco1_125", "eco1_126",
  "eco1_127", "eco1_128", "eco1_129", "eco1_130", "_44103_", "_44433_", "_44547_", "_44559_",
  "_46236_", "_46242_", "_46253_", "_46258_", "_46262_", "_46264_", "_46269_", "_46273_", "_46277_",
  "_46280_", "_46282_", "_46400_", "_65860_", "_65878_", "_65883_", "_75359_", "_75363_", "_75371_",
  "_75372_", "_75952_", "rebuffer3860", "hold7205", "eco1_2", "eco1_7", "eco1_8", "eco1_10",
  "eco1_11", "eco1_13", "eco1_14", "eco1_16", "eco1_20", "eco1_21", "eco1_23", "eco1_25", "eco1_31",
  "eco1_32", "eco1_34", "eco1_35", "eco1_37", "eco1_38", "eco1_40", "eco1_44", "eco1_48", "eco1_49",
  "eco1_51", "eco1_52", "eco1_54", "eco1_55", "eco1_57", "eco1_61", "eco1_62", "eco1_64", "eco1_66",
  "eco1_72", "eco1_73", "eco1_75", "eco1_76", "eco1_78", "eco1_79", "eco1_81", "_44292_", "_46229_",
  "_46230_", "_46235_", "_46240_", "_46252_", "_65876_", "_65882_", "_75361_", "_75370_",
  "rebuffer1572", "rebuffer3016", "rebuffer3017", "rebuffer3794", "rebuffer3813", "rebuffer3815",
  "rebuffer3817", "rebuffer3938", "rebuffer4252", "eco1_1", "eco1_4", "eco1_6", "eco1_19",
  "eco1_29", "eco1_30", "eco1_43", "eco1_46", "eco1_47", "eco1_60", "eco1_70", "eco1_71", "_44291_",
  "_44417_", "_44546_", "_46228_", "_46232_", "_46234_", "_46239_", "_46241_", "_65880_", "_65881_",
  "_75360_", "_75369_", "rebuffer3816", "eco1_3", "eco1_5", "eco1_28", "eco1_45", "eco1_69",
  "_46222_", "_46225_", "_46227_", "_46231_", "_46233_", "_46238_", "_65877_", "rebuffer2299",
  "eco1_0", "eco1_18", "eco1_42", "eco1_59", "_46219_", "_65873_", "rebuffer2310", "_46218_",
  "_65872_", "_46202_", "_46203_", "_46217_", "_65866_", "_65867_", "_46216_"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run
[power]
workload = "+test=workload +cases=build/eco2-eco3/src/tests/cases/"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The release's power target, a twentieth of the logic power of release
# 1.1 (31.6 of its 88.53 mW), as release 1.2 has it.
[[goal]]
figure = "power_mw"
max = 86.9

# The ECO's own targets, set from the change's cones by flow/eco_goals.py
# (make ECO=eco3 ON=eco2 eco-goals) before the layout work: the new cones'
# 363 gates with a tenth more for repair buffers, at most the 446 cells of the
# old cones in release 1.2's layout, no kept cell resized or moved, and at most
# the new cones' 383 nets with a tenth more, the 466 nets of the old cones and
# the 354 and 350 nets that the new and old cones read routed again.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 446

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1592
