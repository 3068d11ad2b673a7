include = ["signoff/bonobo_idx.limits.toml", "signoff/bonobo_idx.sources.toml"]
name = "bonobo_idx-eco1"
design = "eco/design.json"

# revision 2 is the release 1.0 layout changed by flow/eco1.tcl, and synth is the patched RTL synthesized
# again, for the equivalence check
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[frozen]
start = "build/bonobo_idx/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# targets of the change, derived in runs/eco1.rst before the run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "nets_rerouted"
max = 65

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# the tester strobes the functional ports in shift with the scan ports' budget
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "apb_*", "tap_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the scan ports carry test data only in shift, so in the other modes they take a quarter of a core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist", "scan_capture"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# macros

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps in scan flops and stitches the chains from scan_in to scan_out after synthesis, and scan_en low keeps every flop on its functional input"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain passes from one clock domain to the next through a DLLx1 lockup latch clocked by the launching domain"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "token indices are 13 bits wide and zero-extended into each 16-bit field of an index beat"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own domain and is then distributed as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["bist", "scan_capture", "scan_shift"]
reason = "the synchronizers are as in func, and in scan mode their outputs are held inactive after the second stage so that capture tests the logic"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller, its instruction register and the BIST request flop asynchronously, so a reset with TCK stopped takes effect; these flops are test control, and TRST is released with TCK stopped or TMS high, which holds Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_crossing.request", "*u_config_crossing.acknowledge"]
reason = "the configuration handshake, whose request and acknowledge each toggle once a transfer and are held until seen"

[[crossing]]
scheme = "qualified"
from = ["*u_config_crossing.holding"]
reason = "k and LENGTH are held in the APB domain from the request until the acknowledge, and the core loads them when the synchronized request changes"

[[crossing]]
scheme = "synchroniser"
from = ["*cfg_valid", "*core_idle", "*bist_active", "*snapshot_request", "*window_answer"]
reason = "status flags from the core, each a register held for many APB cycles"

[[crossing]]
scheme = "synchroniser"
from = ["*snapshot_acknowledge", "*fetch_request"]
reason = "the APB side's answer to a count snapshot and its score window request, each held until the core side has seen it"

[[crossing]]
scheme = "qualified"
from = ["*snapshot_requests", "*snapshot_surplus", "*snapshot_scale", "*snapshot_weight", "*snapshot_frame", "*snapshot_early", "*snapshot_length", "*snapshot_length_early"]
reason = "event counts are held in the core from the snapshot request until the acknowledge, and the APB side adds them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["*fetch_token"]
reason = "the score window's token is held in the APB domain while the request stands, and the core loads it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["*window_result"]
reason = "the fetched score key is held in the core while the answer stands, and the APB side loads it when the synchronized answer rises"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tap*request", "*bist_ack", "*bist_results_valid"]
reason = "the BIST request is a level held by the TAP until it sees the synchronized acknowledge, and the acknowledge and the results flag are levels held by the engine"

[[crossing]]
scheme = "qualified"
from = ["*bist_done_flags", "*bist_fail_flags", "*bist_fail_addr"]
reason = "the results stay fixed from the end of a run until the next start, and the TAP and APB sides take them only while the synchronized acknowledge or results flag is high"

[power]
workload = "test=workload"

# the bump points of power.sources, written from the layout by signoff/bump_sources.tcl
[[rebuilt]]
committed = "signoff/bonobo_idx.sources.toml"
built = "build/bonobo_idx/sources.toml"

# faults

# STATUS.flag_any held at 0 in the patched copy, which the bench of revision 2 must catch
[[fault]]
patch = "tests/faults/flag_any_stuck.patch"
fails = "bench"
