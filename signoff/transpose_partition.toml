# Sign-off of the transpose partition, hardened four times under the top
include = "signoff/transpose_partition.limits.toml"
design = "designs/transpose_partition.json"
patience = 2

# the routed database; -D stage=3_place judges the placed one while the later stages are built
[vars]
stage = "6_final"

[files]
synth = "build/transpose_partition/1_synth.v"
odb = "build/transpose_partition/$stage.odb"
gds = "build/transpose_partition/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/transpose_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transpose_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/transpose_partition/capture.sdc"]

# Port budgets, derived from the top's budgets and the one-cycle hop between
# neighbours in the chain. The specification gives the derivation.
[[timing.port]]
name = "line_in_*"
modes = ["func"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_out_*"
modes = ["func"]
output_ns = [0.0, 0.447]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vrf_wr_*"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_done*"
modes = ["func"]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "part_index*"
modes = ["func"]
input_ns = [0.0, 0.091]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every port in the test modes, against the 10 ns test clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# The bench builds the top's reorder slices around the partition.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer, the only reader of test_mode"

# Feed points where the top's M7 straps cross the partition's M6 straps of
# the same rail. The top puts its M7 straps at the same place over every
# partition, every 5.248 um (the partition pitch of 94.464 um over 18), VSS
# centres 3.224 um and VDD centres 3.896 um east of each partition's origin.
# Written by scripts/feed_points.tcl from the grid stage's database:
#   DB=build/transpose_partition/2_5_pdn.odb LEVEL=transpose_partition
#   M7_PITCH=5.248 M7_VSS=3.224 M7_VDD=3.896 FEED_FILE=...
[power]
sources.VDD = [["M6", 3.896, 1.977], ["M6", 9.144, 1.977], ["M6", 14.392, 1.977], ["M6", 19.640, 1.977], ["M6", 24.888, 1.977], ["M6", 30.136, 1.977], ["M6", 35.384, 1.977], ["M6", 40.632, 1.977], ["M6", 45.880, 1.977], ["M6", 51.128, 1.977], ["M6", 56.376, 1.977], ["M6", 61.624, 1.977], ["M6", 66.872, 1.977], ["M6", 72.120, 1.977], ["M6", 77.368, 1.977], ["M6", 82.616, 1.977], ["M6", 87.864, 1.977], ["M6", 3.896, 7.377], ["M6", 9.144, 7.377], ["M6", 14.392, 7.377], ["M6", 19.640, 7.377], ["M6", 24.888, 7.377], ["M6", 30.136, 7.377], ["M6", 35.384, 7.377], ["M6", 40.632, 7.377], ["M6", 45.880, 7.377], ["M6", 51.128, 7.377], ["M6", 56.376, 7.377], ["M6", 61.624, 7.377], ["M6", 66.872, 7.377], ["M6", 72.120, 7.377], ["M6", 77.368, 7.377], ["M6", 82.616, 7.377], ["M6", 87.864, 7.377], ["M6", 3.896, 12.777], ["M6", 9.144, 12.777], ["M6", 14.392, 12.777], ["M6", 19.640, 12.777], ["M6", 24.888, 12.777], ["M6", 30.136, 12.777], ["M6", 35.384, 12.777], ["M6", 40.632, 12.777], ["M6", 45.880, 12.777], ["M6", 51.128, 12.777], ["M6", 56.376, 12.777], ["M6", 61.624, 12.777], ["M6", 66.872, 12.777], ["M6", 72.120, 12.777], ["M6", 77.368, 12.777], ["M6", 82.616, 12.777], ["M6", 87.864, 12.777], ["M6", 3.896, 18.177], ["M6", 9.144, 18.177], ["M6", 14.392, 18.177], ["M6", 19.640, 18.177], ["M6", 24.888, 18.177], ["M6", 30.136, 18.177], ["M6", 35.384, 18.177], ["M6", 40.632, 18.177], ["M6", 45.880, 18.177], ["M6", 51.128, 18.177], ["M6", 56.376, 18.177], ["M6", 61.624, 18.177], ["M6", 66.872, 18.177], ["M6", 72.120, 18.177], ["M6", 77.368, 18.177], ["M6", 82.616, 18.177], ["M6", 87.864, 18.177], ["M6", 3.896, 23.577], ["M6", 9.144, 23.577], ["M6", 14.392, 23.577], ["M6", 19.640, 23.577], ["M6", 24.888, 23.577], ["M6", 30.136, 23.577], ["M6", 35.384, 23.577], ["M6", 40.632, 23.577], ["M6", 45.880, 23.577], ["M6", 51.128, 23.577], ["M6", 56.376, 23.577], ["M6", 61.624, 23.577], ["M6", 66.872, 23.577], ["M6", 72.120, 23.577], ["M6", 77.368, 23.577], ["M6", 82.616, 23.577], ["M6", 87.864, 23.577], ["M6", 3.896, 28.977], ["M6", 9.144, 28.977], ["M6", 14.392, 28.977], ["M6", 19.640, 28.977], ["M6", 24.888, 28.977], ["M6", 30.136, 28.977], ["M6", 35.384, 28.977], ["M6", 40.632, 28.977], ["M6", 45.880, 28.977], ["M6", 51.128, 28.977], ["M6", 56.376, 28.977], ["M6", 61.624, 28.977], ["M6", 66.872, 28.977], ["M6", 72.120, 28.977], ["M6", 77.368, 28.977], ["M6", 82.616, 28.977], ["M6", 87.864, 28.977], ["M6", 3.896, 34.377], ["M6", 9.144, 34.377], ["M6", 14.392, 34.377], ["M6", 19.640, 34.377], ["M6", 24.888, 34.377], ["M6", 30.136, 34.377], ["M6", 35.384, 34.377], ["M6", 40.632, 34.377], ["M6", 45.880, 34.377], ["M6", 51.128, 34.377], ["M6", 56.376, 34.377], ["M6", 61.624, 34.377], ["M6", 66.872, 34.377], ["M6", 72.120, 34.377], ["M6", 77.368, 34.377], ["M6", 82.616, 34.377], ["M6", 87.864, 34.377], ["M6", 3.896, 39.777], ["M6", 9.144, 39.777], ["M6", 14.392, 39.777], ["M6", 19.640, 39.777], ["M6", 24.888, 39.777], ["M6", 30.136, 39.777], ["M6", 35.384, 39.777], ["M6", 40.632, 39.777], ["M6", 45.880, 39.777], ["M6", 51.128, 39.777], ["M6", 56.376, 39.777], ["M6", 61.624, 39.777], ["M6", 66.872, 39.777], ["M6", 72.120, 39.777], ["M6", 77.368, 39.777], ["M6", 82.616, 39.777], ["M6", 87.864, 39.777], ["M6", 3.896, 45.177], ["M6", 9.144, 45.177], ["M6", 14.392, 45.177], ["M6", 19.640, 45.177], ["M6", 24.888, 45.177], ["M6", 30.136, 45.177], ["M6", 35.384, 45.177], ["M6", 40.632, 45.177], ["M6", 45.880, 45.177], ["M6", 51.128, 45.177], ["M6", 56.376, 45.177], ["M6", 61.624, 45.177], ["M6", 66.872, 45.177], ["M6", 72.120, 45.177], ["M6", 77.368, 45.177], ["M6", 82.616, 45.177], ["M6", 87.864, 45.177], ["M6", 3.896, 50.577], ["M6", 9.144, 50.577], ["M6", 14.392, 50.577], ["M6", 19.640, 50.577], ["M6", 24.888, 50.577], ["M6", 30.136, 50.577], ["M6", 35.384, 50.577], ["M6", 40.632, 50.577], ["M6", 45.880, 50.577], ["M6", 51.128, 50.577], ["M6", 56.376, 50.577], ["M6", 61.624, 50.577], ["M6", 66.872, 50.577], ["M6", 72.120, 50.577], ["M6", 77.368, 50.577], ["M6", 82.616, 50.577], ["M6", 87.864, 50.577], ["M6", 3.896, 55.977], ["M6", 9.144, 55.977], ["M6", 14.392, 55.977], ["M6", 19.640, 55.977], ["M6", 24.888, 55.977], ["M6", 30.136, 55.977], ["M6", 35.384, 55.977], ["M6", 40.632, 55.977], ["M6", 45.880, 55.977], ["M6", 51.128, 55.977], ["M6", 56.376, 55.977], ["M6", 61.624, 55.977], ["M6", 66.872, 55.977], ["M6", 72.120, 55.977], ["M6", 77.368, 55.977], ["M6", 82.616, 55.977], ["M6", 87.864, 55.977], ["M6", 3.896, 61.377], ["M6", 9.144, 61.377], ["M6", 14.392, 61.377], ["M6", 19.640, 61.377], ["M6", 24.888, 61.377], ["M6", 30.136, 61.377], ["M6", 35.384, 61.377], ["M6", 40.632, 61.377], ["M6", 45.880, 61.377], ["M6", 51.128, 61.377], ["M6", 56.376, 61.377], ["M6", 61.624, 61.377], ["M6", 66.872, 61.377], ["M6", 72.120, 61.377], ["M6", 77.368, 61.377], ["M6", 82.616, 61.377], ["M6", 87.864, 61.377], ["M6", 3.896, 66.777], ["M6", 9.144, 66.777], ["M6", 14.392, 66.777], ["M6", 19.640, 66.777], ["M6", 24.888, 66.777], ["M6", 30.136, 66.777], ["M6", 35.384, 66.777], ["M6", 40.632, 66.777], ["M6", 45.880, 66.777], ["M6", 51.128, 66.777], ["M6", 56.376, 66.777], ["M6", 61.624, 66.777], ["M6", 66.872, 66.777], ["M6", 72.120, 66.777], ["M6", 77.368, 66.777], ["M6", 82.616, 66.777], ["M6", 87.864, 66.777], ["M6", 3.896, 72.177], ["M6", 9.144, 72.177], ["M6", 14.392, 72.177], ["M6", 19.640, 72.177], ["M6", 24.888, 72.177], ["M6", 30.136, 72.177], ["M6", 35.384, 72.177], ["M6", 40.632, 72.177], ["M6", 45.880, 72.177], ["M6", 51.128, 72.177], ["M6", 56.376, 72.177], ["M6", 61.624, 72.177], ["M6", 66.872, 72.177], ["M6", 72.120, 72.177], ["M6", 77.368, 72.177], ["M6", 82.616, 72.177], ["M6", 87.864, 72.177], ["M6", 3.896, 77.577], ["M6", 9.144, 77.577], ["M6", 14.392, 77.577], ["M6", 19.640, 77.577], ["M6", 24.888, 77.577], ["M6", 30.136, 77.577], ["M6", 35.384, 77.577], ["M6", 40.632, 77.577], ["M6", 45.880, 77.577], ["M6", 51.128, 77.577], ["M6", 56.376, 77.577], ["M6", 61.624, 77.577], ["M6", 66.872, 77.577], ["M6", 72.120, 77.577], ["M6", 77.368, 77.577], ["M6", 82.616, 77.577], ["M6", 87.864, 77.577], ["M6", 3.896, 82.977], ["M6", 9.144, 82.977], ["M6", 14.392, 82.977], ["M6", 19.640, 82.977], ["M6", 24.888, 82.977], ["M6", 30.136, 82.977], ["M6", 35.384, 82.977], ["M6", 40.632, 82.977], ["M6", 45.880, 82.977], ["M6", 51.128, 82.977], ["M6", 56.376, 82.977], ["M6", 61.624, 82.977], ["M6", 66.872, 82.977], ["M6", 72.120, 82.977], ["M6", 77.368, 82.977], ["M6", 82.616, 82.977], ["M6", 87.864, 82.977], ["M6", 3.896, 88.377], ["M6", 9.144, 88.377], ["M6", 14.392, 88.377], ["M6", 19.640, 88.377], ["M6", 24.888, 88.377], ["M6", 30.136, 88.377], ["M6", 35.384, 88.377], ["M6", 40.632, 88.377], ["M6", 45.880, 88.377], ["M6", 51.128, 88.377], ["M6", 56.376, 88.377], ["M6", 61.624, 88.377], ["M6", 66.872, 88.377], ["M6", 72.120, 88.377], ["M6", 77.368, 88.377], ["M6", 82.616, 88.377], ["M6", 87.864, 88.377], ["M6", 3.896, 93.777], ["M6", 9.144, 93.777], ["M6", 14.392, 93.777], ["M6", 19.640, 93.777], ["M6", 24.888, 93.777], ["M6", 30.136, 93.777], ["M6", 35.384, 93.777], ["M6", 40.632, 93.777], ["M6", 45.880, 93.777], ["M6", 51.128, 93.777], ["M6", 56.376, 93.777], ["M6", 61.624, 93.777], ["M6", 66.872, 93.777], ["M6", 72.120, 93.777], ["M6", 77.368, 93.777], ["M6", 82.616, 93.777], ["M6", 87.864, 93.777], ["M6", 3.896, 99.177], ["M6", 9.144, 99.177], ["M6", 14.392, 99.177], ["M6", 19.640, 99.177], ["M6", 24.888, 99.177], ["M6", 30.136, 99.177], ["M6", 35.384, 99.177], ["M6", 40.632, 99.177], ["M6", 45.880, 99.177], ["M6", 51.128, 99.177], ["M6", 56.376, 99.177], ["M6", 61.624, 99.177], ["M6", 66.872, 99.177], ["M6", 72.120, 99.177], ["M6", 77.368, 99.177], ["M6", 82.616, 99.177], ["M6", 87.864, 99.177], ["M6", 3.896, 104.577], ["M6", 9.144, 104.577], ["M6", 14.392, 104.577], ["M6", 19.640, 104.577], ["M6", 24.888, 104.577], ["M6", 30.136, 104.577], ["M6", 35.384, 104.577], ["M6", 40.632, 104.577], ["M6", 45.880, 104.577], ["M6", 51.128, 104.577], ["M6", 56.376, 104.577], ["M6", 61.624, 104.577], ["M6", 66.872, 104.577], ["M6", 72.120, 104.577], ["M6", 77.368, 104.577], ["M6", 82.616, 104.577], ["M6", 87.864, 104.577]]
sources.VSS = [["M6", 3.224, 1.593], ["M6", 8.472, 1.593], ["M6", 13.720, 1.593], ["M6", 18.968, 1.593], ["M6", 24.216, 1.593], ["M6", 29.464, 1.593], ["M6", 34.712, 1.593], ["M6", 39.960, 1.593], ["M6", 45.208, 1.593], ["M6", 50.456, 1.593], ["M6", 55.704, 1.593], ["M6", 60.952, 1.593], ["M6", 66.200, 1.593], ["M6", 71.448, 1.593], ["M6", 76.696, 1.593], ["M6", 81.944, 1.593], ["M6", 87.192, 1.593], ["M6", 3.224, 6.993], ["M6", 8.472, 6.993], ["M6", 13.720, 6.993], ["M6", 18.968, 6.993], ["M6", 24.216, 6.993], ["M6", 29.464, 6.993], ["M6", 34.712, 6.993], ["M6", 39.960, 6.993], ["M6", 45.208, 6.993], ["M6", 50.456, 6.993], ["M6", 55.704, 6.993], ["M6", 60.952, 6.993], ["M6", 66.200, 6.993], ["M6", 71.448, 6.993], ["M6", 76.696, 6.993], ["M6", 81.944, 6.993], ["M6", 87.192, 6.993], ["M6", 3.224, 12.393], ["M6", 8.472, 12.393], ["M6", 13.720, 12.393], ["M6", 18.968, 12.393], ["M6", 24.216, 12.393], ["M6", 29.464, 12.393], ["M6", 34.712, 12.393], ["M6", 39.960, 12.393], ["M6", 45.208, 12.393], ["M6", 50.456, 12.393], ["M6", 55.704, 12.393], ["M6", 60.952, 12.393], ["M6", 66.200, 12.393], ["M6", 71.448, 12.393], ["M6", 76.696, 12.393], ["M6", 81.944, 12.393], ["M6", 87.192, 12.393], ["M6", 3.224, 17.793], ["M6", 8.472, 17.793], ["M6", 13.720, 17.793], ["M6", 18.968, 17.793], ["M6", 24.216, 17.793], ["M6", 29.464, 17.793], ["M6", 34.712, 17.793], ["M6", 39.960, 17.793], ["M6", 45.208, 17.793], ["M6", 50.456, 17.793], ["M6", 55.704, 17.793], ["M6", 60.952, 17.793], ["M6", 66.200, 17.793], ["M6", 71.448, 17.793], ["M6", 76.696, 17.793], ["M6", 81.944, 17.793], ["M6", 87.192, 17.793], ["M6", 3.224, 23.193], ["M6", 8.472, 23.193], ["M6", 13.720, 23.193], ["M6", 18.968, 23.193], ["M6", 24.216, 23.193], ["M6", 29.464, 23.193], ["M6", 34.712, 23.193], ["M6", 39.960, 23.193], ["M6", 45.208, 23.193], ["M6", 50.456, 23.193], ["M6", 55.704, 23.193], ["M6", 60.952, 23.193], ["M6", 66.200, 23.193], ["M6", 71.448, 23.193], ["M6", 76.696, 23.193], ["M6", 81.944, 23.193], ["M6", 87.192, 23.193], ["M6", 3.224, 28.593], ["M6", 8.472, 28.593], ["M6", 13.720, 28.593], ["M6", 18.968, 28.593], ["M6", 24.216, 28.593], ["M6", 29.464, 28.593], ["M6", 34.712, 28.593], ["M6", 39.960, 28.593], ["M6", 45.208, 28.593], ["M6", 50.456, 28.593], ["M6", 55.704, 28.593], ["M6", 60.952, 28.593], ["M6", 66.200, 28.593], ["M6", 71.448, 28.593], ["M6", 76.696, 28.593], ["M6", 81.944, 28.593], ["M6", 87.192, 28.593], ["M6", 3.224, 33.993], ["M6", 8.472, 33.993], ["M6", 13.720, 33.993], ["M6", 18.968, 33.993], ["M6", 24.216, 33.993], ["M6", 29.464, 33.993], ["M6", 34.712, 33.993], ["M6", 39.960, 33.993], ["M6", 45.208, 33.993], ["M6", 50.456, 33.993], ["M6", 55.704, 33.993], ["M6", 60.952, 33.993], ["M6", 66.200, 33.993], ["M6", 71.448, 33.993], ["M6", 76.696, 33.993], ["M6", 81.944, 33.993], ["M6", 87.192, 33.993], ["M6", 3.224, 39.393], ["M6", 8.472, 39.393], ["M6", 13.720, 39.393], ["M6", 18.968, 39.393], ["M6", 24.216, 39.393], ["M6", 29.464, 39.393], ["M6", 34.712, 39.393], ["M6", 39.960, 39.393], ["M6", 45.208, 39.393], ["M6", 50.456, 39.393], ["M6", 55.704, 39.393], ["M6", 60.952, 39.393], ["M6", 66.200, 39.393], ["M6", 71.448, 39.393], ["M6", 76.696, 39.393], ["M6", 81.944, 39.393], ["M6", 87.192, 39.393], ["M6", 3.224, 44.793], ["M6", 8.472, 44.793], ["M6", 13.720, 44.793], ["M6", 18.968, 44.793], ["M6", 24.216, 44.793], ["M6", 29.464, 44.793], ["M6", 34.712, 44.793], ["M6", 39.960, 44.793], ["M6", 45.208, 44.793], ["M6", 50.456, 44.793], ["M6", 55.704, 44.793], ["M6", 60.952, 44.793], ["M6", 66.200, 44.793], ["M6", 71.448, 44.793], ["M6", 76.696, 44.793], ["M6", 81.944, 44.793], ["M6", 87.192, 44.793], ["M6", 3.224, 50.193], ["M6", 8.472, 50.193], ["M6", 13.720, 50.193], ["M6", 18.968, 50.193], ["M6", 24.216, 50.193], ["M6", 29.464, 50.193], ["M6", 34.712, 50.193], ["M6", 39.960, 50.193], ["M6", 45.208, 50.193], ["M6", 50.456, 50.193], ["M6", 55.704, 50.193], ["M6", 60.952, 50.193], ["M6", 66.200, 50.193], ["M6", 71.448, 50.193], ["M6", 76.696, 50.193], ["M6", 81.944, 50.193], ["M6", 87.192, 50.193], ["M6", 3.224, 55.593], ["M6", 8.472, 55.593], ["M6", 13.720, 55.593], ["M6", 18.968, 55.593], ["M6", 24.216, 55.593], ["M6", 29.464, 55.593], ["M6", 34.712, 55.593], ["M6", 39.960, 55.593], ["M6", 45.208, 55.593], ["M6", 50.456, 55.593], ["M6", 55.704, 55.593], ["M6", 60.952, 55.593], ["M6", 66.200, 55.593], ["M6", 71.448, 55.593], ["M6", 76.696, 55.593], ["M6", 81.944, 55.593], ["M6", 87.192, 55.593], ["M6", 3.224, 60.993], ["M6", 8.472, 60.993], ["M6", 13.720, 60.993], ["M6", 18.968, 60.993], ["M6", 24.216, 60.993], ["M6", 29.464, 60.993], ["M6", 34.712, 60.993], ["M6", 39.960, 60.993], ["M6", 45.208, 60.993], ["M6", 50.456, 60.993], ["M6", 55.704, 60.993], ["M6", 60.952, 60.993], ["M6", 66.200, 60.993], ["M6", 71.448, 60.993], ["M6", 76.696, 60.993], ["M6", 81.944, 60.993], ["M6", 87.192, 60.993], ["M6", 3.224, 66.393], ["M6", 8.472, 66.393], ["M6", 13.720, 66.393], ["M6", 18.968, 66.393], ["M6", 24.216, 66.393], ["M6", 29.464, 66.393], ["M6", 34.712, 66.393], ["M6", 39.960, 66.393], ["M6", 45.208, 66.393], ["M6", 50.456, 66.393], ["M6", 55.704, 66.393], ["M6", 60.952, 66.393], ["M6", 66.200, 66.393], ["M6", 71.448, 66.393], ["M6", 76.696, 66.393], ["M6", 81.944, 66.393], ["M6", 87.192, 66.393], ["M6", 3.224, 71.793], ["M6", 8.472, 71.793], ["M6", 13.720, 71.793], ["M6", 18.968, 71.793], ["M6", 24.216, 71.793], ["M6", 29.464, 71.793], ["M6", 34.712, 71.793], ["M6", 39.960, 71.793], ["M6", 45.208, 71.793], ["M6", 50.456, 71.793], ["M6", 55.704, 71.793], ["M6", 60.952, 71.793], ["M6", 66.200, 71.793], ["M6", 71.448, 71.793], ["M6", 76.696, 71.793], ["M6", 81.944, 71.793], ["M6", 87.192, 71.793], ["M6", 3.224, 77.193], ["M6", 8.472, 77.193], ["M6", 13.720, 77.193], ["M6", 18.968, 77.193], ["M6", 24.216, 77.193], ["M6", 29.464, 77.193], ["M6", 34.712, 77.193], ["M6", 39.960, 77.193], ["M6", 45.208, 77.193], ["M6", 50.456, 77.193], ["M6", 55.704, 77.193], ["M6", 60.952, 77.193], ["M6", 66.200, 77.193], ["M6", 71.448, 77.193], ["M6", 76.696, 77.193], ["M6", 81.944, 77.193], ["M6", 87.192, 77.193], ["M6", 3.224, 82.593], ["M6", 8.472, 82.593], ["M6", 13.720, 82.593], ["M6", 18.968, 82.593], ["M6", 24.216, 82.593], ["M6", 29.464, 82.593], ["M6", 34.712, 82.593], ["M6", 39.960, 82.593], ["M6", 45.208, 82.593], ["M6", 50.456, 82.593], ["M6", 55.704, 82.593], ["M6", 60.952, 82.593], ["M6", 66.200, 82.593], ["M6", 71.448, 82.593], ["M6", 76.696, 82.593], ["M6", 81.944, 82.593], ["M6", 87.192, 82.593], ["M6", 3.224, 87.993], ["M6", 8.472, 87.993], ["M6", 13.720, 87.993], ["M6", 18.968, 87.993], ["M6", 24.216, 87.993], ["M6", 29.464, 87.993], ["M6", 34.712, 87.993], ["M6", 39.960, 87.993], ["M6", 45.208, 87.993], ["M6", 50.456, 87.993], ["M6", 55.704, 87.993], ["M6", 60.952, 87.993], ["M6", 66.200, 87.993], ["M6", 71.448, 87.993], ["M6", 76.696, 87.993], ["M6", 81.944, 87.993], ["M6", 87.192, 87.993], ["M6", 3.224, 93.393], ["M6", 8.472, 93.393], ["M6", 13.720, 93.393], ["M6", 18.968, 93.393], ["M6", 24.216, 93.393], ["M6", 29.464, 93.393], ["M6", 34.712, 93.393], ["M6", 39.960, 93.393], ["M6", 45.208, 93.393], ["M6", 50.456, 93.393], ["M6", 55.704, 93.393], ["M6", 60.952, 93.393], ["M6", 66.200, 93.393], ["M6", 71.448, 93.393], ["M6", 76.696, 93.393], ["M6", 81.944, 93.393], ["M6", 87.192, 93.393], ["M6", 3.224, 98.793], ["M6", 8.472, 98.793], ["M6", 13.720, 98.793], ["M6", 18.968, 98.793], ["M6", 24.216, 98.793], ["M6", 29.464, 98.793], ["M6", 34.712, 98.793], ["M6", 39.960, 98.793], ["M6", 45.208, 98.793], ["M6", 50.456, 98.793], ["M6", 55.704, 98.793], ["M6", 60.952, 98.793], ["M6", 66.200, 98.793], ["M6", 71.448, 98.793], ["M6", 76.696, 98.793], ["M6", 81.944, 98.793], ["M6", 87.192, 98.793], ["M6", 3.224, 104.193], ["M6", 8.472, 104.193], ["M6", 13.720, 104.193], ["M6", 18.968, 104.193], ["M6", 24.216, 104.193], ["M6", 29.464, 104.193], ["M6", 34.712, 104.193], ["M6", 39.960, 104.193], ["M6", 45.208, 104.193], ["M6", 50.456, 104.193], ["M6", 55.704, 104.193], ["M6", 60.952, 104.193], ["M6", 66.200, 104.193], ["M6", 71.448, 104.193], ["M6", 76.696, 104.193], ["M6", 81.944, 104.193], ["M6", 87.192, 104.193]]

# outline of the three-lane RTL at 46% starting utilization
# (specification, section Outline: 91.584 x 107.52 um)
[[goal]]
figure = "die_area_um2"
max = 9848
