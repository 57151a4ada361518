{
  "top": "quinoa_vcat",
  "files": [
    "rtl/vcat_pkg.sv",
    "rtl/vcat_member_pkg.sv",
    "rtl/vcat_alarm_count.sv",
    "rtl/vcat_clock_gate.sv",
    "rtl/vcat_sync.sv",
    "rtl/vcat_reset_sync.sv",
    "rtl/vcat_apb_bridge.sv",
    "rtl/vcat_apb_slave.sv",
    "rtl/vcat_sram_256x64.sv",
    "rtl/vcat_sram_512x16.sv",
    "rtl/vcat_sram_512x32.sv",
    "rtl/vcat_sram_512x64.sv",
    "rtl/vcat_sram_64x64.sv",
    "rtl/vcat_bank.sv",
    "rtl/vcat_bank_channel.sv",
    "rtl/vcat_egress_fifo.sv",
    "rtl/vcat_group_state.sv",
    "rtl/vcat_member_access.sv",
    "rtl/vcat_member_framing.sv",
    "rtl/vcat_member_multiframe.sv",
    "rtl/vcat_member_sender.sv",
    "rtl/vcat_member.sv",
    "rtl/vcat_reassembly.sv",
    "rtl/vcat_registers.sv",
    "rtl/vcat_scheduler.sv",
    "rtl/vcat_write_lane.sv",
    "rtl/quinoa_vcat.sv"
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
      "tb/vcat_tb_pkg.sv",
      "tb/vcat_tb_apb.sv",
      "tb/quinoa_vcat_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=group_events +seed=10 +event_meeting",
      "+test=handover +seed=15",
      "+test=realign_count +seed=13"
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
