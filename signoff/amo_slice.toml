include = "signoff/amo_slice.limits.toml"
design = "designs/amo_slice.json"

# Folder of the partitions' views and layouts
[vars]
blocks = "build"

[files]
synth = "build/amo_slice/synth.v"
def = "build/amo_slice/final.def"
gds = "build/amo_slice/final.gds"

# Budgets of ports that the specification's limits leave open
# The shift mode keeps the functional budgets, and the scan ports carry a fifth
# of the period in the functional mode.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[mode]]
name = "func"
sdc = ["constraints/amo_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice.shift.sdc"]

[[macro]]
name = "amo_bank"
lef = "$blocks/amo_bank/amo_bank.lef"
gds = "$blocks/amo_bank/final.gds"
lib = { slow = "$blocks/amo_bank/abstract_slow.lib", typical = "$blocks/amo_bank/abstract_typical.lib", fast = "$blocks/amo_bank/abstract_fast.lib" }

[[macro]]
name = "amo_order"
lef = "$blocks/amo_order/amo_order.lef"
gds = "$blocks/amo_order/final.gds"
lib = { slow = "$blocks/amo_order/abstract_slow.lib", typical = "$blocks/amo_order/abstract_typical.lib", fast = "$blocks/amo_order/abstract_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the top's own scan_out bits are tied low in the RTL"

# Reset synchronizers
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
modes = ["func"]
reason = "hresetn is synchronous to hclk at both edges and timed as an AHB input; it resets the hclk registers of u_ahb directly, so these paths stay inside hclk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset enters core_clk through its own two-flop synchronizer in u_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.q*"]
modes = ["func"]
reason = "the synchronized core reset reaches hclk as the core-in-reset flag through a two-flop synchronizer"

# AHB-Lite handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle*", "u_ahb.acknowledge_toggle*", "u_ahb.core_busy_sample*"]
modes = ["func"]
reason = "the request and acknowledge toggles and the registered busy flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_op*", "u_ahb.request_index*", "u_ahb.request_data*"]
modes = ["func"]
reason = "request fields stay put from the request toggle until its acknowledge, and the core reads them only on a new synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_data*"]
modes = ["func"]
reason = "read data stays put from the acknowledge toggle until the next request, and hclk reads it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_hwdata"]
reason = "the slave serves single-word transfers to registers of at most two bits, so burst, protection, lock and the upper write data are not needed"
