{
  "top": "dmap_top",
  "files": [
    "build/eco/rtl/common/dmap_clock_gate.sv",
    "build/eco/rtl/common/dmap_reset_sync.sv",
    "build/eco/rtl/common/dmap_sync_bit.sv",
    "build/eco/rtl/channel/channel_status.sv",
    "build/eco/rtl/channel/channel_store.sv",
    "build/eco/rtl/channel/dmap_channel.sv",
    "build/eco/rtl/channel/opu1_demapper.sv",
    "build/eco/rtl/channel/pointer_generator.sv",
    "build/eco/rtl/channel/pointer_interpreter.sv",
    "build/eco/rtl/channel/stm16_framer.sv",
    "build/eco/rtl/channel/store_reader.sv",
    "build/eco/rtl/channel/store_writer.sv",
    "build/eco/rtl/top/ahb_regs.sv",
    "build/eco/rtl/top/dmap_top.sv",
    "build/eco/rtl/top/event_counters.sv",
    "build/eco/rtl/top/fp_distribution.sv",
    "build/eco/rtl/top/odtu12_demux.sv",
    "build/eco/rtl/top/odu2_realigner.sv",
    "build/eco/rtl/top/sram_256x32.sv",
    "build/eco/rtl/top/xc_interleaver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "odu_clk",
      "period_ns": 9.564,
      "target_ns": 9.564
    },
    {
      "port": "ahb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "odu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_top_tb",
    "files": [
      "build/eco/tb/dmap_tb_pkg.sv",
      "build/eco/tb/ahb_master.sv",
      "build/eco/tb/dmap_top_tb.sv",
      "build/eco/tb/odu2_source.sv",
      "build/eco/tb/xc_monitor.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=network",
      "+test=alarms",
      "+test=framing",
      "+test=alignment",
      "+test=pointers",
      "+test=decrement",
      "+test=ndf_failure",
      "+test=ndf_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dmap_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmap_top/setup.tcl",
    "sdc": [
      "constraints/dmap_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
