# Settings of the minimal top case

export DESIGN_NAME = tattler_cu
export PLATFORM = asap7

export PORT_BAND = 10.8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
