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
  "rebuffer32703",
  "rebuffer32594",
  "rebuffer32593",
  "rebuffer32589",
  "place23241",
  "_89024_",
  "place31116",
  "place22912",
  "place22911",
  "place22910",
  "place22909",
  "place22908",
  "place22907",
  "place22906",
  "place22905",
  "place22904",
  "place22903",
  "place22902",
  "place22901",
  "place22900",
  "place22899",
  "place22898",
  "place22897",
  "place22896",
  "place21812",
  "place21811",
  "place21810",
  "place21809",
  "place21808",
  "_54037_",
  "_54036_",
  "_54035_",
  "_54034_",
  "_54033_",
  "_54032_",
  "_54031_",
  "_54030_",
  "_54029_",
  "_54028_",
  "_50746_",
  "_54026_",
  "_54025_",
  "_50744_",
  "_53998_",
  "_53996_",
  "_54024_",
  "_54023_",
  "_50742_",
  "_54022_",
  "_54021_",
  "_54019_",
  "_54017_",
  "_54016_",
  "_54013_",
  "_54012_",
  "_54011_",
  "_54010_",
  "_54009_",
  "_54008_",
  "_50747_",
  "_53997_",
  "_54007_",
  "_54006_",
  "_54005_",
  "_53999_",
  "_54003_",
  "_54002_",
  "_54001_",
  "_54000_",
  "_86639_",
  "_86638_",
  "_86637_",
  "place19839",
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
