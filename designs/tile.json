{
  "top": "bcg_tile",
  "files": [
    "rtl/booth_multiplier.sv",
    "rtl/chain_adder.sv",
    "rtl/chain_node.sv",
    "rtl/dot_accumulator.sv",
    "rtl/fma_lane.sv",
    "rtl/fp_add.sv",
    "rtl/halo_fifo.sv",
    "rtl/halo_sender.sv",
    "rtl/lane_operands.sv",
    "rtl/leading_zero_counter.sv",
    "rtl/load_unit.sv",
    "rtl/operand_window.sv",
    "rtl/sequencer.sv",
    "rtl/slot_decode.sv",
    "rtl/sram_port.sv",
    "rtl/bcg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bcg_cluster_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/clock_gate.sv",
      "rtl/coef_sram.sv",
      "rtl/fp_div.sv",
      "rtl/fp_mul.sv",
      "rtl/link_stage.sv",
      "rtl/reset_pipe.sv",
      "rtl/ring_frame.sv",
      "rtl/ring_node.sv",
      "rtl/ring_status_crossing.sv",
      "rtl/ring_write_crossing.sv",
      "rtl/scalar_unit.sv",
      "rtl/stream_unit.sv",
      "rtl/sync_cell.sv",
      "rtl/vec_sram.sv",
      "rtl/bcg_cluster.sv",
      "tb/bench_pkg.sv",
      "tb/bench_chain_loop.sv",
      "tb/bench_halo_link.sv",
      "tb/bench_ring_master.sv",
      "tb/bench_stream_sink.sv",
      "tb/bench_stream_source.sv",
      "tb/bcg_cluster_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=zero_rhs +seed=2",
      "+test=diag2",
      "+test=breakdown +seed=3",
      "+test=nan",
      "+test=omega_zero",
      "+test=limit +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring",
      "+test=shift +seed=6",
      "+test=periodic +seed=7",
      "+test=cases +cases=signed_zero,cancel,tol_infinite,zero_x,rho_sign,fma_cancel,infinity +holds=exit_hold_row0,exit_hold_col2 +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-Array with Bandwidth-Reduction Mechanism for Scalable and Power-Efficient Numerical Simulations based on Finite Difference Methods (ACM Transactions on Reconfigurable Technology and Systems)"
    ]
  }
}
