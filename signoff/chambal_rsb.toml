# Chambal-RSB top sign-off
include = "signoff/chambal_rsb.limits.toml"
design = "designs/chambal_rsb.json"

# The partition's sign-off views, whose clock pin the top's leaf loads as it
# loads the clock wire inside; the layout reads them from the tree on.
# An early run can point this at views of its placed database with -D
[vars]
ring_stop_views = "build/ring_stop/signoff_views"
# The routed top, which the flow's clock balance step points at its
# layout before fill with -D, for sign-off's extraction
top_def = "build/chambal_rsb/flow/results/asap7/chambal_rsb/base/6_final.def"

[files]
synth = "build/chambal_rsb/synth/chambal_rsb.v"
def = "$top_def"
gds = "build/chambal_rsb/flow/results/asap7/chambal_rsb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chambal_rsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chambal_rsb_shift.sdc"]

# Ring-stop partitions, hardened once and placed four times
[[macro]]
name = "ring_stop"
lef = "$ring_stop_views/ring_stop.lef"
gds = "build/ring_stop/flow/results/asap7/ring_stop/base/6_final.gds"
lib = { slow = "$ring_stop_views/ring_stop_slow.lib", typical = "$ring_stop_views/ring_stop_typical.lib", fast = "$ring_stop_views/ring_stop_fast.lib" }

# Register files, with the project's models because the kit's have other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Resets
# The test mode bypasses both reset synchronizers, so the raw resets reach
# the reset pipelines directly while the tester shifts.
[[crossing]]
scheme = "other"
from = ["ring_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each asserted at once and released through its own reset_sync"

# Each domain sees the other's reset through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.ring_reset_n*"]
reason = "the ring domain's reset, shown to the AHB-Lite slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_fabric_reset_sync.settled*"]
reason = "the fabric domain's reset, shown to the ring side of the register handshake"

# Register handshake, four phases
[[crossing]]
scheme = "synchroniser"
from = ["u_register_handshake_fabric.request*"]
reason = "register access request from the AHB-Lite slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_handshake_ring.acknowledge*"]
reason = "register access acknowledge from the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_address*", "u_ahb_slave.access_write*"]
reason = "address, direction and write data stay still from the request's rise until its acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_handshake_ring.response_data*", "u_register_handshake_ring.response_error*"]
reason = "read data and error change only at an access, which the ring side takes out of reset on a new request raised after the slave saw the previous acknowledge fall, so they stay still from the acknowledge's rise until the slave has seen it fall, also when a ring reset clears it first"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's three chains after global placement"

