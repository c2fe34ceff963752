{
  "top": "txe",
  "files": [
    "rtl/txe_pkg.sv",
    "rtl/txe_sram_sp256x128.sv",
    "rtl/txe_sram_sp128x64.sv",
    "rtl/txe_sram_tp128x64.sv",
    "rtl/txe_clock_gate.sv",
    "rtl/txe_sync.sv",
    "rtl/txe_reset_sync.sv",
    "rtl/txe_slice.sv",
    "rtl/txe_apb.sv",
    "rtl/txe_regs.sv",
    "rtl/txe_arb.sv",
    "rtl/txe_vlq.sv",
    "rtl/txe_sched.sv",
    "rtl/txe_fetch.sv",
    "rtl/txe_stage.sv",
    "rtl/txe_hdr.sv",
    "rtl/txe_align.sv",
    "rtl/txe_crc.sv",
    "rtl/txe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "txe_tb",
    "files": ["tb/txe_tb_pkg.sv", "tb/txe_tb.sv"],
    "inc": ["tests/cases"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mixed,arbitration +seed=1",
      "+test=mixed,arbitration +seed=2",
      "+test=fragments,credits,slots",
      "+test=apb,reset_core",
      "+test=reset_apb,reset_both,reset_overlap",
      "+test=gather_release,gather_rewrite",
      "+test=done,latency_gather,send_latency",
      "+test=credits_slots,short_messages,latency_rate",
      "+test=icrc_grh,vl_interleave",
      "+test=ready_toggle,credit_stall",
      "+test=reset_late_dma"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txe_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txe_func.sdc"]},
  "goal": {"figure": "bench_mtu_packet_cycles", "claimed": 66},
  "lineage": {"kind": "own", "documents": []}
}
