include = "signoff/dmap_channel.limits.toml"
design = "designs/dmap_channel.json"

# the build root, which -D build=FOLDER points at another full build
[vars]
build = "build"

[files]
synth = "$build/dmap_channel/synth.v"
odb = "$build/dmap_channel/final.odb"
gds = "$build/dmap_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_channel.shift.sdc"]

# port budgets, outside share of the period
[[timing.port]]
name = ["rx_*", "tx_*", "cfg_*", "sts_*", "evt_*"]
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the bench runs the partition inside the top, whose event memories it needs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# activity for power: the workload run between its warm-up and its end
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# crossings, as in the specification's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_generator.g_wptr_sync[*].u_sync.stage1"]
reason = "store write pointers, Gray coded, odu to sys"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_generator.g_fail_sync[*].u_sync.stage1", "u_status.g_alarm_sync[*].u_sync.stage1"]
reason = "AU-4 failure and alarm levels, odu to sys, one synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_status.g_write_gray_sync[*].u_sync.stage1", "u_status.g_read_gray_sync[*].u_sync.stage1"]
reason = "event queue pointers, Gray coded, in both directions"

[[crossing]]
scheme = "qualified"
from = ["u_status.fifo_event"]
to = ["evt_index", "evt_amount"]
reason = "event queue words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_status.u_request_sync.stage1", "u_status.u_acknowledge_sync.stage1"]
reason = "configuration request and acknowledge levels, sys to odu and back"

[[crossing]]
scheme = "qualified"
from = ["u_status.enable_source", "u_status.bmp_source", "u_status.concat_4c_source", "u_status.concat_16c_source"]
to = ["odu_cfg_*"]
reason = "configuration bus, held by its own unreset copy from the rising request until the acknowledge has fallen again"

[[crossing]]
scheme = "reset"
from = ["odu_rst_n", "sys_rst_n"]
modes = ["func"]
reason = "each reset port is released through a two-stage reset synchronizer in every domain that it resets, and reaches the other domain only as a level through a synchronizer"

[[crossing]]
scheme = "other"
from = ["odu_rst_n", "sys_rst_n"]
modes = ["shift"]
reason = "test_mode hands every reset pin to its port, which the tester holds released while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops after the floorplan and stitches the chains by placement"
