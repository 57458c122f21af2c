{
  "top": "gbuffer_writer",
  "files": [
    "rtl/gbuffer_writer.v",
    "rtl/bank_ram.v",
    "rtl/block_analysis.v",
    "rtl/burst_writer.v",
    "rtl/clock_gate.v",
    "rtl/dcc_clamp.v",
    "rtl/dcc_domain.v",
    "rtl/dcc_encoder.v",
    "rtl/export_intake.v",
    "rtl/format_channel.v",
    "rtl/format_encoder.v",
    "rtl/format_lane.v",
    "rtl/hsiao_decode.v",
    "rtl/hsiao_encode.v",
    "rtl/lane_pack.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_controller.v",
    "rtl/meta_ram.v",
    "rtl/metadata_update.v",
    "rtl/power_sequencer.v",
    "rtl/queue_addr_ram.v",
    "rtl/queue_data_ram.v",
    "rtl/target_config.v",
    "rtl/tile_assembly.v",
    "rtl/tile_encoder_reader.v",
    "rtl/tile_open_queue.v",
    "rtl/tile_raw_reader.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gbuffer_writer_tb",
    "files": [
      "tb/sram_faults_pkg.sv",
      "model/gbuffer_model.sv",
      "tb/gbuffer_writer_tb_pkg.sv",
      "tb/gbuffer_writer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=formats",
      "+test=partial",
      "+test=partial +seed=2",
      "+test=ordering,order",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=metadata",
      "+test=reset,inject",
      "+test=power",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gbuffer_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
