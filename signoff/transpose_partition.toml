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
output_ns = [0.0, 0.545]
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

# Feed points where the top's M7 straps cross the partition's M6 straps, taken
# at partition 0, whose origin is x = 75.456 um in the top's floorplan
[power]
sources.VDD = [["M6", 3.896, 1.977], ["M6", 14.696, 1.977], ["M6", 25.496, 1.977], ["M6", 36.296, 1.977], ["M6", 47.096, 1.977], ["M6", 57.896, 1.977], ["M6", 68.696, 1.977], ["M6", 79.496, 1.977], ["M6", 90.296, 1.977], ["M6", 3.896, 7.377], ["M6", 14.696, 7.377], ["M6", 25.496, 7.377], ["M6", 36.296, 7.377], ["M6", 47.096, 7.377], ["M6", 57.896, 7.377], ["M6", 68.696, 7.377], ["M6", 79.496, 7.377], ["M6", 90.296, 7.377], ["M6", 3.896, 12.777], ["M6", 14.696, 12.777], ["M6", 25.496, 12.777], ["M6", 36.296, 12.777], ["M6", 47.096, 12.777], ["M6", 57.896, 12.777], ["M6", 68.696, 12.777], ["M6", 79.496, 12.777], ["M6", 90.296, 12.777], ["M6", 3.896, 18.177], ["M6", 14.696, 18.177], ["M6", 25.496, 18.177], ["M6", 36.296, 18.177], ["M6", 47.096, 18.177], ["M6", 57.896, 18.177], ["M6", 68.696, 18.177], ["M6", 79.496, 18.177], ["M6", 90.296, 18.177], ["M6", 3.896, 23.577], ["M6", 14.696, 23.577], ["M6", 25.496, 23.577], ["M6", 36.296, 23.577], ["M6", 47.096, 23.577], ["M6", 57.896, 23.577], ["M6", 68.696, 23.577], ["M6", 79.496, 23.577], ["M6", 90.296, 23.577], ["M6", 3.896, 28.977], ["M6", 14.696, 28.977], ["M6", 25.496, 28.977], ["M6", 36.296, 28.977], ["M6", 47.096, 28.977], ["M6", 57.896, 28.977], ["M6", 68.696, 28.977], ["M6", 79.496, 28.977], ["M6", 90.296, 28.977], ["M6", 3.896, 34.377], ["M6", 14.696, 34.377], ["M6", 25.496, 34.377], ["M6", 36.296, 34.377], ["M6", 47.096, 34.377], ["M6", 57.896, 34.377], ["M6", 68.696, 34.377], ["M6", 79.496, 34.377], ["M6", 90.296, 34.377], ["M6", 3.896, 39.777], ["M6", 14.696, 39.777], ["M6", 25.496, 39.777], ["M6", 36.296, 39.777], ["M6", 47.096, 39.777], ["M6", 57.896, 39.777], ["M6", 68.696, 39.777], ["M6", 79.496, 39.777], ["M6", 90.296, 39.777], ["M6", 3.896, 45.177], ["M6", 14.696, 45.177], ["M6", 25.496, 45.177], ["M6", 36.296, 45.177], ["M6", 47.096, 45.177], ["M6", 57.896, 45.177], ["M6", 68.696, 45.177], ["M6", 79.496, 45.177], ["M6", 90.296, 45.177], ["M6", 3.896, 50.577], ["M6", 14.696, 50.577], ["M6", 25.496, 50.577], ["M6", 36.296, 50.577], ["M6", 47.096, 50.577], ["M6", 57.896, 50.577], ["M6", 68.696, 50.577], ["M6", 79.496, 50.577], ["M6", 90.296, 50.577], ["M6", 3.896, 55.977], ["M6", 14.696, 55.977], ["M6", 25.496, 55.977], ["M6", 36.296, 55.977], ["M6", 47.096, 55.977], ["M6", 57.896, 55.977], ["M6", 68.696, 55.977], ["M6", 79.496, 55.977], ["M6", 90.296, 55.977], ["M6", 3.896, 61.377], ["M6", 14.696, 61.377], ["M6", 25.496, 61.377], ["M6", 36.296, 61.377], ["M6", 47.096, 61.377], ["M6", 57.896, 61.377], ["M6", 68.696, 61.377], ["M6", 79.496, 61.377], ["M6", 90.296, 61.377], ["M6", 3.896, 66.777], ["M6", 14.696, 66.777], ["M6", 25.496, 66.777], ["M6", 36.296, 66.777], ["M6", 47.096, 66.777], ["M6", 57.896, 66.777], ["M6", 68.696, 66.777], ["M6", 79.496, 66.777], ["M6", 90.296, 66.777], ["M6", 3.896, 72.177], ["M6", 14.696, 72.177], ["M6", 25.496, 72.177], ["M6", 36.296, 72.177], ["M6", 47.096, 72.177], ["M6", 57.896, 72.177], ["M6", 68.696, 72.177], ["M6", 79.496, 72.177], ["M6", 90.296, 72.177], ["M6", 3.896, 77.577], ["M6", 14.696, 77.577], ["M6", 25.496, 77.577], ["M6", 36.296, 77.577], ["M6", 47.096, 77.577], ["M6", 57.896, 77.577], ["M6", 68.696, 77.577], ["M6", 79.496, 77.577], ["M6", 90.296, 77.577], ["M6", 3.896, 82.977], ["M6", 14.696, 82.977], ["M6", 25.496, 82.977], ["M6", 36.296, 82.977], ["M6", 47.096, 82.977], ["M6", 57.896, 82.977], ["M6", 68.696, 82.977], ["M6", 79.496, 82.977], ["M6", 90.296, 82.977], ["M6", 3.896, 88.377], ["M6", 14.696, 88.377], ["M6", 25.496, 88.377], ["M6", 36.296, 88.377], ["M6", 47.096, 88.377], ["M6", 57.896, 88.377], ["M6", 68.696, 88.377], ["M6", 79.496, 88.377], ["M6", 90.296, 88.377], ["M6", 3.896, 93.777], ["M6", 14.696, 93.777], ["M6", 25.496, 93.777], ["M6", 36.296, 93.777], ["M6", 47.096, 93.777], ["M6", 57.896, 93.777], ["M6", 68.696, 93.777], ["M6", 79.496, 93.777], ["M6", 90.296, 93.777], ["M6", 3.896, 99.177], ["M6", 14.696, 99.177], ["M6", 25.496, 99.177], ["M6", 36.296, 99.177], ["M6", 47.096, 99.177], ["M6", 57.896, 99.177], ["M6", 68.696, 99.177], ["M6", 79.496, 99.177], ["M6", 90.296, 99.177], ["M6", 3.896, 104.577], ["M6", 14.696, 104.577], ["M6", 25.496, 104.577], ["M6", 36.296, 104.577], ["M6", 47.096, 104.577], ["M6", 57.896, 104.577], ["M6", 68.696, 104.577], ["M6", 79.496, 104.577], ["M6", 90.296, 104.577]]
sources.VSS = [["M6", 3.224, 1.593], ["M6", 14.024, 1.593], ["M6", 24.824, 1.593], ["M6", 35.624, 1.593], ["M6", 46.424, 1.593], ["M6", 57.224, 1.593], ["M6", 68.024, 1.593], ["M6", 78.824, 1.593], ["M6", 89.624, 1.593], ["M6", 3.224, 6.993], ["M6", 14.024, 6.993], ["M6", 24.824, 6.993], ["M6", 35.624, 6.993], ["M6", 46.424, 6.993], ["M6", 57.224, 6.993], ["M6", 68.024, 6.993], ["M6", 78.824, 6.993], ["M6", 89.624, 6.993], ["M6", 3.224, 12.393], ["M6", 14.024, 12.393], ["M6", 24.824, 12.393], ["M6", 35.624, 12.393], ["M6", 46.424, 12.393], ["M6", 57.224, 12.393], ["M6", 68.024, 12.393], ["M6", 78.824, 12.393], ["M6", 89.624, 12.393], ["M6", 3.224, 17.793], ["M6", 14.024, 17.793], ["M6", 24.824, 17.793], ["M6", 35.624, 17.793], ["M6", 46.424, 17.793], ["M6", 57.224, 17.793], ["M6", 68.024, 17.793], ["M6", 78.824, 17.793], ["M6", 89.624, 17.793], ["M6", 3.224, 23.193], ["M6", 14.024, 23.193], ["M6", 24.824, 23.193], ["M6", 35.624, 23.193], ["M6", 46.424, 23.193], ["M6", 57.224, 23.193], ["M6", 68.024, 23.193], ["M6", 78.824, 23.193], ["M6", 89.624, 23.193], ["M6", 3.224, 28.593], ["M6", 14.024, 28.593], ["M6", 24.824, 28.593], ["M6", 35.624, 28.593], ["M6", 46.424, 28.593], ["M6", 57.224, 28.593], ["M6", 68.024, 28.593], ["M6", 78.824, 28.593], ["M6", 89.624, 28.593], ["M6", 3.224, 33.993], ["M6", 14.024, 33.993], ["M6", 24.824, 33.993], ["M6", 35.624, 33.993], ["M6", 46.424, 33.993], ["M6", 57.224, 33.993], ["M6", 68.024, 33.993], ["M6", 78.824, 33.993], ["M6", 89.624, 33.993], ["M6", 3.224, 39.393], ["M6", 14.024, 39.393], ["M6", 24.824, 39.393], ["M6", 35.624, 39.393], ["M6", 46.424, 39.393], ["M6", 57.224, 39.393], ["M6", 68.024, 39.393], ["M6", 78.824, 39.393], ["M6", 89.624, 39.393], ["M6", 3.224, 44.793], ["M6", 14.024, 44.793], ["M6", 24.824, 44.793], ["M6", 35.624, 44.793], ["M6", 46.424, 44.793], ["M6", 57.224, 44.793], ["M6", 68.024, 44.793], ["M6", 78.824, 44.793], ["M6", 89.624, 44.793], ["M6", 3.224, 50.193], ["M6", 14.024, 50.193], ["M6", 24.824, 50.193], ["M6", 35.624, 50.193], ["M6", 46.424, 50.193], ["M6", 57.224, 50.193], ["M6", 68.024, 50.193], ["M6", 78.824, 50.193], ["M6", 89.624, 50.193], ["M6", 3.224, 55.593], ["M6", 14.024, 55.593], ["M6", 24.824, 55.593], ["M6", 35.624, 55.593], ["M6", 46.424, 55.593], ["M6", 57.224, 55.593], ["M6", 68.024, 55.593], ["M6", 78.824, 55.593], ["M6", 89.624, 55.593], ["M6", 3.224, 60.993], ["M6", 14.024, 60.993], ["M6", 24.824, 60.993], ["M6", 35.624, 60.993], ["M6", 46.424, 60.993], ["M6", 57.224, 60.993], ["M6", 68.024, 60.993], ["M6", 78.824, 60.993], ["M6", 89.624, 60.993], ["M6", 3.224, 66.393], ["M6", 14.024, 66.393], ["M6", 24.824, 66.393], ["M6", 35.624, 66.393], ["M6", 46.424, 66.393], ["M6", 57.224, 66.393], ["M6", 68.024, 66.393], ["M6", 78.824, 66.393], ["M6", 89.624, 66.393], ["M6", 3.224, 71.793], ["M6", 14.024, 71.793], ["M6", 24.824, 71.793], ["M6", 35.624, 71.793], ["M6", 46.424, 71.793], ["M6", 57.224, 71.793], ["M6", 68.024, 71.793], ["M6", 78.824, 71.793], ["M6", 89.624, 71.793], ["M6", 3.224, 77.193], ["M6", 14.024, 77.193], ["M6", 24.824, 77.193], ["M6", 35.624, 77.193], ["M6", 46.424, 77.193], ["M6", 57.224, 77.193], ["M6", 68.024, 77.193], ["M6", 78.824, 77.193], ["M6", 89.624, 77.193], ["M6", 3.224, 82.593], ["M6", 14.024, 82.593], ["M6", 24.824, 82.593], ["M6", 35.624, 82.593], ["M6", 46.424, 82.593], ["M6", 57.224, 82.593], ["M6", 68.024, 82.593], ["M6", 78.824, 82.593], ["M6", 89.624, 82.593], ["M6", 3.224, 87.993], ["M6", 14.024, 87.993], ["M6", 24.824, 87.993], ["M6", 35.624, 87.993], ["M6", 46.424, 87.993], ["M6", 57.224, 87.993], ["M6", 68.024, 87.993], ["M6", 78.824, 87.993], ["M6", 89.624, 87.993], ["M6", 3.224, 93.393], ["M6", 14.024, 93.393], ["M6", 24.824, 93.393], ["M6", 35.624, 93.393], ["M6", 46.424, 93.393], ["M6", 57.224, 93.393], ["M6", 68.024, 93.393], ["M6", 78.824, 93.393], ["M6", 89.624, 93.393], ["M6", 3.224, 98.793], ["M6", 14.024, 98.793], ["M6", 24.824, 98.793], ["M6", 35.624, 98.793], ["M6", 46.424, 98.793], ["M6", 57.224, 98.793], ["M6", 68.024, 98.793], ["M6", 78.824, 98.793], ["M6", 89.624, 98.793], ["M6", 3.224, 104.193], ["M6", 14.024, 104.193], ["M6", 24.824, 104.193], ["M6", 35.624, 104.193], ["M6", 46.424, 104.193], ["M6", 57.224, 104.193], ["M6", 68.024, 104.193], ["M6", 78.824, 104.193], ["M6", 89.624, 104.193]]
