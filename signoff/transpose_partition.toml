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
# at partition 0, whose origin is x = 80.64 um in the top's floorplan
[power]
sources.VDD = [["M6", 9.512, 1.977], ["M6", 9.512, 7.377], ["M6", 9.512, 12.777], ["M6", 9.512, 18.177], ["M6", 9.512, 23.577], ["M6", 9.512, 28.977], ["M6", 9.512, 34.377], ["M6", 9.512, 39.777], ["M6", 9.512, 45.177], ["M6", 9.512, 50.577], ["M6", 9.512, 55.977], ["M6", 9.512, 61.377], ["M6", 9.512, 66.777], ["M6", 9.512, 72.177], ["M6", 9.512, 77.577], ["M6", 9.512, 82.977], ["M6", 9.512, 88.377], ["M6", 9.512, 93.777], ["M6", 20.312, 1.977], ["M6", 20.312, 7.377], ["M6", 20.312, 12.777], ["M6", 20.312, 18.177], ["M6", 20.312, 23.577], ["M6", 20.312, 28.977], ["M6", 20.312, 34.377], ["M6", 20.312, 39.777], ["M6", 20.312, 45.177], ["M6", 20.312, 50.577], ["M6", 20.312, 55.977], ["M6", 20.312, 61.377], ["M6", 20.312, 66.777], ["M6", 20.312, 72.177], ["M6", 20.312, 77.577], ["M6", 20.312, 82.977], ["M6", 20.312, 88.377], ["M6", 20.312, 93.777], ["M6", 31.112, 1.977], ["M6", 31.112, 7.377], ["M6", 31.112, 12.777], ["M6", 31.112, 18.177], ["M6", 31.112, 23.577], ["M6", 31.112, 28.977], ["M6", 31.112, 34.377], ["M6", 31.112, 39.777], ["M6", 31.112, 45.177], ["M6", 31.112, 50.577], ["M6", 31.112, 55.977], ["M6", 31.112, 61.377], ["M6", 31.112, 66.777], ["M6", 31.112, 72.177], ["M6", 31.112, 77.577], ["M6", 31.112, 82.977], ["M6", 31.112, 88.377], ["M6", 31.112, 93.777], ["M6", 41.912, 1.977], ["M6", 41.912, 7.377], ["M6", 41.912, 12.777], ["M6", 41.912, 18.177], ["M6", 41.912, 23.577], ["M6", 41.912, 28.977], ["M6", 41.912, 34.377], ["M6", 41.912, 39.777], ["M6", 41.912, 45.177], ["M6", 41.912, 50.577], ["M6", 41.912, 55.977], ["M6", 41.912, 61.377], ["M6", 41.912, 66.777], ["M6", 41.912, 72.177], ["M6", 41.912, 77.577], ["M6", 41.912, 82.977], ["M6", 41.912, 88.377], ["M6", 41.912, 93.777], ["M6", 52.712, 1.977], ["M6", 52.712, 7.377], ["M6", 52.712, 12.777], ["M6", 52.712, 18.177], ["M6", 52.712, 23.577], ["M6", 52.712, 28.977], ["M6", 52.712, 34.377], ["M6", 52.712, 39.777], ["M6", 52.712, 45.177], ["M6", 52.712, 50.577], ["M6", 52.712, 55.977], ["M6", 52.712, 61.377], ["M6", 52.712, 66.777], ["M6", 52.712, 72.177], ["M6", 52.712, 77.577], ["M6", 52.712, 82.977], ["M6", 52.712, 88.377], ["M6", 52.712, 93.777], ["M6", 63.512, 1.977], ["M6", 63.512, 7.377], ["M6", 63.512, 12.777], ["M6", 63.512, 18.177], ["M6", 63.512, 23.577], ["M6", 63.512, 28.977], ["M6", 63.512, 34.377], ["M6", 63.512, 39.777], ["M6", 63.512, 45.177], ["M6", 63.512, 50.577], ["M6", 63.512, 55.977], ["M6", 63.512, 61.377], ["M6", 63.512, 66.777], ["M6", 63.512, 72.177], ["M6", 63.512, 77.577], ["M6", 63.512, 82.977], ["M6", 63.512, 88.377], ["M6", 63.512, 93.777], ["M6", 74.312, 1.977], ["M6", 74.312, 7.377], ["M6", 74.312, 12.777], ["M6", 74.312, 18.177], ["M6", 74.312, 23.577], ["M6", 74.312, 28.977], ["M6", 74.312, 34.377], ["M6", 74.312, 39.777], ["M6", 74.312, 45.177], ["M6", 74.312, 50.577], ["M6", 74.312, 55.977], ["M6", 74.312, 61.377], ["M6", 74.312, 66.777], ["M6", 74.312, 72.177], ["M6", 74.312, 77.577], ["M6", 74.312, 82.977], ["M6", 74.312, 88.377], ["M6", 74.312, 93.777], ["M6", 85.112, 1.977], ["M6", 85.112, 7.377], ["M6", 85.112, 12.777], ["M6", 85.112, 18.177], ["M6", 85.112, 23.577], ["M6", 85.112, 28.977], ["M6", 85.112, 34.377], ["M6", 85.112, 39.777], ["M6", 85.112, 45.177], ["M6", 85.112, 50.577], ["M6", 85.112, 55.977], ["M6", 85.112, 61.377], ["M6", 85.112, 66.777], ["M6", 85.112, 72.177], ["M6", 85.112, 77.577], ["M6", 85.112, 82.977], ["M6", 85.112, 88.377], ["M6", 85.112, 93.777], ["M6", 95.912, 1.977], ["M6", 95.912, 7.377], ["M6", 95.912, 12.777], ["M6", 95.912, 18.177], ["M6", 95.912, 23.577], ["M6", 95.912, 28.977], ["M6", 95.912, 34.377], ["M6", 95.912, 39.777], ["M6", 95.912, 45.177], ["M6", 95.912, 50.577], ["M6", 95.912, 55.977], ["M6", 95.912, 61.377], ["M6", 95.912, 66.777], ["M6", 95.912, 72.177], ["M6", 95.912, 77.577], ["M6", 95.912, 82.977], ["M6", 95.912, 88.377], ["M6", 95.912, 93.777]]
sources.VSS = [["M6", 8.840, 1.593], ["M6", 8.840, 6.993], ["M6", 8.840, 12.393], ["M6", 8.840, 17.793], ["M6", 8.840, 23.193], ["M6", 8.840, 28.593], ["M6", 8.840, 33.993], ["M6", 8.840, 39.393], ["M6", 8.840, 44.793], ["M6", 8.840, 50.193], ["M6", 8.840, 55.593], ["M6", 8.840, 60.993], ["M6", 8.840, 66.393], ["M6", 8.840, 71.793], ["M6", 8.840, 77.193], ["M6", 8.840, 82.593], ["M6", 8.840, 87.993], ["M6", 8.840, 93.393], ["M6", 19.640, 1.593], ["M6", 19.640, 6.993], ["M6", 19.640, 12.393], ["M6", 19.640, 17.793], ["M6", 19.640, 23.193], ["M6", 19.640, 28.593], ["M6", 19.640, 33.993], ["M6", 19.640, 39.393], ["M6", 19.640, 44.793], ["M6", 19.640, 50.193], ["M6", 19.640, 55.593], ["M6", 19.640, 60.993], ["M6", 19.640, 66.393], ["M6", 19.640, 71.793], ["M6", 19.640, 77.193], ["M6", 19.640, 82.593], ["M6", 19.640, 87.993], ["M6", 19.640, 93.393], ["M6", 30.440, 1.593], ["M6", 30.440, 6.993], ["M6", 30.440, 12.393], ["M6", 30.440, 17.793], ["M6", 30.440, 23.193], ["M6", 30.440, 28.593], ["M6", 30.440, 33.993], ["M6", 30.440, 39.393], ["M6", 30.440, 44.793], ["M6", 30.440, 50.193], ["M6", 30.440, 55.593], ["M6", 30.440, 60.993], ["M6", 30.440, 66.393], ["M6", 30.440, 71.793], ["M6", 30.440, 77.193], ["M6", 30.440, 82.593], ["M6", 30.440, 87.993], ["M6", 30.440, 93.393], ["M6", 41.240, 1.593], ["M6", 41.240, 6.993], ["M6", 41.240, 12.393], ["M6", 41.240, 17.793], ["M6", 41.240, 23.193], ["M6", 41.240, 28.593], ["M6", 41.240, 33.993], ["M6", 41.240, 39.393], ["M6", 41.240, 44.793], ["M6", 41.240, 50.193], ["M6", 41.240, 55.593], ["M6", 41.240, 60.993], ["M6", 41.240, 66.393], ["M6", 41.240, 71.793], ["M6", 41.240, 77.193], ["M6", 41.240, 82.593], ["M6", 41.240, 87.993], ["M6", 41.240, 93.393], ["M6", 52.040, 1.593], ["M6", 52.040, 6.993], ["M6", 52.040, 12.393], ["M6", 52.040, 17.793], ["M6", 52.040, 23.193], ["M6", 52.040, 28.593], ["M6", 52.040, 33.993], ["M6", 52.040, 39.393], ["M6", 52.040, 44.793], ["M6", 52.040, 50.193], ["M6", 52.040, 55.593], ["M6", 52.040, 60.993], ["M6", 52.040, 66.393], ["M6", 52.040, 71.793], ["M6", 52.040, 77.193], ["M6", 52.040, 82.593], ["M6", 52.040, 87.993], ["M6", 52.040, 93.393], ["M6", 62.840, 1.593], ["M6", 62.840, 6.993], ["M6", 62.840, 12.393], ["M6", 62.840, 17.793], ["M6", 62.840, 23.193], ["M6", 62.840, 28.593], ["M6", 62.840, 33.993], ["M6", 62.840, 39.393], ["M6", 62.840, 44.793], ["M6", 62.840, 50.193], ["M6", 62.840, 55.593], ["M6", 62.840, 60.993], ["M6", 62.840, 66.393], ["M6", 62.840, 71.793], ["M6", 62.840, 77.193], ["M6", 62.840, 82.593], ["M6", 62.840, 87.993], ["M6", 62.840, 93.393], ["M6", 73.640, 1.593], ["M6", 73.640, 6.993], ["M6", 73.640, 12.393], ["M6", 73.640, 17.793], ["M6", 73.640, 23.193], ["M6", 73.640, 28.593], ["M6", 73.640, 33.993], ["M6", 73.640, 39.393], ["M6", 73.640, 44.793], ["M6", 73.640, 50.193], ["M6", 73.640, 55.593], ["M6", 73.640, 60.993], ["M6", 73.640, 66.393], ["M6", 73.640, 71.793], ["M6", 73.640, 77.193], ["M6", 73.640, 82.593], ["M6", 73.640, 87.993], ["M6", 73.640, 93.393], ["M6", 84.440, 1.593], ["M6", 84.440, 6.993], ["M6", 84.440, 12.393], ["M6", 84.440, 17.793], ["M6", 84.440, 23.193], ["M6", 84.440, 28.593], ["M6", 84.440, 33.993], ["M6", 84.440, 39.393], ["M6", 84.440, 44.793], ["M6", 84.440, 50.193], ["M6", 84.440, 55.593], ["M6", 84.440, 60.993], ["M6", 84.440, 66.393], ["M6", 84.440, 71.793], ["M6", 84.440, 77.193], ["M6", 84.440, 82.593], ["M6", 84.440, 87.993], ["M6", 84.440, 93.393], ["M6", 95.240, 1.593], ["M6", 95.240, 6.993], ["M6", 95.240, 12.393], ["M6", 95.240, 17.793], ["M6", 95.240, 23.193], ["M6", 95.240, 28.593], ["M6", 95.240, 33.993], ["M6", 95.240, 39.393], ["M6", 95.240, 44.793], ["M6", 95.240, 50.193], ["M6", 95.240, 55.593], ["M6", 95.240, 60.993], ["M6", 95.240, 66.393], ["M6", 95.240, 71.793], ["M6", 95.240, 77.193], ["M6", 95.240, 82.593], ["M6", 95.240, 87.993], ["M6", 95.240, 93.393]]
