{
 "top": "onagadori_dsp_l4",
 "files": [
  "rtl/dsp_exec_pkg.sv",
  "rtl/dsp_core_pkg.sv",
  "rtl/dsp_sync.sv",
  "rtl/dsp_reset_sync.sv",
  "rtl/dsp_clock_gate.sv",
  "rtl/dsp_sram_512x32.sv",
  "rtl/dsp_sram_512x64.sv",
  "rtl/dsp_alu.sv",
  "rtl/dsp_branch_compare.sv",
  "rtl/dsp_shift_alu.sv",
  "rtl/dsp_muldiv.sv",
  "rtl/dsp_csa_tree.sv",
  "rtl/dsp_mac_lane.sv",
  "rtl/dsp_mac_unit.sv",
  "rtl/dsp_lsu_slot_decode.sv",
  "rtl/dsp_lsu_bank_capture.sv",
  "rtl/dsp_lsu_host_port.sv",
  "rtl/dsp_lsu_io_port.sv",
  "rtl/dsp_lsu_load_align.sv",
  "rtl/dsp_lsu_return.sv",
  "rtl/dsp_lsu.sv",
  "rtl/dsp_fetch.sv",
  "rtl/dsp_fetch_queue.sv",
  "rtl/dsp_loop_stack.sv",
  "rtl/dsp_pair_check.sv",
  "rtl/dsp_decode.sv",
  "rtl/dsp_scoreboard.sv",
  "rtl/dsp_int_regfile.sv",
  "rtl/dsp_vector_regfile.sv",
  "rtl/dsp_pointer_file.sv",
  "rtl/dsp_address_generator.sv",
  "rtl/dsp_bypass.sv",
  "rtl/dsp_run_control.sv",
  "rtl/dsp_core.sv",
  "rtl/dsp_reset_control.sv",
  "rtl/dsp_fifo.sv",
  "rtl/dsp_stream_in.sv",
  "rtl/dsp_stream_out.sv",
  "rtl/dsp_io_region.sv",
  "rtl/dsp_async_fifo.sv",
  "rtl/dsp_host_framer.sv",
  "rtl/dsp_packet_engine.sv",
  "rtl/dsp_host_link.sv",
  "rtl/onagadori_dsp_l4.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "host_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "onagadori_tb",
  "files": [
   "tb/onagadori_tb_pkg.sv",
   "tb/onagadori_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases_l4"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=fir",
   "+test=isa",
   "+test=pairing",
   "+test=loops",
   "+test=loop_error",
   "+test=addressing",
   "+test=conflicts",
   "+test=audio",
   "+test=host",
   "+test=random",
   "+test=core_reset",
   "+test=host_reset"
  ],
  "timescale": "1ns/1ps",
  "defines": {
   "ONAGADORI_DUT": "onagadori_dsp_l4",
   "ONAGADORI_CASES": "\"tests/cases_l4/\""
  }
 },
 "spec": "doc/specification.rst",
 "model": "model/isa_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/onagadori_dsp.sdc"
  ]
 },
 "goal": {
  "figure": "mac_efficiency",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
