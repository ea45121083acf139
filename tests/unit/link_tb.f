rtl/sync_2ff.sv
rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/reset_sequencer.sv
rtl/reset_sync.sv
rtl/reset_distribution.sv
rtl/core_clock_root.sv
rtl/link_core_side.sv
rtl/link_peer_side.sv
rtl/async_fifo.sv
tests/unit/fifo_checker.sv
tests/unit/link_checker.sv
tests/unit/link_tb.sv
