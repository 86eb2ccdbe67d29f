{
  "top": "limpkin_fec",
  "files": [
    "rtl/lf_sync.sv",
    "rtl/lf_clock_gate.sv",
    "rtl/lf_sram_64x256.sv",
    "rtl/lf_sram_256x64.sv",
    "rtl/lf_sram_256x32.sv",
    "rtl/lf_reset_sync.sv",
    "rtl/lf_branch_metric.sv",
    "rtl/lf_ingress.sv",
    "rtl/lf_acs_unit.sv",
    "rtl/lf_acs_array.sv",
    "rtl/lf_trace_forward.sv",
    "rtl/lf_block_sequencer.sv",
    "rtl/lf_survivor_banks.sv",
    "rtl/lf_decode_tracer.sv",
    "rtl/lf_competitor_tracer.sv",
    "rtl/lf_alt_logger.sv",
    "rtl/lf_byte_packer.sv",
    "rtl/lf_syndrome.sv",
    "rtl/lf_trellis.sv",
    "rtl/lf_gf_mult.sv",
    "rtl/lf_gf_scale.sv",
    "rtl/lf_gf_inverse.sv",
    "rtl/lf_gf_basis.sv",
    "rtl/lf_gf_power_rom.sv",
    "rtl/lf_frame_store.sv",
    "rtl/lf_rs_solver.sv",
    "rtl/lf_rs_chien.sv",
    "rtl/lf_rs_forney.sv",
    "rtl/lf_rs_decoder.sv",
    "rtl/lf_retry.sv",
    "rtl/lf_egress.sv",
    "rtl/lf_rs_path.sv",
    "rtl/lf_regs.sv",
    "rtl/lf_counters.sv",
    "rtl/lf_id_bit.sv",
    "rtl/lf_tap.sv",
    "rtl/lf_bist.sv",
    "rtl/limpkin_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "lite_clk", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "limpkin_fec_tb",
    "files": [
      "tb/sram/lf_sram_fault_pkg.sv",
      "tb/sram/lf_sram_model.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/lf_tb_stream_source.sv",
      "tb/lf_tb_stream_sink.sv",
      "tb/lf_tb_lite_master.sv",
      "tb/lf_tb_tap_driver.sv",
      "tb/lf_tb_port_rules.sv",
      "tb/limpkin_fec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=rescue +then=retry_pace",
      "+test=framing",
      "+test=flush",
      "+test=registers",
      "+test=resets",
      "+test=tap",
      "+test=bist_traffic",
      "+test=marker",
      "+test=unmerged +then=retry_boundary",
      "+test=modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/limpkin_fec_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/limpkin_fec.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
