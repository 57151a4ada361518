{
  "top": "quinoa_vcat",
  "files": [
    "build/eco/rtl/vcat_pkg.sv",
    "build/eco/rtl/vcat_member_pkg.sv",
    "build/eco/rtl/vcat_alarm_count.sv",
    "build/eco/rtl/vcat_clock_gate.sv",
    "build/eco/rtl/vcat_sync.sv",
    "build/eco/rtl/vcat_reset_sync.sv",
    "build/eco/rtl/vcat_apb_bridge.sv",
    "build/eco/rtl/vcat_apb_slave.sv",
    "build/eco/rtl/vcat_sram_256x64.sv",
    "build/eco/rtl/vcat_sram_512x16.sv",
    "build/eco/rtl/vcat_sram_512x32.sv",
    "build/eco/rtl/vcat_sram_512x64.sv",
    "build/eco/rtl/vcat_sram_64x64.sv",
    "build/eco/rtl/vcat_bank.sv",
    "build/eco/rtl/vcat_bank_channel.sv",
    "build/eco/rtl/vcat_egress_fifo.sv",
    "build/eco/rtl/vcat_group_state.sv",
    "build/eco/rtl/vcat_member_access.sv",
    "build/eco/rtl/vcat_member_framing.sv",
    "build/eco/rtl/vcat_member_multiframe.sv",
    "build/eco/rtl/vcat_member_sender.sv",
    "build/eco/rtl/vcat_member.sv",
    "build/eco/rtl/vcat_reassembly.sv",
    "build/eco/rtl/vcat_registers.sv",
    "build/eco/rtl/vcat_scheduler.sv",
    "build/eco/rtl/vcat_write_lane.sv",
    "build/eco/rtl/quinoa_vcat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quinoa_vcat_tb",
    "files": [
      "build/eco/tb/vcat_tb_pkg.sv",
      "build/eco/tb/vcat_tb_apb.sv",
      "build/eco/tb/quinoa_vcat_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mfi_wrap +seed=2",
      "+test=bringup +seed=3",
      "+test=lom_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +seed=5",
      "+test=half_range +seed=6",
      "+test=stalled_chunk +seed=7",
      "+test=alignment +seed=8",
      "+test=group_events +seed=10 +event_meeting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/quinoa_vcat.func.sdc"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "vcat_member"
  ],
  "goal": {
    "figure": "bench_ingress_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
