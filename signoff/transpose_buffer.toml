# Sign-off of the transpose buffer top level
include = "signoff/transpose_buffer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/transpose_buffer/1_synth.v"
odb = "build/transpose_buffer/6_final.odb"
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
from = ["u_ahb.u_*.u_sender.request", "u_ahb.u_*.u_receiver.acknowledge", "u_core_reset.u_second"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the core reset seen from the fabric domain, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_*.u_sender.held_data*"]
reason = "data held by the sender from request to acknowledge and captured once the synchronized request is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"
