{
  "top": "sector",
  "files": [
    "rtl/common/voted_register.sv",
    "rtl/tile/fabric_pattern_pkg.sv",
    "rtl/tile/carry_lookahead.sv",
    "rtl/tile/clock_gate.sv",
    "rtl/tile/cluster.sv",
    "rtl/tile/config_port.sv",
    "rtl/tile/config_store.sv",
    "rtl/tile/config_word.sv",
    "rtl/tile/crossbar.sv",
    "rtl/tile/logic_element.sv",
    "rtl/tile/switch_box.sv",
    "rtl/tile/tile.sv",
    "rtl/sector/secded_pkg.sv",
    "rtl/sector/ahb_slave.sv",
    "rtl/sector/arbiter.sv",
    "rtl/sector/check_ram.sv",
    "rtl/sector/crc16_word.sv",
    "rtl/sector/error_log.sv",
    "rtl/sector/fault_marks.sv",
    "rtl/sector/frame_bus_stage.sv",
    "rtl/sector/golden_ram.sv",
    "rtl/sector/golden_scrub.sv",
    "rtl/sector/loader.sv",
    "rtl/sector/saturating_counter.sv",
    "rtl/sector/scrubber.sv",
    "rtl/sector/secded_decode.sv",
    "rtl/sector/secded_encode.sv",
    "rtl/sector/sector.sv",
    "rtl/sector/sector_control.sv"
  ],
  "inc": [
    "tb"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sector_tb",
    "files": [
      "tb/sector_tb_pkg.sv",
      "tb/sector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framebus",
      "+test=scrub",
      "+test=secded",
      "+test=ahb",
      "+test=collide",
      "+test=reset",
      "+test=fabric",
      "+test=bad_reference",
      "+test=dense",
      "+test=readback_stream",
      "+test=sweep_double"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fabric.py",
  "macros": [
    "tile",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sector.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}