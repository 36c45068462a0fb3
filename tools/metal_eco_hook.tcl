# Router settings of the metal-only ECO

# Cure antennas with metal bridges alone, since the router's own cure may add diodes and repeaters, which change
# the base layers
set ::metal_route_options {-bridge_antennas}
