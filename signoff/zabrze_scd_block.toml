# Zabrze-SCD block settings shared by the sign-off configurations

# A flat run of 60,000 cells and seven macros needs longer tool time-outs
patience = 4

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = "constraints/zabrze_scd_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/zabrze_scd_shift.sdc"

# Fabric reset, released on an hclk edge and timed for recovery and removal
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 10.0]

# Scan ports in functional operation, held quiet by the tester
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Bin stream while shifting, held by the tester
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave and interrupt while shifting, held by the tester
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Handshake and status synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.ack", "u_ahb.core_ready", "u_ahb.done_count"]
reason = "four-phase request and acknowledge, the core ready level and the two-bit Gray done count, each bit through its own scd_sync"

# Core reset flag seen by the fabric
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ahb.core_reset_flag"]
modes = ["func"]
reason = "rst_n sets the sticky core reset flag at once. The flag is read only through u_sync_core_reset and its own hold path, so a release near an hclk edge can at worst leave it set one cycle longer"

# Core reset in functional operation
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches the core registers only through u_reset_sync, which releases them on clk, and the fabric only through the sticky core reset flag listed above"

# Fabric reset level into the core
[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_alive"]
reason = "the fabric-alive level follows hresetn and reaches the core through u_sync_fabric_alive"

# Request word held for the core
[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_kind", "u_ahb.request_arg"]
reason = "held in the fabric from before the request rises until the acknowledge returns, and the core captures it only once u_sync_request shows the request"

# Response word held for the fabric
[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data", "u_ahb.response_error"]
reason = "held in the core while the acknowledge is high, and the fabric takes it only once u_sync_ack shows the acknowledge"

# Core reset bypass while shifting
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to every core register so that shifting never resets one, and the tester changes rst_n only while the clocks are stopped"

# Scan added by the physical flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are put in by the placement flow after synthesis, so the functional netlist is compared with scan_en low"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ like SEQ and BUSY like IDLE, so htrans[1] alone decides whether a transfer is taken"

# Activity for power from the steady blocks of the workload
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where scan chain 0 passes from hclk to clk registers holds the last hclk bit for half a cycle, so shift hold is met across the two clocks"
