include = "signoff/tau_engine.limits.toml"
# Release 1.6's metal revision on the spare base, signed off at release
# 1.2's limits. The RTL, bench and cases are the patched copies that
# metal/design.json names (scripts/metal_src.sh), and files.synth is the
# patched RTL synthesized with the frozen settings.
design = "metal/design.json"
# About 75,000 cells flat, beyond the sizes the tools' time-outs are set for
patience = 3

[vars]
flow = "build/metal"
# the spare base's folder, the revision's start
start = "build/spare"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["cand_tdata[46]", "cand_tdata[47]"]
reason = "bits 47:46 of every candidate beat are ignored, and bits 63:48 carry the tag on the first beat only"

# Macros, with models that write every bit instead of ORing
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tau_engine_func.sdc"]
# the SDC takes core_clk's period in ps from CLOCK_PERIOD (1.0625 GHz)
vars = { CLOCK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/tau_engine_shift.sdc"]

# Port budgets that the specification leaves to the project: the scan ports in
# functional mode, and every data port while shifting at 10 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*", "cand_*", "tau_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so scan_out is tied low in the RTL and the synthesized netlist"

# APB handshake, pclk to core_clk
[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_tag_reg"]
reason = "the request's tag changes only when a request is issued, so it is held with the request while REQ is high, and the core takes it into its response only after the synchronized REQ starts the access"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req_reg"]
reason = "REQ of the four-phase handshake, synchronized by u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_*"]
reason = "write, address and data are held while REQ is high and used only after the synchronized REQ starts the access"

# APB handshake, core_clk to pclk
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_tag_reg"]
reason = "the response's tag is loaded with the read data and error before ACK rises and held until the next access; the pclk side compares it with its request's tag only on the synchronized ACK"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "u_regs.ready_reg"]
reason = "ACK and READY of the handshake, synchronized by u_apb_if.u_ack_sync and u_apb_if.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_*"]
reason = "read data and error are held from before ACK rises until REQ falls, and are captured only on the synchronized ACK"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is synchronized in its own domain by tau_reset_sync"

# Activity for power: the full-load window of the workload run
[power]
# the run's name carries the case folder's last part
workload = "test=workload,cases=cases"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Coverage
[[coverage.exclude]]
module = "tau_net_seq"
text = ["default: phase <= IDLE;"]
reason = "the arm is reached only with block_done high and round_end low, which leaves out IDLE and a finished LAYER4, and the codes above LAYER4 are never loaded, so every phase that gets here has its own item"

# A metal-only change on the spare base's final database: the same cells in
# the same places, fill and power grid too, the same ports, pins, outline
# and clock tree. The change uses spare gates and tie cells, and no spare
# flop, so no clock sink is added.
[frozen]
start = "$start/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal revision is made in the metal layers alone, so the base layers, the footprint and the clock tree of the spare base must not change"

# Nothing added, removed, moved or resized: the new gates are spares
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 13 nets whose pins the patch changes, as the first run of the
# released patch routed them (metal-04): the nets that the three rewired
# pins leave and join, the three spares' outputs, and the tie nets that
# their inputs leave
[[goal]]
figure = "nets_rerouted"
max = 13
