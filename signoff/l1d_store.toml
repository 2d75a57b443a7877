include = ["signoff/l1d_store.limits.toml", "signoff/l1d_store.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/l1d_store.v"
odb = "build/flow/final/l1d_store.odb"
gds = "build/flow/final/l1d_store.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains and their ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
]
reason = "the slave takes NONSEQ and SEQ alike, so only ahb_htrans[1] marks a transfer, and write data bits that fall on reserved register bits are ignored"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ctrl.core_ready_q",
  "u_ctrl.snapshot_acknowledge_q",
  "u_ctrl.snapshot_echo_q",
  "u_ctrl.snapshot_ready_q",
  "u_ctrl.snapshot_request_q",
  "u_ctrl.u_config.acknowledge_q",
  "u_ctrl.u_config.ready_q",
  "u_ctrl.u_config.request_q",
]
reason = "request, acknowledge, echo and ready flags of the configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_config.source_data_q"]
to = ["drain_high_mark", "drain_low_mark", "own_window"]
reason = "configuration words are held in the fabric domain until the core domain has taken them, and the core side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.holding_q"]
to = ["u_ctrl.count_q"]
reason = "the counter snapshot is held in the core domain until the fabric side has loaded it on its synchronized ready"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each port clears the first two stages of its own domain's reset synchronizer and is released through it, and the link reset samples each port through a plain two-flop synchronizer of its own in the core domain and counts 16 edges of overlap, so no logic combines the raw resets"
