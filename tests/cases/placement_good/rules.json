{
  "lefs": [
    "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
  ],
  "flow": {
    "CORE_ASPECT_RATIO": "2",
    "MAX_ROUTING_LAYER": "M5"
  },
  "core_margin_um": 1.08,
  "row_height_um": 0.27,
  "aspect_ratio": [2.0, 0.05],
  "utilization": [0.0, 0.70],
  "edge_tolerance_um": 0.5,
  "halo_um": 2.0,
  "max_layer": "M5",
  "tap_cell": "TAPCELL_ASAP7_75t_*",
  "tap_reach_um": 30,
  "macro_masters": ["fakeram7_256x32"],
  "macros": {
    "west": ["fakeram7_256x32"],
    "east": ["fakeram7_256x32"],
    "south": []
  },
  "orientation": {"west": "FN", "east": "N"},
  "pins": {
    "south": ["clk_*", "scan_*"],
    "north": ["rec_*"],
    "west": ["ring_in_*"],
    "east": ["ring_out_*"]
  },
  "scan": {
    "flop": "SDFH*",
    "not_allowed": ["DFFHQN*"],
    "exempt": ["DFFASRHQN*"],
    "exempt_count": 0,
    "chain_clocks": ["clk_core"],
    "clock_through": {"BUF*": "A"},
    "buffers": ["BUF*"],
    "enable": "scan_en",
    "enable_max_fanout": 64,
    "first_stage": "*stage1*",
    "spare_prefix": "spare_"
  },
  "spares": {"prefix": "spare_", "tie": "TIE*", "gates": 1, "flops": 1, "near": "*arbiter*", "within_um": 25}
}
