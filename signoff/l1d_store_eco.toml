include = ["signoff/l1d_store.limits.toml", "signoff/l1d_store.power.toml"]
design = "build/eco/source/design.json"
patience = 4

# The design file is written by make eco-source, with the patched copy's paths.
[files]
synth = "build/eco/flow/synth/l1d_store.v"
odb = "build/eco/flow/final/l1d_store.odb"
gds = "build/eco/flow/final/l1d_store.gds"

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

# ECO ON THE BASE LAYOUT
# ports: the L2 and the load-store unit see the same pins and directions
# clock_tree: the tree is frozen, and the new flops hang on existing leaves
# placement: every cell of the base layout stays where it is
# pins, pin_order: the pin shapes and their order on each edge are the chip's
# outline: die and core are those of the base floorplan
# except u_ownership.ack_later*: the two acknowledgment flops are new sinks of a clock leaf
# except the rest: base gates and buffers that the patch leaves without a load, swept by make eco
# (its list "swept" in build/eco/flow/eco/patch.txt)
[frozen]
start = "build/flow/final/l1d_store.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_ownership.ack_later*",
  "_54124_",
  "_54121_",
  "_54107_",
  "_54091_",
  "_54123_",
  "_54122_",
  "_54120_",
  "_54119_",
  "_54118_",
  "_54117_",
  "_54095_",
  "_54078_",
  "_54116_",
  "_54115_",
  "_54114_",
  "_54082_",
  "_54080_",
  "_54075_",
  "_54113_",
  "_54112_",
  "_54111_",
  "_50765_",
  "_54110_",
  "_54109_",
  "_50760_",
  "_54108_",
  "_54106_",
  "_54105_",
  "_54104_",
  "_54081_",
  "_54103_",
  "_54102_",
  "_54079_",
  "_50759_",
  "_54099_",
  "_54098_",
  "_54097_",
  "_50761_",
  "_54096_",
  "_50763_",
  "_50758_",
  "_54090_",
  "_54089_",
  "_50764_",
  "_54088_",
  "_54087_",
  "_54086_",
  "_50766_",
  "_54085_",
  "_88837_",
  "_86534_",
]
reason = "the snoop hold is a functional ECO on the frozen layout, which adds gates and two flops and changes no cell, pin or clock buffer of the base"

# At most 300 cells of the base layout may be added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# scan chains and their ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after placement, and the ECO's flops join chain links"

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
reason = "asynchronous resets, asserted at once and released through the reset synchronizers"
