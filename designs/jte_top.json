{
  "top": "jte_top",
  "files": [
    "rtl/common/jte_clock_gate.sv",
    "rtl/common/jte_reset_sync.sv",
    "rtl/common/jte_sram_1p_256x16.sv",
    "rtl/common/jte_sram_1p_256x32.sv",
    "rtl/common/jte_sram_1p_256x64.sv",
    "rtl/common/jte_sram_2p_256x32.sv",
    "rtl/common/jte_sync.sv",
    "rtl/lane/jte_band_engine.sv",
    "rtl/lane/jte_band_mac.sv",
    "rtl/lane/jte_band_state.sv",
    "rtl/lane/jte_lane.sv",
    "rtl/lane/jte_lane_measure.sv",
    "rtl/lane/jte_lane_regs.sv",
    "rtl/lane/jte_lane_rx.sv",
    "rtl/lane/jte_lane_stim.sv",
    "rtl/lane/jte_rx_descrambler.sv",
    "rtl/lane/jte_rx_framer.sv",
    "rtl/lane/jte_rx_gray_binary.sv",
    "rtl/lane/jte_rx_prbs.sv",
    "rtl/lane/jte_rx_regs.sv",
    "rtl/lane/jte_stim_mash.sv",
    "rtl/lane/jte_stim_nco.sv",
    "rtl/lane/jte_stim_scale.sv",
    "rtl/lane/jte_tie.sv",
    "rtl/top/jte_bonded_prbs.sv",
    "rtl/top/jte_counter.sv",
    "rtl/top/jte_deskew.sv",
    "rtl/top/jte_map_slice.sv",
    "rtl/top/jte_mask_check.sv",
    "rtl/top/jte_register_bus.sv",
    "rtl/top/jte_ring_node.sv",
    "rtl/top/jte_tie_capture.sv",
    "rtl/top/jte_top.sv",
    "rtl/top/jte_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "lane_clk0",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "lane_clk1",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "lane_clk2",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "lane_clk3",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jte_tb",
    "files": [
      "tb/jte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/stim_setup.hex",
      "tests/cases/cn_expected.hex",
      "tests/cases/band_ranges.hex",
      "tests/cases/mask_setup.hex",
      "tests/cases/tie_expected.hex",
      "tests/cases/otu_frame.hex",
      "tests/cases/error_expected.hex",
      "tests/cases/band_exact.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bonded_plus",
      "+test=bonded_minus",
      "+test=resets",
      "+test=ring",
      "+test=mapper",
      "+test=capture",
      "+test=tie",
      "+test=limits",
      "+test=reset_race",
      "+test=bond_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "jte_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jte_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
