# ==============================================================================
# onagadori_dsp_l4.toml : sign-off configuration of the four-lane derivative
# ==============================================================================
# The block's RTL at LANES = 4 (designs/onagadori_dsp_l4.json), implemented
# from synthesis on the updated kit, with an outline of its own.

include = "signoff/onagadori_dsp_l4.limits.toml"
design  = "designs/onagadori_dsp_l4.json"

# The filled layout; a run on an earlier stage gives its root by
# -D layout=build/l4/10_final
[vars]
layout = "build/l4/11_fill"

[files]
synth = "build/l4/synth/onagadori_dsp_l4.v"
def   = "$layout.def"
gds   = "build/l4/onagadori_dsp_l4.gds"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
# The technology LEF and extraction rules with the raised wire capacitance
# that the ECO uses, built by eco/kit.py from the installed kit (make
# eco-kit); the slow and fast corners take the rules scaled 12% up and
# down, as the flow scales its corners.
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
# The chain ports keep two fifths of the core period, as in the block.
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
# Clock-domain crossings, as in the block (same instance names)
# ------------------------------------------------------------------------------
# In shift the tester drives both clocks in phase from one source and the
# SDC times the paths between them as ordinary paths, so the crossings of
# functional mode are plain timed paths there.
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
