# Global placement

global_placement -timing_driven -density $::env(PLACE_DENSITY)
