# SUPPLY PINS
# Buffers added by placement and repair have no supply connection until the rules run again.
global_connect
