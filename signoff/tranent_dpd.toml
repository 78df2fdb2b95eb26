# Tranent-DPD sign-off configuration

include = "signoff/tranent_dpd.limits.toml"
design = "$design"

[vars]
design = "design.json"
variant = "base"

[files]
synth = "build/flow/results/asap7/tranent_dpd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tranent_dpd/$variant/6_final.odb"
gds = "build/flow/results/asap7/tranent_dpd/$variant/6_final.gds"

# Modes, picked in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tranent_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tranent_dpd.sdc"]

# In shift the tester times every data port on clk_scan, with the budget
# of the scan ports
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "coef_ready"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Resets and the ring transfer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift every flop runs on clk_scan, and the resets are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_regfile.ack"]
reason = "return-to-zero request and acknowledge of the held-word transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_word", "u_regfile.ack_data"]
reason = "held command word and read data, steady while the request or acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.core_reset", "u_clocking.u_ring_reset_sync.stage_q[1]", "u_clocking.u_ring_reset_core_sync.stage_q[1]"]
reason = "each domain's reset carried into the other clock by a two-stage synchronizer; the ring reset leaves its synchronizer's last stage, which synthesis keeps in place of the ring_reset names"

# Scan flops after the floorplan, chains after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped to a scan flop after the floorplan and the eight chains are stitched with lockup latches after global placement, so scan_in, scan_out and every flop's scan input exist only in the layout, and scan_en at 0 selects the functional data"

# Registers that synthesis moves, merges or replaces by a constant. What
# they feed is compared over the random runs.
[[retimed]]
registers = ["u_solver.u_rsqrt.normalized"]
reason = "synthesis merges the register in front of the root and slope tables into the tables' read port and maps it as registers behind the tables (segment_base, segment_slope)"

[[retimed]]
registers = ["u_solver.norm_tag", "u_solver.lanes*.u_lane.imag_carry"]
reason = "bit 18 of norm_tag (the kind bit that both kinds it holds share) and bit 0 of each imag_carry (the carry-in of the negated shared product) always load 1, so synthesis replaces them by the constant and they have no partner in the netlist"

[[retimed]]
registers = ["u_regressor.row_select"]
reason = "synthesis merges the copies of the one-hot tap select that decode the same rotation and maps them as flops with a synchronous reset"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds a scan chain's data for half a cycle where the chain passes from one clock tree to the next, and the scan stitch adds one at each of the three tree crossings"
