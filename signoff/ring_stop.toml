# Ring-stop partition sign-off
include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/synth/ring_stop.v"
def = "build/ring_stop/flow/results/asap7/ring_stop/base/6_final.def"
gds = "build/ring_stop/flow/results/asap7/ring_stop/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop_shift.sdc"]

# Port budgets, derived from the top's budgets and the floorplan in the
# partition's flow constraints

# Ring and feedthrough groups, west and east edges
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "feedthrough_in_*", "feedthrough_out_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Completion request out and its grant back in the same cycle
[[timing.port]]
name = ["completion_request_*", "completion_grant"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# Local group, band-facing edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register files, with the project's models because the kit's have other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the four chains after global placement"

# Power at the workload
[power]
mode = "func"
# Judge power and drop over the bench's full-rate window, the heaviest legal
# traffic: every agent injecting at the request port's rate while foreign
# requests fill every other slot
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

# Test mode has no use inside the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test mux; its test_mode pin keeps the partition's test controls the same as the top's, and the top's reset bypass already serves scan"

# Take out the table's handling of a search that meets the own response write;
# the register-file model then returns X for the row, and the directed
# response-slot searches of the conflicts run must fail
[[fault]]
patch = "tests/cases/faults/search_reads_written_row.patch"
fails = "bench:run/test=conflicts"

# Let the answer time-out register its choice twice, so that every freeing
# comes a cycle late; the composed time-out run must fail on the freeing
# cycles that the reference model predicts
[[fault]]
patch = "tests/cases/faults/freeing_one_cycle_late.patch"
fails = "bench:run/test=timeout_sequence"

# Let the answer time-out free the second-lowest lost number first; the
# composed time-out run must fail on the order and on the captured number
[[fault]]
patch = "tests/cases/faults/second_lowest_freed_first.patch"
fails = "bench:run/test=timeout_sequence"
