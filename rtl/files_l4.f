rtl/dsp_exec_pkg.sv
rtl/dsp_core_pkg.sv
rtl/dsp_sync.sv
rtl/dsp_reset_sync.sv
rtl/dsp_clock_gate.sv
rtl/dsp_sram_512x32.sv
rtl/dsp_sram_512x64.sv
rtl/dsp_alu.sv
rtl/dsp_branch_compare.sv
rtl/dsp_shift_alu.sv
rtl/dsp_muldiv.sv
rtl/dsp_csa_tree.sv
rtl/dsp_mac_lane.sv
rtl/dsp_mac_unit.sv
rtl/dsp_lsu_slot_decode.sv
rtl/dsp_lsu_bank_capture.sv
rtl/dsp_lsu_host_port.sv
rtl/dsp_lsu_io_port.sv
rtl/dsp_lsu_load_align.sv
rtl/dsp_lsu_return.sv
rtl/dsp_lsu.sv
rtl/dsp_fetch.sv
rtl/dsp_fetch_queue.sv
rtl/dsp_loop_stack.sv
rtl/dsp_pair_check.sv
rtl/dsp_decode.sv
rtl/dsp_scoreboard.sv
rtl/dsp_int_regfile.sv
rtl/dsp_vector_regfile.sv
rtl/dsp_pointer_file.sv
rtl/dsp_address_generator.sv
rtl/dsp_bypass.sv
rtl/dsp_run_control.sv
rtl/dsp_core.sv
rtl/dsp_reset_control.sv
rtl/dsp_fifo.sv
rtl/dsp_stream_in.sv
rtl/dsp_stream_out.sv
rtl/dsp_io_region.sv
rtl/dsp_async_fifo.sv
rtl/dsp_host_framer.sv
rtl/dsp_packet_engine.sv
rtl/dsp_host_link.sv
rtl/onagadori_dsp_l4.sv
