{
  "top": "pqr",
  "files": [
    "rtl/pqr_pkg.sv",
    "rtl/pqr_clock_gate.sv",
    "rtl/pqr_reset_sync.sv",
    "rtl/pqr_sram.sv",
    "rtl/pqr_fifo.sv",
    "rtl/pqr_regfile.sv",
    "rtl/pqr_bypass.sv",
    "rtl/pqr_rate_estimate.sv",
    "rtl/pqr_rate_control.sv",
    "rtl/pqr_booth_recode.sv",
    "rtl/pqr_booth_rows.sv",
    "rtl/pqr_csa_tree.sv",
    "rtl/pqr_field_pipeline.sv",
    "rtl/pqr_neighbourhood.sv",
    "rtl/pqr_predictor.sv",
    "rtl/pqr_mapper.sv",
    "rtl/pqr_core.sv",
    "rtl/pqr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lite_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "bypass_clk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false},
    {"port": "bypass_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pqr_tb",
    "files": ["tb/pqr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=modes", "+test=sizes", "+test=rate,missing_clear", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=resets", "+test=lite", "+test=frames,count_frames,late_coder,late_last_lines,lagging_frames,lagging_frames_ny5,lagging_drops,lagging_lengths,lagging_lost,lagging_three", "+test=closed", "+test=stall_pattern,lost_last_words,stray_tag,stray_tag_late,lagged_duplicate", "+test=count_delay,lagged_current,lagged_three_current,lagged_second,lagged_second_last,lagged_three_second_last,lagged_third,lagged_third_lost"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pqr_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CCSDS 123.0-B-2"]}
}
