include = "signoff/dedisp_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tile/synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "dedisp_part"
lef = "build/part/dedisp_part.lef"
gds = "build/part/6_final.gds"
lib = { slow = "build/part/dedisp_part_slow.lib", typical = "build/part/dedisp_part_typ.lib", fast = "build/part/dedisp_part_fast.lib" }
# the partition's own whole run, which make signoff writes first
report = "build/signoff/dedisp_part/report.json"

# Release 2.2's power at the sustained workload, 10% below release 2.1's 49.88 mW at 127.5 MHz
# and 55.47 mW at 150 MHz (signoff-eco-3, signoff-eco150-1). The partition's own figures stand beside
# them in the Wexford-DEDISP plan, Power.
[[goal]]
figure = "power_mw"
max = 44.89

[[mode]]
name = "func"
sdc = ["constraints/dedisp_tile.func.sdc"]
vars = { SPEED_GRADE = "127.5mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dedisp_tile.shift.sdc"]
vars = { SPEED_GRADE = "127.5mhz" }

# Frame joins after a credit stall, and the block of a frame whose trial 0 follows the next
# completion (Wexford-DEDISP interface, Sequencer)
[[extra_bench]]
top = "join_tb"
files = ["tests/join_tb.sv"]
plusargs = ["+test=join", "+test=frame_block", "+test=test_mode_reset"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# The slave decodes HTRANS by its upper bit alone, since IDLE and BUSY get the same answer, and
# handles every beat as a single transfer, so HBURST and HPROT go unused (Wexford-DEDISP
# interface, Register port). The widest register field written is a 22-bit half entry, so
# HWDATA[31:22] is never read.
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]",
  "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
  "ahb_wdata[31]"]
reason = "AHB-Lite inputs that the register port does not need: HTRANS[0], HBURST, HPROT and HWDATA above bit 21"

# Crossings between clk and hclk, all in the register port (Wexford-DEDISP plan, Clocks, resets
# and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_command.acknowledge_toggle"]
reason = "toggle handshake of the register port, into a two-stage synchronizer each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core.stage2"]
to = ["u_reset.core_alive_stage1"]
reason = "the fabric side looks at the acknowledge only while it sees the core out of reset, through its own synchronizer of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_op", "u_ahb.request_index", "u_ahb.request_data"]
reason = "request held in the fabric domain while its toggle crosses; the core takes it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_command.response"]
reason = "response held in the core domain while the acknowledge crosses; the fabric reads it only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset.u_core.stage1"]
reason = "the core reset port enters only the core's reset synchronizer, which asserts and releases on clk edges"

[[crossing]]
scheme = "reset"
from = ["u_reset.link_fabric_stage2"]
to = ["u_reset.u_link_core.stage1", "u_reset.u_link_core.stage2"]
reason = "the fabric side of the handshake reset, which follows the fabric's view of the core, holds the core side in reset through that side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_link_core.stage1", "u_reset.u_link_core.stage2"]
reason = "the fabric reset port also holds the core side of the handshake in reset from the moment it falls, through that side's synchronizer, which releases on clk edges"

