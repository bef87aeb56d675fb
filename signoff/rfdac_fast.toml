include = "signoff/rfdac_fast.limits.toml"
design = "build/fast/src/design.json"

# the 1.2 GHz speed grade (make VARIANT=fast): the function of release 1.1,
# synthesized afresh at clk_dac's 0.833 ns in the standard outline; its bench
# and model are release 1.1's with the grade's patch eco/fast.patch, which
# aims each script's closing mute with the script and lengthens the tail
[vars]
layout = "build/fast"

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
reason = "read data, error flag and counter snapshot are loaded before the acknowledge level rises and held until the request falls, and clk_cfg takes them only after its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout database after synthesis"

# activity from the streaming window of the workload run, at the grade's period
[power]
workload = "+test=workload +cases=build/fast/src/tests/cases/ +period_ns=0.833"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
