# Top level sign-off configuration

include = "signoff/dipper_siel.limits.toml"
design = "designs/dipper_siel.json"

[files]
synth = "build/dipper_siel/synth/dipper_siel.v"
def = "build/dipper_siel/final.def"
gds = "build/dipper_siel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dipper_siel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dipper_siel.sdc"]

# The channel partition is hardened on its own and placed four times.
[[macro]]
name = "dipper_channel"
lef = "build/dipper_channel/views/dipper_channel.lef"
gds = "build/dipper_channel/final.gds"
lib = { slow = "build/dipper_channel/views/dipper_channel_slow.lib", typical = "build/dipper_channel/views/dipper_channel_typical.lib", fast = "build/dipper_channel/views/dipper_channel_fast.lib" }

# Memories, at this level and inside the partition, with Liberty without power tables.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macros/lib/fakeregfile_128x64.no_power.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macros/lib/fakeram_256x64.no_power.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/macros/lib/fakeram7_64x256.no_power.lib" }
model = ["models/fakeram7_64x256.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset goes to a reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward_req", "u_reg_port.flush_req"]
reason = "request and flush request of the four-phase handshake, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_ack", "u_reg_bridge.core_flush_ack"]
reason = "acknowledge and flush acknowledge of the four-phase handshake, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "held by the register side until the acknowledge, and taken in by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "held by the core side until the request falls, and taken in by the synchronized acknowledge"

# Scan: the reg_clk flops sit in the middle of top chain 16, between two lockup latches that
# the layout adds, each open while the clock of the flop before it is low.
[[allow]]
what = "latch"
names = ["scan_lockup_16*"]
reason = "lockup latches where scan chain 16 enters and leaves its reg_clk flops"

[[crossing]]
scheme = "other"
from = ["scan_lockup_16*"]
modes = ["shift"]
reason = "scan chain 16 changes between clk and reg_clk only through its lockup latches, and both clocks come from the tester's shift clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
