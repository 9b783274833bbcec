# ------------------------------------------------------------------
# wfc_top.toml    Top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/wfc_top.limits.toml"
design  = "designs/wfc_top.json"

# The partition's views; an early run can name another folder with -D.
[vars]
quad_views = "build/flow/quad"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

[files]
synth = "build/synth/wfc_top/wfc_top.v"
def   = "build/flow/top/12_eco.def"
gds   = "build/flow/top/wfc_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wfc_top.sdc"]
vars = { WFC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/wfc_top.sdc"]
vars = { WFC_MODE = "shift" }

# ------------------------------------------------------------------
# Port budgets that the specification leaves to the implementation
# ------------------------------------------------------------------

# evt_ready is held to the stream's budget.
[[timing.port]]
name      = "evt_ready"
output_ns = [0.0, 3.9]

# Scan ports carry data only in shift. In func they keep a nominal budget.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# The functional budgets hold while shifting too.
[[timing.port]]
name      = "adc_*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]

[[timing.port]]
name      = "evt_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "trig_*"
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "wfc_quad"
lef  = "$quad_views/wfc_quad.lef"
gds  = "$quad_views/wfc_quad.gds"
lib  = { slow = "$quad_views/wfc_quad_slow.lib", typical = "$quad_views/wfc_quad_typ.lib", fast = "$quad_views/wfc_quad_fast.lib" }

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The shift mode bypasses the reset synchronizers with scan_mode.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while shifting, and the tester holds both resets inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.*"]
modes  = ["func"]
reason = "clk-domain reset, asserted asynchronously and released through its reset synchronizer"

# rst_n also clears the first two stages of the pclk side's out-of-reset
# flag, so that a pulse shorter than a pclk period is seen. The last two
# stages have no reset and bring that fall to a pclk edge.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb.u_sync_alive.*"]
modes  = ["func"]
stages = 4
reason = "the out-of-reset flag is cleared at once by rst_n and synchronized again to pclk before any decision reads it"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "pclk-domain reset, asserted asynchronously and released through its reset synchronizer"

# The acknowledge's tag is cleared by the OR of both domains' synchronized
# resets, so only while both are in reset. No register of either domain
# reads it then, and while the clk domain is in reset its next state equals
# its value, so the release from pclk needs no synchronizer.
[[crossing]]
scheme = "other"
from   = ["u_rst_pclk.u_sync.sync_second"]
to     = ["u_ldpath.cross_ack_tag"]
modes  = ["func"]
reason = "clears the tag only while the clk domain is also in reset, when neither domain reads it; its next state then equals its value, so the asynchronous release changes nothing"

# APB handshake: the request and its held fields go from pclk to clk.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cross_req"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cross_tag", "u_apb.cross_write", "u_apb.cross_addr", "u_apb.cross_cell", "u_apb.cross_wdata"]
reason = "request fields, held from the rise of the request until its fall and read only behind the synchronized request"

# APB handshake: the acknowledge and the read result go from clk to pclk.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ldpath.cross_ack"]
reason = "four-phase acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ldpath.cross_ack_tag", "u_ldpath.cross_rdata", "u_ldpath.cross_error"]
reason = "tag, read data and error, which change only while the request is high and the acknowledge low, hold through rst_n and are read only behind the synchronized acknowledge; the tag also holds while the acknowledge is low, when the pclk side reads it before raising a request"

# Out-of-reset flag of the clk domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_ldpath.cross_alive"]
reason = "level that rises once the clk domain leaves reset and falls with rst_n"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# The APB block follows the transfer from apb_psel alone: the access phase
# is always the cycle after the setup phase in APB3, so apb_penable carries
# nothing that the block does not already know.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB block tracks the setup and access phases from apb_psel; APB3 makes the access phase the cycle after setup"

# ------------------------------------------------------------------
# Goals of release 2.0
# ------------------------------------------------------------------

# Power of the top's sign-off run as the command counts it, with each
# partition at its own run's figure. Release 1.1 drew 125.24 mW there.
[[goal]]
figure = "power_mw"
max    = 102
