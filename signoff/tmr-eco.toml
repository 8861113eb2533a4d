include = "signoff/tmr.limits.toml"
design = "design.json"
patience = 4

# the configuration runs in the patched copy of the project, whose own synthesis is the patched
# RTL's; the metal change and release 1.2's opened archive lie in the main build folder, two
# levels up. A development result stands in through -D layout and -D start.
[vars]
synth = "build/flow/1_synth.v"
layout = "../../eco-metal/release/6_final"
start = "../../archive/release.odb"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

# release 1.2.1 changes metal and vias only. The spare cells that it connects keep their masters
# and places and change no base layer, so the check finds nothing of theirs to except.
[frozen]
start = "$start"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M1"]

# the metal-only change keeps the outline, pins and grid, so its abstract is release 1.2's
[[rebuilt]]
committed = "release/tmr.lef"
built = "../../views-1.2.1/tmr.lef"

# release 1.2.1's own targets
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "clock_skew_ns"
max = 0.060

[[goal]]
figure = "clock_slew_ps"
max = 60

[[goal]]
figure = "power_mw"
max = 85.9

[[goal]]
figure = "power_without_srams_mw"
value = "power_mw - macro_power_mw"
max = 41.2

[[goal]]
figure = "clock_power_mw"
max = 13.4

[[mode]]
name = "func"
sdc = ["sdc/tmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tmr_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters through the reset synchronizer alone"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["shift"]
reason = "scan_en is free in the shift mode since scan-en-1 and the crossing check takes it as 0, so the core reset's path into the reset synchronizer is searched in shift as in the functional mode; the synchronizer is the same"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "four-phase handshake request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cu_sequencer.loaded"]
reason = "the core's request for configuration, a level held until the snapshot arrives"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_data", "u_status_crossing.held_data"]
reason = "snapshot held stable from capture until the acknowledge returns; taken only on the synchronized request"

# inputs that the interface document names as ignored
[[allow]]
what = "unread_input"
names = ["cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "command bits 63:21 are reserved and ignored (interface, commands)"

[[allow]]
what = "unread_input"
names = ["win_tdata[121]", "win_tdata[122]", "win_tdata[123]", "win_tdata[124]", "win_tdata[125]", "win_tdata[126]", "win_tdata[127]", "tpl_tdata[120]", "tpl_tdata[121]", "tpl_tdata[122]", "tpl_tdata[123]", "tpl_tdata[124]", "tpl_tdata[125]", "tpl_tdata[126]", "tpl_tdata[127]"]
reason = "sideband bits of a beat other than the window's list bit 120 are ignored (interface, windows and templates)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a bit in 15:12 or 31:28: the distance table words hold 12-bit entries in bits 11:0 and 27:16 (interface, registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS bit 1 matters: IDLE and BUSY are both no transfer, NONSEQ and SEQ both a transfer, since every transfer completes in one cycle (interface, registers)"

# the parent grid meets each M9 strap every 43.2 um along it (integration notes, power);
# the two source lists are printed by scripts/power_sources.tcl from the power grid
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 223.360, 23.751], ["M9", 223.360, 66.951], ["M9", 223.360, 110.151], ["M9", 223.360, 153.351], ["M9", 223.360, 196.551], ["M9", 201.760, 23.751], ["M9", 201.760, 66.951], ["M9", 201.760, 110.151], ["M9", 201.760, 153.351], ["M9", 201.760, 196.551], ["M9", 180.160, 23.751], ["M9", 180.160, 66.951], ["M9", 180.160, 110.151], ["M9", 180.160, 153.351], ["M9", 180.160, 196.551], ["M9", 158.560, 23.751], ["M9", 158.560, 66.951], ["M9", 158.560, 110.151], ["M9", 158.560, 153.351], ["M9", 158.560, 196.551], ["M9", 136.960, 23.751], ["M9", 136.960, 66.951], ["M9", 136.960, 110.151], ["M9", 136.960, 153.351], ["M9", 136.960, 196.551], ["M9", 115.360, 23.751], ["M9", 115.360, 66.951], ["M9", 115.360, 110.151], ["M9", 115.360, 153.351], ["M9", 115.360, 196.551], ["M9", 93.760, 23.751], ["M9", 93.760, 66.951], ["M9", 93.760, 110.151], ["M9", 93.760, 153.351], ["M9", 93.760, 196.551], ["M9", 72.160, 23.751], ["M9", 72.160, 66.951], ["M9", 72.160, 110.151], ["M9", 72.160, 153.351], ["M9", 72.160, 196.551], ["M9", 50.560, 23.751], ["M9", 50.560, 66.951], ["M9", 50.560, 110.151], ["M9", 50.560, 153.351], ["M9", 50.560, 196.551], ["M9", 28.960, 23.751], ["M9", 28.960, 66.951], ["M9", 28.960, 110.151], ["M9", 28.960, 153.351], ["M9", 28.960, 196.551], ["M9", 7.360, 23.751], ["M9", 7.360, 66.951], ["M9", 7.360, 110.151], ["M9", 7.360, 153.351], ["M9", 7.360, 196.551]]
sources.VSS = [["M9", 220.160, 23.751], ["M9", 220.160, 66.951], ["M9", 220.160, 110.151], ["M9", 220.160, 153.351], ["M9", 220.160, 196.551], ["M9", 198.560, 23.751], ["M9", 198.560, 66.951], ["M9", 198.560, 110.151], ["M9", 198.560, 153.351], ["M9", 198.560, 196.551], ["M9", 176.960, 23.751], ["M9", 176.960, 66.951], ["M9", 176.960, 110.151], ["M9", 176.960, 153.351], ["M9", 176.960, 196.551], ["M9", 155.360, 23.751], ["M9", 155.360, 66.951], ["M9", 155.360, 110.151], ["M9", 155.360, 153.351], ["M9", 155.360, 196.551], ["M9", 133.760, 23.751], ["M9", 133.760, 66.951], ["M9", 133.760, 110.151], ["M9", 133.760, 153.351], ["M9", 133.760, 196.551], ["M9", 112.160, 23.751], ["M9", 112.160, 66.951], ["M9", 112.160, 110.151], ["M9", 112.160, 153.351], ["M9", 112.160, 196.551], ["M9", 90.560, 23.751], ["M9", 90.560, 66.951], ["M9", 90.560, 110.151], ["M9", 90.560, 153.351], ["M9", 90.560, 196.551], ["M9", 68.960, 23.751], ["M9", 68.960, 66.951], ["M9", 68.960, 110.151], ["M9", 68.960, 153.351], ["M9", 68.960, 196.551], ["M9", 47.360, 23.751], ["M9", 47.360, 66.951], ["M9", 47.360, 110.151], ["M9", 47.360, 153.351], ["M9", 47.360, 196.551], ["M9", 25.760, 23.751], ["M9", 25.760, 66.951], ["M9", 25.760, 110.151], ["M9", 25.760, 153.351], ["M9", 25.760, 196.551], ["M9", 4.160, 23.751], ["M9", 4.160, 66.951], ["M9", 4.160, 110.151], ["M9", 4.160, 153.351], ["M9", 4.160, 196.551]]
