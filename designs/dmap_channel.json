{
  "top": "dmap_channel",
  "files": [
    "rtl/common/dmap_clock_gate.sv",
    "rtl/common/dmap_reset_sync.sv",
    "rtl/common/dmap_sync_bit.sv",
    "rtl/channel/channel_status.sv",
    "rtl/channel/channel_store.sv",
    "rtl/channel/dmap_channel.sv",
    "rtl/channel/opu1_demapper.sv",
    "rtl/channel/pointer_generator.sv",
    "rtl/channel/pointer_interpreter.sv",
    "rtl/channel/stm16_framer.sv",
    "rtl/channel/store_reader.sv",
    "rtl/channel/store_writer.sv"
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
    }
  ],
  "bench": {
    "top": "dmap_top_tb",
    "files": [
      "rtl/top/ahb_regs.sv",
      "rtl/top/dmap_top.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/fp_distribution.sv",
      "rtl/top/odtu12_demux.sv",
      "rtl/top/odu2_realigner.sv",
      "rtl/top/sram_256x32.sv",
      "rtl/top/xc_interleaver.sv",
      "tb/dmap_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/dmap_top_tb.sv",
      "tb/odu2_source.sv",
      "tb/xc_monitor.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0",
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
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmap_channel/setup.tcl",
    "sdc": [
      "constraints/dmap_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
