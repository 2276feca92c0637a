include = "signoff/vmac_readout.limits.toml"
design = "designs/vmac_readout.json"

[files]
synth = "build/vmac_readout/1_synth.v"
odb = "build/vmac_readout/6_final.odb"
gds = "build/vmac_readout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vmac_readout.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vmac_readout.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The bench runs the whole top, so the other levels' SRAMs need their models here too.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# PORT BUDGETS

# The lane buses are launched only by the lanes' output registers, so their minimum input delay is the
# earliest launch less the top's unshared clock derates and a margin: 14 ps for the near lanes and 40 ps
# for the far lanes, whose buses cross a near lane's feedthrough (Clevedon-VMAC design plan, Timing
# budgets). As shares of the 1017.25 ps period, rounded up, they are 1.377% and 3.933%. The shift
# mode's longer period only widens them.

[[timing.port]]
name = "lane1_*"
input_pct = [1.377, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane2_*"
input_pct = [1.377, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane0_*"
input_pct = [3.933, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane3_*"
input_pct = [3.933, 70.0]
output_pct = [0.0, 70.0]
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
