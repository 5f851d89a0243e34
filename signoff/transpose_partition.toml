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

# Feed points where the top's M7 straps cross the partition's M6 straps. The
# top puts its M7 straps at the same place over every partition, every
# 10.432 um (the partition pitch of 93.888 um over nine), VSS centres
# 3.224 um and VDD centres 3.896 um east of each partition's origin.
[power]
sources.VDD = [["M6", 3.896, 1.977], ["M6", 14.328, 1.977], ["M6", 24.760, 1.977], ["M6", 35.192, 1.977], ["M6", 45.624, 1.977], ["M6", 56.056, 1.977], ["M6", 66.488, 1.977], ["M6", 76.920, 1.977], ["M6", 87.352, 1.977], ["M6", 3.896, 7.377], ["M6", 14.328, 7.377], ["M6", 24.760, 7.377], ["M6", 35.192, 7.377], ["M6", 45.624, 7.377], ["M6", 56.056, 7.377], ["M6", 66.488, 7.377], ["M6", 76.920, 7.377], ["M6", 87.352, 7.377], ["M6", 3.896, 12.777], ["M6", 14.328, 12.777], ["M6", 24.760, 12.777], ["M6", 35.192, 12.777], ["M6", 45.624, 12.777], ["M6", 56.056, 12.777], ["M6", 66.488, 12.777], ["M6", 76.920, 12.777], ["M6", 87.352, 12.777], ["M6", 3.896, 18.177], ["M6", 14.328, 18.177], ["M6", 24.760, 18.177], ["M6", 35.192, 18.177], ["M6", 45.624, 18.177], ["M6", 56.056, 18.177], ["M6", 66.488, 18.177], ["M6", 76.920, 18.177], ["M6", 87.352, 18.177], ["M6", 3.896, 23.577], ["M6", 14.328, 23.577], ["M6", 24.760, 23.577], ["M6", 35.192, 23.577], ["M6", 45.624, 23.577], ["M6", 56.056, 23.577], ["M6", 66.488, 23.577], ["M6", 76.920, 23.577], ["M6", 87.352, 23.577], ["M6", 3.896, 28.977], ["M6", 14.328, 28.977], ["M6", 24.760, 28.977], ["M6", 35.192, 28.977], ["M6", 45.624, 28.977], ["M6", 56.056, 28.977], ["M6", 66.488, 28.977], ["M6", 76.920, 28.977], ["M6", 87.352, 28.977], ["M6", 3.896, 34.377], ["M6", 14.328, 34.377], ["M6", 24.760, 34.377], ["M6", 35.192, 34.377], ["M6", 45.624, 34.377], ["M6", 56.056, 34.377], ["M6", 66.488, 34.377], ["M6", 76.920, 34.377], ["M6", 87.352, 34.377], ["M6", 3.896, 39.777], ["M6", 14.328, 39.777], ["M6", 24.760, 39.777], ["M6", 35.192, 39.777], ["M6", 45.624, 39.777], ["M6", 56.056, 39.777], ["M6", 66.488, 39.777], ["M6", 76.920, 39.777], ["M6", 87.352, 39.777], ["M6", 3.896, 45.177], ["M6", 14.328, 45.177], ["M6", 24.760, 45.177], ["M6", 35.192, 45.177], ["M6", 45.624, 45.177], ["M6", 56.056, 45.177], ["M6", 66.488, 45.177], ["M6", 76.920, 45.177], ["M6", 87.352, 45.177], ["M6", 3.896, 50.577], ["M6", 14.328, 50.577], ["M6", 24.760, 50.577], ["M6", 35.192, 50.577], ["M6", 45.624, 50.577], ["M6", 56.056, 50.577], ["M6", 66.488, 50.577], ["M6", 76.920, 50.577], ["M6", 87.352, 50.577], ["M6", 3.896, 55.977], ["M6", 14.328, 55.977], ["M6", 24.760, 55.977], ["M6", 35.192, 55.977], ["M6", 45.624, 55.977], ["M6", 56.056, 55.977], ["M6", 66.488, 55.977], ["M6", 76.920, 55.977], ["M6", 87.352, 55.977], ["M6", 3.896, 61.377], ["M6", 14.328, 61.377], ["M6", 24.760, 61.377], ["M6", 35.192, 61.377], ["M6", 45.624, 61.377], ["M6", 56.056, 61.377], ["M6", 66.488, 61.377], ["M6", 76.920, 61.377], ["M6", 87.352, 61.377], ["M6", 3.896, 66.777], ["M6", 14.328, 66.777], ["M6", 24.760, 66.777], ["M6", 35.192, 66.777], ["M6", 45.624, 66.777], ["M6", 56.056, 66.777], ["M6", 66.488, 66.777], ["M6", 76.920, 66.777], ["M6", 87.352, 66.777], ["M6", 3.896, 72.177], ["M6", 14.328, 72.177], ["M6", 24.760, 72.177], ["M6", 35.192, 72.177], ["M6", 45.624, 72.177], ["M6", 56.056, 72.177], ["M6", 66.488, 72.177], ["M6", 76.920, 72.177], ["M6", 87.352, 72.177], ["M6", 3.896, 77.577], ["M6", 14.328, 77.577], ["M6", 24.760, 77.577], ["M6", 35.192, 77.577], ["M6", 45.624, 77.577], ["M6", 56.056, 77.577], ["M6", 66.488, 77.577], ["M6", 76.920, 77.577], ["M6", 87.352, 77.577], ["M6", 3.896, 82.977], ["M6", 14.328, 82.977], ["M6", 24.760, 82.977], ["M6", 35.192, 82.977], ["M6", 45.624, 82.977], ["M6", 56.056, 82.977], ["M6", 66.488, 82.977], ["M6", 76.920, 82.977], ["M6", 87.352, 82.977], ["M6", 3.896, 88.377], ["M6", 14.328, 88.377], ["M6", 24.760, 88.377], ["M6", 35.192, 88.377], ["M6", 45.624, 88.377], ["M6", 56.056, 88.377], ["M6", 66.488, 88.377], ["M6", 76.920, 88.377], ["M6", 87.352, 88.377], ["M6", 3.896, 93.777], ["M6", 14.328, 93.777], ["M6", 24.760, 93.777], ["M6", 35.192, 93.777], ["M6", 45.624, 93.777], ["M6", 56.056, 93.777], ["M6", 66.488, 93.777], ["M6", 76.920, 93.777], ["M6", 87.352, 93.777], ["M6", 3.896, 99.177], ["M6", 14.328, 99.177], ["M6", 24.760, 99.177], ["M6", 35.192, 99.177], ["M6", 45.624, 99.177], ["M6", 56.056, 99.177], ["M6", 66.488, 99.177], ["M6", 76.920, 99.177], ["M6", 87.352, 99.177], ["M6", 3.896, 104.577], ["M6", 14.328, 104.577], ["M6", 24.760, 104.577], ["M6", 35.192, 104.577], ["M6", 45.624, 104.577], ["M6", 56.056, 104.577], ["M6", 66.488, 104.577], ["M6", 76.920, 104.577], ["M6", 87.352, 104.577]]
sources.VSS = [["M6", 3.224, 1.593], ["M6", 13.656, 1.593], ["M6", 24.088, 1.593], ["M6", 34.520, 1.593], ["M6", 44.952, 1.593], ["M6", 55.384, 1.593], ["M6", 65.816, 1.593], ["M6", 76.248, 1.593], ["M6", 86.680, 1.593], ["M6", 3.224, 6.993], ["M6", 13.656, 6.993], ["M6", 24.088, 6.993], ["M6", 34.520, 6.993], ["M6", 44.952, 6.993], ["M6", 55.384, 6.993], ["M6", 65.816, 6.993], ["M6", 76.248, 6.993], ["M6", 86.680, 6.993], ["M6", 3.224, 12.393], ["M6", 13.656, 12.393], ["M6", 24.088, 12.393], ["M6", 34.520, 12.393], ["M6", 44.952, 12.393], ["M6", 55.384, 12.393], ["M6", 65.816, 12.393], ["M6", 76.248, 12.393], ["M6", 86.680, 12.393], ["M6", 3.224, 17.793], ["M6", 13.656, 17.793], ["M6", 24.088, 17.793], ["M6", 34.520, 17.793], ["M6", 44.952, 17.793], ["M6", 55.384, 17.793], ["M6", 65.816, 17.793], ["M6", 76.248, 17.793], ["M6", 86.680, 17.793], ["M6", 3.224, 23.193], ["M6", 13.656, 23.193], ["M6", 24.088, 23.193], ["M6", 34.520, 23.193], ["M6", 44.952, 23.193], ["M6", 55.384, 23.193], ["M6", 65.816, 23.193], ["M6", 76.248, 23.193], ["M6", 86.680, 23.193], ["M6", 3.224, 28.593], ["M6", 13.656, 28.593], ["M6", 24.088, 28.593], ["M6", 34.520, 28.593], ["M6", 44.952, 28.593], ["M6", 55.384, 28.593], ["M6", 65.816, 28.593], ["M6", 76.248, 28.593], ["M6", 86.680, 28.593], ["M6", 3.224, 33.993], ["M6", 13.656, 33.993], ["M6", 24.088, 33.993], ["M6", 34.520, 33.993], ["M6", 44.952, 33.993], ["M6", 55.384, 33.993], ["M6", 65.816, 33.993], ["M6", 76.248, 33.993], ["M6", 86.680, 33.993], ["M6", 3.224, 39.393], ["M6", 13.656, 39.393], ["M6", 24.088, 39.393], ["M6", 34.520, 39.393], ["M6", 44.952, 39.393], ["M6", 55.384, 39.393], ["M6", 65.816, 39.393], ["M6", 76.248, 39.393], ["M6", 86.680, 39.393], ["M6", 3.224, 44.793], ["M6", 13.656, 44.793], ["M6", 24.088, 44.793], ["M6", 34.520, 44.793], ["M6", 44.952, 44.793], ["M6", 55.384, 44.793], ["M6", 65.816, 44.793], ["M6", 76.248, 44.793], ["M6", 86.680, 44.793], ["M6", 3.224, 50.193], ["M6", 13.656, 50.193], ["M6", 24.088, 50.193], ["M6", 34.520, 50.193], ["M6", 44.952, 50.193], ["M6", 55.384, 50.193], ["M6", 65.816, 50.193], ["M6", 76.248, 50.193], ["M6", 86.680, 50.193], ["M6", 3.224, 55.593], ["M6", 13.656, 55.593], ["M6", 24.088, 55.593], ["M6", 34.520, 55.593], ["M6", 44.952, 55.593], ["M6", 55.384, 55.593], ["M6", 65.816, 55.593], ["M6", 76.248, 55.593], ["M6", 86.680, 55.593], ["M6", 3.224, 60.993], ["M6", 13.656, 60.993], ["M6", 24.088, 60.993], ["M6", 34.520, 60.993], ["M6", 44.952, 60.993], ["M6", 55.384, 60.993], ["M6", 65.816, 60.993], ["M6", 76.248, 60.993], ["M6", 86.680, 60.993], ["M6", 3.224, 66.393], ["M6", 13.656, 66.393], ["M6", 24.088, 66.393], ["M6", 34.520, 66.393], ["M6", 44.952, 66.393], ["M6", 55.384, 66.393], ["M6", 65.816, 66.393], ["M6", 76.248, 66.393], ["M6", 86.680, 66.393], ["M6", 3.224, 71.793], ["M6", 13.656, 71.793], ["M6", 24.088, 71.793], ["M6", 34.520, 71.793], ["M6", 44.952, 71.793], ["M6", 55.384, 71.793], ["M6", 65.816, 71.793], ["M6", 76.248, 71.793], ["M6", 86.680, 71.793], ["M6", 3.224, 77.193], ["M6", 13.656, 77.193], ["M6", 24.088, 77.193], ["M6", 34.520, 77.193], ["M6", 44.952, 77.193], ["M6", 55.384, 77.193], ["M6", 65.816, 77.193], ["M6", 76.248, 77.193], ["M6", 86.680, 77.193], ["M6", 3.224, 82.593], ["M6", 13.656, 82.593], ["M6", 24.088, 82.593], ["M6", 34.520, 82.593], ["M6", 44.952, 82.593], ["M6", 55.384, 82.593], ["M6", 65.816, 82.593], ["M6", 76.248, 82.593], ["M6", 86.680, 82.593], ["M6", 3.224, 87.993], ["M6", 13.656, 87.993], ["M6", 24.088, 87.993], ["M6", 34.520, 87.993], ["M6", 44.952, 87.993], ["M6", 55.384, 87.993], ["M6", 65.816, 87.993], ["M6", 76.248, 87.993], ["M6", 86.680, 87.993], ["M6", 3.224, 93.393], ["M6", 13.656, 93.393], ["M6", 24.088, 93.393], ["M6", 34.520, 93.393], ["M6", 44.952, 93.393], ["M6", 55.384, 93.393], ["M6", 65.816, 93.393], ["M6", 76.248, 93.393], ["M6", 86.680, 93.393], ["M6", 3.224, 98.793], ["M6", 13.656, 98.793], ["M6", 24.088, 98.793], ["M6", 34.520, 98.793], ["M6", 44.952, 98.793], ["M6", 55.384, 98.793], ["M6", 65.816, 98.793], ["M6", 76.248, 98.793], ["M6", 86.680, 98.793], ["M6", 3.224, 104.193], ["M6", 13.656, 104.193], ["M6", 24.088, 104.193], ["M6", 34.520, 104.193], ["M6", 44.952, 104.193], ["M6", 55.384, 104.193], ["M6", 65.816, 104.193], ["M6", 76.248, 104.193], ["M6", 86.680, 104.193]]


# outline of the three-lane RTL at 46% starting utilization
# (specification, section Outline: 90.72 x 107.52 um)
[[goal]]
figure = "die_area_um2"
max = 9755
