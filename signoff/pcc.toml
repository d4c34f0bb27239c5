include = "signoff/pcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pcc/1_synth.v"
odb = "build/pcc/final.odb"
gds = "build/pcc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

# Scan ports: budgets derived in the specification's clocking section
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# SRAM views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*", "*/u_sram/csb0", "*/u_sram/csb1", "*/u_sram/web0"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address, mask and control pins that no standard cell meets; the constraints hold these pins to the 1.5 ns core limit"

# Scan is inserted by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through the two-stage reset synchronizers u_core_reset and u_apb_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass the pins straight through, as the specification's scan section says"

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request", "u_apb.access_request", "u_apb.u_config_copy.acknowledge", "u_apb.u_core_access.acknowledge", "u_apb.u_config_copy.running"]
reason = "four-phase handshake levels and the core's running state, each through a two-stage pcc_sync"

# Data held stable while a handshake request is up
[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl", "u_apb.step_shift", "u_apb.init_delay", "u_apb.nco_freq", "u_apb.dll_gain", "u_apb.dll_threshold", "u_apb.dll_dwell", "u_apb.held_*", "u_apb.write_pending", "u_apb.u_core_access.result_*"]
reason = "configuration and access fields are held in their source registers while the four-phase request is up; the destination loads them only on the synchronized request or acknowledge edge"

# Drivers and loads of every port, derived in the specification's port budgets
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["ref_*", "rx_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 11.0]
