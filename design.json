{
  "top": "quire_rlm",
  "files": [
    "rtl/quire_pkg.sv",
    "rtl/append_ingress.sv",
    "rtl/append_pipeline.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_master.sv",
    "rtl/cg_cell.sv",
    "rtl/chunk_allocator.sv",
    "rtl/chunk_writer.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/count_array.sv",
    "rtl/csr_block.sv",
    "rtl/descriptor_cache.sv",
    "rtl/drain_egress.sv",
    "rtl/drain_streams.sv",
    "rtl/drain_tracker.sv",
    "rtl/flush_sequencer.sv",
    "rtl/mem_crossing.sv",
    "rtl/memory_arbiter.sv",
    "rtl/port_gate.sv",
    "rtl/quire_rlm.sv",
    "rtl/read_buffer.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_banks.sv",
    "rtl/slot_table.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quire_rlm_tb",
    "files": [
      "tb/quire_tb_pkg.sv",
      "model/quire_ref.sv",
      "tb/axi_memory.sv",
      "tb/axi_checker.sv",
      "tb/axil_master.sv",
      "tb/quire_rlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=slot_thrash",
      "+test=desc_thrash",
      "+test=free_ring",
      "+test=drain_stall",
      "+test=flush",
      "+test=axi_error",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=resets",
      "+test=csr"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/quire_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_append_rays_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
