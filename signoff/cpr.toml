include = "signoff/cpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cpr/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cpr/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cpr/base/6_final_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's extra rules run on one core and add over an hour at this size; a release run over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# the specification's power target: typical corner, the bench's workload run, the power settings
# of release 1.3
[[goal]]
figure = "power_mw"
max = 48.0

# scan chains are stitched in the layout flow, after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow stitches 16 scan chains by location after global placement: the RTL leaves scan_in unread and ties scan_out low"

# The chip feeds the block's TopMetal1 straps from TopMetal2 straps that cross it every 200 um.
# Each source is the crossing nearest a 200 um grid (x and y at 100 um plus multiples of 200 um):
# on the VDD strap (x = 45.32 + 30 k) or VSS strap (x = 60.32 + 30 k) closest to the grid line.
[power]
sources.VDD = [
  ["TopMetal1", 105.32, 100.0], ["TopMetal1", 105.32, 300.0], ["TopMetal1", 105.32, 500.0], ["TopMetal1", 105.32, 700.0],
  ["TopMetal1", 105.32, 900.0], ["TopMetal1", 105.32, 1100.0], ["TopMetal1", 105.32, 1300.0], ["TopMetal1", 105.32, 1500.0],
  ["TopMetal1", 105.32, 1700.0], ["TopMetal1", 105.32, 1900.0], ["TopMetal1", 105.32, 2100.0], ["TopMetal1", 285.32, 100.0],
  ["TopMetal1", 285.32, 300.0], ["TopMetal1", 285.32, 500.0], ["TopMetal1", 285.32, 700.0], ["TopMetal1", 285.32, 900.0],
  ["TopMetal1", 285.32, 1100.0], ["TopMetal1", 285.32, 1300.0], ["TopMetal1", 285.32, 1500.0], ["TopMetal1", 285.32, 1700.0],
  ["TopMetal1", 285.32, 1900.0], ["TopMetal1", 285.32, 2100.0], ["TopMetal1", 495.32, 100.0], ["TopMetal1", 495.32, 300.0],
  ["TopMetal1", 495.32, 500.0], ["TopMetal1", 495.32, 700.0], ["TopMetal1", 495.32, 900.0], ["TopMetal1", 495.32, 1100.0],
  ["TopMetal1", 495.32, 1300.0], ["TopMetal1", 495.32, 1500.0], ["TopMetal1", 495.32, 1700.0], ["TopMetal1", 495.32, 1900.0],
  ["TopMetal1", 495.32, 2100.0], ["TopMetal1", 705.32, 100.0], ["TopMetal1", 705.32, 300.0], ["TopMetal1", 705.32, 500.0],
  ["TopMetal1", 705.32, 700.0], ["TopMetal1", 705.32, 900.0], ["TopMetal1", 705.32, 1100.0], ["TopMetal1", 705.32, 1300.0],
  ["TopMetal1", 705.32, 1500.0], ["TopMetal1", 705.32, 1700.0], ["TopMetal1", 705.32, 1900.0], ["TopMetal1", 705.32, 2100.0],
  ["TopMetal1", 885.32, 100.0], ["TopMetal1", 885.32, 300.0], ["TopMetal1", 885.32, 500.0], ["TopMetal1", 885.32, 700.0],
  ["TopMetal1", 885.32, 900.0], ["TopMetal1", 885.32, 1100.0], ["TopMetal1", 885.32, 1300.0], ["TopMetal1", 885.32, 1500.0],
  ["TopMetal1", 885.32, 1700.0], ["TopMetal1", 885.32, 1900.0], ["TopMetal1", 885.32, 2100.0], ["TopMetal1", 1095.32, 100.0],
  ["TopMetal1", 1095.32, 300.0], ["TopMetal1", 1095.32, 500.0], ["TopMetal1", 1095.32, 700.0], ["TopMetal1", 1095.32, 900.0],
  ["TopMetal1", 1095.32, 1100.0], ["TopMetal1", 1095.32, 1300.0], ["TopMetal1", 1095.32, 1500.0], ["TopMetal1", 1095.32, 1700.0],
  ["TopMetal1", 1095.32, 1900.0], ["TopMetal1", 1095.32, 2100.0], ["TopMetal1", 1305.32, 100.0], ["TopMetal1", 1305.32, 300.0],
  ["TopMetal1", 1305.32, 500.0], ["TopMetal1", 1305.32, 700.0], ["TopMetal1", 1305.32, 900.0], ["TopMetal1", 1305.32, 1100.0],
  ["TopMetal1", 1305.32, 1300.0], ["TopMetal1", 1305.32, 1500.0], ["TopMetal1", 1305.32, 1700.0], ["TopMetal1", 1305.32, 1900.0],
  ["TopMetal1", 1305.32, 2100.0], ["TopMetal1", 1485.32, 100.0], ["TopMetal1", 1485.32, 300.0], ["TopMetal1", 1485.32, 500.0],
  ["TopMetal1", 1485.32, 700.0], ["TopMetal1", 1485.32, 900.0], ["TopMetal1", 1485.32, 1100.0], ["TopMetal1", 1485.32, 1300.0],
  ["TopMetal1", 1485.32, 1500.0], ["TopMetal1", 1485.32, 1700.0], ["TopMetal1", 1485.32, 1900.0], ["TopMetal1", 1485.32, 2100.0],
  ["TopMetal1", 1695.32, 100.0], ["TopMetal1", 1695.32, 300.0], ["TopMetal1", 1695.32, 500.0], ["TopMetal1", 1695.32, 700.0],
  ["TopMetal1", 1695.32, 900.0], ["TopMetal1", 1695.32, 1100.0], ["TopMetal1", 1695.32, 1300.0], ["TopMetal1", 1695.32, 1500.0],
  ["TopMetal1", 1695.32, 1700.0], ["TopMetal1", 1695.32, 1900.0], ["TopMetal1", 1695.32, 2100.0], ["TopMetal1", 1905.32, 100.0],
  ["TopMetal1", 1905.32, 300.0], ["TopMetal1", 1905.32, 500.0], ["TopMetal1", 1905.32, 700.0], ["TopMetal1", 1905.32, 900.0],
  ["TopMetal1", 1905.32, 1100.0], ["TopMetal1", 1905.32, 1300.0], ["TopMetal1", 1905.32, 1500.0], ["TopMetal1", 1905.32, 1700.0],
  ["TopMetal1", 1905.32, 1900.0], ["TopMetal1", 1905.32, 2100.0], ["TopMetal1", 2085.32, 100.0], ["TopMetal1", 2085.32, 300.0],
  ["TopMetal1", 2085.32, 500.0], ["TopMetal1", 2085.32, 700.0], ["TopMetal1", 2085.32, 900.0], ["TopMetal1", 2085.32, 1100.0],
  ["TopMetal1", 2085.32, 1300.0], ["TopMetal1", 2085.32, 1500.0], ["TopMetal1", 2085.32, 1700.0], ["TopMetal1", 2085.32, 1900.0],
  ["TopMetal1", 2085.32, 2100.0], ["TopMetal1", 2295.32, 100.0], ["TopMetal1", 2295.32, 300.0], ["TopMetal1", 2295.32, 500.0],
  ["TopMetal1", 2295.32, 700.0], ["TopMetal1", 2295.32, 900.0], ["TopMetal1", 2295.32, 1100.0], ["TopMetal1", 2295.32, 1300.0],
  ["TopMetal1", 2295.32, 1500.0], ["TopMetal1", 2295.32, 1700.0], ["TopMetal1", 2295.32, 1900.0], ["TopMetal1", 2295.32, 2100.0],
  ["TopMetal1", 2505.32, 100.0], ["TopMetal1", 2505.32, 300.0], ["TopMetal1", 2505.32, 500.0], ["TopMetal1", 2505.32, 700.0],
  ["TopMetal1", 2505.32, 900.0], ["TopMetal1", 2505.32, 1100.0], ["TopMetal1", 2505.32, 1300.0], ["TopMetal1", 2505.32, 1500.0],
  ["TopMetal1", 2505.32, 1700.0], ["TopMetal1", 2505.32, 1900.0], ["TopMetal1", 2505.32, 2100.0], ["TopMetal1", 2685.32, 100.0],
  ["TopMetal1", 2685.32, 300.0], ["TopMetal1", 2685.32, 500.0], ["TopMetal1", 2685.32, 700.0], ["TopMetal1", 2685.32, 900.0],
  ["TopMetal1", 2685.32, 1100.0], ["TopMetal1", 2685.32, 1300.0], ["TopMetal1", 2685.32, 1500.0], ["TopMetal1", 2685.32, 1700.0],
  ["TopMetal1", 2685.32, 1900.0], ["TopMetal1", 2685.32, 2100.0],
]
sources.VSS = [
  ["TopMetal1", 90.32, 100.0], ["TopMetal1", 90.32, 300.0], ["TopMetal1", 90.32, 500.0], ["TopMetal1", 90.32, 700.0],
  ["TopMetal1", 90.32, 900.0], ["TopMetal1", 90.32, 1100.0], ["TopMetal1", 90.32, 1300.0], ["TopMetal1", 90.32, 1500.0],
  ["TopMetal1", 90.32, 1700.0], ["TopMetal1", 90.32, 1900.0], ["TopMetal1", 90.32, 2100.0], ["TopMetal1", 300.32, 100.0],
  ["TopMetal1", 300.32, 300.0], ["TopMetal1", 300.32, 500.0], ["TopMetal1", 300.32, 700.0], ["TopMetal1", 300.32, 900.0],
  ["TopMetal1", 300.32, 1100.0], ["TopMetal1", 300.32, 1300.0], ["TopMetal1", 300.32, 1500.0], ["TopMetal1", 300.32, 1700.0],
  ["TopMetal1", 300.32, 1900.0], ["TopMetal1", 300.32, 2100.0], ["TopMetal1", 510.32, 100.0], ["TopMetal1", 510.32, 300.0],
  ["TopMetal1", 510.32, 500.0], ["TopMetal1", 510.32, 700.0], ["TopMetal1", 510.32, 900.0], ["TopMetal1", 510.32, 1100.0],
  ["TopMetal1", 510.32, 1300.0], ["TopMetal1", 510.32, 1500.0], ["TopMetal1", 510.32, 1700.0], ["TopMetal1", 510.32, 1900.0],
  ["TopMetal1", 510.32, 2100.0], ["TopMetal1", 690.32, 100.0], ["TopMetal1", 690.32, 300.0], ["TopMetal1", 690.32, 500.0],
  ["TopMetal1", 690.32, 700.0], ["TopMetal1", 690.32, 900.0], ["TopMetal1", 690.32, 1100.0], ["TopMetal1", 690.32, 1300.0],
  ["TopMetal1", 690.32, 1500.0], ["TopMetal1", 690.32, 1700.0], ["TopMetal1", 690.32, 1900.0], ["TopMetal1", 690.32, 2100.0],
  ["TopMetal1", 900.32, 100.0], ["TopMetal1", 900.32, 300.0], ["TopMetal1", 900.32, 500.0], ["TopMetal1", 900.32, 700.0],
  ["TopMetal1", 900.32, 900.0], ["TopMetal1", 900.32, 1100.0], ["TopMetal1", 900.32, 1300.0], ["TopMetal1", 900.32, 1500.0],
  ["TopMetal1", 900.32, 1700.0], ["TopMetal1", 900.32, 1900.0], ["TopMetal1", 900.32, 2100.0], ["TopMetal1", 1110.32, 100.0],
  ["TopMetal1", 1110.32, 300.0], ["TopMetal1", 1110.32, 500.0], ["TopMetal1", 1110.32, 700.0], ["TopMetal1", 1110.32, 900.0],
  ["TopMetal1", 1110.32, 1100.0], ["TopMetal1", 1110.32, 1300.0], ["TopMetal1", 1110.32, 1500.0], ["TopMetal1", 1110.32, 1700.0],
  ["TopMetal1", 1110.32, 1900.0], ["TopMetal1", 1110.32, 2100.0], ["TopMetal1", 1290.32, 100.0], ["TopMetal1", 1290.32, 300.0],
  ["TopMetal1", 1290.32, 500.0], ["TopMetal1", 1290.32, 700.0], ["TopMetal1", 1290.32, 900.0], ["TopMetal1", 1290.32, 1100.0],
  ["TopMetal1", 1290.32, 1300.0], ["TopMetal1", 1290.32, 1500.0], ["TopMetal1", 1290.32, 1700.0], ["TopMetal1", 1290.32, 1900.0],
  ["TopMetal1", 1290.32, 2100.0], ["TopMetal1", 1500.32, 100.0], ["TopMetal1", 1500.32, 300.0], ["TopMetal1", 1500.32, 500.0],
  ["TopMetal1", 1500.32, 700.0], ["TopMetal1", 1500.32, 900.0], ["TopMetal1", 1500.32, 1100.0], ["TopMetal1", 1500.32, 1300.0],
  ["TopMetal1", 1500.32, 1500.0], ["TopMetal1", 1500.32, 1700.0], ["TopMetal1", 1500.32, 1900.0], ["TopMetal1", 1500.32, 2100.0],
  ["TopMetal1", 1710.32, 100.0], ["TopMetal1", 1710.32, 300.0], ["TopMetal1", 1710.32, 500.0], ["TopMetal1", 1710.32, 700.0],
  ["TopMetal1", 1710.32, 900.0], ["TopMetal1", 1710.32, 1100.0], ["TopMetal1", 1710.32, 1300.0], ["TopMetal1", 1710.32, 1500.0],
  ["TopMetal1", 1710.32, 1700.0], ["TopMetal1", 1710.32, 1900.0], ["TopMetal1", 1710.32, 2100.0], ["TopMetal1", 1890.32, 100.0],
  ["TopMetal1", 1890.32, 300.0], ["TopMetal1", 1890.32, 500.0], ["TopMetal1", 1890.32, 700.0], ["TopMetal1", 1890.32, 900.0],
  ["TopMetal1", 1890.32, 1100.0], ["TopMetal1", 1890.32, 1300.0], ["TopMetal1", 1890.32, 1500.0], ["TopMetal1", 1890.32, 1700.0],
  ["TopMetal1", 1890.32, 1900.0], ["TopMetal1", 1890.32, 2100.0], ["TopMetal1", 2100.32, 100.0], ["TopMetal1", 2100.32, 300.0],
  ["TopMetal1", 2100.32, 500.0], ["TopMetal1", 2100.32, 700.0], ["TopMetal1", 2100.32, 900.0], ["TopMetal1", 2100.32, 1100.0],
  ["TopMetal1", 2100.32, 1300.0], ["TopMetal1", 2100.32, 1500.0], ["TopMetal1", 2100.32, 1700.0], ["TopMetal1", 2100.32, 1900.0],
  ["TopMetal1", 2100.32, 2100.0], ["TopMetal1", 2310.32, 100.0], ["TopMetal1", 2310.32, 300.0], ["TopMetal1", 2310.32, 500.0],
  ["TopMetal1", 2310.32, 700.0], ["TopMetal1", 2310.32, 900.0], ["TopMetal1", 2310.32, 1100.0], ["TopMetal1", 2310.32, 1300.0],
  ["TopMetal1", 2310.32, 1500.0], ["TopMetal1", 2310.32, 1700.0], ["TopMetal1", 2310.32, 1900.0], ["TopMetal1", 2310.32, 2100.0],
  ["TopMetal1", 2490.32, 100.0], ["TopMetal1", 2490.32, 300.0], ["TopMetal1", 2490.32, 500.0], ["TopMetal1", 2490.32, 700.0],
  ["TopMetal1", 2490.32, 900.0], ["TopMetal1", 2490.32, 1100.0], ["TopMetal1", 2490.32, 1300.0], ["TopMetal1", 2490.32, 1500.0],
  ["TopMetal1", 2490.32, 1700.0], ["TopMetal1", 2490.32, 1900.0], ["TopMetal1", 2490.32, 2100.0], ["TopMetal1", 2700.32, 100.0],
  ["TopMetal1", 2700.32, 300.0], ["TopMetal1", 2700.32, 500.0], ["TopMetal1", 2700.32, 700.0], ["TopMetal1", 2700.32, 900.0],
  ["TopMetal1", 2700.32, 1100.0], ["TopMetal1", 2700.32, 1300.0], ["TopMetal1", 2700.32, 1500.0], ["TopMetal1", 2700.32, 1700.0],
  ["TopMetal1", 2700.32, 1900.0], ["TopMetal1", 2700.32, 2100.0],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_link_core.core_down", "u_apb_link_peer.peer_down", "u_apb_regs.cal_request", "u_apb_regs.commit_request", "u_apb_regs.core_stop", "u_apb_regs.mirror_request", "u_apb_regs.readout_request", "u_core_bridge.cal_acknowledge", "u_core_bridge.commit_acknowledge", "u_core_bridge.mirror_acknowledge", "u_core_bridge.readout_acknowledge", "u_core_clock_root.u_stop_sync.sync_out", "u_event_fifo.rd_gray", "u_event_fifo.wr_gray", "u_out_link_core.core_down", "u_out_link_peer.peer_down", "u_pixel_fifo.rd_gray", "u_pixel_fifo.wr_gray", "u_rx_link_core.core_down", "u_rx_link_peer.peer_down"]
reason = "link states, handshake toggles, the clock-stop level and Gray buffer pointers, each a single flip-flop output into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "out_rst_n", "apb_rst_n"]
to = ["u_core_reset_sequencer.u_port_sync.first_stage", "u_rx_reset_sequencer.u_port_sync.first_stage", "u_out_reset_sequencer.u_port_sync.first_stage", "u_apb_reset_sequencer.u_port_sync.first_stage"]
reason = "each reset port is synchronized to the free core clock by its sequencer before it resets anything"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset_sequencer.delay_line[13]", "u_out_reset_sequencer.delay_line[13]", "u_rx_reset_sequencer.delay_line[13]", "u_core_reset_sequencer.delay_line[13]"]
reason = "a sequencer's delayed assertion resets the two-flop synchronizer and distribution stage of each chain that it asserts (the core's also those of the rx, out and apb peer chains), which release on the chain's own clock"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.g_row[*].word", "u_event_fifo.g_row[*].word"]
to = ["u_pixel_fifo.rd_data", "u_event_fifo.rd_data"]
reason = "buffer words, read only at rows that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.commit_settings", "u_apb_regs.cal_request_write", "u_apb_regs.cal_request_pixel", "u_apb_regs.cal_request_data"]
to = ["u_core_bridge.pending_settings", "u_core_bridge.cal_pending_write", "u_core_bridge.cal_pending_pixel", "u_core_bridge.cal_pending_data"]
reason = "transfer registers held unchanged while their request toggle is visible; the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.mirror_frame_count", "u_core_bridge.mirror_commit_frame", "u_core_bridge.mirror_dropped_beats", "u_core_bridge.mirror_cluster_count", "u_core_bridge.mirror_reject_count", "u_core_bridge.mirror_readout_count", "u_core_bridge.mirror_clear_done", "u_core_bridge.cal_acknowledge_data"]
to = ["u_apb_regs.mirrored_frame_count", "u_apb_regs.mirrored_commit_frame", "u_apb_regs.mirrored_dropped_beats", "u_apb_regs.mirrored_cluster_count", "u_apb_regs.mirrored_reject_count", "u_apb_regs.mirrored_readout_count", "u_apb_regs.mirrored_clear_done", "u_apb_regs.cal_read_data"]
reason = "status captured in the core and held while the acknowledge toggle is visible; the apb side loads it on the synchronized toggle"
