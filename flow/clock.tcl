# Clock model before the tree

# Estimate clock wires on the tree's layer
# The platform's default clock wire is nearly three times as resistive as M5, where the tree is built.
set_wire_rc -clock -layer $::flow::place(clock_wire_layer)
