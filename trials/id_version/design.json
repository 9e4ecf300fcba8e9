{
  "top": "malatya_bist",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/nco.sv",
    "rtl/cordic_rot.sv",
    "rtl/tone_gen.sv",
    "rtl/dac_mixer.sv",
    "rtl/dac_port.sv",
    "rtl/dfe_port.sv",
    "rtl/adc_port.sv",
    "rtl/sample_fifo.sv",
    "rtl/analyzer_bin.sv",
    "rtl/capture.sv",
    "rtl/sweep_seq.sv",
    "trials/id_version/reg_bank.sv",
    "rtl/mem_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/malatya_bist.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "adc_fclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "malatya_bist_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/malatya_bist_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mission",
      "+test=ahb",
      "+test=capture",
      "+test=pingpong",
      "+test=resets +verilator+rand+reset+2",
      "+test=fifo",
      "+test=results",
      "+test=endings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/malatya_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
