include = "signoff/vmac_lane.limits.toml"
name = "vmac_lane-guard_overflow"
design = "build/eco/guard_overflow/designs/vmac_lane.json"

# The revision's database comes from the ECO script on the base's routed lane, and its synthesized
# netlist is the patched RTL's, for equivalence.
[files]
synth = "build/eco/guard_overflow/vmac_lane/1_synth.v"
odb = "build/eco/guard_overflow/vmac_lane/6_final.odb"
gds = "build/eco/guard_overflow/vmac_lane/6_final.gds"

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
# Bit 2 carries the guard-overflow flag in this revision, and status[7:3] stay reserved.

[[allow]]
what = "constant_output"
names = ["status[3]", "status[4]", "status[5]", "status[6]", "status[7]"]
reason = "reserved status bits, held at 0 (partition interface, status)"

[[allow]]
what = "unread_input"
names = ["status_clear[3]", "status_clear[4]", "status_clear[5]", "status_clear[6]", "status_clear[7]"]
reason = "clear pulses of the reserved status bits, unread (partition interface, status_clear)"

# FROZEN DATABASE
# Netlist, clock trees and placement are frozen with the base. The ECO's own cells carry the revision's
# name, and its new flops their register names. The start cells that change are the output buffer of
# status[2] and the flops that now follow a new flop in its scan chain. Both depend on the base's netlist
# and placement and are taken from the ECO's report (5_eco.cones.txt) whenever the base is rebuilt.
# The except list is generated: make eco-frozen writes it from that report (flow/eco_frozen.py).

[frozen]
start = "build/vmac_lane/6_final.odb"
keep = ["netlist", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["guard_overflow_*", "clear[2]", "guard_flag", "u_accum.near_limit[0]", "u_accum.near_limit[1]",
          "u_accum.operand_sign[0]", "u_accum.operand_sign[1]", "u_accum.sum_sign[0]", "u_accum.sum_sign[1]",
          "_45396_", "beat_slot[11]", "g_bank[0].u_bank.read_addr[7]", "u_accum.operand_select[11]",
          "u_accum.operand_select[21]", "u_accum.operand_select[22]", "u_accum.operand_select[41]",
          "u_accum.token_value[102]"]
reason = "ECO cells and flops on existing clock leaves, the output buffer of status[2], and scan neighbours of the new flops"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000
