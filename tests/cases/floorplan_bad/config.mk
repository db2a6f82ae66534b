# ----------------------------------------------------------------------
#  config.mk    flow settings with signals routed up to met5
# ----------------------------------------------------------------------

export SYNTH_HIERARCHICAL    = 1
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2
