{
 "top": "ibis_tile",
 "files": [
  "rtl/ibis_pkg.sv",
  "rtl/ibis_aging_fifo.sv",
  "rtl/ibis_clock_gate.sv",
  "rtl/ibis_data_eject.sv",
  "rtl/ibis_data_inject.sv",
  "rtl/ibis_data_lane.sv",
  "rtl/ibis_data_slot_use.sv",
  "rtl/ibis_fifo.sv",
  "rtl/ibis_filter.sv",
  "rtl/ibis_filter_bank.sv",
  "rtl/ibis_filter_counter.sv",
  "rtl/ibis_filter_index.sv",
  "rtl/ibis_reg_node.sv",
  "rtl/ibis_req_lane.sv",
  "rtl/ibis_request_queue.sv",
  "rtl/ibis_ring_station_ccw.sv",
  "rtl/ibis_ring_station_cw.sv",
  "rtl/ibis_rsp_table.sv",
  "rtl/ibis_snoop_port.sv",
  "rtl/ibis_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ring_clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  }
 ],
 "reset": {
  "port": "ring_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ibis_tile_tb",
  "files": [
   "tb/ibis_ref_pkg.sv",
   "tb/ibis_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=saturate,filter",
   "+test=slow_cluster",
   "+test=bounce",
   "+test=registers",
   "+test=reset",
   "+test=order",
   "+test=hole_wait,starve,ccw_mark",
   "+test=reservation,header_reuse"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/ibis_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/ibis_tile.sdc"
  ]
 },
 "goal": {
  "figure": "bench_snoop_rate_pm",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
