# Bad flow settings for scripts/check_top_floorplan.py: signal routing up to M8,
# which carries only the supply grid. The check must fail on these.
include flow/dtuq/config.mk
export MAX_ROUTING_LAYER = M8
