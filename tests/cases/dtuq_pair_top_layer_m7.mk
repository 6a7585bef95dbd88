# Bad flow settings for scripts/check_floorplan.py: signal routing up to M7,
# which belongs to the top level. The check must fail on these.
include flow/dtuq_pair/config.mk
export MAX_ROUTING_LAYER = M7
