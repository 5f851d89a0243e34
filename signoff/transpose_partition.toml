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
output_ns = [0.0, 0.4]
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
# partition, every 5.344 um (the partition pitch of 96.192 um over 18), VSS
# centres 3.224 um and VDD centres 3.896 um east of each partition's origin.
# Written by scripts/feed_points.tcl from the grid stage's database:
#   DB=build/transpose_partition/2_5_pdn.odb LEVEL=transpose_partition
#   M7_PITCH=5.344 M7_VSS=3.224 M7_VDD=3.896 FEED_FILE=...
[power]
sources.VDD = [["M6", 3.896, 1.977], ["M6", 9.240, 1.977], ["M6", 14.584, 1.977], ["M6", 19.928, 1.977], ["M6", 25.272, 1.977], ["M6", 30.616, 1.977], ["M6", 35.960, 1.977], ["M6", 41.304, 1.977], ["M6", 46.648, 1.977], ["M6", 51.992, 1.977], ["M6", 57.336, 1.977], ["M6", 62.680, 1.977], ["M6", 68.024, 1.977], ["M6", 73.368, 1.977], ["M6", 78.712, 1.977], ["M6", 84.056, 1.977], ["M6", 89.400, 1.977], ["M6", 3.896, 7.377], ["M6", 9.240, 7.377], ["M6", 14.584, 7.377], ["M6", 19.928, 7.377], ["M6", 25.272, 7.377], ["M6", 30.616, 7.377], ["M6", 35.960, 7.377], ["M6", 41.304, 7.377], ["M6", 46.648, 7.377], ["M6", 51.992, 7.377], ["M6", 57.336, 7.377], ["M6", 62.680, 7.377], ["M6", 68.024, 7.377], ["M6", 73.368, 7.377], ["M6", 78.712, 7.377], ["M6", 84.056, 7.377], ["M6", 89.400, 7.377], ["M6", 3.896, 12.777], ["M6", 9.240, 12.777], ["M6", 14.584, 12.777], ["M6", 19.928, 12.777], ["M6", 25.272, 12.777], ["M6", 30.616, 12.777], ["M6", 35.960, 12.777], ["M6", 41.304, 12.777], ["M6", 46.648, 12.777], ["M6", 51.992, 12.777], ["M6", 57.336, 12.777], ["M6", 62.680, 12.777], ["M6", 68.024, 12.777], ["M6", 73.368, 12.777], ["M6", 78.712, 12.777], ["M6", 84.056, 12.777], ["M6", 89.400, 12.777], ["M6", 3.896, 18.177], ["M6", 9.240, 18.177], ["M6", 14.584, 18.177], ["M6", 19.928, 18.177], ["M6", 25.272, 18.177], ["M6", 30.616, 18.177], ["M6", 35.960, 18.177], ["M6", 41.304, 18.177], ["M6", 46.648, 18.177], ["M6", 51.992, 18.177], ["M6", 57.336, 18.177], ["M6", 62.680, 18.177], ["M6", 68.024, 18.177], ["M6", 73.368, 18.177], ["M6", 78.712, 18.177], ["M6", 84.056, 18.177], ["M6", 89.400, 18.177], ["M6", 3.896, 23.577], ["M6", 9.240, 23.577], ["M6", 14.584, 23.577], ["M6", 19.928, 23.577], ["M6", 25.272, 23.577], ["M6", 30.616, 23.577], ["M6", 35.960, 23.577], ["M6", 41.304, 23.577], ["M6", 46.648, 23.577], ["M6", 51.992, 23.577], ["M6", 57.336, 23.577], ["M6", 62.680, 23.577], ["M6", 68.024, 23.577], ["M6", 73.368, 23.577], ["M6", 78.712, 23.577], ["M6", 84.056, 23.577], ["M6", 89.400, 23.577], ["M6", 3.896, 28.977], ["M6", 9.240, 28.977], ["M6", 14.584, 28.977], ["M6", 19.928, 28.977], ["M6", 25.272, 28.977], ["M6", 30.616, 28.977], ["M6", 35.960, 28.977], ["M6", 41.304, 28.977], ["M6", 46.648, 28.977], ["M6", 51.992, 28.977], ["M6", 57.336, 28.977], ["M6", 62.680, 28.977], ["M6", 68.024, 28.977], ["M6", 73.368, 28.977], ["M6", 78.712, 28.977], ["M6", 84.056, 28.977], ["M6", 89.400, 28.977], ["M6", 3.896, 34.377], ["M6", 9.240, 34.377], ["M6", 14.584, 34.377], ["M6", 19.928, 34.377], ["M6", 25.272, 34.377], ["M6", 30.616, 34.377], ["M6", 35.960, 34.377], ["M6", 41.304, 34.377], ["M6", 46.648, 34.377], ["M6", 51.992, 34.377], ["M6", 57.336, 34.377], ["M6", 62.680, 34.377], ["M6", 68.024, 34.377], ["M6", 73.368, 34.377], ["M6", 78.712, 34.377], ["M6", 84.056, 34.377], ["M6", 89.400, 34.377], ["M6", 3.896, 39.777], ["M6", 9.240, 39.777], ["M6", 14.584, 39.777], ["M6", 19.928, 39.777], ["M6", 25.272, 39.777], ["M6", 30.616, 39.777], ["M6", 35.960, 39.777], ["M6", 41.304, 39.777], ["M6", 46.648, 39.777], ["M6", 51.992, 39.777], ["M6", 57.336, 39.777], ["M6", 62.680, 39.777], ["M6", 68.024, 39.777], ["M6", 73.368, 39.777], ["M6", 78.712, 39.777], ["M6", 84.056, 39.777], ["M6", 89.400, 39.777], ["M6", 3.896, 45.177], ["M6", 9.240, 45.177], ["M6", 14.584, 45.177], ["M6", 19.928, 45.177], ["M6", 25.272, 45.177], ["M6", 30.616, 45.177], ["M6", 35.960, 45.177], ["M6", 41.304, 45.177], ["M6", 46.648, 45.177], ["M6", 51.992, 45.177], ["M6", 57.336, 45.177], ["M6", 62.680, 45.177], ["M6", 68.024, 45.177], ["M6", 73.368, 45.177], ["M6", 78.712, 45.177], ["M6", 84.056, 45.177], ["M6", 89.400, 45.177], ["M6", 3.896, 50.577], ["M6", 9.240, 50.577], ["M6", 14.584, 50.577], ["M6", 19.928, 50.577], ["M6", 25.272, 50.577], ["M6", 30.616, 50.577], ["M6", 35.960, 50.577], ["M6", 41.304, 50.577], ["M6", 46.648, 50.577], ["M6", 51.992, 50.577], ["M6", 57.336, 50.577], ["M6", 62.680, 50.577], ["M6", 68.024, 50.577], ["M6", 73.368, 50.577], ["M6", 78.712, 50.577], ["M6", 84.056, 50.577], ["M6", 89.400, 50.577], ["M6", 3.896, 55.977], ["M6", 9.240, 55.977], ["M6", 14.584, 55.977], ["M6", 19.928, 55.977], ["M6", 25.272, 55.977], ["M6", 30.616, 55.977], ["M6", 35.960, 55.977], ["M6", 41.304, 55.977], ["M6", 46.648, 55.977], ["M6", 51.992, 55.977], ["M6", 57.336, 55.977], ["M6", 62.680, 55.977], ["M6", 68.024, 55.977], ["M6", 73.368, 55.977], ["M6", 78.712, 55.977], ["M6", 84.056, 55.977], ["M6", 89.400, 55.977], ["M6", 3.896, 61.377], ["M6", 9.240, 61.377], ["M6", 14.584, 61.377], ["M6", 19.928, 61.377], ["M6", 25.272, 61.377], ["M6", 30.616, 61.377], ["M6", 35.960, 61.377], ["M6", 41.304, 61.377], ["M6", 46.648, 61.377], ["M6", 51.992, 61.377], ["M6", 57.336, 61.377], ["M6", 62.680, 61.377], ["M6", 68.024, 61.377], ["M6", 73.368, 61.377], ["M6", 78.712, 61.377], ["M6", 84.056, 61.377], ["M6", 89.400, 61.377], ["M6", 3.896, 66.777], ["M6", 9.240, 66.777], ["M6", 14.584, 66.777], ["M6", 19.928, 66.777], ["M6", 25.272, 66.777], ["M6", 30.616, 66.777], ["M6", 35.960, 66.777], ["M6", 41.304, 66.777], ["M6", 46.648, 66.777], ["M6", 51.992, 66.777], ["M6", 57.336, 66.777], ["M6", 62.680, 66.777], ["M6", 68.024, 66.777], ["M6", 73.368, 66.777], ["M6", 78.712, 66.777], ["M6", 84.056, 66.777], ["M6", 89.400, 66.777], ["M6", 3.896, 72.177], ["M6", 9.240, 72.177], ["M6", 14.584, 72.177], ["M6", 19.928, 72.177], ["M6", 25.272, 72.177], ["M6", 30.616, 72.177], ["M6", 35.960, 72.177], ["M6", 41.304, 72.177], ["M6", 46.648, 72.177], ["M6", 51.992, 72.177], ["M6", 57.336, 72.177], ["M6", 62.680, 72.177], ["M6", 68.024, 72.177], ["M6", 73.368, 72.177], ["M6", 78.712, 72.177], ["M6", 84.056, 72.177], ["M6", 89.400, 72.177], ["M6", 3.896, 77.577], ["M6", 9.240, 77.577], ["M6", 14.584, 77.577], ["M6", 19.928, 77.577], ["M6", 25.272, 77.577], ["M6", 30.616, 77.577], ["M6", 35.960, 77.577], ["M6", 41.304, 77.577], ["M6", 46.648, 77.577], ["M6", 51.992, 77.577], ["M6", 57.336, 77.577], ["M6", 62.680, 77.577], ["M6", 68.024, 77.577], ["M6", 73.368, 77.577], ["M6", 78.712, 77.577], ["M6", 84.056, 77.577], ["M6", 89.400, 77.577], ["M6", 3.896, 82.977], ["M6", 9.240, 82.977], ["M6", 14.584, 82.977], ["M6", 19.928, 82.977], ["M6", 25.272, 82.977], ["M6", 30.616, 82.977], ["M6", 35.960, 82.977], ["M6", 41.304, 82.977], ["M6", 46.648, 82.977], ["M6", 51.992, 82.977], ["M6", 57.336, 82.977], ["M6", 62.680, 82.977], ["M6", 68.024, 82.977], ["M6", 73.368, 82.977], ["M6", 78.712, 82.977], ["M6", 84.056, 82.977], ["M6", 89.400, 82.977], ["M6", 3.896, 88.377], ["M6", 9.240, 88.377], ["M6", 14.584, 88.377], ["M6", 19.928, 88.377], ["M6", 25.272, 88.377], ["M6", 30.616, 88.377], ["M6", 35.960, 88.377], ["M6", 41.304, 88.377], ["M6", 46.648, 88.377], ["M6", 51.992, 88.377], ["M6", 57.336, 88.377], ["M6", 62.680, 88.377], ["M6", 68.024, 88.377], ["M6", 73.368, 88.377], ["M6", 78.712, 88.377], ["M6", 84.056, 88.377], ["M6", 89.400, 88.377], ["M6", 3.896, 93.777], ["M6", 9.240, 93.777], ["M6", 14.584, 93.777], ["M6", 19.928, 93.777], ["M6", 25.272, 93.777], ["M6", 30.616, 93.777], ["M6", 35.960, 93.777], ["M6", 41.304, 93.777], ["M6", 46.648, 93.777], ["M6", 51.992, 93.777], ["M6", 57.336, 93.777], ["M6", 62.680, 93.777], ["M6", 68.024, 93.777], ["M6", 73.368, 93.777], ["M6", 78.712, 93.777], ["M6", 84.056, 93.777], ["M6", 89.400, 93.777], ["M6", 3.896, 99.177], ["M6", 9.240, 99.177], ["M6", 14.584, 99.177], ["M6", 19.928, 99.177], ["M6", 25.272, 99.177], ["M6", 30.616, 99.177], ["M6", 35.960, 99.177], ["M6", 41.304, 99.177], ["M6", 46.648, 99.177], ["M6", 51.992, 99.177], ["M6", 57.336, 99.177], ["M6", 62.680, 99.177], ["M6", 68.024, 99.177], ["M6", 73.368, 99.177], ["M6", 78.712, 99.177], ["M6", 84.056, 99.177], ["M6", 89.400, 99.177], ["M6", 3.896, 104.577], ["M6", 9.240, 104.577], ["M6", 14.584, 104.577], ["M6", 19.928, 104.577], ["M6", 25.272, 104.577], ["M6", 30.616, 104.577], ["M6", 35.960, 104.577], ["M6", 41.304, 104.577], ["M6", 46.648, 104.577], ["M6", 51.992, 104.577], ["M6", 57.336, 104.577], ["M6", 62.680, 104.577], ["M6", 68.024, 104.577], ["M6", 73.368, 104.577], ["M6", 78.712, 104.577], ["M6", 84.056, 104.577], ["M6", 89.400, 104.577]]
sources.VSS = [["M6", 3.224, 1.593], ["M6", 8.568, 1.593], ["M6", 13.912, 1.593], ["M6", 19.256, 1.593], ["M6", 24.600, 1.593], ["M6", 29.944, 1.593], ["M6", 35.288, 1.593], ["M6", 40.632, 1.593], ["M6", 45.976, 1.593], ["M6", 51.320, 1.593], ["M6", 56.664, 1.593], ["M6", 62.008, 1.593], ["M6", 67.352, 1.593], ["M6", 72.696, 1.593], ["M6", 78.040, 1.593], ["M6", 83.384, 1.593], ["M6", 88.728, 1.593], ["M6", 3.224, 6.993], ["M6", 8.568, 6.993], ["M6", 13.912, 6.993], ["M6", 19.256, 6.993], ["M6", 24.600, 6.993], ["M6", 29.944, 6.993], ["M6", 35.288, 6.993], ["M6", 40.632, 6.993], ["M6", 45.976, 6.993], ["M6", 51.320, 6.993], ["M6", 56.664, 6.993], ["M6", 62.008, 6.993], ["M6", 67.352, 6.993], ["M6", 72.696, 6.993], ["M6", 78.040, 6.993], ["M6", 83.384, 6.993], ["M6", 88.728, 6.993], ["M6", 3.224, 12.393], ["M6", 8.568, 12.393], ["M6", 13.912, 12.393], ["M6", 19.256, 12.393], ["M6", 24.600, 12.393], ["M6", 29.944, 12.393], ["M6", 35.288, 12.393], ["M6", 40.632, 12.393], ["M6", 45.976, 12.393], ["M6", 51.320, 12.393], ["M6", 56.664, 12.393], ["M6", 62.008, 12.393], ["M6", 67.352, 12.393], ["M6", 72.696, 12.393], ["M6", 78.040, 12.393], ["M6", 83.384, 12.393], ["M6", 88.728, 12.393], ["M6", 3.224, 17.793], ["M6", 8.568, 17.793], ["M6", 13.912, 17.793], ["M6", 19.256, 17.793], ["M6", 24.600, 17.793], ["M6", 29.944, 17.793], ["M6", 35.288, 17.793], ["M6", 40.632, 17.793], ["M6", 45.976, 17.793], ["M6", 51.320, 17.793], ["M6", 56.664, 17.793], ["M6", 62.008, 17.793], ["M6", 67.352, 17.793], ["M6", 72.696, 17.793], ["M6", 78.040, 17.793], ["M6", 83.384, 17.793], ["M6", 88.728, 17.793], ["M6", 3.224, 23.193], ["M6", 8.568, 23.193], ["M6", 13.912, 23.193], ["M6", 19.256, 23.193], ["M6", 24.600, 23.193], ["M6", 29.944, 23.193], ["M6", 35.288, 23.193], ["M6", 40.632, 23.193], ["M6", 45.976, 23.193], ["M6", 51.320, 23.193], ["M6", 56.664, 23.193], ["M6", 62.008, 23.193], ["M6", 67.352, 23.193], ["M6", 72.696, 23.193], ["M6", 78.040, 23.193], ["M6", 83.384, 23.193], ["M6", 88.728, 23.193], ["M6", 3.224, 28.593], ["M6", 8.568, 28.593], ["M6", 13.912, 28.593], ["M6", 19.256, 28.593], ["M6", 24.600, 28.593], ["M6", 29.944, 28.593], ["M6", 35.288, 28.593], ["M6", 40.632, 28.593], ["M6", 45.976, 28.593], ["M6", 51.320, 28.593], ["M6", 56.664, 28.593], ["M6", 62.008, 28.593], ["M6", 67.352, 28.593], ["M6", 72.696, 28.593], ["M6", 78.040, 28.593], ["M6", 83.384, 28.593], ["M6", 88.728, 28.593], ["M6", 3.224, 33.993], ["M6", 8.568, 33.993], ["M6", 13.912, 33.993], ["M6", 19.256, 33.993], ["M6", 24.600, 33.993], ["M6", 29.944, 33.993], ["M6", 35.288, 33.993], ["M6", 40.632, 33.993], ["M6", 45.976, 33.993], ["M6", 51.320, 33.993], ["M6", 56.664, 33.993], ["M6", 62.008, 33.993], ["M6", 67.352, 33.993], ["M6", 72.696, 33.993], ["M6", 78.040, 33.993], ["M6", 83.384, 33.993], ["M6", 88.728, 33.993], ["M6", 3.224, 39.393], ["M6", 8.568, 39.393], ["M6", 13.912, 39.393], ["M6", 19.256, 39.393], ["M6", 24.600, 39.393], ["M6", 29.944, 39.393], ["M6", 35.288, 39.393], ["M6", 40.632, 39.393], ["M6", 45.976, 39.393], ["M6", 51.320, 39.393], ["M6", 56.664, 39.393], ["M6", 62.008, 39.393], ["M6", 67.352, 39.393], ["M6", 72.696, 39.393], ["M6", 78.040, 39.393], ["M6", 83.384, 39.393], ["M6", 88.728, 39.393], ["M6", 3.224, 44.793], ["M6", 8.568, 44.793], ["M6", 13.912, 44.793], ["M6", 19.256, 44.793], ["M6", 24.600, 44.793], ["M6", 29.944, 44.793], ["M6", 35.288, 44.793], ["M6", 40.632, 44.793], ["M6", 45.976, 44.793], ["M6", 51.320, 44.793], ["M6", 56.664, 44.793], ["M6", 62.008, 44.793], ["M6", 67.352, 44.793], ["M6", 72.696, 44.793], ["M6", 78.040, 44.793], ["M6", 83.384, 44.793], ["M6", 88.728, 44.793], ["M6", 3.224, 50.193], ["M6", 8.568, 50.193], ["M6", 13.912, 50.193], ["M6", 19.256, 50.193], ["M6", 24.600, 50.193], ["M6", 29.944, 50.193], ["M6", 35.288, 50.193], ["M6", 40.632, 50.193], ["M6", 45.976, 50.193], ["M6", 51.320, 50.193], ["M6", 56.664, 50.193], ["M6", 62.008, 50.193], ["M6", 67.352, 50.193], ["M6", 72.696, 50.193], ["M6", 78.040, 50.193], ["M6", 83.384, 50.193], ["M6", 88.728, 50.193], ["M6", 3.224, 55.593], ["M6", 8.568, 55.593], ["M6", 13.912, 55.593], ["M6", 19.256, 55.593], ["M6", 24.600, 55.593], ["M6", 29.944, 55.593], ["M6", 35.288, 55.593], ["M6", 40.632, 55.593], ["M6", 45.976, 55.593], ["M6", 51.320, 55.593], ["M6", 56.664, 55.593], ["M6", 62.008, 55.593], ["M6", 67.352, 55.593], ["M6", 72.696, 55.593], ["M6", 78.040, 55.593], ["M6", 83.384, 55.593], ["M6", 88.728, 55.593], ["M6", 3.224, 60.993], ["M6", 8.568, 60.993], ["M6", 13.912, 60.993], ["M6", 19.256, 60.993], ["M6", 24.600, 60.993], ["M6", 29.944, 60.993], ["M6", 35.288, 60.993], ["M6", 40.632, 60.993], ["M6", 45.976, 60.993], ["M6", 51.320, 60.993], ["M6", 56.664, 60.993], ["M6", 62.008, 60.993], ["M6", 67.352, 60.993], ["M6", 72.696, 60.993], ["M6", 78.040, 60.993], ["M6", 83.384, 60.993], ["M6", 88.728, 60.993], ["M6", 3.224, 66.393], ["M6", 8.568, 66.393], ["M6", 13.912, 66.393], ["M6", 19.256, 66.393], ["M6", 24.600, 66.393], ["M6", 29.944, 66.393], ["M6", 35.288, 66.393], ["M6", 40.632, 66.393], ["M6", 45.976, 66.393], ["M6", 51.320, 66.393], ["M6", 56.664, 66.393], ["M6", 62.008, 66.393], ["M6", 67.352, 66.393], ["M6", 72.696, 66.393], ["M6", 78.040, 66.393], ["M6", 83.384, 66.393], ["M6", 88.728, 66.393], ["M6", 3.224, 71.793], ["M6", 8.568, 71.793], ["M6", 13.912, 71.793], ["M6", 19.256, 71.793], ["M6", 24.600, 71.793], ["M6", 29.944, 71.793], ["M6", 35.288, 71.793], ["M6", 40.632, 71.793], ["M6", 45.976, 71.793], ["M6", 51.320, 71.793], ["M6", 56.664, 71.793], ["M6", 62.008, 71.793], ["M6", 67.352, 71.793], ["M6", 72.696, 71.793], ["M6", 78.040, 71.793], ["M6", 83.384, 71.793], ["M6", 88.728, 71.793], ["M6", 3.224, 77.193], ["M6", 8.568, 77.193], ["M6", 13.912, 77.193], ["M6", 19.256, 77.193], ["M6", 24.600, 77.193], ["M6", 29.944, 77.193], ["M6", 35.288, 77.193], ["M6", 40.632, 77.193], ["M6", 45.976, 77.193], ["M6", 51.320, 77.193], ["M6", 56.664, 77.193], ["M6", 62.008, 77.193], ["M6", 67.352, 77.193], ["M6", 72.696, 77.193], ["M6", 78.040, 77.193], ["M6", 83.384, 77.193], ["M6", 88.728, 77.193], ["M6", 3.224, 82.593], ["M6", 8.568, 82.593], ["M6", 13.912, 82.593], ["M6", 19.256, 82.593], ["M6", 24.600, 82.593], ["M6", 29.944, 82.593], ["M6", 35.288, 82.593], ["M6", 40.632, 82.593], ["M6", 45.976, 82.593], ["M6", 51.320, 82.593], ["M6", 56.664, 82.593], ["M6", 62.008, 82.593], ["M6", 67.352, 82.593], ["M6", 72.696, 82.593], ["M6", 78.040, 82.593], ["M6", 83.384, 82.593], ["M6", 88.728, 82.593], ["M6", 3.224, 87.993], ["M6", 8.568, 87.993], ["M6", 13.912, 87.993], ["M6", 19.256, 87.993], ["M6", 24.600, 87.993], ["M6", 29.944, 87.993], ["M6", 35.288, 87.993], ["M6", 40.632, 87.993], ["M6", 45.976, 87.993], ["M6", 51.320, 87.993], ["M6", 56.664, 87.993], ["M6", 62.008, 87.993], ["M6", 67.352, 87.993], ["M6", 72.696, 87.993], ["M6", 78.040, 87.993], ["M6", 83.384, 87.993], ["M6", 88.728, 87.993], ["M6", 3.224, 93.393], ["M6", 8.568, 93.393], ["M6", 13.912, 93.393], ["M6", 19.256, 93.393], ["M6", 24.600, 93.393], ["M6", 29.944, 93.393], ["M6", 35.288, 93.393], ["M6", 40.632, 93.393], ["M6", 45.976, 93.393], ["M6", 51.320, 93.393], ["M6", 56.664, 93.393], ["M6", 62.008, 93.393], ["M6", 67.352, 93.393], ["M6", 72.696, 93.393], ["M6", 78.040, 93.393], ["M6", 83.384, 93.393], ["M6", 88.728, 93.393], ["M6", 3.224, 98.793], ["M6", 8.568, 98.793], ["M6", 13.912, 98.793], ["M6", 19.256, 98.793], ["M6", 24.600, 98.793], ["M6", 29.944, 98.793], ["M6", 35.288, 98.793], ["M6", 40.632, 98.793], ["M6", 45.976, 98.793], ["M6", 51.320, 98.793], ["M6", 56.664, 98.793], ["M6", 62.008, 98.793], ["M6", 67.352, 98.793], ["M6", 72.696, 98.793], ["M6", 78.040, 98.793], ["M6", 83.384, 98.793], ["M6", 88.728, 98.793], ["M6", 3.224, 104.193], ["M6", 8.568, 104.193], ["M6", 13.912, 104.193], ["M6", 19.256, 104.193], ["M6", 24.600, 104.193], ["M6", 29.944, 104.193], ["M6", 35.288, 104.193], ["M6", 40.632, 104.193], ["M6", 45.976, 104.193], ["M6", 51.320, 104.193], ["M6", 56.664, 104.193], ["M6", 62.008, 104.193], ["M6", 67.352, 104.193], ["M6", 72.696, 104.193], ["M6", 78.040, 104.193], ["M6", 83.384, 104.193], ["M6", 88.728, 104.193]]

# outline of the three-lane RTL at 46% starting utilization
# (specification, section Outline: 90.72 x 107.52 um)
[[goal]]
figure = "die_area_um2"
max = 9755
