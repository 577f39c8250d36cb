{
  "top": "sepik_smg",
  "files": [
    "rtl/smg_pkg.sv",
    "rtl/smg_sync2.sv",
    "rtl/smg_reset_sync.sv",
    "rtl/smg_clock_gate.sv",
    "rtl/smg_sram_1p.sv",
    "rtl/smg_sram_2p.sv",
    "rtl/smg_est_in.sv",
    "rtl/smg_est_buffer.sv",
    "rtl/smg_factor_bank.sv",
    "rtl/smg_code_bank.sv",
    "rtl/smg_seq.sv",
    "rtl/smg_convolver.sv",
    "rtl/smg_whitener.sv",
    "rtl/smg_front_end.sv",
    "rtl/smg_gram.sv",
    "rtl/smg_lane.sv",
    "rtl/smg_store.sv",
    "rtl/smg_resp_reader.sv",
    "rtl/smg_gram_out.sv",
    "rtl/smg_resp_out.sv",
    "rtl/smg_reg_port.sv",
    "rtl/smg_reg_file.sv",
    "rtl/smg_bist.sv",
    "rtl/sepik_smg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.51, "target_ns": 6.51},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "smg_tb",
    "files": ["tb/smg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=banks",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=bist",
      "+test=bist_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smg_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "slot_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
