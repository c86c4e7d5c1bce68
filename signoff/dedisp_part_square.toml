include = "signoff/dedisp_part_square.limits.toml"
design = "designs/dedisp_part.json"
patience = 3

[vars]
results = "build/square/part"

[files]
# the drop-in's netlist, laid out in the derivative's outline
synth = "build/part/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the table SRAMs of the top, which the partition's bench instantiates
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dedisp_part.func.sdc"]
vars = { SPEED_GRADE = "127.5mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dedisp_part.shift.sdc"]
vars = { SPEED_GRADE = "127.5mhz" }

# port budgets, derived in the plan's section on partition port budgets;
# the first entry that matches binds, and every other port, and every port
# in scan shift, gets 40% of its clock
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "trl_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "psum_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.9]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
