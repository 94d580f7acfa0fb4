# ---------------------------------------------------------------------------
# marabou_dcc.toml    sign-off configuration of the implementation
# ---------------------------------------------------------------------------

include = "signoff/marabou_dcc.limits.toml"
design  = "design.json"

# The flow variant whose final database is judged: 'make signoff' reads the
# second ECO round's (-D variant=eco2); the first round reads the base
# variant's parasitics and the second the first round's (variant eco).
# Synthesis is the base variant's in all.
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/marabou_dcc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/marabou_dcc/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/marabou_dcc/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/marabou_dcc_func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marabou_dcc_shift.sdc", "constraints/scan_ports.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Taps of the chip's TopMetal2 grid on the ring, from 'make taps'
[power]
mode        = "func"
sources.VDD = [["TopMetal2", 293.52, 1927.90], ["TopMetal2", 880.56, 1927.90], ["TopMetal2", 1467.60, 1927.90], ["TopMetal2", 419.36, 7.46], ["TopMetal2", 1258.08, 7.46], ["TopMetal2", 2096.80, 7.46]]
sources.VSS = [["TopMetal2", 293.52, 1914.90], ["TopMetal2", 880.56, 1914.90], ["TopMetal2", 1467.60, 1914.90], ["TopMetal2", 419.36, 20.46], ["TopMetal2", 1258.08, 20.46], ["TopMetal2", 2096.80, 20.46]]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through dcc_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives every reset pin directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req_q*", "u_apb_regs.u_pixel_regs.hs_ack*", "u_apb_regs.u_pixel_regs.pixel_alive*"]
reason = "request, acknowledge and alive flags of the configuration handshake, each through dcc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_command*", "u_apb_regs.hold_select*", "u_apb_regs.hold_flag*", "u_apb_regs.hold_config*", "u_apb_regs.u_pixel_regs.read_hold*"]
reason = "holding registers: the pixel side takes them when its synchronized request rises, the APB side takes the read-back after its synchronized acknowledge"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a select seen while idle opens a transfer, so that an access started before the reset synchronizer released the logic still completes; the access phase is told by the register file's own state, not by apb_penable"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 26 (ROI_LAST ends there), so the top five write-data bits are ignored"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "dcc_pixel_regs"
text   = ["default: read_value = 32'd0;"]
reason = "the APB side sends only the read selects 0 to 4, so the other codes never reach the pixel side"

[[coverage.exclude]]
module = "dcc_slope_ingress"
text   = ["default: state_d = IDLE;"]
reason = "the frame state is only ever set to IDLE, FRAME or FLUSH, so the fourth code never occurs"
