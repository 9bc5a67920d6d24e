include = ["signoff/dmap_top.limits.toml"]
design = "designs/dmap_top_eco.json"

# Release 1.4: release 1.3's top with LOP_LATCH and ALARM_ENABLE, from the
# patched RTL (scripts/eco.mk), laid out in full with the top's scripts.

# the build root, which -D build=FOLDER points at another full build
[vars]
build = "build"

[files]
synth = "$build/dmap_top_eco/synth.v"
odb = "$build/dmap_top_eco/final.odb"
gds = "$build/dmap_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_top.shift.sdc"]

# The specification's budgets bind in func. The same shares stand against the
# tester clock in shift, and the scan ports keep theirs in func.
[[timing.port]]
name = ["xc_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["odu_*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "dmap_channel"
lef = "$build/dmap_channel/views/dmap_channel.lef"
gds = "$build/dmap_channel/final.gds"
lib = { slow = "$build/dmap_channel/views/dmap_channel_slow.lib", typical = "$build/dmap_channel/views/dmap_channel_typ.lib", fast = "$build/dmap_channel/views/dmap_channel_fast.lib" }

# activity for power: the workload run between its warm-up and its end
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# crossings, as in the specification's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_regs.g_status_sync[*].u_sync.stage1"]
reason = "alarm levels from the partitions' status registers, sys to ahb, one synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_regs.g_config[*].u_request_sync.stage1", "u_regs.g_config[*].u_acknowledge_sync.stage1"]
reason = "configuration request and acknowledge toggles, ahb to sys and back"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_config[*].hold"]
reason = "configuration words, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_event_counters.u_request_sync.stage1", "u_regs.u_ack_sync.stage1", "u_regs.u_done_sync.stage1", "u_regs.u_overflow_sync.stage1"]
reason = "counter request and acknowledge, snapshot done and overflow toggles"

[[crossing]]
scheme = "qualified"
from = ["count_index", "count_snapshot"]
reason = "counter index and snapshot flag, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["count_data"]
reason = "counter value, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["sys_rst_n", "odu_rst_n"]
to = ["u_regs.u_sys_reset_sync.stage1", "u_regs.u_odu_reset_sync.stage1"]
reason = "reset port levels read by the ahb side as status"

[[crossing]]
scheme = "other"
from = ["sys_rst_n", "odu_rst_n"]
to = ["u_channel*.sys_rst_n", "u_channel*.odu_rst_n"]
reason = "each partition takes the raw reset ports and releases them through its own reset synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "odu_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "each reset port is released through a two-stage reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["sys_rst_n", "odu_rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "test_mode hands every reset pin to its port, which the tester holds released while the chains shift"

# AHB-Lite inputs that no register takes
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells an active transfer by htrans[1] alone, and bits 20 to 23, 30 and 31 are unused in every register of the register map, so no logic reads them; LOP_LATCH takes bits 9 to 11 and 15 from release 1.4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops after the floorplan and stitches the chains by placement"
