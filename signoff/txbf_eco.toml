include = ["signoff/txbf_eco.limits.toml", "signoff/txbf.limits.toml"]
design = "design.json"

[files]
synth = "build/txbf_eco/synth/synth.v"
def = "build/txbf_eco/final/final.def"
gds = "build/txbf_eco/final/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/txbf/kit/sram.lef"   # the layout's run-time copy, with a gate area on every input pin

[[mode]]
name = "func"
sdc = ["build/txbf_eco/constraints/txbf_func.sdc"]   # constraints/ with eco/constraints.patch applied

[[mode]]
name = "shift"
sdc = ["constraints/txbf_shift.sdc"]

# The ECO starts from the base's routed layout after fill
# met5 and via4 carry only the power grid there, so they must not change.
[frozen]
start = "build/txbf/final/final.def"
keep = ["logic", "clock_tree", "outline"]
layers = ["met5", "via4"]
reason = "the ECO moves the steering pins and rebuffers their nets, and leaves the logic, the clock trees, the outline and the grid's layers as they are"

# Timing exceptions that the kit and the scan chains need
[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM library limits these pins to a 0.04 ns slew that no cell can drive, so they are held to the 0.5 ns limit of the SDC"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the tester drives both resets from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_req", "u_regs.bridge_ack", "u_reset_clk.u_sync.stage2"]
reason = "the bridge's request and acknowledge levels, and the clk-side reset state, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_addr", "u_apb.bridge_wdata", "u_apb.bridge_write", "u_regs.bridge_rdata"]
reason = "the held access and read data are stable while the request or acknowledge that loads them is raised"

[[allow]]
what = "constant_output"
names = ["st_data[60]", "st_data[61]", "st_data[62]", "st_data[63]", "st_data[64]",
         "st_data[65]", "st_data[66]", "st_data[67]", "st_data[68]", "st_data[69]"]
reason = "the output stage turns every column so that element 3 is real, so its Q part is always 0"

[[retimed]]
registers = ["*.u_cordic*.valid_pipe*"]
reason = "synthesis numbers the stages of this unpacked one-bit array in the opposite order to the RTL reader, so the check by name pairs each stage with another; the equivalence checker proves the netlist equal to the RTL"

[[coverage.exclude]]
module = "txbf_apb"
text = ["default: begin"]
reason = "the APB state has five named codes in three bits, the reset loads WAKE and every arm assigns a named code, so no input reaches the default arm"
