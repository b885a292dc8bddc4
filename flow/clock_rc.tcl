# clock nets at Metal4's resistance and capacitance per micron, since the global router puts them
# mostly on the upper layers. Against global-route parasitics of this tree, the sink arrivals came
# within 28 ps rms so, and within 74 ps with the platform's clock values
set_wire_rc -clock -layer Metal4
