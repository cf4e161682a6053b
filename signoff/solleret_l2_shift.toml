# Solleret-L2 top level on the shift workload, for the checks power and ir. Included files can't
# override a key, so this repeats the functional configuration signoff/solleret_l2.toml apart from
# its [power] table and the bank's report: keep the two in step.
include = ["signoff/solleret_l2.limits.toml", "flow/solleret_l2/bumps.toml"]
design = "design.json"

# The bank's views as the flow writes them; an early run may point this at a view of a placed bank.
[vars]
bank_views = "build/l2_bank/views"

[files]
synth = "build/solleret_l2/synth.v"
def = "build/solleret_l2/final.def"
gds = "build/solleret_l2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/solleret_l2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solleret_l2/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/solleret_l2/capture.sdc"]

# In functional mode no tester drives the scan pins, and the specification gives them no budget.
# They take the network interface's, since the scan flops' SI arcs and the last flops of the chains stay timed.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_phase"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# The hardened bank partition, placed eight times.
[[macro]]
name = "l2_bank"
lef = "$bank_views/l2_bank.lef"
gds = "build/l2_bank/final.gds"
report = "build/signoff/l2_bank_shift/report.json"   # each bank counts with its shift run's power
lib = { slow = "$bank_views/l2_bank_ss.lib", typical = "$bank_views/l2_bank_tt.lib", fast = "$bank_views/l2_bank_ff.lib" }

# The bank's macros, with our own behavioural models.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Crossings and asynchronous inputs, from 'Solleret-L2 requirements' and the specification's resets and APB commands.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous, active low, and each meets only two-flop synchronizers and the ready outputs of its own ports"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the resets still pass the same two-flop synchronizers, now clocked by the test clock; no flop bypasses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_request*"]
reason = "the APB command request, a level of a four-phase handshake into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cmd_ack*", "u_ctrl.flush_active*"]
reason = "the command acknowledge and the flush status, levels from the core clock into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.core_reset_hold_n*"]
reason = "the core reset as the APB side sees it, a level that the core holds low from its synchronized reset until the APB side's copy has come back"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.u_core_to_apb_sync.sync_out*"]
reason = "the APB side's copy of the core reset level, shown back to the core clock, which releases the level and takes commands again once it has seen it"

# The stitching orders the top's flops by place, so a chain may end on an APB register, whose
# output then reaches a scan_out pin. Only a tester reads scan_out, in shift, after sclk0
# (integration notes, Scan chains and phases); in functional mode the pin carries no data. The
# first entry that matches takes a crossing, so this one stands ahead of the qualified entries,
# whose registers can end a chain too.
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan_out is read only by a tester in shift; in functional mode it carries no data, whichever domain ends a chain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_kind*", "u_apb.cmd_bank*", "u_apb.cmd_flush*", "u_apb.cmd_inject*"]
reason = "the command's fields stay steady while its request is high; the core acts on them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cmd_read_data*"]
reason = "the counter value read for the APB has no reset and loads only when the core starts a count read, which needs the request to fall first; so it stays steady from the acknowledge's rise until the APB side, which takes it once the synchronized acknowledge reads 1, has dropped the request, even when a core reset drops the acknowledge in between"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set for a whole test session and leaves it only with both resets asserted"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "shift"]
reason = "scan_en is held low in functional mode and high through a shift burst; capture times it as a port"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in functional mode no tester drives scan_in, and scan_en at 0 leaves every SI pin that it reaches unselected; the functional constraints time its hold and no setup"

# Inputs that the interface defines and the design reads nowhere.
[[allow]]
what = "unread_input"
names = ["cu0_req_addr[0]", "cu0_req_addr[1]", "cu0_req_addr[2]", "cu1_req_addr[0]", "cu1_req_addr[1]", "cu1_req_addr[2]",
         "cu2_req_addr[0]", "cu2_req_addr[1]", "cu2_req_addr[2]", "cu3_req_addr[0]", "cu3_req_addr[1]", "cu3_req_addr[2]",
         "cu4_req_addr[0]", "cu4_req_addr[1]", "cu4_req_addr[2]", "cu5_req_addr[0]", "cu5_req_addr[1]", "cu5_req_addr[2]",
         "cu6_req_addr[0]", "cu6_req_addr[1]", "cu6_req_addr[2]", "cu7_req_addr[0]", "cu7_req_addr[1]", "cu7_req_addr[2]"]
reason = "byte address bits [2:0] are ignored, since the mask names the bytes ('Solleret-L2 interface', compute ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than bits 7:0 (INJECT_BANKS); CTRL reads bits 1:0 and ignores the rest ('Solleret-L2 interface', APB)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register file starts a transfer in its setup cycle on psel, and raises pready in the access cycle that follows; penable adds nothing to that"

# Scan is stitched after placement. The stitching also wires each partition's four scan_in pins,
# which the synthesized netlist ties to 0, to the ends of the top's chain pieces; with scan_en at 0
# the bank reads them nowhere (its own equivalence check, with its scan ports inserted, holds that).
[[inserted]]
hold = { scan_en = 0, "l2_bank/scan_in[0]" = 0, "l2_bank/scan_in[1]" = 0, "l2_bank/scan_in[2]" = 0, "l2_bank/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, partition scan inputs included"

# Shift peak power: the bench's shift run, with every functional clock gate open (scan_en is their
# test enable), over the first shift burst, which the run prints: forty test-clock cycles, ten
# pulses of each phase, and none of the capture pulses after it. The run's core clock takes the
# shift mode's 10 ns; it is stopped through the burst. The macros are idle in shift; they take a
# tenth of their full-rate estimates, as 'Solleret-L2 requirements' gives.
[power]
mode = "shift"
workload = "+test=shift +period_ns=10"
from_ns = "shift_burst_start_ns"
to_ns = "shift_burst_end_ns"
