# ==============================================================================
# onagadori_dsp_eco.toml : sign-off configuration of the kit-update ECO
# ==============================================================================

include = "signoff/onagadori_dsp.limits.toml"
design  = "design.json"

# The frozen design that the ECO starts from
[vars]
frozen = "build/flow/10_final"

[files]
synth = "build/flow/synth/onagadori_dsp.v"
def   = "build/eco/eco_fill.def"
gds   = "build/eco/onagadori_dsp_eco.gds"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
# Technology LEF and extraction rules with the raised wire capacitance,
# built by eco/kit.py from the installed kit (make eco-kit). The slow and
# fast corners take copies of the rules with every capacitance scaled as
# the flow scales its corners (12% up and down), since sign-off uses a
# corner's own rules as given.
[platform]
lef = ["build/eco/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/eco/kit/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/eco/kit/rcx_patterns_fast.rules"

# ------------------------------------------------------------------------------
# What the ECO keeps
# ------------------------------------------------------------------------------
# The ECO replaces cells and repairs timing, so netlist, logic and
# placement change. The block's ports, pins, pin order and outline stay.
# The clock trees do not: their drive-1 buffers are banned and become
# drive-2 cells. The SRAM places are held by scripts/eco_checks.py (make
# eco-checks).
[frozen]
start  = "$frozen.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is applied to the frozen routed design, which keeps its boundary"

# ------------------------------------------------------------------------------
# SRAM macros (the kit's views)
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes (one SDC; sign-off sets SIGNOFF_MODE)
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/onagadori_dsp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/onagadori_dsp.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------
# The chain ports keep two fifths of the core period, as in the frozen
# design.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings, as in the frozen design
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_host.u_rx_fifo.read_gray_q", "u_host.u_rx_fifo.write_gray_q",
          "u_host.u_tx_fifo.read_gray_q", "u_host.u_tx_fifo.write_gray_q",
          "u_reset.core_ack_q", "u_reset.core_request_q", "u_reset.host_ack_q", "u_reset.host_request_q",
          "u_host.u_rx_fifo.storage_q", "u_host.u_tx_fifo.storage_q", "rst_n", "host_rst_n"]
reason = "shift clocks both domains in phase from the tester, and every path between them is timed"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_host.u_rx_fifo.read_gray_q", "u_host.u_rx_fifo.write_gray_q",
          "u_host.u_tx_fifo.read_gray_q", "u_host.u_tx_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through dsp_sync"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_reset.core_ack_q", "u_reset.core_request_q", "u_reset.host_ack_q", "u_reset.host_request_q"]
reason = "reset request and acknowledge levels of the four-phase handshake, each through dsp_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.u_sync.stage1_q"]
reason = "core reset port, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["host_rst_n"]
to     = ["u_reset.u_host_sync.u_sync.stage1_q"]
reason = "host reset port, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_host.u_rx_fifo.storage_q", "u_host.u_tx_fifo.storage_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"
