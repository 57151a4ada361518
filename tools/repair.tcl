# the layout tool's repair weighs cell area against slack, and at its
# default stopped the partition's write port buffers short of their margin,
# sizing 90 cells down (RSZ-9933); the flow's repairs may spend area
set_opt_config -area_per_period 30
