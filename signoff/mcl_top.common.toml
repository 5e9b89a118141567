patience = 4                        # 94,000 cells and eight slices: every tool gets four times its time-out

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "mcl_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched through the slices after global placement, which rewires the slices' scan inputs"

[power]
mode = "func"

# Clock and reset drivers, and the port budgets of the shift mode, which the locked entries give for func only
[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports: the tester gets 40% of the shifting clock's period, chain 7 on reg_clk
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings of the register port, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_abort", "u_reg_core.core_ack", "u_reg_port.port_echo", "u_reg_port.port_request"]
reason = "four-phase handshake levels between reg_clk and clk, each through a two-flop mcl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_address", "u_reg_port.port_write_data"]
to = ["u_reg_core.command_write", "u_reg_core.command_address", "u_reg_core.command_data"]
reason = "the register side holds the command while its request is high; the core captures it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the core holds the read data while its acknowledge is high; the register side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.second_stage"]
reason = "core reset synchronizer, asserted asynchronously and released on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.first_stage", "u_reg_reset.u_sync.second_stage"]
reason = "register port reset synchronizer, asserted asynchronously and released on reg_clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.reset_seen_n", "u_reg_reset.port_reset_n"]
reason = "the register after each reset synchronizer takes the reset's assertion through the synchronizer's clear, at any time, by design; its release comes from the second stage on the clock, and it starts the synchronous reset (stretched to 16 cycles in the core)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_port.state", "u_reg_port.reg_ack", "u_reg_port.reg_rdata", "u_reg_port.port_request", "u_reg_port.port_echo", "u_reg_port.aborted", "u_reg_port.clear_pending", "u_reg_port.port_write", "u_reg_port.port_address", "u_reg_port.port_write_data"]
reason = "the register port's registers take reg_rst_n's assertion at any time, by design, so that the port is already in reset at the first reg_clk edge after the fall; the constraints bound the path to 0.5 ns, and the release waits for the synchronous reset from the synchronizer"

# Coverage: state codes that no input reaches
[[coverage.exclude]]
module = "mcl_reg_core"
text = ["default: begin"]
reason = "state resets to CORE_IDLE and is only ever assigned one of the six named codes of core_state_t, so no input reaches codes 6 and 7"

[[coverage.exclude]]
module = "mcl_slice_table"
text = ["default: begin"]
reason = "state resets to TABLE_IDLE and is only ever assigned one of the seven named codes of table_state_t, so no input reaches code 7 (the text also names the default arms of the operation and array cases, a clear and array 3, which the bench reaches)"

[[coverage.exclude]]
module = "mcl_slice_walker"
text = ["default: begin"]
reason = "walk_state resets to WALK_IDLE and is only ever assigned one of the three named codes of walk_state_t, so no input reaches code 3"
