{
  "top": "aisrx",
  "files": [
    "build/eco/src/rtl/aisrx.sv",
    "build/eco/src/rtl/axi_slave.sv",
    "build/eco/src/rtl/canceller.sv",
    "build/eco/src/rtl/canceller_cordic.sv",
    "build/eco/src/rtl/canceller_divider.sv",
    "build/eco/src/rtl/canceller_multiplier.sv",
    "build/eco/src/rtl/canceller_pulse_table.sv",
    "build/eco/src/rtl/canceller_regenerator.sv",
    "build/eco/src/rtl/canceller_sine_table.sv",
    "build/eco/src/rtl/channelizer.sv",
    "build/eco/src/rtl/channelizer_accumulator.sv",
    "build/eco/src/rtl/channelizer_coefficients.sv",
    "build/eco/src/rtl/channelizer_multiplier.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/lane_expected_table.sv",
    "build/eco/src/rtl/lane_filter.sv",
    "build/eco/src/rtl/lane_metric.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/lane_nco.sv",
    "build/eco/src/rtl/lane_sine_table.sv",
    "build/eco/src/rtl/lane_tap_table.sv",
    "build/eco/src/rtl/lane_timing.sv",
    "build/eco/src/rtl/lane_viterbi.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/msg_fifo.sv",
    "build/eco/src/rtl/postproc.sv",
    "build/eco/src/rtl/postproc_hdlc.sv",
    "build/eco/src/rtl/postproc_pack.sv",
    "build/eco/src/rtl/postproc_position.sv",
    "build/eco/src/rtl/postproc_reader.sv",
    "build/eco/src/rtl/postproc_trace.sv",
    "build/eco/src/rtl/record_store.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/scan_out_gate.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/snapshot.sv",
    "build/eco/src/rtl/snapshot_arbiter.sv",
    "build/eco/src/rtl/snapshot_broadcast.sv",
    "build/eco/src/rtl/sram_sp.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aisrx_tb",
    "files": [
      "build/eco/src/tb/aisrx_port_checker.sv",
      "build/eco/src/tb/aisrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 88,
    "plusargs": [
      "+test=regs",
      "+test=single",
      "+test=delays +window_reset +cases=build/eco/src/tests/cases",
      "+test=collision",
      "+test=off_grid",
      "+test=fifo_overflow",
      "+test=resets",
      "+test=reset_offsets",
      "+test=mbist",
      "+test=tap_noclk",
      "+test=record_store",
      "+test=workload"
    ]
  },
  "spec": "doc/index.rst",
  "model": "build/eco/src/model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/capture.sdc",
      "constraints/clocks.sdc",
      "constraints/crossings.sdc",
      "constraints/environment.sdc",
      "constraints/flow.sdc",
      "constraints/func.sdc",
      "constraints/functional_rates.sdc",
      "constraints/mbist.sdc",
      "constraints/ports.sdc",
      "constraints/shift.sdc",
      "constraints/shift_rates.sdc",
      "constraints/tap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
