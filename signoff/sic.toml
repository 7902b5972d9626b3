# ------------------------------------------------------------------
# sic.toml   Sign-off configuration of the sic block
# ------------------------------------------------------------------

include = "signoff/sic.limits.toml"
design  = "design.json"

# The layout folder can point at a saved copy: signoff run ... -D layout=DIR
[vars]
synthesis = "build/syn"
layout    = "build/pnr"

[files]
synth = "$synthesis/sic.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# Five taps a rail on TopMetal1, at the centres of the tap pins, which are
# 20 um wide with VDD 25 um west and VSS 25 um east of each tap point.
# 'make power-sources' copies them from the floorplan figures of the
# layout, so they follow the die outline.
[power]
# Activity from one fully loaded window in steady state, which the bench
# brackets, so idle time between windows does not dilute the peak.
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
sources.VDD = [
    ["TopMetal1",  465.00, 2200.00],
    ["TopMetal1", 1445.00, 2200.00],
    ["TopMetal1", 2425.00, 2200.00],
    ["TopMetal1",  710.00,    5.00],
    ["TopMetal1", 2180.00,    5.00],
]
sources.VSS = [
    ["TopMetal1",  515.00, 2200.00],
    ["TopMetal1", 1495.00, 2200.00],
    ["TopMetal1", 2475.00, 2200.00],
    ["TopMetal1",  760.00,    5.00],
    ["TopMetal1", 2230.00,    5.00],
]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by the layout flow; the RTL leaves scan_in unread and ties scan_out low."

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock."

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n", "trst_n"]
modes  = ["shift"]
reason = "Test mode bypasses the reset synchronizers, so the tester drives every flop's reset pin directly while the clocks are stopped."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.u_fifo.write_gray", "u_ingest.u_fifo.read_gray"]
reason = "Gray-coded pointers of the ingest FIFO, one bit changing per clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.u_fifo.write_flushed", "u_ingest.u_fifo.read_flushed"]
reason = "Flush flags of the ingest FIFO, levels that change once per reset of either side."

[[crossing]]
scheme = "qualified"
from   = ["u_ingest.u_fifo.memory"]
to     = ["u_ingest.u_fifo.rd_data"]
reason = "A FIFO word is read only once the synchronized write pointer shows it written, and it holds until the read pointer has passed it."

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.released", "u_fe_reset.released"]
to     = ["u_ingest.u_fifo.u_read_reset_sync.stage", "u_ingest.u_fifo.u_read_reset_sync.q", "u_ingest.u_fifo.u_write_reset_sync.stage", "u_ingest.u_fifo.u_write_reset_sync.q"]
reason = "Each side of the ingest FIFO sees the other side's reset through a synchronizer that this reset clears and its own clock releases."

[[crossing]]
scheme = "other"
from   = ["u_core_reset.released", "u_fe_reset.released"]
to     = ["u_ingest.u_fifo.write_flushed", "u_ingest.u_fifo.read_flushed"]
reason = "A flush flag is cleared by the other side's reset; it is set again only after its own side has stopped and seen that reset through a synchronizer, so the release meets no set."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.fe_alive"]
reason = "The core sees the front-end reset as a level through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_sel", "u_tap.bist_start_toggle"]
reason = "BIST select is a level and the start a toggle, each held for many core clocks."

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.running", "u_mbist.fail"]
reason = "BIST status levels, stable while the TAP captures them."

# ------------------------------------------------------------------
# Further runs of the bench
# ------------------------------------------------------------------
# design.json holds the twelve runs that the bench check and a release
# count. These run in coverage and mutants only. The eight one-finger
# users take clk_fe at 7.5 ns, since at 16.276 ns the input cannot
# outpace a window of 1,024 cycles, and the nine of frames_9x1 take it as
# in the throughput check. The directed cases below run through the test
# whose pacing they need, and the first-window case runs at both input
# rates. The flush case needs the input at the full rate, which the
# workload test gives. The pair case runs through the reconfig test,
# with stalls of res_ready. Once every window slot is taken, chip 0 of a
# window waits with the pair queued behind it.
[[extra_bench]]
top      = "sic_tb"
files    = ["tb/sic_tb.sv"]
plusargs = [
    "+test=fingers_20x3",
    "+test=fingers_16x3",
    "+test=fingers_16x2",
    "+test=fingers_8x1 +fe_period_ns=7.5",
    "+test=fingers_mixed",
    "+test=framing",
    "+test=fingers_20x3 +case=first_edge",
    "+test=fingers_20x3 +case=first_edge +fe_period_ns=7.5",
    "+test=reconfig +case=reenable",
    "+test=reconfig +case=retune",
    "+test=offsets +case=edge_decisions",
    "+test=forward +case=hazard_sweep",
    "+test=framing +case=framing_loaded",
    "+test=framing +case=remark",
    "+test=workload +case=framing_chip127",
    "+test=workload +case=framing_flush",
    "+test=malformed +case=one_word_packet",
    "+test=reconfig +case=framing_first",
    "+test=offsets +case=state_capture",
    "+test=workload +case=frame_restart",
    "+test=offsets +case=frame_edges",
    "+test=offsets +case=frame_lanes",
    "+test=offsets +case=frame_first",
    "+test=fingers_20x3 +case=frames_20x4",
    "+test=fingers_20x3 +case=frames_9x1 +fe_period_ns=7.5",
    "+test=workload +case=pending_abandoned_256",
    "+test=workload +case=pending_abandoned_146",
    "+test=workload +case=pending_abandoned_run",
    "+test=reconfig +case=pending_pair",
]
