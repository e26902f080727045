{
  "top": "duc",
  "files": [
    "rtl/duc_pkg.sv",
    "rtl/halfband_pkg.sv",
    "rtl/band_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_loader.sv",
    "rtl/composite_halfband.sv",
    "rtl/cordic_gain.sv",
    "rtl/cordic_rotator.sv",
    "rtl/cordic_stage.sv",
    "rtl/coupled_fir.sv",
    "rtl/dac_output.sv",
    "rtl/duc.sv",
    "rtl/fir_multiplier.sv",
    "rtl/fir_round.sv",
    "rtl/fir_subfilter.sv",
    "rtl/halfband_2.sv",
    "rtl/halfband_lane.sv",
    "rtl/halfband_round.sv",
    "rtl/halfband_shared.sv",
    "rtl/input_stage.sv",
    "rtl/nco.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_core_port.sv",
    "rtl/reg_file.sv",
    "rtl/reset_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/update_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "reg_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "tb/duc_tb.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=retune +verilator+error+limit+100",
      "+test=core_reset +verilator+error+limit+100",
      "+test=port_reset +verilator+error+limit+100",
      "+test=band_enable +verilator+error+limit+100",
      "+test=slot_phases +verilator+error+limit+100",
      "+test=full_scale +verilator+error+limit+100",
      "+test=realign +verilator+error+limit+100",
      "+test=load_race +verilator+error+limit+100",
      "+test=registers +verilator+error+limit+100",
      "+test=test_mode +verilator+error+limit+100",
      "+test=dac_format +verilator+error+limit+100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