# The chip feeds the tile through bumps over its TopMetal2 grid, one every 200 um for each supply,
# with VSS offset by 100 um in x and y. Each bump is a feed point on the nearest TopMetal2 strap
# of its net (Wexford-DEDISP plan, Power). The table below is generated: the flow's IR stage
# (flow/tile/ir.tcl) finds the points on the built grid, and scripts/power_sources.py writes them
# here (make power-sources), or compares them with this table (make check-power-sources).
[power]
# power sources: begin
sources.VDD = [
  ["TopMetal2", 100.00, 68.04], ["TopMetal2", 100.00, 294.84], ["TopMetal2", 100.00, 521.64], ["TopMetal2", 100.00, 672.84],
  ["TopMetal2", 100.00, 899.64], ["TopMetal2", 100.00, 1126.44], ["TopMetal2", 100.00, 1277.64], ["TopMetal2", 100.00, 1504.44],
  ["TopMetal2", 100.00, 1731.24], ["TopMetal2", 100.00, 1882.44], ["TopMetal2", 100.00, 2109.24], ["TopMetal2", 100.00, 2336.04],
  ["TopMetal2", 100.00, 2487.24], ["TopMetal2", 300.00, 68.04], ["TopMetal2", 300.00, 294.84], ["TopMetal2", 300.00, 521.64],
  ["TopMetal2", 300.00, 672.84], ["TopMetal2", 300.00, 899.64], ["TopMetal2", 300.00, 1126.44], ["TopMetal2", 300.00, 1277.64],
  ["TopMetal2", 300.00, 1504.44], ["TopMetal2", 300.00, 1731.24], ["TopMetal2", 300.00, 1882.44], ["TopMetal2", 300.00, 2109.24],
  ["TopMetal2", 300.00, 2336.04], ["TopMetal2", 300.00, 2487.24], ["TopMetal2", 500.00, 68.04], ["TopMetal2", 500.00, 294.84],
  ["TopMetal2", 500.00, 521.64], ["TopMetal2", 500.00, 672.84], ["TopMetal2", 500.00, 899.64], ["TopMetal2", 500.00, 1126.44],
  ["TopMetal2", 500.00, 1277.64], ["TopMetal2", 500.00, 1504.44], ["TopMetal2", 500.00, 1731.24], ["TopMetal2", 500.00, 1882.44],
  ["TopMetal2", 500.00, 2109.24], ["TopMetal2", 500.00, 2336.04], ["TopMetal2", 500.00, 2487.24], ["TopMetal2", 700.00, 68.04],
  ["TopMetal2", 700.00, 294.84], ["TopMetal2", 700.00, 521.64], ["TopMetal2", 700.00, 672.84], ["TopMetal2", 700.00, 899.64],
  ["TopMetal2", 700.00, 1126.44], ["TopMetal2", 700.00, 1277.64], ["TopMetal2", 700.00, 1504.44], ["TopMetal2", 700.00, 1731.24],
  ["TopMetal2", 700.00, 1882.44], ["TopMetal2", 700.00, 2109.24], ["TopMetal2", 700.00, 2336.04], ["TopMetal2", 700.00, 2487.24],
  ["TopMetal2", 900.00, 68.04], ["TopMetal2", 900.00, 294.84], ["TopMetal2", 900.00, 521.64], ["TopMetal2", 900.00, 672.84],
  ["TopMetal2", 900.00, 899.64], ["TopMetal2", 900.00, 1126.44], ["TopMetal2", 900.00, 1277.64], ["TopMetal2", 900.00, 1504.44],
  ["TopMetal2", 900.00, 1731.24], ["TopMetal2", 900.00, 1882.44], ["TopMetal2", 900.00, 2109.24], ["TopMetal2", 900.00, 2336.04],
  ["TopMetal2", 900.00, 2487.24], ["TopMetal2", 1100.00, 68.04], ["TopMetal2", 1100.00, 294.84], ["TopMetal2", 1100.00, 521.64],
  ["TopMetal2", 1100.00, 672.84], ["TopMetal2", 1100.00, 899.64], ["TopMetal2", 1100.00, 1126.44], ["TopMetal2", 1100.00, 1277.64],
  ["TopMetal2", 1100.00, 1504.44], ["TopMetal2", 1100.00, 1731.24], ["TopMetal2", 1100.00, 1882.44], ["TopMetal2", 1100.00, 2109.24],
  ["TopMetal2", 1100.00, 2336.04], ["TopMetal2", 1100.00, 2487.24], ["TopMetal2", 1300.00, 68.04], ["TopMetal2", 1300.00, 294.84],
  ["TopMetal2", 1300.00, 521.64], ["TopMetal2", 1300.00, 672.84], ["TopMetal2", 1300.00, 899.64], ["TopMetal2", 1300.00, 1126.44],
  ["TopMetal2", 1300.00, 1277.64], ["TopMetal2", 1300.00, 1504.44], ["TopMetal2", 1300.00, 1731.24], ["TopMetal2", 1300.00, 1882.44],
  ["TopMetal2", 1300.00, 2109.24], ["TopMetal2", 1300.00, 2336.04], ["TopMetal2", 1300.00, 2487.24], ["TopMetal2", 1500.00, 68.04],
  ["TopMetal2", 1500.00, 294.84], ["TopMetal2", 1500.00, 521.64], ["TopMetal2", 1500.00, 672.84], ["TopMetal2", 1500.00, 899.64],
  ["TopMetal2", 1500.00, 1126.44], ["TopMetal2", 1500.00, 1277.64], ["TopMetal2", 1500.00, 1504.44], ["TopMetal2", 1500.00, 1731.24],
  ["TopMetal2", 1500.00, 1882.44], ["TopMetal2", 1500.00, 2109.24], ["TopMetal2", 1500.00, 2336.04], ["TopMetal2", 1500.00, 2487.24],
  ["TopMetal2", 1700.00, 68.04], ["TopMetal2", 1700.00, 294.84], ["TopMetal2", 1700.00, 521.64], ["TopMetal2", 1700.00, 672.84],
  ["TopMetal2", 1700.00, 899.64], ["TopMetal2", 1700.00, 1126.44], ["TopMetal2", 1700.00, 1277.64], ["TopMetal2", 1700.00, 1504.44],
  ["TopMetal2", 1700.00, 1731.24], ["TopMetal2", 1700.00, 1882.44], ["TopMetal2", 1700.00, 2109.24], ["TopMetal2", 1700.00, 2336.04],
  ["TopMetal2", 1700.00, 2487.24], ["TopMetal2", 1900.00, 68.04], ["TopMetal2", 1900.00, 294.84], ["TopMetal2", 1900.00, 521.64],
  ["TopMetal2", 1900.00, 672.84], ["TopMetal2", 1900.00, 899.64], ["TopMetal2", 1900.00, 1126.44], ["TopMetal2", 1900.00, 1277.64],
  ["TopMetal2", 1900.00, 1504.44], ["TopMetal2", 1900.00, 1731.24], ["TopMetal2", 1900.00, 1882.44], ["TopMetal2", 1900.00, 2109.24],
  ["TopMetal2", 1900.00, 2336.04], ["TopMetal2", 1900.00, 2487.24],
]
sources.VSS = [
  ["TopMetal2", 200.00, 181.44], ["TopMetal2", 200.00, 408.24], ["TopMetal2", 200.00, 635.04], ["TopMetal2", 200.00, 786.24],
  ["TopMetal2", 200.00, 1013.04], ["TopMetal2", 200.00, 1164.24], ["TopMetal2", 200.00, 1391.04], ["TopMetal2", 200.00, 1617.84],
  ["TopMetal2", 200.00, 1769.04], ["TopMetal2", 200.00, 1995.84], ["TopMetal2", 200.00, 2222.64], ["TopMetal2", 200.00, 2373.84],
  ["TopMetal2", 400.00, 181.44], ["TopMetal2", 400.00, 408.24], ["TopMetal2", 400.00, 635.04], ["TopMetal2", 400.00, 786.24],
  ["TopMetal2", 400.00, 1013.04], ["TopMetal2", 400.00, 1164.24], ["TopMetal2", 400.00, 1391.04], ["TopMetal2", 400.00, 1617.84],
  ["TopMetal2", 400.00, 1769.04], ["TopMetal2", 400.00, 1995.84], ["TopMetal2", 400.00, 2222.64], ["TopMetal2", 400.00, 2373.84],
  ["TopMetal2", 600.00, 181.44], ["TopMetal2", 600.00, 408.24], ["TopMetal2", 600.00, 635.04], ["TopMetal2", 600.00, 786.24],
  ["TopMetal2", 600.00, 1013.04], ["TopMetal2", 600.00, 1164.24], ["TopMetal2", 600.00, 1391.04], ["TopMetal2", 600.00, 1617.84],
  ["TopMetal2", 600.00, 1769.04], ["TopMetal2", 600.00, 1995.84], ["TopMetal2", 600.00, 2222.64], ["TopMetal2", 600.00, 2373.84],
  ["TopMetal2", 800.00, 181.44], ["TopMetal2", 800.00, 408.24], ["TopMetal2", 800.00, 635.04], ["TopMetal2", 800.00, 786.24],
  ["TopMetal2", 800.00, 1013.04], ["TopMetal2", 800.00, 1164.24], ["TopMetal2", 800.00, 1391.04], ["TopMetal2", 800.00, 1617.84],
  ["TopMetal2", 800.00, 1769.04], ["TopMetal2", 800.00, 1995.84], ["TopMetal2", 800.00, 2222.64], ["TopMetal2", 800.00, 2373.84],
  ["TopMetal2", 1000.00, 181.44], ["TopMetal2", 1000.00, 408.24], ["TopMetal2", 1000.00, 635.04], ["TopMetal2", 1000.00, 786.24],
  ["TopMetal2", 1000.00, 1013.04], ["TopMetal2", 1000.00, 1164.24], ["TopMetal2", 1000.00, 1391.04], ["TopMetal2", 1000.00, 1617.84],
  ["TopMetal2", 1000.00, 1769.04], ["TopMetal2", 1000.00, 1995.84], ["TopMetal2", 1000.00, 2222.64], ["TopMetal2", 1000.00, 2373.84],
  ["TopMetal2", 1200.00, 181.44], ["TopMetal2", 1200.00, 408.24], ["TopMetal2", 1200.00, 635.04], ["TopMetal2", 1200.00, 786.24],
  ["TopMetal2", 1200.00, 1013.04], ["TopMetal2", 1200.00, 1164.24], ["TopMetal2", 1200.00, 1391.04], ["TopMetal2", 1200.00, 1617.84],
  ["TopMetal2", 1200.00, 1769.04], ["TopMetal2", 1200.00, 1995.84], ["TopMetal2", 1200.00, 2222.64], ["TopMetal2", 1200.00, 2373.84],
  ["TopMetal2", 1400.00, 181.44], ["TopMetal2", 1400.00, 408.24], ["TopMetal2", 1400.00, 635.04], ["TopMetal2", 1400.00, 786.24],
  ["TopMetal2", 1400.00, 1013.04], ["TopMetal2", 1400.00, 1164.24], ["TopMetal2", 1400.00, 1391.04], ["TopMetal2", 1400.00, 1617.84],
  ["TopMetal2", 1400.00, 1769.04], ["TopMetal2", 1400.00, 1995.84], ["TopMetal2", 1400.00, 2222.64], ["TopMetal2", 1400.00, 2373.84],
  ["TopMetal2", 1600.00, 181.44], ["TopMetal2", 1600.00, 408.24], ["TopMetal2", 1600.00, 635.04], ["TopMetal2", 1600.00, 786.24],
  ["TopMetal2", 1600.00, 1013.04], ["TopMetal2", 1600.00, 1164.24], ["TopMetal2", 1600.00, 1391.04], ["TopMetal2", 1600.00, 1617.84],
  ["TopMetal2", 1600.00, 1769.04], ["TopMetal2", 1600.00, 1995.84], ["TopMetal2", 1600.00, 2222.64], ["TopMetal2", 1600.00, 2373.84],
  ["TopMetal2", 1800.00, 181.44], ["TopMetal2", 1800.00, 408.24], ["TopMetal2", 1800.00, 635.04], ["TopMetal2", 1800.00, 786.24],
  ["TopMetal2", 1800.00, 1013.04], ["TopMetal2", 1800.00, 1164.24], ["TopMetal2", 1800.00, 1391.04], ["TopMetal2", 1800.00, 1617.84],
  ["TopMetal2", 1800.00, 1769.04], ["TopMetal2", 1800.00, 1995.84], ["TopMetal2", 1800.00, 2222.64], ["TopMetal2", 1800.00, 2373.84],
  ["TopMetal2", 2000.00, 181.44], ["TopMetal2", 2000.00, 408.24], ["TopMetal2", 2000.00, 635.04], ["TopMetal2", 2000.00, 786.24],
  ["TopMetal2", 2000.00, 1013.04], ["TopMetal2", 2000.00, 1164.24], ["TopMetal2", 2000.00, 1391.04], ["TopMetal2", 2000.00, 1617.84],
  ["TopMetal2", 2000.00, 1769.04], ["TopMetal2", 2000.00, 1995.84], ["TopMetal2", 2000.00, 2222.64], ["TopMetal2", 2000.00, 2373.84],
]
# power sources: end
