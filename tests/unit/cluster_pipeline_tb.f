rtl/cpr_pkg.sv
rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/gated_register.sv
rtl/cal_mem.sv
tests/unit/sram_512x64_model.sv
rtl/calibration_lane.sv
rtl/calibration.sv
rtl/row_window.sv
rtl/cluster_lane.sv
rtl/cluster_queue.sv
rtl/cluster_pipeline.sv
tests/unit/cluster_pipeline_tb.sv
