# ============================================================================
# pegasus_tmu_layout.toml
# Release 2.0's top layout, shared by the configurations of both grades
# ============================================================================

# pegasus_tmu.toml signs the layout off at 137 MHz and pegasus_tmu_150.toml
# at 150 MHz. Both include this file, so that they judge the same files.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top with its spare cells, read as DEF, and the synthesis of the RTL,
# whose function it keeps.
[files]
synth = "build/pegasus_tmu/synth/pegasus_tmu.v"
def   = "build/spare/pegasus_tmu/final.def"
gds   = "build/spare/pegasus_tmu/pegasus_tmu.gds"

# ----------------------------------------------------------------------------
# Spare cells on the routed top
# ----------------------------------------------------------------------------

[frozen]
start  = "build/pegasus_tmu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "the spare stage adds spare cell groups on free sites of the routed top, for metal-only changes after the base-layer tape-out, and changes nothing else"
except = [
    # Spare cells and their tie cells, with open outputs and tied inputs
    "spare_*",
]

# Budgets that the specification leaves to the implementation: the scan
# ports in the mode func, and every port in the mode shift at a quarter of
# the 40 ns tester period. Both are the same at both grades.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_pipe*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, through the pipes' own chains, whose scan inputs the pipes read only with scan_en high"

# ----------------------------------------------------------------------------
# Targets of the layout at both grades
# ----------------------------------------------------------------------------

[[goal]]
figure = "hold_slack_ns"
min    = 0.0                       # hold met in every mode and corner

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "placed_cells"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Activity for power comes from the bench's sustained workload.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.bridge_request", "u_regs.bridge_acknowledge", "u_regs.core_active"]
reason = "the bridge's request and acknowledge and the core's active flag each enter a tmu_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_write_data"]
reason = "the request's payload is held from the request until its acknowledge, and the core samples it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bridge_read_data", "u_regs.bridge_error"]
reason = "the response is held from the acknowledge until the next request, and the AHB slave samples it on the synchronized acknowledge"

# The reset ports reach only their tmu_reset_sync chains in the mode func.
# In test mode the bypass mux drives every reset pin from its port, so the
# test mode has an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through tmu_reset_sync in core_clk"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously and released through tmu_reset_sync in fabric_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "with test_mode high the reset bypass drives every reset pin from its port, which the tester holds released while it shifts"

# ----------------------------------------------------------------------------
# Ports that the function leaves constant or unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst", "axi_arprot", "axi_arcache"]
reason = "the reader issues INCR bursts of 8-byte beats with ARPROT and ARCACHE 0 (Pegasus-TMU Interface, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so HTRANS[1] alone marks a transfer"

[[allow]]
what   = "unread_input"
names  = [
    "span_data[72]", "span_data[73]", "span_data[74]", "span_data[75]", "span_data[76]", "span_data[77]",
    "span_data[78]", "span_data[79]", "span_data[80]", "span_data[81]", "span_data[82]", "span_data[83]",
    "span_data[84]", "span_data[85]", "span_data[86]", "span_data[87]", "span_data[88]", "span_data[89]",
    "span_data[90]", "span_data[91]", "span_data[92]", "span_data[93]", "span_data[94]", "span_data[95]",
    "span_data[96]", "span_data[97]", "span_data[98]", "span_data[99]", "span_data[100]", "span_data[101]",
    "span_data[102]", "span_data[103]", "span_data[104]", "span_data[105]", "span_data[106]", "span_data[107]",
    "span_data[108]", "span_data[109]", "span_data[110]", "span_data[111]", "span_data[112]", "span_data[113]",
    "span_data[114]", "span_data[115]", "span_data[116]", "span_data[117]", "span_data[118]", "span_data[119]",
    "span_data[120]", "span_data[121]", "span_data[122]", "span_data[123]",
]
reason = "no beat type names these bits, which are ignored (Pegasus-TMU Interface, section 2.1)"
