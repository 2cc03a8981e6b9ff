# Channel partition sign-off configuration

include = "signoff/dipper_channel.limits.toml"
design = "designs/dipper_channel.json"

[files]
synth = "build/dipper_channel/synth/dipper_channel.v"
def = "build/dipper_channel/final.def"
gds = "build/dipper_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dipper_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dipper_channel.sdc"]

# Port budgets. Every partition port has a register beside its pin, and the top has a register
# on the other side of each wire. At 714 ps the outside gets 40% (286 ps): about 50 ps of
# clock-to-output or setup at the top register, 50 ps of skew between the two trees, and
# about 180 ps for up to 200 um of buffered top wire. A top path that needs more wire gets a
# pipeline stage at the top. The register inside needs well under the 408 ps left, less the
# 20 ps uncertainty. Shift mode keeps the same share of its 10 ns period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Memories: the kit's layouts, the project's models, and Liberty without power tables, so
# that the specification's figure is each one's whole power.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macros/lib/fakeram_256x64.no_power.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/macros/lib/fakeram7_64x256.no_power.lib" }
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Release 1.1 is an ECO on the routed partition of release 1.0 (commit b7762d3), which
# make release-1.0 rebuilds. Its database before fill is the start: the ECO only adds spare
# clusters and reroutes the nets that reach them.
[frozen]
start = "build/release-1.0/src/build/dipper_channel/8_eco_timing.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "the spare flops are new sinks of the clock tree, each clocked from the nearest ungated leaf that drives no port register, so that their clock pins are timed"
