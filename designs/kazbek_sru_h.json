{
  "top": "kazbek_sru_h",
  "files": [
    "rtl/sru_sync.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_sram_h.sv",
    "rtl/sru_clock_reset.sv",
    "rtl/sru_pass.sv",
    "rtl/sru_metal_bit.sv",
    "rtl/sru_select.sv",
    "rtl/sru_control.sv",
    "rtl/sru_drain.sv",
    "rtl/sru_ingress.sv",
    "rtl/sru_compact.sv",
    "rtl/sru_repack.sv",
    "rtl/sru_tree.sv",
    "rtl/sru_carry.sv",
    "rtl/sru_scatter.sv",
    "rtl/kazbek_sru_h.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.800, "target_ns": 0.800}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kazbek_sru_h_tb",
    "files": ["model/sru_model.sv", "tb/sru_tb_pkg.sv", "tb/kazbek_sru_h_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=passend +seed=4",
      "+test=overflow +seed=5",
      "+test=long +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=ctlreset +seed=9",
      "+test=random +seed=10",
      "+test=resets +seed=11",
      "+test=aborts +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sru_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/kazbek_sru.func.sdc"]},
  "goal": {"figure": "bench_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
