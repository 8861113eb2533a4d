include = "signoff/tmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# the parent grid meets each M9 strap every 43.2 um along it (integration notes, power);
# the two source lists are printed by scripts/power_sources.tcl from the power grid
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 223.360, 23.751], ["M9", 223.360, 66.951], ["M9", 223.360, 110.151], ["M9", 223.360, 153.351], ["M9", 223.360, 196.551], ["M9", 201.760, 23.751], ["M9", 201.760, 66.951], ["M9", 201.760, 110.151], ["M9", 201.760, 153.351], ["M9", 201.760, 196.551], ["M9", 180.160, 23.751], ["M9", 180.160, 66.951], ["M9", 180.160, 110.151], ["M9", 180.160, 153.351], ["M9", 180.160, 196.551], ["M9", 158.560, 23.751], ["M9", 158.560, 66.951], ["M9", 158.560, 110.151], ["M9", 158.560, 153.351], ["M9", 158.560, 196.551], ["M9", 136.960, 23.751], ["M9", 136.960, 66.951], ["M9", 136.960, 110.151], ["M9", 136.960, 153.351], ["M9", 136.960, 196.551], ["M9", 115.360, 23.751], ["M9", 115.360, 66.951], ["M9", 115.360, 110.151], ["M9", 115.360, 153.351], ["M9", 115.360, 196.551], ["M9", 93.760, 23.751], ["M9", 93.760, 66.951], ["M9", 93.760, 110.151], ["M9", 93.760, 153.351], ["M9", 93.760, 196.551], ["M9", 72.160, 23.751], ["M9", 72.160, 66.951], ["M9", 72.160, 110.151], ["M9", 72.160, 153.351], ["M9", 72.160, 196.551], ["M9", 50.560, 23.751], ["M9", 50.560, 66.951], ["M9", 50.560, 110.151], ["M9", 50.560, 153.351], ["M9", 50.560, 196.551], ["M9", 28.960, 23.751], ["M9", 28.960, 66.951], ["M9", 28.960, 110.151], ["M9", 28.960, 153.351], ["M9", 28.960, 196.551], ["M9", 7.360, 23.751], ["M9", 7.360, 66.951], ["M9", 7.360, 110.151], ["M9", 7.360, 153.351], ["M9", 7.360, 196.551]]
sources.VSS = [["M9", 220.160, 23.751], ["M9", 220.160, 66.951], ["M9", 220.160, 110.151], ["M9", 220.160, 153.351], ["M9", 220.160, 196.551], ["M9", 198.560, 23.751], ["M9", 198.560, 66.951], ["M9", 198.560, 110.151], ["M9", 198.560, 153.351], ["M9", 198.560, 196.551], ["M9", 176.960, 23.751], ["M9", 176.960, 66.951], ["M9", 176.960, 110.151], ["M9", 176.960, 153.351], ["M9", 176.960, 196.551], ["M9", 155.360, 23.751], ["M9", 155.360, 66.951], ["M9", 155.360, 110.151], ["M9", 155.360, 153.351], ["M9", 155.360, 196.551], ["M9", 133.760, 23.751], ["M9", 133.760, 66.951], ["M9", 133.760, 110.151], ["M9", 133.760, 153.351], ["M9", 133.760, 196.551], ["M9", 112.160, 23.751], ["M9", 112.160, 66.951], ["M9", 112.160, 110.151], ["M9", 112.160, 153.351], ["M9", 112.160, 196.551], ["M9", 90.560, 23.751], ["M9", 90.560, 66.951], ["M9", 90.560, 110.151], ["M9", 90.560, 153.351], ["M9", 90.560, 196.551], ["M9", 68.960, 23.751], ["M9", 68.960, 66.951], ["M9", 68.960, 110.151], ["M9", 68.960, 153.351], ["M9", 68.960, 196.551], ["M9", 47.360, 23.751], ["M9", 47.360, 66.951], ["M9", 47.360, 110.151], ["M9", 47.360, 153.351], ["M9", 47.360, 196.551], ["M9", 25.760, 23.751], ["M9", 25.760, 66.951], ["M9", 25.760, 110.151], ["M9", 25.760, 153.351], ["M9", 25.760, 196.551], ["M9", 4.160, 23.751], ["M9", 4.160, 66.951], ["M9", 4.160, 110.151], ["M9", 4.160, 153.351], ["M9", 4.160, 196.551]]
