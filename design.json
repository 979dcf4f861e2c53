{
 "top": "ibis_top",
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
  "rtl/ibis_tile.sv",
  "rtl/ibis_closing_link.sv",
  "rtl/ibis_op_issue.sv",
  "rtl/ibis_op_queue.sv",
  "rtl/ibis_op_return.sv",
  "rtl/ibis_order_point.sv",
  "rtl/ibis_reg_master.sv",
  "rtl/ibis_reg_port.sv",
  "rtl/ibis_reset_pipe.sv",
  "rtl/ibis_reset_sync.sv",
  "rtl/ibis_sync.sv",
  "rtl/ibis_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ring_clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "reg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "ring_rst_n",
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
  "top": "ibis_top_tb",
  "files": [
   "tb/ibis_ref_pkg.sv",
   "tb/ibis_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random,saturate_bank3 +seed=1",
   "+test=random,eject_ties,mark_wait +seed=2",
   "+test=random,filter_steps +seed=3",
   "+test=collide,saturate_bank0",
   "+test=registers",
   "+test=ring_reset,ring_reset_sweep",
   "+test=reg_reset",
   "+test=both_reset,both_reset_sweep",
   "+test=bounce,saturate_bank1",
   "+test=hog,saturate_bank2",
   "+test=sweep"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/ibis_ref_pkg.sv",
 "macros": [
  "ibis_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/ibis_top.sdc"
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
