{
 "top": "vtx_top",
 "files": [
  "rtl/vtx_pkg.sv",
  "rtl/vtx_clock_gate.sv",
  "rtl/vtx_sram.sv",
  "rtl/vtx_part_input.sv",
  "rtl/vtx_part_frame.sv",
  "rtl/vtx_cand_store.sv",
  "rtl/vtx_part_config.sv",
  "rtl/vtx_pair_issue.sv",
  "rtl/vtx_solver_delay.sv",
  "rtl/vtx_solver_norm.sv",
  "rtl/vtx_solver_recip.sv",
  "rtl/vtx_solver_sqrt.sv",
  "rtl/vtx_solver_mult.sv",
  "rtl/vtx_solver.sv",
  "rtl/vtx_sweep.sv",
  "rtl/vtx_vote_bank.sv",
  "rtl/vtx_vote.sv",
  "rtl/vtx_peak.sv",
  "rtl/vtx_result.sv",
  "rtl/vtx_part.sv",
  "rtl/vtx_sync.sv",
  "rtl/vtx_reset_sync.sv",
  "rtl/vtx_reset_pipe.sv",
  "rtl/vtx_clock_mux.sv",
  "rtl/vtx_ring_core.sv",
  "rtl/vtx_ring.sv",
  "rtl/vtx_ingest.sv",
  "rtl/vtx_hit_terms.sv",
  "rtl/vtx_dealer.sv",
  "rtl/vtx_collector.sv",
  "rtl/vtx_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.892857,
   "target_ns": 0.892857
  },
  {
   "port": "ring_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vtx_top_tb",
  "files": [
   "tb/vtx_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=sparse",
   "+test=malformed",
   "+test=ring",
   "+test=sweep",
   "+test=saturation",
   "+test=resets",
   "+test=ring_phase",
   "+test=reset_phase"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vtx_model.py",
 "macros": [
  "vtx_part",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vtx_top/config.mk",
  "sdc": [
   "constraints/vtx_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
