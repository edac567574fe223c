# Wire RC for estimates and extraction

# Routing layers
# The resistance is the extracted one per um. The capacitance is fitted to sign-off's extraction on global-route
# lengths, so it stands for a wire as the global router lays it, pin access included. M1 carries no signal wires.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.972E-02 -capacitance 1.215E-01
set_layer_rc -layer M3 -resistance 3.128E-02 -capacitance 1.455E-01
set_layer_rc -layer M4 -resistance 1.803E-02 -capacitance 1.514E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.490E-01
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 1.533E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.523E-01

# Placement estimates
# The resistance per um also carries the vias that a placement estimate leaves out.
set_wire_rc -signal -resistance 3.481E-02 -capacitance 1.573E-01
set_wire_rc -clock -resistance 5.863E-02 -capacitance 1.775E-01

# Via cuts
# V1 to V6 are set 3 to 6% above sign-off's cut values, because the flow's extractor then gives sign-off's
# resistance per via. V7 and V8 carry only the grid.
set_layer_rc -via V1 -resistance 1.776E-02
set_layer_rc -via V2 -resistance 1.790E-02
set_layer_rc -via V3 -resistance 1.785E-02
set_layer_rc -via V4 -resistance 1.238E-02
set_layer_rc -via V5 -resistance 1.235E-02
set_layer_rc -via V6 -resistance 8.70E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
