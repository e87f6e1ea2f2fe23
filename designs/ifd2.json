{
  "top": "ifd2",
  "files": [
    "rtl/ifd_pkg.sv",
    "rtl/ifd_acc_adder.sv",
    "rtl/ifd_apb.sv",
    "rtl/ifd_carry_save_tree.sv",
    "rtl/ifd_classifier.sv",
    "rtl/ifd_clock_gate.sv",
    "rtl/ifd_correlation.sv",
    "rtl/ifd_csr.sv",
    "rtl/ifd_dump.sv",
    "rtl/ifd_history.sv",
    "rtl/ifd_input.sv",
    "rtl/ifd_lane.sv",
    "rtl/ifd_log_code.sv",
    "rtl/ifd_mul_cs.sv",
    "rtl/ifd_output.sv",
    "rtl/ifd_regfile.sv",
    "rtl/ifd_reset_sync.sv",
    "rtl/ifd_spectrogram.sv",
    "rtl/ifd_sram_256x128.sv",
    "rtl/ifd_sram_256x256.sv",
    "rtl/ifd_sram_64x256.sv",
    "rtl/ifd_sync.sv",
    "rtl/ifd.sv",
    "rtl/ifd2/ifd2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifd_tb",
    "files": [
      "tb/ifd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ifd2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/ifd2",
      "+test=boundaries +cases=tests/cases/ifd2",
      "+test=table +cases=tests/cases/ifd2",
      "+test=extremes +cases=tests/cases/ifd2",
      "+test=dump +cases=tests/cases/ifd2",
      "+test=gaps +cases=tests/cases/ifd2",
      "+test=offsets +cases=tests/cases/ifd2",
      "+test=framing,framing_gap +cases=tests/cases/ifd2",
      "+test=backpressure +cases=tests/cases/ifd2",
      "+test=resets +cases=tests/cases/ifd2",
      "+test=registers +cases=tests/cases/ifd2",
      "+test=sweep +cases=tests/cases/ifd2"
    ],
    "defines": {
      "IFD_TOP": "ifd2"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ifd_func.sdc",
      "constraints/ifd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Static Low-Power, High-Performance 32-bit Carry Skip Adder"
    ]
  }
}
