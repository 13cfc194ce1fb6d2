[vars]
final = "build/cgm/8_spares"
macro_lib = "build/cgm/views/fakeregfile_128x64.lib"

[files]
synth = "build/cgm/synth/cgm_synth.v"
def = "$final.def"
gds = "$final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
# The kit's timing with its placeholder power tables removed, so that the
# specification's power per macro (1.8 mW at 900 MHz, 2.0 mW at 1,000 MHz) is
# the macro's whole power (design review DR-12); made by
# scripts/macro_lib_nopower.py (make macro-views)
lib = { slow = "$macro_lib", typical = "$macro_lib", fast = "$macro_lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "ring_rst_n", "trst_n"]
reason = "each reset input enters its own domain through a two-flop synchronizer that asserts at once and releases on the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_start", "u_ring.cfg_snapshot"]
reason = "START and SNAP_REQ are level requests of the ring held until acknowledged; each crosses to clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_row_seq.ack_q", "u_row_seq.busy_q", "u_row_seq.done_q", "u_row_seq.error_q", "u_row_seq.cause_q", "u_row_seq.snapshot_ack_q"]
reason = "status levels of the core; each bit crosses to ring_clk through its own two-flop synchronizer, and the cause bits are stable once ERROR is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_done_sync.stage2"]
reason = "DONE as the ring's STATUS shows it, a level held until the next job commits, crosses back to clk_core through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist.done"]
reason = "MBIST start is a TAP data register bit held for the whole test; DONE is a level held until the next start; each crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_ctime", "u_ring.cfg_ttl", "u_ring.cfg_max_versions", "u_ring.cfg_run_enable", "u_ring.cfg_major"]
reason = "the ring writes the configuration only while START is 0 and resets it one ring_clk edge after START falls; the core copies it behind its synchronized START and commits the job only if that START is still high four clk_core cycles after the copy"

[[crossing]]
scheme = "qualified"
from = ["u_row_seq.snapshot_q"]
reason = "the core holds its counter snapshot from the request until SNAP_REQ falls, and the ring loads its shadows only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "the engine holds its fail bits once DONE rises, and the TAP captures them only behind the synchronized DONE"

# COVERAGE
[[coverage.exclude]]
module = "cgm_mbist"
text = ["default: begin"]
reason = "the engine's state register holds one of its five codes from reset on, so the recovery arm for the three unused codes is never taken"

[[coverage.exclude]]
module = "cgm_sram_2p"
text = ["end else if (mbist_compare && mismatch) begin"]
reason = "the fail bit is set only when a macro returns wrong data; the macro model has no faults and the testbench may not reach inside the block to inject one"

# GOALS
# Rows held by several runs are the usual case in a compaction, so they are held
# to the sustained workload's figure
[[goal]]
figure = "bench_shared_rows_cells_per_kcycle"
min = 3990
