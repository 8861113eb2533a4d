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
