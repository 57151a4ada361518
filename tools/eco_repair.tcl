# the layout tool's repair weighs cell area against slack; the ECO's few new
# cells may spend area to meet the period
set_opt_config -area_per_period 30
