# Router options of the metal-only ECO

# Route without timing, since the session reads no Liberty, and mend antenna
# violations with metal bridges alone. The router's own cure would otherwise
# add diodes, and a metal-only change adds no cell.
set ::metal_eco_route_options {-no_timing -bridge_antennas}
source $::env(LAYOUT_SCRIPT)
