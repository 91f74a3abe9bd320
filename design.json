{
  "top": "aisrx",
  "files": [
    "rtl/aisrx.sv",
    "rtl/axi_slave.sv",
    "rtl/canceller.sv",
    "rtl/canceller_cordic.sv",
    "rtl/canceller_divider.sv",
    "rtl/canceller_envelope_table.sv",
    "rtl/canceller_multiplier.sv",
    "rtl/canceller_pulse_table.sv",
    "rtl/canceller_regenerator.sv",
    "rtl/canceller_sine_table.sv",
    "rtl/channelizer.sv",
    "rtl/channelizer_accumulator.sv",
    "rtl/channelizer_coefficients.sv",
    "rtl/channelizer_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/lane.sv",
    "rtl/lane_expected_table.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_metric.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_nco.sv",
    "rtl/lane_sine_table.sv",
    "rtl/lane_tap_table.sv",
    "rtl/lane_timing.sv",
    "rtl/lane_viterbi.sv",
    "rtl/mbist.sv",
    "rtl/msg_fifo.sv",
    "rtl/postproc.sv",
    "rtl/postproc_hdlc.sv",
    "rtl/postproc_pack.sv",
    "rtl/postproc_position.sv",
    "rtl/postproc_reader.sv",
    "rtl/postproc_trace.sv",
    "rtl/record_store.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_gate.sv",
    "rtl/scheduler.sv",
    "rtl/snapshot.sv",
    "rtl/snapshot_arbiter.sv",
    "rtl/snapshot_broadcast.sv",
    "rtl/sram_sp.sv",
    "rtl/sync_bit.sv",
    "rtl/tap.sv"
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
      "tb/aisrx_port_checker.sv",
      "tb/aisrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 88,
    "plusargs": [
      "+test=regs",
      "+test=single",
      "+test=delays +window_reset",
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
  "model": "model/receiver.py",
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
