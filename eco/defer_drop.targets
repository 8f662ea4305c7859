# Functions that ECO 1 taps in route-16's netlist, written over its register
# states and ports (scripts/eco_map.py). Register names follow synthesis.

# Scenarios, each in its own share of the random patterns: a read of STATUS
# that the register file acknowledges, a write of 1 to COUNTER_CLEAR being
# served, and a bank pair full to its 256 slots with no restore, one for each
# port.
slave = r"u_control\.u_axi_slave\."
running = {r"u_core_reset_sync\.stage2\$.*": 1, "core_rst_n": 1, r"u_axi_reset_sync\.stage2\$.*": 1, "axi_rst_n": 1}
status_read = dict(running)
status_read.update({slave + r"request\$.*": 1, slave + r"request_write\$.*": 0, r"u_control\.u_regs\.acknowledge\$.*": 1,
                    r"u_control\.u_regs\.response_error\$.*": 0})
status_read.update({slave + rf"read_address\[{bit}\]\$.*": int(bit == 1) for bit in range(10)})
clear_write = dict(running)
clear_write.update({slave + r"request\$.*": 1, slave + r"request_write\$.*": 1, r"u_control\.u_regs\.acknowledge\$.*": 0,
                    r"u_control\.u_regs\.settle\[1\]\$.*": 1, slave + r"write_strobe\$.*": 1, slave + r"write_data\[0\]\$.*": 1})
clear_write.update({slave + rf"write_address\[{bit}\]\$.*": int(bit == 3) for bit in range(10)})
counter_read = dict(status_read)
counter_read.update({slave + rf"read_address\[{bit}\]\$.*": int(bit == 2) for bit in range(2, 10)})
del counter_read[slave + r"read_address\[0\]\$.*"], counter_read[slave + r"read_address\[1\]\$.*"]
scenarios = [status_read, clear_write, counter_read]
for port_index in range(4):
    pair = rf"g_slice\[{port_index}\]\.u_slice\."
    full = dict(running)
    full.update({pair + rf"u_bank_pair\.head\[{bit}\]\$.*": 0 for bit in range(9)})
    full.update({pair + rf"u_bank_pair\.tail\[{bit}\]\$.*": int(bit == 8) for bit in range(9)})
    full.update({pair + rf"restore_apply\[{c}\]\$.*": 0 for c in range(2)})
    scenarios.append(full)

# targets
def r(name):
    return reg(name + r"\$.*")

# resets as the core domain sees them in func mode (test_mode 0 and 1 both)
core_rst_n_sync = r(r"u_core_reset_sync\.stage2") & (port("core_rst_n") | n(port("test_mode")))
axi_rst_n_sync = r(r"u_axi_reset_sync\.stage2") & (port("axi_rst_n") | n(port("test_mode")))
mbist_active = r(r"u_control\.u_mbist\.busy")
block_reset = n(core_rst_n_sync) | mbist_active

# register file request, from the AXI slave
request = r(r"u_control\.u_axi_slave\.request")
request_write = r(r"u_control\.u_axi_slave\.request_write")
acknowledge = r(r"u_control\.u_regs\.acknowledge")
write_address = [r(rf"u_control\.u_axi_slave\.write_address\[{bit}\]") for bit in range(10)]
read_address = [r(rf"u_control\.u_axi_slave\.read_address\[{bit}\]") for bit in range(10)]
write_address_held = r(r"u_control\.u_axi_slave\.write_address_held")
write_data_held = r(r"u_control\.u_axi_slave\.write_data_held")
read_address_held = r(r"u_control\.u_axi_slave\.read_address_held")
write_response_valid = r(r"u_control\.u_axi_slave\.write_response_valid")
read_response_valid = r(r"u_control\.u_axi_slave\.read_response_valid")
prefer_read = r(r"u_control\.u_axi_slave\.prefer_read")
write_waiting = write_address_held & write_data_held & n(write_response_valid)
read_waiting = read_address_held & n(read_response_valid)
pick_write = write_waiting & n(read_waiting & prefer_read)
select_write = (request & request_write) | (n(request) & pick_write)
address = [(select_write & w) | (n(select_write) & a) for w, a in zip(write_address, read_address)]
settle = r(r"u_control\.u_regs\.settle\[1\]")
write_strobe = r(r"u_control\.u_axi_slave\.write_strobe")
write_data0 = r(r"u_control\.u_axi_slave\.write_data\[0\]")
serve = request & n(acknowledge) & settle & axi_rst_n_sync
counter_clear = serve & request_write & write_strobe & bits_equal(address, 0x008) & write_data0
counter_reset = n(core_rst_n_sync) | counter_clear

# read response: data are taken while the register file acknowledges a read
# with OKAY
response_error = r(r"u_control\.u_regs\.response_error")
read_okay = request & acknowledge & n(response_error) & n(request_write)
status_select = bits_equal(address, 0x002)

targets = {
    "core_rst_n_sync": core_rst_n_sync,
    "block_reset": block_reset,
    "counter_clear": counter_clear,
    "counter_reset": counter_reset,
    "status_select": status_select,
    "read_okay": read_okay,
    "read_okay_status": read_okay & status_select,
}
for port_index in range(4):
    write_now = pin_net(rf"g_slice\[{port_index}\]\.u_slice\.u_bank_pair\.defer_event\$.*", "D")
    defer_valid = port(f"defer_valid[{port_index}]")
    targets[f"write_now_{port_index}"] = write_now
    targets[f"defer_valid_{port_index}"] = defer_valid
    targets[f"drop_{port_index}"] = defer_valid & n(write_now)
    targets[f"drop_in_run_{port_index}"] = defer_valid & n(write_now) & n(block_reset)
    targets[f"not_write_now_in_run_{port_index}"] = n(write_now) & n(block_reset)
rdata13 = r(slave + r"s_axi_rdata\[13\]")
targets["rdata13_d"] = pin_net(slave.replace("\\.", "\\.") + r"s_axi_rdata\[13\]\$.*", "D")
targets["rdata13_hold_or_data"] = targets["rdata13_d"]

# bit 13 of the register file's read data as released: the four event counters
# (MBIST_CYCLES has 12 bits)
def count_bit(name, bit):
    return r(rf"u_control\.u_regs\.{name}\[{bit}\]")
read_data13 = (bits_equal(address, 0x004) & count_bit("issue_count", 13)) | (bits_equal(address, 0x005) & count_bit("defer_count", 13)) \
    | (bits_equal(address, 0x006) & count_bit("violation_count", 13)) | (bits_equal(address, 0x007) & count_bit("restore_count", 13))
targets["read_data13"] = read_data13
read_acknowledged = request & acknowledge & n(response_error)
targets["read_acknowledged"] = read_acknowledged
targets["read_acknowledged_read"] = read_acknowledged & n(request_write)
targets["status_acknowledged"] = read_acknowledged & status_select
targets["status_acknowledged_read"] = read_acknowledged & status_select & n(request_write)
targets["rdata13_data"] = pin_net(slave + r"s_axi_rdata\[13\]\$.*", "D")
targets["status_gate"] = status_select & net("_035029_")
