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
# partition, every 5.28 um (the partition pitch of 95.04 um over 18), VSS
# centres 3.224 um and VDD centres 3.896 um east of each partition's origin.
# Written by scripts/feed_points.tcl from the grid stage's database:
#   DB=build/transpose_partition/2_5_pdn.odb LEVEL=transpose_partition
#   M7_PITCH=5.28 M7_VSS=3.224 M7_VDD=3.896 FEED_FILE=...
[power]
sources.VDD = [["M6", 3.896, 1.977], ["M6", 9.176, 1.977], ["M6", 14.456, 1.977], ["M6", 19.736, 1.977], ["M6", 25.016, 1.977], ["M6", 30.296, 1.977], ["M6", 35.576, 1.977], ["M6", 40.856, 1.977], ["M6", 46.136, 1.977], ["M6", 51.416, 1.977], ["M6", 56.696, 1.977], ["M6", 61.976, 1.977], ["M6", 67.256, 1.977], ["M6", 72.536, 1.977], ["M6", 77.816, 1.977], ["M6", 83.096, 1.977], ["M6", 88.376, 1.977], ["M6", 3.896, 7.377], ["M6", 9.176, 7.377], ["M6", 14.456, 7.377], ["M6", 19.736, 7.377], ["M6", 25.016, 7.377], ["M6", 30.296, 7.377], ["M6", 35.576, 7.377], ["M6", 40.856, 7.377], ["M6", 46.136, 7.377], ["M6", 51.416, 7.377], ["M6", 56.696, 7.377], ["M6", 61.976, 7.377], ["M6", 67.256, 7.377], ["M6", 72.536, 7.377], ["M6", 77.816, 7.377], ["M6", 83.096, 7.377], ["M6", 88.376, 7.377], ["M6", 3.896, 12.777], ["M6", 9.176, 12.777], ["M6", 14.456, 12.777], ["M6", 19.736, 12.777], ["M6", 25.016, 12.777], ["M6", 30.296, 12.777], ["M6", 35.576, 12.777], ["M6", 40.856, 12.777], ["M6", 46.136, 12.777], ["M6", 51.416, 12.777], ["M6", 56.696, 12.777], ["M6", 61.976, 12.777], ["M6", 67.256, 12.777], ["M6", 72.536, 12.777], ["M6", 77.816, 12.777], ["M6", 83.096, 12.777], ["M6", 88.376, 12.777], ["M6", 3.896, 18.177], ["M6", 9.176, 18.177], ["M6", 14.456, 18.177], ["M6", 19.736, 18.177], ["M6", 25.016, 18.177], ["M6", 30.296, 18.177], ["M6", 35.576, 18.177], ["M6", 40.856, 18.177], ["M6", 46.136, 18.177], ["M6", 51.416, 18.177], ["M6", 56.696, 18.177], ["M6", 61.976, 18.177], ["M6", 67.256, 18.177], ["M6", 72.536, 18.177], ["M6", 77.816, 18.177], ["M6", 83.096, 18.177], ["M6", 88.376, 18.177], ["M6", 3.896, 23.577], ["M6", 9.176, 23.577], ["M6", 14.456, 23.577], ["M6", 19.736, 23.577], ["M6", 25.016, 23.577], ["M6", 30.296, 23.577], ["M6", 35.576, 23.577], ["M6", 40.856, 23.577], ["M6", 46.136, 23.577], ["M6", 51.416, 23.577], ["M6", 56.696, 23.577], ["M6", 61.976, 23.577], ["M6", 67.256, 23.577], ["M6", 72.536, 23.577], ["M6", 77.816, 23.577], ["M6", 83.096, 23.577], ["M6", 88.376, 23.577], ["M6", 3.896, 28.977], ["M6", 9.176, 28.977], ["M6", 14.456, 28.977], ["M6", 19.736, 28.977], ["M6", 25.016, 28.977], ["M6", 30.296, 28.977], ["M6", 35.576, 28.977], ["M6", 40.856, 28.977], ["M6", 46.136, 28.977], ["M6", 51.416, 28.977], ["M6", 56.696, 28.977], ["M6", 61.976, 28.977], ["M6", 67.256, 28.977], ["M6", 72.536, 28.977], ["M6", 77.816, 28.977], ["M6", 83.096, 28.977], ["M6", 88.376, 28.977], ["M6", 3.896, 34.377], ["M6", 9.176, 34.377], ["M6", 14.456, 34.377], ["M6", 19.736, 34.377], ["M6", 25.016, 34.377], ["M6", 30.296, 34.377], ["M6", 35.576, 34.377], ["M6", 40.856, 34.377], ["M6", 46.136, 34.377], ["M6", 51.416, 34.377], ["M6", 56.696, 34.377], ["M6", 61.976, 34.377], ["M6", 67.256, 34.377], ["M6", 72.536, 34.377], ["M6", 77.816, 34.377], ["M6", 83.096, 34.377], ["M6", 88.376, 34.377], ["M6", 3.896, 39.777], ["M6", 9.176, 39.777], ["M6", 14.456, 39.777], ["M6", 19.736, 39.777], ["M6", 25.016, 39.777], ["M6", 30.296, 39.777], ["M6", 35.576, 39.777], ["M6", 40.856, 39.777], ["M6", 46.136, 39.777], ["M6", 51.416, 39.777], ["M6", 56.696, 39.777], ["M6", 61.976, 39.777], ["M6", 67.256, 39.777], ["M6", 72.536, 39.777], ["M6", 77.816, 39.777], ["M6", 83.096, 39.777], ["M6", 88.376, 39.777], ["M6", 3.896, 45.177], ["M6", 9.176, 45.177], ["M6", 14.456, 45.177], ["M6", 19.736, 45.177], ["M6", 25.016, 45.177], ["M6", 30.296, 45.177], ["M6", 35.576, 45.177], ["M6", 40.856, 45.177], ["M6", 46.136, 45.177], ["M6", 51.416, 45.177], ["M6", 56.696, 45.177], ["M6", 61.976, 45.177], ["M6", 67.256, 45.177], ["M6", 72.536, 45.177], ["M6", 77.816, 45.177], ["M6", 83.096, 45.177], ["M6", 88.376, 45.177], ["M6", 3.896, 50.577], ["M6", 9.176, 50.577], ["M6", 14.456, 50.577], ["M6", 19.736, 50.577], ["M6", 25.016, 50.577], ["M6", 30.296, 50.577], ["M6", 35.576, 50.577], ["M6", 40.856, 50.577], ["M6", 46.136, 50.577], ["M6", 51.416, 50.577], ["M6", 56.696, 50.577], ["M6", 61.976, 50.577], ["M6", 67.256, 50.577], ["M6", 72.536, 50.577], ["M6", 77.816, 50.577], ["M6", 83.096, 50.577], ["M6", 88.376, 50.577], ["M6", 3.896, 55.977], ["M6", 9.176, 55.977], ["M6", 14.456, 55.977], ["M6", 19.736, 55.977], ["M6", 25.016, 55.977], ["M6", 30.296, 55.977], ["M6", 35.576, 55.977], ["M6", 40.856, 55.977], ["M6", 46.136, 55.977], ["M6", 51.416, 55.977], ["M6", 56.696, 55.977], ["M6", 61.976, 55.977], ["M6", 67.256, 55.977], ["M6", 72.536, 55.977], ["M6", 77.816, 55.977], ["M6", 83.096, 55.977], ["M6", 88.376, 55.977], ["M6", 3.896, 61.377], ["M6", 9.176, 61.377], ["M6", 14.456, 61.377], ["M6", 19.736, 61.377], ["M6", 25.016, 61.377], ["M6", 30.296, 61.377], ["M6", 35.576, 61.377], ["M6", 40.856, 61.377], ["M6", 46.136, 61.377], ["M6", 51.416, 61.377], ["M6", 56.696, 61.377], ["M6", 61.976, 61.377], ["M6", 67.256, 61.377], ["M6", 72.536, 61.377], ["M6", 77.816, 61.377], ["M6", 83.096, 61.377], ["M6", 88.376, 61.377], ["M6", 3.896, 66.777], ["M6", 9.176, 66.777], ["M6", 14.456, 66.777], ["M6", 19.736, 66.777], ["M6", 25.016, 66.777], ["M6", 30.296, 66.777], ["M6", 35.576, 66.777], ["M6", 40.856, 66.777], ["M6", 46.136, 66.777], ["M6", 51.416, 66.777], ["M6", 56.696, 66.777], ["M6", 61.976, 66.777], ["M6", 67.256, 66.777], ["M6", 72.536, 66.777], ["M6", 77.816, 66.777], ["M6", 83.096, 66.777], ["M6", 88.376, 66.777], ["M6", 3.896, 72.177], ["M6", 9.176, 72.177], ["M6", 14.456, 72.177], ["M6", 19.736, 72.177], ["M6", 25.016, 72.177], ["M6", 30.296, 72.177], ["M6", 35.576, 72.177], ["M6", 40.856, 72.177], ["M6", 46.136, 72.177], ["M6", 51.416, 72.177], ["M6", 56.696, 72.177], ["M6", 61.976, 72.177], ["M6", 67.256, 72.177], ["M6", 72.536, 72.177], ["M6", 77.816, 72.177], ["M6", 83.096, 72.177], ["M6", 88.376, 72.177], ["M6", 3.896, 77.577], ["M6", 9.176, 77.577], ["M6", 14.456, 77.577], ["M6", 19.736, 77.577], ["M6", 25.016, 77.577], ["M6", 30.296, 77.577], ["M6", 35.576, 77.577], ["M6", 40.856, 77.577], ["M6", 46.136, 77.577], ["M6", 51.416, 77.577], ["M6", 56.696, 77.577], ["M6", 61.976, 77.577], ["M6", 67.256, 77.577], ["M6", 72.536, 77.577], ["M6", 77.816, 77.577], ["M6", 83.096, 77.577], ["M6", 88.376, 77.577], ["M6", 3.896, 82.977], ["M6", 9.176, 82.977], ["M6", 14.456, 82.977], ["M6", 19.736, 82.977], ["M6", 25.016, 82.977], ["M6", 30.296, 82.977], ["M6", 35.576, 82.977], ["M6", 40.856, 82.977], ["M6", 46.136, 82.977], ["M6", 51.416, 82.977], ["M6", 56.696, 82.977], ["M6", 61.976, 82.977], ["M6", 67.256, 82.977], ["M6", 72.536, 82.977], ["M6", 77.816, 82.977], ["M6", 83.096, 82.977], ["M6", 88.376, 82.977], ["M6", 3.896, 88.377], ["M6", 9.176, 88.377], ["M6", 14.456, 88.377], ["M6", 19.736, 88.377], ["M6", 25.016, 88.377], ["M6", 30.296, 88.377], ["M6", 35.576, 88.377], ["M6", 40.856, 88.377], ["M6", 46.136, 88.377], ["M6", 51.416, 88.377], ["M6", 56.696, 88.377], ["M6", 61.976, 88.377], ["M6", 67.256, 88.377], ["M6", 72.536, 88.377], ["M6", 77.816, 88.377], ["M6", 83.096, 88.377], ["M6", 88.376, 88.377], ["M6", 3.896, 93.777], ["M6", 9.176, 93.777], ["M6", 14.456, 93.777], ["M6", 19.736, 93.777], ["M6", 25.016, 93.777], ["M6", 30.296, 93.777], ["M6", 35.576, 93.777], ["M6", 40.856, 93.777], ["M6", 46.136, 93.777], ["M6", 51.416, 93.777], ["M6", 56.696, 93.777], ["M6", 61.976, 93.777], ["M6", 67.256, 93.777], ["M6", 72.536, 93.777], ["M6", 77.816, 93.777], ["M6", 83.096, 93.777], ["M6", 88.376, 93.777], ["M6", 3.896, 99.177], ["M6", 9.176, 99.177], ["M6", 14.456, 99.177], ["M6", 19.736, 99.177], ["M6", 25.016, 99.177], ["M6", 30.296, 99.177], ["M6", 35.576, 99.177], ["M6", 40.856, 99.177], ["M6", 46.136, 99.177], ["M6", 51.416, 99.177], ["M6", 56.696, 99.177], ["M6", 61.976, 99.177], ["M6", 67.256, 99.177], ["M6", 72.536, 99.177], ["M6", 77.816, 99.177], ["M6", 83.096, 99.177], ["M6", 88.376, 99.177], ["M6", 3.896, 104.577], ["M6", 9.176, 104.577], ["M6", 14.456, 104.577], ["M6", 19.736, 104.577], ["M6", 25.016, 104.577], ["M6", 30.296, 104.577], ["M6", 35.576, 104.577], ["M6", 40.856, 104.577], ["M6", 46.136, 104.577], ["M6", 51.416, 104.577], ["M6", 56.696, 104.577], ["M6", 61.976, 104.577], ["M6", 67.256, 104.577], ["M6", 72.536, 104.577], ["M6", 77.816, 104.577], ["M6", 83.096, 104.577], ["M6", 88.376, 104.577]]
sources.VSS = [["M6", 3.224, 1.593], ["M6", 8.504, 1.593], ["M6", 13.784, 1.593], ["M6", 19.064, 1.593], ["M6", 24.344, 1.593], ["M6", 29.624, 1.593], ["M6", 34.904, 1.593], ["M6", 40.184, 1.593], ["M6", 45.464, 1.593], ["M6", 50.744, 1.593], ["M6", 56.024, 1.593], ["M6", 61.304, 1.593], ["M6", 66.584, 1.593], ["M6", 71.864, 1.593], ["M6", 77.144, 1.593], ["M6", 82.424, 1.593], ["M6", 87.704, 1.593], ["M6", 3.224, 6.993], ["M6", 8.504, 6.993], ["M6", 13.784, 6.993], ["M6", 19.064, 6.993], ["M6", 24.344, 6.993], ["M6", 29.624, 6.993], ["M6", 34.904, 6.993], ["M6", 40.184, 6.993], ["M6", 45.464, 6.993], ["M6", 50.744, 6.993], ["M6", 56.024, 6.993], ["M6", 61.304, 6.993], ["M6", 66.584, 6.993], ["M6", 71.864, 6.993], ["M6", 77.144, 6.993], ["M6", 82.424, 6.993], ["M6", 87.704, 6.993], ["M6", 3.224, 12.393], ["M6", 8.504, 12.393], ["M6", 13.784, 12.393], ["M6", 19.064, 12.393], ["M6", 24.344, 12.393], ["M6", 29.624, 12.393], ["M6", 34.904, 12.393], ["M6", 40.184, 12.393], ["M6", 45.464, 12.393], ["M6", 50.744, 12.393], ["M6", 56.024, 12.393], ["M6", 61.304, 12.393], ["M6", 66.584, 12.393], ["M6", 71.864, 12.393], ["M6", 77.144, 12.393], ["M6", 82.424, 12.393], ["M6", 87.704, 12.393], ["M6", 3.224, 17.793], ["M6", 8.504, 17.793], ["M6", 13.784, 17.793], ["M6", 19.064, 17.793], ["M6", 24.344, 17.793], ["M6", 29.624, 17.793], ["M6", 34.904, 17.793], ["M6", 40.184, 17.793], ["M6", 45.464, 17.793], ["M6", 50.744, 17.793], ["M6", 56.024, 17.793], ["M6", 61.304, 17.793], ["M6", 66.584, 17.793], ["M6", 71.864, 17.793], ["M6", 77.144, 17.793], ["M6", 82.424, 17.793], ["M6", 87.704, 17.793], ["M6", 3.224, 23.193], ["M6", 8.504, 23.193], ["M6", 13.784, 23.193], ["M6", 19.064, 23.193], ["M6", 24.344, 23.193], ["M6", 29.624, 23.193], ["M6", 34.904, 23.193], ["M6", 40.184, 23.193], ["M6", 45.464, 23.193], ["M6", 50.744, 23.193], ["M6", 56.024, 23.193], ["M6", 61.304, 23.193], ["M6", 66.584, 23.193], ["M6", 71.864, 23.193], ["M6", 77.144, 23.193], ["M6", 82.424, 23.193], ["M6", 87.704, 23.193], ["M6", 3.224, 28.593], ["M6", 8.504, 28.593], ["M6", 13.784, 28.593], ["M6", 19.064, 28.593], ["M6", 24.344, 28.593], ["M6", 29.624, 28.593], ["M6", 34.904, 28.593], ["M6", 40.184, 28.593], ["M6", 45.464, 28.593], ["M6", 50.744, 28.593], ["M6", 56.024, 28.593], ["M6", 61.304, 28.593], ["M6", 66.584, 28.593], ["M6", 71.864, 28.593], ["M6", 77.144, 28.593], ["M6", 82.424, 28.593], ["M6", 87.704, 28.593], ["M6", 3.224, 33.993], ["M6", 8.504, 33.993], ["M6", 13.784, 33.993], ["M6", 19.064, 33.993], ["M6", 24.344, 33.993], ["M6", 29.624, 33.993], ["M6", 34.904, 33.993], ["M6", 40.184, 33.993], ["M6", 45.464, 33.993], ["M6", 50.744, 33.993], ["M6", 56.024, 33.993], ["M6", 61.304, 33.993], ["M6", 66.584, 33.993], ["M6", 71.864, 33.993], ["M6", 77.144, 33.993], ["M6", 82.424, 33.993], ["M6", 87.704, 33.993], ["M6", 3.224, 39.393], ["M6", 8.504, 39.393], ["M6", 13.784, 39.393], ["M6", 19.064, 39.393], ["M6", 24.344, 39.393], ["M6", 29.624, 39.393], ["M6", 34.904, 39.393], ["M6", 40.184, 39.393], ["M6", 45.464, 39.393], ["M6", 50.744, 39.393], ["M6", 56.024, 39.393], ["M6", 61.304, 39.393], ["M6", 66.584, 39.393], ["M6", 71.864, 39.393], ["M6", 77.144, 39.393], ["M6", 82.424, 39.393], ["M6", 87.704, 39.393], ["M6", 3.224, 44.793], ["M6", 8.504, 44.793], ["M6", 13.784, 44.793], ["M6", 19.064, 44.793], ["M6", 24.344, 44.793], ["M6", 29.624, 44.793], ["M6", 34.904, 44.793], ["M6", 40.184, 44.793], ["M6", 45.464, 44.793], ["M6", 50.744, 44.793], ["M6", 56.024, 44.793], ["M6", 61.304, 44.793], ["M6", 66.584, 44.793], ["M6", 71.864, 44.793], ["M6", 77.144, 44.793], ["M6", 82.424, 44.793], ["M6", 87.704, 44.793], ["M6", 3.224, 50.193], ["M6", 8.504, 50.193], ["M6", 13.784, 50.193], ["M6", 19.064, 50.193], ["M6", 24.344, 50.193], ["M6", 29.624, 50.193], ["M6", 34.904, 50.193], ["M6", 40.184, 50.193], ["M6", 45.464, 50.193], ["M6", 50.744, 50.193], ["M6", 56.024, 50.193], ["M6", 61.304, 50.193], ["M6", 66.584, 50.193], ["M6", 71.864, 50.193], ["M6", 77.144, 50.193], ["M6", 82.424, 50.193], ["M6", 87.704, 50.193], ["M6", 3.224, 55.593], ["M6", 8.504, 55.593], ["M6", 13.784, 55.593], ["M6", 19.064, 55.593], ["M6", 24.344, 55.593], ["M6", 29.624, 55.593], ["M6", 34.904, 55.593], ["M6", 40.184, 55.593], ["M6", 45.464, 55.593], ["M6", 50.744, 55.593], ["M6", 56.024, 55.593], ["M6", 61.304, 55.593], ["M6", 66.584, 55.593], ["M6", 71.864, 55.593], ["M6", 77.144, 55.593], ["M6", 82.424, 55.593], ["M6", 87.704, 55.593], ["M6", 3.224, 60.993], ["M6", 8.504, 60.993], ["M6", 13.784, 60.993], ["M6", 19.064, 60.993], ["M6", 24.344, 60.993], ["M6", 29.624, 60.993], ["M6", 34.904, 60.993], ["M6", 40.184, 60.993], ["M6", 45.464, 60.993], ["M6", 50.744, 60.993], ["M6", 56.024, 60.993], ["M6", 61.304, 60.993], ["M6", 66.584, 60.993], ["M6", 71.864, 60.993], ["M6", 77.144, 60.993], ["M6", 82.424, 60.993], ["M6", 87.704, 60.993], ["M6", 3.224, 66.393], ["M6", 8.504, 66.393], ["M6", 13.784, 66.393], ["M6", 19.064, 66.393], ["M6", 24.344, 66.393], ["M6", 29.624, 66.393], ["M6", 34.904, 66.393], ["M6", 40.184, 66.393], ["M6", 45.464, 66.393], ["M6", 50.744, 66.393], ["M6", 56.024, 66.393], ["M6", 61.304, 66.393], ["M6", 66.584, 66.393], ["M6", 71.864, 66.393], ["M6", 77.144, 66.393], ["M6", 82.424, 66.393], ["M6", 87.704, 66.393], ["M6", 3.224, 71.793], ["M6", 8.504, 71.793], ["M6", 13.784, 71.793], ["M6", 19.064, 71.793], ["M6", 24.344, 71.793], ["M6", 29.624, 71.793], ["M6", 34.904, 71.793], ["M6", 40.184, 71.793], ["M6", 45.464, 71.793], ["M6", 50.744, 71.793], ["M6", 56.024, 71.793], ["M6", 61.304, 71.793], ["M6", 66.584, 71.793], ["M6", 71.864, 71.793], ["M6", 77.144, 71.793], ["M6", 82.424, 71.793], ["M6", 87.704, 71.793], ["M6", 3.224, 77.193], ["M6", 8.504, 77.193], ["M6", 13.784, 77.193], ["M6", 19.064, 77.193], ["M6", 24.344, 77.193], ["M6", 29.624, 77.193], ["M6", 34.904, 77.193], ["M6", 40.184, 77.193], ["M6", 45.464, 77.193], ["M6", 50.744, 77.193], ["M6", 56.024, 77.193], ["M6", 61.304, 77.193], ["M6", 66.584, 77.193], ["M6", 71.864, 77.193], ["M6", 77.144, 77.193], ["M6", 82.424, 77.193], ["M6", 87.704, 77.193], ["M6", 3.224, 82.593], ["M6", 8.504, 82.593], ["M6", 13.784, 82.593], ["M6", 19.064, 82.593], ["M6", 24.344, 82.593], ["M6", 29.624, 82.593], ["M6", 34.904, 82.593], ["M6", 40.184, 82.593], ["M6", 45.464, 82.593], ["M6", 50.744, 82.593], ["M6", 56.024, 82.593], ["M6", 61.304, 82.593], ["M6", 66.584, 82.593], ["M6", 71.864, 82.593], ["M6", 77.144, 82.593], ["M6", 82.424, 82.593], ["M6", 87.704, 82.593], ["M6", 3.224, 87.993], ["M6", 8.504, 87.993], ["M6", 13.784, 87.993], ["M6", 19.064, 87.993], ["M6", 24.344, 87.993], ["M6", 29.624, 87.993], ["M6", 34.904, 87.993], ["M6", 40.184, 87.993], ["M6", 45.464, 87.993], ["M6", 50.744, 87.993], ["M6", 56.024, 87.993], ["M6", 61.304, 87.993], ["M6", 66.584, 87.993], ["M6", 71.864, 87.993], ["M6", 77.144, 87.993], ["M6", 82.424, 87.993], ["M6", 87.704, 87.993], ["M6", 3.224, 93.393], ["M6", 8.504, 93.393], ["M6", 13.784, 93.393], ["M6", 19.064, 93.393], ["M6", 24.344, 93.393], ["M6", 29.624, 93.393], ["M6", 34.904, 93.393], ["M6", 40.184, 93.393], ["M6", 45.464, 93.393], ["M6", 50.744, 93.393], ["M6", 56.024, 93.393], ["M6", 61.304, 93.393], ["M6", 66.584, 93.393], ["M6", 71.864, 93.393], ["M6", 77.144, 93.393], ["M6", 82.424, 93.393], ["M6", 87.704, 93.393], ["M6", 3.224, 98.793], ["M6", 8.504, 98.793], ["M6", 13.784, 98.793], ["M6", 19.064, 98.793], ["M6", 24.344, 98.793], ["M6", 29.624, 98.793], ["M6", 34.904, 98.793], ["M6", 40.184, 98.793], ["M6", 45.464, 98.793], ["M6", 50.744, 98.793], ["M6", 56.024, 98.793], ["M6", 61.304, 98.793], ["M6", 66.584, 98.793], ["M6", 71.864, 98.793], ["M6", 77.144, 98.793], ["M6", 82.424, 98.793], ["M6", 87.704, 98.793], ["M6", 3.224, 104.193], ["M6", 8.504, 104.193], ["M6", 13.784, 104.193], ["M6", 19.064, 104.193], ["M6", 24.344, 104.193], ["M6", 29.624, 104.193], ["M6", 34.904, 104.193], ["M6", 40.184, 104.193], ["M6", 45.464, 104.193], ["M6", 50.744, 104.193], ["M6", 56.024, 104.193], ["M6", 61.304, 104.193], ["M6", 66.584, 104.193], ["M6", 71.864, 104.193], ["M6", 77.144, 104.193], ["M6", 82.424, 104.193], ["M6", 87.704, 104.193]]

# outline of the three-lane RTL at 46% starting utilization
# (specification, section Outline: 91.584 x 107.52 um)
[[goal]]
figure = "die_area_um2"
max = 9848
