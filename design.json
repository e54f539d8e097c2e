{
  "top": "nyeri_tse",
  "files": [
    "rtl/tse_act_mem.sv",
    "rtl/tse_aux_mem.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_cond_array.sv",
    "rtl/tse_csr.sv",
    "rtl/tse_embed.sv",
    "rtl/tse_gate_unit.sv",
    "rtl/tse_mac_group.sv",
    "rtl/tse_mac_lane.sv",
    "rtl/tse_mask_applier.sv",
    "rtl/tse_regport.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_sequencer.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_sram_256x256.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_stream_in.sv",
    "rtl/tse_stream_out.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_weight_mem.sv",
    "rtl/nyeri_tse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctrl_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nyeri_tse_tb",
    "files": [
      "tb/nyeri_tse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compute_reset",
      "+test=control_reset",
      "+test=stalls +seed=3",
      "+test=stalls +seed=1",
      "+test=bad_frames",
      "+test=port_reset",
      "+test=weights",
      "+test=clock_stop",
      "+test=zeronorm",
      "+test=mask_floor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nyeri_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nyeri_tse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
