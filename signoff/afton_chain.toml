include = "signoff/afton_chain.limits.toml"
design = "designs/afton_chain.json"

# Both chain clocks come from one clk_smp tap through two gates side by side, so they keep one phase.
related_clocks = [["clk_canceller", "clk_histogram"]]

[vars]
build = "build/afton_chain"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The reference tables stand only in the top's RTL, which the bench around u_chain0 simulates.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afton_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afton_chain.shift.sdc"]

# POWER
# Power is taken over the sustained stream of all four chains, between the two times that the workload run prints.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# PORT BUDGETS
# The chain's budgets follow from the top's. ADC samples and baseband outputs get the top's budget plus 0.3 ns for
# the top's pin buffer and wire. Every link to or from a top register gives the top 4.5 ns of the cycle for the band
# wire, which runs up to 1.8 mm from the center, and leaves the chain 2.6 ns between its pin and its pin register.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_data*"
input_ns = [0.4, 3.6]

[[timing.port]]
name = ["bb_data*", "bb_valid"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n", "run", "window_restart", "gain*", "mu*", "window_log2*", "reference*", "hist_address*", "hist_clear", "hist_read"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["power*", "clip", "hist_count*", "hist_saturated"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into two chains after global placement"

# BENCHES
# The top's register block samples hist_count only once its readout has refilled the pipeline, so the readout rules
# at the chain's pins are tested by the chain's own bench, which drives those pins directly. The same holds for the
# window exponent's load in a gap of run: at the top every start also restarts the windows, so only the chain's pins
# show a run that begins without a restart.
[[extra_bench]]
top = "afton_chain_tb"
files = ["tb/afton_tb_pkg.sv", "tb/afton_chain_tb.sv"]
plusargs = ["+test=readout", "+test=window"]
