include = "signoff/mctf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mctf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mctf/base/6_final.odb"
gds = "build/flow/results/asap7/mctf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Netlist structure

[[allow]]
what = "unread_input"
names = [
  "win_data[12]", "win_data[13]", "win_data[14]", "win_data[15]", "win_data[28]",
  "win_data[29]", "win_data[30]", "win_data[31]", "win_data[44]", "win_data[45]",
  "win_data[46]", "win_data[47]", "win_data[60]", "win_data[61]", "win_data[62]",
  "win_data[63]", "win_data[76]", "win_data[77]", "win_data[78]", "win_data[79]",
  "win_data[92]", "win_data[93]", "win_data[94]", "win_data[95]", "win_data[108]",
  "win_data[109]", "win_data[110]", "win_data[111]", "win_data[124]", "win_data[125]",
  "win_data[126]", "win_data[127]", "win_data[140]", "win_data[141]", "win_data[142]",
  "win_data[143]", "win_data[156]", "win_data[157]", "win_data[158]", "win_data[159]",
  "win_data[172]", "win_data[173]", "win_data[174]", "win_data[175]", "win_data[188]",
  "win_data[189]", "win_data[190]", "win_data[191]", "win_data[204]", "win_data[205]",
  "win_data[206]", "win_data[207]", "win_data[220]", "win_data[221]", "win_data[222]",
  "win_data[223]", "win_data[236]", "win_data[237]", "win_data[238]", "win_data[239]",
  "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]", "win_data[268]",
  "win_data[269]", "win_data[270]", "win_data[271]", "win_data[284]", "win_data[285]",
  "win_data[286]", "win_data[287]", "win_data[300]", "win_data[301]", "win_data[302]",
  "win_data[303]", "win_data[316]", "win_data[317]", "win_data[318]", "win_data[319]",
  "win_data[332]", "win_data[333]", "win_data[334]", "win_data[335]", "win_data[348]",
  "win_data[349]", "win_data[350]", "win_data[351]", "win_data[364]", "win_data[365]",
  "win_data[366]", "win_data[367]", "win_data[380]", "win_data[381]", "win_data[382]",
  "win_data[383]", "win_data[396]", "win_data[397]", "win_data[398]", "win_data[399]",
  "win_data[412]", "win_data[413]", "win_data[414]", "win_data[415]", "win_data[428]",
  "win_data[429]", "win_data[430]", "win_data[431]", "win_data[444]", "win_data[445]",
  "win_data[446]", "win_data[447]", "win_data[460]", "win_data[461]", "win_data[462]",
  "win_data[463]", "win_data[476]", "win_data[477]", "win_data[478]", "win_data[479]",
  "win_data[492]", "win_data[493]", "win_data[494]", "win_data[495]", "win_data[508]",
  "win_data[509]", "win_data[510]", "win_data[511]", "tgt_data[12]", "tgt_data[13]",
  "tgt_data[14]", "tgt_data[15]", "tgt_data[28]", "tgt_data[29]", "tgt_data[30]",
  "tgt_data[31]", "tgt_data[44]", "tgt_data[45]", "tgt_data[46]", "tgt_data[47]",
  "tgt_data[60]", "tgt_data[61]", "tgt_data[62]", "tgt_data[63]", "tgt_data[76]",
  "tgt_data[77]", "tgt_data[78]", "tgt_data[79]", "tgt_data[92]", "tgt_data[93]",
  "tgt_data[94]", "tgt_data[95]", "tgt_data[108]", "tgt_data[109]", "tgt_data[110]",
  "tgt_data[111]", "tgt_data[124]", "tgt_data[125]", "tgt_data[126]", "tgt_data[127]"
]
reason = "bits 15 to 12 of each 16-bit container; predict passes read 10 bits and update passes 12, as the interface specifies"

[[allow]]
what = "unread_input"
names = [
  "vec_data[50]", "vec_data[51]", "vec_data[52]", "vec_data[53]", "vec_data[54]",
  "vec_data[55]", "vec_data[56]", "vec_data[57]", "vec_data[58]", "vec_data[59]",
  "vec_data[60]", "vec_data[61]", "vec_data[62]", "vec_data[63]", "reg_wdata[8]",
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "vector beat bits 63 to 50 and register write bits outside every register's fields are ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the test modes in the constraints (case analysis in shift); scan_en alone drives the scan muxes and clock-gate test pins"

[[allow]]
what = "constant_output"
names = ["reg_rdata[8]", "reg_rdata[9]", "reg_rdata[11]", "reg_rdata[13]", "reg_rdata[15]"]
reason = "no register has a variable field on these bits, and the identifier holds 0 there"

# Clock-domain crossings of the register port

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_sync_n", "u_core_reset.rst_port_n"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer, whose copy for the stream handshakes releases an edge later"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.meta", "u_cfg_reset.rst_sync_n", "u_cfg_reset.rst_port_n"]
reason = "register port reset, asserted asynchronously and released through its two-flop synchronizer, whose copy for reg_ack releases an edge later"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_cfg_q", "u_bridge.ack_core_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we", "u_bridge.hold_wdata", "u_bridge.hold_addr"]
reason = "request fields held by the requester from the request until the acknowledge; the core copies them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_core_q"]
reason = "read data held in the core from before the acknowledge until the request falls; the register port loads it on its synchronized acknowledge"

[power]
workload = "test=workload"

# Timing margins that the block hands on. A flat analysis at the top, with the
# block's parasitics read beside the top's, has read hold inside an ASAP7
# block 4 to 6 ps worse than the block's own analysis, so the block keeps
# 6 ps of hold at every corner in both modes. Setup keeps 10 ps at SS, the
# corner that binds it.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The review's directed runs are held to the same tile times as the workload. A
# predict pass of the offsets run is also held to finish within whole cycles of
# six lanes' 256 / 6 cycles a tile (late cycles at most 0). That alone holds the
# 16-wide pass, whose 31 tile intervals cannot reach 42.67 in whole cycles even
# at the lane bound (1323 cycles, 42.68). The jump passes move their footprints
# between three-word offsets from tile to tile.
[[goal]]
figure = "bench_offsets_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_64_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_120_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_240_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_13_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_jump_13_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_jump_64_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_jump_120_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_jump_240_predict_tile_cycles"
max = 42.67

[[goal]]
figure = "bench_offsets_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_16_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_64_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_120_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_240_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_13_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_jump_13_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_jump_64_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_jump_120_late_cycles"
max = 0

[[goal]]
figure = "bench_offsets_jump_240_late_cycles"
max = 0

[[goal]]
figure = "bench_fields_update_tile_cycles"
max = 64
