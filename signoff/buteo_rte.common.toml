patience = 3

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The functional ports are held by the tester during shift and take the
# budget of the scan ports there.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "nak_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The scan ports carry nothing in func and capture, where scan_en is 0. They
# take the budgets of their neighbours on the core clock there.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.355]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_ptr_gray", "u_beat_fifo.read_ptr_gray"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, each into a two-flop synchronizer of the other side; bounded to half a core cycle (354 ps), which leaves the other half for the clock skews, so the bits spread by less than one core cycle and each sample sees at most one change"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.state", "u_beat_fifo.state"]
reason = "FIFO reset handshake: the link side's flush request, a level held until acknowledged, and the core side's state (acknowledge and core wait), which steps in a Gray code; the state is bounded like the pointers (354 ps), so the link side samples only states that the core side has held"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle", "u_ring_node.ring_reset", "u_csr.ack_toggle"]
reason = "register access handshake: the ring side's request toggle and reset flag into one two-flop synchronizer of the core side, and the core side's acknowledge toggle into one of the ring side; the ring side changes its toggle and its flag at least one ring cycle (4 ns) apart and the pair is bounded to one core cycle (709 ps), so the core side samples only states that the ring side has held"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_data", "u_csr.resp_done", "u_csr.resp_data"]
reason = "request and response fields, changed only together with their own side's toggle and held until the next access (a reset changes the response fields only where it changes the acknowledge, and the ring side takes them only in an open access), taken through clock gates that the synchronized toggle enables"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "with test_mode at 1 each reset pin drives its domain around the synchronizer; the tester changes it only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs held by each mode's case analysis; into the clock controllers scan_en passes two-flop synchronizers, which the controller simulation covers"

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts where a chain passes from one clock domain to the next; they hold the bit for half a cycle in shift and are deselected by scan_en in the other modes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low until then"

# POWER

[power]
workload = "test=workload"
