# ----------------------------------------------------------------------------
# kiewa_mqd.toml  Sign-off configuration of the kiewa_mqd level
# ----------------------------------------------------------------------------

include = "signoff/kiewa_mqd.limits.toml"
design  = "design.json"
patience = 3

# Flow variant signed off: eco, the timing ECO on the flow's routed
# database (make signoff builds it), or base, the flow's own result
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/kiewa_mqd/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/kiewa_mqd/$variant/6_final.odb"
gds   = "build/flow/results/asap7/kiewa_mqd/$variant/6_final.gds"

# Hand-off views, written by make views and copied to views/ by make
# views-commit from the database to be released
[[rebuilt]]
committed = "views/kiewa_mqd.lef"
built     = "build/views/kiewa_mqd.lef"

[[rebuilt]]
committed = "views/kiewa_mqd_*.lib"
built     = "build/views/kiewa_mqd_*.lib"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kiewa_mqd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiewa_mqd_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan inserted after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Inputs that the logic never reads. The spare cells (spare_*) need no
# entry, because structure finds nothing in their tied inputs and open
# outputs, and a listed name that matches no finding fails the check.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike and reads only HTRANS[1] (Kiewa-MQD specification, section 8.1)"

# Crossings, with sections of Kiewa-MQD mass-quote delta decoder
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.meta_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the clk_core synchronizer (section 7.2)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hclk_reset_sync.meta_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the hclk synchronizer (section 7.2)"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.*", "u_ahb_cdc.request"]
modes  = ["func"]
reason = "asserted asynchronously and released synchronously to hclk by the system; clears the AHB slave's bus state and the crossing's request directly (section 7.2)"

# The same resets in mode shift, where scan_en is free and every path of
# the functional mode is timed as well
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.meta_n"]
modes  = ["shift"]
reason = "asserted asynchronously, released through the clk_core synchronizer (section 7.2)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hclk_reset_sync.meta_n"]
modes  = ["shift"]
reason = "asserted asynchronously, released through the hclk synchronizer (section 7.2)"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.*", "u_ahb_cdc.request"]
modes  = ["shift"]
reason = "asserted asynchronously and released synchronously to hclk by the system; clears the AHB slave's bus state and the crossing's request directly (section 7.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_cdc.request", "u_ahb_cdc.acknowledge", "u_ahb_cdc.ready",
          "u_ahb_cdc.core_in_reset", "u_ahb_cdc.hclk_in_reset",
          "u_ahb_cdc.u_core_reset_sync.q", "u_ahb_cdc.u_hclk_reset_sync.q"]
reason = "request, acknowledge and reset-state levels of the AHB crossing, each through a two-flop synchronizer (section 7.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cdc.access"]
to     = ["u_ahb_cdc.held", "u_ahb_cdc.limits_class", "u_ahb_cdc.limits_write",
          "u_ahb_cdc.limits_write_data"]
reason = "address and write data held stable while the request is pending, taken when the synchronized request changes (section 7.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cdc.response_data", "u_ahb_cdc.response_error"]
to     = ["u_ahb_cdc.done_read_data", "u_ahb_cdc.done_error"]
reason = "read data and error held stable while the acknowledge is pending, taken when the synchronized acknowledge changes (section 7.3)"
