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
reason = "asynchronous reset inputs, each released through its own two-flop synchronizer; the test modes hold both resets inactive"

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
# on the die's height. Only straps inside the 451.60 um die are fed, so the
# pad at x = 450 um feeds one VSS strap.
[power]
sources.VDD = [["M9", 26.680, 32.915], ["M9", 69.880, 32.915], ["M9", 80.680, 32.915], ["M9", 123.880, 32.915], ["M9", 167.080, 32.915], ["M9", 177.880, 32.915], ["M9", 221.080, 32.915], ["M9", 231.880, 32.915], ["M9", 275.080, 32.915], ["M9", 318.280, 32.915], ["M9", 329.080, 32.915], ["M9", 372.280, 32.915], ["M9", 426.280, 32.915], ["M9", 48.280, 82.915], ["M9", 102.280, 82.915], ["M9", 145.480, 82.915], ["M9", 156.280, 82.915], ["M9", 199.480, 82.915], ["M9", 242.680, 82.915], ["M9", 253.480, 82.915], ["M9", 296.680, 82.915], ["M9", 307.480, 82.915], ["M9", 350.680, 82.915], ["M9", 393.880, 82.915], ["M9", 404.680, 82.915], ["M9", 447.880, 82.915]]
sources.VSS = [["M9", 46.280, 32.915], ["M9", 57.080, 32.915], ["M9", 100.280, 32.915], ["M9", 143.480, 32.915], ["M9", 154.280, 32.915], ["M9", 197.480, 32.915], ["M9", 251.480, 32.915], ["M9", 294.680, 32.915], ["M9", 305.480, 32.915], ["M9", 348.680, 32.915], ["M9", 402.680, 32.915], ["M9", 445.880, 32.915], ["M9", 24.680, 82.915], ["M9", 67.880, 82.915], ["M9", 78.680, 82.915], ["M9", 121.880, 82.915], ["M9", 132.680, 82.915], ["M9", 175.880, 82.915], ["M9", 219.080, 82.915], ["M9", 229.880, 82.915], ["M9", 273.080, 82.915], ["M9", 327.080, 82.915], ["M9", 370.280, 82.915], ["M9", 381.080, 82.915], ["M9", 424.280, 82.915]]

# outline of the three-lane RTL, the column at 52% and the partitions at 46%
# (specification, section Outline: 451.60 x 115.83 um)
[[goal]]
figure = "die_area_um2"
max = 52310
