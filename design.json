{
  "top": "sombor_lls",
  "files": [
    "rtl/lls_sync.sv",
    "rtl/lls_reset_sync.sv",
    "rtl/lls_clock_mux.sv",
    "rtl/lls_clock_gate.sv",
    "rtl/lls_sram_256x128.sv",
    "rtl/lls_rf_128x64.sv",
    "rtl/lls_rf_64x64.sv",
    "rtl/lls_crc32.sv",
    "rtl/lls_ring_eject.sv",
    "rtl/lls_tx_packer.sv",
    "rtl/lls_replay.sv",
    "rtl/lls_tx_link.sv",
    "rtl/lls_phy_fifo.sv",
    "rtl/lls_phy_tx.sv",
    "rtl/lls_phy_rx.sv",
    "rtl/lls_rx_link.sv",
    "rtl/lls_rx_unpacker.sv",
    "rtl/lls_rx_buffer.sv",
    "rtl/lls_credit_pool.sv",
    "rtl/lls_reg_port.sv",
    "rtl/lls_csr.sv",
    "rtl/lls_passthru.sv",
    "rtl/sombor_lls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_phy_tx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_phy_rx",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sombor_lls_tb",
    "files": [
      "tb/lls_flit.sv",
      "tb/lls_bench.sv",
      "tb/lls_scoreboard.sv",
      "tb/lls_ring_model.sv",
      "tb/lls_remote_model.sv",
      "tb/sombor_lls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retries",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers",
      "+test=pools",
      "+test=vc_hold",
      "+test=stale_credit",
      "+test=header_replay",
      "+test=link_restart",
      "+test=tx_stop",
      "+test=rx_stop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lls_scoreboard.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sombor_lls_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flit_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
