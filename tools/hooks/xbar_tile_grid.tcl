# the layout tool feeds the rails' ends beside macros from the nearest strap
pdngen -feed_rail_ends
