{
  "top": "bluebottle_pucch",
  "files": [
    "rtl/bluebottle_pkg.sv",
    "rtl/apb_interface.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/bluebottle_pucch.sv",
    "rtl/channel_estimator.sv",
    "rtl/channel_estimator_group.sv",
    "rtl/channel_estimator_lane.sv",
    "rtl/channel_estimator_noise.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/combiner_engine.sv",
    "rtl/combiner_interleaved_engine.sv",
    "rtl/combiner_multiplier.sv",
    "rtl/combiner_stream.sv",
    "rtl/combiner_weights.sv",
    "rtl/control_registers.sv",
    "rtl/demapper.sv",
    "rtl/demapper_llr.sv",
    "rtl/demapper_planner.sv",
    "rtl/demapper_scrambler.sv",
    "rtl/deprecoder.sv",
    "rtl/deprecoder_butterfly.sv",
    "rtl/deprecoder_engine.sv",
    "rtl/deprecoder_fifo.sv",
    "rtl/deprecoder_input.sv",
    "rtl/deprecoder_readout.sv",
    "rtl/deprecoder_sweep_butterfly.sv",
    "rtl/deprecoder_sweep_engine.sv",
    "rtl/deprecoder_twiddle.sv",
    "rtl/deprecoder_twiddle_lane.sv",
    "rtl/dmrs_generator.sv",
    "rtl/dmrs_generator_phi_table.sv",
    "rtl/dmrs_generator_setup.sv",
    "rtl/dmrs_generator_stream.sv",
    "rtl/dmrs_generator_unit_table.sv",
    "rtl/gold_sequence.sv",
    "rtl/gold_sequence_pair.sv",
    "rtl/grid_memory.sv",
    "rtl/ingest.sv",
    "rtl/llr_output.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bluebottle_pucch_tb",
    "files": [
      "tb/bluebottle_pucch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=workload",
      "+test=formats",
      "+test=errors",
      "+test=resets",
      "+test=backpressure",
      "+test=back_to_back",
      "+test=random",
      "+test=stream",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bluebottle/pucch.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
