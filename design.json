{
  "top": "anc_engine",
  "files": [
    "rtl/cg_gate.sv",
    "rtl/sync_reset.sv",
    "rtl/mem_sram1024x64.sv",
    "rtl/mem_sram512x64.sv",
    "rtl/mem_sram256x32.sv",
    "rtl/orf_regfile.sv",
    "rtl/orf_writestage.sv",
    "rtl/lane_mac.sv",
    "rtl/rsw_reduce.sv",
    "rtl/rsw_tapwrite.sv",
    "rtl/ing_stream.sv",
    "rtl/hist_sequencer.sv",
    "rtl/egr_stream.sv",
    "rtl/anc_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 9.0422, "target_ns": 9.0422}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "anc_engine_tb", "files": ["tb/anc_reference_pkg.sv", "tb/anc_engine_tb.sv"], "inc": [], "data": [],
            "seconds": 20,
            "plusargs": ["+test=workload", "+test=delay", "+test=back_to_back", "+test=malformed_frames",
                         "+test=queued_config", "+test=egress_hold", "+test=readback_frame",
                         "+test=malformed_packets", "+test=saturation", "+test=egress_stall", "+test=reset",
                         "+test=backpressure +seed=7"]},
  "spec": "doc/interface.rst",
  "model": "model/anc_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
