{
  "top": "efmd_chip",
  "files": [
    "rtl/efmd_pkg.sv",
    "rtl/efmd_tables_pkg.sv",
    "rtl/address_checker.sv",
    "rtl/adip_demodulator.sv",
    "rtl/async_fifo.sv",
    "rtl/block_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/cmd_port.sv",
    "rtl/cmd_receiver.sv",
    "rtl/config_regs.sv",
    "rtl/efm_decode_table.sv",
    "rtl/efm_decoder.sv",
    "rtl/efmd_chip.sv",
    "rtl/efmd_core.sv",
    "rtl/fe_capture.sv",
    "rtl/frame_buffer.sv",
    "rtl/host_link.sv",
    "rtl/host_output_stage.sv",
    "rtl/host_row_reader.sv",
    "rtl/mbist.sv",
    "rtl/pi_syndrome.sv",
    "rtl/prepit_decoder.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/row_assembler.sv",
    "rtl/row_map.sv",
    "rtl/sector_control.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_pin_stage.sv",
    "rtl/sram_read_pipe.sv",
    "rtl/sram_write_pipe.sv",
    "rtl/status_regs.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_compare.sv",
    "rtl/sync_search.sv",
    "rtl/wobble_channel.sv",
    "rtl/wobble_fir.sv",
    "rtl/wobble_pll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "fe_clk",
      "period_ns": 19.1,
      "target_ns": 19.1
    },
    {
      "port": "hc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efmd_tb",
    "files": [
      "tb/efmd_tb_pkg.sv",
      "tb/efmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=plus_r",
      "+test=minus_r",
      "+test=sync_loss",
      "+test=mid_block",
      "+test=drain",
      "+test=commands",
      "+test=resets",
      "+test=reset_all",
      "+test=bist",
      "+test=virus",
      "+test=blocks",
      "+test=wobble"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