# Power at the workload, fed at the bumps
# The feed points lie on the M9 straps wholly under each bump pad, five
# points 3.2 um apart along each strap, as the top's bump script reports
# them (bumps.txt) for the 35 um bump array. They follow the outline and the
# mesh, and must be read again when either changes.
[power]
mode = "func"
# Judge power and drop over the bench's full-rate window, the heaviest legal
# traffic: every agent injecting at the request port's rate while foreign
# requests fill every other slot
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"
sources.VDD = [
    ["M9", 27.418, 21.520],
    ["M9", 27.418, 24.720],
    ["M9", 27.418, 27.920],
    ["M9", 27.418, 31.120],
    ["M9", 27.418, 34.320],
    ["M9", 21.586, 21.520],
    ["M9", 21.586, 24.720],
    ["M9", 21.586, 27.920],
    ["M9", 21.586, 31.120],
    ["M9", 21.586, 34.320],
    ["M9", 97.402, 21.520],
    ["M9", 97.402, 24.720],
    ["M9", 97.402, 27.920],
    ["M9", 97.402, 31.120],
    ["M9", 97.402, 34.320],
    ["M9", 91.570, 21.520],
    ["M9", 91.570, 24.720],
    ["M9", 91.570, 27.920],
    ["M9", 91.570, 31.120],
    ["M9", 91.570, 34.320],
    ["M9", 167.386, 21.520],
    ["M9", 167.386, 24.720],
    ["M9", 167.386, 27.920],
    ["M9", 167.386, 31.120],
    ["M9", 167.386, 34.320],
    ["M9", 161.554, 21.520],
    ["M9", 161.554, 24.720],
    ["M9", 161.554, 27.920],
    ["M9", 161.554, 31.120],
    ["M9", 161.554, 34.320],
    ["M9", 237.370, 21.520],
    ["M9", 237.370, 24.720],
    ["M9", 237.370, 27.920],
    ["M9", 237.370, 31.120],
    ["M9", 237.370, 34.320],
    ["M9", 231.538, 21.520],
    ["M9", 231.538, 24.720],
    ["M9", 231.538, 27.920],
    ["M9", 231.538, 31.120],
    ["M9", 231.538, 34.320],
    ["M9", 62.410, 56.520],
    ["M9", 62.410, 59.720],
    ["M9", 62.410, 62.920],
    ["M9", 62.410, 66.120],
    ["M9", 62.410, 69.320],
    ["M9", 56.578, 56.520],
    ["M9", 56.578, 59.720],
    ["M9", 56.578, 62.920],
    ["M9", 56.578, 66.120],
    ["M9", 56.578, 69.320],
    ["M9", 132.394, 56.520],
    ["M9", 132.394, 59.720],
    ["M9", 132.394, 62.920],
    ["M9", 132.394, 66.120],
    ["M9", 132.394, 69.320],
    ["M9", 126.562, 56.520],
    ["M9", 126.562, 59.720],
    ["M9", 126.562, 62.920],
    ["M9", 126.562, 66.120],
    ["M9", 126.562, 69.320],
    ["M9", 202.378, 56.520],
    ["M9", 202.378, 59.720],
    ["M9", 202.378, 62.920],
    ["M9", 202.378, 66.120],
    ["M9", 202.378, 69.320],
    ["M9", 196.546, 56.520],
    ["M9", 196.546, 59.720],
    ["M9", 196.546, 62.920],
    ["M9", 196.546, 66.120],
    ["M9", 196.546, 69.320],
    ["M9", 27.418, 91.520],
    ["M9", 27.418, 94.720],
    ["M9", 27.418, 97.920],
    ["M9", 27.418, 101.120],
    ["M9", 27.418, 104.320],
    ["M9", 21.586, 91.520],
    ["M9", 21.586, 94.720],
    ["M9", 21.586, 97.920],
    ["M9", 21.586, 101.120],
    ["M9", 21.586, 104.320],
    ["M9", 97.402, 91.520],
    ["M9", 97.402, 94.720],
    ["M9", 97.402, 97.920],
    ["M9", 97.402, 101.120],
    ["M9", 97.402, 104.320],
    ["M9", 91.570, 91.520],
    ["M9", 91.570, 94.720],
    ["M9", 91.570, 97.920],
    ["M9", 91.570, 101.120],
    ["M9", 91.570, 104.320],
    ["M9", 167.386, 91.520],
    ["M9", 167.386, 94.720],
    ["M9", 167.386, 97.920],
    ["M9", 167.386, 101.120],
    ["M9", 167.386, 104.320],
    ["M9", 161.554, 91.520],
    ["M9", 161.554, 94.720],
    ["M9", 161.554, 97.920],
    ["M9", 161.554, 101.120],
    ["M9", 161.554, 104.320],
    ["M9", 237.370, 91.520],
    ["M9", 237.370, 94.720],
    ["M9", 237.370, 97.920],
    ["M9", 237.370, 101.120],
    ["M9", 237.370, 104.320],
    ["M9", 231.538, 91.520],
    ["M9", 231.538, 94.720],
    ["M9", 231.538, 97.920],
    ["M9", 231.538, 101.120],
    ["M9", 231.538, 104.320],
    ["M9", 62.410, 126.520],
    ["M9", 62.410, 129.720],
    ["M9", 62.410, 132.920],
    ["M9", 62.410, 136.120],
    ["M9", 62.410, 139.320],
    ["M9", 56.578, 126.520],
    ["M9", 56.578, 129.720],
    ["M9", 56.578, 132.920],
    ["M9", 56.578, 136.120],
    ["M9", 56.578, 139.320],
    ["M9", 132.394, 126.520],
    ["M9", 132.394, 129.720],
    ["M9", 132.394, 132.920],
    ["M9", 132.394, 136.120],
    ["M9", 132.394, 139.320],
    ["M9", 126.562, 126.520],
    ["M9", 126.562, 129.720],
    ["M9", 126.562, 132.920],
    ["M9", 126.562, 136.120],
    ["M9", 126.562, 139.320],
    ["M9", 202.378, 126.520],
    ["M9", 202.378, 129.720],
    ["M9", 202.378, 132.920],
    ["M9", 202.378, 136.120],
    ["M9", 202.378, 139.320],
    ["M9", 196.546, 126.520],
    ["M9", 196.546, 129.720],
    ["M9", 196.546, 132.920],
    ["M9", 196.546, 136.120],
    ["M9", 196.546, 139.320]
]
sources.VSS = [
    ["M9", 59.494, 21.520],
    ["M9", 59.494, 24.720],
    ["M9", 59.494, 27.920],
    ["M9", 59.494, 31.120],
    ["M9", 59.494, 34.320],
    ["M9", 53.662, 21.520],
    ["M9", 53.662, 24.720],
    ["M9", 53.662, 27.920],
    ["M9", 53.662, 31.120],
    ["M9", 53.662, 34.320],
    ["M9", 129.478, 21.520],
    ["M9", 129.478, 24.720],
    ["M9", 129.478, 27.920],
    ["M9", 129.478, 31.120],
    ["M9", 129.478, 34.320],
    ["M9", 123.646, 21.520],
    ["M9", 123.646, 24.720],
    ["M9", 123.646, 27.920],
    ["M9", 123.646, 31.120],
    ["M9", 123.646, 34.320],
    ["M9", 199.462, 21.520],
    ["M9", 199.462, 24.720],
    ["M9", 199.462, 27.920],
    ["M9", 199.462, 31.120],
    ["M9", 199.462, 34.320],
    ["M9", 193.630, 21.520],
    ["M9", 193.630, 24.720],
    ["M9", 193.630, 27.920],
    ["M9", 193.630, 31.120],
    ["M9", 193.630, 34.320],
    ["M9", 24.502, 56.520],
    ["M9", 24.502, 59.720],
    ["M9", 24.502, 62.920],
    ["M9", 24.502, 66.120],
    ["M9", 24.502, 69.320],
    ["M9", 18.670, 56.520],
    ["M9", 18.670, 59.720],
    ["M9", 18.670, 62.920],
    ["M9", 18.670, 66.120],
    ["M9", 18.670, 69.320],
    ["M9", 94.486, 56.520],
    ["M9", 94.486, 59.720],
    ["M9", 94.486, 62.920],
    ["M9", 94.486, 66.120],
    ["M9", 94.486, 69.320],
    ["M9", 88.654, 56.520],
    ["M9", 88.654, 59.720],
    ["M9", 88.654, 62.920],
    ["M9", 88.654, 66.120],
    ["M9", 88.654, 69.320],
    ["M9", 164.470, 56.520],
    ["M9", 164.470, 59.720],
    ["M9", 164.470, 62.920],
    ["M9", 164.470, 66.120],
    ["M9", 164.470, 69.320],
    ["M9", 158.638, 56.520],
    ["M9", 158.638, 59.720],
    ["M9", 158.638, 62.920],
    ["M9", 158.638, 66.120],
    ["M9", 158.638, 69.320],
    ["M9", 234.454, 56.520],
    ["M9", 234.454, 59.720],
    ["M9", 234.454, 62.920],
    ["M9", 234.454, 66.120],
    ["M9", 234.454, 69.320],
    ["M9", 228.622, 56.520],
    ["M9", 228.622, 59.720],
    ["M9", 228.622, 62.920],
    ["M9", 228.622, 66.120],
    ["M9", 228.622, 69.320],
    ["M9", 59.494, 91.520],
    ["M9", 59.494, 94.720],
    ["M9", 59.494, 97.920],
    ["M9", 59.494, 101.120],
    ["M9", 59.494, 104.320],
    ["M9", 53.662, 91.520],
    ["M9", 53.662, 94.720],
    ["M9", 53.662, 97.920],
    ["M9", 53.662, 101.120],
    ["M9", 53.662, 104.320],
    ["M9", 129.478, 91.520],
    ["M9", 129.478, 94.720],
    ["M9", 129.478, 97.920],
    ["M9", 129.478, 101.120],
    ["M9", 129.478, 104.320],
    ["M9", 123.646, 91.520],
    ["M9", 123.646, 94.720],
    ["M9", 123.646, 97.920],
    ["M9", 123.646, 101.120],
    ["M9", 123.646, 104.320],
    ["M9", 199.462, 91.520],
    ["M9", 199.462, 94.720],
    ["M9", 199.462, 97.920],
    ["M9", 199.462, 101.120],
    ["M9", 199.462, 104.320],
    ["M9", 193.630, 91.520],
    ["M9", 193.630, 94.720],
    ["M9", 193.630, 97.920],
    ["M9", 193.630, 101.120],
    ["M9", 193.630, 104.320],
    ["M9", 24.502, 126.520],
    ["M9", 24.502, 129.720],
    ["M9", 24.502, 132.920],
    ["M9", 24.502, 136.120],
    ["M9", 24.502, 139.320],
    ["M9", 18.670, 126.520],
    ["M9", 18.670, 129.720],
    ["M9", 18.670, 132.920],
    ["M9", 18.670, 136.120],
    ["M9", 18.670, 139.320],
    ["M9", 94.486, 126.520],
    ["M9", 94.486, 129.720],
    ["M9", 94.486, 132.920],
    ["M9", 94.486, 136.120],
    ["M9", 94.486, 139.320],
    ["M9", 88.654, 126.520],
    ["M9", 88.654, 129.720],
    ["M9", 88.654, 132.920],
    ["M9", 88.654, 136.120],
    ["M9", 88.654, 139.320],
    ["M9", 164.470, 126.520],
    ["M9", 164.470, 129.720],
    ["M9", 164.470, 132.920],
    ["M9", 164.470, 136.120],
    ["M9", 164.470, 139.320],
    ["M9", 158.638, 126.520],
    ["M9", 158.638, 129.720],
    ["M9", 158.638, 132.920],
    ["M9", 158.638, 136.120],
    ["M9", 158.638, 139.320],
    ["M9", 234.454, 126.520],
    ["M9", 234.454, 129.720],
    ["M9", 234.454, 132.920],
    ["M9", 234.454, 136.120],
    ["M9", 234.454, 139.320],
    ["M9", 228.622, 126.520],
    ["M9", 228.622, 129.720],
    ["M9", 228.622, 132.920],
    ["M9", 228.622, 136.120],
    ["M9", 228.622, 139.320]
]

# AHB-Lite bits that no register uses
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register is wider than 16 bits, and the interface reads bits [31:16] of every register as zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are supported, so the byte offset is unused; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; no register field lies above bit 11"
