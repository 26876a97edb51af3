# Global and detailed routing

export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_INCREMENTAL_REPAIR = 0
