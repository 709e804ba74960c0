# WIRE RC
# The kit's per-layer figures, with clock wires estimated on M5, where the tree is routed,
# instead of the platform's slower average.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
