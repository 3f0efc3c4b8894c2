// synthesis sources, one path a line from the repository root; append new rtl here
fpga/flow/ecp5_cells.sv
rtl/common/lm_fixed_pkg.sv
rtl/link/lm_link_pkg.sv
rtl/core/reenc/lm_reenc_tables_pkg.sv
rtl/mem/lm_store_pkg.sv
rtl/core/lm_core.sv
rtl/core/lm_core_intake.sv
rtl/core/lm_core_slot.sv
rtl/core/lm_core_slot_fifo.sv
rtl/core/lm_weight_writer.sv
rtl/core/lms/lm_lms_lane.sv
rtl/core/pilot/lm_pilot.sv
rtl/core/pilot/lm_pilot_angle.sv
rtl/core/pilot/lm_pilot_correct.sv
rtl/core/pilot/lm_pilot_derotate.sv
rtl/core/pilot/lm_pilot_estimate.sv
rtl/core/pilot/lm_pilot_loop.sv
rtl/core/pilot/lm_pilot_table.sv
rtl/core/power/isqrt.sv
rtl/core/power/lm_power.sv
rtl/core/qr/add_subtract.sv
rtl/core/qr/lm_qr_lane.sv
rtl/core/qr/qr_boundary.sv
rtl/core/qr/qr_delay.sv
rtl/core/qr/qr_last_diagonal.sv
rtl/core/qr/qr_ram.sv
rtl/core/qr/qr_rotate_cell.sv
rtl/core/qr/qr_scale.sv
rtl/core/qr/qr_substitute.sv
rtl/core/qr/recip.sv
rtl/core/qr/restart_add_subtract.sv
rtl/core/qr/select_add_subtract.sv
rtl/core/reenc/lm_reenc.sv
rtl/core/reenc/lm_reenc_bcc.sv
rtl/core/reenc/lm_reenc_fetch.sv
rtl/core/reenc/lm_reenc_interleaver.sv
rtl/core/reenc/lm_reenc_mapper.sv
rtl/core/reenc/lm_reenc_pilots.sv
rtl/core/reenc/lm_reenc_puncture.sv
rtl/core/reenc/lm_reenc_stream_parser.sv
rtl/core/store/lm_symbol_store.sv
rtl/host/lm_host.sv
rtl/host/lm_host_core_registers.sv
rtl/host/lm_host_mem_registers.sv
rtl/host/lm_host_protocol.sv
rtl/host/lm_host_readout.sv
rtl/host/lm_host_target.sv
rtl/host/lm_host_tx_registers.sv
rtl/host/lm_host_usb_fifo.sv
rtl/trace/lm_trace.sv
rtl/trace/lm_trace_capture.sv
rtl/trace/lm_trace_probe.sv
rtl/trace/lm_trace_ram.sv
rtl/trace/lm_trace_spill.sv
rtl/link/lm_link_header_parse.sv
rtl/link/lm_link_supervisor.sv
rtl/link/lm_rx_deskew.sv
rtl/link/lm_record_crossing.sv
rtl/link/lm_rx_framer.sv
rtl/link/lm_rx_lane.sv
rtl/link/lm_rx_link.sv
rtl/link/lm_rx_tap_control.sv
rtl/link/lm_tx_framer.sv
rtl/link/lm_tx_link.sv
rtl/link/lm_tx_serializer.sv
rtl/mem/lm_mem_arbiter.sv
rtl/mem/lm_mem_store.sv
rtl/mem/lm_packet_store.sv
rtl/mem/lm_record_writer.sv
rtl/mem/lm_replay_reader.sv
rtl/mem/lm_sdram_ctrl.sv
rtl/top/lm_top.sv
rtl/top/lm_weight_unpack.sv
rtl/wrap/lm_async_fifo.sv
rtl/wrap/lm_clock_enable.sv
rtl/wrap/lm_req_ack.sv
rtl/wrap/lm_reset_sync.sv
rtl/wrap/lm_rom.sv
rtl/wrap/lm_sram_dp.sv
rtl/wrap/lm_sync2.sv
fpga/top/lm_tx_clock_start.sv
fpga/top/lm_sdram_pins.sv
fpga/top/lm_usb_pins.sv
fpga/top/lm_fpga_top.sv
