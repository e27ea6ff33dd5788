# MACROS
[[macro]]
name = "afton_chain"
lef = "$chain/afton_chain.lef"
gds = "$chain/final.gds"
lib = { slow = "$chain/afton_chain_slow.lib", typical = "$chain/afton_chain_typ.lib", fast = "$chain/afton_chain_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afton_agc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afton_agc.shift.sdc"]

# DRC DECKS
# The extra deck's latch-up rules (LU.c, LU.c1) did not finish in over two hours in either of two top runs. Their step
# NAct.ext_interacting(Abut_PWell_Tie) grows about 5.6 times with each doubling of the width of a full-height window
# (1.8 s at 125 um, 364 s at 1,000 um), because each substrate-tie strip runs the whole die in one polygon, so the
# 5.1 mm top would take about six hours. The top runs the main rules as a release does, and each chain runs every
# rule in its own sign-off.
[decks]
extra_rules = false

# POWER
# Power is taken over the sustained stream of all four chains, between the two times that the workload run prints.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# PORT BUDGETS
# The scan ports are timed in both modes because the scan flops' data pins are. scan_en is held at 0 in func and
# timed in shift with the scan_in budget. In shift, every functional port keeps its functional budget in ns against
# scan_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.4, 3.3]

[[timing.port]]
name = "bb*"
modes = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "agc*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "asynchronous pin, synchronized by u_smp_reset_sync before it is distributed as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous pin, synchronized by u_apb_reset_sync before it is distributed as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["shift"]
reason = "asynchronous pin into u_smp_reset_sync, which runs on scan_clk in scan mode and is reached through its D path once scan_en falls for capture"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["shift"]
reason = "asynchronous pin into u_apb_reset_sync, which runs on scan_clk in scan mode and is reached through its D path once scan_en falls for capture"

[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "APB request level from the pclk slave into u_access_port.u_request_sync, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "smp_reset_state"]
reason = "acknowledge level into u_apb_slave.u_acknowledge_sync and clk_smp reset state into u_apb_slave.u_reset_state_sync"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_write_data"]
reason = "payload registers on pclk, held while the request is high and loaded on clk_smp only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "read data and error registers on clk_smp, held until the acknowledge falls and taken on pclk only when the synchronized acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word and accesses are whole words, so the two byte-address bits are not decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into ten chains after global placement"
