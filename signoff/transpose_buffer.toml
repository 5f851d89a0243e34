# Sign-off of the transpose buffer top level
include = "signoff/transpose_buffer.limits.toml"
design = "design.json"
patience = 4

# the routed database; -D stage=3_place judges the placed one while the later stages are built
[vars]
stage = "6_final"

[files]
synth = "build/transpose_buffer/1_synth.v"
odb = "build/transpose_buffer/$stage.odb"
gds = "build/transpose_buffer/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/transpose_buffer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transpose_buffer/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/transpose_buffer/capture.sdc"]

# scan ports, clocks and resets in functional mode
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
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# reorder slices, and the banks inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# hardened partition, four copies
[[macro]]
name = "transpose_partition"
lef = "build/transpose_partition/transpose_partition.lef"
gds = "build/transpose_partition/6_final.gds"
lib = { slow = "build/transpose_partition/transpose_partition_SS.lib", typical = "build/transpose_partition/transpose_partition_TT.lib", fast = "build/transpose_partition/transpose_partition_FF.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own two-flop synchronizer in functional mode; in test_mode the synchronizers pass them through, shift holds them inactive and capture times them as tester inputs"

# AHB-Lite configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_config.request", "u_ahb.u_config.acknowledge", "u_ahb.u_status.request", "u_ahb.u_status.acknowledge", "u_core_reset.u_second"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the core reset seen from the fabric domain, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_config.sent_ff_enable", "u_ahb.u_status.sent_snapshot"]
reason = "data held by the sender from request to acknowledge and captured once, when the synchronized request is first seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

# AHB-Lite register map
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register of the map has these bits, and the ID value has them at 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have htrans[1] set, and the slave treats them alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable fields are CTRL[1:0] and IRQ[0]"

# Feed points on the M9 straps under the bumps: one 16 um pad for each rail
# every 50 um, VDD and VSS in a checkerboard of two rows 50 um apart, centred
# on the die's height. Each M9 strap's overlap with a pad of its rail is
# tiled with points of the strap's width, since the pad reaches all of it.
# Written by scripts/feed_points.tcl from the grid stage's database:
#   DB=build/transpose_buffer/2_5_pdn.odb LEVEL=transpose_buffer FEED_FILE=...
# The pads centred at x = 450 um reach past the 455.92 um die of the
# three-lane outline and feed nothing.
[power]
sources.VDD = [["M9", 29.080, 25.915], ["M9", 29.080, 27.915], ["M9", 29.080, 29.915], ["M9", 29.080, 31.915], ["M9", 29.080, 33.915], ["M9", 29.080, 35.915], ["M9", 29.080, 37.915], ["M9", 29.080, 39.915], ["M9", 23.080, 25.915], ["M9", 23.080, 27.915], ["M9", 23.080, 29.915], ["M9", 23.080, 31.915], ["M9", 23.080, 33.915], ["M9", 23.080, 35.915], ["M9", 23.080, 37.915], ["M9", 23.080, 39.915], ["M9", 77.080, 25.915], ["M9", 77.080, 27.915], ["M9", 77.080, 29.915], ["M9", 77.080, 31.915], ["M9", 77.080, 33.915], ["M9", 77.080, 35.915], ["M9", 77.080, 37.915], ["M9", 77.080, 39.915], ["M9", 71.080, 25.915], ["M9", 71.080, 27.915], ["M9", 71.080, 29.915], ["M9", 71.080, 31.915], ["M9", 71.080, 33.915], ["M9", 71.080, 35.915], ["M9", 71.080, 37.915], ["M9", 71.080, 39.915], ["M9", 131.080, 25.915], ["M9", 131.080, 27.915], ["M9", 131.080, 29.915], ["M9", 131.080, 31.915], ["M9", 131.080, 33.915], ["M9", 131.080, 35.915], ["M9", 131.080, 37.915], ["M9", 131.080, 39.915], ["M9", 125.080, 25.915], ["M9", 125.080, 27.915], ["M9", 125.080, 29.915], ["M9", 125.080, 31.915], ["M9", 125.080, 33.915], ["M9", 125.080, 35.915], ["M9", 125.080, 37.915], ["M9", 125.080, 39.915], ["M9", 119.080, 25.915], ["M9", 119.080, 27.915], ["M9", 119.080, 29.915], ["M9", 119.080, 31.915], ["M9", 119.080, 33.915], ["M9", 119.080, 35.915], ["M9", 119.080, 37.915], ["M9", 119.080, 39.915], ["M9", 179.080, 25.915], ["M9", 179.080, 27.915], ["M9", 179.080, 29.915], ["M9", 179.080, 31.915], ["M9", 179.080, 33.915], ["M9", 179.080, 35.915], ["M9", 179.080, 37.915], ["M9", 179.080, 39.915], ["M9", 173.080, 25.915], ["M9", 173.080, 27.915], ["M9", 173.080, 29.915], ["M9", 173.080, 31.915], ["M9", 173.080, 33.915], ["M9", 173.080, 35.915], ["M9", 173.080, 37.915], ["M9", 173.080, 39.915], ["M9", 227.080, 25.915], ["M9", 227.080, 27.915], ["M9", 227.080, 29.915], ["M9", 227.080, 31.915], ["M9", 227.080, 33.915], ["M9", 227.080, 35.915], ["M9", 227.080, 37.915], ["M9", 227.080, 39.915], ["M9", 221.080, 25.915], ["M9", 221.080, 27.915], ["M9", 221.080, 29.915], ["M9", 221.080, 31.915], ["M9", 221.080, 33.915], ["M9", 221.080, 35.915], ["M9", 221.080, 37.915], ["M9", 221.080, 39.915], ["M9", 281.080, 25.915], ["M9", 281.080, 27.915], ["M9", 281.080, 29.915], ["M9", 281.080, 31.915], ["M9", 281.080, 33.915], ["M9", 281.080, 35.915], ["M9", 281.080, 37.915], ["M9", 281.080, 39.915], ["M9", 275.080, 25.915], ["M9", 275.080, 27.915], ["M9", 275.080, 29.915], ["M9", 275.080, 31.915], ["M9", 275.080, 33.915], ["M9", 275.080, 35.915], ["M9", 275.080, 37.915], ["M9", 275.080, 39.915], ["M9", 269.080, 25.915], ["M9", 269.080, 27.915], ["M9", 269.080, 29.915], ["M9", 269.080, 31.915], ["M9", 269.080, 33.915], ["M9", 269.080, 35.915], ["M9", 269.080, 37.915], ["M9", 269.080, 39.915], ["M9", 329.080, 25.915], ["M9", 329.080, 27.915], ["M9", 329.080, 29.915], ["M9", 329.080, 31.915], ["M9", 329.080, 33.915], ["M9", 329.080, 35.915], ["M9", 329.080, 37.915], ["M9", 329.080, 39.915], ["M9", 323.080, 25.915], ["M9", 323.080, 27.915], ["M9", 323.080, 29.915], ["M9", 323.080, 31.915], ["M9", 323.080, 33.915], ["M9", 323.080, 35.915], ["M9", 323.080, 37.915], ["M9", 323.080, 39.915], ["M9", 377.080, 25.915], ["M9", 377.080, 27.915], ["M9", 377.080, 29.915], ["M9", 377.080, 31.915], ["M9", 377.080, 33.915], ["M9", 377.080, 35.915], ["M9", 377.080, 37.915], ["M9", 377.080, 39.915], ["M9", 371.080, 25.915], ["M9", 371.080, 27.915], ["M9", 371.080, 29.915], ["M9", 371.080, 31.915], ["M9", 371.080, 33.915], ["M9", 371.080, 35.915], ["M9", 371.080, 37.915], ["M9", 371.080, 39.915], ["M9", 431.080, 25.915], ["M9", 431.080, 27.915], ["M9", 431.080, 29.915], ["M9", 431.080, 31.915], ["M9", 431.080, 33.915], ["M9", 431.080, 35.915], ["M9", 431.080, 37.915], ["M9", 431.080, 39.915], ["M9", 425.080, 25.915], ["M9", 425.080, 27.915], ["M9", 425.080, 29.915], ["M9", 425.080, 31.915], ["M9", 425.080, 33.915], ["M9", 425.080, 35.915], ["M9", 425.080, 37.915], ["M9", 425.080, 39.915], ["M9", 419.080, 25.915], ["M9", 419.080, 27.915], ["M9", 419.080, 29.915], ["M9", 419.080, 31.915], ["M9", 419.080, 33.915], ["M9", 419.080, 35.915], ["M9", 419.080, 37.915], ["M9", 419.080, 39.915], ["M9", 53.080, 75.915], ["M9", 53.080, 77.915], ["M9", 53.080, 79.915], ["M9", 53.080, 81.915], ["M9", 53.080, 83.915], ["M9", 53.080, 85.915], ["M9", 53.080, 87.915], ["M9", 53.080, 89.915], ["M9", 47.080, 75.915], ["M9", 47.080, 77.915], ["M9", 47.080, 79.915], ["M9", 47.080, 81.915], ["M9", 47.080, 83.915], ["M9", 47.080, 85.915], ["M9", 47.080, 87.915], ["M9", 47.080, 89.915], ["M9", 101.080, 75.915], ["M9", 101.080, 77.915], ["M9", 101.080, 79.915], ["M9", 101.080, 81.915], ["M9", 101.080, 83.915], ["M9", 101.080, 85.915], ["M9", 101.080, 87.915], ["M9", 101.080, 89.915], ["M9", 95.080, 75.915], ["M9", 95.080, 77.915], ["M9", 95.080, 79.915], ["M9", 95.080, 81.915], ["M9", 95.080, 83.915], ["M9", 95.080, 85.915], ["M9", 95.080, 87.915], ["M9", 95.080, 89.915], ["M9", 155.080, 75.915], ["M9", 155.080, 77.915], ["M9", 155.080, 79.915], ["M9", 155.080, 81.915], ["M9", 155.080, 83.915], ["M9", 155.080, 85.915], ["M9", 155.080, 87.915], ["M9", 155.080, 89.915], ["M9", 149.080, 75.915], ["M9", 149.080, 77.915], ["M9", 149.080, 79.915], ["M9", 149.080, 81.915], ["M9", 149.080, 83.915], ["M9", 149.080, 85.915], ["M9", 149.080, 87.915], ["M9", 149.080, 89.915], ["M9", 143.080, 75.915], ["M9", 143.080, 77.915], ["M9", 143.080, 79.915], ["M9", 143.080, 81.915], ["M9", 143.080, 83.915], ["M9", 143.080, 85.915], ["M9", 143.080, 87.915], ["M9", 143.080, 89.915], ["M9", 203.080, 75.915], ["M9", 203.080, 77.915], ["M9", 203.080, 79.915], ["M9", 203.080, 81.915], ["M9", 203.080, 83.915], ["M9", 203.080, 85.915], ["M9", 203.080, 87.915], ["M9", 203.080, 89.915], ["M9", 197.080, 75.915], ["M9", 197.080, 77.915], ["M9", 197.080, 79.915], ["M9", 197.080, 81.915], ["M9", 197.080, 83.915], ["M9", 197.080, 85.915], ["M9", 197.080, 87.915], ["M9", 197.080, 89.915], ["M9", 251.080, 75.915], ["M9", 251.080, 77.915], ["M9", 251.080, 79.915], ["M9", 251.080, 81.915], ["M9", 251.080, 83.915], ["M9", 251.080, 85.915], ["M9", 251.080, 87.915], ["M9", 251.080, 89.915], ["M9", 245.080, 75.915], ["M9", 245.080, 77.915], ["M9", 245.080, 79.915], ["M9", 245.080, 81.915], ["M9", 245.080, 83.915], ["M9", 245.080, 85.915], ["M9", 245.080, 87.915], ["M9", 245.080, 89.915], ["M9", 305.080, 75.915], ["M9", 305.080, 77.915], ["M9", 305.080, 79.915], ["M9", 305.080, 81.915], ["M9", 305.080, 83.915], ["M9", 305.080, 85.915], ["M9", 305.080, 87.915], ["M9", 305.080, 89.915], ["M9", 299.080, 75.915], ["M9", 299.080, 77.915], ["M9", 299.080, 79.915], ["M9", 299.080, 81.915], ["M9", 299.080, 83.915], ["M9", 299.080, 85.915], ["M9", 299.080, 87.915], ["M9", 299.080, 89.915], ["M9", 293.080, 75.915], ["M9", 293.080, 77.915], ["M9", 293.080, 79.915], ["M9", 293.080, 81.915], ["M9", 293.080, 83.915], ["M9", 293.080, 85.915], ["M9", 293.080, 87.915], ["M9", 293.080, 89.915], ["M9", 353.080, 75.915], ["M9", 353.080, 77.915], ["M9", 353.080, 79.915], ["M9", 353.080, 81.915], ["M9", 353.080, 83.915], ["M9", 353.080, 85.915], ["M9", 353.080, 87.915], ["M9", 353.080, 89.915], ["M9", 347.080, 75.915], ["M9", 347.080, 77.915], ["M9", 347.080, 79.915], ["M9", 347.080, 81.915], ["M9", 347.080, 83.915], ["M9", 347.080, 85.915], ["M9", 347.080, 87.915], ["M9", 347.080, 89.915], ["M9", 401.080, 75.915], ["M9", 401.080, 77.915], ["M9", 401.080, 79.915], ["M9", 401.080, 81.915], ["M9", 401.080, 83.915], ["M9", 401.080, 85.915], ["M9", 401.080, 87.915], ["M9", 401.080, 89.915], ["M9", 395.080, 75.915], ["M9", 395.080, 77.915], ["M9", 395.080, 79.915], ["M9", 395.080, 81.915], ["M9", 395.080, 83.915], ["M9", 395.080, 85.915], ["M9", 395.080, 87.915], ["M9", 395.080, 89.915]]
sources.VSS = [["M9", 56.080, 25.915], ["M9", 56.080, 27.915], ["M9", 56.080, 29.915], ["M9", 56.080, 31.915], ["M9", 56.080, 33.915], ["M9", 56.080, 35.915], ["M9", 56.080, 37.915], ["M9", 56.080, 39.915], ["M9", 50.080, 25.915], ["M9", 50.080, 27.915], ["M9", 50.080, 29.915], ["M9", 50.080, 31.915], ["M9", 50.080, 33.915], ["M9", 50.080, 35.915], ["M9", 50.080, 37.915], ["M9", 50.080, 39.915], ["M9", 44.080, 25.915], ["M9", 44.080, 27.915], ["M9", 44.080, 29.915], ["M9", 44.080, 31.915], ["M9", 44.080, 33.915], ["M9", 44.080, 35.915], ["M9", 44.080, 37.915], ["M9", 44.080, 39.915], ["M9", 104.080, 25.915], ["M9", 104.080, 27.915], ["M9", 104.080, 29.915], ["M9", 104.080, 31.915], ["M9", 104.080, 33.915], ["M9", 104.080, 35.915], ["M9", 104.080, 37.915], ["M9", 104.080, 39.915], ["M9", 98.080, 25.915], ["M9", 98.080, 27.915], ["M9", 98.080, 29.915], ["M9", 98.080, 31.915], ["M9", 98.080, 33.915], ["M9", 98.080, 35.915], ["M9", 98.080, 37.915], ["M9", 98.080, 39.915], ["M9", 152.080, 25.915], ["M9", 152.080, 27.915], ["M9", 152.080, 29.915], ["M9", 152.080, 31.915], ["M9", 152.080, 33.915], ["M9", 152.080, 35.915], ["M9", 152.080, 37.915], ["M9", 152.080, 39.915], ["M9", 146.080, 25.915], ["M9", 146.080, 27.915], ["M9", 146.080, 29.915], ["M9", 146.080, 31.915], ["M9", 146.080, 33.915], ["M9", 146.080, 35.915], ["M9", 146.080, 37.915], ["M9", 146.080, 39.915], ["M9", 206.080, 25.915], ["M9", 206.080, 27.915], ["M9", 206.080, 29.915], ["M9", 206.080, 31.915], ["M9", 206.080, 33.915], ["M9", 206.080, 35.915], ["M9", 206.080, 37.915], ["M9", 206.080, 39.915], ["M9", 200.080, 25.915], ["M9", 200.080, 27.915], ["M9", 200.080, 29.915], ["M9", 200.080, 31.915], ["M9", 200.080, 33.915], ["M9", 200.080, 35.915], ["M9", 200.080, 37.915], ["M9", 200.080, 39.915], ["M9", 194.080, 25.915], ["M9", 194.080, 27.915], ["M9", 194.080, 29.915], ["M9", 194.080, 31.915], ["M9", 194.080, 33.915], ["M9", 194.080, 35.915], ["M9", 194.080, 37.915], ["M9", 194.080, 39.915], ["M9", 254.080, 25.915], ["M9", 254.080, 27.915], ["M9", 254.080, 29.915], ["M9", 254.080, 31.915], ["M9", 254.080, 33.915], ["M9", 254.080, 35.915], ["M9", 254.080, 37.915], ["M9", 254.080, 39.915], ["M9", 248.080, 25.915], ["M9", 248.080, 27.915], ["M9", 248.080, 29.915], ["M9", 248.080, 31.915], ["M9", 248.080, 33.915], ["M9", 248.080, 35.915], ["M9", 248.080, 37.915], ["M9", 248.080, 39.915], ["M9", 302.080, 25.915], ["M9", 302.080, 27.915], ["M9", 302.080, 29.915], ["M9", 302.080, 31.915], ["M9", 302.080, 33.915], ["M9", 302.080, 35.915], ["M9", 302.080, 37.915], ["M9", 302.080, 39.915], ["M9", 296.080, 25.915], ["M9", 296.080, 27.915], ["M9", 296.080, 29.915], ["M9", 296.080, 31.915], ["M9", 296.080, 33.915], ["M9", 296.080, 35.915], ["M9", 296.080, 37.915], ["M9", 296.080, 39.915], ["M9", 356.080, 25.915], ["M9", 356.080, 27.915], ["M9", 356.080, 29.915], ["M9", 356.080, 31.915], ["M9", 356.080, 33.915], ["M9", 356.080, 35.915], ["M9", 356.080, 37.915], ["M9", 356.080, 39.915], ["M9", 350.080, 25.915], ["M9", 350.080, 27.915], ["M9", 350.080, 29.915], ["M9", 350.080, 31.915], ["M9", 350.080, 33.915], ["M9", 350.080, 35.915], ["M9", 350.080, 37.915], ["M9", 350.080, 39.915], ["M9", 344.080, 25.915], ["M9", 344.080, 27.915], ["M9", 344.080, 29.915], ["M9", 344.080, 31.915], ["M9", 344.080, 33.915], ["M9", 344.080, 35.915], ["M9", 344.080, 37.915], ["M9", 344.080, 39.915], ["M9", 404.080, 25.915], ["M9", 404.080, 27.915], ["M9", 404.080, 29.915], ["M9", 404.080, 31.915], ["M9", 404.080, 33.915], ["M9", 404.080, 35.915], ["M9", 404.080, 37.915], ["M9", 404.080, 39.915], ["M9", 398.080, 25.915], ["M9", 398.080, 27.915], ["M9", 398.080, 29.915], ["M9", 398.080, 31.915], ["M9", 398.080, 33.915], ["M9", 398.080, 35.915], ["M9", 398.080, 37.915], ["M9", 398.080, 39.915], ["M9", 26.080, 75.915], ["M9", 26.080, 77.915], ["M9", 26.080, 79.915], ["M9", 26.080, 81.915], ["M9", 26.080, 83.915], ["M9", 26.080, 85.915], ["M9", 26.080, 87.915], ["M9", 26.080, 89.915], ["M9", 20.080, 75.915], ["M9", 20.080, 77.915], ["M9", 20.080, 79.915], ["M9", 20.080, 81.915], ["M9", 20.080, 83.915], ["M9", 20.080, 85.915], ["M9", 20.080, 87.915], ["M9", 20.080, 89.915], ["M9", 80.080, 75.915], ["M9", 80.080, 77.915], ["M9", 80.080, 79.915], ["M9", 80.080, 81.915], ["M9", 80.080, 83.915], ["M9", 80.080, 85.915], ["M9", 80.080, 87.915], ["M9", 80.080, 89.915], ["M9", 74.080, 75.915], ["M9", 74.080, 77.915], ["M9", 74.080, 79.915], ["M9", 74.080, 81.915], ["M9", 74.080, 83.915], ["M9", 74.080, 85.915], ["M9", 74.080, 87.915], ["M9", 74.080, 89.915], ["M9", 68.080, 75.915], ["M9", 68.080, 77.915], ["M9", 68.080, 79.915], ["M9", 68.080, 81.915], ["M9", 68.080, 83.915], ["M9", 68.080, 85.915], ["M9", 68.080, 87.915], ["M9", 68.080, 89.915], ["M9", 128.080, 75.915], ["M9", 128.080, 77.915], ["M9", 128.080, 79.915], ["M9", 128.080, 81.915], ["M9", 128.080, 83.915], ["M9", 128.080, 85.915], ["M9", 128.080, 87.915], ["M9", 122.080, 75.915], ["M9", 122.080, 77.915], ["M9", 122.080, 79.915], ["M9", 122.080, 81.915], ["M9", 122.080, 83.915], ["M9", 122.080, 85.915], ["M9", 122.080, 87.915], ["M9", 122.080, 89.915], ["M9", 176.080, 75.915], ["M9", 176.080, 77.915], ["M9", 176.080, 79.915], ["M9", 176.080, 81.915], ["M9", 176.080, 83.915], ["M9", 176.080, 85.915], ["M9", 176.080, 87.915], ["M9", 176.080, 89.915], ["M9", 170.080, 75.915], ["M9", 170.080, 77.915], ["M9", 170.080, 79.915], ["M9", 170.080, 81.915], ["M9", 170.080, 83.915], ["M9", 170.080, 85.915], ["M9", 170.080, 87.915], ["M9", 170.080, 89.915], ["M9", 230.080, 75.915], ["M9", 230.080, 77.915], ["M9", 230.080, 79.915], ["M9", 230.080, 81.915], ["M9", 230.080, 83.915], ["M9", 230.080, 85.915], ["M9", 230.080, 87.915], ["M9", 230.080, 89.915], ["M9", 224.080, 75.915], ["M9", 224.080, 77.915], ["M9", 224.080, 79.915], ["M9", 224.080, 81.915], ["M9", 224.080, 83.915], ["M9", 224.080, 85.915], ["M9", 224.080, 87.915], ["M9", 224.080, 89.915], ["M9", 218.080, 75.915], ["M9", 218.080, 77.915], ["M9", 218.080, 79.915], ["M9", 218.080, 81.915], ["M9", 218.080, 83.915], ["M9", 218.080, 85.915], ["M9", 218.080, 87.915], ["M9", 218.080, 89.915], ["M9", 278.080, 75.915], ["M9", 278.080, 77.915], ["M9", 278.080, 79.915], ["M9", 278.080, 81.915], ["M9", 278.080, 83.915], ["M9", 278.080, 85.915], ["M9", 278.080, 87.915], ["M9", 278.080, 89.915], ["M9", 272.080, 75.915], ["M9", 272.080, 77.915], ["M9", 272.080, 79.915], ["M9", 272.080, 81.915], ["M9", 272.080, 83.915], ["M9", 272.080, 85.915], ["M9", 272.080, 87.915], ["M9", 272.080, 89.915], ["M9", 326.080, 75.915], ["M9", 326.080, 77.915], ["M9", 326.080, 79.915], ["M9", 326.080, 81.915], ["M9", 326.080, 83.915], ["M9", 326.080, 85.915], ["M9", 326.080, 87.915], ["M9", 326.080, 89.915], ["M9", 320.080, 75.915], ["M9", 320.080, 77.915], ["M9", 320.080, 79.915], ["M9", 320.080, 81.915], ["M9", 320.080, 83.915], ["M9", 320.080, 85.915], ["M9", 320.080, 87.915], ["M9", 320.080, 89.915], ["M9", 380.080, 75.915], ["M9", 380.080, 77.915], ["M9", 380.080, 79.915], ["M9", 380.080, 81.915], ["M9", 380.080, 83.915], ["M9", 380.080, 85.915], ["M9", 380.080, 87.915], ["M9", 380.080, 89.915], ["M9", 374.080, 75.915], ["M9", 374.080, 77.915], ["M9", 374.080, 79.915], ["M9", 374.080, 81.915], ["M9", 374.080, 83.915], ["M9", 374.080, 85.915], ["M9", 374.080, 87.915], ["M9", 374.080, 89.915], ["M9", 368.080, 75.915], ["M9", 368.080, 77.915], ["M9", 368.080, 79.915], ["M9", 368.080, 81.915], ["M9", 368.080, 83.915], ["M9", 368.080, 85.915], ["M9", 368.080, 87.915], ["M9", 368.080, 89.915], ["M9", 428.080, 75.915], ["M9", 428.080, 77.915], ["M9", 428.080, 79.915], ["M9", 428.080, 81.915], ["M9", 428.080, 83.915], ["M9", 428.080, 85.915], ["M9", 428.080, 87.915], ["M9", 428.080, 89.915], ["M9", 422.080, 75.915], ["M9", 422.080, 77.915], ["M9", 422.080, 79.915], ["M9", 422.080, 81.915], ["M9", 422.080, 83.915], ["M9", 422.080, 85.915], ["M9", 422.080, 87.915], ["M9", 422.080, 89.915]]
# Each partition draws its own sign-off power at the workload (40.5 mW on
# run 12's layout, its banks from their Liberty). The ir check of the top
# took 0 mW for the partitions without it.
macro_mw.transpose_partition = 40.5

# outline of the three-lane RTL, the column at 52% and the partitions at 46%
# (specification, section Outline: 455.92 x 115.83 um)
[[goal]]
figure = "die_area_um2"
max = 52810
