# Pinner-OHT sign-off settings shared by both grades and both designs

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Design rules that the constraints set
[timing]
max_slew_ns = 0.32
max_fanout = 64

# Drive and load at every port; budgets for ports the locked limits leave open
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# AHB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a whole word, so the byte address and transfer size are not decoded, and NONSEQ and SEQ are taken alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_enable.acknowledge", "u_ahb.u_enable.request", "u_ahb.u_flush.acknowledge", "u_ahb.u_flush.request", "u_ahb.u_snapshot.acknowledge", "u_ahb.u_snapshot.request", "u_engine.enable_q", "u_engine.u_sweep.active"]
reason = "handshake request and acknowledge lines and the status levels, each one flop into a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst"]
reason = "the core reset state, shown in the fabric status register through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_flush.request_data"]
to = ["u_ahb.u_flush.captured_data"]
reason = "the seed is held while the flush request is up and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_enable.request_data"]
to = ["u_ahb.u_enable.captured_data"]
reason = "the enable value is held while the enable request is up and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_snapshot.reply_data"]
to = ["u_ahb.ahb_hrdata", "u_ahb.counters"]
reason = "the counter copy is held while the acknowledge is up and taken by the fabric only after the synchronized acknowledge"
