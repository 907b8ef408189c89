include = ["signoff/coho_acq_125.limits.toml", "signoff/coho_acq.power.toml"]
design = "design_125.json"
patience = 4

# speed grade: the base's RTL, grid and outline with clk_core at 8.0 ns, in a build folder of its own
[vars]
grade_build = "build/flow125"

[files]
synth = "$grade_build/synth.v"
odb = "$grade_build/final.odb"
gds = "$grade_build/final.gds"

# nine-cycle read-to-write rule of the lanes, checked at the work banks' pins
[[extra_bench]]
top = "coho_acq_schedule_tb"
files = ["tb/coho_acq_tb.sv", "tests/unit/schedule/coho_acq_schedule_tb.sv"]
plusargs = ["+test=fit"]

# release order of the core and front-end resets, and core resets at the SRAM inputs
[[extra_bench]]
top = "coho_acq_reset_tb"
files = ["tests/unit/reset/coho_acq_reset_tb.sv"]
plusargs = ["+test=release_order", "+test=memory_pins", "+test=engine_pins", "+test=fifo_full", "+test=held_command",
            "+test=first_command"]

[[mode]]
name = "func"
sdc = ["constraints/coho_acq.sdc"]
vars = { REVISION = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/coho_acq.sdc"]
vars = { REVISION = "125" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.arm_q", "u_reg_bridge.xack", "u_reg_if.xreq", "u_sample_fifo.rptr_gray_q", "u_sample_fifo.wptr_gray_q", "u_rst_core.stage2_q", "u_rst_fe.stage2_q"]
reason = "two-stage synchronizers: the capture arm level, the request and acknowledge of the register handshake, the Gray-coded FIFO pointers, and each domain's reset into the other side of the sample FIFO (specification, Clocks and Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage_q", "u_reg_if.xaddr", "u_reg_if.xwdata", "u_reg_if.xwe", "u_reg_bridge.xrdata", "u_reg_bridge.xerr"]
reason = "held data: FIFO words are read only behind the synchronized write pointer, the register address, write data and write flag are held while the request is high, and read data and error while the acknowledge is high (specification, Clocks)"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; functional mode holds the enables low"

[[allow]]
what = "unread_input"
names = ["cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]"]
reason = "command bits 39:36 are ignored by both the search and the fit command (interface specification, Commands)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock domain to another"

# full load: one rate bin of the workload's search
[power]
from_ns = "busy_start_ns"
to_ns = "bin_end_ns"
