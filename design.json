{
 "top": "malawi_tso",
 "files": [
  "rtl/malawi_tso.sv",
  "rtl/tso_aligner.sv",
  "rtl/tso_axis_out.sv",
  "rtl/tso_checksum_tree.sv",
  "rtl/tso_clock_gate.sv",
  "rtl/tso_cutter.sv",
  "rtl/tso_desc_queue.sv",
  "rtl/tso_header_builder.sv",
  "rtl/tso_payload_writer.sv",
  "rtl/tso_read_req.sv",
  "rtl/tso_reg_cdc.sv",
  "rtl/tso_regs.sv",
  "rtl/tso_reset_pipe.sv",
  "rtl/tso_segment_queue.sv",
  "rtl/tso_sram_ident.sv",
  "rtl/tso_sram_payload.sv",
  "rtl/tso_sram_template.sv",
  "rtl/tso_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "malawi_tso_tb",
  "files": [
   "tb/malawi_tso_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 2,
  "plusargs": [
   "+test=workload",
   "+test=vxlan_frag",
   "+test=plain_sizes",
   "+test=mtu_options",
   "+test=backpressure +seed=1",
   "+test=template_change",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reg_inflight",
   "+test=cpl_error",
   "+test=queue_corner",
   "+test=backpressure +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tso_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/malawi_tso.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mac_beat_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
