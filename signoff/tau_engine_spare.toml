include = "signoff/tau_engine.limits.toml"
# The spare base: release 1.6's function (the RTL and bench with eco/'s and
# release_1_6/'s patches) implemented from synthesis at 941 ps on release 1.2's
# footprint, with islands of spare cells
design = "spare/design.json"
# About 75,000 cells flat, beyond the sizes the tools' time-outs are set for
patience = 3

[vars]
flow = "build/spare"
# release 1.2's build, whose die, pins and macros the spare base keeps
start = "build/flow"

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
reason = "the request's tag changes only when a request is issued, which waits until the core's synchronized REQ is seen low on pclk, and REQ stays high until the core answers or drops READY, so the tag never changes while the core's synchronized REQ is high; the core takes it into its response only after that REQ starts the access"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req_reg"]
reason = "REQ of the four-phase handshake, synchronized by u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_*"]
reason = "write, address and data are loaded only on an issue, which waits until REQ, the synchronized ACK and the core's synchronized REQ seen back on pclk are all low, and REQ stays high until the core answers or drops READY, so they never change while the core's synchronized REQ is high; the core uses them only after that REQ starts the access"

# APB handshake, core_clk to pclk
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_tag_reg"]
reason = "the response's tag is loaded with the read data and error on the core_clk edge that raises ACK and held until the next access; ACK's two pclk synchronizer stages pass only after it has settled, and the pclk side compares it with its request's tag only on the synchronized ACK"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "u_regs.ready_reg"]
reason = "ACK and READY of the handshake, synchronized by u_apb_if.u_ack_sync and u_apb_if.u_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_req_sync.stage2_reg"]
reason = "the core's synchronized REQ, sent back to pclk through u_apb_if.u_seen_sync so that no request is issued until the core has seen REQ low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_*"]
reason = "read data and error are loaded on the core_clk edge that raises ACK and held until REQ falls; ACK's two pclk synchronizer stages pass only after they have settled, and they are captured only on the synchronized ACK"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is synchronized in its own domain by tau_reset_sync, and presetn also on core_clk by u_staging_reset, which clears the weight row staging"

# Activity for power: the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Coverage
[[coverage.exclude]]
module = "tau_net_seq"
text = ["default: phase <= IDLE;"]
reason = "the arm is reached only with block_done high and round_end low, which leaves out IDLE and a finished LAYER4, and the codes above LAYER4 are never loaded, so every phase that gets here has its own item"

# A drop-in for release 1.2: the chip sees the same ports, pin shapes and
# order, and outline. Release 1.2's pins are placed for the last time in its
# global placement, so its database from that stage on serves.
[frozen]
start = "$start/5_global_place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base replaces release 1.2's block in the same chip floorplan, so its die, pins and macro places must not move; only the standard cells, spares, clock tree and routing differ"
