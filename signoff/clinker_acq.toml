include = "signoff/clinker_acq.limits.toml"
design = "design.json"

# the flow's folders, which a run may point elsewhere with -D
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/clinker_acq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes: the first is the main one
[[mode]]
name = "func_w"
sdc = ["constraints/clinker_acq_func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/clinker_acq_func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clinker_acq_shift.sdc"]

# The kit's SRAM LEF has no antenna values on its inputs. The run-time copy
# adds them, so that antenna repair and this check see the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macro_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macro_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# budgets of the ports that the specification adds to the locked ones
[[timing.port]]
name = ["lock_*"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# In shift the core and ring trees carry scan_clk, so the functional ports keep
# their budgets against it, and scan drives the core and ring resets directly.
[[timing.port]]
name = ["smp_*", "ring_in_*", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["sym_*", "cfg_ready"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["nco_*"]
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_pct = [0, 40]

# The SRAM view limits these pins to 0.04 ns, below what any kit cell drives.
# They are held to the SDC's 0.5 ns, the limit the same view sets on its other inputs.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*", "u_*.u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no kit cell"

# resets, each released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "fec_rst_n", "clk_rst_n"]
modes = ["func_w", "func_n"]
reason = "asynchronous resets from outside pins, released by acq_reset_sync on each clock"

# In shift test_mode bypasses the reset synchronizers, so scan holds the core
# and ring resets, while the soft-bus and clock mux resets reach their
# registers straight.
[[crossing]]
scheme = "other"
from = ["fec_rst_n", "clk_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; these resets are held steady through a scan test"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.req_reg", "u_ring_if.quiet_req_reg", "u_ring_if.sel_live_reg"]
reason = "mailbox request, quiet request and live select, each through a two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.mbx_write_reg", "u_ring_if.mbx_addr_reg", "u_ring_if.mbx_wdata_reg"]
reason = "mailbox command held stable while the synchronized request is high"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "u_regs.quiet_ack_reg", "u_regs.core_up_reg", "u_sequencer.searching_reg", "u_sequencer.rate_found_reg", "u_sequencer.locked_reg", "u_sequencer.failed_reg"]
reason = "mailbox acknowledge, quiet acknowledge, core ready and the lock status bits, each through a two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_reg"]
reason = "mailbox read data held stable while the synchronized acknowledge is high"

# ring and the clock mux legs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.req_w_reg", "u_ring_if.req_n_reg", "u_clock_mux.u_sync_w.stage2_reg", "u_clock_mux.u_sync_n.stage2_reg"]
reason = "leg requests into each leg's synchronizer and the leg enables back into the ring domain"

# coverage points that no input reaches
[[coverage.exclude]]
module = "acq_cic"
text = ["cic_data <= overflow ? 15'h7fff : scaled;"]
reason = "the envelope is at most 2^23 and the CIC gain is R^4 = 2^(4k), so comb4 >> (4k + 9) never exceeds 2^14 and the 32,767 clamp is never taken"

[[coverage.exclude]]
module = "acq_twiddle_rom"
text = ["default: cosine = 15'd0;"]
reason = "the FFT folds every lookup into the first quadrant before the ROM, so the index never exceeds 256"

[[coverage.exclude]]
module = "acq_sweep"
text = ["dwell_length <= (dwell_len == 16'd0) ? 16'd1 : dwell_len;"]
reason = "the sequencer's copy of DWELL_LEN already takes 0 as 1, so the sweep never receives a dwell length of 0"

[[coverage.exclude]]
module = "acq_lock_lane"
text = ["score <= magnitude_sum[32] ? 32'hFFFF_FFFF : magnitude_sum[31:0];"]
reason = "each symbol adds at most 2^14 to a component, so 65,535 symbols keep both magnitudes below 2^30 and their sum below 2^32"

# The bench runs at 78.75 MHz unless told otherwise, and the power workload
# must run clk_w at the constraints' period, so it is given the 94.5 MHz
# grade's period. The bench takes the first period_ns it is given.
[power]
workload = "test=workload +period_ns=10.582"

# Logic power on the workload run at 94.5 MHz, at most 105% of what the 2.0
# routed database gives there under these constraints (33.294 mW, run R31:
# power_mw 106.897 less macro_power_mw 73.603).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.95

# hand-off views: the committed copies equal what make views builds
[[rebuilt]]
committed = "views/clinker_acq.lef"
built = "$layout/handoff/clinker_acq.lef"

[[rebuilt]]
committed = "views/clinker_acq_*.lib"
built = "$layout/handoff/clinker_acq_*.lib"

[[rebuilt]]
committed = "views/clinker_acq_pins.csv"
built = "$layout/handoff/clinker_acq_pins.csv"
