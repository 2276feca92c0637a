include = "signoff/vmac_lane.limits.toml"
design = "designs/vmac_lane.json"

[files]
synth = "build/vmac_lane/1_synth.v"
odb = "build/vmac_lane/6_final.odb"
gds = "build/vmac_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vmac_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vmac_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The bench runs the whole top, so the other levels' SRAMs need their models here too.

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# The feedthrough is combinational across the lane: 35% on each side leaves 30% for the crossing.

[[timing.port]]
name = "ft_*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port is registered inside, so the partition keeps 30% of the period on each side.

[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, each chain through the flops of one clock gate after another (the ungated tree first), by location within each gate"

# RESERVED STATUS BITS
# The partition interface of the plan reserves status[7:2] (0 in the base) and leaves status_clear[7:2]
# unread; bit 2 is the place of the guard-overflow flag.

[[allow]]
what = "constant_output"
names = ["status[2]", "status[3]", "status[4]", "status[5]", "status[6]", "status[7]"]
reason = "reserved status bits, held at 0 in the base (partition interface, status)"

[[allow]]
what = "unread_input"
names = ["status_clear[2]", "status_clear[3]", "status_clear[4]", "status_clear[5]", "status_clear[6]", "status_clear[7]"]
reason = "clear pulses of the reserved status bits, unread in the base (partition interface, status_clear)"
