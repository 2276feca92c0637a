include = "signoff/vmac.limits.toml"
name = "vmac-guard_overflow"
design = "build/eco/guard_overflow/design.json"

# The revision's database comes from the ECO script on the blanked-samples revision's routed top, and
# its synthesized netlist is the patched RTL's, for equivalence.
[files]
synth = "build/eco/guard_overflow/vmac/1_synth.v"
odb = "build/eco/guard_overflow/vmac/6_final.odb"
gds = "build/eco/guard_overflow/vmac/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vmac.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vmac.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The lane is this revision's, judged by its own run, and the readout the base's.

[[macro]]
name = "vmac_lane"
lef = "build/eco/guard_overflow/vmac_lane/views/vmac_lane.lef"
gds = "build/eco/guard_overflow/vmac_lane/6_final.gds"
lib = { slow = "build/eco/guard_overflow/vmac_lane/views/vmac_lane_slow.lib", fast = "build/eco/guard_overflow/vmac_lane/views/vmac_lane_fast.lib", typical = "build/eco/guard_overflow/vmac_lane/views/vmac_lane_typical.lib" }
report = "build/signoff/vmac_lane-guard_overflow/report.json"

[[macro]]
name = "vmac_readout"
lef = "build/vmac_readout/views/vmac_readout.lef"
gds = "build/vmac_readout/6_final.gds"
lib = { slow = "build/vmac_readout/views/vmac_readout_slow.lib", fast = "build/vmac_readout/views/vmac_readout_fast.lib", typical = "build/vmac_readout/views/vmac_readout_typical.lib" }

# FROZEN DATABASE
# The start is the blanked-samples revision's routed top. The ECO's own cells carry the revision's name,
# and its new flops their register names. The start cells that change are the lanes, whose status_clear[2]
# pins are now driven, the register file's ERRORS read data bits 8 to 11, the flops that now follow a new
# flop in its scan chain, and the gates that only fed the old read data. The last two groups depend on the
# start's netlist and placement and are taken from the ECO's report (5_eco.cones.txt) whenever the base is
# rebuilt.
# The except list is generated: make eco-frozen writes it from that report (flow/eco_frozen.py).

[frozen]
start = "build/eco/blank_samples/vmac/6_final.odb"
keep = ["netlist", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["guard_overflow_*", "g_status[1].g_relay.clear_stage[2]", "g_status[1].g_relay.status_stage[2]",
          "g_status[2].g_relay.clear_stage[2]", "g_status[2].g_relay.status_stage[2]",
          "g_status[3].g_relay.clear_stage[10]", "g_status[3].g_relay.clear_stage[2]",
          "g_status[3].g_relay.status_stage[10]", "g_status[3].g_relay.status_stage[2]",
          "lane_status_clear[10]", "lane_status_clear[18]", "lane_status_clear[26]", "lane_status_clear[2]",
          "u_regs.guard_flag[0]", "u_regs.guard_flag[1]", "u_regs.guard_flag[2]", "u_regs.guard_flag[3]",
          "_11835_", "_11836_", "_11837_", "_11838_", "_11840_", "_11841_", "_11842_", "_11843_", "_11844_",
          "_11845_", "_11846_", "_11847_", "_11848_", "_11849_", "_11850_", "_11851_", "_11852_", "_11853_",
          "_11854_", "_11855_", "cof_addr[4]", "cof_bank[1]", "g_status[3].g_relay.clear_stage[9]",
          "mac_valid[0]", "relay_hub_busy", "relay_queue_level[7]", "smp_push[2]", "tok_word[5]",
          "u_hub.cmd_in[17]", "u_hub.cof_in_valid", "u_hub.token_entry[186]", "u_hub.token_entry[218]",
          "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_regs.held_rdata[10]", "u_regs.held_rdata[11]",
          "u_regs.held_rdata[8]", "u_regs.held_rdata[9]", "u_regs.special_flag[2]"]
reason = "ECO cells and flops on existing clock leaves, changed lane and read data inputs, scan neighbours of the new flops, and swept dead gates"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000

[[goal]]
figure = "bench_blanked_macs_per_cycle"
min = 4.0

# PARTITION DERATES
[timing]
depth_derates = "the partitions' timing views carry their own sign-off derates (5% on cells and nets, 10% on the SRAMs), so the top sets 1.0 on the partition instances and counts each derate once"

# PORT BUDGETS
# As at the base.

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-flop synchronizer in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_rdata"]
reason = "held fields and read data, steady while the synchronized request or acknowledge level is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement: the top's own flops one chain a clock, by location, and the partitions' chains each through one clock gate's flops after another"

# UNREAD INPUTS
# The interface note gives these bits no meaning. smp_channel[7] is read in this revision.

[[allow]]
what = "unread_input"
names = ["cmd_channel[*]", "cof_channel[*]"]
reason = "the channel fields of the command and coefficient streams are ignored (interface note, ports)"

[[allow]]
what = "unread_input"
names = ["smp_channel[4]", "smp_channel[5]", "smp_channel[6]"]
reason = "smp_channel[6:4] are ignored (interface note, ports)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so bits [1:0] are ignored (interface note, ports)"

[[allow]]
what = "unread_input"
names = ["cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]",
         "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[25]", "cmd_data[26]",
         "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[38]",
         "cmd_data[39]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]",
         "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "command bits that no opcode defines (interface note, command encodings)"
