{
  "top": "stendal_hrc",
  "files": ["rtl/hrc_pkg.sv", "rtl/hrc_csa_tree.sv", "rtl/hrc_clock_gate.sv", "rtl/hrc_clock_mux.sv",
            "rtl/hrc_reset_sync.sv", "rtl/hrc_clocks.sv", "rtl/hrc_input.sv", "rtl/hrc_fdfir.sv",
            "rtl/hrc_rotator.sv", "rtl/hrc_halfband.sv", "rtl/hrc_bank.sv", "rtl/hrc_axil.sv",
            "rtl/hrc_sram.sv", "rtl/hrc_capture.sv", "rtl/hrc_est_lane.sv", "rtl/hrc_estimator.sv",
            "rtl/stendal_hrc.sv"],
  "inc": [],
  "clocks": [{"port": "clk_s", "period_ns": 13.033, "target_ns": 13.033},
             {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "stendal_hrc_tb",
            "files": ["tb/hrc_tb_pkg.sv", "tb/stendal_hrc_tb.sv"],
            "inc": ["tb"], "data": [], "timescale": "1ns/1ps", "seconds": 3,
            "plusargs": ["+test=workload", "+test=rejection", "+test=convergence", "+test=swaps",
                         "+test=axi", "+test=reset", "+test=dp_reset", "+test=cal_reset",
                         "+test=valid_gaps", "+test=coefficients", "+test=step_during_update"]},
  "spec": "doc/specification.rst",
  "model": "model/hrc_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of a Down Converter for a Galileo Receiver"]}
}
